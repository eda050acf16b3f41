// =============================================================================
// ring_directory.v  Valid, pending, early and error flags of every ring
// =============================================================================

module ring_directory #(
    parameter EARLY = 0
) (
    input  wire       clk,
    input  wire       core_reset_n,
    input  wire       scan_en,

    // slot read, first stage in slot cycle 0 and second in cycle 1
    input  wire       read_start,
    input  wire       read_finish,
    input  wire [8:0] read_channel,
    output reg  [1:0] entry_valid,
    output reg  [1:0] entry_pending,
    output reg        entry_error,
    output wire [1:0] entry_early,

    // slot update
    input  wire [8:0] update_channel,
    input  wire [1:0] clear_valid,
    input  wire [1:0] set_pending,

    // refill completion
    input  wire       refill_done,
    input  wire [8:0] refill_channel,
    input  wire       refill_half,
    input  wire       refill_okay,
    input  wire       refill_early,

    // key-on
    input  wire [8:0] keyon_channel,
    output wire       keyon_blocked,
    input  wire       keyon_commit
);

    localparam CHANNELS = 512;
    localparam GROUPS   = 32;
    localparam GROUP    = CHANNELS / GROUPS;

    wire [CHANNELS-1:0] valid_a;
    wire [CHANNELS-1:0] valid_b;
    wire [CHANNELS-1:0] pending_a;
    wire [CHANNELS-1:0] pending_b;
    wire [CHANNELS-1:0] error;
    wire [CHANNELS-1:0] early_a;
    wire [CHANNELS-1:0] early_b;

    // -------------------------------------------------------------------------
    // Update decode
    // -------------------------------------------------------------------------

    // Each port is decoded once into a group of 16 and a row within it.
    wire slot_update = |clear_valid | |set_pending;

    wire [15:0] slot_row   = 16'd1 << update_channel[3:0];
    wire [15:0] refill_row = 16'd1 << refill_channel[3:0];
    wire [15:0] keyon_row  = 16'd1 << keyon_channel[3:0];

    genvar g;
    genvar j;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group
            wire slot_group   = slot_update & (update_channel[8:4] == 5'(g));
            wire refill_group = refill_done & (refill_channel[8:4] == 5'(g));
            wire keyon_group  = keyon_commit & (keyon_channel[8:4] == 5'(g));

            wire group_clk;

            // The group is also clocked while in reset, so the clear takes
            // hold even where the reset is low from power-up and never falls.
            clock_gate gate (
                .clk         (clk),
                .enable      (slot_group | refill_group | keyon_group | ~core_reset_n),
                .test_enable (scan_en),
                .gated_clk   (group_clk)
            );

            for (j = 0; j < GROUP; j = j + 1) begin : entry
                wire slot_hit   = slot_group & slot_row[j];
                wire refill_hit = refill_group & refill_row[j];
                wire keyon_hit  = keyon_group & keyon_row[j];

                wire refill_a = refill_hit & ~refill_half;
                wire refill_b = refill_hit & refill_half;

                wire full_a  = refill_a & refill_okay & ~refill_early;
                wire full_b  = refill_b & refill_okay & ~refill_early;

                // Slot and refill never touch the same bit in one cycle, so
                // both are merged bit by bit.
                reg flag_valid_a;
                reg flag_valid_b;
                reg flag_pending_a;
                reg flag_pending_b;
                reg flag_error;

                always @(posedge group_clk or negedge core_reset_n) begin
                    if (!core_reset_n) begin
                        flag_valid_a   <= 1'b0;
                        flag_valid_b   <= 1'b0;
                        flag_pending_a <= 1'b0;
                        flag_pending_b <= 1'b0;
                        flag_error     <= 1'b1;
                    end else if (keyon_hit) begin
                        flag_valid_a   <= 1'b0;
                        flag_valid_b   <= 1'b0;
                        flag_pending_a <= 1'b0;
                        flag_pending_b <= 1'b0;
                        flag_error     <= 1'b0;
                    end else begin
                        flag_valid_a   <= (flag_valid_a & ~(slot_hit & clear_valid[0])) | full_a;
                        flag_valid_b   <= (flag_valid_b & ~(slot_hit & clear_valid[1])) | full_b;
                        flag_pending_a <= (flag_pending_a | (slot_hit & set_pending[0])) & ~refill_a;
                        flag_pending_b <= (flag_pending_b | (slot_hit & set_pending[1])) & ~refill_b;
                        flag_error     <= flag_error | (refill_hit & ~refill_okay);
                    end
                end

                assign valid_a[GROUP * g + j]   = flag_valid_a;
                assign valid_b[GROUP * g + j]   = flag_valid_b;
                assign pending_a[GROUP * g + j] = flag_pending_a;
                assign pending_b[GROUP * g + j] = flag_pending_b;
                assign error[GROUP * g + j]     = flag_error;

                // early refills, at 6 lanes only
                if (EARLY) begin : early
                    wire early_done_a = refill_a & refill_okay & refill_early;
                    wire early_done_b = refill_b & refill_okay & refill_early;

                    reg flag_early_a;
                    reg flag_early_b;

                    always @(posedge group_clk or negedge core_reset_n) begin
                        if (!core_reset_n) begin
                            flag_early_a <= 1'b0;
                            flag_early_b <= 1'b0;
                        end else if (keyon_hit) begin
                            flag_early_a <= 1'b0;
                            flag_early_b <= 1'b0;
                        end else begin
                            flag_early_a <= (flag_early_a & ~full_a) | early_done_a;
                            flag_early_b <= (flag_early_b & ~full_b) | early_done_b;
                        end
                    end

                    assign early_a[GROUP * g + j] = flag_early_a;
                    assign early_b[GROUP * g + j] = flag_early_b;
                end else begin : no_early
                    assign early_a[GROUP * g + j] = 1'b0;
                    assign early_b[GROUP * g + j] = 1'b0;
                end
            end
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Slot read
    // -------------------------------------------------------------------------

    // The 512:1 select is split over two cycles, 64:1 within each eighth of
    // the directory and then 8:1.
    reg [4:0] eighth [0:7];

    wire start_clk;

    clock_gate start_gate (
        .clk         (clk),
        .enable      (read_start),
        .test_enable (scan_en),
        .gated_clk   (start_clk)
    );

    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : part
            wire [5:0] select = read_channel[5:0];

            always @(posedge start_clk) begin
                eighth[e] <= {error[e * 64 + select],
                              pending_b[e * 64 + select],
                              pending_a[e * 64 + select],
                              valid_b[e * 64 + select],
                              valid_a[e * 64 + select]};
            end
        end
    endgenerate

    wire [4:0] selected = eighth[read_channel[8:6]];

    always @(posedge clk) begin
        if (read_finish) begin
            entry_valid   <= selected[1:0];
            entry_pending <= selected[3:2];
            entry_error   <= selected[4];
        end
    end

    // early flags, read through the same two stages
    generate
        if (EARLY) begin : early_read
            reg [1:0] early_eighth [0:7];

            for (e = 0; e < 8; e = e + 1) begin : part
                always @(posedge start_clk) begin
                    early_eighth[e] <= {early_b[e * 64 + read_channel[5:0]],
                                        early_a[e * 64 + read_channel[5:0]]};
                end
            end

            reg [1:0] early_flags;

            always @(posedge clk) begin
                if (read_finish) begin
                    early_flags <= early_eighth[read_channel[8:6]];
                end
            end

            assign entry_early = early_flags;
        end else begin : no_early_read
            assign entry_early = 2'b00;
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Key-on hold
    // -------------------------------------------------------------------------

    // The 512:1 selection is split over two cycles. keyon_channel is the
    // host's address register, stable for a control cycle before the access
    // is taken, and only slots set pending flags, only while a sweep is busy,
    // so a flag one cycle old can delay a key-on but never release it early.
    reg [GROUPS-1:0] keyon_row_pending;

    integer row;

    always @(posedge clk) begin
        for (row = 0; row < GROUPS; row = row + 1) begin
            keyon_row_pending[row] <= pending_a[GROUP * row + keyon_channel[3:0]] | pending_b[GROUP * row + keyon_channel[3:0]];
        end
    end

    assign keyon_blocked = keyon_row_pending[keyon_channel[8:4]];

endmodule
