source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu $::plan(dbu)
lassign $::plan(core) core_x0 core_y0 core_x1 core_y1
set halo $::plan(halo)

# CLUSTER
# Kind, master and count, in the two runs of abutted cells that a cluster takes.
set cluster_runs {
  {{flop sg13g2_sdfrbpq_1 1} {mux2 sg13g2_mux2_1 1} {ao21 sg13g2_a21o_1 1} {buf_large sg13g2_buf_8 1}}
  {{buf_large sg13g2_buf_8 1} {buf_small sg13g2_buf_2 1} {inv sg13g2_inv_2 1} {nand2 sg13g2_nand2_1 1}
   {nor2 sg13g2_nor2_1 1} {oa21 sg13g2_o21ai_1 1} {tie_hold sg13g2_tielo 3} {tiehi sg13g2_tiehi 1}
   {tielo sg13g2_tielo 1}}
}
set tie_fanout 8

# REGIONS
# Name, box (um), clusters, the lines that they stand in and the number of
# the first. The counts are the specification's: one cluster per 20,000 um2
# of cells placed in the region and at least one per 500 um of its length.
# The east column's strip beside the keep-out is a region of its own.
if {[info exists ::plan(spare_regions)]} {
  set regions $::plan(spare_regions)
} else {
  set keepout_y0 [lindex $::plan(keepout) 1]
  set feature_y0 [expr {[lindex $::plan(core) 3] - $::plan(margin) - $::plan(feature_height)}]
  set west_x1 [expr {$::plan(west_x) + $::plan(model_width)}]
  set east_x1 [expr {$::plan(east_x) + $::plan(model_width)}]
  set strip_x0 [expr {$east_feature_x + $::plan(feature_width) + $halo}]
  set east_count [dict get $::plan(spares) east]
  set pair_counts [dict get $::plan(spares) pairs]
  set regions [list \
    west    [list $core_x0 $core_y0 [expr {$::plan(west_x) - $halo}] $core_y1] [dict get $::plan(spares) west] 1 1 \
    spine   [list [expr {$::plan(spine_x0) + $halo}] $core_y0 [expr {$::plan(spine_x1) - $halo}] $core_y1] \
      [dict get $::plan(spares) spine] 1 1 \
    east    [list [expr {$::plan(east_column_x0) + $halo}] $core_y0 $core_x1 [expr {$keepout_y0 - $halo}]] $east_count 2 1 \
    east    [list $strip_x0 [expr {$keepout_y0 - $halo}] [lindex $::plan(keepout) 0] $core_y1] \
      [dict get $::plan(spares) strip] 1 [expr {$east_count + 1}] \
  ]
  if {$::plan(lanes) == 6} {
    # Lanes 4 and 5 fill the regions above the south macros, and pairs 0 and 1
    # share one tier.
    lassign [lindex $::plan(south_regions) 0] - - lower_y0 - lower_y1
    lassign [lindex $::plan(channels) 0] - - pair_y0 - pair_y1
    lassign [dict get $::plan(spares) lower] lower_west lower_east
    lassign $pair_counts pair_west pair_east
    lappend regions \
      lower_w [list $::plan(west_x) [expr {$lower_y0 + $halo}] $west_x1 [expr {$lower_y1 - $halo}]] $lower_west 1 1 \
      lower_e [list $::plan(east_x) [expr {$lower_y0 + $halo}] $east_x1 [expr {$lower_y1 - $halo}]] $lower_east 1 1 \
      pair_w  [list $::plan(west_x) [expr {$pair_y0 + $halo}] $west_x1 [expr {$pair_y1 - $halo}]] $pair_west 1 1 \
      pair_e  [list $::plan(east_x) [expr {$pair_y0 + $halo}] $east_x1 [expr {$pair_y1 - $halo}]] $pair_east 1 1
  } else {
    # One region for the channel of each facing pair (pair p holds lanes 2p and 2p+1)
    foreach channel $::plan(channels) {
      lassign $channel pair x0 y0 x1 y1
      lappend regions pair$pair [list $x0 [expr {$y0 + $halo}] $x1 [expr {$y1 - $halo}]] [lindex $pair_counts $pair] 1 1
    }
  }
  lappend regions \
    band_w  [list $::plan(west_x) [expr {$::plan(pairs_top) + $halo}] $west_x1 [expr {$feature_y0 - $halo}]] 2 1 1 \
    band_e  [list $::plan(east_x) [expr {$::plan(pairs_top) + $halo}] $east_x1 [expr {$feature_y0 - $halo}]] 2 1 1
}

# OBSTACLES
# Rows already stop at the macro halos. Fixed cells and every placement
# blockage (the keep-out and the spine's) are kept clear as well.
proc box_um {box} {
  set dbu $::plan(dbu)
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
              [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set ::obstacles {}
foreach blockage [$block getBlockages] {
  lappend ::obstacles [box_um [$blockage getBBox]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend ::obstacles [box_um [$inst getBBox]]
  }
}

set ::rows {}
foreach row [$block getRows] {
  lappend ::rows [list {*}[box_um [$row getBBox]] $row]
}
set ::site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set ::row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

proc run_width {run} {
  set width 0.0
  foreach entry $run {
    lassign $entry kind master count
    set width [expr {$width + $count * [[[ord::get_db] findMaster $master] getWidth] / double($::plan(dbu))}]
  }
  return $width
}

# A row that holds a run of this width at x, inside one row and clear of
# every obstacle, or an empty list.
proc row_at {x y width} {
  foreach entry $::rows {
    lassign $entry x0 y0 x1 y1 row
    if {abs($y0 - $y) > 1e-3 || $x < $x0 - 1e-6 || $x + $width > $x1 + 1e-6} {
      continue
    }
    set box [list $x $y0 [expr {$x + $width}] $y1]
    foreach obstacle $::obstacles {
      if {[overlaps $box $obstacle]} {
        return {}
      }
    }
    return $entry
  }
  return {}
}

# The nearest place to (x, y) inside the region where both runs fit in two
# adjacent rows, searched outward a site column and a row pair at a time.
proc cluster_place {x y region widths} {
  lassign $region rx0 ry0 rx1 ry1
  set width [tcl::mathfunc::max {*}$widths]
  set origin_y [lindex [lindex $::rows 0] 1]
  set base_row [expr {round(($y - $origin_y) / $::row_height)}]
  set base_site [expr {round(($x - $width / 2.0) / $::site_width)}]
  for {set reach 0} {$reach < 400} {incr reach} {
    foreach row_step [list 0 [expr {-$reach}] $reach] {
      foreach site_step [list 0 [expr {-10 * $reach}] [expr {10 * $reach}]] {
        set y0 [expr {$origin_y + ($base_row + $row_step) * $::row_height}]
        set x0 [expr {($base_site + $site_step) * $::site_width}]
        if {$x0 < $rx0 || $x0 + $width > $rx1 || $y0 < $ry0 || $y0 + 2 * $::row_height > $ry1} {
          continue
        }
        set lower [row_at $x0 $y0 [lindex $widths 0]]
        set upper [row_at $x0 [expr {$y0 + $::row_height}] [lindex $widths 1]]
        if {[llength $lower] && [llength $upper]} {
          return [list $x0 $lower $upper]
        }
      }
    }
  }
  return {}
}

# PLACEMENT
set widths [lmap run $cluster_runs { run_width $run }]
set spare_cells {}
set spare_nets {}
foreach {region box clusters lines first} $regions {
  lassign $box x0 y0 x1 y1
  if {$x1 - $x0 >= $y1 - $y0} {
    set along x
  } else {
    set along y
  }
  set per_line [expr {int(ceil($clusters / double($lines)))}]
  for {set index 0} {$index < $clusters} {incr index} {
    set line [expr {$index / $per_line}]
    set step [expr {$index % $per_line}]
    set count [expr {min($per_line, $clusters - $line * $per_line)}]
    set long_position [expr {($step + 0.5) / $count}]
    set short_position [expr {($line + 0.5) / $lines}]
    if {$along eq "x"} {
      set x [expr {$x0 + $long_position * ($x1 - $x0)}]
      set y [expr {$y0 + $short_position * ($y1 - $y0)}]
    } else {
      set x [expr {$x0 + $short_position * ($x1 - $x0)}]
      set y [expr {$y0 + $long_position * ($y1 - $y0)}]
    }
    set place [cluster_place $x $y $box $widths]
    if {![llength $place]} {
      error "spares: no room for cluster [expr {$first + $index}] of $region near ([format %.1f $x], [format %.1f $y])"
    }
    lassign $place cell_x lower upper

    set name spare_${region}_[expr {$first + $index}]
    set inputs {}
    set holds {}
    set numbers [dict create]
    foreach run $cluster_runs row_entry [list $lower $upper] {
      set row [lindex $row_entry 4]
      set cell_y [lindex $row_entry 1]
      set x_next $cell_x
      foreach entry $run {
        lassign $entry kind master_name count
        set master [$db findMaster $master_name]
        for {set n 1} {$n <= $count} {incr n} {
          dict incr numbers $kind
          set inst [odb::dbInst_create $block $master ${name}_${kind}[dict get $numbers $kind]]
          $inst setOrient [$row getOrient]
          $inst setLocation [expr {round($x_next * $dbu)}] [expr {round($cell_y * $dbu)}]
          $inst setPlacementStatus FIRM
          lappend spare_cells [$inst getName]
          lappend ::obstacles [box_um [$inst getBBox]]
          set x_next [expr {$x_next + [$master getWidth] / double($dbu)}]
          if {$kind eq "tie_hold"} {
            lappend holds $inst
          } elseif {$kind ni {tiehi tielo}} {
            foreach iterm [$inst getITerms] {
              if {[$iterm isInputSignal]} {
                lappend inputs $iterm
              }
            }
          }
        }
      }
    }

    # Every input, the flop's clock and reset among them, is held low.
    if {[llength $inputs] > $tie_fanout * [llength $holds]} {
      error "spares: $name has [llength $inputs] inputs for [llength $holds] holding ties"
    }
    set tie 0
    foreach hold $holds {
      incr tie
      set net [odb::dbNet_create $block ${name}_tie$tie]
      [$hold findITerm L_LO] connect $net
      lappend spare_nets [$net getName]
      foreach iterm [lrange $inputs 0 [expr {$tie_fanout - 1}]] {
        $iterm connect $net
      }
      set inputs [lrange $inputs $tie_fanout end]
    }
    puts [format "spares: %s at (%.2f, %.2f)" $name $cell_x [lindex $lower 1]]
  }
}

# SUPPLIES AND PROTECTION
global_connect
set_dont_touch [get_cells $spare_cells]
set_dont_touch [get_nets $spare_nets]

set spare_area 0.0
foreach name $spare_cells {
  set master [[$block findInst $name] getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "spares: %d cells in %d clusters, %.1f um2" [llength $spare_cells] \
  [expr {[llength $spare_cells] / 15}] $spare_area]
