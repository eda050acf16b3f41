// =============================================================================
// voice_array.v  Voice array top level
// =============================================================================

module voice_array #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ctrl_clk,
    input  wire         ctrl_rst_n,

    // sample memory read
    output wire [31:0]  m_axi_araddr,
    output wire [7:0]   m_axi_arlen,
    output wire [2:0]   m_axi_arsize,
    output wire [1:0]   m_axi_arburst,
    output wire         m_axi_arvalid,
    input  wire         m_axi_arready,
    input  wire [127:0] m_axi_rdata,
    input  wire [1:0]   m_axi_rresp,
    input  wire         m_axi_rlast,
    input  wire         m_axi_rvalid,
    output wire         m_axi_rready,

    // mix stream and frame strobe
    output wire [47:0]  mix_data,
    output wire         mix_last,
    output wire         mix_valid,
    input  wire         mix_ready,
    input  wire         frame_strobe,

    // control
    input  wire [15:0]  s_axil_awaddr,
    input  wire [2:0]   s_axil_awprot,
    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    output wire [1:0]   s_axil_bresp,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    input  wire [15:0]  s_axil_araddr,
    input  wire [2:0]   s_axil_arprot,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    output wire [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready,

    // test
    input  wire         test_mode,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]   scan_out,
    input  wire         bist_en,
    input  wire         bist_start,
    output wire         bist_done,
    output wire         bist_fail
);

    // scan chains are stitched by the flow
    assign scan_out = 8'h00;

    // =========================================================================
    // Resets
    // =========================================================================

    wire bist_reset_n;
    wire ctrl_reset_n;

    reset_synchronizer core_reset_synchronizer (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (bist_reset_n)
    );

    reset_synchronizer ctrl_reset_synchronizer (
        .clk         (ctrl_clk),
        .reset_in_n  (ctrl_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (ctrl_reset_n)
    );

    // functional units stay in reset during memory test
    wire core_reset_n = bist_reset_n & ~bist_en;

    // =========================================================================
    // Nets
    // =========================================================================

    // slot timing
    wire                          sweep_busy;
    wire                          sweep_launch;
    wire                          slot_read;
    wire [8:0]                    slot_read_channel;
    wire                          slot_start;
    wire [1:0]                    slot_phase;
    wire [8:0]                    slot_channel;
    wire                          slot_first;
    wire                          slot_last;

    // state words
    wire [63:0]                   state0;
    wire [63:0]                   state1;
    // the byte offsets of the loop points are not used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0]                   state2;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [63:0]                   state3;
    wire [63:0]                   state4;

    // write-back
    wire                          writeback_enable;
    wire [8:0]                    writeback_channel;
    wire [63:0]                   writeback_state0;
    wire [63:0]                   post_state1;

    // cache and window
    wire [511:0]                  cache_words;
    wire                          slot_play;
    wire [2:0]                    window_word;
    wire [2:0]                    window_offset;
    wire [24*LANES-1:0]           samples;
    wire [23:0]                   y;

    // mix
    wire [23:0]                   left;
    wire [23:0]                   right;
    wire [3:0]                    pair;
    wire                          contribute;

    // refill
    wire                          request_valid;
    wire [26:0]                   request_block;
    wire                          request_taken;
    wire                          beat_write;
    wire [127:0]                  beat_data;
    wire                          beat_error;

    // host and events
    wire                          run;
    wire                          underrun;
    wire                          strobe_ignored;
    wire                          beat_dropped;
    wire [4:0]                    beat_dropped_count;
    wire                          queue_full;
    wire                          refill_error;

    wire                          host_enable;
    wire                          host_write;
    wire                          host_keyon;
    wire [2:0]                    host_word;
    wire [8:0]                    host_channel;
    wire                          host_high;
    wire [31:0]                   host_write_data;
    wire [63:0]                   host_read_data;

    wire                          coefficient_host_enable;
    wire                          coefficient_host_write;
    wire                          coefficient_host_select;
    wire [8:0]                    coefficient_host_address;
    wire                          coefficient_host_high;
    wire [31:0]                   coefficient_host_write_data;
    wire [63:0]                   coefficient_host_read_data;

    wire [8:0]                    keyon_channel;
    wire                          keyon_blocked;
    wire                          keyon_commit;

    // memory test
    // The macro port select follows the static pin, which changes only under
    // reset, so it has no timing path in any mode.
    wire                          bist_mode = bist_en;
    wire [17:0]                   bist_command;
    wire [4:0]                    state_fail;
    wire [7:0]                    cache_fail;
    wire [(LANES > 4 ? 1 : 0):0]  coefficient_fail;

    // both coefficient macros share one map bit
    wire [13:0]                   bist_fail_map = {|coefficient_fail, cache_fail, state_fail};

    // =========================================================================
    // Slot control and state
    // =========================================================================

    slot_scheduler scheduler (
        .clk               (clk),
        .core_reset_n      (core_reset_n),
        .frame_strobe      (frame_strobe),
        .run               (run),
        .sweep_busy        (sweep_busy),
        .sweep_launch      (sweep_launch),
        .slot_read         (slot_read),
        .slot_read_channel (slot_read_channel),
        .slot_start        (slot_start),
        .slot_phase        (slot_phase),
        .slot_channel      (slot_channel),
        .slot_first        (slot_first),
        .slot_last         (slot_last),
        .strobe_ignored    (strobe_ignored)
    );

    state_store states (
        .clk               (clk),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .slot_read         (slot_read),
        .slot_read_channel (slot_read_channel),
        .state0            (state0),
        .state1            (state1),
        .state2            (state2),
        .state3            (state3),
        .state4            (state4),
        .writeback_enable  (writeback_enable),
        .writeback_channel (writeback_channel),
        .writeback_state0  (writeback_state0),
        .writeback_state1  (post_state1),
        .host_enable       (host_enable),
        .host_write        (host_write),
        .host_keyon        (host_keyon),
        .host_word         (host_word),
        .host_channel      (host_channel),
        .host_high         (host_high),
        .host_write_data   (host_write_data),
        .host_read_data    (host_read_data),
        .bist_mode         (bist_mode),
        .bist_reset_n      (bist_reset_n),
        .bist_command      (bist_command),
        .bist_fail         (state_fail)
    );

    // =========================================================================
    // Prefetch cache and refill
    // =========================================================================

    prefetch_cache #(
        .LANES (LANES)
    ) cache (
        .clk               (clk),
        .core_reset_n      (core_reset_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .sweep_busy        (sweep_busy),
        .slot_read         (slot_read),
        .slot_read_channel (slot_read_channel),
        .slot_start        (slot_start),
        .slot_phase        (slot_phase),
        .slot_channel      (slot_channel),
        .state0            (state0),
        .loop_start        (state2[31:5]),
        .loop_end          (state2[63:37]),
        .increment         (state3[18:0]),
        .cache_words       (cache_words),
        .slot_play         (slot_play),
        .window_word       (window_word),
        .window_offset     (window_offset),
        .writeback_enable  (writeback_enable),
        .writeback_channel (writeback_channel),
        .writeback_state0  (writeback_state0),
        .underrun          (underrun),
        .queue_full        (queue_full),
        .refill_error      (refill_error),
        .keyon_channel     (keyon_channel),
        .keyon_blocked     (keyon_blocked),
        .keyon_commit      (keyon_commit),
        .request_valid     (request_valid),
        .request_block     (request_block),
        .request_taken     (request_taken),
        .beat_write        (beat_write),
        .beat_data         (beat_data),
        .beat_error        (beat_error),
        .bist_mode         (bist_mode),
        .bist_reset_n      (bist_reset_n),
        .bist_command      (bist_command),
        .bist_fail         (cache_fail)
    );

    refill_master refill (
        .clk           (clk),
        .core_reset_n  (core_reset_n),
        .port_reset_n  (rst_n),
        .scan_en       (scan_en),
        .slot_read     (slot_read),
        .request_valid (request_valid),
        .request_block (request_block),
        .request_taken (request_taken),
        .beat_write    (beat_write),
        .beat_data     (beat_data),
        .beat_error    (beat_error),
        .m_axi_araddr  (m_axi_araddr),
        .m_axi_arlen   (m_axi_arlen),
        .m_axi_arsize  (m_axi_arsize),
        .m_axi_arburst (m_axi_arburst),
        .m_axi_arvalid (m_axi_arvalid),
        .m_axi_arready (m_axi_arready),
        .m_axi_rdata   (m_axi_rdata),
        .m_axi_rresp   (m_axi_rresp),
        .m_axi_rlast   (m_axi_rlast),
        .m_axi_rvalid  (m_axi_rvalid),
        .m_axi_rready  (m_axi_rready)
    );

    // =========================================================================
    // Datapath
    // =========================================================================

    sample_decoder #(
        .LANES (LANES)
    ) decoder (
        .clk           (clk),
        .core_reset_n  (core_reset_n),
        .scan_en       (scan_en),
        .slot_start    (slot_start),
        .cache_words   (cache_words),
        .window_word   (window_word),
        .window_offset (window_offset),
        .samples       (samples)
    );

    interpolator #(
        .LANES (LANES)
    ) filter_bank (
        .clk                         (clk),
        .core_reset_n                (core_reset_n),
        .bist_reset_n                (bist_reset_n),
        .test_mode                   (test_mode),
        .scan_en                     (scan_en),
        .slot_start                  (slot_start),
        .state0                      (state0),
        .samples                     (samples),
        .coefficient_host_enable     (coefficient_host_enable),
        .coefficient_host_write      (coefficient_host_write),
        .coefficient_host_select     (coefficient_host_select),
        .coefficient_host_address    (coefficient_host_address),
        .coefficient_host_high       (coefficient_host_high),
        .coefficient_host_write_data (coefficient_host_write_data),
        .coefficient_host_read_data  (coefficient_host_read_data),
        .bist_mode                   (bist_mode),
        .bist_command                (bist_command),
        .bist_fail                   (coefficient_fail),
        .y                           (y)
    );

    voice_post post (
        .clk          (clk),
        .core_reset_n (core_reset_n),
        .scan_en      (scan_en),
        .slot_start   (slot_start),
        .slot_play    (slot_play),
        .y            (y),
        .state1       (state1),
        .state3       (state3),
        .state4       (state4),
        .left         (left),
        .right        (right),
        .pair         (pair),
        .contribute   (contribute),
        .post_state1  (post_state1)
    );

    mix_accumulator mix (
        .clk                (clk),
        .core_reset_n       (core_reset_n),
        .scan_en            (scan_en),
        .slot_start         (slot_start),
        .slot_first         (slot_first),
        .slot_last          (slot_last),
        .left               (left),
        .right              (right),
        .pair               (pair),
        .contribute         (contribute),
        .mix_data           (mix_data),
        .mix_valid          (mix_valid),
        .mix_last           (mix_last),
        .mix_ready          (mix_ready),
        .beat_dropped       (beat_dropped),
        .beat_dropped_count (beat_dropped_count)
    );

    // =========================================================================
    // Host interface and memory test
    // =========================================================================

    host_interface #(
        .LANES (LANES)
    ) host (
        .ctrl_clk                    (ctrl_clk),
        .ctrl_reset_n                (ctrl_reset_n),
        .ctrl_port_reset_n           (ctrl_rst_n),
        .scan_en                     (scan_en),
        .s_axil_awaddr               (s_axil_awaddr),
        .s_axil_awprot               (s_axil_awprot),
        .s_axil_awvalid              (s_axil_awvalid),
        .s_axil_awready              (s_axil_awready),
        .s_axil_wdata                (s_axil_wdata),
        .s_axil_wstrb                (s_axil_wstrb),
        .s_axil_wvalid               (s_axil_wvalid),
        .s_axil_wready               (s_axil_wready),
        .s_axil_bresp                (s_axil_bresp),
        .s_axil_bvalid               (s_axil_bvalid),
        .s_axil_bready               (s_axil_bready),
        .s_axil_araddr               (s_axil_araddr),
        .s_axil_arprot               (s_axil_arprot),
        .s_axil_arvalid              (s_axil_arvalid),
        .s_axil_arready              (s_axil_arready),
        .s_axil_rdata                (s_axil_rdata),
        .s_axil_rresp                (s_axil_rresp),
        .s_axil_rvalid               (s_axil_rvalid),
        .s_axil_rready               (s_axil_rready),
        .run                         (run),
        .clk                         (clk),
        .core_reset_n                (core_reset_n),
        .sweep_busy                  (sweep_busy),
        .sweep_launch                (sweep_launch),
        .underrun                    (underrun),
        .strobe_ignored              (strobe_ignored),
        .beat_dropped                (beat_dropped),
        .beat_dropped_count          (beat_dropped_count),
        .queue_full                  (queue_full),
        .refill_error                (refill_error),
        .bist_done                   (bist_done),
        .bist_fail                   (bist_fail),
        .bist_fail_map               (bist_fail_map),
        .host_enable                 (host_enable),
        .host_write                  (host_write),
        .host_keyon                  (host_keyon),
        .host_word                   (host_word),
        .host_channel                (host_channel),
        .host_high                   (host_high),
        .host_write_data             (host_write_data),
        .host_read_data              (host_read_data),
        .coefficient_host_enable     (coefficient_host_enable),
        .coefficient_host_write      (coefficient_host_write),
        .coefficient_host_select     (coefficient_host_select),
        .coefficient_host_address    (coefficient_host_address),
        .coefficient_host_high       (coefficient_host_high),
        .coefficient_host_write_data (coefficient_host_write_data),
        .coefficient_host_read_data  (coefficient_host_read_data),
        .keyon_channel               (keyon_channel),
        .keyon_blocked               (keyon_blocked),
        .keyon_commit                (keyon_commit)
    );

    bist_controller memory_test (
        .clk          (clk),
        .bist_reset_n (bist_reset_n),
        .bist_en      (bist_en),
        .bist_start   (bist_start),
        .fail_map     (bist_fail_map),
        .bist_command (bist_command),
        .bist_done    (bist_done),
        .bist_fail    (bist_fail)
    );

endmodule
