source [file join [file dirname [info script]] plan.tcl]

# KEEP-OUT
# The chip's process monitor and ESD clamp sit here: no cells, and no
# routing below Metal5.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu $::plan(dbu)
lassign $::plan(keepout) x0 y0 x1 y1
set box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]

set blockage [odb::dbBlockage_create $block {*}$box]
puts "keep-out: placement blockage over $::plan(keepout)"

set layers {Metal1 Metal2 Metal3 Metal4}
if {[info exists ::plan(keepout_layers)]} {
  set layers $::plan(keepout_layers)
}
foreach name $layers {
  set obstruction [odb::dbObstruction_create $block [$tech findLayer $name] {*}$box]
  puts "keep-out: routing blockage on $name"
}
