set flow_dir [file dirname [info script]]

# KEEP-OUT
source [file join $flow_dir keepout.tcl]

# SPINE
source [file join $flow_dir spine.tcl]

# SCAN FLOPS
# Swapped ahead of the power grid and placement, so that both see the scan
# flops at their own size.
source [file join $flow_dir scan_swap.tcl]
