set flow_dir [file dirname [info script]]

# SCAN CHAINS
source [file join $flow_dir scan_stitch.tcl]

# PORT BUFFERS
source [file join $flow_dir port_buffers.tcl]

# SPARE CELLS
source [file join $flow_dir spare_cells.tcl]

# PLACEMENT CHECK
source [file join $flow_dir place_check.tcl]
