// One Gaussian lane, giving the output cost of one state for each pass of 32 dimensions.
module gaussian_lane #(
    parameter LANES = 8,
    parameter PASSES = (16 + LANES - 1) / LANES,
    parameter PASS_BITS = (PASSES > 2) ? 2 : 1
) (
    input  wire                 clock,
    input  wire                 reset_n,
    input  wire                 gating_on,

    input  wire                 request_valid,
    input  wire [7:0]           request_address,
    input  wire [PASS_BITS-1:0] request_pass,
    input  wire                 request_first,
    input  wire                 request_weight,
    input  wire                 request_transition,

    output wire                 read_enable,
    output wire [7:0]           read_address,
    input  wire [31:0]          read_data,
    input  wire [15:0]          feature,

    output wire                 clock_enable,
    output wire                 transition_valid,
    output wire [PASS_BITS-1:0] transition_pass,
    output wire [23:0]          state_cost
);

    localparam TAG_BITS = PASS_BITS + 3;

    // READ REQUEST
    reg                issue_valid;
    reg [TAG_BITS-1:0] issue_tag;
    reg [7:0]          issue_address;
    reg                access_valid;
    reg [TAG_BITS-1:0] access_tag;
    reg                fetch_valid;
    reg [TAG_BITS-1:0] fetch_tag;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            issue_valid <= 1'b0;
            issue_tag <= {TAG_BITS{1'b0}};
            access_valid <= 1'b0;
            access_tag <= {TAG_BITS{1'b0}};
            fetch_valid <= 1'b0;
            fetch_tag <= {TAG_BITS{1'b0}};
        end else begin
            issue_valid <= request_valid;
            issue_tag <= {request_first, request_weight, request_transition, request_pass};
            access_valid <= issue_valid;
            access_tag <= issue_tag;
            fetch_valid <= access_valid;
            fetch_tag <= access_tag;
        end
    end

    always @(posedge clock) begin
        issue_address <= request_address;
    end

    assign read_enable = issue_valid;
    assign read_address = issue_address;

    wire                 fetch_first = fetch_tag[PASS_BITS+2];
    wire                 fetch_weight = fetch_tag[PASS_BITS+1];
    wire                 fetch_transition = fetch_tag[PASS_BITS];
    wire [PASS_BITS-1:0] fetch_pass = fetch_tag[PASS_BITS-1:0];
    wire                 fetch_score = fetch_valid & ~fetch_weight & ~fetch_transition;

    assign transition_valid = fetch_valid & fetch_transition;
    assign transition_pass = fetch_pass;

    // STATE WEIGHTS
    reg [23:0] weights [0:PASSES-1];
    reg [23:0] pass_weight;
    integer    pass;
    integer    choice;

    always @(posedge clock) begin
        for (pass = 0; pass < PASSES; pass = pass + 1) begin
            if (fetch_valid && fetch_weight && fetch_pass == pass[PASS_BITS-1:0])
                weights[pass] <= read_data[23:0];
        end
    end

    // STAGE FLAGS
    reg                 s0_valid;
    reg                 s0_first;
    reg [PASS_BITS-1:0] s0_pass;
    reg                 s1_valid;
    reg                 s1_first;
    reg [PASS_BITS-1:0] s1_pass;
    reg                 s2_valid;
    reg                 s2_first;
    reg [PASS_BITS-1:0] s2_pass;
    reg                 s3_valid;
    reg                 s3_first;
    reg [PASS_BITS-1:0] s3_pass;
    reg                 s4_valid;
    reg                 s4_first;
    reg [PASS_BITS-1:0] s4_pass;
    reg                 s5_valid;
    reg                 s5_first;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            s0_valid <= 1'b0;
            s0_first <= 1'b0;
            s0_pass <= {PASS_BITS{1'b0}};
            s1_valid <= 1'b0;
            s1_first <= 1'b0;
            s1_pass <= {PASS_BITS{1'b0}};
            s2_valid <= 1'b0;
            s2_first <= 1'b0;
            s2_pass <= {PASS_BITS{1'b0}};
            s3_valid <= 1'b0;
            s3_first <= 1'b0;
            s3_pass <= {PASS_BITS{1'b0}};
            s4_valid <= 1'b0;
            s4_first <= 1'b0;
            s4_pass <= {PASS_BITS{1'b0}};
            s5_valid <= 1'b0;
            s5_first <= 1'b0;
        end else begin
            s0_valid <= fetch_score;
            s0_first <= fetch_first;
            s0_pass <= fetch_pass;
            s1_valid <= s0_valid;
            s1_first <= s0_first;
            s1_pass <= s0_pass;
            s2_valid <= s1_valid;
            s2_first <= s1_first;
            s2_pass <= s1_pass;
            s3_valid <= s2_valid;
            s3_first <= s2_first;
            s3_pass <= s2_pass;
            s4_valid <= s3_valid;
            s4_first <= s3_first;
            s4_pass <= s3_pass;
            s5_valid <= s4_valid;
            s5_first <= s4_first;
        end
    end

    // S0 INPUT REGISTERS
    reg [15:0] s0_feature;
    reg [15:0] s0_mean;
    reg [15:0] s0_inverse_variance;

    always @(posedge clock) begin
        s0_feature <= feature;
        s0_mean <= read_data[31:16];
        s0_inverse_variance <= read_data[15:0];
    end

    // S1 DIFFERENCE AND MAGNITUDE
    wire [16:0] difference = {s0_feature[15], s0_feature} + {s0_mean[15], s0_mean};
    wire [16:0] magnitude = difference[16] ? ~difference + 17'd1 : difference;

    reg [15:0] s1_magnitude;
    reg        s1_saturate;  // only at a difference of -256.0
    reg [15:0] s1_inverse_variance;

    always @(posedge clock) begin
        s1_magnitude <= magnitude[15:0];
        s1_saturate <= magnitude[16];
        s1_inverse_variance <= s0_inverse_variance;
    end

    // S2 SQUARE PARTIAL PRODUCTS
    wire [15:0] square_high = {8'd0, s1_magnitude[15:8]} * {8'd0, s1_magnitude[15:8]};
    wire [15:0] square_cross = {8'd0, s1_magnitude[15:8]} * {8'd0, s1_magnitude[7:0]};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] square_low = {8'd0, s1_magnitude[7:0]} * {8'd0, s1_magnitude[7:0]};
    /* verilator lint_on UNUSEDSIGNAL */

    reg [15:0] s2_square_high;
    reg [15:0] s2_square_cross;
    reg [7:0]  s2_square_low;  // bits 15:8 only, the lower ones fall below the truncation
    reg        s2_saturate;
    reg [15:0] s2_inverse_variance;

    always @(posedge clock) begin
        s2_square_high <= square_high;
        s2_square_cross <= square_cross;
        s2_square_low <= square_low[15:8];
        s2_saturate <= s1_saturate;
        s2_inverse_variance <= s1_inverse_variance;
    end

    // S3 SQUARE SUM AND CLAMP
    wire [23:0] square_sum = {s2_square_high, 8'd0} + {7'd0, s2_square_cross, 1'b0} + {16'd0, s2_square_low};

    reg [23:0] s3_square;
    reg [15:0] s3_inverse_variance;

    always @(posedge clock) begin
        s3_square <= s2_saturate ? 24'hFFFFFF : square_sum;
        s3_inverse_variance <= s2_inverse_variance;
    end

    // S4 SCALE PARTIAL PRODUCTS
    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] scale_low = {8'd0, s3_inverse_variance} * {16'd0, s3_square[7:0]};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [23:0] scale_middle = {8'd0, s3_inverse_variance} * {16'd0, s3_square[15:8]};
    wire [23:0] scale_high = {8'd0, s3_inverse_variance} * {16'd0, s3_square[23:16]};

    reg [15:0] s4_scale_low;  // bits 23:8 only
    reg [23:0] s4_scale_middle;
    reg [23:0] s4_scale_high;

    always @(posedge clock) begin
        s4_scale_low <= scale_low[23:8];
        s4_scale_middle <= scale_middle;
        s4_scale_high <= scale_high;
    end

    // S5 SCALE SUM AND CLAMP
    wire [31:0] scale_sum = {s4_scale_high, 8'd0} + {8'd0, s4_scale_middle} + {16'd0, s4_scale_low};

    reg [23:0] s5_scaled;
    reg [23:0] s5_weight;

    always @(*) begin
        pass_weight = weights[0];
        for (choice = 1; choice < PASSES; choice = choice + 1) begin
            if (s4_pass == choice[PASS_BITS-1:0])
                pass_weight = weights[choice];
        end
    end

    always @(posedge clock) begin
        s5_scaled <= (|scale_sum[31:24]) ? 24'hFFFFFF : scale_sum[23:0];
        s5_weight <= pass_weight;
    end

    // S6 ACCUMULATE
    reg [23:0] accumulator;

    wire [23:0] accumulate_base = s5_first ? s5_weight : accumulator;
    wire [24:0] accumulate_sum = {1'b0, accumulate_base} + {1'b0, s5_scaled};

    always @(posedge clock) begin
        if (s5_valid)
            accumulator <= accumulate_sum[24] ? 24'hFFFFFF : accumulate_sum[23:0];
    end

    assign state_cost = accumulator;

    // CLOCK GATE ENABLE
    // The gate opens for the edge that takes a request and stays open while any
    // stage holds a valid dimension, so it never cuts a pass in flight.
    assign clock_enable = ~gating_on | request_valid | issue_valid | access_valid | fetch_valid
                        | s0_valid | s1_valid | s2_valid | s3_valid | s4_valid | s5_valid;

endmodule
