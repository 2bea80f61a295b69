# A chip top that holds the block, as integration would build it: one kit
# cell in the keep-out as the process monitor, with a net from the north edge
# and one to the east edge on Metal2 and Metal3. The trial passes when the cell
# is placed legally in the keep-out and both nets route without a violation.
set file [open $::env(TRIAL_VARS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set env\((\w+)\) } $line -> name] && $name in {TECH_LEF SC_LEF PLACE_SITE}} {
    eval $line
  }
}
close $file
set work $::env(TRIAL_DIR)
file mkdir $work

# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(TRIAL_LEF)
set master [[ord::get_db] findMaster draytonite]
set block_width [expr {[$master getWidth] / 1000.0}]
set block_height [expr {[$master getHeight] / 1000.0}]

# TOP NETLIST
set netlist [open $work/chip_top.v w]
puts $netlist "module chip_top (monitor_in, monitor_out);"
puts $netlist "  input monitor_in;"
puts $netlist "  output monitor_out;"
puts $netlist "  draytonite u_block ();"
puts $netlist "  sg13g2_buf_1 u_monitor (.A(monitor_in), .X(monitor_out));"
puts $netlist "endmodule"
close $netlist
read_verilog $work/chip_top.v
link_design chip_top

# FLOORPLAN
# A ring of 40 um around the block, rows everywhere
set margin 40.0
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $::env(PLACE_SITE)
make_tracks

set top [ord::get_db_block]
set dbu [$top getDbUnitsPerMicron]
set block [$top findInst u_block]
$block setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$block setPlacementStatus FIRM

# The keep-out, a quarter of the block height on a side at its northeast corner
set side [expr {$block_height / 4.0}]
set keepout [list [expr {$margin + $block_width - $side}] [expr {$margin + $block_height - $side}] \
  [expr {$margin + $block_width}] [expr {$margin + $block_height}]]
lassign $keepout kx0 ky0 kx1 ky1
puts [format "trial: keep-out of the placed block (%.3f, %.3f) to (%.3f, %.3f) um" {*}$keepout]

# PINS
set centre_x [expr {($kx0 + $kx1) / 2.0}]
set centre_y [expr {($ky0 + $ky1) / 2.0}]
place_pin -pin_name monitor_in -layer Metal2 -location [list $centre_x $die_height] -pin_size {0.2 0.72} -force_to_die_boundary
place_pin -pin_name monitor_out -layer Metal3 -location [list $die_width $centre_y] -pin_size {0.72 0.2} -force_to_die_boundary

# MONITOR CELL
# The chip fixes its monitor on a row and site near the keep-out's centre. A
# trial with TRIAL_PLACEMENT = legalize hands the cell to the detailed
# placer instead.
set site [[lindex [$top getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set monitor [$top findInst u_monitor]
set monitor_y [expr {round($centre_y * $dbu) / $row_height * $row_height}]
foreach row [$top getRows] {
  if {[lindex [$row getOrigin] 1] == $monitor_y} {
    $monitor setOrient [$row getOrient]
  }
}
$monitor setLocation [expr {round($centre_x * $dbu) / $site_width * $site_width}] $monitor_y
set faults {}
if {[info exists ::env(TRIAL_PLACEMENT)] && $::env(TRIAL_PLACEMENT) eq "legalize"} {
  $monitor setPlacementStatus PLACED
  if {[catch {detailed_placement} message]} {
    lappend faults "detailed placement failed: $message"
  }
} else {
  $monitor setPlacementStatus FIRM
}
if {[catch {check_placement -verbose} message]} {
  lappend faults "placement check: $message"
}
set box [$monitor getBBox]
set cell [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
  [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
lassign $cell cx0 cy0 cx1 cy1
puts "trial: monitor cell at $cell um"
if {$cx0 < $kx0 || $cy0 < $ky0 || $cx1 > $kx1 || $cy1 > $ky1} {
  lappend faults "the monitor cell left the keep-out"
}

# ROUTING
set_routing_layers -signal Metal2-Metal3
if {[catch {global_route -verbose} message]} {
  lappend faults "global route failed: $message"
} elseif {[catch {detailed_route -output_drc $work/route_drc.rpt -verbose 0} message]} {
  lappend faults "detailed route failed: $message"
} elseif {![file exists $work/route_drc.rpt]} {
  lappend faults "the router wrote no violation report"
} else {
  set report [open $work/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  puts "trial: $violations routing violations"
  if {$violations > 0} {
    lappend faults "$violations routing violations"
  }
}

# ROUTE IN THE KEEP-OUT
foreach name {monitor_in monitor_out} {
  set net [$top findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend faults "net $name has no route"
    continue
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  set length 0
  while {[$iterator next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal2"} {
      continue
    }
    set x0 [expr {max([$shape xMin] / double($dbu), $kx0)}]
    set y0 [expr {max([$shape yMin] / double($dbu), $ky0)}]
    set x1 [expr {min([$shape xMax] / double($dbu), $kx1)}]
    set y1 [expr {min([$shape yMax] / double($dbu), $ky1)}]
    if {$x1 > $x0 && $y1 > $y0} {
      set length [expr {$length + max($x1 - $x0, $y1 - $y0)}]
    }
  }
  puts [format "trial: net %s has %.2f um of Metal2 in the keep-out" $name $length]
  if {$name eq "monitor_in" && $length <= 0} {
    lappend faults "net $name has no Metal2 in the keep-out"
  }
}
write_def $work/chip_top.def

foreach fault $faults {
  puts "FAIL  trial: $fault"
}
if {[llength $faults] > 0} {
  exit 1
}
puts "trial: pass"
