// Input register of a valid/ready port, with its ready driven from a flop.
module skid_buffer #(
    parameter WIDTH = 8
) (
    input  wire             clock,
    input  wire             reset_n,
    input  wire             test_enable,
    input  wire             accept_next,  // the port may take a beat in the next cycle
    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,
    output reg              out_valid,
    output reg  [WIDTH-1:0] out_data
);

    wire take = in_valid & in_ready;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            in_ready <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            in_ready <= accept_next;
            out_valid <= take;
        end
    end

    // DATA REGISTER
    wire data_clock;

    clock_gate u_data_gate (
        .clock(clock),
        .enable(take),
        .test_enable(test_enable),
        .gated_clock(data_clock)
    );

    always @(posedge data_clock) begin
        if (take)
            out_data <= in_data;
    end

endmodule
