# PLANNED MARGINS (um)
set ::plan(halo) 20.0               ;# around every macro
set ::plan(margin) 15.0             ;# above the feature macros and between the tiers of the stack
set ::plan(south_margin) 30.0
set ::plan(band) 60.0               ;# read registers and engine control under the feature macros
set ::plan(channel_max) 300.0       ;# between the facing pin edges of a model pair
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

# CHANNEL
# The two tiers of pairs take what is left between the band and the south
# margin. Spare height beyond the widest channel stays below the lower tier.
set model_height $::plan(model_height)
set ::plan(pairs_top) [snap [expr {$feature_y - 2 * $::plan(margin) - $::plan(band)}] $::plan(grid)]
set stack_bottom [expr {$core_y0 + $::plan(south_margin) + $::plan(margin)}]
set channel [expr {($::plan(pairs_top) - $stack_bottom) / 2.0 - 2 * $model_height}]
if {$channel < $::plan(channel_min)} {
  error [format "plan: the core leaves a channel of %.1f um, under %.0f um" $channel $::plan(channel_min)]
}
set ::plan(channel) [expr {floor(min($channel, $::plan(channel_max)) / $::plan(grid)) * $::plan(grid)}]
puts [format "plan: channel %.2f um between facing model macros" $::plan(channel)]

# MODEL PAIRS
# Pair p holds lanes 2p (R0, pins down) and 2p+1 (MX, pins up). Pairs fill
# the two tiers west of the spine first, then east. With 6 lanes the lower
# east slot stays free for the Viterbi unit, the sorter and the result port.
set ::plan(pair_height) [expr {2 * $model_height + $::plan(channel)}]
set pairs [expr {$::plan(lanes) / 2}]
if {$pairs > 4} {
  error "plan: $pairs model pairs do not fit two tiers on two sides of the spine"
}
set ::plan(channels) {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  if {$pair < 2} {
    set x $::plan(west_x)
    set row $pair
  } else {
    set x $::plan(east_x)
    set row [expr {$pair - 2}]
  }
  set top [expr {$::plan(pairs_top) - $row * $::plan(pair_height)}]
  set upper_y [snap [expr {$top - $model_height}] $::plan(grid)]
  set lower_y [snap [expr {$upper_y - $::plan(channel) - $model_height}] $::plan(grid)]
  lappend ::plan(places) [list [lindex $::plan(model_insts) [expr {2 * $pair}]] $x $upper_y R0]
  lappend ::plan(places) [list [lindex $::plan(model_insts) [expr {2 * $pair + 1}]] $x $lower_y MX]
  lappend ::plan(channels) [list $pair $x [expr {$lower_y + $model_height}] [expr {$x + $model_width}] $upper_y]
}
set ::plan(pairs_bottom) [expr {$::plan(pairs_top) - 2 * $::plan(pair_height)}]
if {$::plan(pairs_bottom) < $stack_bottom - $::plan(grid)} {
  error "plan: the model pairs end at $::plan(pairs_bottom) um, below the south margin"
}
if {$::plan(east_column_x0) + $::plan(halo) > [lindex $::plan(keepout) 0]} {
  error "plan: the east model macros reach the keep-out"
}
