set faults {}
set utilization_target 50.0
set utilization_band {-2.0 5.0}      ;# ties, port buffers and placement repair add area
set channel_range {240.0 330.0}      ;# between the facing pin edges of a model pair
set macro_spacing 20.0               ;# halo kept between any two macros
set aspect_range {1.498 1.502}       ;# outline width over height
set keepout_clearance 2.2            ;# rows end this far short of the keep-out
set lanes 6
if {[info exists ::env(CHECK_LANES)]} {
  set lanes $::env(CHECK_LANES)
}

# COMPACT OUTLINE
# The 6-lane block at 65% or more, with the feature macros along the south
# edge and the macros of lanes 4 and 5 along the north edge. Its square holds
# no shape of the block but supply straps on Metal5 and above.
set compact [expr {[info exists ::env(CHECK_STYLE)] && $::env(CHECK_STYLE) eq "compact"}]
if {$compact} {
  set utilization_target 65.0
  set utilization_band {0.0 5.0}
  set channel_range {300.0 360.0}
  set keepout_clearance 1.0
}

proc fault {message} {
  global faults
  lappend faults $message
  puts "FAIL  $message"
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Lowest and highest routing level of a wire shape or via
proc levels {shape} {
  if {![$shape isVia]} {
    set level [[$shape getTechLayer] getRoutingLevel]
    return [list $level $level]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    if {[string match *dbSBox* $shape]} {
      set via [$shape getBlockVia]
    } else {
      set via [$shape getVia]
    }
  }
  return [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
}

proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ox1 >= $ix1 && $oy1 >= $iy1}]
}

# SETTINGS AND LAYOUT
# Only the settings in use are taken from the flow's variable file, since
# some of its other lines are not valid Tcl.
set settings {TECH_LEF SC_LEF ADDITIONAL_LEFS MIN_ROUTING_LAYER MAX_ROUTING_LAYER}
set file [open $::env(CHECK_VARS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set env\((\w+)\) } $line -> name] && $name in $settings} {
    eval $line
  }
}
close $file
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set metal5 [[$tech findLayer Metal5] getRoutingLevel]

# OUTLINE
set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
lassign $aspect_range low high
if {$aspect < $low || $aspect > $high} {
  fault [format "outline ratio %.4f, not 3:2" $aspect]
} else {
  puts [format "outline %.2f x %.2f um, ratio %.4f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect]
}

# KEEP-OUT
set side [expr {($die_y1 - $die_y0) / 4.0}]
# Snapped to database units, as the blockages are
set keepout {}
foreach value [list [expr {$die_x1 - $side}] [expr {$die_y1 - $side}] $die_x1 $die_y1] {
  lappend keepout [um [expr {round($value * $dbu)}]]
}
lassign $keepout keepout_x0 keepout_y0
puts [format "keep-out %.2f um square at %.2f %.2f" $side $keepout_x0 $keepout_y0]

set covered 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [box_um [$blockage getBBox]] $keepout]} {
    set covered 1
  }
}
if {!$covered} {
  fault "no placement blockage covers the keep-out"
}
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [covers [box_um $box] $keepout]} {
      set covered 1
    }
  }
  if {!$covered} {
    fault "no routing blockage on $layer covers the keep-out"
  }
}
lassign $keepout x0 y0 x1 y1
set row_keepout [list [expr {$x0 - $keepout_clearance + 0.001}] [expr {$y0 - $keepout_clearance + 0.001}] $x1 $y1]
foreach row [$block getRows] {
  if {[overlaps [box_um [$row getBBox]] $row_keepout]} {
    fault "row [$row getName] reaches into the keep-out or its clearance"
  }
}
foreach inst [$block getInsts] {
  if {[overlaps [box_um [$inst getBBox]] $keepout]} {
    fault "instance [$inst getName] lies in the keep-out"
  }
}

set shape [odb::dbShape]
set low_wires 0
set signal_wires 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[overlaps [box_um [$shape getBox]] $keepout]} {
        if {[lindex [levels $shape] 0] < $metal5} {
          incr low_wires
        } else {
          incr signal_wires
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[lindex [levels $box] 0] < $metal5 && [overlaps [box_um $box] $keepout]} {
        incr low_wires
      }
    }
  }
}
if {$low_wires > 0} {
  fault "$low_wires wires or vias below Metal5 in the keep-out"
}
if {$compact && $signal_wires > 0} {
  fault "$signal_wires signal wires or vias on Metal5 in the keep-out"
}

# UTILIZATION
# (standard cells + macros) over (core area less the keep-out inside the core)
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set inside_x [expr {max(0.0, min($core_x1, $die_x1) - max($core_x0, $keepout_x0))}]
set inside_y [expr {max(0.0, min($core_y1, $die_y1) - max($core_y0, $keepout_y0))}]
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $inside_x * $inside_y}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
puts [format "utilization %.1f %% (cells %.0f um2, macros %.0f um2, free core %.0f um2)" \
  $utilization $cell_area $macro_area $free_area]
lassign $utilization_band below above
if {$utilization < $utilization_target + $below || $utilization > $utilization_target + $above} {
  fault [format "utilization %.1f %% lies outside %.1f to %.1f %%" $utilization \
    [expr {$utilization_target + $below}] [expr {$utilization_target + $above}]]
}

# PINS
set groups {
  north {feat_*}
  west  {model_*}
  east  {result_*}
  south {ring_in_* ring_out_*}
  south {*}
}
set counts {}
set positions {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] == 0} {
    fault "pin $name has no shape"
    continue
  }
  if {$supply} {
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        fault "supply pin $name has a shape on [[$box getTechLayer] getName]"
      }
    }
    continue
  }

  set group 0
  foreach {edge patterns} $groups {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {$matched} {
      break
    }
    incr group
  }
  dict incr counts $edge
  lassign [box_um [lindex $boxes 0]] x0 y0 x1 y1
  dict lappend positions $group [list $name [expr {$edge in {north south} ? $x0 : $y0}]]
  foreach box $boxes {
    set layer [$box getTechLayer]
    lassign [box_um $box] x0 y0 x1 y1
    if {[$layer getRoutingLevel] > $metal5} {
      fault "pin $name is on [$layer getName], above Metal5"
    }
    switch $edge {
      north { set on_edge [expr {$y1 == $die_y1}] }
      south { set on_edge [expr {$y0 == $die_y0}] }
      west  { set on_edge [expr {$x0 == $die_x0}] }
      east  { set on_edge [expr {$x1 == $die_x1}] }
    }
    if {!$on_edge} {
      fault [format "pin %s at %.2f %.2f is not on the %s edge" $name $x0 $y0 $edge]
    }
    if {($y1 == $die_y1 && $x1 > $keepout_x0) || ($x1 == $die_x1 && $y1 > $keepout_y0)} {
      fault [format "pin %s at %.2f %.2f lies along the keep-out" $name $x0 $y0]
    }
  }
}
puts "pins by edge: $counts"

# Each group keeps bit order, the dictionary order of its names, west to
# east or south to north.
set out_of_order 0
dict for {group entries} $positions {
  set previous {}
  foreach entry [lsort -dictionary -index 0 $entries] {
    lassign $entry name position
    if {$previous ne "" && $position <= [lindex $previous 1]} {
      incr out_of_order
      if {$out_of_order <= 5} {
        fault [format "pin %s at %.2f is not after %s at %.2f" $name $position {*}$previous]
      }
    }
    set previous $entry
  }
}
if {$out_of_order > 5} {
  fault "[expr {$out_of_order - 5}] more pins out of order"
}

# MACROS
set model_macros {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [box_um [$inst getBBox]]
  set orient [$inst getOrient]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is not fixed"
  }
  if {![covers $core $box]} {
    fault "macro $name is not inside the core"
  }
  foreach other $macros {
    if {[overlaps $box [lindex $other 1]]} {
      fault "macro $name overlaps [lindex $other 0]"
    }
  }
  lappend macros [list $name $box]
  if {[string match *_1P_512x64_* [$master getName]] && $compact} {
    # Feature macros: along the south edge with their pins facing north
    if {$orient ne "MX"} {
      fault "feature macro $name is $orient, not MX"
    }
    if {[lindex $box 1] > [lindex $core 1] + 20.0} {
      fault "feature macro $name does not stand at the south edge"
    }
  } elseif {[string match *_1P_512x64_* [$master getName]]} {
    # Feature macros: along the north edge with their pins facing south
    if {$orient ne "R0"} {
      fault "feature macro $name is $orient, not R0"
    }
    if {[lindex $box 3] < [lindex $core 3] - 20.0} {
      fault "feature macro $name does not stand at the north edge"
    }
  } elseif {[regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
    dict set model_macros $lane [list $name $orient $box]
  } else {
    fault "macro $name is neither a feature nor a model memory"
  }
}

# Two macros never abut, since the model macro's Metal2 lies 0.03 um from its edge.
foreach first $macros {
  foreach second $macros {
    if {[lindex $first 0] >= [lindex $second 0]} {
      continue
    }
    lassign [lindex $first 1] ax0 ay0 ax1 ay1
    lassign [lindex $second 1] bx0 by0 bx1 by1
    set gap [expr {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1)}]
    if {$gap < $macro_spacing - 0.01} {
      fault [format "macros %s and %s are %.2f um apart, under %.0f um" [lindex $first 0] [lindex $second 0] $gap $macro_spacing]
    }
  }
}

if {[dict size $model_macros] != $lanes} {
  fault "[dict size $model_macros] model macros, expected one for each of $lanes lanes"
}

# Lanes 0 to 3 (0 to 7 with 8 lanes) stand in facing pairs: lane 2p faces
# south (R0) above lane 2p+1, which faces north (MX). With 6 lanes the macros
# of lanes 4 and 5 face north (MX) along the south edge.
set channels {}
foreach lane [lsort -integer [dict keys $model_macros]] {
  lassign [dict get $model_macros $lane] name orient box
  set south_row [expr {$lanes == 6 && $lane >= 4 && !$compact}]
  set north_row [expr {$lanes == 6 && $lane >= 4 && $compact}]
  set planned [expr {($lane % 2 || $south_row) && !$north_row ? "MX" : "R0"}]
  if {$orient ne $planned} {
    fault "model macro $name is $orient, not $planned"
  }
  if {$north_row} {
    # Lanes 4 and 5 face south from the north edge onto their regions.
    if {[lindex $box 3] < [lindex $core 3] - 40.0} {
      fault "model macro $name does not stand at the north edge"
    }
    set below [lindex $box 1]
    set floor [lindex $core 1]
    dict for {other entry} $model_macros {
      set other_box [lindex $entry 2]
      if {[lindex $other_box 0] == [lindex $box 0] && [lindex $other_box 3] < $below} {
        set floor [expr {max($floor, [lindex $other_box 3])}]
      }
    }
    lappend channels [list $lane $lane [list [lindex $box 0] $floor [lindex $box 2] $below]]
    continue
  }
  if {$south_row} {
    if {[lindex $box 1] > [lindex $core 1] + 40.0} {
      fault "model macro $name does not stand at the south edge"
    }
    set above [lindex $box 3]
    set ceiling [lindex $core 3]
    dict for {other entry} $model_macros {
      set other_box [lindex $entry 2]
      if {[lindex $other_box 0] == [lindex $box 0] && [lindex $other_box 1] > $above} {
        set ceiling [expr {min($ceiling, [lindex $other_box 1])}]
      }
    }
    lappend channels [list $lane $lane [list [lindex $box 0] $above [lindex $box 2] $ceiling]]
    continue
  }
  if {$lane % 2 == 0} {
    set partner [expr {$lane + 1}]
    if {![dict exists $model_macros $partner]} {
      fault "model macro $name has no partner for lane $partner"
      continue
    }
    lassign [dict get $model_macros $partner] partner_name partner_orient partner_box
    set channel [expr {round(100.0 * ([lindex $box 1] - [lindex $partner_box 3])) / 100.0}]
    lassign $channel_range low high
    if {[lindex $box 0] != [lindex $partner_box 0] || $channel < $low || $channel > $high} {
      fault [format "lanes %d and %d do not face each other across a %.0f to %.0f um channel (%.1f um)" \
        $lane $partner $low $high $channel]
    } else {
      puts [format "lanes %d and %d face each other across %.1f um" $lane $partner $channel]
      lappend channels [list $lane $partner [list [lindex $box 0] [lindex $partner_box 3] [lindex $box 2] [lindex $box 1]]]
    }
  }
}

# CHANNEL DENSITY
# Cell area in each pair's channel over the area of its rows
proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

foreach entry $channels {
  lassign $entry lane partner area
  lassign $area x0 y0 x1 y1
  set row_area 0.0
  foreach row [$block getRows] {
    set row_area [expr {$row_area + [overlap_area [box_um [$row getBBox]] $area]}]
  }
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [regexp {^sg13g2_(fill|decap)} [$master getName]]} {
      continue
    }
    lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
    set x [expr {($cx0 + $cx1) / 2.0}]
    set y [expr {($cy0 + $cy1) / 2.0}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  if {$row_area > 0} {
    if {$lane == $partner} {
      set label "region of lane $lane"
    } else {
      set label "channel of lanes $lane and $partner"
    }
    puts [format "%s: %.0f um2 of cells in %.0f um2 of rows, %.1f %%" \
      $label $used $row_area [expr {100.0 * $used / $row_area}]]
  }
}

# SCAN
# Spare flops stay out of the chains, with their scan pins tied.
set scan_flops 0
set spare_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    if {[regexp {^sg13g2_sdf} $master_name]} {
      incr spare_flops
    }
    continue
  }
  if {[regexp {^sg13g2_df} $master_name]} {
    incr plain_flops
    if {$plain_flops <= 10} {
      fault "flop [$inst getName] is a $master_name, not a scan flop"
    }
  } elseif {[regexp {^sg13g2_sdf} $master_name]} {
    incr scan_flops
    foreach pin {SCE SCD} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        fault "scan flop [$inst getName] has $pin open"
      }
    }
  }
}
if {$plain_flops > 10} {
  fault "[expr {$plain_flops - 10}] more flops are not scan flops"
}
if {$scan_flops == 0} {
  fault "no scan flops"
}
puts "scan flops $scan_flops, spare flops $spare_flops"

# SCAN CHAINS
# Each chain runs from scan_in[i] to scan_out[i] through SCD pins, with
# buffers, delay cells and lockup latches on the way. The chains hold every
# scan flop once, differ by one flop at most, end on no synchronizer's first
# stage, and have a lockup latch wherever they pass between the ring branch
# (clocked through the ring clock mux) and the core tree.
set chain_count 8
set path_cells {^sg13g2_(buf|inv|dlygate)}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_branch {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return core
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {[string match *u_ring_clock_mux* [$inst getName]]} {
      return ring
    }
    set next NULL
    foreach pin {CLK A} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set next [[$inst findITerm $pin] getNet]
        break
      }
    }
    set net $next
  }
  return none
}

# Next scan element behind a net: {flop INST}, {latch INST}, {port NAME} or {}
proc scan_successor {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [regexp {^sg13g2_sdf} $master_name]} {
        return [list flop $inst]
      }
      if {$pin eq "D" && [regexp {^sg13g2_dll} $master_name]} {
        return [list latch $inst]
      }
      if {[regexp $::path_cells $master_name]} {
        lappend nets [output_net $inst]
      }
    }
  }
  return {}
}

set chained {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fault "scan chain $chain has no scan_in port net"
    continue
  }
  set net [$port getNet]
  set flops {}
  set latch_seen 0
  set previous_branch {}
  set ending {}
  while {1} {
    set next [scan_successor $net]
    if {$next eq {}} {
      fault "scan chain $chain breaks off after [llength $flops] flops at net [$net getName]"
      break
    }
    lassign $next kind object
    if {$kind eq "port"} {
      set ending $object
      break
    }
    if {$kind eq "latch"} {
      set latch_seen 1
      set net [output_net $object]
      continue
    }
    set name [$object getName]
    if {[dict exists $chained $name]} {
      fault "scan flop $name stands in chains [dict get $chained $name] and $chain"
      break
    }
    dict set chained $name $chain
    set branch [clock_branch [[$object findITerm CLK] getNet]]
    if {$previous_branch ne {} && $branch ne $previous_branch && !$latch_seen} {
      fault "scan chain $chain passes from the $previous_branch to the $branch branch at $name without a lockup latch"
    }
    set previous_branch $branch
    set latch_seen 0
    lappend flops $name
    set net [[$object findITerm Q] getNet]
  }
  if {$ending eq {}} {
    continue
  }
  if {$ending ne "scan_out\[$chain\]"} {
    fault "scan chain $chain ends at $ending"
  }
  if {[llength $flops] > 0 && [regexp {u_(request|acknowledge)_synchronizer\.first_stage|u_(core|ring)_reset\.first_stage} [lindex $flops end]]} {
    fault "scan chain $chain ends on the synchronizer stage [lindex $flops end]"
  }
  lappend lengths [llength $flops]
}
if {[llength $lengths] == $chain_count} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > 1} {
    fault "scan chains hold $shortest to $longest flops, more than one apart"
  }
}
foreach name [dict keys $chained] {
  if {[string match spare_* $name]} {
    fault "spare flop $name stands in scan chain [dict get $chained $name]"
  }
}
if {[dict size $chained] != $scan_flops} {
  fault "scan chains hold [dict size $chained] of $scan_flops scan flops"
}
puts "scan chains: $lengths flops"

# ROUTING LAYERS
if {$::env(MAX_ROUTING_LAYER) ne "Metal5"} {
  fault "the flow routes up to $::env(MAX_ROUTING_LAYER), not Metal5"
}
set lowest [$tech findLayer $::env(MIN_ROUTING_LAYER)]
if {$lowest eq "NULL" || [$lowest getRoutingLevel] > $metal5} {
  fault "the flow's lowest routing layer $::env(MIN_ROUTING_LAYER) is not between Metal1 and Metal5"
}
set high_wires 0
set top_metal2 0
set top_metal2_level [[$tech findLayer TopMetal2] getRoutingLevel]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[lindex [levels $shape] 1] > $metal5} {
        incr high_wires
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[lindex [levels $box] 1] >= $top_metal2_level} {
        incr top_metal2
      }
    }
  }
}
if {$high_wires > 0} {
  fault "$high_wires signal wires or vias above Metal5"
}
if {$top_metal2 > 0} {
  fault "$top_metal2 supply shapes on TopMetal2"
}

# VERDICT
if {[llength $faults] > 0} {
  puts "floorplan check: FAIL, [llength $faults] faults"
  exit 1
}
puts "floorplan check: PASS"
