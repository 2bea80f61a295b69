# MOUTH BLOCKAGES
# PLACE_MOUTH_BLOCKAGES gives lanes, then the width and height of two boxes
# in um that global placement keeps clear beside each lane's model macro at
# the east mouth of its channel: the corner east of the macro's halo,
# centred on the macro's pin edge, and the mouth beside the halo on the
# channel's side, ending at the halo's east edge. Legalization and repair
# may still use them.
set block [ord::get_db_block]
set dbu $::plan(dbu)
lassign $::env(PLACE_MOUTH_BLOCKAGES) lanes corner mouth
lassign $corner corner_width corner_height
lassign $mouth mouth_width mouth_height
foreach lane $lanes {
  if {$lane < 0 || $lane >= [llength $::plan(model_insts)]} {
    error "blockages: no model macro for lane $lane"
  }
  set inst [$block findInst [lindex $::plan(model_insts) $lane]]
  set macro [$inst getBBox]
  if {abs([$macro xMin] / double($dbu) - $::plan(east_x)) > 0.001} {
    error "blockages: lane $lane's macro is not in the east column"
  }
  set halo_x1 [expr {[$macro xMax] / double($dbu) + $::plan(halo)}]
  # The pin edge faces the channel: the top edge of a macro turned MX, the
  # bottom edge of one in R0.
  set orient [$inst getOrient]
  if {$orient eq "MX"} {
    set edge [expr {[$macro yMax] / double($dbu)}]
    set mouth_y0 [expr {$edge + $::plan(halo)}]
  } elseif {$orient eq "R0"} {
    set edge [expr {[$macro yMin] / double($dbu)}]
    set mouth_y0 [expr {$edge - $::plan(halo) - $mouth_height}]
  } else {
    error "blockages: lane $lane's macro stands $orient, where R0 or MX is planned"
  }
  set boxes [list \
    [list $halo_x1 [expr {$edge - $corner_height / 2.0}] [expr {$halo_x1 + $corner_width}] [expr {$edge + $corner_height / 2.0}]] \
    [list [expr {$halo_x1 - $mouth_width}] $mouth_y0 $halo_x1 [expr {$mouth_y0 + $mouth_height}]]]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
    puts [format "rows: soft blockage x %.2f to %.2f um, y %.2f to %.2f um, beside %s" $x0 $x1 $y0 $y1 [$inst getName]]
  }
}
