// =============================================================================
// voice_array_model.sv  Reference model of the voice array
// =============================================================================

package voice_array_model_pkg;

  // ===========================================================================
  // Sizes and timeline
  // ===========================================================================

  // Bench builds at other lane counts define BENCH_LANES
`ifdef BENCH_LANES
  localparam int LANES           = `BENCH_LANES;
`else
  localparam int LANES           = 4;
`endif

  localparam int TAPS            = 4 * LANES;
  localparam bit SECOND_MACRO    = LANES > 4;
  localparam int CHANNELS        = 512;
  localparam int RING_SAMPLES    = 40;
  localparam int HALF_SAMPLES    = 20;
  localparam int ACCUMULATORS    = 32;
  localparam int BEATS           = 16;
  localparam int QUEUE_ENTRIES   = 16;
  localparam int SLOT_CYCLES     = 4;
  localparam int LAST_SLOT_CYCLE = 2044;
  localparam int BUSY_LAST       = 2070;
  localparam int BEAT_LOAD_EDGE  = 2070;
  localparam int DROP_EDGE       = 23;
  localparam int STROBE_TO_SWEEP = 2;

  // A refill is taken as seen by a slot only when its last beat was accepted
  // at least this many edges before the slot's directory read.
  localparam int REFILL_SETTLE   = 16;

  // Counter reads are judged only when no count changed this close to them.
  localparam int COUNTER_QUIET   = 64;

  localparam bit [1:0] RESPONSE_OKAY   = 2'b00;
  localparam bit [1:0] RESPONSE_SLVERR = 2'b10;
  localparam bit [1:0] RESPONSE_DECERR = 2'b11;

  localparam bit [31:0] IDENTIFIER = {16'h5654, 8'(LANES), 8'h00};

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam bit [15:0] ADDRESS_ID             = 16'h0000;
  localparam bit [15:0] ADDRESS_CONTROL        = 16'h0004;
  localparam bit [15:0] ADDRESS_STATUS         = 16'h0008;
  localparam bit [15:0] ADDRESS_UNDERRUN       = 16'h000C;
  localparam bit [15:0] ADDRESS_STROBE_IGNORED = 16'h0010;
  localparam bit [15:0] ADDRESS_BEAT_DROPPED   = 16'h0014;
  localparam bit [15:0] ADDRESS_QUEUE_FULL     = 16'h0018;
  localparam bit [15:0] ADDRESS_REFILL_ERROR   = 16'h001C;
  localparam bit [15:0] ADDRESS_BIST_FAIL_MAP  = 16'h0020;
  localparam bit [15:0] ADDRESS_COEFFICIENT    = 16'h4000;
  localparam bit [15:0] ADDRESS_STATE          = 16'h8000;

  localparam int COUNTER_UNDERRUN       = 0;
  localparam int COUNTER_STROBE_IGNORED = 1;
  localparam int COUNTER_BEAT_DROPPED   = 2;
  localparam int COUNTER_QUEUE_FULL     = 3;
  localparam int COUNTER_REFILL_ERROR   = 4;
  localparam int COUNTERS               = 5;

  // ===========================================================================
  // Events
  // ===========================================================================

  localparam int EVENT_SWEEP          = 0;
  localparam int EVENT_HOST_WRITE     = 1;
  localparam int EVENT_HOST_UNKNOWN   = 2;
  localparam int EVENT_HOST_READ      = 3;
  localparam int EVENT_ABORTED_WRITE  = 4;
  localparam int EVENT_REFILL         = 5;
  localparam int EVENT_STROBE_IGNORED = 6;
  localparam int EVENT_BEAT_DROP      = 7;
  localparam int EVENT_COUNTER_READ   = 8;

  // Order at one edge: a sweep start, then the slot, then host accesses, then
  // refills. A refill accepted at the slot's own edge is not seen by it, and a
  // host access completed at that edge was executed before it.
  localparam int RANK_SWEEP   = 0;
  localparam int RANK_SLOT    = 1;
  localparam int RANK_HOST    = 2;
  localparam int RANK_REFILL  = 3;
  localparam int RANK_COUNTER = 4;

  typedef struct {
    longint     when;
    int         rank;
    longint     serial;
    int         kind;
    bit [15:0]  address;
    bit [31:0]  data;
    bit [31:0]  block_address;
    bit [255:0] words;
    bit [1:0]   first_response;
    bit [1:0]   second_response;
    longint     issued;
    int         count;
    bit         resolve;
    bit [31:0]  previous;
    bit [31:0]  written;
    bit         banks_disabled;
  } model_event;

  typedef struct {
    int        channel;
    int        half;
    bit [26:0] block;
    bit        early;
    longint    pushed;
  } refill_request;

  typedef struct {
    bit [47:0] beat [BEATS];
    int        played;
    int        underruns;
    int        idle;
  } frame_result;

  // ===========================================================================
  // Arithmetic of the slot
  // ===========================================================================

  function automatic longint saturate(longint value, int bits);
    longint upper;
    longint lower;
    upper = (64'sd1 <<< (bits - 1)) - 1;
    lower = -(64'sd1 <<< (bits - 1));
    if (value > upper) return upper;
    if (value < lower) return lower;
    return value;
  endfunction

  function automatic longint decode_sample(bit [63:0] word, int index);
    bit [11:0] mantissa;
    int        exponent;
    longint    value;
    mantissa = word[12 * index +: 12];
    exponent = int'(word[63:60]);
    if (exponent > 12) exponent = 12;
    value = longint'($signed(mantissa));
    return value <<< exponent;
  endfunction

  function automatic bit [47:0] beat_of(longint left, longint right);
    bit [23:0] left_field;
    bit [23:0] right_field;
    left_field  = 24'(saturate(left, 24));
    right_field = 24'(saturate(right, 24));
    return {left_field, right_field};
  endfunction

  // ===========================================================================
  // Model
  // ===========================================================================

  class voice_array_model;

    // -------------------------------------------------------------------------
    // Memories and their known halves
    // -------------------------------------------------------------------------

    bit [63:0] state [5][CHANNELS];
    bit        state_known [5][CHANNELS][2];
    bit [63:0] coefficient [1024];
    bit        coefficient_known [1024][2];
    bit [63:0] ring [CHANNELS][8];

    // -------------------------------------------------------------------------
    // Ring directory
    // -------------------------------------------------------------------------

    bit valid [CHANNELS][2];
    bit pending [CHANNELS][2];
    bit error [CHANNELS];

    // first three words refilled ahead of the crossing, 6 lanes only
    bit early [CHANNELS][2];

    // valid halves whose refill landed in test mode (section 7.7)
    bit stale [CHANNELS][2];

    // -------------------------------------------------------------------------
    // Mix accumulators and counters
    // -------------------------------------------------------------------------

    longint      accumulator [ACCUMULATORS];
    int unsigned counter [COUNTERS];
    longint      counter_changed [COUNTERS];

    // -------------------------------------------------------------------------
    // Requests
    // -------------------------------------------------------------------------

    refill_request expected_requests [$];
    refill_request outstanding [$];
    longint        request_times [$];
    bit [31:0]     request_addresses [$];
    int            requests_checked;

    // -------------------------------------------------------------------------
    // Sweeps and events
    // -------------------------------------------------------------------------

    model_event events [$];
    longint     serial;
    longint     processed_to;
    int         processed_rank;
    longint     last_slot_time;
    longint     last_refill [CHANNELS];
    bit         sweep_active;
    longint     sweep_start;
    int         next_slot;
    longint     sweep_history [$];
    longint     sweep_last_busy [$];
    frame_result frames [longint];
    frame_result current;

    // -------------------------------------------------------------------------
    // Mix output register
    // -------------------------------------------------------------------------

    bit        output_full;
    bit [47:0] output_data;
    bit        output_last;
    longint    output_frame;
    int        output_index;
    bit [47:0] list_beat [BEATS];
    bit        list_active;
    int        list_next;
    longint    list_frame;
    longint    mix_sweeps [$];
    longint    first_valid_edge [longint];
    longint    last_accept_edge [longint];
    int        beats_accepted;
    int        beats_nonzero;
    int        beats_saturated;

    // -------------------------------------------------------------------------
    // Results
    // -------------------------------------------------------------------------

    int     failures;
    int     underruns_of [CHANNELS];
    int     refills_seen;
    int     refills_after_slot;
    int     refills_banks_disabled [2];
    int     stale_plays_of [CHANNELS];
    int     three_block_windows;
    int     early_other_plays;
    int     early_home_waits;
    int     early_other_waits;
    int     accumulator_saturations;
    int     keyons_applied;
    int     host_reads_checked;
    longint last_completion;
    longint last_refusal;
    longint last_slot_of [CHANNELS];

    function new();
      failures           = 0;
      serial             = 0;
      processed_to       = -1;
      processed_rank     = 0;
      last_slot_time     = -1;
      requests_checked   = 0;
      refills_seen       = 0;
      refills_after_slot = 0;
      refills_banks_disabled = '{0, 0};
      accumulator_saturations = 0;
      keyons_applied     = 0;
      host_reads_checked = 0;
      beats_accepted     = 0;
      beats_nonzero      = 0;
      beats_saturated    = 0;
      output_index       = 0;
      last_completion    = -NEVER;
      last_refusal       = -NEVER;
      foreach (underruns_of[c]) underruns_of[c] = 0;
      foreach (stale_plays_of[c]) stale_plays_of[c] = 0;
      three_block_windows = 0;
      early_other_plays   = 0;
      early_home_waits    = 0;
      early_other_waits   = 0;
      foreach (counter[i]) begin
        counter[i]         = 0;
        counter_changed[i] = -1000;
      end
      foreach (last_refill[c]) begin
        last_refill[c]  = NEVER;
        last_slot_of[c] = -NEVER;
      end
      power_up();
    endfunction

    function void fail(string message);
      failures++;
      $display("BENCH FAIL: %s", message);
    endfunction

    // =========================================================================
    // Resets
    // =========================================================================

    function void power_up();
      foreach (state_known[m, c, h]) state_known[m][c][h] = 0;
      foreach (coefficient_known[a, h]) coefficient_known[a][h] = 0;
      clear_core(-1);
    endfunction

    function void clear_core(longint when);
      foreach (valid[c, h]) begin
        valid[c][h]   = 0;
        pending[c][h] = 0;
        early[c][h]   = 0;
        stale[c][h]   = 0;
      end
      foreach (error[c]) error[c] = 1;
      foreach (accumulator[i]) accumulator[i] = 0;
      for (int i = 0; i < COUNTERS; i++) begin
        if (counter[i] != 0) counter_changed[i] = when;
        counter[i] = 0;
      end
      expected_requests.delete();
      outstanding.delete();
      request_times.delete();
      request_addresses.delete();
      sweep_active = 0;
      mix_reset();
    endfunction

    // Core reset asserted at edge `when`. Slots that started shortly before it
    // may or may not have written back, so their state words 0 and 1 stay
    // unknown until the channel is keyed on again.
    function void core_reset(longint when);
      int position;
      run_to(when);
      check_requests();
      if (request_addresses.size() != 0)
        fail($sformatf("model: %0d read requests before the core reset at edge %0d were never queued by a slot (first address 0x%08h)",
                       request_addresses.size(), when, request_addresses[0]));
      if (sweep_active)
        foreach (sweep_history[i]) if (sweep_history[i] == sweep_start) sweep_last_busy[i] = when;
      if (sweep_active)
        for (int c = 0; c < next_slot; c++)
          if (sweep_start + SLOT_CYCLES * c >= when - 32)
            for (int h = 0; h < 2; h++) begin
              state_known[0][c][h] = 0;
              state_known[1][c][h] = 0;
            end
      position = 0;
      while (position < events.size()) begin
        if (events[position].kind == EVENT_SWEEP) begin
          longint start;
          start = events[position].when;
          events.delete(position);
          foreach (sweep_history[i]) if (sweep_history[i] == start) begin
            sweep_history.delete(i);
            sweep_last_busy.delete(i);
            break;
          end
        end else position++;
      end
      clear_core(when);
    endfunction

    // BIST leaves every macro undefined.
    function void bist_reset(longint when);
      core_reset(when);
      foreach (state_known[m, c, h]) state_known[m][c][h] = 0;
      foreach (coefficient_known[a, h]) coefficient_known[a][h] = 0;
    endfunction

    // =========================================================================
    // Event queue
    // =========================================================================

    function void add_event(model_event item);
      int position;
      item.serial = serial++;
      if (item.when < processed_to || (item.when == processed_to && item.rank < processed_rank)) begin
        if (item.rank == RANK_HOST && last_slot_time < item.when) begin
          apply_event(item);
          return;
        end
        fail($sformatf("model: event kind %0d for edge %0d arrived after the model had reached edge %0d",
                       item.kind, item.when, processed_to));
        return;
      end
      position = events.size();
      while (position > 0 && (events[position - 1].when > item.when ||
             (events[position - 1].when == item.when && events[position - 1].rank > item.rank)))
        position--;
      events.insert(position, item);
    endfunction

    function void run_to(longint limit);
      longint slot_time;
      forever begin
        slot_time = sweep_active ? sweep_start + SLOT_CYCLES * next_slot : NEVER;
        if (events.size() != 0 && (events[0].when < slot_time ||
            (events[0].when == slot_time && events[0].rank < RANK_SLOT))) begin
          if (events[0].when >= limit) break;
          processed_to   = events[0].when;
          processed_rank = events[0].rank;
          apply_event(events.pop_front());
        end else begin
          if (slot_time >= limit) break;
          processed_to   = slot_time;
          processed_rank = RANK_SLOT;
          last_slot_time = slot_time;
          evaluate_slot(next_slot, slot_time);
          next_slot++;
          if (next_slot == CHANNELS) finish_sweep();
        end
      end
    endfunction

    function void apply_event(model_event item);
      case (item.kind)
        EVENT_SWEEP:          begin_sweep(item.when);
        EVENT_HOST_WRITE:     host_write(item.address, item.data, item.when);
        EVENT_HOST_UNKNOWN:   host_unknown(item.address, item.data);
        EVENT_HOST_READ:      host_read_check(item);
        EVENT_ABORTED_WRITE:  aborted_write(item.address, item.data, item.issued, item.when);
        EVENT_REFILL:         refill(item);
        EVENT_STROBE_IGNORED: bump(COUNTER_STROBE_IGNORED, 1, item.when);
        EVENT_BEAT_DROP:      bump(COUNTER_BEAT_DROPPED, item.count, item.when);
        EVENT_COUNTER_READ:   counter_check(item.count, item.data, item.issued, item.when);
        default:              fail("model: unknown event");
      endcase
    endfunction

    function void bump(int index, int amount, longint when);
      if (amount == 0) return;
      counter[index]         = counter[index] + amount;
      counter_changed[index] = when;
    endfunction

    // =========================================================================
    // Sweep and sweep history
    // =========================================================================

    function void log_sweep(longint start);
      model_event item;
      item      = '{default: 0};
      item.when = start;
      item.rank = RANK_SWEEP;
      item.kind = EVENT_SWEEP;
      sweep_history.push_back(start);
      sweep_last_busy.push_back(start + BUSY_LAST);
      mix_sweeps.push_back(start);
      add_event(item);
    endfunction

    function void begin_sweep(longint start);
      if (sweep_active) fail($sformatf("model: sweep at edge %0d started while another ran", start));
      sweep_active = 1;
      sweep_start  = start;
      next_slot    = 0;
      current      = '{default: 0};
      foreach (accumulator[i]) accumulator[i] = 0;
    endfunction

    function void finish_sweep();
      for (int p = 0; p < BEATS; p++)
        current.beat[p] = beat_of(accumulator[2 * p], accumulator[2 * p + 1]);
      frames[sweep_start] = current;
      sweep_active = 0;
    endfunction

    function bit busy_at(longint tick);
      foreach (sweep_history[i])
        if (tick >= sweep_history[i] && tick <= sweep_last_busy[i]) return 1;
      return 0;
    endfunction

    // Memory-space accesses run only while no sweep does. One accepted at
    // `issued` and answered at `answered` ran before a sweep that was busy at
    // the answer, else in the window that holds the answer.
    function longint execution_edge(longint issued, longint answered, output bit during_sweep);
      during_sweep = 0;
      foreach (sweep_history[i]) begin
        longint start;
        start = sweep_history[i];
        if (answered >= start && answered <= sweep_last_busy[i]) begin
          if (issued >= start) during_sweep = 1;
          return start - 1;
        end
      end
      return answered;
    endfunction

    // =========================================================================
    // Slot (contract sections C5 and C6)
    // =========================================================================

    function bit known_word(int m, int channel);
      return state_known[m][channel][0] && state_known[m][channel][1];
    endfunction

    function void evaluate_slot(int channel, longint when);
      bit [63:0] word0, word1, word2, word3, word4;
      int        position, step, next_position, pair;
      bit        need_a, need_b, ready, played, early_request;
      int        vacated, candidate;
      bit [26:0] fetch, next_fetch;
      bit [15:0] fraction, next_fraction;
      longint    sum, low, band, low_next, band_next, high, filtered, y;
      longint    level, level_next, difference, gain_left, gain_right, left, right;
      bit [18:0] increment;

      last_slot_of[channel] = when;
      if (last_refill[channel] != NEVER && when > last_refill[channel] && when < last_refill[channel] + REFILL_SETTLE) begin
        fail($sformatf("model: refill of channel %0d accepted at edge %0d is too close to its slot at edge %0d to order them",
                       channel, last_refill[channel], when));
        return;
      end
      if (error[channel]) begin
        current.idle++;
        return;
      end
      if (!state_known[0][channel][1]) begin
        fail($sformatf("model: channel %0d is live at edge %0d with an unknown state word 0", channel, when));
        return;
      end
      word0 = state[0][channel];
      if (!word0[63]) begin
        current.idle++;
        return;
      end
      for (int m = 0; m < 5; m++)
        if (!known_word(m, channel)) begin
          fail($sformatf("model: channel %0d is active at edge %0d with state word %0d not loaded", channel, when, m));
          return;
        end
      word1 = state[1][channel];
      word2 = state[2][channel];
      word3 = state[3][channel];
      word4 = state[4][channel];

      // window and readiness
      position = int'(word0[21:16]);
      if (position >= RING_SAMPLES) begin
        fail($sformatf("model: channel %0d has ring position %0d", channel, position));
        return;
      end
      need_a = 0;
      need_b = 0;
      for (int t = 0; t < TAPS; t++) begin
        if ((position + t) % RING_SAMPLES < HALF_SAMPLES) need_a = 1;
        else need_b = 1;
      end
      ready  = (!need_a || valid[channel][0]) && (!need_b || valid[channel][1]);

      // At 6 lanes the window always reaches into the other half, and from 17
      // within its own half into the block after the other half's, which the
      // early refill has put into the first words of its own half.
      if (LANES == 6) begin
        int home, window_last;
        bit home_ready, other_ready;
        home        = position / HALF_SAMPLES;
        window_last = position % HALF_SAMPLES + TAPS - 1;
        home_ready  = valid[channel][home] && (window_last < RING_SAMPLES || early[channel][home]);
        other_ready = valid[channel][1 - home] || early[channel][1 - home] && window_last <= 34;
        ready       = home_ready && other_ready;
        if (ready && !valid[channel][1 - home]) early_other_plays++;
        if (!ready && valid[channel][home] && other_ready) early_home_waits++;
        if (!ready && home_ready && !valid[channel][1 - home] && early[channel][1 - home]) early_other_waits++;
      end
      played = ready;
      if (played && (need_a && stale[channel][0] || need_b && stale[channel][1])) stale_plays_of[channel]++;
      if (played && position % HALF_SAMPLES + TAPS - 1 >= RING_SAMPLES) three_block_windows++;

      fraction  = word0[15:0];
      increment = word3[18:0];
      fetch     = word0[58:32];
      pair      = int'(word3[27:24]);

      if (played) begin
        longint acc;
        int     phase;
        int     sample_position;
        acc   = 0;
        phase = int'(fraction[15:9]);
        for (int t = 0; t < TAPS; t++) begin
          int        address;
          bit [15:0] tap;
          address = 512 * ((t % LANES) / 4) + phase * 4 + t / LANES;
          if (!coefficient_known[address][0] || !coefficient_known[address][1]) begin
            fail($sformatf("model: channel %0d uses coefficient word %0d, which was never loaded", channel, address));
            return;
          end
          tap = coefficient[address][16 * (t % LANES % 4) +: 16];
          sample_position = (position + t) % RING_SAMPLES;
          acc += longint'($signed(tap)) * decode_sample(ring[channel][sample_position / 5], sample_position % 5);
        end
        y = saturate((acc + (64'sd1 <<< 14)) >>> 15, 24);

        // state-variable filter
        low       = longint'($signed(word1[23:0]));
        band      = longint'($signed(word1[47:24]));
        low_next  = saturate(low + ((longint'(word3[47:32]) * band) >>> 16), 24);
        high      = saturate(y - low_next - ((longint'(word3[63:48]) * band) >>> 15), 24);
        band_next = saturate(band + ((longint'(word3[47:32]) * high) >>> 16), 24);
        filtered  = low_next;

        // envelope, gain and pan
        level      = longint'(word1[63:48]);
        difference = longint'(word4[15:0]) - level;
        level_next = level + ((difference * longint'(word4[31:16])) >>> 16);
        if (level_next < 0 || level_next > 65535)
          fail($sformatf("model: channel %0d envelope left its range (%0d)", channel, level_next));
        gain_left  = (level_next * longint'(word4[47:32])) >>> 16;
        gain_right = (level_next * longint'(word4[63:48])) >>> 16;
        left       = (filtered * gain_left) >>> 16;
        right      = (filtered * gain_right) >>> 16;
        if (saturate(accumulator[2 * pair] + left, 32) != accumulator[2 * pair] + left) accumulator_saturations++;
        accumulator[2 * pair]     = saturate(accumulator[2 * pair] + left, 32);
        accumulator[2 * pair + 1] = saturate(accumulator[2 * pair + 1] + right, 32);

        // phase
        sum           = longint'(fraction) + longint'(increment);
        step          = int'(sum >>> 16);
        next_fraction = sum[15:0];
        next_position = (position + step) % RING_SAMPLES;
        current.played++;
      end else begin
        next_fraction = fraction;
        next_position = position;
        low_next      = longint'($signed(word1[23:0]));
        band_next     = longint'($signed(word1[47:24]));
        level_next    = longint'(word1[63:48]);
        current.underruns++;
        underruns_of[channel]++;
        bump(COUNTER_UNDERRUN, 1, when);
      end

      // vacated half and request
      vacated = -1;
      if (played && position <= 19 && next_position >= 20) vacated = 0;
      if (position >= 20 && next_position < position) vacated = 1;
      if (vacated >= 0) valid[channel][vacated] = 0;
      candidate = -1;
      if (vacated >= 0) candidate = vacated;
      else begin
        int own;
        own = (position >= 20) ? 1 : 0;
        if (!valid[channel][own] && !pending[channel][own]) candidate = own;
        else if (!valid[channel][1 - own] && !pending[channel][1 - own]) candidate = 1 - own;
      end

      // early refill of the half that holds pos_n
      early_request = 0;
      if (LANES == 6 && candidate < 0) begin
        int target;
        target = next_position / HALF_SAMPLES;
        if (next_position % HALF_SAMPLES >= 17 && valid[channel][target] && !early[channel][target] && !pending[channel][target] &&
            (valid[channel][1 - target] || pending[channel][1 - target])) begin
          candidate     = target;
          early_request = 1;
        end
      end
      next_fetch = fetch;

      // A request is refused while 16 are queued or in flight. Near that
      // count a refill landing within a few cycles of the slot could go
      // either way, so the bench keeps such runs free of it.
      if (candidate >= 0 && outstanding.size() >= QUEUE_ENTRIES - 1 && last_completion > when - REFILL_SETTLE)
        fail($sformatf("model: channel %0d requests at edge %0d with the queue near full and a refill %0d cycles before",
                       channel, when, when - last_completion));
      if (candidate >= 0 && outstanding.size() >= QUEUE_ENTRIES) begin
        bump(COUNTER_QUEUE_FULL, 1, when);
        last_refusal = when;
        candidate    = -1;
      end
      if (candidate >= 0) begin
        refill_request request;
        if (pending[channel][candidate])
          fail($sformatf("model: channel %0d queues half %0d while it is pending", channel, candidate));
        request.channel = channel;
        request.half    = candidate;
        request.block   = fetch;
        request.early   = early_request;
        request.pushed  = when;
        expected_requests.push_back(request);
        outstanding.push_back(request);
        pending[channel][candidate] = 1;
        if (!early_request) next_fetch = (fetch == word2[63:37]) ? word2[31:5] : fetch + 27'd1;
      end

      // write-back
      state[0][channel] = {1'b1, word0[62:59], next_fetch, word0[31:22], 6'(next_position), next_fraction};
      state[1][channel] = {16'(level_next), 24'(band_next), 24'(low_next)};
    endfunction

    // =========================================================================
    // Refills
    // =========================================================================

    function void log_request(longint when, bit [31:0] address);
      request_times.push_back(when);
      request_addresses.push_back(address);
    endfunction

    // Requests leave in the order the slots queued them.
    function void check_requests();
      while (request_addresses.size() != 0 && expected_requests.size() != 0) begin
        refill_request request;
        bit [31:0]     address;
        longint        when;
        request = expected_requests.pop_front();
        address = request_addresses.pop_front();
        when    = request_times.pop_front();
        requests_checked++;
        if (address != {request.block, 5'b0})
          fail($sformatf("model: read request %0d at edge %0d has address 0x%08h, expected 0x%08h (channel %0d half %0d queued at edge %0d)",
                         requests_checked, when, address, {request.block, 5'b0}, request.channel, request.half, request.pushed));
        else if (when <= request.pushed)
          fail($sformatf("model: read request at edge %0d precedes its slot at edge %0d", when, request.pushed));
      end
      if (request_addresses.size() != 0 && expected_requests.size() == 0 && request_times[0] < processed_to - 64)
        fail($sformatf("model: read request 0x%08h at edge %0d was queued by no slot", request_addresses[0], request_times[0]));
    endfunction

    // In test mode the bank writes of a refill are lost while its directory
    // update stands (specification, section 7.7), so the channel later plays
    // the words that the half held before.
    function void log_refill(longint when, bit [31:0] address, bit [255:0] words, bit [1:0] first_response, bit [1:0] second_response,
                             bit banks_disabled = 0);
      model_event item;
      item                 = '{default: 0};
      item.when            = when;
      item.rank            = RANK_REFILL;
      item.kind            = EVENT_REFILL;
      item.block_address   = address;
      item.words           = words;
      item.first_response  = first_response;
      item.second_response = second_response;
      item.banks_disabled  = banks_disabled;
      add_event(item);
    endfunction

    function void refill(model_event item);
      refill_request request;
      if (outstanding.size() == 0) begin
        fail($sformatf("model: refill of 0x%08h at edge %0d matches no queued request", item.block_address, item.when));
        return;
      end
      request = outstanding.pop_front();
      if (item.block_address != {request.block, 5'b0}) begin
        fail($sformatf("model: refill of 0x%08h at edge %0d, expected 0x%08h", item.block_address, item.when, {request.block, 5'b0}));
        return;
      end
      refills_seen++;
      if (item.when - last_refusal <= 8)
        fail($sformatf("model: refill at edge %0d lands %0d cycles after a slot was refused for a full queue",
                       item.when, item.when - last_refusal));
      last_completion = item.when;
      last_refill[request.channel] = item.when;
      if (item.when - last_slot_of[request.channel] <= 3) refills_after_slot++;
      if (!pending[request.channel][request.half])
        fail($sformatf("model: refill of channel %0d half %0d finds the half not pending", request.channel, request.half));
      pending[request.channel][request.half] = 0;
      if (request.early && !valid[request.channel][request.half])
        fail($sformatf("model: early refill of channel %0d half %0d completes at edge %0d into a half that is not valid",
                       request.channel, request.half, item.when));
      if (request.early) stale[request.channel][request.half] |= item.banks_disabled;
      else stale[request.channel][request.half] = item.banks_disabled;
      if (item.banks_disabled) refills_banks_disabled[request.half]++;
      else for (int j = 0; j < (request.early ? 3 : 4); j++) ring[request.channel][4 * request.half + j] = item.words[64 * j +: 64];
      if (item.first_response == RESPONSE_OKAY && item.second_response == RESPONSE_OKAY) begin
        if (request.early) early[request.channel][request.half] = 1;
        else begin
          valid[request.channel][request.half] = 1;
          early[request.channel][request.half] = 0;
        end
      end else begin
        error[request.channel] = 1;
        bump(COUNTER_REFILL_ERROR, 1, item.when);
      end
    endfunction

    // =========================================================================
    // Host accesses (contract section C7)
    // =========================================================================

    function bit [1:0] write_response(bit [15:0] address, bit [31:0] data, bit [3:0] strobe);
      bit [15:0] word_address;
      int        offset, m;
      word_address = {address[15:2], 2'b00};
      if (word_address < ADDRESS_COEFFICIENT) begin
        if (word_address == ADDRESS_CONTROL) return RESPONSE_OKAY;
        return RESPONSE_SLVERR;
      end
      if (word_address < 16'h5000 || word_address < 16'h6000 && SECOND_MACRO)
        return (strobe == 4'hF) ? RESPONSE_OKAY : RESPONSE_SLVERR;
      if (word_address < ADDRESS_STATE) return RESPONSE_SLVERR;
      if (strobe != 4'hF) return RESPONSE_SLVERR;
      offset = int'(word_address[5:0]);
      if (offset >= 40) return RESPONSE_SLVERR;
      m = offset / 8;
      if (m == 2 && !word_address[2] && data[4:0] != 5'b00000) return RESPONSE_SLVERR;
      if (m == 2 && word_address[2] && data[4:0] != 5'b11111) return RESPONSE_SLVERR;
      if (m == 3 && !word_address[2] && data[18:0] > 19'h40000) return RESPONSE_SLVERR;
      return RESPONSE_OKAY;
    endfunction

    function bit memory_space(bit [15:0] address);
      return address >= ADDRESS_COEFFICIENT;
    endfunction

    function bit is_keyon(bit [15:0] address, bit [31:0] data);
      return address >= ADDRESS_STATE && address[5:0] == 6'd4 && data[31];
    endfunction

    function int channel_of(bit [15:0] address);
      return int'(address[14:6]);
    endfunction

    function void log_host_write(bit [15:0] address, bit [31:0] data, longint when);
      model_event item;
      item         = '{default: 0};
      item.when    = when;
      item.rank    = RANK_HOST;
      item.kind    = EVENT_HOST_WRITE;
      item.address = address;
      item.data    = data;
      add_event(item);
    endfunction

    function void log_host_unknown(bit [15:0] address, bit [31:0] data, longint when);
      model_event item;
      item         = '{default: 0};
      item.when    = when;
      item.rank    = RANK_HOST;
      item.kind    = EVENT_HOST_UNKNOWN;
      item.address = address;
      item.data    = data;
      add_event(item);
    endfunction

    // With `resolve`, a word left uncertain by a reset takes the value read,
    // which must be one of the two candidates.
    function void log_host_read(bit [15:0] address, bit [31:0] data, longint when,
                                bit resolve = 0, bit [31:0] previous = 0, bit [31:0] written = 0);
      model_event item;
      item          = '{default: 0};
      item.when     = when;
      item.rank     = RANK_HOST;
      item.kind     = EVENT_HOST_READ;
      item.address  = address;
      item.data     = data;
      item.resolve  = resolve;
      item.previous = previous;
      item.written  = written;
      add_event(item);
    endfunction

    // A write cut off by a reset before its response: `when` is the edge at
    // which the reset took the access away.
    function void log_aborted_write(bit [15:0] address, bit [31:0] data, longint issued, longint when);
      model_event item;
      item         = '{default: 0};
      item.when    = when;
      item.rank    = RANK_HOST;
      item.kind    = EVENT_ABORTED_WRITE;
      item.address = address;
      item.data    = data;
      item.issued  = issued;
      add_event(item);
    endfunction

    function void host_write(bit [15:0] address, bit [31:0] data, longint when);
      int channel, m, half;
      if (address < ADDRESS_STATE) begin
        int word;
        word = int'(address[12:3]);
        half = int'(address[2]);
        coefficient[word][32 * half +: 32] = data;
        coefficient_known[word][half]      = 1;
        return;
      end
      channel = channel_of(address);
      m       = int'(address[5:3]);
      half    = int'(address[2]);
      if (is_keyon(address, data)) begin
        if (pending[channel][0] || pending[channel][1])
          fail($sformatf("model: key-on of channel %0d answered at edge %0d while a refill of it was pending", channel, when));
        state[0][channel] = {data, 32'h0};
        state[1][channel] = 64'h0;
        state_known[0][channel][0] = 1;
        state_known[0][channel][1] = 1;
        state_known[1][channel][0] = 1;
        state_known[1][channel][1] = 1;
        valid[channel][0]   = 0;
        valid[channel][1]   = 0;
        pending[channel][0] = 0;
        pending[channel][1] = 0;
        early[channel][0]   = 0;
        early[channel][1]   = 0;
        error[channel]      = 0;
        keyons_applied++;
        return;
      end
      state[m][channel][32 * half +: 32] = data;
      state_known[m][channel][half]      = 1;
    endfunction

    function void host_unknown(bit [15:0] address, bit [31:0] data);
      int channel, m, half;
      if (address < ADDRESS_STATE) begin
        coefficient_known[int'(address[12:3])][int'(address[2])] = 0;
        return;
      end
      channel = channel_of(address);
      m       = int'(address[5:3]);
      half    = int'(address[2]);
      if (is_keyon(address, data)) begin
        fail($sformatf("model: key-on of channel %0d has an uncertain outcome, which the bench does not allow", channel));
        return;
      end
      state_known[m][channel][half] = 0;
    endfunction

    // A cancelled write leaves no trace when it was waiting for a sweep to end
    // all along, or when it was a key-on held by a refill still pending.
    function void aborted_write(bit [15:0] address, bit [31:0] data, longint issued, longint when);
      bit waited;
      waited = 0;
      foreach (sweep_history[i])
        if (issued >= sweep_history[i] && when <= sweep_last_busy[i]) waited = 1;
      if (is_keyon(address, data)) begin
        int channel;
        channel = channel_of(address);
        if (pending[channel][0] || pending[channel][1]) waited = 1;
      end
      if (!waited) host_unknown(address, data);
    endfunction

    function bit [31:0] register_value(bit [15:0] address);
      case ({address[15:2], 2'b00})
        ADDRESS_UNDERRUN:       return {16'h0, counter[COUNTER_UNDERRUN][15:0]};
        ADDRESS_STROBE_IGNORED: return {16'h0, counter[COUNTER_STROBE_IGNORED][15:0]};
        ADDRESS_BEAT_DROPPED:   return {16'h0, counter[COUNTER_BEAT_DROPPED][15:0]};
        ADDRESS_QUEUE_FULL:     return {16'h0, counter[COUNTER_QUEUE_FULL][15:0]};
        ADDRESS_REFILL_ERROR:   return {16'h0, counter[COUNTER_REFILL_ERROR][15:0]};
        default:                return 32'h0;
      endcase
    endfunction

    function void host_read_check(model_event item);
      int        channel, m, half;
      bit [31:0] expected;
      bit        known;
      bit [15:0] address;
      bit [31:0] data;
      longint    when;
      address = item.address;
      data    = item.data;
      when    = item.when;
      if (address < ADDRESS_STATE) begin
        int word;
        word     = int'(address[12:3]);
        half     = int'(address[2]);
        expected = coefficient[word][32 * half +: 32];
        known    = coefficient_known[word][half];
      end else begin
        channel  = channel_of(address);
        m        = int'(address[5:3]);
        half     = int'(address[2]);
        expected = state[m][channel][32 * half +: 32];
        known    = state_known[m][channel][half];
      end
      if (!known && item.resolve) begin
        if (data != item.previous && data != item.written)
          fail($sformatf("model: 0x%04h reads 0x%08h after a reset, neither the old 0x%08h nor the written 0x%08h",
                         address, data, item.previous, item.written));
        resolve_word(address, data);
        return;
      end
      if (!known) begin
        fail($sformatf("model: read of 0x%04h at edge %0d returned 0x%08h but the word is not known", address, when, data));
        return;
      end
      host_reads_checked++;
      if (data != expected)
        fail($sformatf("model: read of 0x%04h executed before edge %0d returned 0x%08h, expected 0x%08h", address, when, data, expected));
    endfunction

    // Resolve a word left uncertain by a reset from what a read returned.
    function void resolve_word(bit [15:0] address, bit [31:0] data);
      int channel, m, half;
      if (address < ADDRESS_STATE) begin
        coefficient[int'(address[12:3])][32 * int'(address[2]) +: 32] = data;
        coefficient_known[int'(address[12:3])][int'(address[2])]      = 1;
        return;
      end
      channel = channel_of(address);
      m       = int'(address[5:3]);
      half    = int'(address[2]);
      state[m][channel][32 * half +: 32] = data;
      state_known[m][channel][half]      = 1;
    endfunction

    function bit [31:0] word_value(bit [15:0] address, output bit known);
      int channel, m, half;
      if (address < ADDRESS_STATE) begin
        known = coefficient_known[int'(address[12:3])][int'(address[2])];
        return coefficient[int'(address[12:3])][32 * int'(address[2]) +: 32];
      end
      channel = channel_of(address);
      m       = int'(address[5:3]);
      half    = int'(address[2]);
      known   = state_known[m][channel][half];
      return state[m][channel][32 * half +: 32];
    endfunction

    function void log_counter_read(bit [15:0] address, bit [31:0] data, longint issued, longint when);
      model_event item;
      item         = '{default: 0};
      item.when    = when;
      item.rank    = RANK_COUNTER;
      item.kind    = EVENT_COUNTER_READ;
      item.address = address;
      item.data    = data;
      item.issued  = issued;
      item.count   = int'((address - ADDRESS_UNDERRUN) >> 2);
      add_event(item);
    endfunction

    function void counter_check(int index, bit [31:0] data, longint issued, longint when);
      bit [31:0] expected;
      string     names [COUNTERS];
      names = '{"UNDERRUN", "STROBE_IGNORED", "BEAT_DROPPED", "QUEUE_FULL", "REFILL_ERROR"};
      expected = {16'h0, counter[index][15:0]};
      if (counter_changed[index] > issued - COUNTER_QUIET) begin
        fail($sformatf("model: %s read at edge %0d is too close to its last change at edge %0d to be judged",
                       names[index], when, counter_changed[index]));
        return;
      end
      if (data != expected)
        fail($sformatf("model: %s read at edge %0d returned %0d, expected %0d", names[index], when, data, expected));
    endfunction

    function void log_strobe_ignored(longint when);
      model_event item;
      item      = '{default: 0};
      item.when = when;
      item.rank = RANK_REFILL;
      item.kind = EVENT_STROBE_IGNORED;
      add_event(item);
    endfunction

    // =========================================================================
    // Mix output register and drop rule (contract section C8)
    // =========================================================================

    function void mix_reset();
      output_full = 0;
      list_active = 0;
      list_next   = 0;
      mix_sweeps.delete();
    endfunction

    function bit mix_list_waiting();
      return list_active;
    endfunction

    // One rising edge of clk: the outputs seen in the cycle that it ends and
    // the mix_ready that the bench drove in that cycle.
    function void mix_edge(longint tick, bit mix_valid, bit [47:0] mix_data, bit mix_last, bit mix_ready);
      bit handshake;

      if (mix_valid !== output_full)
        fail($sformatf("mix: mix_valid is %0b in the cycle before edge %0d, expected %0b (%s)", mix_valid, tick, output_full,
                       output_full ? $sformatf("beat of frame %0d waiting", output_frame) : "no beat loaded"));
      else if (output_full && (mix_data !== output_data || mix_last !== output_last))
        fail($sformatf("mix: beat before edge %0d of frame %0d is 0x%012h last %0b, expected 0x%012h last %0b",
                       tick, output_frame, mix_data, mix_last, output_data, output_last));
      if (mix_valid && output_full && output_index == 0 && !first_valid_edge.exists(output_frame))
        first_valid_edge[output_frame] = tick;

      handshake = output_full && mix_valid && mix_ready;
      if (handshake) begin
        beats_accepted++;
        if (output_data != 48'h0) beats_nonzero++;
        if (output_data[47:24] == 24'h7FFFFF || output_data[47:24] == 24'h800000 ||
            output_data[23:0] == 24'h7FFFFF || output_data[23:0] == 24'h800000) beats_saturated++;
        if (output_last) last_accept_edge[output_frame] = tick;
        output_full = 0;
      end

      foreach (mix_sweeps[i]) begin
        if (tick == mix_sweeps[i] + DROP_EDGE && list_active) begin
          model_event item;
          item       = '{default: 0};
          item.when  = tick;
          item.rank  = RANK_REFILL;
          item.kind  = EVENT_BEAT_DROP;
          item.count = BEATS - list_next;
          add_event(item);
          list_active = 0;
        end
        if (tick == mix_sweeps[i] + BEAT_LOAD_EDGE) begin
          longint start;
          start = mix_sweeps[i];
          run_to(tick);
          if (!frames.exists(start)) fail($sformatf("model: no result for the sweep at edge %0d", start));
          else begin
            list_beat   = frames[start].beat;
            list_active = 1;
            list_next   = 0;
            list_frame  = start;
          end
        end
      end
      while (mix_sweeps.size() != 0 && tick > mix_sweeps[0] + BEAT_LOAD_EDGE) void'(mix_sweeps.pop_front());

      if (!output_full && list_active) begin
        output_full  = 1;
        output_data  = list_beat[list_next];
        output_last  = (list_next == BEATS - 1);
        output_frame = list_frame;
        output_index = list_next;
        list_next++;
        if (list_next == BEATS) list_active = 0;
      end
    endfunction

  endclass

endpackage
