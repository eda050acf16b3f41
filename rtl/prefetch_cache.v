// =============================================================================
// prefetch_cache.v  Ring cache banks, slot requests and refill writes
// =============================================================================

module prefetch_cache #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         core_reset_n,
    input  wire         test_mode,
    input  wire         scan_en,

    // slot timing
    input  wire         sweep_busy,
    input  wire         slot_read,
    input  wire [8:0]   slot_read_channel,
    input  wire         slot_start,
    input  wire [1:0]   slot_phase,
    input  wire [8:0]   slot_channel,

    // state fields, slot cycles 2 to 5
    input  wire [63:0]  state0,
    input  wire [26:0]  loop_start,
    input  wire [26:0]  loop_end,
    input  wire [18:0]  increment,

    // window
    output wire [511:0] cache_words,
    output reg          slot_play,
    output reg  [2:0]   window_word,
    output reg  [2:0]   window_offset,

    // state write-back
    output reg          writeback_enable,
    output reg  [8:0]   writeback_channel,
    output wire [63:0]  writeback_state0,

    // events
    output reg          underrun,
    output reg          queue_full,
    output reg          refill_error,

    // key-on
    input  wire [8:0]   keyon_channel,
    output wire         keyon_blocked,
    input  wire         keyon_commit,

    // refill master
    output wire         request_valid,
    output wire [26:0]  request_block,
    input  wire         request_taken,
    input  wire         beat_write,
    input  wire [127:0] beat_data,
    input  wire         beat_error,

    // memory test
    input  wire         bist_mode,
    input  wire         bist_reset_n,
    input  wire [17:0]  bist_command,
    output wire [7:0]   bist_fail
);

    localparam TAPS  = 4 * LANES;
    localparam EARLY = (LANES > 5) ? 1 : 0;

    // =========================================================================
    // Slot cycles 1 to 3
    // =========================================================================

    reg start_1;
    reg start_2;
    reg start_3;

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            start_1 <= 1'b0;
            start_2 <= 1'b0;
            start_3 <= 1'b0;
        end else begin
            start_1 <= slot_start;
            start_2 <= start_1;
            start_3 <= start_2;
        end
    end

    // =========================================================================
    // Ring directory and request queue
    // =========================================================================

    wire [1:0] entry_valid;
    wire [1:0] entry_pending;
    wire       entry_error;
    wire [1:0] entry_early;

    wire [1:0] clear_valid;
    wire [1:0] set_pending;

    reg        refill_done;
    reg        refill_okay;
    wire [8:0] head_channel;
    wire       head_half;
    wire       head_early;

    wire        push;
    wire        push_half;
    wire [26:0] push_block;
    wire        push_early;
    wire        full;

    ring_directory #(
        .EARLY (EARLY)
    ) directory (
        .clk            (clk),
        .core_reset_n   (core_reset_n),
        .scan_en        (scan_en),
        .read_start     (slot_start),
        .read_finish    (start_1),
        .read_channel   (slot_channel),
        .entry_valid    (entry_valid),
        .entry_pending  (entry_pending),
        .entry_error    (entry_error),
        .entry_early    (entry_early),
        .update_channel (slot_channel),
        .clear_valid    (clear_valid),
        .set_pending    (set_pending),
        .refill_done    (refill_done),
        .refill_channel (head_channel),
        .refill_half    (head_half),
        .refill_okay    (refill_okay),
        .refill_early   (head_early),
        .keyon_channel  (keyon_channel),
        .keyon_blocked  (keyon_blocked),
        .keyon_commit   (keyon_commit)
    );

    request_queue #(
        .EARLY (EARLY)
    ) queue (
        .clk           (clk),
        .core_reset_n  (core_reset_n),
        .scan_en       (scan_en),
        .push          (push),
        .push_channel  (slot_channel),
        .push_half     (push_half),
        .push_block    (push_block),
        .push_early    (push_early),
        .full          (full),
        .request_valid (request_valid),
        .request_block (request_block),
        .request_taken (request_taken),
        .head_channel  (head_channel),
        .head_half     (head_half),
        .head_early    (head_early),
        .retire        (refill_done)
    );

    // =========================================================================
    // Slot cycle 2: window, phase step and candidate half
    // =========================================================================

    wire [15:0] fraction   = state0[15:0];
    wire [5:0]  position   = state0[21:16];
    wire [26:0] fetch      = state0[58:32];
    wire        active     = state0[63];

    // halves under the taps
    wire [6:0] window_end = {1'b0, position} + 7'(TAPS - 1);
    wire       upper      = position >= 6'd20;
    wire       need_a     = ~upper | (window_end >= 7'd40);
    wire       need_b     = upper | (window_end >= 7'd20);

    wire idle = ~active | entry_error;
    wire ready;
    wire play = ~idle & ready;

    // phase step
    wire [18:0] phase_sum     = {3'b000, fraction} + increment;
    wire [2:0]  step          = play ? phase_sum[18:16] : 3'd0;
    wire [15:0] fraction_next = play ? phase_sum[15:0] : fraction;
    wire [5:0]  position_sum  = position + {3'b000, step};
    wire [5:0]  position_next = (position_sum >= 6'd40) ? position_sum - 6'd40 : position_sum;

    // crossing
    wire vacate_a = play & ~upper & (position_sum >= 6'd20);
    wire vacate_b = play & upper & (position_sum >= 6'd40);
    wire vacate   = vacate_a | vacate_b;

    // candidate: vacated half, then the half holding w, then the other half
    wire free_a    = ~entry_valid[0] & ~entry_pending[0];
    wire free_b    = ~entry_valid[1] & ~entry_pending[1];
    wire home_free = upper ? free_b : free_a;
    wire away_free = upper ? free_a : free_b;

    wire candidate;
    wire candidate_half;
    wire candidate_early;

    // next block, wrapping at the loop end
    wire [26:0] fetch_advance = (fetch == loop_end) ? loop_start : fetch + 27'd1;

    generate
        if (EARLY) begin : early_rule
            // At 6 lanes a window that starts at 17 to 19 within its half
            // also needs the first samples of the block after the other
            // half's. Its half is refilled early into its first three words,
            // while the last word still holds the window's own samples.
            wire [5:0] start_in_half = upper ? position - 6'd20 : position;
            wire [5:0] end_in_half   = start_in_half + 6'(TAPS - 1);
            wire [5:0] next_in_half  = upper ? position_next - 6'd20 : position_next;

            wire home_valid    = upper ? entry_valid[1] : entry_valid[0];
            wire other_valid   = upper ? entry_valid[0] : entry_valid[1];
            wire home_early    = upper ? entry_early[1] : entry_early[0];
            wire other_early   = upper ? entry_early[0] : entry_early[1];
            wire home_pending  = upper ? entry_pending[1] : entry_pending[0];
            wire other_pending = upper ? entry_pending[0] : entry_pending[1];

            wire other_ready = (end_in_half < 6'd20) | other_valid | (other_early & (end_in_half <= 6'd34));
            wire home_ready  = home_valid & ((end_in_half < 6'd40) | home_early);

            assign ready = home_ready & other_ready;

            wire full_candidate = vacate | home_free | away_free;
            wire early_wanted   = (next_in_half >= 6'd17) & home_valid & ~home_early & ~home_pending & (other_valid | other_pending);

            assign candidate       = ~idle & (full_candidate | early_wanted);
            assign candidate_half  = vacate ? vacate_b : ((home_free | ~away_free) ? upper : ~upper);
            assign candidate_early = ~full_candidate;
        end else begin : full_rule
            assign ready           = (~need_a | entry_valid[0]) & (~need_b | entry_valid[1]);
            assign candidate       = ~idle & (vacate | home_free | away_free);
            assign candidate_half  = vacate ? vacate_b : (home_free ? upper : ~upper);
            assign candidate_early = 1'b0;
        end
    endgenerate

    // window word and sample offset, position / 5 and position % 5
    wire [2:0] word_index = (position >= 6'd35) ? 3'd7 :
                            (position >= 6'd30) ? 3'd6 :
                            (position >= 6'd25) ? 3'd5 :
                            (position >= 6'd20) ? 3'd4 :
                            (position >= 6'd15) ? 3'd3 :
                            (position >= 6'd10) ? 3'd2 :
                            (position >= 6'd5)  ? 3'd1 :
                                                  3'd0;
    wire [2:0] word_base  = {word_index[0], 2'b00} + word_index;
    wire [2:0] offset     = position[2:0] - word_base;

    // -------------------------------------------------------------------------
    // Decision register
    // -------------------------------------------------------------------------

    wire decision_clk;

    clock_gate decision_gate (
        .clk         (clk),
        .enable      (start_2),
        .test_enable (scan_en),
        .gated_clk   (decision_clk)
    );

    reg        idle_q;
    reg        candidate_q;
    reg        candidate_half_q;
    reg        candidate_early_q;
    reg [1:0]  vacate_q;
    reg [5:0]  position_next_q;
    reg [15:0] fraction_next_q;
    reg [26:0] fetch_advance_q;

    always @(posedge decision_clk) begin
        slot_play        <= play;
        window_word      <= word_index;
        window_offset    <= offset;
        idle_q           <= idle;
        candidate_q      <= candidate;
        candidate_half_q <= candidate_half;
        candidate_early_q <= candidate_early;
        vacate_q         <= {vacate_b, vacate_a};
        position_next_q  <= position_next;
        fraction_next_q  <= fraction_next;
        fetch_advance_q  <= fetch_advance;
    end

    // =========================================================================
    // Slot cycle 3: request and directory update
    // =========================================================================

    // Queue full is judged from the count at the start of this cycle. An
    // entry retired in the same cycle is reused only by a later slot.
    assign push        = start_3 & candidate_q & ~full;
    assign push_half   = candidate_half_q;
    assign push_block  = fetch;
    assign push_early  = candidate_early_q;
    assign clear_valid = {2{start_3}} & vacate_q;
    assign set_pending = {push & candidate_half_q, push & ~candidate_half_q};

    // an early refill requests the block again in full at the crossing
    wire [26:0] fetch_next = (push & ~candidate_early_q) ? fetch_advance_q : fetch;

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            underrun   <= 1'b0;
            queue_full <= 1'b0;
        end else begin
            underrun   <= start_2 & ~idle & ~ready;
            queue_full <= start_3 & candidate_q & full;
        end
    end

    // =========================================================================
    // State write-back at slot cycle 26
    // =========================================================================

    // Six stages, each shifted at slot phase 3, carry a slot's record from
    // cycle 4 to cycle 27. The tail of the sweep keeps shifting after the
    // last slot.
    localparam STAGES = 6;

    wire shift = sweep_busy & (slot_phase == 2'd3);

    wire [62:0] record = {state0[62:59], fetch_next, state0[31:22], position_next_q, fraction_next_q};

    reg [62:0]       line [0:STAGES-1];
    reg [STAGES-1:0] line_valid;

    wire line_clk;

    clock_gate line_gate (
        .clk         (clk),
        .enable      (shift),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    integer s;

    always @(posedge line_clk) begin
        line[0] <= record;
        for (s = 1; s < STAGES; s = s + 1) begin
            line[s] <= line[s - 1];
        end
    end

    // Valid flags are cleared between sweeps, so no record of the last
    // slots is written again when the next sweep starts.
    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            line_valid <= {STAGES{1'b0}};
        end else if (!sweep_busy) begin
            line_valid <= {STAGES{1'b0}};
        end else if (shift) begin
            line_valid <= {line_valid[STAGES-2:0], start_3 & ~idle_q};
        end
    end

    // The write-back is presented in slot cycle 25, one cycle ahead of its
    // macro edge at the end of slot cycle 26, because the state macros take
    // every request one cycle after it is presented.
    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            writeback_enable <= 1'b0;
        end else begin
            writeback_enable <= sweep_busy & (slot_phase == 2'd0) & line_valid[STAGES-1];
        end
    end

    // Slot cycle 25 of channel k lies in the span of slot k + 6.
    always @(posedge clk) begin
        writeback_channel <= slot_channel - 9'd6;
    end

    assign writeback_state0 = {1'b1, line[STAGES-1]};

    // =========================================================================
    // Refill writes
    // =========================================================================

    reg beat_second;
    reg first_error;

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            beat_second <= 1'b0;
        end else if (beat_write) begin
            beat_second <= ~beat_second;
        end
    end

    // response of beat 0 is kept until beat 1 decides the half
    always @(posedge clk) begin
        if (beat_write & ~beat_second) begin
            first_error <= beat_error;
        end
    end

    // The second write reaches the banks one cycle after it is presented,
    // and the directory and the queue take its outcome at that same edge.
    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            refill_done  <= 1'b0;
            refill_error <= 1'b0;
        end else begin
            refill_done  <= beat_write & beat_second;
            refill_error <= refill_done & ~refill_okay;
        end
    end

    always @(posedge clk) begin
        refill_okay <= ~first_error & ~beat_error;
    end

    // =========================================================================
    // Cache banks
    // =========================================================================

    // Slot reads are presented one cycle before slot cycle 0, the banks' read
    // edge. Refill writes are never presented in that cycle, so they never
    // land on a read edge, and they leave the read data in place for the
    // decoder.
    wire [8:0] bank_address = slot_read ? slot_read_channel : head_channel;

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : bank
            wire        collar_enable;
            wire        collar_write;
            wire        collar_read;
            wire [8:0]  collar_address;
            wire [63:0] collar_data;
            wire [63:0] read_data;

            // an early refill keeps the half's last word
            wire keep_word = (b % 4 == 3) ? head_early : 1'b0;
            wire write = beat_write & (head_half == 1'(b / 4)) & (beat_second == 1'((b / 2) % 2)) & ~keep_word;

            bist_collar #(
                .SEED (16'h2000 + 16'(b))
            ) collar (
                .clk          (clk),
                .reset_n      (bist_reset_n),
                .scan_en      (scan_en),
                .command      (bist_command),
                .read_data    (read_data),
                .bist_enable  (collar_enable),
                .bist_write   (collar_write),
                .bist_read    (collar_read),
                .bist_address (collar_address),
                .bist_data    (collar_data),
                .fail         (bist_fail[b])
            );

            sram_512x64 memory (
                .clk          (clk),
                .test_mode    (test_mode),
                .bist_mode    (bist_mode),
                .enable       (slot_read | write),
                .write_enable (write),
                .read_enable  (slot_read),
                .address      (bank_address),
                .write_data   (beat_data[64 * (b % 2) +: 64]),
                .write_mask   (2'b11),
                .bist_enable  (collar_enable),
                .bist_write   (collar_write),
                .bist_read    (collar_read),
                .bist_address (collar_address),
                .bist_data    (collar_data),
                .read_data    (read_data)
            );

            assign cache_words[64 * b +: 64] = read_data;
        end
    endgenerate

endmodule
