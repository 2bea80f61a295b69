// Feature port framing, the two feature banks and the dimension broadcast.
module feature_buffer (
    input  wire        clock,
    input  wire        engine_clock,
    input  wire        reset_n,
    input  wire        test_enable,
    input  wire        settings_loaded,
    input  wire        errors_clear,

    input  wire        feat_valid,
    output wire        feat_ready,
    input  wire [63:0] feat_data,
    input  wire        feat_first,
    input  wire        feat_last,

    input  wire        results_done,
    output wire        utterance_done,
    output reg  [6:0]  utterance_last_frame,
    output wire        capturing,
    output reg         seek,
    output reg  [7:0]  errors,

    input  wire        feature_read,
    input  wire [6:0]  feature_frame,
    input  wire [4:0]  feature_dimension,
    output reg  [15:0] broadcast
);

    // FRAMING AT THE PIN
    reg       closed;
    reg       dropping;
    reg [2:0] beat;
    reg [7:0] frame;

    wire take = feat_valid & feat_ready;
    wire accept = take & (~seek | feat_first);
    wire overflow = frame[7];
    wire misplaced_last = feat_last & (beat != 3'd7);
    wire drop = accept & ~dropping & (overflow | misplaced_last);
    wire complete = accept & feat_last & ~dropping & ~overflow & ~misplaced_last;
    wire write = accept & ~dropping & ~overflow;
    wire closed_next = complete | (closed & ~results_done);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            seek <= 1'b1;
            closed <= 1'b0;
            dropping <= 1'b0;
            beat <= 3'd0;
            frame <= 8'd0;
        end else begin
            closed <= closed_next;
            if (accept) begin
                seek <= 1'b0;
                if (feat_last) begin
                    dropping <= 1'b0;
                    beat <= 3'd0;
                    frame <= 8'd0;
                end else begin
                    dropping <= dropping | overflow;
                    beat <= beat + 3'd1;
                    if (beat == 3'd7)
                        frame <= frame + 8'd1;
                end
            end
        end
    end

    always @(posedge clock) begin
        if (complete)
            utterance_last_frame <= frame[6:0];
    end

    assign capturing = dropping | (beat != 3'd0) | (frame != 8'd0);

    // ERROR COUNT
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            errors <= 8'd0;
        else if (errors_clear)
            errors <= {7'd0, drop};
        else if (drop && errors != 8'hFF)
            errors <= errors + 8'd1;
    end

    // INPUT REGISTER
    wire        stored_valid;
    wire [75:0] stored;

    skid_buffer #(
        .WIDTH(76)
    ) u_port (
        .clock(clock),
        .reset_n(reset_n),
        .test_enable(test_enable),
        .accept_next(settings_loaded & ~closed_next),
        .in_valid(feat_valid),
        .in_ready(feat_ready),
        .in_data({complete, write, frame[6:0], beat, feat_data}),
        .out_valid(stored_valid),
        .out_data(stored)
    );

    wire        stored_complete = stored[75];
    wire        stored_write = stored_valid & stored[74];
    wire        stored_bank = stored[73];
    wire [8:0]  stored_address = stored[72:64];
    wire [63:0] stored_data = stored[63:0];

    assign utterance_done = stored_valid & stored_complete;

    // READ REQUEST
    reg       read_request;
    reg       read_bank;
    reg [8:0] read_address;
    reg [2:0] select_valid;
    reg [2:0] select_bank;
    reg [5:0] select_field;

    always @(posedge engine_clock or negedge reset_n) begin
        if (!reset_n) begin
            read_request <= 1'b0;
            select_valid <= 3'd0;
        end else begin
            read_request <= feature_read & (feature_dimension[1:0] == 2'd0);
            select_valid <= {select_valid[1:0], feature_read};
        end
    end

    always @(posedge engine_clock) begin
        read_bank <= feature_frame[6];
        read_address <= {feature_frame[5:0], feature_dimension[4:2]};
        select_bank <= {select_bank[1:0], feature_frame[6]};
        select_field <= {select_field[3:0], feature_dimension[1:0]};
    end

    // BANKS
    // Writes and reads never meet, because the port is closed while the engine reads.
    wire [63:0] bank0_data;
    wire [63:0] bank1_data;
    wire [8:0]  bank_address = read_request ? read_address : stored_address;

    feature_memory u_bank0 (
        .clock(clock),
        .reset_n(reset_n),
        .test_enable(test_enable),
        .write_enable(stored_write & ~stored_bank),
        .read_enable(read_request & ~read_bank),
        .address(bank_address),
        .write_data(stored_data),
        .read_data(bank0_data)
    );

    feature_memory u_bank1 (
        .clock(clock),
        .reset_n(reset_n),
        .test_enable(test_enable),
        .write_enable(stored_write & stored_bank),
        .read_enable(read_request & read_bank),
        .address(bank_address),
        .write_data(stored_data),
        .read_data(bank1_data)
    );

    // BROADCAST
    wire [63:0] selected_word = select_bank[2] ? bank1_data : bank0_data;

    always @(posedge engine_clock) begin
        if (select_valid[2])
            broadcast <= selected_word[16*select_field[5:4] +: 16];
    end

endmodule
