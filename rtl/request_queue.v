// =============================================================================
// request_queue.v  Sixteen-entry refill request queue
// =============================================================================

module request_queue #(
    parameter EARLY = 0
) (
    input  wire        clk,
    input  wire        core_reset_n,
    input  wire        scan_en,

    // push from the slot
    input  wire        push,
    input  wire [8:0]  push_channel,
    input  wire        push_half,
    input  wire [26:0] push_block,
    input  wire        push_early,
    output wire        full,

    // address issue
    output wire        request_valid,
    output wire [26:0] request_block,
    input  wire        request_taken,

    // oldest entry, whose beats return next
    output reg  [8:0]  head_channel,
    output reg         head_half,
    output wire        head_early,
    input  wire        retire
);

    localparam DEPTH = 16;

    // An entry lives from its push to its second beat, so issued entries
    // count towards full as well.
    reg [4:0] push_pointer;
    reg [4:0] issue_pointer;
    reg [4:0] retire_pointer;

    assign full          = (push_pointer ^ retire_pointer) == 5'b10000;
    assign request_valid = issue_pointer != push_pointer;

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            push_pointer   <= 5'd0;
            issue_pointer  <= 5'd0;
            retire_pointer <= 5'd0;
        end else begin
            if (push) begin
                push_pointer <= push_pointer + 5'd1;
            end
            if (request_taken) begin
                issue_pointer <= issue_pointer + 5'd1;
            end
            if (retire) begin
                retire_pointer <= retire_pointer + 5'd1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Entries
    // -------------------------------------------------------------------------

    wire [8:0]  entry_channel [0:DEPTH-1];
    wire        entry_half    [0:DEPTH-1];
    wire [26:0] entry_block   [0:DEPTH-1];

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : entry
            wire entry_clk;

            clock_gate gate (
                .clk         (clk),
                .enable      (push & (push_pointer[3:0] == 4'(i))),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            reg [8:0]  channel;
            reg        half;
            reg [26:0] block;

            always @(posedge entry_clk) begin
                channel <= push_channel;
                half    <= push_half;
                block   <= push_block;
            end

            assign entry_channel[i] = channel;
            assign entry_half[i]    = half;
            assign entry_block[i]   = block;
        end
    endgenerate

    assign request_block = entry_block[issue_pointer[3:0]];

    // The copy takes the entry that is oldest after this edge, because an
    // entry retires one cycle after its second write is presented and the
    // next beat can be presented in the cycle after the retire. An entry is
    // copied one cycle after its push, which is safe because its first beat
    // comes later still.
    wire [3:0] head_pointer = retire ? retire_pointer[3:0] + 4'd1 : retire_pointer[3:0];

    always @(posedge clk) begin
        head_channel <= entry_channel[head_pointer];
        head_half    <= entry_half[head_pointer];
    end

    // early bit of each entry, at 6 lanes only
    generate
        if (EARLY) begin : early
            reg [DEPTH-1:0] entry_early;

            integer k;

            always @(posedge clk) begin
                for (k = 0; k < DEPTH; k = k + 1) begin
                    if (push && push_pointer[3:0] == 4'(k)) begin
                        entry_early[k] <= push_early;
                    end
                end
            end

            reg early_copy;

            always @(posedge clk) begin
                early_copy <= entry_early[head_pointer];
            end

            assign head_early = early_copy;
        end else begin : no_early
            assign head_early = 1'b0;
        end
    endgenerate

endmodule
