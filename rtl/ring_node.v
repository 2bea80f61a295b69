// Ring node that forwards beats and serves requests addressed to it.
module ring_node #(
    parameter [5:0] NODE = 6'h11
) (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        in_valid,
    input  wire [15:0] in_data,
    output reg         out_valid,
    output reg  [15:0] out_data,
    output wire        write_enable,
    output wire [7:0]  address,
    output wire [15:0] write_data,
    input  wire [15:0] read_data
);

    localparam [1:0] KIND_WRITE_REQUEST = 2'd0;
    localparam [1:0] KIND_READ_REQUEST = 2'd1;
    localparam [1:0] KIND_WRITE_ACK = 2'd2;
    localparam [1:0] KIND_READ_RESPONSE = 2'd3;

    reg        in_packet;        // a header was forwarded last cycle
    reg        addressed_write;
    reg        addressed_read;
    reg  [7:0] header_address;

    wire       header;
    wire       addressed;
    wire       header_write;
    wire       header_read;
    reg        next_valid;
    reg [15:0] next_data;

    // HEADER DECODE
    assign header = in_valid && !in_packet;
    assign addressed = in_data[13:8] == NODE;
    assign header_write = header && addressed && in_data[15:14] == KIND_WRITE_REQUEST;
    assign header_read = header && addressed && in_data[15:14] == KIND_READ_REQUEST;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            in_packet <= 1'b0;
            addressed_write <= 1'b0;
            addressed_read <= 1'b0;
            header_address <= 8'h00;
        end else begin
            in_packet <= header;
            addressed_write <= header_write;
            addressed_read <= header_read;
            if (header) begin
                header_address <= in_data[7:0];
            end
        end
    end

    // REGISTER ACCESS
    // A write takes effect only with its data beat, so a packet cut after
    // the header writes nothing.
    assign write_enable = in_packet && in_valid && addressed_write;
    assign address = header_address;
    assign write_data = in_data;

    // OUTPUT REGISTER
    // A read response is completed with its data beat even when the request
    // lost its data beat.
    always @(*) begin
        next_valid = in_valid;
        next_data = in_data;
        if (header_write) begin
            next_data = {KIND_WRITE_ACK, in_data[13:0]};
        end else if (header_read) begin
            next_data = {KIND_READ_RESPONSE, in_data[13:0]};
        end else if (addressed_read) begin
            next_valid = 1'b1;
            next_data = read_data;
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
            out_data <= 16'h0000;
        end else begin
            out_valid <= next_valid;
            if (next_valid) begin
                out_data <= next_data;
            end
        end
    end

endmodule
