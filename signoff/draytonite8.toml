include = ["signoff/draytonite8.limits.toml", "signoff/draytonite8.power.toml"]
# The RTL and bench of the derivative, patched into copies by make derivative-source
design = "build/derivative/design.json"

[files]
synth = "build/synth/8/synth.v"
def = "build/flow/results/ihp-sg13g2/draytonite/lanes8/6_final.def"
gds = "build/flow/results/ihp-sg13g2/draytonite/lanes8/6_final.gds"

# DECKS
# As in the 6-lane revisions, the kit's extra rules are left out above 10,000
# cells, as a release does. They run on their own (draytonite8_extra.toml).
[decks]
extra_rules = false

# MODES
# The derivative is built to the production figures from its first layout.
[[mode]]
name = "func"
sdc = ["eco/production.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/production.sdc"]

# PORTS
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.034]
output_ns = [0.0, 2.034]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# GATED CLOCKS
# Built from the patched copies of the bench at eight lanes, as the main
# bench is. The monitor is bound into the clock gate cells, which the main
# bench may not do, since it also runs on the netlists.
[[extra_bench]]
top = "draytonite_tb"
files = ["build/derivative/source/model/draytonite_model.sv", "build/derivative/source/tb/draytonite_stimulus.sv", "build/derivative/source/tb/gating_monitor.sv", "build/derivative/source/tb/gating_bind.sv", "build/derivative/source/tb/draytonite_tb.sv"]
plusargs = ["+test=workload +gated_clocks", "+test=random +seed=1 +gated_clocks", "+test=random +seed=2 +gated_clocks", "+test=core_reset +gated_clocks", "+test=ring_reset +gated_clocks", "+test=errors +gated_clocks", "+test=short +gated_clocks", "+test=gating +gated_clocks", "+test=lanes +gated_clocks", "+test=ring +gated_clocks", "+test=test_mode +gated_clocks"]

# BANK GATES
# A third build binds the bank gate checks at eight lanes: every bank
# register against a shadow copy on its unit's free clock, and every bank
# clock running while scan_en is high.
[[extra_bench]]
top = "draytonite_tb"
files = ["build/derivative/source/model/draytonite_model.sv", "build/derivative/source/tb/draytonite_stimulus.sv", "build/derivative/source/tb/gating_monitor.sv", "build/derivative/source/tb/bank_gating_checks.sv", "build/derivative/source/tb/bank_gating_bind.sv", "build/derivative/source/tb/draytonite_tb.sv"]
plusargs = ["+test=workload +scan_shift", "+test=random +seed=1 +scan_shift", "+test=random +seed=2 +scan_shift", "+test=core_reset +scan_shift", "+test=ring_reset +scan_shift", "+test=errors +scan_shift", "+test=short +scan_shift", "+test=gating +scan_shift", "+test=lanes +scan_shift", "+test=ring +scan_shift", "+test=test_mode +scan_shift"]
# CROSSINGS
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan shift the reset synchronizers pass the pins straight through and the tester moves them only with the clock stopped"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through a reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_settings_crossing.request", "u_ring.u_settings_crossing.acknowledge", "u_ring.u_status_crossing.request", "u_ring.u_status_crossing.acknowledge"]
reason = "request and acknowledge of the four-phase handshakes between ring_clk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_settings_crossing.held_data", "u_ring.u_status_crossing.held_data"]
reason = "held stable from its load until the acknowledge has fallen again and captured on the synchronized request; after a reset the sending side waits before it loads and the receiving side before it captures, so that a request from before the reset ends first"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops after the floorplan and stitches eight chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_latch_*"]
reason = "lockup latches where a scan chain passes between the ring branch and the core tree"
