bind sg13g2_slgcp_1 gating_monitor u_gating_monitor (.gated_clock(GCLK));
