// Draytonite-ASR, a continuous-HMM word recognition engine.
module draytonite #(
    parameter LANES = 6
) (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]  scan_out,

    input  wire        feat_valid,
    output wire        feat_ready,
    input  wire [63:0] feat_data,
    input  wire        feat_first,
    input  wire        feat_last,

    input  wire        model_tvalid,
    output wire        model_tready,
    input  wire [31:0] model_tdata,
    input  wire        model_tuser,
    input  wire        model_tlast,

    output wire        result_valid,
    input  wire        result_ready,
    output wire [47:0] result_data,

    input  wire        ring_in_valid,
    input  wire [15:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [15:0] ring_out_data
);

    localparam PASSES = (16 + LANES - 1) / LANES;
    localparam PASS_BITS = (PASSES > 2) ? 2 : 1;
    localparam PAIRS = LANES / 2;

    // The chains are stitched after synthesis.
    assign scan_out = 8'd0;

    // CLOCKS AND RESETS
    wire core_reset_n;
    wire ring_clock;
    wire ring_reset_n;

    reset_synchronizer u_core_reset (
        .clock(core_clk),
        .reset_in_n(core_rst_n),
        .test_mode(test_mode),
        .reset_out_n(core_reset_n)
    );

    clock_mux u_ring_clock_mux (
        .clock_function(ring_clk),
        .clock_test(core_clk),
        .test_mode(test_mode),
        .clock_out(ring_clock)
    );

    reset_synchronizer u_ring_reset (
        .clock(ring_clock),
        .reset_in_n(ring_rst_n),
        .test_mode(test_mode),
        .reset_out_n(ring_reset_n)
    );

    // REGISTER RING
    wire        settings_loaded;
    wire        gate_enable;
    wire [15:0] threshold;
    wire        errors_clear;
    wire [1:0]  engine_state;
    wire        feat_seek;
    wire        model_seek;
    wire [7:0]  feat_errors;
    wire [7:0]  model_errors;
    wire [13:0] best_word;

    register_ring #(
        .LANES(LANES)
    ) u_ring (
        .ring_clk(ring_clock),
        .ring_rst_n(ring_reset_n),
        .core_clk(core_clk),
        .core_rst_n(core_reset_n),
        .test_enable(scan_en),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .settings_loaded(settings_loaded),
        .gate_enable(gate_enable),
        .threshold(threshold),
        .errors_clear(errors_clear),
        .engine_state(engine_state),
        .feat_seek(feat_seek),
        .model_seek(model_seek),
        .feat_errors(feat_errors),
        .model_errors(model_errors),
        .best_word(best_word)
    );

    // ENGINE CLOCK
    wire engine_enable;
    wire engine_clock;

    clock_gate u_engine_gate (
        .clock(core_clk),
        .enable(engine_enable),
        .test_enable(scan_en),
        .gated_clock(engine_clock)
    );

    // FEATURE BUFFER
    wire        results_done;
    wire        utterance_done;
    wire [6:0]  utterance_last_frame;
    wire        capturing;
    wire        feature_read;
    wire [6:0]  feature_frame;
    wire [4:0]  feature_dimension;
    wire [15:0] broadcast;

    feature_buffer u_features (
        .clock(core_clk),
        .engine_clock(engine_clock),
        .reset_n(core_reset_n),
        .test_enable(scan_en),
        .settings_loaded(settings_loaded),
        .errors_clear(errors_clear),
        .feat_valid(feat_valid),
        .feat_ready(feat_ready),
        .feat_data(feat_data),
        .feat_first(feat_first),
        .feat_last(feat_last),
        .results_done(results_done),
        .utterance_done(utterance_done),
        .utterance_last_frame(utterance_last_frame),
        .capturing(capturing),
        .seek(feat_seek),
        .errors(feat_errors),
        .feature_read(feature_read),
        .feature_frame(feature_frame),
        .feature_dimension(feature_dimension),
        .broadcast(broadcast)
    );

    // MODEL LOADER
    wire                head_release;
    wire                head_ready;
    wire [13:0]         head_word;
    wire [4:0]          head_states;
    wire                head_last;
    wire                head_end;
    wire                head_slot;
    wire [LANES-1:0]    write_enable;
    wire [PAIRS*8-1:0]  write_address;
    wire [PAIRS*32-1:0] write_data;

    model_loader #(
        .LANES(LANES)
    ) u_loader (
        .clock(core_clk),
        .reset_n(core_reset_n),
        .test_enable(scan_en),
        .errors_clear(errors_clear),
        .model_tvalid(model_tvalid),
        .model_tready(model_tready),
        .model_tdata(model_tdata),
        .model_tuser(model_tuser),
        .model_tlast(model_tlast),
        .seek(model_seek),
        .errors(model_errors),
        .head_release(head_release),
        .head_ready(head_ready),
        .head_word(head_word),
        .head_states(head_states),
        .head_last(head_last),
        .head_end(head_end),
        .head_slot(head_slot),
        .write_enable(write_enable),
        .write_address(write_address),
        .write_data(write_data)
    );

    // ENGINE CONTROL
    wire                 gating_on;
    wire [15:0]          score_threshold;
    wire [LANES-1:0]     request_valid;
    wire [7:0]           request_address;
    wire [PASS_BITS-1:0] request_pass;
    wire                 request_first;
    wire                 request_weight;
    wire                 request_transition;
    wire [13:0]          word;
    wire [3:0]           last_state;
    wire                 pass_done;
    wire [PASS_BITS-1:0] pass_index;
    wire                 frame_done;
    wire                 first_frame;
    wire                 last_frame;
    wire                 score_valid;
    wire                 sorter_clear;
    wire                 results_start;

    engine_control #(
        .LANES(LANES)
    ) u_control (
        .clock(core_clk),
        .reset_n(core_reset_n),
        .test_enable(scan_en),
        .gate_enable(gate_enable),
        .threshold(threshold),
        .gating_on(gating_on),
        .score_threshold(score_threshold),
        .engine_enable(engine_enable),
        .engine_state(engine_state),
        .utterance_done(utterance_done),
        .utterance_last_frame(utterance_last_frame),
        .capturing(capturing),
        .feature_read(feature_read),
        .feature_frame(feature_frame),
        .feature_dimension(feature_dimension),
        .head_ready(head_ready),
        .head_word(head_word),
        .head_states(head_states),
        .head_last(head_last),
        .head_end(head_end),
        .head_slot(head_slot),
        .head_release(head_release),
        .request_valid(request_valid),
        .request_address(request_address),
        .request_pass(request_pass),
        .request_first(request_first),
        .request_weight(request_weight),
        .request_transition(request_transition),
        .word(word),
        .last_state(last_state),
        .pass_done(pass_done),
        .pass_index(pass_index),
        .frame_done(frame_done),
        .first_frame(first_frame),
        .last_frame(last_frame),
        .score_valid(score_valid),
        .sorter_clear(sorter_clear),
        .results_start(results_start),
        .results_done(results_done)
    );

    // LANES
    wire [LANES-1:0]           transition_valid;
    wire [LANES*PASS_BITS-1:0] transition_pass;
    wire [LANES*32-1:0]        transition_data;
    wire [LANES*24-1:0]        state_costs;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire        lane_clock_enable;
            wire        lane_clock;
            wire        read_enable;
            wire [7:0]  read_address;
            wire [31:0] read_data;

            clock_gate u_gate (
                .clock(core_clk),
                .enable(lane_clock_enable),
                .test_enable(scan_en),
                .gated_clock(lane_clock)
            );

            model_memory u_model_mem (
                .read_clock(lane_clock),
                .write_clock(core_clk),
                .reset_n(core_reset_n),
                .read_enable(read_enable),
                .read_address(read_address),
                .read_data(read_data),
                .write_enable(write_enable[lane]),
                .write_address(write_address[8*(lane/2) +: 8]),
                .write_data(write_data[32*(lane/2) +: 32])
            );

            gaussian_lane #(
                .LANES(LANES)
            ) u_lane (
                .clock(lane_clock),
                .reset_n(core_reset_n),
                .gating_on(gating_on),
                .request_valid(request_valid[lane]),
                .request_address(request_address),
                .request_pass(request_pass),
                .request_first(request_first),
                .request_weight(request_weight),
                .request_transition(request_transition),
                .read_enable(read_enable),
                .read_address(read_address),
                .read_data(read_data),
                .feature(broadcast),
                .clock_enable(lane_clock_enable),
                .transition_valid(transition_valid[lane]),
                .transition_pass(transition_pass[PASS_BITS*lane +: PASS_BITS]),
                .state_cost(state_costs[24*lane +: 24])
            );

            assign transition_data[32*lane +: 32] = read_data;
        end
    endgenerate

    // VITERBI UNIT AND SORTER
    wire [31:0]  score;
    wire [127:0] sorted_scores;
    wire [55:0]  sorted_words;

    viterbi #(
        .LANES(LANES)
    ) u_viterbi (
        .clock(engine_clock),
        .reset_n(core_reset_n),
        .test_enable(scan_en),
        .last_state(last_state),
        .transition_valid(transition_valid),
        .transition_pass(transition_pass),
        .transition_data(transition_data),
        .state_costs(state_costs),
        .pass_done(pass_done),
        .pass_index(pass_index),
        .frame_done(frame_done),
        .first_frame(first_frame),
        .last_frame(last_frame),
        .score(score),
        .score_valid(score_valid)
    );

    word_sorter u_sorter (
        .clock(engine_clock),
        .test_enable(scan_en),
        .clear(sorter_clear),
        .insert(score_valid),
        .score(score),
        .word(word),
        .threshold(score_threshold),
        .scores(sorted_scores),
        .words(sorted_words)
    );

    // RESULTS
    result_port u_results (
        .clock(core_clk),
        .reset_n(core_reset_n),
        .test_enable(scan_en),
        .start(results_start),
        .scores(sorted_scores),
        .words(sorted_words),
        .result_valid(result_valid),
        .result_ready(result_ready),
        .result_data(result_data),
        .done(results_done),
        .best_word(best_word)
    );

endmodule
