set settings {TECH_LEF SC_LEF ADDITIONAL_LEFS}
set file [open $::env(PICTURE_VARS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set env\((\w+)\) } $line -> name] && $name in $settings} {
    eval $line
  }
}
close $file

# LAYOUT
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
# A chip top of the abstract trial holds the block as its abstract
if {[info exists ::env(PICTURE_LEF)]} {
  read_lef $::env(PICTURE_LEF)
}
read_def $::env(PICTURE_DEF)

# VIEW
# placed: cells and macros with the pins and the grid's top straps
# routed: every layer
# congestion: as placed, under the heat map of a global route of the
# open tools with the flow's layer adjustments
set view $::env(PICTURE_VIEW)
if {$view eq "congestion"} {
  set flow_dir [file dirname [info script]]
  source [file join $flow_dir fastroute.tcl]
  source [file join $flow_dir global_route.tcl]
  global_route -allow_congestion
}
set draw {}
if {$view in {placed congestion}} {
  lappend draw {gui::set_display_controls "Layers/*" visible false}
  lappend draw {gui::set_display_controls "Layers/Metal5" visible true}
  lappend draw {gui::set_display_controls "Layers/TopMetal1" visible true}
}
if {$view eq "congestion"} {
  lappend draw {gui::set_display_controls "Heat Maps/Routing Congestion" visible true}
  lappend draw {gui::set_heatmap Routing ShowLegend 1}
  lappend draw {gui::set_heatmap Routing rebuild}
}
lappend draw gui::fit
lappend draw "save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)"
gui::show [join $draw "; "] false
