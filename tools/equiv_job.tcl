# ARGUMENTS
set settings [dict create -dir {} -netlist {} -reference {} -stages {} -scan 0 -layout 0 \
    -liberty {} -threads 4 -wall 3600]
foreach {option value} $argv {
    if {![dict exists $settings $option]} {
        error "equiv_job.tcl: unknown option $option (known: [dict keys $settings])"
    }
    dict set settings $option $value
}
foreach required {-dir -netlist -reference -liberty} {
    if {[dict get $settings $required] eq ""} {
        error "equiv_job.tcl: $required is required"
    }
}

# FOLDERS
# The checker refuses paths through a symbolic link and inputs in its own folder, so the job lives in the
# resolved folder and its inputs one level below it.
file mkdir [dict get $settings -dir]
set dir [file normalize [dict get $settings -dir]]
set inputs $dir/in
file delete -force $inputs
file mkdir $inputs

foreach suffix {{} .boxes} {
    file copy [dict get $settings -reference]$suffix $inputs/reference.v$suffix
}
if {[dict get $settings -stages] ne ""} {
    file copy [dict get $settings -stages] $inputs/stages
}

# NETLIST
set channel [open [dict get $settings -netlist] r]
set text [read $channel]
close $channel

# Scan outputs exist only in the stitched netlist, so they leave its port list and stay as wires.
if {[dict get $settings -scan]} {
    set head_end [string first ";" $text [string first "module draytonite" $text]]
    set head [string range $text 0 $head_end]
    set body [string range $text [expr {$head_end + 1}] end]
    regsub {,\s*scan_out\M} $head {} head
    regsub {\mscan_out\s*,\s*} $head {} head
    regsub {\moutput(\s+wire)?(\s*\[\d+:\d+\])?\s+scan_out\s*;} $body {wire\2 scan_out;} body
    set text $head$body
}

set channel [open $inputs/netlist.v w]
puts -nonewline $channel $text
close $channel

# JOB
set clocks {core_clk ring_clk}
set lines {}
lappend lines "input_paths:"
lappend lines "  - \['in/reference.v', 'in/reference.v.boxes'\]"
lappend lines "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
lappend lines "verilog_design1_top: 'draytonite'"
lappend lines "verilog_design2_top: 'draytonite'"
lappend lines "liberty_files: \[[join [lmap file [dict get $settings -liberty] { string cat ' [file normalize $file] ' }] {, }]\]"
lappend lines "mode: replace"
lappend lines "golden_x: free"
lappend lines "coarse_cells: true"
lappend lines "clock: \[[join [lmap clock $clocks { string cat ' $clock ' }] {, }]\]"

# Two asynchronous clocks: the pulse guards cannot judge the crossings, which the bench and sign-off cover.
lappend lines "control_rule: off"
if {[dict get $settings -scan]} {
    lappend lines "constants: {scan_en: 0}"
}
if {[dict get $settings -layout]} {
    lappend lines "ignored_cells: \['sg13g2_fill_1', 'sg13g2_fill_2', 'sg13g2_fill_4', 'sg13g2_fill_8', 'sg13g2_decap_4', 'sg13g2_decap_8', 'sg13g2_antennanp'\]"
}
if {[dict get $settings -stages] ne ""} {
    lappend lines "hints: \['in/stages'\]"
}
lappend lines "threads: [dict get $settings -threads]"
lappend lines "budget_wall_s: [dict get $settings -wall]"
lappend lines "report_json: 'report.json'"
lappend lines "log_file: 'check.log'"

set channel [open $dir/job.yaml w]
puts $channel [join $lines \n]
close $channel
puts "equivalence job written to $dir/job.yaml"
