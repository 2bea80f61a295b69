# MODE
# Sign-off names the mode (func or shift). The layout flow names none and gets
# the functional clocks with test_mode and scan_en free, so that repair also
# sees the scan shift paths and the ring branch under core_clk.
set timing_mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
}
if {$timing_mode ni {func shift layout}} {
    error "draytonite8_fast.sdc: unknown mode $timing_mode"
}

# CLOCKS
if {$timing_mode eq "shift"} {
    set core_period 40.0
} else {
    set core_period 6.781
}
set ring_period 40.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
if {$timing_mode ne "shift"} {
    create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.06 [all_clocks]

# TEST CONTROLS
if {$timing_mode eq "func"} {
    # Function: the clock mux gives the ring domain ring_clk and both resets pass their synchronizers.
    set_case_analysis 0 [get_ports test_mode]
    # Function: every scan flop takes its functional input and the clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
}
if {$timing_mode eq "shift"} {
    # Scan shift: the clock mux gives the ring domain core_clk and the reset synchronizers are bypassed.
    set_case_analysis 1 [get_ports test_mode]
    # Scan shift: every scan flop takes its scan input and every clock gate is held open.
    set_case_analysis 1 [get_ports scan_en]
    # Scan shift: the tester holds ring_clk low, since the clock mux no longer passes it.
    set_case_analysis 0 [get_ports ring_clk]
}
if {$timing_mode eq "layout"} {
    # Layout: both modes hold test_mode by case analysis, so no hold check starts at it. Left in,
    # the removal checks from the pin through the reset bypass had hold repair pad the reset tree,
    # and the delay cells took 1.9 ns from the settings gate's enable.
    set_false_path -hold -from [get_ports test_mode]
}

# ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_max_transition 0.7 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]
set_max_fanout 8 [current_design]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT BUDGETS
# In scan shift every port takes a quarter of the period on core_clk, which also clocks the ring then.
set test_budget [expr {$core_period / 4}]
if {$timing_mode eq "shift"} {
    lassign [lrepeat 4 $test_budget] feature_budget model_budget result_budget ring_budget
} else {
    # The chip's wires to these ports do not get shorter with the period, so
    # the grade keeps the derivative's budgets.
    set feature_budget 3.3
    set model_budget 4.1
    set result_budget 3.7
    set ring_budget 18.0
}

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
if {$timing_mode eq "shift"} {
    set ring_outside $core_outside
} else {
    set ring_outside [at_mean_arrival ring_clk]
}

# FEATURE INPUT
set feature_inputs [get_ports {feat_valid feat_first feat_last feat_data[*]}]
set_input_delay {*}$core_outside -max $feature_budget $feature_inputs
set_input_delay {*}$core_outside -min 0.0 $feature_inputs
set_output_delay {*}$core_outside -max $feature_budget [get_ports feat_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports feat_ready]

# MODEL STREAM
set model_inputs [get_ports {model_tvalid model_tuser model_tlast model_tdata[*]}]
set_input_delay {*}$core_outside -max $model_budget $model_inputs
set_input_delay {*}$core_outside -min 0.0 $model_inputs
set_output_delay {*}$core_outside -max $model_budget [get_ports model_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports model_tready]

# RESULT OUTPUT
set result_outputs [get_ports {result_valid result_data[*]}]
set_input_delay {*}$core_outside -max $result_budget [get_ports result_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports result_ready]
set_output_delay {*}$core_outside -max $result_budget $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs

# REGISTER RING
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# TEST PORTS
set_input_delay {*}$core_outside -max $test_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# test_mode selects the ring clock and scan_en opens the clock gates, so either can lead to the
# register that gives the mean arrival. They count from the clock pin to keep the timer free of that loop.
set test_controls [get_ports {test_mode scan_en}]
set_input_delay -clock core_clk -max $test_budget $test_controls
set_input_delay -clock core_clk -min 0.0 $test_controls

# ASYNCHRONOUS RESETS
# core_rst_n asserts asynchronously and is released through its synchronizer, so the pin has no input
# delay and its path to the synchronizer (to every register in scan) is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# No removal check from the pin: in function the synchronizer releases on a clock edge, and in scan
# the tester moves the reset only while the clock is stopped.
set_false_path -hold -from [get_ports core_rst_n]
# ring_rst_n is bounded like core_rst_n, for the same reason.
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n]
# No removal check from the ring reset pin, as for core_rst_n.
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK DOMAIN CROSSINGS
if {$timing_mode ne "shift"} {
    # Settings reach the core by a request and acknowledge handshake with the data held stable, so
    # each path from ring_clk needs only a bound of one core period.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
    # Core status returns to the ring by the same handshake and takes the same bound.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
    # ring_clk and core_clk are asynchronous, so no hold relation exists between them.
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
    # The same holds from core_clk to ring_clk.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
}

# TEST CLOCK ON THE RING
if {$timing_mode eq "layout"} {
    # With test_mode free both clocks reach the ring registers through the clock mux. core_clk clocks
    # them only in scan, where the ring pins carry no traffic, so the ring inputs stay on ring_clk alone.
    set_false_path -from $ring_inputs -to [get_clocks core_clk]
    # The ring outputs are timed on ring_clk alone for the same reason.
    set_false_path -from [get_clocks core_clk] -to $ring_outputs
}
