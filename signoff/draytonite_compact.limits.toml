kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[timing]
max_slew_ns = 0.7

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.25]

[[timing.clock]]
name = "ring_clk*"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.25]

[[timing.clock]]
name = "*"
period_ns = 8.138
uncertainty_ns = [0.06, 0.25]

[[timing.port]]
name = "feat_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "model_*"
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[goal]]
figure = "bench_word_cycles"
max = 12368

[[goal]]
figure = "die_area_um2"
max = 2480000

[[goal]]
figure = "power_mw"
max = 47.5
