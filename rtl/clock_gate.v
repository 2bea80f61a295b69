// Clock gate with scan enable, built on the library's integrated gating cell.
module clock_gate (
    input  wire clock,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clock
);

    sg13g2_slgcp_1 u_cell (
        .CLK(clock),
        .GATE(enable),
        .SCE(test_enable),
        .GCLK(gated_clock)
    );

endmodule
