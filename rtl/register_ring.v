// Register ring node with the ring registers and their crossings to the core.
module register_ring #(
    parameter [5:0] RING_NODE = 6'h11,
    parameter       LANES = 8
) (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        test_enable,
    input  wire        ring_in_valid,
    input  wire [15:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [15:0] ring_out_data,
    output wire        settings_loaded,
    output wire        gate_enable,
    output wire [15:0] threshold,
    output wire        errors_clear,
    input  wire [1:0]  engine_state,
    input  wire        feat_seek,
    input  wire        model_seek,
    input  wire [7:0]  feat_errors,
    input  wire [7:0]  model_errors,
    input  wire [13:0] best_word
);

    localparam [7:0] ADDRESS_ID = 8'h00;
    localparam [7:0] ADDRESS_CTRL = 8'h01;
    localparam [7:0] ADDRESS_THRESHOLD = 8'h02;
    localparam [7:0] ADDRESS_STATUS = 8'h03;
    localparam [7:0] ADDRESS_ERRORS = 8'h04;
    localparam [7:0] ADDRESS_BEST = 8'h05;

    localparam [3:0]  LANE_COUNT = LANES[3:0];

    localparam SETTINGS_WIDTH = 18;   // {clear, ~GATE, ~THRESHOLD}
    localparam STATUS_WIDTH = 35;     // {~best, model errors, feat errors, engine, seeks, settings}

    wire [3:0]  revision;
    wire        write_enable;
    wire [7:0]  address;
    wire [15:0] write_data;
    reg  [15:0] read_data;

    reg  [15:0] control;
    reg  [15:0] threshold_register;
    reg         clear_pending;

    wire                      settings_load;
    wire [SETTINGS_WIDTH-1:0] settings_core;
    wire                      settings_update;
    wire [STATUS_WIDTH-1:0]   status_core;
    wire [STATUS_WIDTH-1:0]   status_ring;
    reg                       settings_taken;

    // The status carries no one-shot flag, so neither strobe is needed
    /* verilator lint_off UNUSEDSIGNAL */
    wire                      status_load;
    wire                      status_update;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [1:0]  ring_engine_state;
    wire        ring_model_seek;
    wire        ring_feat_seek;
    wire        ring_settings_loaded;
    wire [7:0]  ring_feat_errors;
    wire [7:0]  ring_model_errors;
    wire [13:0] ring_best_word;

    // RING NODE
    ring_node #(
        .NODE (RING_NODE)
    ) u_ring_node (
        .clock        (ring_clk),
        .reset_n      (ring_rst_n),
        .in_valid     (ring_in_valid),
        .in_data      (ring_in_data),
        .out_valid    (ring_out_valid),
        .out_data     (ring_out_data),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_data),
        .read_data    (read_data)
    );

    // RING REGISTERS
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            control <= 16'h0001;
            threshold_register <= 16'hFFFF;
        end else if (write_enable) begin
            if (address == ADDRESS_CTRL) begin
                control <= write_data;
            end
            if (address == ADDRESS_THRESHOLD) begin
                threshold_register <= write_data;
            end
        end
    end

    // A write to ERRORS is held until a settings transfer takes it. A write
    // in the cycle of that load waits for the next transfer.
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            clear_pending <= 1'b0;
        end else if (write_enable && address == ADDRESS_ERRORS) begin
            clear_pending <= 1'b1;
        end else if (settings_load) begin
            clear_pending <= 1'b0;
        end
    end

    // REVISION
    revision_code u_revision (
        .revision (revision)
    );

    // READ MULTIPLEXER
    always @(*) begin
        case (address)
            ADDRESS_ID:        read_data = {8'hD7, revision, LANE_COUNT};
            ADDRESS_CTRL:      read_data = control;
            ADDRESS_THRESHOLD: read_data = threshold_register;
            ADDRESS_STATUS:    read_data = {11'b0, ring_engine_state, ring_model_seek, ring_feat_seek, ring_settings_loaded};
            ADDRESS_ERRORS:    read_data = {ring_model_errors, ring_feat_errors};
            ADDRESS_BEST:      read_data = {2'b00, ring_best_word};
            default:           read_data = 16'h0000;
        endcase
    end

    // SETTINGS TO THE CORE
    // GATE and THRESHOLD cross inverted, so that every flop of both crossings
    // resets to 0 and the copies still come out of a core reset as 1. After
    // a core reset the core captures nothing for 32 of its cycles, more than
    // three ring cycles and three of its own at either core period.
    handshake_crossing #(
        .WIDTH                     (SETTINGS_WIDTH),
        .SOURCE_SETTLE_CYCLES      (2),
        .DESTINATION_SETTLE_CYCLES (32)
    ) u_settings_crossing (
        .test_enable         (test_enable),
        .source_clock        (ring_clk),
        .source_reset_n      (ring_rst_n),
        .source_data         ({clear_pending, ~control[0], ~threshold_register}),
        .source_load         (settings_load),
        .destination_clock   (core_clk),
        .destination_reset_n (core_rst_n),
        .destination_data    (settings_core),
        .destination_update  (settings_update)
    );

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            settings_taken <= 1'b0;
        end else if (settings_update) begin
            settings_taken <= 1'b1;
        end
    end

    assign settings_loaded = settings_taken;
    assign errors_clear = settings_update && settings_core[17];
    assign gate_enable = ~settings_core[16];
    assign threshold = ~settings_core[15:0];

    // STATUS TO THE RING
    // BEST crosses inverted for the same reason. After a core reset the core
    // waits 32 of its cycles before it loads, more than four ring cycles at
    // either core period, and after a ring reset the ring captures nothing
    // for four of its cycles.
    handshake_crossing #(
        .WIDTH                     (STATUS_WIDTH),
        .SOURCE_SETTLE_CYCLES      (32),
        .DESTINATION_SETTLE_CYCLES (4)
    ) u_status_crossing (
        .test_enable         (test_enable),
        .source_clock        (core_clk),
        .source_reset_n      (core_rst_n),
        .source_data         (status_core),
        .source_load         (status_load),
        .destination_clock   (ring_clk),
        .destination_reset_n (ring_rst_n),
        .destination_data    (status_ring),
        .destination_update  (status_update)
    );

    assign status_core = {~best_word, model_errors, feat_errors, engine_state, model_seek, feat_seek, settings_taken};
    assign ring_best_word = ~status_ring[34:21];
    assign {ring_model_errors, ring_feat_errors, ring_engine_state, ring_model_seek, ring_feat_seek, ring_settings_loaded} = status_ring[20:0];

endmodule
