=========================================
r05 Column gap and placement regions
=========================================

1 Run
=====

RTL of commit 30ded86, flow of the r04 floorplan with one change at a time
up to the clock tree, judged by a global route of five iterations on the
clock-tree database (``global_route -congestion_iterations 5
-allow_congestion``). The figures decided the floorplan of r06.

2 Cause
=======

The congestion report of r04 was read net by net. Of the 1,645 nets that
overflowed over the north pair row (``cache[1]`` and ``cache[4]``), most
were the cache banks' own read and collar nets, the read data of half A
on its way to the decoder. The decoder stood in the middle channel, so the
256 read bits of half A crossed a pair row on which Metal2 and Metal4 are
blocked by the macros and only the 20 um gap between the columns was free.
The request queue was spread over both channels for the same reason.

.. list-table::
   :header-rows: 1

   * - Unit
     - Placed in r04 (x, y um)
     - Plan
   * - decoder
     - 919 to 2,116, 945 to 1,043 (middle channel)
     - east column
   * - request queue
     - 228 to 2,010, 446 to 1,126
     - west strip
   * - ring directory
     - 2,016 to 2,993, 1,244 to 1,622
     - west strip or east column

3 Attempts
==========

Every attempt has the 140 um gap between the west and centre columns. Each is listed below with its figures.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Placed WNS (ns, ideal)
     - Global route, 5 iterations
   * - Regions for queue and decoder in both global placements
     - stopped: RSZ-2008 in the timing-driven pass
     - not run
   * - Regions in the first placement, second pass not timing-driven
     - -11.63
     - not run
   * - Regions in the first placement, second pass ``-incremental``
     - -7.81 (the pass is not timing-driven)
     - not run
   * - Regions in the first placement, second pass timing-driven from it
     - -0.83
     - 16,552 (Metal4 12,513)

In the last attempt the timing-driven pass drew the decoder back into the
middle channel (x 1,381 to 2,601) and the queue with it, and the overflow
stood again over the north pair row. The region type (inclusive or
exclusive) made no difference to RSZ-2008. The decoder and refill cells
are therefore held fixed through the timing-driven pass in r06.

4 Not checked
=============

No attempt was routed in full, and timing after the tree was read only for
the last one (setup -0.072 ns with the flow constraints).
