// One lane's model memory, a 256x32 two-port SRAM with its port A read register.
module model_memory (
    input  wire        read_clock,
    input  wire        write_clock,
    input  wire        reset_n,
    input  wire        read_enable,
    input  wire [7:0]  read_address,
    output reg  [31:0] read_data,
    input  wire        write_enable,
    input  wire [7:0]  write_address,
    input  wire [31:0] write_data
);

    wire [31:0] macro_data;
    reg         read_pending;

    // MACRO
    // Port A reads for the lane on its gated clock, port B takes the loader's
    // writes on the free clock.
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK(read_clock),
        .A_MEN(read_enable),
        .A_WEN(1'b0),
        .A_REN(read_enable),
        .A_ADDR(read_address),
        .A_DIN(32'd0),
        .A_DLY(1'b1),
        .A_DOUT(macro_data),
        .A_BM({32{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN(32'd0),
        .A_BIST_BM(32'd0),
        .B_CLK(write_clock),
        .B_MEN(write_enable),
        .B_WEN(write_enable),
        .B_REN(1'b0),
        .B_ADDR(write_address),
        .B_DIN(write_data),
        .B_DLY(1'b1),
        /* verilator lint_off PINCONNECTEMPTY */
        .B_DOUT(),
        /* verilator lint_on PINCONNECTEMPTY */
        .B_BM({32{1'b1}}),
        .B_BIST_CLK(1'b0),
        .B_BIST_EN(1'b0),
        .B_BIST_MEN(1'b0),
        .B_BIST_WEN(1'b0),
        .B_BIST_REN(1'b0),
        .B_BIST_ADDR(8'd0),
        .B_BIST_DIN(32'd0),
        .B_BIST_BM(32'd0)
    );

    // READ REGISTER
    always @(posedge read_clock or negedge reset_n) begin
        if (!reset_n)
            read_pending <= 1'b0;
        else
            read_pending <= read_enable;
    end

    always @(posedge read_clock) begin
        if (read_pending)
            read_data <= macro_data;
    end

endmodule
