# PLANNED MARGINS (um)
set ::plan(halo) 20.0               ;# around every macro
set ::plan(margin) 15.0             ;# above the feature macros and between the tiers of the stack
set ::plan(south_margin) 30.0
set ::plan(band) 60.0               ;# read registers and engine control under the feature macros
set ::plan(channel_max) 325.0       ;# between the facing pin edges of a model pair
set ::plan(channel_min) 240.0
set ::plan(spine) 170.0
set ::plan(feature_gap) 70.0        ;# between the feature macros, over the spine
set ::plan(west_column) 120.0       ;# model loader
set ::plan(pin_tracks) 2            ;# pin pitch in routing tracks
set ::plan(feature_master) RM_IHPSG13_1P_512x64_c2_bm_bist
set ::plan(model_master) RM_IHPSG13_2P_256x32_c2_bm_bist

# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::plan(dbu) $dbu
set die [$block getDieArea]
set core [$block getCoreArea]
set ::plan(die) [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
                     [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set ::plan(core) [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                      [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
lassign $::plan(die) die_x0 die_y0 die_x1 die_y1
lassign $::plan(core) core_x0 core_y0 core_x1 core_y1
set height [expr {$die_y1 - $die_y0}]

# KEEP-OUT
# A square at the northeast corner of the outline, a quarter of its height on a side.
set side [expr {$height / 4.0}]
set ::plan(keepout) [list [expr {$die_x1 - $side}] [expr {$die_y1 - $side}] $die_x1 $die_y1]

# Rows end this far short of the square, so that the row ends' NWell, which
# reaches 0.39 um past a cell, keeps the kit's 1.8 um between wells of two
# nets from any well the chip draws in the square.
set ::plan(keepout_clearance) 2.2

# GRIDS
set tech [ord::get_db_tech]
set ::plan(x_pitch) [expr {[[$tech findLayer Metal2] getPitch] / double($dbu)}]
set ::plan(y_pitch) [expr {[[$tech findLayer Metal3] getPitch] / double($dbu)}]
set ::plan(grid) [expr {[$tech getManufacturingGrid] / double($dbu)}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# MACRO SIZES
set db [ord::get_db]
foreach kind {feature model} {
  set master [$db findMaster $::plan(${kind}_master)]
  if {$master eq "NULL"} {
    error "plan: master $::plan(${kind}_master) is not loaded"
  }
  set ::plan(${kind}_width) [expr {[$master getWidth] / double($dbu)}]
  set ::plan(${kind}_height) [expr {[$master getHeight] / double($dbu)}]
}

# MACRO INSTANCES
# Feature banks sort by name (bank0 west of bank1), model macros by the lane
# index in their name.
set ::plan(feature_insts) {}
set model_by_lane {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master_name eq $::plan(feature_master)} {
    lappend ::plan(feature_insts) $name
  } elseif {$master_name eq $::plan(model_master)} {
    if {![regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
      error "plan: no lane index in $name"
    }
    lappend model_by_lane [list $lane $name]
  }
}
set ::plan(feature_insts) [lsort -dictionary $::plan(feature_insts)]
set ::plan(model_insts) {}
foreach entry [lsort -integer -index 0 $model_by_lane] {
  lappend ::plan(model_insts) [lindex $entry 1]
}
set ::plan(lanes) [llength $::plan(model_insts)]
if {[llength $::plan(feature_insts)] != 2} {
  error "plan: expected 2 feature macros, found [llength $::plan(feature_insts)]"
}
if {$::plan(lanes) == 0 || $::plan(lanes) % 2 != 0} {
  error "plan: expected an even number of model macros, found $::plan(lanes)"
}

# COMPACT OUTLINE
if {[info exists ::env(FLOORPLAN_STYLE)] && $::env(FLOORPLAN_STYLE) eq "compact"} {
  source [file join [file dirname [info script]] plan_compact.tcl]
  return
}

# COLUMNS
set model_width $::plan(model_width)
set ::plan(west_x) [snap [expr {$die_x0 + $::plan(west_column)}] $::plan(x_pitch)]
set ::plan(spine_x0) [expr {$::plan(west_x) + $model_width}]
set ::plan(spine_x1) [expr {$::plan(spine_x0) + $::plan(spine)}]
set ::plan(spine_center) [snap [expr {($::plan(spine_x0) + $::plan(spine_x1)) / 2.0}] $::plan(x_pitch)]
set ::plan(east_x) [snap $::plan(spine_x1) $::plan(x_pitch)]
set ::plan(east_column_x0) [expr {$::plan(east_x) + $model_width}]

# FEATURE MACROS
# One margin below the top of the core, pins facing south, the gap centred on the spine.
set feature_y [snap [expr {$core_y1 - $::plan(margin) - $::plan(feature_height)}] $::plan(grid)]
set half_gap [expr {$::plan(feature_gap) / 2.0}]
set ::plan(feature_gap_x0) [expr {$::plan(spine_center) - $half_gap}]
set ::plan(feature_gap_x1) [expr {$::plan(spine_center) + $half_gap}]
set west_feature_x [snap [expr {$::plan(feature_gap_x0) - $::plan(feature_width)}] $::plan(x_pitch)]
if {$west_feature_x > $::plan(feature_gap_x0) - $::plan(feature_width)} {
  set west_feature_x [expr {$west_feature_x - $::plan(x_pitch)}]
}
set east_feature_x [snap $::plan(feature_gap_x1) $::plan(x_pitch)]
if {$east_feature_x < $::plan(feature_gap_x1)} {
  set east_feature_x [expr {$east_feature_x + $::plan(x_pitch)}]
}
set ::plan(places) {}
lappend ::plan(places) [list [lindex $::plan(feature_insts) 0] $west_feature_x $feature_y R0]
lappend ::plan(places) [list [lindex $::plan(feature_insts) 1] $east_feature_x $feature_y R0]

# MODEL MACROS
# Lanes 0 to 3 stand in one tier of two facing pairs below the band, pair 0
# west of the spine and pair 1 east: lane 2p is R0 (pins down) above lane
# 2p+1, MX (pins up). With 8 lanes pairs 2 and 3 form a second tier. With 6
# lanes the macros of lanes 4 and 5 stand along the south edge, MX with pins
# up, west and east of the spine, and their lanes fill the region above.
set model_height $::plan(model_height)
set ::plan(pairs_top) [snap [expr {$feature_y - 2 * $::plan(margin) - $::plan(band)}] $::plan(grid)]
set stack_bottom [expr {$core_y0 + $::plan(south_margin)}]
set lanes $::plan(lanes)
if {$lanes ni {6 8}} {
  error "plan: no arrangement for $lanes lanes"
}

# A second tier of pairs shares the height with the first, one halo apart,
# so that the tiers keep the spacing that any two macros keep.
if {$lanes == 8} {
  set channel [expr {($::plan(pairs_top) - $stack_bottom - $::plan(halo)) / 2.0 - 2 * $model_height}]
} else {
  set channel $::plan(channel_max)
}
if {$channel < $::plan(channel_min)} {
  error [format "plan: the core leaves a channel of %.1f um, under %.0f um" $channel $::plan(channel_min)]
}
set ::plan(channel) [expr {floor(min($channel, $::plan(channel_max)) / $::plan(grid)) * $::plan(grid)}]
set ::plan(pair_height) [expr {2 * $model_height + $::plan(channel)}]
puts [format "plan: channel %.2f um between facing model macros" $::plan(channel)]

proc place_pair {pair x top} {
  set model_height $::plan(model_height)
  set upper_y [snap [expr {$top - $model_height}] $::plan(grid)]
  set lower_y [snap [expr {$upper_y - $::plan(channel) - $model_height}] $::plan(grid)]
  lappend ::plan(places) [list [lindex $::plan(model_insts) [expr {2 * $pair}]] $x $upper_y R0]
  lappend ::plan(places) [list [lindex $::plan(model_insts) [expr {2 * $pair + 1}]] $x $lower_y MX]
  lappend ::plan(channels) [list $pair $x [expr {$lower_y + $model_height}] [expr {$x + $::plan(model_width)}] $upper_y]
  return $lower_y
}

set ::plan(channels) {}
set ::plan(south_regions) {}
set tier_bottom [place_pair 0 $::plan(west_x) $::plan(pairs_top)]
place_pair 1 $::plan(east_x) $::plan(pairs_top)
if {$lanes == 8} {
  set second_top [expr {$tier_bottom - $::plan(halo)}]
  set ::plan(pairs_bottom) [place_pair 2 $::plan(west_x) $second_top]
  place_pair 3 $::plan(east_x) $second_top
} else {
  set south_y [snap $stack_bottom $::plan(grid)]
  set region_y0 [expr {$south_y + $model_height}]
  set index 4
  foreach x [list $::plan(west_x) $::plan(east_x)] {
    lappend ::plan(places) [list [lindex $::plan(model_insts) $index] $x $south_y MX]
    lappend ::plan(south_regions) [list $index $x $region_y0 [expr {$x + $::plan(model_width)}] $tier_bottom]
    incr index
  }
  set region [expr {$tier_bottom - $region_y0}]
  if {$region < $::plan(channel_min)} {
    error [format "plan: the south lanes get a region of %.1f um, under %.0f um" $region $::plan(channel_min)]
  }
  puts [format "plan: south lane regions %.2f um high" $region]
  set ::plan(pairs_bottom) $south_y
}
if {$::plan(pairs_bottom) < $stack_bottom - $::plan(grid)} {
  error "plan: the model macros end at $::plan(pairs_bottom) um, below the south margin"
}
if {$::plan(east_column_x0) + $::plan(halo) > [lindex $::plan(keepout) 0]} {
  error "plan: the east model macros reach the keep-out"
}

# SPARE CLUSTERS
# By the specification's rule of one cluster per 20,000 um2 of placed cells
# and one per 500 um of a region's length, with at least one in the east
# column's strip beside the keep-out. The areas are those of the routed layouts.
if {$lanes == 6} {
  set ::plan(spares) {west 3 spine 3 east 8 strip 1 pairs {6 6} lower {4 7}}
} else {
  set ::plan(spares) {west 4 spine 4 east 14 strip 2 pairs {6 6 5 6}}
}
