# COMPACT PLANNED MARGINS (um)
set ::plan(south_margin) 15.0
set ::plan(north_margin) 15.0
set ::plan(west_margin) 15.0
set ::plan(channel) 340.0            ;# between the facing pin edges of a model pair
set ::plan(keepout_clearance) 1.0    ;# rows end this far from the keep-out

# The square keeps no signal wire of the block, Metal5 included.
set ::plan(keepout_layers) {Metal1 Metal2 Metal3 Metal4 Metal5}

lassign $::plan(die) die_x0 die_y0 die_x1 die_y1
lassign $::plan(core) core_x0 core_y0 core_x1 core_y1
lassign $::plan(keepout) keepout_x0 keepout_y0
set halo $::plan(halo)
set model_width $::plan(model_width)
set model_height $::plan(model_height)
set feature_width $::plan(feature_width)
set feature_height $::plan(feature_height)
set pitch $::plan(x_pitch)
set grid $::plan(grid)

if {$::plan(lanes) != 6} {
  error "plan: the compact outline has an arrangement for 6 lanes only"
}

# COLUMNS
# The east model column ends one halo short of the keep-out, so that the
# macros of lane 5 fit below the north edge beside it. The west column sits
# one margin inside the core, and the spine is what lies between them.
set ::plan(west_x) [expr {ceil(($core_x0 + $::plan(west_margin)) / $pitch) * $pitch}]
set ::plan(east_x) [expr {floor(($keepout_x0 - $halo - $model_width) / $pitch) * $pitch}]
set ::plan(spine_x0) [expr {$::plan(west_x) + $model_width}]
set ::plan(spine_x1) $::plan(east_x)
set ::plan(spine) [expr {$::plan(spine_x1) - $::plan(spine_x0)}]
set ::plan(spine_center) [snap [expr {($::plan(spine_x0) + $::plan(spine_x1)) / 2.0}] $pitch]
set ::plan(east_column_x0) [expr {$::plan(east_x) + $model_width}]
puts [format "plan: spine %.2f um wide, x %.2f to %.2f" $::plan(spine) $::plan(spine_x0) $::plan(spine_x1)]

# FEATURE MACROS
# Along the south edge, pins facing north (MX), the west one in the west
# column and the gap between them over the spine. The north edge west of the
# keep-out is too short for both.
set feature_y [snap [expr {$core_y0 + $::plan(south_margin)}] $grid]
set west_feature_x $::plan(west_x)
set ::plan(feature_gap_x0) [expr {$west_feature_x + $feature_width}]
set east_feature_x [expr {ceil(($::plan(feature_gap_x0) + $::plan(feature_gap)) / $pitch) * $pitch}]
set ::plan(feature_gap_x1) $east_feature_x
set ::plan(feature_top) [expr {$feature_y + $feature_height}]
set ::plan(east_feature_x1) [expr {$east_feature_x + $feature_width}]
if {$::plan(east_feature_x1) + $halo > $core_x1} {
  error "plan: the east feature macro does not fit in the core"
}
set ::plan(places) {}
lappend ::plan(places) [list [lindex $::plan(feature_insts) 0] $west_feature_x $feature_y MX]
lappend ::plan(places) [list [lindex $::plan(feature_insts) 1] $east_feature_x $feature_y MX]

# MODEL MACROS
# Lanes 0 to 3 stand in one tier of two facing pairs above the band, pair 0
# west of the spine and pair 1 east: lane 2p is R0 (pins down) above lane
# 2p+1, MX (pins up). The macros of lanes 4 and 5 stand along the north edge,
# R0 with pins down, and their lanes fill the regions between them and the
# pairs.
set ::plan(pairs_bottom) [snap [expr {$::plan(feature_top) + 2 * $::plan(margin) + $::plan(band)}] $grid]
set lower_y $::plan(pairs_bottom)
set upper_y [snap [expr {$lower_y + $model_height + $::plan(channel)}] $grid]
set ::plan(pairs_top) [expr {$upper_y + $model_height}]
set north_y [snap [expr {$core_y1 - $::plan(north_margin) - $model_height}] $grid]
set ::plan(channels) {}
set ::plan(north_regions) {}
foreach pair {0 1} x [list $::plan(west_x) $::plan(east_x)] {
  lappend ::plan(places) [list [lindex $::plan(model_insts) [expr {2 * $pair}]] $x $upper_y R0]
  lappend ::plan(places) [list [lindex $::plan(model_insts) [expr {2 * $pair + 1}]] $x $lower_y MX]
  lappend ::plan(channels) [list $pair $x [expr {$lower_y + $model_height}] [expr {$x + $model_width}] $upper_y]
}
set index 4
foreach x [list $::plan(west_x) $::plan(east_x)] {
  lappend ::plan(places) [list [lindex $::plan(model_insts) $index] $x $north_y R0]
  lappend ::plan(north_regions) [list $index $x $::plan(pairs_top) [expr {$x + $model_width}] $north_y]
  incr index
}
set region [expr {$north_y - $::plan(pairs_top)}]
puts [format "plan: channel %.2f um, north lane regions %.2f um high" $::plan(channel) $region]
if {$region < 2 * $halo + 100.0} {
  error [format "plan: the north lane regions are %.1f um high" $region]
}
if {$::plan(east_column_x0) + $halo > $keepout_x0 + 0.001} {
  error "plan: the east model macros reach the keep-out"
}

# PIN TARGETS
# Group, centre and the span that the group may take, as in the base, with
# the feature pins in the gap between the north macros, the model pins on
# the west pair's channel, the ring pins east of the east feature macro and
# the clock and test pins in the gap between the feature macros.
lassign [lindex $::plan(channels) 0] - - channel_y0 - channel_y1
set ring_x0 [expr {$::plan(east_feature_x1) + $halo}]
set ::plan(pin_targets) [dict create \
  features [list [expr {($::plan(spine_x0) + $::plan(spine_x1)) / 2.0}] $::plan(spine_x0) $::plan(spine_x1)] \
  model    [list [expr {($channel_y0 + $channel_y1) / 2.0}] $channel_y0 $channel_y1] \
  results  [list [expr {($core_y0 + $keepout_y0) / 2.0}] $core_y0 [expr {$keepout_y0 - $halo}]] \
  ring     [list [expr {($ring_x0 + $core_x1) / 2.0}] $ring_x0 $core_x1] \
  spine    [list [expr {($::plan(feature_gap_x0) + $::plan(feature_gap_x1)) / 2.0}] \
             $::plan(feature_gap_x0) $::plan(feature_gap_x1)]]

# SPARE REGIONS
# Name, box, clusters, lines and the number of the first cluster. The counts
# follow the base's rule (one cluster per 20,000 um2 of cells placed in the
# region, at least one per 500 um of its length).
set west_x1 [expr {$::plan(west_x) + $model_width}]
set east_x1 $::plan(east_column_x0)
set band_y0 [expr {$::plan(feature_top) + $halo}]
set band_y1 [expr {$::plan(pairs_bottom) - $halo}]
set ::plan(spare_regions) [list \
  spine   [list [expr {$::plan(spine_x0) + $halo}] $core_y0 [expr {$::plan(spine_x1) - $halo}] $core_y1] 3 1 1 \
  east    [list [expr {$east_x1 + $halo}] $core_y0 $core_x1 [expr {$keepout_y0 - $halo}]] 10 2 1 \
  band_w  [list $::plan(west_x) $band_y0 $west_x1 $band_y1] 2 1 1 \
  band_e  [list $::plan(east_x) $band_y0 $east_x1 $band_y1] 2 1 1 \
  pair_w  [list $::plan(west_x) [expr {$channel_y0 + $halo}] $west_x1 [expr {$channel_y1 - $halo}]] 8 1 1 \
  pair_e  [list $::plan(east_x) [expr {$channel_y0 + $halo}] $east_x1 [expr {$channel_y1 - $halo}]] 8 1 1 \
  north_w [list $::plan(west_x) [expr {$::plan(pairs_top) + $halo}] $west_x1 [expr {$north_y - $halo}]] 4 1 1 \
  north_e [list $::plan(east_x) [expr {$::plan(pairs_top) + $halo}] $east_x1 [expr {$north_y - $halo}]] 4 1 1]
