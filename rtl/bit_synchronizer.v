// Two-flop synchronizer for one asynchronous level.
module bit_synchronizer #(
    parameter RESET_VALUE = 1'b0
) (
    input  wire clock,
    input  wire reset_n,
    input  wire data_in,
    output wire data_out
);

    reg first_stage;   // may go metastable, read only by second_stage
    reg second_stage;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            first_stage <= RESET_VALUE;
            second_stage <= RESET_VALUE;
        end else begin
            first_stage <= data_in;
            second_stage <= first_stage;
        end
    end

    assign data_out = second_stage;

endmodule
