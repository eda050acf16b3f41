// =============================================================================
// refill_master.v  AXI4 read master for ring refills
// =============================================================================

module refill_master (
    input  wire         clk,
    input  wire         core_reset_n,
    input  wire         port_reset_n,
    input  wire         scan_en,
    input  wire         slot_read,

    // request queue
    input  wire         request_valid,
    input  wire [26:0]  request_block,
    output wire         request_taken,

    // beat to the cache banks
    output wire         beat_write,
    output reg  [127:0] beat_data,
    output reg          beat_error,

    // AXI4 read
    output wire [31:0]  m_axi_araddr,
    output wire [7:0]   m_axi_arlen,
    output wire [2:0]   m_axi_arsize,
    output wire [1:0]   m_axi_arburst,
    output wire         m_axi_arvalid,
    input  wire         m_axi_arready,
    input  wire [127:0] m_axi_rdata,
    input  wire [1:0]   m_axi_rresp,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         m_axi_rlast,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         m_axi_rvalid,
    output reg          m_axi_rready
);

    // 32-byte INCR bursts of two 16-byte beats
    assign m_axi_arlen   = 8'd1;
    assign m_axi_arsize  = 3'b100;
    assign m_axi_arburst = 2'b01;

    // -------------------------------------------------------------------------
    // Address channel
    // -------------------------------------------------------------------------

    reg address_valid;

    assign request_taken = request_valid & (~address_valid | m_axi_arready);

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            address_valid <= 1'b0;
        end else if (~address_valid | m_axi_arready) begin
            address_valid <= request_valid;
        end
    end

    // The core reset asserts two edges after rst_n is sampled low, so the pin
    // itself masks ARVALID, which must be low while ARESETn is low.
    assign m_axi_arvalid = address_valid & port_reset_n;

    wire address_clk;

    clock_gate address_gate (
        .clk         (clk),
        .enable      (request_taken),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    reg [26:0] address_block;

    always @(posedge address_clk) begin
        address_block <= request_block;
    end

    assign m_axi_araddr = {address_block, 5'b00000};

    // -------------------------------------------------------------------------
    // Beat register
    // -------------------------------------------------------------------------

    // One beat waits here. It is presented to the banks in any cycle except
    // the one in which a slot presents its cache read.
    wire beat_accept = m_axi_rvalid & m_axi_rready;

    reg beat_full;

    assign beat_write = beat_full & ~slot_read;

    wire beat_full_next = beat_accept | (beat_full & ~beat_write);

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            beat_full    <= 1'b0;
            m_axi_rready <= 1'b0;
        end else begin
            beat_full    <= beat_full_next;
            m_axi_rready <= ~beat_full_next;
        end
    end

    wire beat_clk;

    clock_gate beat_gate (
        .clk         (clk),
        .enable      (beat_accept),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always @(posedge beat_clk) begin
        beat_data  <= m_axi_rdata;
        beat_error <= m_axi_rresp != 2'b00;
    end

endmodule
