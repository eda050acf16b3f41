// =============================================================================
// voice_array_tests.svh  Test sequences of the voice array testbench
// =============================================================================

// =============================================================================
// Common steps
// =============================================================================

task automatic bring_up(int phase_step);
  bit [31:0] data;
  power_on();
  host_read(ADDRESS_ID, data);
  if (data[15:8] != 8'(LANES)) bench_fail($sformatf("bench: design reports %0d lanes, the model has %0d", data[15:8], LANES));
  load_coefficients(phase_step);
endtask

task automatic load_voices(int first, int count, output voice_setting voices [int]);
  for (int channel = first; channel < first + count; channel++) begin
    voices[channel] = moderate_voice(channel);
    load_voice(channel, voices[channel]);
  end
endtask

// Wait for the next sweep to start and return its first cycle
task automatic wait_next_sweep(output longint start);
  longint seen;
  seen = last_sweep;
  while (last_sweep == seen) begin
    step();
    if (!strobe_enabled) begin
      bench_fail("bench: waiting for a sweep with strobes stopped");
      start = cycle;
      return;
    end
  end
  start = last_sweep;
endtask

task automatic wait_host_idle();
  while (host_queue.size() != 0 || host_state != HOST_IDLE) step();
endtask

// Read a word and let the model judge it, or, where a reset left the word
// uncertain, accept either candidate value.
task automatic read_back(bit [15:0] address, bit [31:0] previous, bit [31:0] written);
  host_result result;
  host_wait(host_post(0, address, 32'h0, 4'hF, 1, previous, written), result);
endtask

// The read of a pair must come back with `expected`, after the write
task automatic check_pair(bit [15:0] write_address, bit [31:0] data, bit [15:0] read_address, bit [31:0] expected);
  host_result written, read;
  host_pair(write_address, data, read_address, written, read);
  if (read.aborted || read.response != RESPONSE_OKAY || read.data != expected)
    bench_fail($sformatf("host: read of 0x%04h presented with a write to 0x%04h returned 0x%08h (response %0d), expected 0x%08h",
                         read_address, write_address, read.data, read.response, expected));
  if (!written.aborted && !read.aborted && read.issued <= written.answered)
    bench_fail($sformatf("host: read of 0x%04h taken at edge %0d, before the write response at edge %0d",
                         read_address, read.issued, written.answered));
endtask

// =============================================================================
// Sustained peak workload and key-on of every channel
// =============================================================================

// Damping 0 puts every filter at maximum resonance. The undamped states
// reach the saturation bounds in some slots, and the model follows them.
function automatic voice_setting workload_voice(int channel);
  voice_setting voice;
  voice.fetch      = region_block(channel, 64 + random_below(8000));
  voice.loop_start = voice.fetch;
  voice.loop_end   = voice.fetch + 27'd400;
  voice.increment  = 19'h40000;
  voice.pair       = 4'(channel % 16);
  voice.frequency  = 16'(16'hC000 + random_below(16'h3FFF));
  voice.damping    = 16'h0000;
  voice.target     = 16'(16'hF000 + random_below(16'h0FFF));
  voice.rate       = 16'(16'h8000 + random_below(16'h7FFF));
  voice.gain_left  = 16'(16'h0300 + random_below(16'h0400));
  voice.gain_right = 16'(16'h0300 + random_below(16'h0400));
  voice.fraction   = 16'(random_below(65536));
  return voice;
endfunction

task automatic test_workload();
  voice_setting voice;
  longint       first, last, start;
  int           voices;
  watchdog_limit    = 1_500_000;
  sample_profile    = SAMPLES_FULL_SCALE;
  memory_latency    = 20;
  bring_up(1);

  // every channel keyed on with run clear
  for (int channel = 0; channel < CHANNELS; channel++) begin
    voice = workload_voice(channel);
    load_voice(channel, voice);
  end
  set_run(1);
  start_frames();

  // two sweeps fill both halves of every ring
  wait_sweeps(2);
  wait_next_sweep(first);
  $display("FIGURE workload_start_ns %0d", longint'($realtime));
  wait_sweeps(5);
  last = last_sweep;
  $display("FIGURE workload_end_ns %0d", longint'($realtime));
  report_frames(first, last, voices);
  if (voices != CHANNELS) bench_fail($sformatf("workload: only %0d of %0d voices contributed in some measured frame", voices, CHANNELS));
  check_counters();

  // A second key-on of a quarter of the channels while frames run, with
  // refills pending on many of them, must be answered and must bring every
  // voice back.
  for (int channel = 0; channel < CHANNELS; channel += 4)
    keyon_voice(channel, region_block(channel, 9000 + random_below(2000)));
  wait_sweeps(3);
  wait_next_sweep(start);
  wait_edge(start + BEAT_LOAD_EDGE + 20);
  if (model.frames[start].played != CHANNELS)
    bench_fail($sformatf("workload: %0d of %0d voices contributed after the second key-on", model.frames[start].played, CHANNELS));
  quiesce();
  check_counters();
endtask

// =============================================================================
// Host loads across strobes and two key-ons with a refill pending
// =============================================================================

task automatic test_host();
  voice_setting voices [int];
  voice_setting voice;
  longint       start;
  host_result   first_result, second_result;
  int           first_id, second_id;
  bit [26:0]    fetch;
  watchdog_limit     = 900_000;
  memory_latency     = 40;
  memory_ar_percent  = 70;
  memory_gap_percent = 20;
  host_ready_percent = 60;
  bring_up(32);
  load_voices(0, 16, voices);
  set_run(1);
  start_frames(2150);
  wait_sweeps(3);

  // single writes landing around the strobe, one offset a frame
  for (int offset = -14; offset <= 4; offset++) begin
    int         channel;
    host_result result;
    channel = (offset % 2 == 0) ? 0 : 1;
    wait_edge(next_strobe + offset);
    host_wait(host_post(1, state_address(channel, 4, 1), {16'(16'h0800 + random_below(16'h3000)), 16'(16'h0800 + random_below(16'h3000))}), result);
    wait_next_sweep(start);
  end

  // a muted channel loaded across strobes, then started
  wait_edge(next_strobe - 60);
  voice = moderate_voice(20);
  load_voice(20, voice);

  // a playing channel stopped, reloaded across strobes and restarted
  wait_edge(next_strobe - 30);
  host_write(state_address(3, 0, 1), {5'b00000, voices[3].fetch});
  voice = moderate_voice(3);
  load_voice(3, voice);
  wait_sweeps(3);

  // Two key-ons of channel 5 while its refill is pending at a slow memory:
  // the first must wait for the refill and the second must start cleanly.
  wait_host_idle();
  wait_next_sweep(start);
  latency_override[5] = 3000;
  wait_edge(start + BEAT_LOAD_EDGE + 20);
  keyon_voice(5, region_block(5, 5000));
  wait_next_sweep(start);
  wait_edge(start + BEAT_LOAD_EDGE + 20);
  host_write(state_address(5, 0, 1), {5'b00000, region_block(5, 5001)});
  first_id  = host_post(1, state_address(5, 0, 1), {5'b10000, region_block(5, 6000)});
  second_id = host_post(1, state_address(5, 0, 1), {5'b10000, region_block(5, 7000)});
  host_wait(first_id, first_result);
  latency_override.delete(5);
  host_wait(second_id, second_result);
  if (first_result.answered - first_result.issued < 1000)
    bench_fail($sformatf("bench: the key-on behind a pending refill was answered after %0d cycles, so the case was not reached",
                         first_result.answered - first_result.issued));
  wait_sweeps(2);

  // key-ons of the last channel posted while its write-back is due
  voice = moderate_voice(511);
  load_voice(511, voice);
  wait_sweeps(3);
  for (int offset = 2056; offset <= 2072; offset += 4) begin
    host_result result;
    wait_next_sweep(start);
    wait_edge(start + offset);
    host_wait(host_post(1, state_address(511, 0, 1), {5'b10000, region_block(511, 100 + offset)}), result);
  end
  wait_sweeps(4);

  // a write and a read arriving together while a sweep runs
  host_write(state_address(200, 4, 1), 32'h1357_9BDF);
  wait_next_sweep(start);
  wait_edge(start + 200);
  check_pair(state_address(200, 4, 1), 32'h2468_ACE0, state_address(200, 4, 1), 32'h2468_ACE0);
  wait_sweeps(1);
  quiesce();
  check_counters();

  // pairs in the host window, on one word and on two
  host_write(state_address(200, 2, 0), {region_block(200, 40), 5'b00000});
  check_pair(state_address(200, 4, 0), 32'hA5A5_1234, state_address(200, 4, 0), 32'hA5A5_1234);
  check_pair(state_address(200, 4, 0), 32'h5A5A_4321, state_address(200, 4, 0), 32'h5A5A_4321);
  check_pair(state_address(201, 4, 0), 32'h0F0F_7777, state_address(200, 4, 0), 32'h5A5A_4321);
  check_pair(state_address(200, 2, 0), {region_block(200, 90), 5'b00100}, state_address(200, 2, 0), {region_block(200, 40), 5'b00000});
  check_pair(ADDRESS_CONTROL, 32'h0, ADDRESS_CONTROL, 32'h0);
  check_pair(ADDRESS_CONTROL, 32'h1, ADDRESS_CONTROL, 32'h1);
  check_pair(16'(ADDRESS_COEFFICIENT + 8 * 5 + 4), 32'h7FFF_8001, 16'(ADDRESS_COEFFICIENT + 8 * 5 + 4), 32'h7FFF_8001);
  if (host_pairs != 8) bench_fail($sformatf("bench: %0d of 8 write and read pairs were presented together", host_pairs));
endtask

// =============================================================================
// Loops, back-to-back slots on one mix pair and rejected writes
// =============================================================================

task automatic test_loop();
  voice_setting voice;
  bit [1:0]     response;
  bit [31:0]    data;
  int           frames;
  watchdog_limit     = 900_000;
  memory_latency     = 30;
  memory_ar_percent  = 60;
  memory_gap_percent = 30;
  bring_up(32);

  // channels 0 to 31 all feed mix pair 7 in consecutive slots, at high gain
  for (int channel = 0; channel < 32; channel++) begin
    voice            = moderate_voice(channel);
    voice.pair       = 4'd7;
    voice.gain_left  = 16'hFFFF;
    voice.gain_right = 16'(16'hC000 + random_below(16'h3FFF));
    voice.target     = 16'hFFFF;
    case (channel)
      0: begin
        voice.loop_start = voice.fetch;
        voice.loop_end   = voice.fetch;
        voice.increment  = 19'h40000;
      end
      1: begin
        voice.loop_start = voice.fetch;
        voice.loop_end   = voice.fetch + 27'd1;
        voice.increment  = 19'h40000;
      end
      2: begin
        voice.loop_start = voice.fetch;
        voice.loop_end   = voice.fetch;
        voice.increment  = 19'h2C000;
      end
      3: begin
        voice.loop_start = voice.fetch - 27'd2;
        voice.loop_end   = voice.fetch;
        voice.increment  = 19'h40000;
      end
      4: begin
        voice.loop_start = voice.fetch + 27'd3;
        voice.loop_end   = voice.fetch + 27'd4;
        voice.increment  = 19'h40000;
      end
      default: begin
        voice.loop_start = voice.fetch + 27'(random_below(3));
        voice.loop_end   = voice.loop_start + 27'(random_below(3));
      end
    endcase
    load_voice(channel, voice);
  end
  for (int channel = 40; channel < 48; channel++) load_voice(channel, moderate_voice(channel));

  // rejected writes leave the word as it was
  host_write(state_address(9, 2, 0), {region_block(9, 100), 5'b00001});
  host_write(state_address(9, 2, 0), {region_block(9, 100), 5'b10000});
  host_write(state_address(9, 2, 1), {region_block(9, 200), 5'b11110});
  host_write(state_address(9, 2, 1), {region_block(9, 200), 5'b00000});
  host_write(state_address(9, 3, 0), {4'h0, 4'd7, 5'h00, 19'h40001});
  host_write(state_address(9, 3, 0), {4'h0, 4'd7, 5'h00, 19'h7FFFF});
  host_write(state_address(9, 4, 0), 32'h1234_5678, 4'h7);
  host_write(state_address(9, 4, 1), 32'h1234_5678, 4'h0);
  host_write(16'(ADDRESS_COEFFICIENT + 8), 32'h1234_5678, 4'hE);
  host_write(16'(ADDRESS_STATE + 64 * 9 + 40), 32'h1234_5678);
  host_write(16'(ADDRESS_STATE + 64 * 9 + 60), 32'h1234_5678);
  host_write(16'h5000, 32'h1234_5678);
  host_write(16'h0024, 32'h1);
  host_write(ADDRESS_ID, 32'h1);
  host_write(ADDRESS_STATUS, 32'h1);
  host_write(ADDRESS_UNDERRUN, 32'h1);
  host_read(16'h0024, data);
  host_read(16'h3FFC, data);
  host_read(16'h5008, data);
  host_read(16'(ADDRESS_STATE + 64 * 9 + 44), data);
  for (int word = 2; word < 5; word++)
    for (int half = 0; half < 2; half++) host_read(state_address(9, word, half), data);
  host_read(16'(ADDRESS_COEFFICIENT + 8), data);
  host_read(16'(ADDRESS_COEFFICIENT + 12), data);

  // largest increment is accepted
  host_write(state_address(9, 3, 0), {4'h0, 4'd7, 5'h00, 19'h40000});

  set_run(1);
  start_frames();
  wait_sweeps(24);
  quiesce();
  check_counters();

  // the short loops went round several times
  frames = model.frames.size();
  if (requests_by_channel[0] < 6 || requests_by_channel[1] < 6 || requests_by_channel[3] < 6)
    bench_fail($sformatf("bench: loop channels made %0d, %0d and %0d requests in %0d frames, too few passes",
                         requests_by_channel[0], requests_by_channel[1], requests_by_channel[3], frames));
endtask

// =============================================================================
// Error responses and underruns
// =============================================================================

task automatic test_errors();
  voice_setting voices [int];
  bit [31:0]    first_read, second_read, data;
  longint       start;
  int           underruns_before;
  watchdog_limit = 900_000;
  memory_latency = 30;
  bring_up(32);
  for (int channel = 0; channel < 12; channel++) begin
    voices[channel] = moderate_voice(channel);
    if (channel == 4 || channel == 6) voices[channel].increment = 19'h40000;
  end

  // channel 3 fails on its first block, channel 4 on its third
  error_blocks[voices[3].fetch] = '{beat: 1, response: RESPONSE_SLVERR};
  error_blocks[voices[4].fetch + 27'd2] = '{beat: 0, response: RESPONSE_DECERR};
  voices[4].loop_start = voices[4].fetch;
  voices[4].loop_end   = voices[4].fetch + 27'd20;
  // Channel 7's refills come back just before its next slot, so the last
  // beat is held past the slot read and lands in slot cycles 1 to 3.
  latency_override[7] = FRAME_CYCLES - 12;
  for (int channel = 0; channel < 12; channel++) load_voice(channel, voices[channel]);
  set_run(1);
  start_frames();
  wait_sweeps(6);
  latency_override.delete(7);
  wait_sweeps(4);
  if (model.refills_after_slot == 0) bench_fail("bench: no refill landed in the cycles after its channel's slot read");
  quiesce();
  check_counters();
  if (model.counter[COUNTER_REFILL_ERROR] != 2)
    bench_fail($sformatf("bench: %0d refill errors were reached, expected 2", model.counter[COUNTER_REFILL_ERROR]));

  // muted channels keep their state until keyed on again
  for (int half = 0; half < 2; half++) begin
    host_read(state_address(3, 0, half), first_read);
    host_read(state_address(4, 0, half), first_read);
  end
  error_blocks.delete();
  keyon_voice(3, region_block(3, 300));
  keyon_voice(4, region_block(4, 600));
  start_frames();
  wait_sweeps(3);

  // Channel 6 misses its deadline while the memory holds its refill, and
  // holds its phase over the frames it underruns.
  underruns_before = model.underruns_of[6];
  latency_override[6] = 1_000_000;
  start = cycle;
  while (model.underruns_of[6] - underruns_before < 2) begin
    step();
    if (cycle - start > 12 * FRAME_CYCLES) begin
      bench_fail("bench: channel 6 never underran with its refill held");
      break;
    end
  end
  wait_next_sweep(start);
  wait_edge(start + BEAT_LOAD_EDGE + 20);
  host_read(state_address(6, 0, 0), first_read);
  host_read(state_address(6, 1, 0), data);
  host_read(state_address(6, 1, 1), data);
  wait_next_sweep(start);
  wait_edge(start + BEAT_LOAD_EDGE + 20);
  host_read(state_address(6, 0, 0), second_read);
  host_read(state_address(6, 1, 0), data);
  host_read(state_address(6, 1, 1), data);
  if (first_read != second_read) bench_fail($sformatf("errors: channel 6 phase moved from 0x%08h to 0x%08h while it underran", first_read, second_read));
  latency_override.delete(6);
  wait_sweeps(5);
  quiesce();
  check_counters();
endtask

// =============================================================================
// Mix stream back-pressure, dropped beats and strobes during a sweep
// =============================================================================

task automatic test_mix();
  voice_setting voices [int];
  longint       start, held;
  watchdog_limit = 900_000;
  memory_latency = 24;
  bring_up(32);
  for (int channel = 0; channel < 32; channel++) begin
    voices[channel]      = moderate_voice(channel);
    voices[channel].pair = 4'(channel % 16);
    load_voice(channel, voices[channel]);
  end
  set_run(1);
  start_frames();
  wait_sweeps(3);

  // five beats taken, the sixth held past the next drop point
  mix_accept_budget = 5;
  wait_next_sweep(start);
  wait_next_sweep(start);
  wait_edge(start + DROP_EDGE + 20);
  mix_accept_budget = -1;
  wait_edge(start + BEAT_LOAD_EDGE + 40);

  // mix_ready low for two whole frames
  mix_accept_budget = 0;
  wait_next_sweep(held);
  wait_next_sweep(start);
  wait_next_sweep(start);
  wait_edge(start + DROP_EDGE + 20);
  mix_accept_budget = -1;
  wait_edge(start + BEAT_LOAD_EDGE + 40);

  // random back-pressure
  mix_ready_percent = 40;
  wait_sweeps(3);
  mix_ready_percent = 100;

  // strobes in the middle of a sweep
  wait_next_sweep(start);
  extra_strobes.push_back(start + 1000);
  extra_strobes.push_back(start + 2000);
  wait_next_sweep(start);
  wait_sweeps(1);
  quiesce();
  check_counters();
  if (model.counter[COUNTER_BEAT_DROPPED] < 41 || model.counter[COUNTER_STROBE_IGNORED] != 2)
    bench_fail($sformatf("bench: %0d beats dropped and %0d strobes ignored, the cases were not reached",
                         model.counter[COUNTER_BEAT_DROPPED], model.counter[COUNTER_STROBE_IGNORED]));
endtask

// =============================================================================
// Memory BIST, then reset, reload and play
// =============================================================================

// Stuck cell of a fault run, from +stuck_macro=state<m>, cache<b> or
// coefficient0 and +stuck_word, +stuck_bit and +stuck_value. The macro's
// BIST_FAIL_MAP bit follows the interface's field table.
function automatic bit place_stuck_cell(string name, output bit [31:0] expected_map);
  int map_bit, word, bit_index, value;
  map_bit = -1;
  if (name.len() == 6 && name.substr(0, 4) == "state" && name[5] inside {["0":"4"]}) map_bit = name[5] - "0";
  if (name.len() == 6 && name.substr(0, 4) == "cache" && name[5] inside {["0":"7"]}) map_bit = 5 + name[5] - "0";
  if (name == "coefficient0") map_bit = 13;
  if (!$value$plusargs("stuck_word=%d", word)) word = 0;
  if (!$value$plusargs("stuck_bit=%d", bit_index)) bit_index = 0;
  if (!$value$plusargs("stuck_value=%d", value)) value = 1;
  expected_map = 32'h0;
  if (map_bit < 0 || word < 0 || word > 511 || bit_index < 0 || bit_index > 63) begin
    bench_fail($sformatf("bench: no stuck cell %s word %0d bit %0d", name, word, bit_index));
    return 0;
  end
`ifdef BOUND_PROBES
  voice_array_probes::place_stuck_cell(map_bit, word, bit_index, value != 0);
  expected_map = 32'h1 << map_bit;
  $display("bist: %s word %0d bit %0d stuck at %0d, BIST_FAIL_MAP bit %0d expected", name, word, bit_index, value != 0, map_bit);
  return 1;
`else
  bench_fail("bench: a stuck cell needs the probes of tb/voice_array_probes.sv (define BOUND_PROBES)");
  return 0;
`endif
endfunction

localparam int BIST_CUT_EDGE = 2000;

task automatic test_bist();
  voice_setting voices [int];
  bit [1:0]     response;
  bit [31:0]    data;
  bit [31:0]    expected_map;
  longint       started, finished;
  string        stuck_macro;
  watchdog_limit = 900_000;
  expected_map   = 32'h0;
  if ($value$plusargs("stuck_macro=%s", stuck_macro)) begin
    if (!place_stuck_cell(stuck_macro, expected_map)) return;
  end
  power_on(1);
  check_status(1, 0, 0);
  host_write(state_address(0, 4, 0), 32'h1234_5678);
  check_counters();
  if (bist_done !== 1'b0) bench_fail("bist: bist_done high before the test was started");

  // March C- cut by a core reset in up(r1, w0), which spans edges s + 1,538
  // to s + 2,561. Compares fall on every other edge there, so the two cuts,
  // one edge apart, find every collar comparing at one of them. A reset
  // clears every fail bit, so none may show after it, nor in the full run.
  for (int cut = 0; cut < 2; cut++) begin
    bist_start = 1'b1;
    wait_cycles(BIST_CUT_EDGE + cut);
    rst_n = 1'b0;
    $display("bist: rst_n falls %0d edges after bist_start rose", BIST_CUT_EDGE + cut);
    wait_cycles(CORE_RESET_MIN);
    bist_start = 1'b0;
    rst_n = 1'b1;
    model.bist_reset(cycle);
    wait_cycles(8);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      bench_fail($sformatf("bist: bist_done or bist_fail high after a core reset %0d edges into March C-", BIST_CUT_EDGE + cut));
    host_read(ADDRESS_BIST_FAIL_MAP, data);
    if (data != 32'h0)
      bench_fail($sformatf("bist: BIST_FAIL_MAP reads 0x%08h after a core reset %0d edges into March C-, expected 0",
                           data, BIST_CUT_EDGE + cut));
    check_status(1, 0, 0);
  end

  bist_start = 1'b1;
  started    = cycle;
  while (bist_done !== 1'b1) begin
    step();
    if (cycle - started > 400_000) begin
      bench_fail("bist: no bist_done within 400,000 cycles");
      return;
    end
  end
  finished = cycle;
  $display("bist: March C- took %0d cycles", finished - started);
  if (finished - started < 10 * 512)
    bench_fail($sformatf("bist: bist_done after %0d cycles, fewer than the 5,120 operations of March C-", finished - started));
`ifdef BOUND_PROBES
  if (expected_map != 0 && voice_array_probes::stuck_placed != 1)
    bench_fail($sformatf("bist: stuck cell placed in %0d macros, expected 1", voice_array_probes::stuck_placed));
`endif
  if (expected_map == 0 && bist_fail !== 1'b0) bench_fail("bist: bist_fail high on fault-free macros");
  if (expected_map != 0 && bist_fail !== 1'b1) bench_fail($sformatf("bist: bist_fail low with a stuck cell in %s", stuck_macro));
  check_status(1, 1, expected_map != 0);
  host_read(ADDRESS_BIST_FAIL_MAP, data);
  if (data != expected_map) bench_fail($sformatf("bist: BIST_FAIL_MAP reads 0x%08h, expected 0x%08h", data, expected_map));
  $display("bist: bist_fail %b, BIST_FAIL_MAP 0x%08h", bist_fail, data);
  wait_cycles(200);
  bist_start = 1'b0;

  // leave BIST under reset
  rst_n = 1'b0;
  wait_cycles(CORE_RESET_MIN / 2);
  bist_en = 1'b0;
  wait_cycles(CORE_RESET_MIN / 2);
  rst_n = 1'b1;
  model.bist_reset(cycle);
  wait_cycles(8);
  if (bist_done !== 1'b0 || bist_fail !== 1'b0) bench_fail("bist: bist_done or bist_fail still high after reset");
  check_status(0, 0, 0);

  // A stuck cell stays in the macro, so playback is not judged after it.
  if (expected_map != 0) return;

  load_coefficients(32);
  load_voices(0, 16, voices);
  set_run(1);
  start_frames();
  wait_sweeps(4);
  quiesce();
  check_counters();
endtask

// =============================================================================
// Each reset alone in mid-traffic
// =============================================================================

task automatic test_reset_alone();
  voice_setting voices [int];
  host_result   waiting, first, keyon;
  longint       start;
  int           waiting_id, first_id, keyon_id, tries;
  bit [31:0]    data;
  watchdog_limit = 900_000;
  memory_latency = 1500;
  bring_up(32);
  load_voices(0, 16, voices);
  host_write(state_address(30, 4, 0), 32'h1111_0000);
  host_write(state_address(31, 4, 0), 32'h2222_0000);
  set_run(1);
  start_frames();
  wait_sweeps(3);

  // Core reset alone: a host write waits for the sweep, bursts are in flight.
  tries = 0;
  do begin
    wait_next_sweep(start);
    wait_edge(start + 300);
    while (bursts.size() == 0 && cycle < start + 1400) step();
    tries++;
  end while (bursts.size() == 0 && tries < 8);
  if (bursts.size() == 0) bench_fail("bench: no burst in flight to cut with a core reset");
  waiting_id = host_post(1, state_address(30, 4, 0), 32'h0BAD_0BAD);
  wait_cycles(40);
  rst_n         = 1'b0;
  m_axi_rvalid  = 1'b0;
  m_axi_arready = 1'b0;
  wait_cycles(CORE_RESET_MIN - 2);
  host_hold_until = cycle + 2;
  first_id = host_post(1, state_address(31, 4, 0), 32'h0123_4567);
  wait_cycles(2);
  rst_n = 1'b1;
  host_wait(waiting_id, waiting);
  host_wait(first_id, first);
  if (waiting.response != RESPONSE_SLVERR)
    bench_fail($sformatf("reset: a write waiting for the sweep when rst_n fell was answered %0d, expected SLVERR", waiting.response));
  read_back(state_address(30, 4, 0), 32'h1111_0000, 32'h0BAD_0BAD);
  read_back(state_address(31, 4, 0), 32'h2222_0000, 32'h0123_4567);
  host_read(ADDRESS_CONTROL, data);
  wait_cycles(COUNTER_QUIET + 8);
  check_counters();
  check_status(0, 0, 0);

  // every channel is muted until keyed on again
  wait_sweeps(2);
  for (int channel = 0; channel < 8; channel++) keyon_voice(channel, region_block(channel, 2000 + random_below(1000)));
  wait_sweeps(4);

  // Control reset alone with a key-on held by a refill pending at a slow memory
  latency_override[9] = 4000;
  keyon_voice(9, region_block(9, 3000));
  wait_next_sweep(start);
  wait_edge(start + BEAT_LOAD_EDGE + 20);
  keyon_id = host_post(1, state_address(9, 0, 1), {5'b10000, region_block(9, 3500)});
  wait_next_sweep(start);
  wait_edge(start + 300);
  if (host_state != HOST_RESPONSE) bench_fail("bench: the key-on of channel 9 was not waiting when the control reset came");
  pulse_ctrl_reset();
  host_hold_until = cycle;
  host_read(state_address(9, 0, 1), data);
  host_read(ADDRESS_CONTROL, data);
  host_wait(keyon_id, keyon);
  if (!keyon.aborted) bench_fail("bench: the held key-on was not cut by the control reset");
  wait_cycles(2 * FRAME_CYCLES);
  latency_override.delete(9);
  wait_cycles(5000);
  host_read(state_address(9, 0, 1), data);
  host_read(state_address(9, 0, 0), data);

  // Control reset alone with a memory write waiting for the sweep
  set_run(1);
  wait_sweeps(1);
  wait_next_sweep(start);
  wait_edge(start + 300);
  waiting_id = host_post(1, state_address(2, 4, 1), 32'h0FAD_0FAD);
  wait_cycles(40);
  if (host_state != HOST_RESPONSE) bench_fail("bench: the write was not waiting when the control reset came");
  pulse_ctrl_reset();
  host_hold_until = cycle;
  host_read(state_address(2, 4, 1), data);
  host_wait(waiting_id, waiting);
  set_run(1);
  wait_sweeps(3);

  // Core reset between the two beats of a refill: the first beat is in the
  // banks and the second is held at the memory when rst_n falls. Every later
  // refill must put each beat into its own banks, or the channels that play
  // its samples leave the model's mix.
  memory_latency     = 60;
  memory_hold_second = 1;
  for (int channel = 12; channel < 16; channel++) keyon_voice(channel, region_block(channel, 4000 + random_below(1000)));
  start = cycle;
  while (beat_index != 1 && cycle < start + 4 * FRAME_CYCLES) step();
  if (beat_index != 1) bench_fail("bench: no first beat of a refill taken to cut with a core reset");
  wait_cycles(16);
  if (m_axi_rready !== 1'b1) bench_fail("bench: the first beat of the cut refill was not written within 16 cycles");
  $display("reset: rst_n falls at edge %0d with the first beat of the refill of 0x%08h written and the second held",
           cycle, bursts.size() != 0 ? bursts[0].address : 32'h0);
  pulse_core_reset();
  memory_hold_second = 0;
  wait_cycles(COUNTER_QUIET + 8);
  check_counters();
  wait_sweeps(2);
  for (int channel = 0; channel < 8; channel++) keyon_voice(channel, region_block(channel, 5000 + random_below(1000)));
  wait_sweeps(4);
  quiesce();
  check_counters();
endtask

// =============================================================================
// Both resets together, and each reset in each cycle of a host transfer
// =============================================================================

task automatic test_reset_both();
  voice_setting voices [int];
  host_result   result;
  longint       start, posted;
  int           id, duration;
  bit [15:0]    address;
  bit [31:0]    previous, written, data;
  bit           known;
  watchdog_limit = 900_000;
  memory_latency = 60;
  bring_up(32);
  load_voices(0, 16, voices);
  host_write(state_address(40, 4, 0), 32'h3333_0000);
  set_run(1);
  start_frames();
  wait_sweeps(2);

  // both resets from a random point of a frame
  wait_next_sweep(start);
  wait_edge(start + 20 + random_below(FRAME_CYCLES - 100));
  rst_n         = 1'b0;
  ctrl_rst_n    = 1'b0;
  m_axi_rvalid  = 1'b0;
  m_axi_arready = 1'b0;
  wait_cycles(2 * CTRL_RESET_MIN);
  host_hold_until = cycle;
  id = host_post(1, state_address(40, 4, 0), 32'h0C0F_FEE0);
  rst_n      = 1'b1;
  ctrl_rst_n = 1'b1;
  host_wait(id, result);
  read_back(state_address(40, 4, 0), 32'h3333_0000, 32'h0C0F_FEE0);
  host_read(ADDRESS_CONTROL, data);
  wait_cycles(COUNTER_QUIET + 8);
  check_counters();
  stop_frames();
  wait_cycles(100);
  set_run(1);
  start_frames();
  wait_sweeps(1);
  for (int channel = 0; channel < 6; channel++) keyon_voice(channel, region_block(channel, 2000 + random_below(1000)));
  wait_sweeps(3);
  quiesce();
  set_run(0);

  // length of one memory write, from posting to its response
  address = state_address(50, 4, 0);
  host_write(address, 32'h0);
  posted = cycle;
  host_wait(host_post(1, address, 32'h1111_1111), result);
  duration = int'(cycle - posted);
  $display("reset: a memory write takes %0d cycles from posting to response", duration);

  // each domain, each access kind, each cycle of the transfer
  for (int domain = 0; domain < 2; domain++)
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset <= duration + 4; offset++) begin
        model_catch_up();
        previous = model.word_value(address, known);
        written  = 32'(random64());
        while (ctrl_clk) step();
        id = host_post(kind == 0, address, written);
        wait_cycles(offset);
        if (domain == 0) pulse_core_reset();
        else pulse_ctrl_reset();
        host_wait(id, result);
        if (domain == 0 && result.aborted) bench_fail("bench: a core reset cut a host access on the bench side");
        wait_cycles(8);
        host_read(ADDRESS_ID, data);
        if (kind == 0) read_back(address, previous, written);
        else host_read(address, data);
        host_write(address, written ^ 32'hFFFF_FFFF);
        host_read(address, data);
        if (domain == 1) host_read(ADDRESS_CONTROL, data);
      end

  // playback after all of it
  set_run(1);
  start_frames();
  wait_sweeps(1);
  for (int channel = 8; channel < 12; channel++) keyon_voice(channel, region_block(channel, 4000));
  wait_sweeps(3);
  quiesce();
  check_counters();
endtask

// =============================================================================
// AXI valid outputs from the fall of their reset pin
// =============================================================================

localparam int VALID_ARVALID = 0;
localparam int VALID_BVALID  = 1;
localparam int VALID_RVALID  = 2;

function automatic logic valid_output(int which);
  case (which)
    VALID_ARVALID: return m_axi_arvalid;
    VALID_BVALID:  return s_axil_bvalid;
    default:       return s_axil_rvalid;
  endcase
endfunction

// The pin falls just after an edge of its clock, so the next edge is the
// first to sample it low. The output is judged just after the fall and after
// every edge of clk until the pin rises again.
task automatic judge_valid_in_reset(int which, string name);
  longint fall;
  realtime fall_time;
  if (valid_output(which) !== 1'b1) begin
    bench_fail($sformatf("reset_valid: %s low before its reset, so the case was not reached", name));
    return;
  end
  if (which == VALID_ARVALID) @(posedge clk);
  else @(posedge ctrl_clk);
  #0.001;
  fall      = cycle;
  fall_time = $realtime;
  if (which == VALID_ARVALID) begin
    rst_n         = 1'b0;
    m_axi_arready = 1'b0;
    m_axi_rvalid  = 1'b0;
  end else ctrl_rst_n = 1'b0;
  #0.01;
  if (valid_output(which) !== 1'b0)
    bench_fail($sformatf("reset_valid: %s is %b just after its reset pin fell, before edge %0d", name, valid_output(which), fall));
  repeat (2 * CORE_RESET_MIN) begin
    @(clk);
    #0.01;
    if (valid_output(which) !== 1'b0)
      bench_fail($sformatf("reset_valid: %s is %b at %0.3f ns after the %s edge of clk, with its reset pin low since %0.3f ns (edge %0d samples it low first)",
                           name, valid_output(which), $realtime, clk ? "rising" : "falling", fall_time, fall));
  end
  step();
  if (which == VALID_ARVALID) rst_n = 1'b1;
  else ctrl_rst_n = 1'b1;
  $display("reset_valid: %s judged at %0d points while its reset pin was low from just before edge %0d",
           name, 2 * CORE_RESET_MIN + 1, fall);
endtask

task automatic test_reset_valid();
  voice_setting voice;
  host_result   result;
  longint       start;
  int           id, requests;
  bit [31:0]    data;
  watchdog_limit = 200_000;
  memory_latency = 24;
  bring_up(32);
  voice = moderate_voice(0);
  load_voice(0, voice);

  // read port: the first refill address waits at a stalled memory
  memory_ar_percent = 0;
  set_run(1);
  start_frames();
  start = cycle;
  while (m_axi_arvalid !== 1'b1 && cycle - start < 2 * FRAME_CYCLES) step();
  stop_frames();
  wait_cycles(8);
  judge_valid_in_reset(VALID_ARVALID, "m_axi_arvalid");
  memory_ar_percent = 100;
  wait_cycles(8);

  // write response held by bready low
  host_ready_percent = 0;
  id = host_post(1, ADDRESS_CONTROL, 32'h1);
  start = cycle;
  while (s_axil_bvalid !== 1'b1 && cycle - start < 200) step();
  wait_cycles(6);
  judge_valid_in_reset(VALID_BVALID, "s_axil_bvalid");
  host_wait(id, result);
  if (!result.aborted) bench_fail("reset_valid: the CONTROL write held by bready was not cut by the control reset");

  // read response held by rready low
  id = host_post(0, ADDRESS_ID, 32'h0);
  start = cycle;
  while (s_axil_rvalid !== 1'b1 && cycle - start < 200) step();
  wait_cycles(6);
  judge_valid_in_reset(VALID_RVALID, "s_axil_rvalid");
  host_wait(id, result);
  if (!result.aborted) bench_fail("reset_valid: the ID read held by rready was not cut by the control reset");

  // both ports serve again
  host_ready_percent = 100;
  host_read(ADDRESS_ID, data);
  host_read(ADDRESS_CONTROL, data);
  requests = requests_by_channel.exists(0) ? requests_by_channel[0] : 0;
  keyon_voice(0, region_block(0, 3000));
  set_run(1);
  start_frames();
  wait_sweeps(2);
  if (requests_by_channel[0] < requests + 2)
    bench_fail($sformatf("reset_valid: channel 0 made %0d read requests after the resets, expected both halves",
                         requests_by_channel[0] - requests));
  quiesce();
  check_counters();
endtask

// =============================================================================
// Every channel through a stalled memory, a full queue and error responses
// =============================================================================

task automatic test_channels();
  voice_setting voice;
  longint       start;
  watchdog_limit = 1_500_000;
  memory_latency = 20;
  bring_up(32);
  for (int channel = 0; channel < CHANNELS; channel++) begin
    voice            = moderate_voice(channel);
    voice.increment  = 19'h40000;
    voice.loop_start = voice.fetch;
    voice.loop_end   = voice.fetch + 27'd400;
    load_voice(channel, voice);
  end
  set_run(1);
  start_frames();
  wait_sweeps(3);

  // Read requests stalled on AR: 16 are queued, later slots are refused, and
  // vacated halves stay invalid until the slot retries.
  drain();
  memory_ar_percent = 0;
  start_frames();
  wait_sweeps(3);
  stop_frames();
  wait_edge(last_sweep + BEAT_LOAD_EDGE + 80);
  memory_ar_percent = 100;
  drain();
  if (model.counter[COUNTER_QUEUE_FULL] == 0) bench_fail("bench: no request was refused with the memory stalled");
  start_frames();
  wait_sweeps(4);

  // the next block of every channel answers with an error
  drain();
  for (int channel = 0; channel < CHANNELS; channel++)
    error_blocks[model.state[0][channel][58:32]] = '{beat: channel % 2, response: (channel % 3 == 0) ? RESPONSE_DECERR : RESPONSE_SLVERR};
  start_frames();
  wait_sweeps(6);
  quiesce();
  check_counters();
  if (model.counter[COUNTER_REFILL_ERROR] != CHANNELS)
    bench_fail($sformatf("bench: %0d of %0d channels met their error response", model.counter[COUNTER_REFILL_ERROR], CHANNELS));

  // every channel keyed on again
  error_blocks.delete();
  for (int channel = 0; channel < CHANNELS; channel++) keyon_voice(channel, region_block(channel, 9000 + random_below(2000)));
  start_frames();
  wait_sweeps(2);
  wait_next_sweep(start);
  wait_edge(start + BEAT_LOAD_EDGE + 20);
  if (model.frames[start].played != CHANNELS)
    bench_fail($sformatf("channels: %0d of %0d voices contributed after the key-on", model.frames[start].played, CHANNELS));
  quiesce();
  check_counters();

  // Every voice on pair 0 at full gain with one positive full-scale sample
  // drives the accumulators of pair 0 into saturation.
  drain();
  sample_profile = SAMPLES_CONSTANT;
  for (int channel = 0; channel < CHANNELS; channel++) begin
    host_write(state_address(channel, 3, 0), {4'h0, 4'd0, 5'h00, 19'h40000});
    host_write(state_address(channel, 3, 1), {16'h8000, 16'h8000});
    host_write(state_address(channel, 4, 0), 32'hFFFF_FFFF);
    host_write(state_address(channel, 4, 1), 32'hFFFF_FFFF);
  end
  start_frames();
  wait_sweeps(12);
  quiesce();
  if (model.accumulator_saturations == 0) bench_fail("bench: no mix accumulator saturated");

  // a core reset clears every counter
  pulse_core_reset();
  wait_cycles(COUNTER_QUIET + 8);
  check_counters();
endtask

// =============================================================================
// Test mode keeps the macros disabled
// =============================================================================

// Valid words for every state word of a channel and one coefficient half
function automatic bit [31:0] test_mode_word(int index, int variant);
  bit [26:0] block;
  block = region_block(100, 64 * variant + index);
  case (index)
    0: return {10'h0, 6'(13 + variant), 16'(16'h1234 + 16'h1111 * variant)};
    1: return 32'(mix64(64'(17 * variant + index)));
    2: return 32'(mix64(64'(17 * variant + index)));
    3: return {block, 5'b00000};
    4: return {block + 27'd300, 5'b11111};
    5: return {4'h0, 4'(3 + variant), 5'h00, 19'(19'h10000 + 19'h4000 * variant)};
    6: return 32'(mix64(64'(17 * variant + index)));
    7: return 32'(mix64(64'(17 * variant + index)));
    8: return 32'(mix64(64'(17 * variant + index)));
    default: return (variant == 0) ? coefficient_word(0, 1)[31:0] : ~coefficient_word(0, 1)[31:0];
  endcase
endfunction

task automatic test_test_mode();
  voice_setting voice;
  bit [15:0]    addresses [10];
  bit [31:0]    data;
  longint       start;
  watchdog_limit = 600_000;
  memory_latency = 24;
  bring_up(32);
  addresses[0] = state_address(100, 0, 0);
  for (int index = 1; index < 9; index++) addresses[index] = state_address(100, (index + 1) / 2, (index + 1) % 2);
  addresses[9] = 16'(ADDRESS_COEFFICIENT + 8 * 1);
  foreach (addresses[i]) host_write(addresses[i], test_mode_word(i, 0));

  // 64 voices at the largest increment from scattered ring positions, so
  // that every sweep has refills of both halves due
  for (int channel = 0; channel < 64; channel++) begin
    voice            = moderate_voice(channel);
    voice.increment  = 19'h40000;
    voice.loop_start = voice.fetch;
    voice.loop_end   = voice.fetch + 27'd400;
    load_voice(channel, voice);
    host_write(state_address(channel, 0, 0), {10'h0, 6'(random_below(40)), 16'h0});
  end
  set_run(1);
  start_frames();
  wait_sweeps(3);

  // The bursts of the last sweep are answered only after test_mode rises.
  wait_next_sweep(start);
  stop_frames();
  memory_latency = 3000;
  wait_edge(start + BEAT_LOAD_EDGE + 80);
  while (mix_valid) step();
  foreach (bursts[i])
    if (bursts[i].accepted + memory_latency < cycle + 100)
      bench_fail($sformatf("bench: burst 0x%08h falls due before test mode", bursts[i].address));
  if (bursts.size() == 0) bench_fail("bench: no burst outstanding for test mode");
  test_mode = 1'b1;
  wait_cycles(4);

  // host writes and refills with test_mode high
  foreach (addresses[i]) host_write(addresses[i], test_mode_word(i, 1));
  while (bursts.size() != 0 || m_axi_rvalid) step();
  wait_cycles(2 * REFILL_SETTLE);
  test_mode = 1'b0;
  wait_cycles(4);
  memory_latency = 24;
  if (host_test_mode_writes != 10) bench_fail($sformatf("bench: %0d of 10 host writes were made in test mode", host_test_mode_writes));
  model_catch_up();
  $display("test_mode: %0d refills of half A and %0d of half B landed in test mode",
           model.refills_banks_disabled[0], model.refills_banks_disabled[1]);
  if (model.refills_banks_disabled[0] == 0 || model.refills_banks_disabled[1] == 0)
    bench_fail("bench: refills of both halves did not land in test mode");

  // every word holds what was written before test mode
  foreach (addresses[i]) begin
    host_read(addresses[i], data);
    if (data != test_mode_word(i, 0))
      bench_fail($sformatf("test_mode: 0x%04h reads 0x%08h after test mode, expected 0x%08h as written before it",
                           addresses[i], data, test_mode_word(i, 0)));
  end

  // the voices play the halves that the banks kept
  set_run(1);
  start_frames();
  wait_sweeps(12);
  quiesce();
  check_counters();
endtask

// =============================================================================
// A refill that lands while test_mode is high
// =============================================================================

// Channel 511 alone plays, so its burst is alone at the memory when
// test_mode rises.
task automatic test_mode_refill();
  localparam int CHANNEL = 511;
  voice_setting  voice;
  host_result    keyon;
  longint        start, posted;
  int            half, disabled_before, stale_before;
  bit [31:0]     block_address;
  bit [63:0]     landed [4];
  watchdog_limit = 600_000;
  memory_latency = 24;
  bring_up(32);
  voice            = moderate_voice(CHANNEL);
  voice.increment  = 19'h40000;
  voice.loop_start = voice.fetch;
  voice.loop_end   = voice.fetch + 27'd400;
  voice.target     = 16'hFFFF;
  voice.rate       = 16'h8000;
  voice.gain_left  = 16'h4000;
  voice.gain_right = 16'h4000;
  // At phase 0 every tap but one weighs 0, so the stale samples would not
  // reach the output. Phase 32 weighs them all.
  voice.fraction   = 16'h4000;
  load_voice(CHANNEL, voice);
  set_run(1);
  start_frames();

  // both halves filled and vacated once, so each holds an older block
  while (!requests_by_channel.exists(CHANNEL) || requests_by_channel[CHANNEL] < 4) step();
  wait_sweeps(1);

  // the next request of the channel is held at the memory
  latency_override[CHANNEL] = 1500;
  start = cycle;
  while (bursts.size() == 0 || bursts[bursts.size() - 1].channel != CHANNEL) begin
    step();
    if (cycle - start > 12 * FRAME_CYCLES) begin
      bench_fail("test_mode: channel 511 made no request to hold");
      return;
    end
  end
  stop_frames();
  wait_edge(last_sweep + BEAT_LOAD_EDGE + 80);
  while (mix_valid) step();
  model_catch_up();
  if (model.outstanding.size() != 1 || bursts.size() != 1 || bursts[0].channel != CHANNEL || bursts[0].accepted + 1500 < cycle + 100)
    bench_fail($sformatf("bench: %0d bursts outstanding when test_mode rises, expected the one of channel 511", bursts.size()));
  block_address = bursts[0].address;
  half          = model.outstanding[0].half;
  for (int j = 0; j < 4; j++) landed[j] = memory_word(block_address + 32'(8 * j));

  // the burst lands with test_mode high
  disabled_before = model.refills_banks_disabled[half];
  stale_before    = model.stale_plays_of[CHANNEL];
  test_mode = 1'b1;
  while (bursts.size() != 0 || m_axi_rvalid) step();
  wait_cycles(2 * REFILL_SETTLE);
  test_mode = 1'b0;
  wait_cycles(4);
  latency_override.delete(CHANNEL);
  model_catch_up();
  if (model.refills_banks_disabled[half] != disabled_before + 1)
    bench_fail("bench: the refill of channel 511 did not land in test mode");
  for (int j = 0; j < 4; j++)
    if (model.ring[CHANNEL][4 * half + j] == landed[j])
      bench_fail($sformatf("bench: ring word %0d of channel 511 equals the landed word, so the case is not told apart", 4 * half + j));

  // The half reads valid with its old words. The bench compares every beat
  // and read request, so a lost directory update or a written bank fails.
  set_run(1);
  start_frames();
  wait_sweeps(6);
  if (model.stale_plays_of[CHANNEL] == stale_before)
    bench_fail("test_mode: channel 511 never played the half that its test-mode refill left");
  $display("test_mode: channel 511 played %0d slots from the half that its test-mode refill left",
           model.stale_plays_of[CHANNEL] - stale_before);

  // a key-on is not held, so no pending bit was left behind
  quiesce();
  posted = cycle;
  host_wait(host_post(1, state_address(CHANNEL, 0, 1), {5'b10000, region_block(CHANNEL, 9000)}), keyon);
  if (keyon.answered - posted > 200)
    bench_fail($sformatf("test_mode: the key-on of channel 511 took %0d cycles with no refill outstanding", keyon.answered - posted));
  stale_before = model.stale_plays_of[CHANNEL];
  start_frames();
  wait_sweeps(3);
  quiesce();
  check_counters();
  if (model.stale_plays_of[CHANNEL] != stale_before)
    bench_fail("test_mode: channel 511 still played a test-mode half after its key-on");
endtask

// =============================================================================
// Short playback at the lane count of the build
// =============================================================================

task automatic test_lanes();
  voice_setting voice;
  bit [31:0]    data;
  longint       start;
  int           word, played, channels;
  watchdog_limit = 900_000;
  memory_latency = 24;
  bring_up(1);

  // coefficient words read back, and the second macro's range
  for (int index = 0; index < 8; index++) begin
    word = random_below(512);
    host_read(16'(ADDRESS_COEFFICIENT + 8 * word), data);
    host_read(16'(ADDRESS_COEFFICIENT + 8 * word + 4), data);
    host_read(16'(ADDRESS_COEFFICIENT + 16'h1000 + 8 * word), data);
    host_read(16'(ADDRESS_COEFFICIENT + 16'h1000 + 8 * word + 4), data);
  end

  // Every phase is reached by random increments and fractions, and some
  // voices step exactly two octaves up.
  channels = 0;
  for (int channel = 3; channel < CHANNELS; channel += 11) begin
    voice           = moderate_voice(channel);
    voice.increment = (channels % 4 == 0) ? 19'h40000 : 19'(random_below(32'h40001));
    voice.fraction  = 16'(random_below(65536));
    voice.pair      = 4'(channels % 16);
    load_voice(channel, voice);
    channels++;
  end
  set_run(1);
  start_frames();

  // Start-up underruns end within two frames. With every refill back in
  // time, no later slot underruns at any lane count.
  wait_sweeps(3);
  for (int frame = 0; frame < 6; frame++) begin
    wait_next_sweep(start);
    wait_edge(start + BEAT_LOAD_EDGE + 20);
    played = model.frames[start].played;
    if (played != channels || model.frames[start].underruns != 0)
      bench_fail($sformatf("lanes: %0d of %0d voices played and %0d underran at %0d lanes",
                           played, channels, model.frames[start].underruns, LANES));
  end
  quiesce();
  check_counters();
  $display("lanes: %0d lanes, %0d voices, %0d beats not zero, %0d slots played a window over three blocks",
           LANES, channels, model.beats_nonzero, model.three_block_windows);
  if (model.beats_nonzero == 0) bench_fail("lanes: every beat was zero");
endtask

// =============================================================================
// Windows that span three blocks
// =============================================================================

typedef struct {
  int        channel;
  bit [18:0] increment;
  int        position;
  bit [15:0] fraction;
  bit [26:0] fetch;
  bit [26:0] loop_start;
  bit [26:0] loop_end;
} window_voice;

typedef struct {
  longint    stream;
  bit [15:0] fraction;
  longint    low;
  longint    band;
  longint    level;
  int        startup;
} window_state;

localparam bit [15:0] WINDOW_FREQUENCY  = 16'h3000;
localparam bit [15:0] WINDOW_DAMPING    = 16'h6000;
localparam bit [15:0] WINDOW_TARGET     = 16'hF000;
localparam bit [15:0] WINDOW_RATE       = 16'h3000;
localparam bit [15:0] WINDOW_GAIN_LEFT  = 16'h9000;
localparam bit [15:0] WINDOW_GAIN_RIGHT = 16'h7000;

// Sample `index` of the stream, counted from the key-on block, looping
function automatic longint stream_sample(window_voice voice, longint index);
  longint    block_index, loop_blocks, first_blocks;
  bit [26:0] block;
  int        offset;
  block_index  = index / HALF_SAMPLES;
  offset       = int'(index % HALF_SAMPLES);
  first_blocks = longint'(voice.loop_end - voice.fetch) + 1;
  loop_blocks  = longint'(voice.loop_end - voice.loop_start) + 1;
  if (block_index < first_blocks) block = voice.fetch + 27'(block_index);
  else block = voice.loop_start + 27'((block_index - first_blocks) % loop_blocks);
  return decode_sample(memory_word({block, 5'b0} + 32'(8 * (offset / 5))), offset % 5);
endfunction

// One playing slot from the stream itself, with no ring or directory, after
// the arithmetic of the slot. Returns the channel's beat.
function automatic bit [47:0] window_slot(window_voice voice, inout window_state state);
  longint acc, y, low_next, high, band_next, level_next, gain_left, gain_right, left, right, sum;
  int     phase;
  acc   = 0;
  phase = int'(state.fraction[15:9]);
  for (int t = 0; t < TAPS; t++)
    acc += longint'($signed(marked_tap(phase, t))) * stream_sample(voice, state.stream + t);
  y          = saturate((acc + (64'sd1 <<< 14)) >>> 15, 24);
  low_next   = saturate(state.low + ((longint'(WINDOW_FREQUENCY) * state.band) >>> 16), 24);
  high       = saturate(y - low_next - ((longint'(WINDOW_DAMPING) * state.band) >>> 15), 24);
  band_next  = saturate(state.band + ((longint'(WINDOW_FREQUENCY) * high) >>> 16), 24);
  level_next = state.level + (((longint'(WINDOW_TARGET) - state.level) * longint'(WINDOW_RATE)) >>> 16);
  gain_left  = (level_next * longint'(WINDOW_GAIN_LEFT)) >>> 16;
  gain_right = (level_next * longint'(WINDOW_GAIN_RIGHT)) >>> 16;
  left       = (low_next * gain_left) >>> 16;
  right      = (low_next * gain_right) >>> 16;
  sum        = longint'(state.fraction) + longint'(voice.increment);
  state.stream   += sum >>> 16;
  state.fraction = 16'(sum);
  state.low      = low_next;
  state.band     = band_next;
  state.level    = level_next;
  return beat_of(saturate(left, 32), saturate(right, 32));
endfunction

// Every window start from 16 to 19 and 36 to 39 is played, with steps of 0
// to 4, and some steps jump from 16 to 20 and from 36 to 40. Each voice has a
// mix pair of its own, so its beat is judged against the stream directly.
task automatic test_window_blocks();
  window_voice  voices [$];
  window_state  states [$];
  voice_setting setting;
  longint       start;
  int           played_at [RING_SAMPLES];
  int           skips_a, skips_b, checked, frames, channel;
  int           other_plays, home_waits, other_waits;
  bit [47:0]    expected [BEATS];
  int           window_from [BEATS];
  int           previous_from [BEATS];
  bit [47:0]    seen;
  bit [18:0]    increments [12];
  int           positions [12];
  bit [15:0]    fractions [12];
  watchdog_limit = 400_000;
  memory_latency = 24;
  sample_profile = SAMPLES_INDEXED;
  marked_taps    = 1;
  bring_up(32);

  increments = '{19'h10000, 19'h10000, 19'h38000, 19'h40000, 19'h40000, 19'h40000,
                 19'h40000, 19'h30000, 19'h0C000, 19'h20000, 19'h2C000, 19'h14000};
  positions  = '{0, 14, 0, 12, 13, 14, 15, 11, 15, 15, 10, 16};
  fractions  = '{16'h4000, 16'h4000, 16'h4000, 16'h0000, 16'h8000, 16'hC000,
                 16'h4000, 16'h8000, 16'h4000, 16'hC000, 16'h4000, 16'hC000};
  for (int i = 0; i < 12; i++) begin
    window_voice voice;
    window_state state;
    voice.channel    = 41 * i;
    voice.increment  = increments[i];
    voice.position   = positions[i];
    voice.fraction   = fractions[i];
    voice.fetch      = region_block(voice.channel, 100 + 7 * i);
    voice.loop_start = voice.fetch;
    voice.loop_end   = voice.fetch + 27'd4;
    setting.fetch      = voice.fetch;
    setting.loop_start = voice.loop_start;
    setting.loop_end   = voice.loop_end;
    setting.increment  = voice.increment;
    setting.pair       = 4'(i);
    setting.frequency  = WINDOW_FREQUENCY;
    setting.damping    = WINDOW_DAMPING;
    setting.target     = WINDOW_TARGET;
    setting.rate       = WINDOW_RATE;
    setting.gain_left  = WINDOW_GAIN_LEFT;
    setting.gain_right = WINDOW_GAIN_RIGHT;
    setting.fraction   = 16'h0;
    load_voice(voice.channel, setting);
    host_write(state_address(voice.channel, 0, 0), {10'h0, 6'(voice.position), voice.fraction});

    // The first slot fetches half A and the second half B, so the window
    // first plays in the second slot if it fits in half A, else in the third.
    state          = '{default: 0};
    state.stream   = voice.position;
    state.fraction = voice.fraction;
    state.startup  = (voice.position + TAPS - 1 >= HALF_SAMPLES) ? 2 : 1;
    voices.push_back(voice);
    states.push_back(state);
  end
  foreach (played_at[r]) played_at[r] = 0;
  foreach (window_from[p]) window_from[p] = -1;
  skips_a = 0;
  skips_b = 0;
  checked = 0;

  capture_beats = 1;
  port_beats.delete();
  set_run(1);
  start_frames();
  for (frames = 0; frames < 30; frames++) begin
    wait_next_sweep(start);
    foreach (expected[p]) begin
      expected[p]      = 48'h0;
      previous_from[p] = window_from[p];
      window_from[p]   = -1;
    end
    foreach (voices[i]) begin
      int from, to;
      if (frames < states[i].startup) continue;
      from           = int'(states[i].stream % RING_SAMPLES);
      expected[i]    = window_slot(voices[i], states[i]);
      to             = int'(states[i].stream % RING_SAMPLES);
      window_from[i] = from;
      played_at[from]++;
      if (from == 16 && to == 20) skips_a++;
      if (from == 36 && to == 0) skips_b++;
      checked++;
    end
    while (port_beats.size() < BEATS && cycle < start + BEAT_LOAD_EDGE + 200) step();
    if (port_beats.size() < BEATS) begin
      bench_fail($sformatf("window_blocks: %0d beats of the frame at edge %0d reached the port", port_beats.size(), start));
      return;
    end
    // A beat shows the window of the slot before through the filter, so both
    // window starts are reported.
    for (int p = 0; p < BEATS; p++) begin
      seen = port_beats.pop_front();
      if (seen != expected[p])
        bench_fail($sformatf("window_blocks: frame %0d (sweep edge %0d) beat %0d is 0x%012h, the stream gives 0x%012h (channel %0d, windows from ring positions %0d and %0d)",
                             frames, start, p, seen, expected[p], (p < voices.size()) ? voices[p].channel : -1,
                             previous_from[p], window_from[p]));
    end
  end
  capture_beats = 0;
  quiesce();
  check_counters();

  $display("window_blocks: %0d lanes, %0d slots judged against the stream, starts 16 to 19: %0d %0d %0d %0d, 36 to 39: %0d %0d %0d %0d",
           LANES, checked, played_at[16], played_at[17], played_at[18], played_at[19],
           played_at[36], played_at[37], played_at[38], played_at[39]);
  $display("window_blocks: %0d steps from 16 to 20, %0d from 36 to 40, %0d slots played a window over three blocks",
           skips_a, skips_b, model.three_block_windows);
  for (int r = 17; r < RING_SAMPLES; r += 20)
    for (int k = 0; k < 3; k++)
      if (played_at[r + k] == 0) bench_fail($sformatf("window_blocks: no window started at ring position %0d", r + k));
  if (skips_a == 0 || skips_b == 0) bench_fail("window_blocks: no step from 16 to 20 or from 36 to 40");

  // Six voices go on with every burst returning after four frames, so that
  // windows wait for their early refill, play from the early words of the
  // other half and wait once they reach past them. The model judges these
  // frames alone.
  for (int i = 6; i < voices.size(); i++) host_write(state_address(voices[i].channel, 0, 1), {5'b00000, voices[i].fetch});
  other_plays    = model.early_other_plays;
  home_waits     = model.early_home_waits;
  other_waits    = model.early_other_waits;
  memory_latency = 4 * FRAME_CYCLES + 600;
  start_frames();
  wait_sweeps(20);
  drain();
  memory_latency = 24;
  other_plays    = model.early_other_plays - other_plays;
  home_waits     = model.early_home_waits - home_waits;
  other_waits    = model.early_other_waits - other_waits;
  if (LANES == 6) begin
    $display("window_blocks: with a slow memory, %0d slots played from the early words of the other half, %0d waited for their own early refill and %0d for the other half in full",
             other_plays, home_waits, other_waits);
    if (other_plays == 0 || home_waits == 0 || other_waits == 0)
      bench_fail("window_blocks: the slow memory did not reach every case of the 6-lane slot rule");
  end
  for (int i = 0; i < 6; i++) host_write(state_address(voices[i].channel, 0, 1), {5'b00000, voices[i].fetch});

  // A key-on clears the early bits. Channel 500 stops at 17 with half A
  // early refilled and is keyed on again at 20, where its window needs the
  // first words of half A, so it must wait for a refill of half A.
  if (LANES == 6) begin
    bit [26:0] fetch;
    int        underruns;
    channel = 500;
    fetch   = region_block(channel, 300);
    setting.fetch      = fetch;
    setting.loop_start = fetch;
    setting.loop_end   = fetch + 27'd4;
    setting.increment  = 19'h10000;
    setting.pair       = 4'd12;
    load_voice(channel, setting);
    host_write(state_address(channel, 0, 0), {10'h0, 6'd16, 16'h4000});
    start_frames();
    wait_sweeps(3);
    drain();
    model_catch_up();
    if (!model.early[channel][0] || !model.valid[channel][0] || model.pending[channel][0] || model.state[0][channel][21:16] != 6'd17)
      bench_fail($sformatf("window_blocks: channel %0d is not at 17 with half A early refilled before its key-on", channel));
    keyon_voice(channel, fetch + 27'd2);
    host_write(state_address(channel, 0, 0), {10'h0, 6'd20, 16'h4000});
    model_catch_up();
    underruns = model.underruns_of[channel];
    start_frames();
    wait_sweeps(4);
    drain();
    if (model.underruns_of[channel] != underruns + 2)
      bench_fail($sformatf("window_blocks: channel %0d underran %0d times after its key-on, expected the two of start-up",
                           channel, model.underruns_of[channel] - underruns));
  end
  quiesce();
  check_counters();
endtask
