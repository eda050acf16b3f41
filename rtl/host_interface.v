// =============================================================================
// host_interface.v  AXI4-Lite slave, registers and host memory access
// =============================================================================

module host_interface #(
    parameter integer LANES = 4
) (
    // control clock domain
    input  wire        ctrl_clk,
    input  wire        ctrl_reset_n,
    input  wire        ctrl_port_reset_n,
    input  wire        scan_en,

    input  wire [15:0] s_axil_awaddr,
    input  wire [2:0]  s_axil_awprot,
    input  wire        s_axil_awvalid,
    output reg         s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output reg         s_axil_wready,
    output wire [1:0]  s_axil_bresp,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [15:0] s_axil_araddr,
    input  wire [2:0]  s_axil_arprot,
    input  wire        s_axil_arvalid,
    output reg         s_axil_arready,
    output reg  [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,

    output reg         run,

    // core clock domain
    input  wire        clk,
    input  wire        core_reset_n,
    input  wire        sweep_busy,
    input  wire        sweep_launch,

    input  wire        underrun,
    input  wire        strobe_ignored,
    input  wire        beat_dropped,
    input  wire [4:0]  beat_dropped_count,
    input  wire        queue_full,
    input  wire        refill_error,

    input  wire        bist_done,
    input  wire        bist_fail,
    input  wire [13:0] bist_fail_map,

    output wire        host_enable,
    output wire        host_write,
    output wire        host_keyon,
    output wire [2:0]  host_word,
    output wire [8:0]  host_channel,
    output wire        host_high,
    output wire [31:0] host_write_data,
    input  wire [63:0] host_read_data,

    output wire        coefficient_host_enable,
    output wire        coefficient_host_write,
    output wire        coefficient_host_select,
    output wire [8:0]  coefficient_host_address,
    output wire        coefficient_host_high,
    output wire [31:0] coefficient_host_write_data,
    input  wire [63:0] coefficient_host_read_data,

    output wire [8:0]  keyon_channel,
    input  wire        keyon_blocked,
    output wire        keyon_commit
);

    localparam [15:0] ID_CODE         = 16'h5654;
    localparam [7:0]  ID_REVISION     = 8'h00;
    localparam [18:0] INCREMENT_LIMIT = 19'h40000;

    // =========================================================================
    // Control clock domain
    // =========================================================================

    localparam [2:0] PHASE_IDLE      = 3'd0;
    localparam [2:0] PHASE_ACCEPT    = 3'd1;
    localparam [2:0] PHASE_DECODE    = 3'd2;
    localparam [2:0] PHASE_WAIT_CORE = 3'd3;
    localparam [2:0] PHASE_RESPOND   = 3'd4;

    reg [2:0] phase;
    reg       request;
    reg       write_response;
    reg       read_response;
    reg       response_error;

    // handshake and core reset state, driven by the core side
    reg        acknowledge;
    reg        core_running;
    reg [31:0] response_data;

    // -------------------------------------------------------------------------
    // Access capture
    // -------------------------------------------------------------------------

    // Ports are captured with only the address mux in front, which keeps the
    // input paths well inside the 8.5 ns port budget.
    wire capture_clk;

    clock_gate capture_gate (
        .clk         (ctrl_clk),
        .enable      (phase == PHASE_ACCEPT),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    reg        access_write;
    reg [15:2] access_address;
    reg [31:0] access_data;
    reg [3:0]  access_strobe;

    always @(posedge capture_clk) begin
        access_write   <= s_axil_awready;
        access_address <= s_axil_awready ? s_axil_awaddr[15:2] : s_axil_araddr[15:2];
        access_data    <= s_axil_wdata;
        access_strobe  <= s_axil_wstrb;
    end

    // -------------------------------------------------------------------------
    // Address decode
    // -------------------------------------------------------------------------

    wire register_space    = access_address[15:14] == 2'b00;
    wire coefficient_space = access_address[15:13] == 3'b010;
    wire state_space       = access_address[15];

    wire [3:0] register_index = access_address[5:2];
    wire       register_known = access_address[13:6] == 8'd0 && register_index <= 4'd8;

    wire       coefficient_select = access_address[12];
    wire [2:0] state_word         = access_address[5:3];
    wire       access_high        = access_address[2];

    wire [8:0] memory_address = state_space ? access_address[14:6] : access_address[11:3];

    wire memory_known = (coefficient_space && (!coefficient_select || LANES > 4)) ||
                        (state_space && state_word <= 3'd4);

    wire access_keyon = access_write && state_space && state_word == 3'd0 && access_high && access_data[31];

    // -------------------------------------------------------------------------
    // Write checks
    // -------------------------------------------------------------------------

    wire loop_start_error = state_word == 3'd2 && !access_high && access_data[4:0] != 5'b00000;
    wire loop_end_error   = state_word == 3'd2 &&  access_high && access_data[4:0] != 5'b11111;
    wire increment_error  = state_word == 3'd3 && !access_high && access_data[18:0] > INCREMENT_LIMIT;

    wire content_error = state_space && (loop_start_error || loop_end_error || increment_error);
    wire strobe_error  = access_strobe != 4'b1111;

    wire memory_error = !memory_known ||
                        !core_running ||
                        (access_write && (strobe_error || content_error));

    // only CONTROL can be written
    wire register_error = access_write ? (register_index != 4'd1 || !register_known) : !register_known;

    // -------------------------------------------------------------------------
    // Register read
    // -------------------------------------------------------------------------

    wire [15:0] underrun_count;
    wire [15:0] strobe_ignored_count;
    wire [15:0] beat_dropped_total;
    wire [15:0] queue_full_count;
    wire [15:0] refill_error_count;

    // Counters and status come from the core domain as plain signals. The
    // clocks are synchronous, so these paths are timed with one core period.
    reg [31:0] register_value;

    always @(*) begin
        case (register_index)
            4'd0:    register_value = {ID_CODE, LANES[7:0], ID_REVISION};
            4'd1:    register_value = {31'd0, run};
            4'd2:    register_value = {28'd0, bist_fail, bist_done, !core_running, sweep_busy};
            4'd3:    register_value = {16'd0, underrun_count};
            4'd4:    register_value = {16'd0, strobe_ignored_count};
            4'd5:    register_value = {16'd0, beat_dropped_total};
            4'd6:    register_value = {16'd0, queue_full_count};
            4'd7:    register_value = {16'd0, refill_error_count};
            default: register_value = {18'd0, bist_fail_map};
        endcase
    end

    // -------------------------------------------------------------------------
    // Slave state machine
    // -------------------------------------------------------------------------

    wire write_taken = s_axil_awready & s_axil_awvalid & s_axil_wvalid;
    wire read_taken  = s_axil_arready & s_axil_arvalid;

    wire response_taken = (write_response & s_axil_bready) | (read_response & s_axil_rready);

    wire decode_error = register_space ? register_error : memory_error;

    always @(posedge ctrl_clk or negedge ctrl_reset_n) begin
        if (!ctrl_reset_n) begin
            phase          <= PHASE_IDLE;
            s_axil_awready <= 1'b0;
            s_axil_wready  <= 1'b0;
            s_axil_arready <= 1'b0;
            write_response <= 1'b0;
            read_response  <= 1'b0;
            response_error <= 1'b0;
            request        <= 1'b0;
            run            <= 1'b0;
        end else begin
            case (phase)
                PHASE_IDLE: begin
                    if (s_axil_awvalid && s_axil_wvalid) begin
                        s_axil_awready <= 1'b1;
                        s_axil_wready  <= 1'b1;
                        phase          <= PHASE_ACCEPT;
                    end else if (s_axil_arvalid) begin
                        s_axil_arready <= 1'b1;
                        phase          <= PHASE_ACCEPT;
                    end
                end

                PHASE_ACCEPT: begin
                    s_axil_awready <= 1'b0;
                    s_axil_wready  <= 1'b0;
                    s_axil_arready <= 1'b0;
                    phase          <= (write_taken || read_taken) ? PHASE_DECODE : PHASE_IDLE;
                end

                PHASE_DECODE: begin
                    if (register_space || memory_error) begin
                        write_response <= access_write;
                        read_response  <= !access_write;
                        response_error <= decode_error;
                        phase          <= PHASE_RESPOND;
                        if (register_space && access_write && !register_error) begin
                            run <= access_data[0];
                        end
                    end else if (!acknowledge) begin
                        request <= 1'b1;
                        phase   <= PHASE_WAIT_CORE;
                    end
                end

                PHASE_WAIT_CORE: begin
                    if (!core_running || acknowledge) begin
                        write_response <= access_write;
                        read_response  <= !access_write;
                        response_error <= !core_running;
                        request        <= 1'b0;
                        phase          <= PHASE_RESPOND;
                    end
                end

                default: begin
                    if (response_taken) begin
                        write_response <= 1'b0;
                        read_response  <= 1'b0;
                        phase          <= PHASE_IDLE;
                    end
                end
            endcase
        end
    end

    // The control reset asserts two edges after ctrl_rst_n is sampled low, so
    // the pin itself masks BVALID and RVALID while it is low.
    assign s_axil_bvalid = write_response & ctrl_port_reset_n;
    assign s_axil_rvalid = read_response & ctrl_port_reset_n;

    assign s_axil_bresp = {response_error, 1'b0};
    assign s_axil_rresp = {response_error, 1'b0};

    // -------------------------------------------------------------------------
    // Read data
    // -------------------------------------------------------------------------

    wire read_data_clk;

    clock_gate read_data_gate (
        .clk         (ctrl_clk),
        .enable      (phase == PHASE_DECODE || phase == PHASE_WAIT_CORE),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always @(posedge read_data_clk) begin
        if (phase == PHASE_DECODE) begin
            s_axil_rdata <= (register_space && !register_error) ? register_value : 32'd0;
        end else begin
            s_axil_rdata <= (acknowledge && core_running) ? response_data : 32'd0;
        end
    end

    // =========================================================================
    // Core clock domain
    // =========================================================================

    localparam [2:0] ENGINE_IDLE        = 3'd0;
    localparam [2:0] ENGINE_WAIT        = 3'd1;
    localparam [2:0] ENGINE_PRESENTED   = 3'd2;
    localparam [2:0] ENGINE_READ_FIRST  = 3'd3;
    localparam [2:0] ENGINE_READ_SECOND = 3'd4;
    localparam [2:0] ENGINE_DONE        = 3'd5;

    reg [2:0] engine;
    reg       window_open;

    // -------------------------------------------------------------------------
    // Request copy
    // -------------------------------------------------------------------------

    wire take_request = engine == ENGINE_IDLE && request && !acknowledge;

    wire copy_clk;

    clock_gate copy_gate (
        .clk         (clk),
        .enable      (take_request),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    reg        copy_write;
    reg        copy_keyon;
    reg        copy_coefficient;
    reg        copy_select;
    reg [8:0]  copy_address;
    reg [2:0]  copy_word;
    reg        copy_high;
    reg [31:0] copy_data;

    always @(posedge copy_clk) begin
        copy_write       <= access_write;
        copy_keyon       <= access_keyon;
        copy_coefficient <= !state_space;
        copy_select      <= coefficient_select;
        copy_address     <= memory_address;
        copy_word        <= state_word;
        copy_high        <= access_high;
        copy_data        <= access_data;
    end

    // -------------------------------------------------------------------------
    // Host window
    // -------------------------------------------------------------------------

    // An access reaches the macro one cycle after it is presented, and slot 0
    // presents its read in the launch cycle, so the enable is gated by the
    // launch as well as by the present cycle's sweep_busy. The key-on check
    // is two cycles old, which is safe because only slots set pending bits,
    // and only while busy. A control reset clears request as it asserts, so
    // an access not yet presented is dropped and no acknowledge follows.
    wire issue = engine == ENGINE_WAIT && window_open && !sweep_busy && !sweep_launch && request;

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            engine       <= ENGINE_IDLE;
            window_open  <= 1'b0;
            acknowledge  <= 1'b0;
            core_running <= 1'b0;
        end else begin
            core_running <= 1'b1;
            window_open  <= (take_request || (engine == ENGINE_WAIT && !issue)) && !(access_keyon && keyon_blocked);

            case (engine)
                ENGINE_IDLE: begin
                    if (take_request) begin
                        engine <= ENGINE_WAIT;
                    end
                end

                ENGINE_WAIT: begin
                    if (issue) begin
                        engine <= ENGINE_PRESENTED;
                    end else if (!request) begin
                        engine <= ENGINE_IDLE;
                    end
                end

                // a write is acknowledged at the edge at which it lands
                ENGINE_PRESENTED: begin
                    if (!copy_write) begin
                        engine <= ENGINE_READ_FIRST;
                    end else if (request) begin
                        engine      <= ENGINE_DONE;
                        acknowledge <= 1'b1;
                    end else begin
                        engine <= ENGINE_IDLE;
                    end
                end

                ENGINE_READ_FIRST: begin
                    engine <= ENGINE_READ_SECOND;
                end

                ENGINE_READ_SECOND: begin
                    if (request) begin
                        engine      <= ENGINE_DONE;
                        acknowledge <= 1'b1;
                    end else begin
                        engine <= ENGINE_IDLE;
                    end
                end

                default: begin
                    if (!request) begin
                        engine      <= ENGINE_IDLE;
                        acknowledge <= 1'b0;
                    end
                end
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Memory ports
    // -------------------------------------------------------------------------

    assign host_enable     = issue && !copy_coefficient;
    assign host_write      = copy_write;
    assign host_keyon      = copy_keyon;
    assign host_word       = copy_word;
    assign host_channel    = copy_address;
    assign host_high       = copy_high;
    assign host_write_data = copy_data;

    assign coefficient_host_enable     = issue && copy_coefficient;
    assign coefficient_host_write      = copy_write;
    assign coefficient_host_select     = copy_select;
    assign coefficient_host_address    = copy_address;
    assign coefficient_host_high       = copy_high;
    assign coefficient_host_write_data = copy_data;

    // The channel comes from the control side's access register, which holds
    // it from before the request is raised, so the key-on check starts in
    // the cycle the access is taken. The commit lands with the state write.
    assign keyon_channel = access_address[14:6];
    assign keyon_commit  = engine == ENGINE_PRESENTED && copy_keyon;

    // -------------------------------------------------------------------------
    // Read response
    // -------------------------------------------------------------------------

    wire response_clk;

    clock_gate response_gate (
        .clk         (clk),
        .enable      (engine == ENGINE_READ_SECOND),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    wire [63:0] memory_word = copy_coefficient ? coefficient_host_read_data : host_read_data;

    always @(posedge response_clk) begin
        response_data <= copy_high ? memory_word[63:32] : memory_word[31:0];
    end

    // -------------------------------------------------------------------------
    // Event counters
    // -------------------------------------------------------------------------

    event_counter underrun_counter (
        .clk          (clk),
        .reset_n      (core_reset_n),
        .scan_en      (scan_en),
        .event_pulse  (underrun),
        .event_amount (5'd1),
        .count        (underrun_count)
    );

    event_counter strobe_ignored_counter (
        .clk          (clk),
        .reset_n      (core_reset_n),
        .scan_en      (scan_en),
        .event_pulse  (strobe_ignored),
        .event_amount (5'd1),
        .count        (strobe_ignored_count)
    );

    event_counter beat_dropped_counter (
        .clk          (clk),
        .reset_n      (core_reset_n),
        .scan_en      (scan_en),
        .event_pulse  (beat_dropped),
        .event_amount (beat_dropped_count),
        .count        (beat_dropped_total)
    );

    event_counter queue_full_counter (
        .clk          (clk),
        .reset_n      (core_reset_n),
        .scan_en      (scan_en),
        .event_pulse  (queue_full),
        .event_amount (5'd1),
        .count        (queue_full_count)
    );

    event_counter refill_error_counter (
        .clk          (clk),
        .reset_n      (core_reset_n),
        .scan_en      (scan_en),
        .event_pulse  (refill_error),
        .event_amount (5'd1),
        .count        (refill_error_count)
    );

    // protection bits are not used
    wire unused_inputs = &{1'b0, s_axil_awprot, s_axil_arprot, s_axil_awaddr[1:0], s_axil_araddr[1:0]};

endmodule
