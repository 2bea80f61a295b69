// Behavioral models of the kit cells that the RTL instantiates, for simulation of the RTL.
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable_latched;

    always @(*)
        if (!CLK)
            enable_latched = GATE | SCE;

    assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_mux2_2 (
    output wire X,
    input  wire A0,
    input  wire A1,
    input  wire S
);

    assign X = S ? A1 : A0;

endmodule

module sg13g2_tiehi (
    output wire L_HI
);

    assign L_HI = 1'b1;

endmodule

module sg13g2_tielo (
    output wire L_LO
);

    assign L_LO = 1'b0;

endmodule
