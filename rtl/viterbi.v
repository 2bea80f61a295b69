// Left-right Viterbi update of up to 16 path costs, and the word's minimum.
module viterbi #(
    parameter LANES = 8,
    parameter PASSES = (16 + LANES - 1) / LANES,
    parameter PASS_BITS = (PASSES > 2) ? 2 : 1
) (
    input  wire                       clock,
    input  wire                       reset_n,
    input  wire                       test_enable,
    input  wire [3:0]                 last_state,

    input  wire [LANES-1:0]           transition_valid,
    input  wire [LANES*PASS_BITS-1:0] transition_pass,
    input  wire [LANES*32-1:0]        transition_data,
    input  wire [LANES*24-1:0]        state_costs,

    input  wire                       pass_done,
    input  wire [PASS_BITS-1:0]       pass_index,
    input  wire                       frame_done,
    input  wire                       first_frame,
    input  wire                       last_frame,

    output reg  [31:0]                score,
    output reg                        score_valid
);

    localparam [31:0] MAX = 32'hFFFFFFFF;

    // PER-STATE REGISTERS
    wire [16*16-1:0] stay_costs;
    wire [16*16-1:0] advance_costs;
    wire [16*24-1:0] output_costs;
    wire [16*32-1:0] path_costs;

    reg        add_valid;
    reg [3:0]  add_state;
    wire [31:0] path_next;

    genvar state;
    generate
        for (state = 0; state < 16; state = state + 1) begin : g_state
            localparam integer LANE = state % LANES;
            localparam integer PASS = state / LANES;
            localparam integer INDEX = state;

            reg [15:0] stay;
            reg [15:0] advance;
            reg [23:0] cost;
            reg [31:0] path;
            wire       state_clock;

            wire transition_load = transition_valid[LANE] && transition_pass[PASS_BITS*LANE +: PASS_BITS] == PASS[PASS_BITS-1:0];
            wire cost_load = pass_done && pass_index == PASS[PASS_BITS-1:0];
            wire path_load = add_valid && add_state == INDEX[3:0];

            clock_gate u_state_gate (
                .clock(clock),
                .enable(transition_load | cost_load | path_load),
                .test_enable(test_enable),
                .gated_clock(state_clock)
            );

            always @(posedge state_clock) begin
                if (transition_load) begin
                    stay <= transition_data[32*LANE+16 +: 16];
                    advance <= transition_data[32*LANE +: 16];
                end
                if (cost_load)
                    cost <= state_costs[24*LANE +: 24];
                if (path_load)
                    path <= path_next;
            end

            assign stay_costs[16*state +: 16] = stay;
            assign advance_costs[16*state +: 16] = advance;
            assign output_costs[24*state +: 24] = cost;
            assign path_costs[32*state +: 32] = path;
        end
    endgenerate

    // UPDATE SEQUENCE
    // States go from N-1 down to 0, so delta(j-1) is still the old value when
    // state j reads it. A head cycle first fetches delta(N-1).
    reg       busy;
    reg       head;
    reg [3:0] current;
    reg       load_frame;
    reg       final_frame;

    wire [3:0] below = current - 4'd1;
    wire [3:0] read_index = head ? current : below;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            busy <= 1'b0;
            head <= 1'b0;
            current <= 4'd0;
            load_frame <= 1'b0;
            final_frame <= 1'b0;
        end else if (frame_done) begin
            busy <= 1'b1;
            head <= 1'b1;
            current <= last_state;
            load_frame <= first_frame;
            final_frame <= last_frame;
        end else if (busy) begin
            head <= 1'b0;
            if (!head) begin
                if (current == 4'd0)
                    busy <= 1'b0;
                else
                    current <= below;
            end
        end
    end

    // FETCH
    reg        fetch_valid;
    reg        fetch_zero;
    reg [3:0]  fetch_state;
    reg [31:0] fetch_own;
    reg [31:0] fetch_neighbor;
    reg [15:0] fetch_stay;
    reg [15:0] fetch_advance;
    reg [23:0] fetch_cost;
    wire       fetch_clock;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            fetch_valid <= 1'b0;
        else
            fetch_valid <= busy & ~head;
    end

    clock_gate u_fetch_gate (
        .clock(clock),
        .enable(busy),
        .test_enable(test_enable),
        .gated_clock(fetch_clock)
    );

    always @(posedge fetch_clock) begin
        if (busy) begin
            fetch_own <= fetch_neighbor;
            fetch_neighbor <= path_costs[32*read_index +: 32];
            fetch_stay <= stay_costs[16*current +: 16];
            fetch_advance <= advance_costs[16*below +: 16];
            fetch_cost <= output_costs[24*current +: 24];
            fetch_zero <= (current == 4'd0);
            fetch_state <= current;
        end
    end

    // ADD
    wire [32:0] stay_sum = {1'b0, fetch_own} + {17'd0, fetch_stay};
    wire [32:0] advance_sum = {1'b0, fetch_neighbor} + {17'd0, fetch_advance};

    reg        add_zero;
    reg [31:0] add_stay;
    reg [31:0] add_advance;
    reg [23:0] add_cost;
    wire       add_clock;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            add_valid <= 1'b0;
        else
            add_valid <= fetch_valid;
    end

    // The add stage loads only with a valid fetch, which is the only time its
    // values are used.
    clock_gate u_add_gate (
        .clock(clock),
        .enable(fetch_valid),
        .test_enable(test_enable),
        .gated_clock(add_clock)
    );

    always @(posedge add_clock) begin
        if (fetch_valid) begin
            add_zero <= fetch_zero;
            add_state <= fetch_state;
            add_stay <= stay_sum[32] ? MAX : stay_sum[31:0];
            add_advance <= (fetch_zero | advance_sum[32]) ? MAX : advance_sum[31:0];
            add_cost <= fetch_cost;
        end
    end

    // COMPARE, SELECT AND WRITE
    // The output cost is added to both candidates before the compare settles,
    // which gives the same result because the saturated sum is monotonic.
    wire [32:0] stay_total = {1'b0, add_stay} + {9'd0, add_cost};
    wire [32:0] advance_total = {1'b0, add_advance} + {9'd0, add_cost};
    wire [31:0] stay_value = stay_total[32] ? MAX : stay_total[31:0];
    wire [31:0] advance_value = advance_total[32] ? MAX : advance_total[31:0];
    wire [31:0] recursion = (add_advance < add_stay) ? advance_value : stay_value;
    wire [31:0] load_value = add_zero ? {8'd0, add_cost} : MAX;

    assign path_next = load_frame ? load_value : recursion;

    // WORD MINIMUM
    reg        latest_valid;
    reg        latest_zero;
    reg [31:0] latest;
    wire       minimum_clock;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            latest_valid <= 1'b0;
            latest_zero <= 1'b0;
            score_valid <= 1'b0;
        end else begin
            latest_valid <= add_valid;
            latest_zero <= add_zero;
            score_valid <= latest_valid & latest_zero & final_frame;
        end
    end

    clock_gate u_minimum_gate (
        .clock(clock),
        .enable(add_valid | latest_valid | frame_done),
        .test_enable(test_enable),
        .gated_clock(minimum_clock)
    );

    always @(posedge minimum_clock) begin
        if (add_valid)
            latest <= path_next;
        if (frame_done && last_frame)
            score <= MAX;
        else if (latest_valid && final_frame && latest < score)
            score <= latest;
    end

endmodule
