# ==============================================================================
# check.mk  Bench runs at other lane counts and planted faults
# ==============================================================================

BENCH_CHECKS  = $(CHECKS)/bench
BENCH_LANES  ?= 3 5 6
LANE_TESTS   ?= lanes test_mode loop errors window_blocks

.PHONY: check-lanes test-bench-faults

# Sign-off runs the bench at the default of four lanes only.
check-lanes:
	status=0; \
	for lanes in $(BENCH_LANES); do \
	    THREADS=$(CHECK_THREADS) tests/bench/run_bench.sh $$lanes $(BENCH_CHECKS)/lanes_$$lanes "$(LANE_TESTS)" || status=1; \
	done; \
	exit $$status

# BENCH_FAULTS names some of the cases; empty runs every one.
BENCH_FAULTS ?=

test-bench-faults:
	THREADS=$(CHECK_THREADS) tests/bench/test_check_bench.sh $(BENCH_CHECKS)/cases $(BENCH_FAULTS)
