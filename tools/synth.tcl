# ARGUMENTS
set settings [dict create -lanes 8 -out build/synth/8 -threads 8 -files rtl/files.f -sdc constraints/draytonite.sdc]
foreach {option value} $argv {
    if {![dict exists $settings $option]} {
        error "synth.tcl: unknown option $option (known: [dict keys $settings])"
    }
    dict set settings $option $value
}
set lanes [dict get $settings -lanes]
set out [dict get $settings -out]
file mkdir $out

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# Pads, hold-only delay cells, scan flops, latches and tri-states are left to later steps or never used.
# sg13g2_lgcp_1, sighold and dfrbp_2 follow the layout platform's own list.
set dont_use {
    sg13g2_IOPad*
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdf* sg13g2_dlygate*
    sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn* sg13g2_einvn*
    sg13g2_antennanp sg13g2_fill* sg13g2_decap*
}

set_thread_count [dict get $settings -threads]
read_liberty -dont_use $dont_use \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    {*}[lmap macro $macros { string cat $kit/sg13g2_sram/lib/ $macro _slow_1p08V_125C.lib }]

# The library bars the scan clock gate, which the RTL places by hand. No gate is inferred, since
# clock gating stays off.
unset_dont_use sg13g2_slgcp_1

# Without the LEF views the estimate falls back to the library's wire load model, which overstates a large block.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    {*}[lmap macro $macros { string cat $kit/sg13g2_sram/lef/ $macro .lef }]
flow_source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# RULES
# Registers pair by name and polarity with the RTL, so that equivalence and the sign-off RTL check can follow every flop.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
set list [dict get $settings -files]
set sources {}
set channel [open $list r]
foreach line [split [read $channel] \n] {
    set line [string trim [regsub {(//|#).*$} $line {}]]
    if {$line eq ""} continue
    if {![file exists $line]} {
        set line [file join [file dirname $list] $line]
    }
    lappend sources $line
}
close $channel

read_rtl -top draytonite -parameter LANES=$lanes {*}$sources
read_sdc -read_dir /opt/signoff [dict get $settings -sdc]

# CLOCK CELLS
# Kept even where an enable is constant, so that the clock tree sees every gate of the RTL.
set clock_cells {}
foreach cell [get_cells -hierarchical -quiet *.u_cell] {
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        lappend clock_cells $cell
    }
}
puts "clock gate cells kept: [llength $clock_cells]"
if {[llength $clock_cells]} {
    set_dont_touch $clock_cells
}

# REVISION CELLS
# The tie cells of the ID revision field stay as cells with their own nets, so
# that a metal change can swap them and the read logic still decodes every bit.
set revision_cells [get_cells -hierarchical -quiet *.u_revision.u_bit*]
puts "revision cells kept: [llength $revision_cells]"
if {[llength $revision_cells] != 4} {
    error "synth.tcl: expected 4 revision tie cells, found [llength $revision_cells]"
}
set_dont_touch $revision_cells

# SYNTHESIS
synthesize -stages $out/stages

# NETLIST
write_netlist -flat $out/synth.v
write_register_record -flat $out/registers.tsv

# REPORTS
report_results > $out/results.rpt
report_checks -path_count 20 > $out/timing.rpt
report_check_types -violators > $out/design_rules.rpt
report_cell_usage -flat > $out/cell_usage.rpt

# CELL COUNTS
set count [dict create logic 0 tie 0 buffer 0 macro 0 flop 0]
set area [dict create logic 0.0 tie 0.0 buffer 0.0 macro 0.0 flop 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set size [get_property $cell area]
    if {[get_property $cell is_macro]} {
        set kind macro
    } elseif {[string match sg13g2_tie* $master]} {
        set kind tie
    } elseif {[string match sg13g2_buf_* $master]} {
        set kind buffer
    } else {
        set kind logic
    }
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + $size}]
    if {[string match sg13g2_dfrbp* $master]} {
        dict incr count flop
        dict set area flop [expr {[dict get $area flop] + $size}]
    }
}
set standard_area [expr {[dict get $area logic] + [dict get $area tie] + [dict get $area buffer]}]

set report [open $out/cells.rpt w]
puts $report [format "%-24s %10s %14s" kind cells area_um2]
foreach kind {logic tie buffer macro} {
    puts $report [format "%-24s %10d %14.1f" $kind [dict get $count $kind] [dict get $area $kind]]
}
puts $report [format "%-24s %10d %14.1f" flops_within_logic [dict get $count flop] [dict get $area flop]]
puts $report [format "%-24s %10d %14.1f" standard_cells \
    [expr {[dict get $count logic] + [dict get $count tie] + [dict get $count buffer]}] $standard_area]
close $report
