source [file join [file dirname [info script]] plan.tcl]

# MACRO PLACEMENT
foreach place $::plan(places) {
  lassign $place name x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# Lock the macros so that the macro placer and the legalizer leave them.
set block [ord::get_db_block]
foreach place $::plan(places) {
  set inst [$block findInst [lindex $place 0]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-44s %4s at %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($::plan(dbu))}] [expr {[$box yMin] / double($::plan(dbu))}]]
}
