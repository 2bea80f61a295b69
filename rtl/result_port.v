// Result port, sending the four ranks through its output register, and the best word.
module result_port (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         test_enable,
    input  wire         start,
    input  wire [127:0] scores,
    input  wire [55:0]  words,

    output reg          result_valid,
    input  wire         result_ready,
    output reg  [47:0]  result_data,

    output reg          done,
    output reg  [13:0]  best_word
);

    reg       sending;
    reg [1:0] rank;
    reg       final_beat;

    wire load = sending & (~result_valid | result_ready);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            sending <= 1'b0;
            rank <= 2'd0;
            final_beat <= 1'b0;
            result_valid <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= result_valid & result_ready & final_beat;
            if (start) begin
                sending <= 1'b1;
                rank <= 2'd0;
            end else if (load) begin
                rank <= rank + 2'd1;
                if (rank == 2'd3)
                    sending <= 1'b0;
            end
            if (load) begin
                result_valid <= 1'b1;
                final_beat <= (rank == 2'd3);
            end else if (result_ready) begin
                result_valid <= 1'b0;
            end
        end
    end

    // OUTPUT REGISTER
    wire data_clock;

    clock_gate u_data_gate (
        .clock(clock),
        .enable(start | load | ~reset_n),
        .test_enable(test_enable),
        .gated_clock(data_clock)
    );

    always @(posedge data_clock or negedge reset_n) begin
        if (!reset_n)
            best_word <= 14'h3FFF;
        else if (start)
            best_word <= words[13:0];
    end

    always @(posedge data_clock) begin
        if (load)
            result_data <= {rank, words[14*rank +: 14], scores[32*rank +: 32]};
    end

endmodule
