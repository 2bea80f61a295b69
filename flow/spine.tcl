source [file join [file dirname [info script]] plan.tcl]

# SPINE PASSAGES
# Where model macros stand on both sides of the spine, all north-south
# wiring of the middle of the die passes between them. Soft blockages keep
# the global placer's cells out of these stretches, so that their Metal2
# and Metal4 tracks are left to that wiring.
set block [ord::get_db_block]
set dbu $::plan(dbu)
set spans {west {} east {}}
foreach place [lrange $::plan(places) 2 end] {
  lassign $place name x y orient
  set side [expr {$x < $::plan(spine_center) ? "west" : "east"}]
  dict lappend spans $side [list $y [expr {$y + $::plan(model_height)}]]
}
set x0 [expr {round(($::plan(spine_x0) + $::plan(halo)) * $dbu)}]
set x1 [expr {round(($::plan(spine_x1) - $::plan(halo)) * $dbu)}]
foreach west [dict get $spans west] {
  foreach east [dict get $spans east] {
    set y0 [expr {max([lindex $west 0], [lindex $east 0])}]
    set y1 [expr {min([lindex $west 1], [lindex $east 1])}]
    if {$y1 - $y0 < 1.0} {
      continue
    }
    set blockage [odb::dbBlockage_create $block $x0 [expr {round($y0 * $dbu)}] $x1 [expr {round($y1 * $dbu)}]]
    $blockage setSoft
    puts [format "spine: soft placement blockage from %.2f to %.2f um" $y0 $y1]
  }
}
