// Clock multiplexer that hands the test clock to a domain in scan modes.
module clock_mux (
    input  wire clock_function,
    input  wire clock_test,
    input  wire test_mode,
    output wire clock_out
);

    // One kit cell, so that the constraints can name its pins and the
    // synthesis cannot merge the select into other logic.
    sg13g2_mux2_2 u_mux (
        .A0 (clock_function),
        .A1 (clock_test),
        .S  (test_mode),
        .X  (clock_out)
    );

endmodule
