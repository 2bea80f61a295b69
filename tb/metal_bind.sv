bind clock_gate metal_gate_watch u_metal_watch (
  .clock(clock),
  .enable(enable),
  .gated_clock(gated_clock)
);

bind register_ring metal_copy_checks u_metal_copy (
  .ring_clk(ring_clk),
  .ring_rst_n(ring_rst_n),
  .core_clk(core_clk),
  .core_rst_n(core_rst_n),
  .ring_gate(control[0]),
  .core_gate(gate_enable)
);
