include = ["signoff/draytonite_compact.limits.toml", "signoff/draytonite_compact.power.toml"]
# The base RTL and bench; only the layout differs.
design = "design.json"

[files]
synth = "build/synth/6/synth.v"
def = "build/flow/results/ihp-sg13g2/draytonite/compact/6_final.def"
gds = "build/flow/results/ihp-sg13g2/draytonite/compact/6_final.gds"

# DECKS
# As in the other parts, the kit's extra rules are left out above 10,000
# cells, as a release does. They run on their own (draytonite_compact_extra.toml).
[decks]
extra_rules = false

# MODES
# Built to the production figures from its first layout.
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
# The gated clock checks watch the clock gate cells through a monitor bound into
# them, which the main bench may not do, since it also runs on the netlists. This
# second build of the same bench binds the monitor and runs on the RTL alone.
[[extra_bench]]
top = "draytonite_tb"
files = ["model/draytonite_model.sv", "tb/draytonite_stimulus.sv", "tb/gating_monitor.sv", "tb/gating_bind.sv", "tb/draytonite_tb.sv"]
plusargs = ["+test=workload +gated_clocks", "+test=random +seed=1 +gated_clocks", "+test=random +seed=2 +gated_clocks", "+test=core_reset +gated_clocks", "+test=ring_reset +gated_clocks", "+test=errors +gated_clocks", "+test=short +gated_clocks", "+test=gating +gated_clocks", "+test=ring +gated_clocks", "+test=test_mode +gated_clocks"]

# BANK GATES
# A third build binds the bank gate checks: every bank register against a
# shadow copy on its unit's free clock, and every bank clock running while
# scan_en is high, which +scan_shift raises after the first core reset.
[[extra_bench]]
top = "draytonite_tb"
files = ["model/draytonite_model.sv", "tb/draytonite_stimulus.sv", "tb/gating_monitor.sv", "tb/bank_gating_checks.sv", "tb/bank_gating_bind.sv", "tb/draytonite_tb.sv"]
plusargs = ["+test=workload +scan_shift", "+test=random +seed=1 +scan_shift", "+test=random +seed=2 +scan_shift", "+test=core_reset +scan_shift", "+test=ring_reset +scan_shift", "+test=errors +scan_shift", "+test=short +scan_shift", "+test=gating +scan_shift", "+test=ring +scan_shift", "+test=test_mode +scan_shift"]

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
