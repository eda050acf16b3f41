// =============================================================================
// voice_array_tb.sv  Top-level testbench of the voice array
// =============================================================================

module voice_array_tb;

  import voice_array_model_pkg::*;

  // ===========================================================================
  // Ports of the design
  // ===========================================================================

  logic         clk = 1'b0;
  logic         ctrl_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ctrl_rst_n = 1'b0;

  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b0;
  logic [127:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;

  logic [47:0]  mix_data;
  logic         mix_last;
  logic         mix_valid;
  logic         mix_ready = 1'b0;
  logic         frame_strobe = 1'b0;

  logic [15:0]  s_axil_awaddr = '0;
  logic [2:0]   s_axil_awprot = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [15:0]  s_axil_araddr = '0;
  logic [2:0]   s_axil_arprot = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         bist_en = 1'b0;
  logic         bist_start = 1'b0;
  logic         bist_done;
  logic         bist_fail;

  // Sign-off builds the design as it stands. Only the lane runs of
  // tests/bench define BENCH_LANES.
`ifdef BENCH_LANES
  voice_array #(.LANES(`BENCH_LANES)) dut (
`else
  voice_array dut (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .ctrl_clk       (ctrl_clk),
    .ctrl_rst_n     (ctrl_rst_n),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .mix_data       (mix_data),
    .mix_last       (mix_last),
    .mix_valid      (mix_valid),
    .mix_ready      (mix_ready),
    .frame_strobe   (frame_strobe),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bist_en        (bist_en),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // ===========================================================================
  // Run settings and results
  // ===========================================================================

  localparam int     FRAME_CYCLES    = 2448;
  localparam int     MEMORY_GUARD    = REFILL_SETTLE + 8;
  localparam int     MODEL_LAG       = 512;
  localparam int     CORE_RESET_MIN  = 16;
  localparam int     CTRL_RESET_MIN  = 8;
  localparam int     HOST_TIMEOUT    = 60000;

  voice_array_model  model = new();

  string             test_name;
  longint unsigned   seed;
  real               period_ns;
  longint            cycle = 0;
  longint            watchdog_limit = 0;
  int                failures = 0;
  bit                finishing = 0;
  bit                trace = 0;

  function automatic void bench_fail(string message);
    failures++;
    $display("BENCH FAIL: %s", message);
  endfunction

  // Own generator, so that the run repeats whatever $urandom is seeded with
  longint unsigned   random_state;

  function automatic longint unsigned random64();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % longint'(limit));
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic bit [63:0] mix64(bit [63:0] value);
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin
    clk      = 1'b0;
    ctrl_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.51;
    forever begin
      #(period_ns / 2.0);
      clk      = 1'b1;
      ctrl_clk = ~ctrl_clk;
      #(period_ns / 2.0);
      clk      = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ===========================================================================
  // Reset tracking
  // ===========================================================================
  // Each domain's reset is a three-flop synchronizer of its pin, so it is
  // active in the cycle after edge n+2 when the pin was first sampled low at
  // edge n. The bench keeps the same sample history to know when to judge.

  bit [7:0]  core_samples = 8'hFF;
  bit [7:0]  ctrl_samples = 8'hFF;
  longint    core_reset_asserted = -1;
  longint    core_reset_released = -1;
  longint    core_reset_starts [$];
  longint    core_reset_ends [$];

  // Core reset active over the whole cycle that ends at `edge`
  function automatic bit core_in_reset_before(longint tick);
    return bist_en || core_pin_reset_before(tick);
  endfunction

  function automatic bit core_pin_reset_before(longint tick);
    for (int i = 0; i < core_reset_starts.size(); i++)
      if (tick > core_reset_starts[i] && (i >= core_reset_ends.size() || tick <= core_reset_ends[i])) return 1;
    return 0;
  endfunction

  // Some core reset touching the interval of edges
  function automatic bit core_reset_overlaps(longint first, longint last, output longint asserted);
    asserted = -1;
    if (bist_en) begin
      asserted = first;
      return 1;
    end
    for (int i = 0; i < core_reset_starts.size(); i++) begin
      longint start, stop;
      start = core_reset_starts[i];
      stop  = (i < core_reset_ends.size()) ? core_reset_ends[i] : NEVER;
      if (start <= last && stop >= first) begin
        asserted = start;
        return 1;
      end
    end
    return 0;
  endfunction

  // ===========================================================================
  // Frame strobes and the expected sweeps
  // ===========================================================================

  bit        strobe_enabled = 0;
  longint    next_strobe = NEVER;
  int        strobe_period = FRAME_CYCLES;
  longint    extra_strobes [$];
  bit        frame_strobe_next = 0;
  bit        run_expected = 0;
  longint    sweep_starts [$];
  longint    strobe_edges [longint];
  longint    last_sweep = -100000;
  longint    sweep_aborted = -1;

  function automatic bit sweep_busy_before(longint tick);
    return last_sweep > sweep_aborted && tick - 1 >= last_sweep && tick - 1 <= last_sweep + BUSY_LAST;
  endfunction

  // Next slot of a channel at or after `from`, in the sweep now running or the
  // one the next strobe will start.
  function automatic longint next_slot_edge(int channel, longint from);
    longint best;
    best = NEVER;
    if (last_sweep > sweep_aborted && last_sweep + SLOT_CYCLES * channel >= from) best = last_sweep + SLOT_CYCLES * channel;
    if (strobe_enabled && next_strobe != NEVER) begin
      longint slot;
      slot = next_strobe + STROBE_TO_SWEEP + SLOT_CYCLES * channel;
      if (slot >= from && slot < best) best = slot;
    end
    return best;
  endfunction

  function automatic void strobe_edge(longint tick);
    if (frame_strobe) begin
      if (tick == next_strobe) next_strobe = next_strobe + strobe_period;
      if (core_reset_asserted >= tick - 4 || core_reset_released >= tick - 4)
        bench_fail($sformatf("bench: strobe at edge %0d is too close to a core reset edge to predict", tick));
      if (sweep_busy_before(tick)) begin
        model.log_strobe_ignored(tick);
      end else if (run_expected && !core_in_reset_before(tick)) begin
        last_sweep = tick + STROBE_TO_SWEEP;
        sweep_starts.push_back(last_sweep);
        if (trace) $display("trace %0d: strobe starts a sweep at %0d", tick, last_sweep);
        strobe_edges[last_sweep] = tick;
        model.log_sweep(last_sweep);
      end
    end
    frame_strobe_next = 0;
    if (strobe_enabled && tick + 1 == next_strobe) frame_strobe_next = 1;
    if (extra_strobes.size() != 0 && extra_strobes[0] == tick + 1) begin
      frame_strobe_next = 1;
      void'(extra_strobes.pop_front());
    end
  endfunction

  // ===========================================================================
  // Sample memory (AXI4 read slave)
  // ===========================================================================
  // Channel c reads its samples from the region at byte address c << 19, so
  // the owner of a burst is known from its address.

  typedef struct {
    bit [31:0] address;
    int        channel;
    longint    accepted;
  } memory_burst;

  typedef struct {
    int       beat;
    bit [1:0] response;
  } memory_error;

  localparam int SAMPLES_MODERATE   = 0;
  localparam int SAMPLES_FULL_SCALE = 1;
  localparam int SAMPLES_CONSTANT   = 2;
  localparam int SAMPLES_INDEXED    = 3;

  memory_burst  bursts [$];
  memory_error  error_blocks [bit [26:0]];
  int           latency_override [int];
  int           memory_latency = 24;
  int           memory_ar_percent = 100;
  int           memory_gap_percent = 0;
  int           memory_outstanding_limit = 32;
  bit           memory_hold_second = 0;   // offer no second beat while set
  int           sample_profile = SAMPLES_MODERATE;
  int           beat_index = 0;
  bit [1:0]     first_response = 0;
  bit [127:0]   first_data = 0;
  bit           first_test_mode = 0;
  bit           arready_next = 0;
  bit           rvalid_next = 0;
  bit [127:0]   rdata_next = 0;
  bit [1:0]     rresp_next = 0;
  bit           rlast_next = 0;
  bit           arvalid_waiting = 0;
  bit [31:0]    araddr_waiting = 0;
  int           rready_low_run = 0;
  int           requests_by_channel [int];

  function automatic int owner_of(bit [31:0] address);
    return int'(address[27:19]);
  endfunction

  function automatic bit [26:0] region_block(int channel, int offset);
    return 27'((channel << 14) + offset);
  endfunction

  // Each indexed sample holds the low bits of its block and its place in the
  // block, so a sample taken from the wrong block shows in every tap.
  function automatic bit [63:0] indexed_word(bit [31:0] address);
    bit [63:0] word;
    word[63:60] = 4'd6;
    for (int i = 0; i < 5; i++) word[12 * i +: 12] = {1'b0, address[10:5], 5'(5 * address[4:3] + i)};
    return word;
  endfunction

  // Block-floating words: random mantissas, exponent by profile. Exponents
  // above 12 appear now and then to exercise the clamp.
  function automatic bit [63:0] memory_word(bit [31:0] address);
    bit [63:0] hash;
    bit [3:0]  exponent;
    if (sample_profile == SAMPLES_CONSTANT) return {4'd12, {5{12'h7FF}}};
    if (sample_profile == SAMPLES_INDEXED) return indexed_word(address);
    hash = mix64(seed * 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, address[31:3]});
    if (sample_profile == SAMPLES_FULL_SCALE) exponent = 4'(9 + hash[61:60]);
    else exponent = 4'(hash[62:60] % 7);
    if (hash[63] && hash[59:56] == 4'h0) exponent = 4'(13 + hash[55:54] % 3);
    return {exponent, hash[59:0]};
  endfunction

  function automatic bit [127:0] memory_beat(bit [31:0] address, int beat);
    return {memory_word(address + 32'(16 * beat + 8)), memory_word(address + 32'(16 * beat))};
  endfunction

  function automatic bit [1:0] beat_response(bit [31:0] address, int beat);
    if (error_blocks.exists(address[31:5]) && error_blocks[address[31:5]].beat == beat)
      return error_blocks[address[31:5]].response;
    return RESPONSE_OKAY;
  endfunction

  function automatic int latency_of(int channel);
    if (latency_override.exists(channel)) return latency_override[channel];
    return memory_latency;
  endfunction

  function automatic void memory_edge(longint tick);
    if (!rst_n) begin
      bursts.delete();
      beat_index      = 0;
      arready_next    = 0;
      rvalid_next     = 0;
      rlast_next      = 0;
      arvalid_waiting = 0;
      return;
    end

    // request channel
    if (m_axi_arvalid && !core_in_reset_before(tick)) begin
      if (arvalid_waiting && m_axi_araddr != araddr_waiting)
        bench_fail($sformatf("axi: araddr changed from 0x%08h to 0x%08h while arvalid waited (edge %0d)", araddr_waiting, m_axi_araddr, tick));
    end else if (arvalid_waiting && !core_in_reset_before(tick))
      bench_fail($sformatf("axi: arvalid withdrawn before its handshake (edge %0d)", tick));
    arvalid_waiting = 0;
    if (m_axi_arvalid && m_axi_arready) begin
      memory_burst burst;
      if (m_axi_arlen !== 8'd1 || m_axi_arsize !== 3'b100 || m_axi_arburst !== 2'b01 || m_axi_araddr[4:0] !== 5'b0)
        bench_fail($sformatf("axi: read request 0x%08h with arlen %0d arsize %0d arburst %0d (edge %0d)",
                             m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, tick));
      burst.address  = m_axi_araddr;
      burst.channel  = owner_of(m_axi_araddr);
      burst.accepted = tick;
      bursts.push_back(burst);
      if (trace) $display("trace %0d: read request 0x%08h channel %0d", tick, m_axi_araddr, burst.channel);
      model.log_request(tick, m_axi_araddr);
      if (requests_by_channel.exists(burst.channel)) requests_by_channel[burst.channel]++;
      else requests_by_channel[burst.channel] = 1;
    end else if (m_axi_arvalid) begin
      arvalid_waiting = 1;
      araddr_waiting  = m_axi_araddr;
    end

    // data channel
    if (m_axi_rvalid && !m_axi_rready) rready_low_run++;
    else rready_low_run = 0;
    if (rready_low_run > 12)
      bench_fail($sformatf("axi: rready low for %0d cycles with a beat offered (edge %0d)", rready_low_run, tick));
    if (m_axi_rvalid && m_axi_rready) begin
      if (beat_index == 0) begin
        first_response  = m_axi_rresp;
        first_data      = m_axi_rdata;
        first_test_mode = test_mode;
        beat_index      = 1;
      end else begin
        memory_burst burst;
        burst = bursts.pop_front();
        if (trace) $display("trace %0d: refill 0x%08h responses %0d %0d", tick, burst.address, first_response, m_axi_rresp);
        if (first_test_mode != test_mode)
          bench_fail($sformatf("bench: test_mode changed between the beats of the refill of 0x%08h (edge %0d)", burst.address, tick));
        model.log_refill(tick, burst.address, {m_axi_rdata, first_data}, first_response, m_axi_rresp, test_mode);
        beat_index = 0;
      end
      rvalid_next = 0;
    end else rvalid_next = m_axi_rvalid;

    if (!rvalid_next && bursts.size() != 0 && tick + 1 >= bursts[0].accepted + latency_of(bursts[0].channel) &&
        !random_percent(memory_gap_percent)) begin
      longint slot;
      slot = next_slot_edge(bursts[0].channel, tick + 1);
      if (beat_index == 0 || (!memory_hold_second && slot > tick + 1 + MEMORY_GUARD)) begin
        rvalid_next = 1;
        rdata_next  = memory_beat(bursts[0].address, beat_index);
        rresp_next  = beat_response(bursts[0].address, beat_index);
        rlast_next  = (beat_index == 1);
      end
    end
    arready_next = bursts.size() < memory_outstanding_limit && random_percent(memory_ar_percent);
  endfunction

  // ===========================================================================
  // Mix receiver
  // ===========================================================================

  bit        mix_ready_next = 0;
  int        mix_ready_percent = 100;
  int        mix_accept_budget = -1;
  bit        capture_beats = 0;
  bit [47:0] port_beats [$];

  // Near a drop point or a frame's first load the bench takes no beat, so the
  // order of the two is never in question.
  function automatic bit mix_quiet_edge(longint tick);
    foreach (sweep_starts[i]) begin
      longint start;
      start = sweep_starts[i];
      if (tick >= start + DROP_EDGE - 5 && tick <= start + DROP_EDGE + 5) return 1;
      if (tick >= start + BEAT_LOAD_EDGE - 4 && tick <= start + BEAT_LOAD_EDGE + 4) return 1;
    end
    return 0;
  endfunction

  function automatic void mix_edge(longint tick);
    model.mix_edge(tick, mix_valid, mix_data, mix_last, mix_ready);
    if (capture_beats && mix_valid === 1'b1 && mix_ready) port_beats.push_back(mix_data);
    if (mix_valid && mix_ready && mix_accept_budget > 0) mix_accept_budget--;
    mix_ready_next = 1;
    if (mix_ready_percent < 100 || mix_accept_budget >= 0) begin
      mix_ready_next = random_percent(mix_ready_percent) && mix_accept_budget != 0;
      if (mix_quiet_edge(tick + 1)) mix_ready_next = 0;
    end
    while (sweep_starts.size() > 4) void'(sweep_starts.pop_front());
  endfunction

  // ===========================================================================
  // Core clock edge
  // ===========================================================================

  bit        bist_done_seen = 0;
  bit        armed          = 0;

  always @(posedge clk) begin
    longint tick;
    tick = cycle;

    // reset history
    core_samples = {core_samples[6:0], rst_n};
    if (core_samples[2] == 1'b0 && core_samples[3] == 1'b1) begin
      core_reset_asserted = tick;
      core_reset_starts.push_back(tick);
    end
    if (core_samples[2] == 1'b1 && core_samples[3] == 1'b0) begin
      core_reset_released = tick;
      core_reset_ends.push_back(tick);
    end

    // Until the power-on reset reaches the registers, two edges after rst_n
    // is first sampled low, they hold the simulator's initial state, so the
    // outputs are checked only from the edge after that.
    armed = core_reset_starts.size() != 0 && tick > core_reset_starts[0];

    if (armed) begin
      strobe_edge(tick);
      memory_edge(tick);
      mix_edge(tick);
    end

    if (core_reset_asserted == tick) begin
      if (last_sweep > sweep_aborted && tick <= last_sweep + BUSY_LAST) sweep_aborted = tick;
      sweep_starts.delete();
      model.core_reset(tick);
    end

    model.run_to(tick - MODEL_LAG);
    model.check_requests();

    // ports held while the core is in reset
    if (armed && core_in_reset_before(tick) && (m_axi_arvalid !== 1'b0 || m_axi_rready !== 1'b0 || mix_valid !== 1'b0))
      bench_fail($sformatf("reset: arvalid %b rready %b mix_valid %b in core reset before edge %0d",
                           m_axi_arvalid, m_axi_rready, mix_valid, tick));

    // AXI valid outputs low while their reset pin is low (AMBA AXI A3.1.2)
    if (!rst_n && m_axi_arvalid !== 1'b0)
      bench_fail($sformatf("reset: arvalid %b with rst_n low before edge %0d", m_axi_arvalid, tick));
    if (!ctrl_rst_n && (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0))
      bench_fail($sformatf("reset: bvalid %b rvalid %b with ctrl_rst_n low before edge %0d", s_axil_bvalid, s_axil_rvalid, tick));

    // BIST outputs
    if (bist_done_seen && !core_pin_reset_before(tick) && bist_done !== 1'b1)
      bench_fail($sformatf("bist: bist_done fell before a reset (edge %0d)", tick));
    if (armed && bist_done === 1'b1 && bist_en) bist_done_seen = 1;
    if (core_pin_reset_before(tick)) bist_done_seen = 0;

    if (tick > watchdog_limit) bench_fail($sformatf("watchdog: run still going at edge %0d", tick));
    if ((failures != 0 || model.failures != 0) && !finishing) begin
      finishing = 1;
      $display("BENCH FAIL: %s stopped at edge %0d after %0d failures", test_name, tick, failures + model.failures);
      $finish;
    end
  end

  always @(negedge clk) begin
    frame_strobe <= frame_strobe_next;
    mix_ready    <= mix_ready_next;
    if (rst_n) begin
      m_axi_arready <= arready_next;
      m_axi_rvalid  <= rvalid_next;
    end else begin
      m_axi_arready <= 1'b0;
      m_axi_rvalid  <= 1'b0;
    end
    m_axi_rdata  <= rdata_next;
    m_axi_rresp  <= rresp_next;
    m_axi_rlast  <= rlast_next;
  end

  // ===========================================================================
  // Decision register clock gate (bound probes only)
  // ===========================================================================
  // The play decision, window word and offset are loaded once a slot, at the
  // edge that ends slot cycle 2 (sweep cycle 4k + 2, edge S + 5 + 4k). The
  // gate's enable must be high at those edges and low at every other one.

`ifdef BOUND_PROBES
  longint    decision_judged = 0;
  longint    decision_loads  = 0;

  function automatic bit decision_due(longint tick);
    longint offset;
    if (core_in_reset_before(tick)) return 0;
    if (sweep_aborted >= last_sweep && tick > sweep_aborted) return 0;
    offset = tick - last_sweep - 3;
    return offset >= 0 && offset <= SLOT_CYCLES * (CHANNELS - 1) && offset % SLOT_CYCLES == 0;
  endfunction

  // The probe has sampled edge cycle - 1 by the falling edge that follows it.
  always @(negedge clk) begin
    longint tick;
    bit     due;
    tick = cycle - 1;
    if (armed && voice_array_probes::decision_gates == 1) begin
      due = decision_due(tick);
      decision_judged++;
      if (due) decision_loads++;
      if (voice_array_probes::decision_enable !== due)
        bench_fail($sformatf("decision gate: enable %b at edge %0d, expected %0b (sweep start %0d)",
                             voice_array_probes::decision_enable, tick, due, last_sweep));
    end
  end

  function automatic void report_decision_gate();
    if (voice_array_probes::decision_gates != 1)
      bench_fail($sformatf("decision gate: %0d probes bound at %s, expected 1",
                           voice_array_probes::decision_gates, voice_array_probes::DECISION_GATE));
    else if (decision_judged == 0)
      bench_fail("decision gate: no edge judged");
    $display("decision gate: %0d edges judged, %0d loads due", decision_judged, decision_loads);
  endfunction
`endif

  // ===========================================================================
  // Host driver (AXI4-Lite master)
  // ===========================================================================

  localparam int HOST_IDLE     = 0;
  localparam int HOST_ADDRESS  = 1;
  localparam int HOST_RESPONSE = 2;

  typedef struct {
    int        id;
    bit        write;
    bit [15:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
    bit        resolve;
    bit [31:0] previous;
    bit [31:0] written;
    bit        together;
  } host_request;

  typedef struct {
    bit        done;
    bit        aborted;
    bit [1:0]  response;
    bit [31:0] data;
    longint    issued;
    longint    answered;
  } host_result;

  host_request host_queue [$];
  host_result  host_results [int];
  host_request host_current;
  host_request host_partner;
  bit          host_partner_waiting = 0;
  longint      host_partner_released = -1;
  bit          host_saw_test_mode = 0;
  bit          host_saw_functional = 0;
  int          host_test_mode_writes = 0;
  int          host_pairs = 0;
  int          host_state = HOST_IDLE;
  int          host_next_id = 1;
  longint      host_issued = 0;
  longint      host_answered = 0;
  longint      host_hold_until = 0;
  int          host_ready_percent = 100;
  bit          host_write_outstanding = 0;
  bit          host_read_outstanding = 0;
  bit          previous_bvalid = 0;
  bit          previous_bready = 0;
  bit [1:0]    previous_bresp = 0;
  bit          previous_rvalid = 0;
  bit          previous_rready = 0;
  bit [31:0]   previous_rdata = 0;
  int          host_accesses = 0;

  bit          awvalid_next = 0;
  bit          wvalid_next = 0;
  bit          arvalid_next = 0;
  bit          bready_next = 0;
  bit          rready_next = 0;
  bit [15:0]   awaddr_next = 0;
  bit [31:0]   wdata_next = 0;
  bit [3:0]    wstrb_next = 0;
  bit [15:0]   araddr_next = 0;

  function automatic bit ctrl_in_reset_before(longint tick);
    return ctrl_samples[3] == 1'b0;
  endfunction

  // Judge a finished write from the specification and log what it changed
  function automatic void judge_write(host_request request, bit [1:0] response, longint issued, longint answered);
    bit [1:0] expected;
    bit       overlap, during;
    longint   asserted, executed;
    expected = model.write_response(request.address, request.data, request.strobe);
    if (expected == RESPONSE_SLVERR) begin
      if (response != RESPONSE_SLVERR)
        bench_fail($sformatf("host: write 0x%08h to 0x%04h strobe %b answered %0d, expected SLVERR", request.data, request.address, request.strobe, response));
      return;
    end
    if (!model.memory_space(request.address)) begin
      if (response != RESPONSE_OKAY) bench_fail($sformatf("host: CONTROL write answered %0d", response));
      else run_expected = request.data[0];
      return;
    end
    overlap = core_reset_overlaps(issued - 4, answered + 2, asserted);
    if (!overlap && response != RESPONSE_OKAY) begin
      bench_fail($sformatf("host: write 0x%08h to 0x%04h answered %0d at edge %0d, expected OKAY", request.data, request.address, response, answered));
      return;
    end
    if (overlap && core_in_reset_before(issued) && core_in_reset_before(answered) && response != RESPONSE_SLVERR) begin
      bench_fail($sformatf("host: write to 0x%04h answered OKAY while the core was in reset (edge %0d)", request.address, answered));
      return;
    end
    if (response == RESPONSE_OKAY) begin
      executed = model.execution_edge(issued, answered, during);
      if (during)
        bench_fail($sformatf("host: write to 0x%04h accepted at edge %0d during a sweep was answered at edge %0d before it ended",
                             request.address, issued, answered));
      model.log_host_write(request.address, request.data, executed);
    end else if (issued < asserted + 4) begin
      bit waited;
      waited = model.busy_at(issued) && model.busy_at(asserted);
      if (!waited) model.log_host_unknown(request.address, request.data, answered);
    end
  endfunction

  function automatic void judge_read(host_request request, bit [1:0] response, bit [31:0] data, longint issued, longint answered);
    bit [15:0] address;
    bit        overlap, during;
    longint    asserted, executed;
    address = {request.address[15:2], 2'b00};
    if (address < ADDRESS_COEFFICIENT) begin
      if (address > ADDRESS_BIST_FAIL_MAP) begin
        if (response != RESPONSE_SLVERR) bench_fail($sformatf("host: read of undefined 0x%04h answered %0d", address, response));
        return;
      end
      if (response != RESPONSE_OKAY) begin
        bench_fail($sformatf("host: read of register 0x%04h answered %0d", address, response));
        return;
      end
      if (address == ADDRESS_ID && data != IDENTIFIER)
        bench_fail($sformatf("host: ID reads 0x%08h, expected 0x%08h", data, IDENTIFIER));
      if (address == ADDRESS_CONTROL && data != {31'h0, run_expected})
        bench_fail($sformatf("host: CONTROL reads 0x%08h, expected run %0b (edge %0d)", data, run_expected, answered));
      if (address >= ADDRESS_UNDERRUN && address <= ADDRESS_REFILL_ERROR)
        model.log_counter_read(address, data, issued, answered);
      return;
    end
    if (address >= (SECOND_MACRO ? 16'h6000 : 16'h5000) && address < ADDRESS_STATE || address >= ADDRESS_STATE && address[5:0] >= 6'd40) begin
      if (response != RESPONSE_SLVERR) bench_fail($sformatf("host: read of 0x%04h answered %0d, expected SLVERR", address, response));
      return;
    end
    overlap = core_reset_overlaps(issued - 4, answered + 2, asserted);
    if (!overlap && response != RESPONSE_OKAY) begin
      bench_fail($sformatf("host: read of 0x%04h answered %0d at edge %0d, expected OKAY", address, response, answered));
      return;
    end
    if (overlap && core_in_reset_before(issued) && core_in_reset_before(answered) && response != RESPONSE_SLVERR) begin
      bench_fail($sformatf("host: read of 0x%04h answered OKAY while the core was in reset (edge %0d)", address, answered));
      return;
    end
    if (response != RESPONSE_OKAY) return;
    executed = model.execution_edge(issued, answered, during);
    if (during)
      bench_fail($sformatf("host: read of 0x%04h accepted at edge %0d during a sweep was answered at edge %0d before it ended", address, issued, answered));
    model.log_host_read(address, data, executed, request.resolve, request.previous, request.written);
  endfunction

  function automatic void host_finish(bit [1:0] response, bit [31:0] data, longint answered);
    host_result result;
    bit         test_access;
    result.done     = 1;
    result.aborted  = 0;
    result.response = response;
    result.data     = data;
    result.issued   = host_issued;
    result.answered = answered;
    host_results[host_current.id] = result;
    host_accesses++;

    // The documents give no response for a test-mode access, and its write
    // must leave the macros as they were, so it is not judged or logged.
    test_access = host_saw_test_mode;
    host_saw_test_mode  = 0;
    host_saw_functional = 0;
    if (test_access) begin
      if (!host_current.write || !model.memory_space(host_current.address))
        bench_fail($sformatf("bench: only memory writes are made in test mode (0x%04h)", host_current.address));
      host_test_mode_writes++;
      return;
    end
    if (host_current.write) judge_write(host_current, response, host_issued, answered);
    else judge_read(host_current, response, data, host_issued, answered);
  endfunction

  function automatic void host_abort(longint tick);
    host_result result;
    if (host_state == HOST_IDLE) return;
    result          = '{default: 0};
    result.done     = 1;
    result.aborted  = 1;
    result.issued   = (host_state == HOST_RESPONSE) ? host_issued : -1;
    host_results[host_current.id] = result;
    if (host_partner_waiting) begin
      result.issued = -1;
      host_results[host_partner.id] = result;
      host_partner_waiting = 0;
    end
    host_saw_test_mode  = 0;
    host_saw_functional = 0;
    if (host_state == HOST_RESPONSE && host_current.write && model.memory_space(host_current.address) &&
        model.write_response(host_current.address, host_current.data, host_current.strobe) == RESPONSE_OKAY)
      model.log_aborted_write(host_current.address, host_current.data, host_issued, tick + 4);
    host_state = HOST_IDLE;
  endfunction

  always @(posedge ctrl_clk) begin
    longint tick;
    tick = cycle;

    ctrl_samples = {ctrl_samples[6:0], ctrl_rst_n};
    if (ctrl_samples[2] == 1'b0 && ctrl_samples[3] == 1'b1) run_expected = 0;

    // ports held while the control side is in reset
    if (ctrl_in_reset_before(tick) &&
        (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 || s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0))
      bench_fail($sformatf("reset: AXI4-Lite ready or valid high in control reset before edge %0d", tick));

    if (host_state != HOST_IDLE) begin
      if (test_mode) host_saw_test_mode = 1;
      else host_saw_functional = 1;
      if (host_saw_test_mode && host_saw_functional)
        bench_fail($sformatf("bench: test_mode changed during a host access (edge %0d)", tick));
    end

    if (!ctrl_rst_n) begin
      // a handshake at this very edge still happened on the design's side
      if (host_state == HOST_ADDRESS &&
          (host_current.write ? (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready) : (s_axil_arvalid && s_axil_arready))) begin
        host_issued = tick;
        host_state  = HOST_RESPONSE;
      end
      host_abort(tick);
      host_write_outstanding = 0;
      host_read_outstanding  = 0;
      awvalid_next           = 0;
      wvalid_next            = 0;
      arvalid_next           = 0;
      bready_next            = 0;
      rready_next            = 0;
      previous_bvalid        = 0;
      previous_rvalid        = 0;
    end else begin
      // responses only for what was asked, held until taken
      if (s_axil_bvalid === 1'b1 && !host_write_outstanding)
        bench_fail($sformatf("host: bvalid with no write outstanding (edge %0d)", tick));
      if (s_axil_rvalid === 1'b1 && !host_read_outstanding)
        bench_fail($sformatf("host: rvalid with no read outstanding (edge %0d)", tick));
      if (previous_bvalid && !previous_bready && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== previous_bresp))
        bench_fail($sformatf("host: write response changed before it was taken (edge %0d)", tick));
      if (previous_rvalid && !previous_rready && (s_axil_rvalid !== 1'b1 || s_axil_rdata !== previous_rdata))
        bench_fail($sformatf("host: read response changed before it was taken (edge %0d)", tick));
      previous_bvalid = s_axil_bvalid;
      previous_bready = s_axil_bready;
      previous_bresp  = s_axil_bresp;
      previous_rvalid = s_axil_rvalid;
      previous_rready = s_axil_rready;
      previous_rdata  = s_axil_rdata;

      // the write of a pair goes first
      if (host_partner_waiting && s_axil_arvalid && s_axil_arready)
        bench_fail($sformatf("host: read taken at edge %0d ahead of the write that arrived with it", tick));

      case (host_state)
        HOST_IDLE: begin
          if (host_queue.size() != 0 && tick >= host_hold_until) begin
            host_current = host_queue.pop_front();
            if (host_current.write) begin
              awvalid_next = 1;
              wvalid_next  = 1;
              awaddr_next  = host_current.address;
              wdata_next   = host_current.data;
              wstrb_next   = host_current.strobe;
              if (host_current.together) begin
                if (host_queue.size() == 0 || host_queue[0].write)
                  bench_fail("bench: a write posted together with a read has no read behind it");
                else begin
                  host_partner         = host_queue.pop_front();
                  host_partner_waiting = 1;
                  arvalid_next         = 1;
                  araddr_next          = host_partner.address;
                end
              end
            end else begin
              arvalid_next = 1;
              araddr_next  = host_current.address;
            end
            host_answered         = -1;
            host_partner_released = -1;
            host_state            = HOST_ADDRESS;
          end
        end
        HOST_ADDRESS: begin
          if (host_current.write) begin
            if (s_axil_awvalid && s_axil_wvalid && s_axil_awready !== s_axil_wready)
              bench_fail($sformatf("host: awready %b and wready %b differ (edge %0d)", s_axil_awready, s_axil_wready, tick));
            if (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready) begin
              awvalid_next           = 0;
              wvalid_next            = 0;
              host_issued            = tick;
              host_write_outstanding = 1;
              host_state             = HOST_RESPONSE;
            end
          end else if (s_axil_arvalid && s_axil_arready) begin
            // Eb + 2 in control edges after the write's response handshake
            if (host_partner_released >= 0 && tick != host_partner_released + 4)
              bench_fail($sformatf("host: read waiting with a write taken at edge %0d, expected %0d (two control edges after the write response)",
                                   tick, host_partner_released + 4));
            arvalid_next          = 0;
            host_issued           = tick;
            host_read_outstanding = 1;
            host_state            = HOST_RESPONSE;
          end
        end
        HOST_RESPONSE: begin
          if (host_current.write && s_axil_bvalid === 1'b1) begin
            if (host_answered < 0) host_answered = tick;
            if (s_axil_bready) begin
              host_write_outstanding = 0;
              host_state             = HOST_IDLE;
              host_finish(s_axil_bresp, 32'h0, host_answered);
              if (host_partner_waiting) begin
                host_current          = host_partner;
                host_partner_waiting  = 0;
                host_partner_released = tick;
                host_answered         = -1;
                host_state            = HOST_ADDRESS;
                host_pairs++;
              end
            end
          end
          if (!host_current.write && s_axil_rvalid === 1'b1) begin
            if (host_answered < 0) host_answered = tick;
            if (s_axil_rready) begin
              host_read_outstanding = 0;
              host_state            = HOST_IDLE;
              host_finish(s_axil_rresp, s_axil_rdata, host_answered);
            end
          end
        end
        default: host_state = HOST_IDLE;
      endcase
      bready_next = random_percent(host_ready_percent);
      rready_next = random_percent(host_ready_percent);
    end
  end

  always @(negedge clk) begin
    s_axil_awvalid <= awvalid_next;
    s_axil_wvalid  <= wvalid_next;
    s_axil_arvalid <= arvalid_next;
    s_axil_bready  <= bready_next;
    s_axil_rready  <= rready_next;
    s_axil_awaddr  <= awaddr_next;
    s_axil_wdata   <= wdata_next;
    s_axil_wstrb   <= wstrb_next;
    s_axil_araddr  <= araddr_next;
  end

  // ===========================================================================
  // Host access tasks
  // ===========================================================================

  task automatic step();
    @(negedge clk);
    #0.001;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) step();
  endtask

  task automatic wait_edge(longint tick);
    while (cycle < tick) step();
  endtask

  function automatic int host_post(bit write, bit [15:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF,
                                   bit resolve = 0, bit [31:0] previous = 0, bit [31:0] written = 0,
                                   bit together = 0);
    host_request request;
    request.id       = host_next_id++;
    request.write    = write;
    request.address  = address;
    request.data     = data;
    request.strobe   = strobe;
    request.resolve  = resolve;
    request.previous = previous;
    request.written  = written;
    request.together = together;
    host_queue.push_back(request);
    return request.id;
  endfunction

  task automatic host_wait(int id, output host_result result);
    longint start;
    start = cycle;
    while (!host_results.exists(id)) begin
      step();
      if (cycle - start > HOST_TIMEOUT) begin
        bench_fail($sformatf("host: access %0d got no response in %0d cycles", id, HOST_TIMEOUT));
        result = '{default: 0};
        return;
      end
    end
    result = host_results[id];
    host_results.delete(id);
  endtask

  task automatic host_write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    host_result result;
    host_wait(host_post(1, address, data, strobe), result);
  endtask

  task automatic host_write_response(bit [15:0] address, bit [31:0] data, bit [3:0] strobe, output bit [1:0] response);
    host_result result;
    host_wait(host_post(1, address, data, strobe), result);
    response = result.response;
  endtask

  task automatic host_read(bit [15:0] address, output bit [31:0] data);
    host_result result;
    host_wait(host_post(0, address, 32'h0), result);
    data = result.data;
  endtask

  task automatic host_read_response(bit [15:0] address, output bit [31:0] data, output bit [1:0] response);
    host_result result;
    host_wait(host_post(0, address, 32'h0), result);
    data     = result.data;
    response = result.response;
  endtask

  // A write posted together with a read, so that the slave samples both
  task automatic host_pair(bit [15:0] write_address, bit [31:0] data, bit [15:0] read_address,
                           output host_result written, output host_result read);
    int write_id, read_id;
    write_id = host_post(1, write_address, data, 4'hF, 0, 0, 0, 1);
    read_id  = host_post(0, read_address, 32'h0);
    host_wait(write_id, written);
    host_wait(read_id, read);
  endtask

  function automatic bit [15:0] state_address(int channel, int word, int half);
    return 16'(ADDRESS_STATE + 64 * channel + 8 * word + 4 * half);
  endfunction

  // ===========================================================================
  // Voices
  // ===========================================================================

  typedef struct {
    bit [26:0] fetch;
    bit [26:0] loop_start;
    bit [26:0] loop_end;
    bit [18:0] increment;
    bit [3:0]  pair;
    bit [15:0] frequency;
    bit [15:0] damping;
    bit [15:0] target;
    bit [15:0] rate;
    bit [15:0] gain_left;
    bit [15:0] gain_right;
    bit [15:0] fraction;
  } voice_setting;

  // Increments whose fraction is a multiple of 0x4000 keep the phase on
  // 0, 32, 64 and 96, so a run loads only those coefficient words.
  function automatic bit [18:0] quarter_increment();
    bit [18:0] choices [8];
    choices = '{19'h10000, 19'h14000, 19'h18000, 19'h0C000, 19'h40000, 19'h20000, 19'h2C000, 19'h08000};
    return choices[random_below(8)];
  endfunction

  function automatic voice_setting moderate_voice(int channel);
    voice_setting voice;
    int           start;
    start            = 64 + random_below(4000);
    voice.fetch      = region_block(channel, start);
    voice.loop_start = region_block(channel, start + random_below(40));
    voice.loop_end   = region_block(channel, start + 60 + random_below(200));
    voice.increment  = quarter_increment();
    voice.pair       = 4'(random_below(16));
    voice.frequency  = 16'(16'h1000 + random_below(16'h6000));
    voice.damping    = 16'(16'h4000 + random_below(16'h6000));
    voice.target     = 16'(16'h8000 + random_below(16'h7FFF));
    voice.rate       = 16'(16'h0800 + random_below(16'h8000));
    voice.gain_left  = 16'(16'h0800 + random_below(16'h3000));
    voice.gain_right = 16'(16'h0800 + random_below(16'h3000));
    voice.fraction   = 16'h0;
    return voice;
  endfunction

  task automatic load_voice(int channel, voice_setting voice, bit keyon = 1);
    host_write(state_address(channel, 2, 0), {voice.loop_start, 5'b00000});
    host_write(state_address(channel, 2, 1), {voice.loop_end, 5'b11111});
    host_write(state_address(channel, 3, 0), {4'h0, voice.pair, 5'h00, voice.increment});
    host_write(state_address(channel, 3, 1), {voice.damping, voice.frequency});
    host_write(state_address(channel, 4, 0), {voice.rate, voice.target});
    host_write(state_address(channel, 4, 1), {voice.gain_right, voice.gain_left});
    if (keyon) begin
      host_write(state_address(channel, 0, 1), {5'b10000, voice.fetch});
      if (voice.fraction != 0) host_write(state_address(channel, 0, 0), {16'h0000, voice.fraction});
    end
  endtask

  task automatic keyon_voice(int channel, bit [26:0] fetch);
    host_write(state_address(channel, 0, 1), {5'b10000, fetch});
  endtask

  // ===========================================================================
  // Coefficients
  // ===========================================================================
  // Blackman-windowed sinc over TAPS taps, 128 phases, gain of one (Q1.15).

  function automatic bit [15:0] sinc_tap(int phase, int tap);
    real position, pi, value, window, half;
    pi       = 3.14159265358979;
    half     = real'(TAPS) / 2.0;
    position = real'(tap) - (half - 1.0) - real'(phase) / 128.0;
    if (position > -1.0e-9 && position < 1.0e-9) value = 1.0;
    else value = $sin(pi * position) / (pi * position);
    window = 0.42 + 0.5 * $cos(pi * position / half) + 0.08 * $cos(2.0 * pi * position / half);
    if (position <= -half || position >= half) window = 0.0;
    return 16'($rtoi(value * window * 32767.0));
  endfunction

  // A set in which every tap has its own weight, none of them 0, so each
  // sample of a window reaches the output
  bit marked_taps = 0;

  function automatic bit [15:0] marked_tap(int phase, int tap);
    return 16'(256 + 48 * tap + 4 * (phase / 32));
  endfunction

  // Group g holds taps LANES * g on, four to a macro word
  function automatic bit [63:0] coefficient_word(int phase, int group, int macro = 0);
    bit [63:0] word;
    for (int t = 4 * macro; t < 4 * macro + 4 && t < LANES; t++)
      word[16 * (t % 4) +: 16] = marked_taps ? marked_tap(phase, LANES * group + t) : sinc_tap(phase, LANES * group + t);
    return word;
  endfunction

  task automatic load_coefficients(int phase_step);
    for (int phase = 0; phase < 128; phase += phase_step)
      for (int group = 0; group < 4; group++)
        for (int macro = 0; macro <= int'(SECOND_MACRO); macro++) begin
          bit [63:0] word;
          bit [15:0] address;
          word    = coefficient_word(phase, group, macro);
          address = 16'(ADDRESS_COEFFICIENT + 16'h1000 * macro + 8 * (4 * phase + group));
          host_write(address, word[31:0]);
          host_write(address + 16'd4, word[63:32]);
        end
  endtask

  // ===========================================================================
  // Run control
  // ===========================================================================

  task automatic set_run(bit run);
    host_write(ADDRESS_CONTROL, {31'h0, run});
  endtask

  task automatic start_frames(int period = FRAME_CYCLES);
    strobe_period  = period;
    next_strobe    = cycle + 64;
    strobe_enabled = 1;
  endtask

  task automatic stop_frames();
    strobe_enabled = 0;
    next_strobe    = NEVER;
  endtask

  // Wait until `count` more sweeps have started and finished their beats
  task automatic wait_sweeps(int count);
    for (int i = 0; i < count; i++) begin
      longint seen;
      seen = last_sweep;
      while (last_sweep == seen) begin
        step();
        if (!strobe_enabled) begin
          bench_fail("bench: waiting for sweeps with strobes stopped");
          return;
        end
      end
    end
    wait_edge(last_sweep + BEAT_LOAD_EDGE + 40);
  endtask

  // Stop the frames and wait until every request has been answered
  task automatic drain();
    longint start;
    stop_frames();
    wait_edge(last_sweep + BEAT_LOAD_EDGE + 80);
    start = cycle;
    forever begin
      model_catch_up();
      if (model.outstanding.size() == 0 && bursts.size() == 0 && !mix_valid) break;
      if (cycle - start > 20000) begin
        bench_fail($sformatf("bench: %0d refills still outstanding %0d cycles after the last sweep", model.outstanding.size(), cycle - start));
        break;
      end
      step();
    end
  endtask

  // Let sweeps, beats and refills settle so that counters can be judged
  task automatic quiesce();
    stop_frames();
    wait_edge(last_sweep + BEAT_LOAD_EDGE + 80);
    while (bursts.size() != 0 || mix_valid) step();
    wait_cycles(COUNTER_QUIET + 8);
  endtask

  // Bring the model up to now. Only while no sweep runs and no host access
  // is outstanding, since those are the events that may arrive late.
  task automatic model_catch_up();
    if (sweep_busy_before(cycle) || host_state != HOST_IDLE || host_queue.size() != 0)
      bench_fail("bench: model brought up to date while a sweep or a host access was running");
    model.run_to(cycle);
  endtask

  task automatic check_counters();
    bit [31:0] data;
    for (int index = 0; index < COUNTERS; index++) host_read(16'(ADDRESS_UNDERRUN + 4 * index), data);
  endtask

  // The busy bit is judged only when the sweep state was the same over the
  // whole access.
  task automatic check_status(bit reset, bit done, bit failed);
    host_result result;
    bit         busy;
    bit [31:0]  mask;
    host_wait(host_post(0, ADDRESS_STATUS, 32'h0), result);
    busy = sweep_busy_before(result.issued);
    mask = (busy == sweep_busy_before(result.answered)) ? 32'hFFFF_FFFF : 32'hFFFF_FFFE;
    if ((result.data & mask) != ({28'h0, failed, done, reset, busy} & mask))
      bench_fail($sformatf("host: STATUS reads 0x%08h, expected busy %0b core_reset %0b bist_done %0b bist_fail %0b",
                           result.data, busy, reset, done, failed));
  endtask

  task automatic pulse_core_reset(int length = CORE_RESET_MIN);
    rst_n = 1'b0;
    m_axi_rvalid  = 1'b0;
    m_axi_arready = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ctrl_reset(int length = CTRL_RESET_MIN);
    while (ctrl_clk) step();
    ctrl_rst_n = 1'b0;
    wait_cycles(2 * length);
    ctrl_rst_n = 1'b1;
  endtask

  task automatic power_on(bit bist = 0);
    rst_n      = 1'b0;
    ctrl_rst_n = 1'b0;
    bist_en    = bist;
    bist_start = 1'b0;
    wait_cycles(2 * CORE_RESET_MIN);
    ctrl_rst_n = 1'b1;
    rst_n      = 1'b1;
    wait_cycles(8);
  endtask

  // ===========================================================================
  // Figures
  // ===========================================================================

  task automatic report_frames(longint first, longint last, output int voices_minimum);
    int     latency_maximum, strobe_maximum, frames_seen;
    voices_minimum  = CHANNELS;
    latency_maximum = 0;
    strobe_maximum  = 0;
    frames_seen     = 0;
    foreach (model.frames[start]) begin
      if (start < first || start > last) continue;
      frames_seen++;
      if (model.frames[start].played < voices_minimum) voices_minimum = model.frames[start].played;
      if (!model.first_valid_edge.exists(start) || !model.last_accept_edge.exists(start)) begin
        bench_fail($sformatf("bench: frame at edge %0d left no beat times", start));
        continue;
      end
      // Beat 0 is loaded at the edge after the one that ends slot 511's right
      // accumulate, and slot 511 starts 2,044 cycles into the sweep, so the
      // latency from state read to right accumulate is the load edge less
      // the sweep start less 2,046. The load edge is one before the first
      // edge that sees beat 0 valid.
      if (model.first_valid_edge[start] - 1 - start - 2046 > latency_maximum)
        latency_maximum = int'(model.first_valid_edge[start] - 1 - start - 2046);
      if (model.last_accept_edge[start] - strobe_edges[start] > strobe_maximum)
        strobe_maximum = int'(model.last_accept_edge[start] - strobe_edges[start]);
    end
    if (frames_seen == 0) bench_fail("bench: no measured frame");
    $display("FIGURE voices_per_frame %0d", voices_minimum);
    $display("FIGURE slot_latency_cycles %0d", latency_maximum);
    $display("FIGURE strobe_to_last_beat_cycles %0d", strobe_maximum);
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  `include "voice_array_tests.svh"

  task automatic finish_run();
    model.run_to(cycle);
    model.check_requests();
    if (model.request_addresses.size() != 0)
      bench_fail($sformatf("model: %0d read requests were never queued by a slot", model.request_addresses.size()));
    $display("run %s: %0d cycles, %0d host accesses (%0d key-ons, %0d memory reads checked), %0d refills (%0d right after their slot)",
             test_name, cycle, host_accesses, model.keyons_applied, model.host_reads_checked, model.refills_seen, model.refills_after_slot);
    $display("run %s: %0d beats (%0d not zero, %0d saturated, %0d accumulator saturations), %0d read requests checked, counters %0d %0d %0d %0d %0d",
             test_name, model.beats_accepted, model.beats_nonzero, model.beats_saturated, model.accumulator_saturations,
             model.requests_checked, model.counter[COUNTER_UNDERRUN],
             model.counter[COUNTER_STROBE_IGNORED], model.counter[COUNTER_BEAT_DROPPED], model.counter[COUNTER_QUEUE_FULL],
             model.counter[COUNTER_REFILL_ERROR]);
`ifdef BOUND_PROBES
    report_decision_gate();
`endif
    if (failures == 0 && model.failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %s ended with %0d failures", test_name, failures + model.failures);
    $finish;
  endtask

  initial begin
    rst_n          = 1'b0;
    ctrl_rst_n     = 1'b0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = 8'h00;
    bist_en        = 1'b0;
    bist_start     = 1'b0;
    s_axil_awprot  = 3'b000;
    s_axil_arprot  = 3'b000;
    watchdog_limit = 3_000_000;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    random_state = mix64(seed + 64'h1234_5678) | 64'h1;
    case (test_name)
      "workload":      test_workload();
      "host":          test_host();
      "loop":          test_loop();
      "errors":        test_errors();
      "mix":           test_mix();
      "bist":          test_bist();
      "reset_alone":   test_reset_alone();
      "reset_both":    test_reset_both();
      "reset_valid":   test_reset_valid();
      "channels":      test_channels();
      "test_mode":     begin
        test_mode_refill();
        test_test_mode();
      end
      "lanes":         test_lanes();
      "window_blocks": test_window_blocks();
      default:         bench_fail($sformatf("bench: unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
