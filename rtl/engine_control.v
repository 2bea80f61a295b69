// Word sequencing, the frame, pass and dimension counters, and the engine clock gate enable.
module engine_control #(
    parameter LANES = 8,
    parameter PASSES = (16 + LANES - 1) / LANES,
    parameter PASS_BITS = (PASSES > 2) ? 2 : 1
) (
    input  wire                 clock,
    input  wire                 reset_n,
    input  wire                 test_enable,

    input  wire                 gate_enable,
    input  wire [15:0]          threshold,
    output reg                  gating_on,
    output reg  [15:0]          score_threshold,
    output wire                 engine_enable,
    output wire [1:0]           engine_state,

    input  wire                 utterance_done,
    input  wire [6:0]           utterance_last_frame,
    input  wire                 capturing,
    output wire                 feature_read,
    output wire [6:0]           feature_frame,
    output wire [4:0]           feature_dimension,

    input  wire                 head_ready,
    input  wire [13:0]          head_word,
    input  wire [4:0]           head_states,
    input  wire                 head_last,
    input  wire                 head_end,
    input  wire                 head_slot,
    output reg                  head_release,

    output reg  [LANES-1:0]     request_valid,
    output reg  [7:0]           request_address,
    output reg  [PASS_BITS-1:0] request_pass,
    output reg                  request_first,
    output reg                  request_weight,
    output reg                  request_transition,

    output reg  [13:0]          word,
    output wire [3:0]           last_state,
    output wire                 pass_done,
    output wire [PASS_BITS-1:0] pass_index,
    output wire                 frame_done,
    output wire                 first_frame,
    output wire                 last_frame,
    input  wire                 score_valid,

    output reg                  sorter_clear,
    output reg                  results_start,
    input  wire                 results_done
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] WAIT = 3'd1;
    localparam [2:0] PRELOAD = 3'd2;
    localparam [2:0] SCORE = 3'd3;
    localparam [2:0] DRAIN = 3'd4;
    localparam [2:0] RESULTS = 3'd5;

    localparam integer LAST_PASS = PASSES - 1;
    localparam integer LAST_PRELOAD = 2 * PASSES - 1;
    localparam integer PRELOAD_BASE = 32 * PASSES;

    // A dimension issued in cycle n reaches the accumulators at the edge that
    // ends cycle n+10, so the Viterbi unit takes the costs in cycle n+11.
    localparam [3:0] COST_DELAY = 4'd10;

    // SEQUENCING
    reg [2:0]           phase;
    reg [2:0]           phase_next;
    reg [6:0]           frames_last;
    reg [6:0]           frame;
    reg [PASS_BITS-1:0] pass;
    reg [4:0]           dimension;
    reg [4:0]           states;
    reg                 word_last;
    reg                 slot;

    wire last_dimension = (dimension == 5'd31);
    wire last_pass = (pass == LAST_PASS[PASS_BITS-1:0]);
    wire frame_final = (frame == frames_last);
    wire word_done = (phase == DRAIN) & score_valid;
    wire next_word = (phase == WAIT) | (word_done & ~word_last);
    wire take_word = next_word & head_ready;
    wire scoring_end = (phase == SCORE) & last_dimension & last_pass & frame_final;
    wire start_utterance = (phase == IDLE) & utterance_done;
    wire start_results = (take_word & head_end) | (word_done & word_last);

    always @(*) begin
        phase_next = phase;
        case (phase)
            IDLE: begin
                if (utterance_done)
                    phase_next = WAIT;
            end
            PRELOAD: begin
                if (dimension == LAST_PRELOAD[4:0])
                    phase_next = SCORE;
            end
            SCORE: begin
                if (scoring_end)
                    phase_next = DRAIN;
            end
            RESULTS: begin
                if (results_done)
                    phase_next = IDLE;
            end
            default: begin
                if (start_results)
                    phase_next = RESULTS;
                else if (take_word)
                    phase_next = PRELOAD;
                else if (word_done)
                    phase_next = WAIT;
            end
        endcase
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            phase <= IDLE;
            frame <= 7'd0;
            pass <= {PASS_BITS{1'b0}};
            dimension <= 5'd0;
            head_release <= 1'b0;
            sorter_clear <= 1'b0;
            results_start <= 1'b0;
        end else begin
            phase <= phase_next;
            head_release <= scoring_end | (take_word & head_end);
            sorter_clear <= start_utterance;
            results_start <= start_results;

            if (phase == PRELOAD) begin
                if (dimension == LAST_PRELOAD[4:0]) begin
                    dimension <= 5'd0;
                    pass <= {PASS_BITS{1'b0}};
                    frame <= 7'd0;
                end else begin
                    dimension <= dimension + 5'd1;
                end
            end else if (phase == SCORE) begin
                dimension <= dimension + 5'd1;
                if (last_dimension) begin
                    if (last_pass) begin
                        pass <= {PASS_BITS{1'b0}};
                        frame <= frame + 7'd1;
                    end else begin
                        pass <= pass + 1'b1;
                    end
                end
            end else begin
                dimension <= 5'd0;
            end
        end
    end

    // UTTERANCE SETTINGS
    wire settings_clock;

    clock_gate u_settings_gate (
        .clock(clock),
        .enable(start_utterance | ~reset_n),
        .test_enable(test_enable),
        .gated_clock(settings_clock)
    );

    always @(posedge settings_clock or negedge reset_n) begin
        if (!reset_n) begin
            frames_last <= 7'd0;
            gating_on <= 1'b1;
            score_threshold <= 16'hFFFF;
        end else if (start_utterance) begin
            frames_last <= utterance_last_frame;
            gating_on <= gate_enable;
            score_threshold <= threshold;
        end
    end

    // WORD DESCRIPTOR
    wire word_clock;

    clock_gate u_word_gate (
        .clock(clock),
        .enable(take_word | ~reset_n),
        .test_enable(test_enable),
        .gated_clock(word_clock)
    );

    always @(posedge word_clock or negedge reset_n) begin
        if (!reset_n) begin
            word <= 14'd0;
            states <= 5'd0;
            word_last <= 1'b0;
            slot <= 1'b0;
        end else if (take_word) begin
            word <= head_word;
            states <= head_states;
            word_last <= head_last;
            slot <= head_slot;
        end
    end

    // The completed last beat waits a cycle in the feature port's input
    // register after the framing counters have cleared, so it still counts
    // as capturing until phase leaves IDLE.
    assign engine_state = (phase == IDLE) ? {1'b0, capturing | utterance_done} : (phase == RESULTS) ? 2'd3 : 2'd2;

    // ENGINE CLOCK GATE
    // Open for the sorter clear at the start of an utterance, and from the first
    // preload cycle of a word until the sorter has taken its score.
    reg engine_active;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            engine_active <= 1'b0;
        else
            engine_active <= start_utterance | (phase_next == PRELOAD) | (phase_next == SCORE) | (phase_next == DRAIN);
    end

    assign engine_enable = engine_active | ~gating_on;

    // FEATURE READS
    assign feature_read = (phase == SCORE);
    assign feature_frame = frame;
    assign feature_dimension = dimension;

    // LANE REQUESTS
    // With L lanes, lane l holds state l + kL in pass k. The preload reads entry
    // 32P + i, which is w (even i) or {stay, advance} (odd i) of pass i/2.
    wire                 requesting = (phase == PRELOAD) | (phase == SCORE);
    wire [PASS_BITS-1:0] pass_next = (phase == PRELOAD) ? dimension[PASS_BITS:1] : pass;
    wire [6:0]           pass_offset = {{(7 - PASS_BITS){1'b0}}, pass};
    wire [6:0]           score_offset = (pass_offset << 5) | {2'b00, dimension};
    wire [6:0]           preload_offset = PRELOAD_BASE[6:0] + {2'b00, dimension};
    wire [6:0]           offset = (phase == PRELOAD) ? preload_offset : score_offset;
    wire [7:0]           pass_first_state = {{(8 - PASS_BITS){1'b0}}, pass_next} * LANES[7:0];
    integer              lane;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            request_valid <= {LANES{1'b0}};
            request_pass <= {PASS_BITS{1'b0}};
            request_first <= 1'b0;
            request_weight <= 1'b0;
            request_transition <= 1'b0;
        end else begin
            for (lane = 0; lane < LANES; lane = lane + 1)
                request_valid[lane] <= requesting && (pass_first_state + lane[7:0]) < {3'd0, states};
            request_pass <= pass_next;
            request_first <= (phase == SCORE) & (dimension == 5'd0);
            request_weight <= (phase == PRELOAD) & ~dimension[0];
            request_transition <= (phase == PRELOAD) & dimension[0];
        end
    end

    always @(posedge clock) begin
        request_address <= {slot, offset};
    end

    // COST TIMING
    reg                 event_pending;
    reg [3:0]           event_timer;
    reg [PASS_BITS-1:0] event_pass;
    reg                 event_frame_end;
    reg                 event_first_frame;
    reg                 event_last_frame;

    wire event_due = event_pending & (event_timer == 4'd0);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            event_pending <= 1'b0;
            event_timer <= 4'd0;
            event_pass <= {PASS_BITS{1'b0}};
            event_frame_end <= 1'b0;
            event_first_frame <= 1'b0;
            event_last_frame <= 1'b0;
        end else if (phase == SCORE && last_dimension) begin
            event_pending <= 1'b1;
            event_timer <= COST_DELAY;
            event_pass <= pass;
            event_frame_end <= last_pass;
            event_first_frame <= (frame == 7'd0);
            event_last_frame <= frame_final;
        end else if (event_pending) begin
            event_timer <= event_timer - 4'd1;
            if (event_timer == 4'd0)
                event_pending <= 1'b0;
        end
    end

    assign last_state = states[3:0] - 4'd1;
    assign pass_done = event_due;
    assign pass_index = event_pass;
    assign frame_done = event_due & event_frame_end;
    assign first_frame = event_first_frame;
    assign last_frame = event_last_frame;

endmodule
