// One feature bank, a 512x64 single-port SRAM with its read register.
module feature_memory (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        test_enable,
    input  wire        write_enable,
    input  wire        read_enable,
    input  wire [8:0]  address,
    input  wire [63:0] write_data,
    output reg  [63:0] read_data
);

    wire [63:0] macro_data;
    reg         read_pending;

    // MACRO
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK(clock),
        .A_MEN(write_enable | read_enable),
        .A_WEN(write_enable),
        .A_REN(read_enable),
        .A_ADDR(address),
        .A_DIN(write_data),
        .A_DLY(1'b1),
        .A_DOUT(macro_data),
        .A_BM({64{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(9'd0),
        .A_BIST_DIN(64'd0),
        .A_BIST_BM(64'd0)
    );

    // READ REGISTER
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n)
            read_pending <= 1'b0;
        else
            read_pending <= read_enable;
    end

    wire read_clock;

    clock_gate u_read_gate (
        .clock(clock),
        .enable(read_pending),
        .test_enable(test_enable),
        .gated_clock(read_clock)
    );

    always @(posedge read_clock) begin
        if (read_pending)
            read_data <= macro_data;
    end

endmodule
