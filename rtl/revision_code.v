// Revision field of the ID register, drawn from tie cells that a metal change can reconnect.
module revision_code (
    output wire [3:0] revision
);

    // One tie cell a bit, kept through synthesis, so that a stepping can swap
    // the drivers of these nets on metal alone. Revision 1.
    sg13g2_tiehi u_bit0 (
        .L_HI (revision[0])
    );

    sg13g2_tielo u_bit1 (
        .L_LO (revision[1])
    );

    sg13g2_tielo u_bit2 (
        .L_LO (revision[2])
    );

    sg13g2_tielo u_bit3 (
        .L_LO (revision[3])
    );

endmodule
