// Model stream framing, the two word slots and the write pipeline into the model memories.
module model_loader #(
    parameter LANES = 8,
    parameter PASSES = (16 + LANES - 1) / LANES,
    parameter PASS_BITS = (PASSES > 2) ? 2 : 1,
    parameter PAIRS = LANES / 2
) (
    input  wire                clock,
    input  wire                reset_n,
    input  wire                test_enable,
    input  wire                errors_clear,

    input  wire                model_tvalid,
    output wire                model_tready,
    input  wire [31:0]         model_tdata,
    input  wire                model_tuser,
    input  wire                model_tlast,

    output reg                 seek,
    output reg  [7:0]          errors,

    input  wire                head_release,
    output wire                head_ready,
    output wire [13:0]         head_word,
    output wire [4:0]          head_states,
    output wire                head_last,
    output wire                head_end,
    output reg                 head_slot,

    output wire [LANES-1:0]    write_enable,
    output wire [PAIRS*8-1:0]  write_address,
    output wire [PAIRS*32-1:0] write_data
);

    localparam integer PRELOAD_BASE = 32 * PASSES;
    localparam integer LAST_LANE = LANES - 1;

    // FRAMING AT THE PIN
    // Every word between the pin and the engine holds a claim on a slot, and a
    // header is taken only while fewer than two claims are held.
    reg       expect_header;
    reg [1:0] claims;

    wire       take = model_tvalid & model_tready;
    wire       header_beat = expect_header & (~seek | model_tuser);
    wire       discard_beat = seek & ~model_tuser;
    wire       expect_header_next = take ? (model_tlast | discard_beat) : expect_header;
    wire       drop_release;
    wire [1:0] claims_next = claims + {1'b0, take & header_beat} - {1'b0, head_release} - {1'b0, drop_release};

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            seek <= 1'b1;
            expect_header <= 1'b1;
            claims <= 2'd0;
        end else begin
            expect_header <= expect_header_next;
            claims <= claims_next;
            if (take && model_tuser)
                seek <= 1'b0;
        end
    end

    // INPUT REGISTER
    wire        beat_valid;
    wire [34:0] beat;

    skid_buffer #(
        .WIDTH(35)
    ) u_port (
        .clock(clock),
        .reset_n(reset_n),
        .test_enable(test_enable),
        .accept_next(~(expect_header_next & claims_next[1])),
        .in_valid(model_tvalid),
        .in_ready(model_tready),
        .in_data({header_beat, discard_beat, model_tlast, model_tdata}),
        .out_valid(beat_valid),
        .out_data(beat)
    );

    wire        beat_header = beat_valid & beat[34];
    wire        beat_body = beat_valid & ~beat[34] & ~beat[33];
    wire        beat_last = beat[32];
    wire [31:0] beat_data = beat[31:0];

    // WORD FRAMING
    reg [13:0]          word;
    reg [4:0]           states;
    reg                 word_last;
    reg                 bad;
    reg                 overrun;
    reg [3:0]           last_state;
    reg [3:0]           state_index;
    reg [5:0]           entry;
    reg [2:0]           lane;
    reg [PASS_BITS-1:0] pass;

    wire [4:0] header_states = beat_data[20:16];
    wire       header_bad = (header_states == 5'd0) | (header_states > 5'd16);
    wire       final_entry = (state_index == last_state) & (entry == 6'd33);
    wire       writing = ~bad & ~overrun;
    wire       beat_write = beat_body & writing;
    wire       finish = (beat_header | beat_body) & beat_last;
    wire       finish_ok = beat_body & beat_last & writing & final_entry;
    wire       finish_last = beat_header ? beat_data[31] : word_last;
    wire       word_staged = finish & (finish_ok | finish_last);
    wire       word_dropped = finish & ~finish_ok;

    assign drop_release = word_dropped & ~finish_last;

    wire framing_clock;

    clock_gate u_framing_gate (
        .clock(clock),
        .enable(beat_header | beat_body | ~reset_n),
        .test_enable(test_enable),
        .gated_clock(framing_clock)
    );

    always @(posedge framing_clock or negedge reset_n) begin
        if (!reset_n) begin
            word <= 14'd0;
            states <= 5'd0;
            word_last <= 1'b0;
            bad <= 1'b0;
            overrun <= 1'b0;
            last_state <= 4'd0;
            state_index <= 4'd0;
            entry <= 6'd0;
            lane <= 3'd0;
            pass <= {PASS_BITS{1'b0}};
        end else if (beat_header) begin
            word <= beat_data[13:0];
            states <= header_states;
            word_last <= beat_data[31];
            bad <= header_bad;
            overrun <= 1'b0;
            last_state <= header_states[3:0] - 4'd1;
            state_index <= 4'd0;
            entry <= 6'd0;
            lane <= 3'd0;
            pass <= {PASS_BITS{1'b0}};
        end else if (beat_body) begin
            if (final_entry && !beat_last)
                overrun <= 1'b1;
            if (entry == 6'd33) begin
                entry <= 6'd0;
                state_index <= state_index + 4'd1;
                if (lane == LAST_LANE[2:0]) begin
                    lane <= 3'd0;
                    pass <= pass + 1'b1;
                end else begin
                    lane <= lane + 3'd1;
                end
            end else begin
                entry <= entry + 6'd1;
            end
        end
    end

    // WRITE ADDRESS
    wire [6:0] pass_offset = {{(7 - PASS_BITS){1'b0}}, pass};
    wire [6:0] score_offset = (pass_offset << 5) | {2'b00, entry[4:0]};
    wire [6:0] preload_offset = PRELOAD_BASE[6:0] + (pass_offset << 1) + {6'd0, entry[0]};
    wire [6:0] offset = entry[5] ? preload_offset : score_offset;

    // ERROR COUNT
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            errors <= 8'd0;
        else if (errors_clear)
            errors <= {7'd0, word_dropped};
        else if (word_dropped && errors != 8'hFF)
            errors <= errors + 8'd1;
    end

    // WRITE PIPELINE
    // The loader register, then one register at the mouth of each lane pair's
    // channel. A staged word becomes ready in the cycle its last entry is written.
    reg [LANES-1:0] staged_lanes;
    reg [7:0]       staged_address;
    reg [31:0]      staged_data;
    reg [1:0]       complete_valid;
    reg [1:0]       complete_slot;
    reg             tail;
    integer         index;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            staged_lanes <= {LANES{1'b0}};
        end else begin
            for (index = 0; index < LANES; index = index + 1)
                staged_lanes[index] <= beat_write && lane == index[2:0];
        end
    end

    wire staged_clock;

    clock_gate u_staged_gate (
        .clock(clock),
        .enable(beat_write),
        .test_enable(test_enable),
        .gated_clock(staged_clock)
    );

    always @(posedge staged_clock) begin
        if (beat_write) begin
            staged_address <= {tail, offset};
            staged_data <= beat_data;
        end
    end

    genvar pair;
    generate
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin : g_pair
            reg [1:0]  mouth_enable;
            reg [7:0]  mouth_address;
            reg [31:0] mouth_data;
            wire       mouth_clock;

            always @(posedge clock or negedge reset_n) begin
                if (!reset_n)
                    mouth_enable <= 2'b00;
                else
                    mouth_enable <= staged_lanes[2*pair +: 2];
            end

            clock_gate u_mouth_gate (
                .clock(clock),
                .enable(|staged_lanes[2*pair +: 2]),
                .test_enable(test_enable),
                .gated_clock(mouth_clock)
            );

            always @(posedge mouth_clock) begin
                if (|staged_lanes[2*pair +: 2]) begin
                    mouth_address <= staged_address;
                    mouth_data <= staged_data;
                end
            end

            assign write_enable[2*pair +: 2] = mouth_enable;
            assign write_address[8*pair +: 8] = mouth_address;
            assign write_data[32*pair +: 32] = mouth_data;
        end
    endgenerate

    // WORD SLOTS
    reg [1:0]  full;
    reg [13:0] slot_word [0:1];
    reg [4:0]  slot_states [0:1];
    reg [1:0]  slot_last;
    reg [1:0]  slot_end;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            full <= 2'b00;
            tail <= 1'b0;
            head_slot <= 1'b0;
            complete_valid <= 2'b00;
            complete_slot <= 2'b00;
        end else begin
            complete_valid <= {complete_valid[0], word_staged};
            complete_slot <= {complete_slot[0], tail};
            if (word_staged)
                tail <= ~tail;
            if (complete_valid[1])
                full[complete_slot[1]] <= 1'b1;
            if (head_release) begin
                full[head_slot] <= 1'b0;
                head_slot <= ~head_slot;
            end
        end
    end

    wire slot_clock;

    clock_gate u_slot_gate (
        .clock(clock),
        .enable(word_staged | ~reset_n),
        .test_enable(test_enable),
        .gated_clock(slot_clock)
    );

    always @(posedge slot_clock or negedge reset_n) begin
        if (!reset_n) begin
            slot_word[0] <= 14'd0;
            slot_word[1] <= 14'd0;
            slot_states[0] <= 5'd0;
            slot_states[1] <= 5'd0;
            slot_last <= 2'b00;
            slot_end <= 2'b00;
        end else if (word_staged) begin
            slot_word[tail] <= word;
            slot_states[tail] <= states;
            slot_last[tail] <= finish_last;
            slot_end[tail] <= ~finish_ok;
        end
    end

    assign head_ready = full[head_slot];
    assign head_word = slot_word[head_slot];
    assign head_states = slot_states[head_slot];
    assign head_last = slot_last[head_slot];
    assign head_end = slot_end[head_slot];

endmodule
