// =============================================================================
// activity_top.sv  Register activity of the bench over a load window
// =============================================================================

module activity_top;

  voice_array_tb bench ();

  string  activity_file;
  real    from_ns;
  real    to_ns;
  bit     counting = 1'b0;

  // Window by time, or from bist_start to bist_done
  initial begin
    if (!$value$plusargs("activity_file=%s", activity_file))
      activity_file = "activity.saif";
    if ($test$plusargs("activity_bist")) begin
      @(posedge bench.bist_start);
      $display("ACTIVITY from_ns %0.3f", $realtime);
      $dumpfile(activity_file);
      $dumpvars(0, bench.dut);
      counting = 1'b1;
      @(posedge bench.bist_done);
      $display("ACTIVITY to_ns %0.3f", $realtime);
      $finish;
    end else if ($value$plusargs("activity_from_ns=%f", from_ns) && $value$plusargs("activity_to_ns=%f", to_ns)) begin
      #(from_ns);
      $display("ACTIVITY from_ns %0.3f", $realtime);
      $dumpfile(activity_file);
      $dumpvars(0, bench.dut);
      counting = 1'b1;
      #(to_ns - from_ns);
      $display("ACTIVITY to_ns %0.3f", $realtime);
      $finish;
    end
  end

endmodule

// =============================================================================
// Macro accesses by the state of the enables at each clock edge
// =============================================================================

module macro_access_counter (
    input wire A_CLK,
    input wire A_MEN,
    input wire A_WEN,
    input wire A_REN,
    input wire A_BIST_CLK,
    input wire A_BIST_MEN,
    input wire A_BIST_WEN,
    input wire A_BIST_REN
);

  longint functional [8];
  longint test [8];

  initial begin
    for (int state = 0; state < 8; state++) begin
      functional[state] = 0;
      test[state]       = 0;
    end
  end

  always @(posedge A_CLK)
    if (activity_top.counting)
      functional[{A_MEN, A_WEN, A_REN}] += 1;

  always @(posedge A_BIST_CLK)
    if (activity_top.counting)
      test[{A_BIST_MEN, A_BIST_WEN, A_BIST_REN}] += 1;

  final begin
    for (int state = 0; state < 8; state++) begin
      $display("ACCESS %m A_CLK %03b %0d", 3'(state), functional[state]);
      $display("ACCESS %m A_BIST_CLK %03b %0d", 3'(state), test[state]);
    end
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist macro_access_counter access (.*);
