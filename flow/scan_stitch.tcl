source [file join [file dirname [info script]] plan.tcl]

set ::scan(chains) 8
set ::scan(stripe) 50.0              ;# height of one pass of the serpentine (um)
set ::scan(lockup_master) sg13g2_dllrq_1
set ::scan(tie_master) sg13g2_tiehi
set ::scan(port_buffer_master) sg13g2_buf_1

set block [ord::get_db_block]
set dbu $::plan(dbu)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# CLOCK DOMAIN OF EACH FLOP
# A flop belongs to the ring branch when its clock comes through the ring
# clock mux, and to the core tree otherwise. The clock is followed back
# through buffers, inverters and clock gates.
proc clock_branch {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return core
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "scan: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match *u_ring_clock_mux* [$inst getName]]} {
      return ring
    }
    set next NULL
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq "NULL"} {
      error "scan: cannot follow clock net [$net getName] through [$inst getName]"
    }
    set net $next
  }
  error "scan: clock net [$net getName] is deeper than 32 cells"
}

# A flop without a reset has its RESET_B tied high, so its output is unknown
# until the first capture after reset.
proc has_reset {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return 0
  }
  set net [$reset getNet]
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 0
  }
  return [expr {![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

proc first_stage {name} {
  foreach pattern {*u_request_synchronizer.first_stage* *u_acknowledge_synchronizer.first_stage*
                   *u_core_reset.first_stage* *u_ring_reset.first_stage*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# FLOPS BY PLACEMENT
# Flops are ordered along a serpentine of horizontal stripes, west to east
# and back, from the south. Ring flops are ordered the same way and enter
# the sequence as one run, next to the core flop nearest their middle, so
# that the chains change clock branch as seldom as possible.
set flops {core {} ring {}}
set ::scan_branch {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    error "scan: [$inst getName] has no clock"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set stripe [expr {int(floor($y / $::scan(stripe)))}]
  set key [expr {$stripe % 2 ? -$x : $x}]
  set branch [clock_branch $clock]
  dict set ::scan_branch [$inst getName] $branch
  dict lappend flops $branch [list $stripe $key $inst $x $y]
}
proc serpentine {entries} {
  return [lsort -integer -index 0 [lsort -real -index 1 $entries]]
}
set core_order [serpentine [dict get $flops core]]
set ring_order [serpentine [dict get $flops ring]]

# A lockup latch follows the last flop before each change of branch, and a
# synchronizer's first stage may feed nothing but its second stage. The ring
# run therefore ends on another flop, and the core flop ahead of it is no
# first stage either.
for {set index [expr {[llength $ring_order] - 1}]} {$index >= 0} {incr index -1} {
  if {![first_stage [[lindex $ring_order $index 2] getName]]} {
    set ring_order [concat [lreplace $ring_order $index $index] [list [lindex $ring_order $index]]]
    break
  }
}

set order $core_order
if {[llength $ring_order] > 0} {
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $ring_order {
    set sum_x [expr {$sum_x + [lindex $entry 3]}]
    set sum_y [expr {$sum_y + [lindex $entry 4]}]
  }
  set middle_x [expr {$sum_x / [llength $ring_order]}]
  set middle_y [expr {$sum_y / [llength $ring_order]}]
  set nearest 0
  set best Inf
  set index 0
  foreach entry $core_order {
    set distance [expr {abs([lindex $entry 3] - $middle_x) + abs([lindex $entry 4] - $middle_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  while {$nearest > 0 && [first_stage [[lindex $core_order $nearest 2] getName]]} {
    incr nearest -1
  }
  set order [concat [lrange $core_order 0 $nearest] $ring_order [lrange $core_order [expr {$nearest + 1}] end]]
}
set branch_of {}
foreach branch {core ring} {
  foreach entry [dict get $flops $branch] {
    dict set branch_of [[lindex $entry 2] getName] $branch
  }
}

# CHAINS
# Consecutive runs of the order, balanced within one flop. Each chain must
# end on a flop that has a reset and is not a synchronizer's first stage, or
# scan_out is unknown after reset in functional mode. It must also be a flop
# of the core tree, because scan_out is timed on core_clk and a ring flop
# there would be an unlisted crossing in functional mode. Where the last flop is
# not such a flop, the one that stands nearest to it moves to the end. It may
# come from another chain where that keeps the balance, and the flops left
# behind keep their order.
proc may_end {inst} {
  set name [$inst getName]
  return [expr {[has_reset $inst] && ![first_stage $name] && [dict get $::scan_branch $name] eq "core"}]
}

proc distance {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  return [expr {abs([$a xCenter] - [$b xCenter]) + abs([$a yCenter] - [$b yCenter])}]
}

set total [llength $order]
set chains {}
set start 0
for {set chain 0} {$chain < $::scan(chains)} {incr chain} {
  set length [expr {$total / $::scan(chains) + ($chain < $total % $::scan(chains) ? 1 : 0)}]
  set members {}
  foreach entry [lrange $order $start [expr {$start + $length - 1}]] {
    lappend members [lindex $entry 2]
  }
  set start [expr {$start + $length}]
  lappend chains $members
}

set endings {}
foreach entry $order {
  set inst [lindex $entry 2]
  dict set endings [$inst getName] [may_end $inst]
}
for {set chain 0} {$chain < $::scan(chains)} {incr chain} {
  set members [lindex $chains $chain]
  set last [lindex $members end]
  if {[dict get $endings [$last getName]]} {
    continue
  }
  set best Inf
  set from -1
  for {set other 0} {$other < $::scan(chains)} {incr other} {
    set others [lindex $chains $other]
    if {$other != $chain && [llength $others] != [llength $members] + 1} {
      continue
    }
    for {set index 0} {$index < [llength $others] - 1} {incr index} {
      set candidate [lindex $others $index]
      if {[dict get $endings [$candidate getName]] && [distance $candidate $last] < $best} {
        set best [distance $candidate $last]
        set from $other
        set at $index
      }
    }
  }
  if {$from >= 0} {
    set moved [lindex $chains $from $at]
    lset chains $from [lreplace [lindex $chains $from] $at $at]
    lset chains $chain [concat [lindex $chains $chain] [list $moved]]
    continue
  }

  # No flop of its own chain or of a longer one may end it. The last flop then
  # changes places with the nearest one of any other chain that may, which
  # keeps every length, provided that the last flop may stand inside a chain
  # of the core tree.
  if {[first_stage [$last getName]] || [dict get $::scan_branch [$last getName]] ne "core"} {
    error "scan: chain $chain ends on [$last getName], which may not move into another chain"
  }
  for {set other 0} {$other < $::scan(chains)} {incr other} {
    set others [lindex $chains $other]
    if {$other == $chain} {
      continue
    }
    for {set index 0} {$index < [llength $others] - 1} {incr index} {
      set candidate [lindex $others $index]
      if {[dict get $endings [$candidate getName]] && [distance $candidate $last] < $best} {
        set best [distance $candidate $last]
        set from $other
        set at $index
      }
    }
  }
  if {$from < 0} {
    error "scan: no flop with a reset for the end of chain $chain"
  }
  set moved [lindex $chains $from $at]
  lset chains $from $at $last
  lset chains $chain end $moved
  puts "scan: chain $chain ends on [$moved getName] from chain $from, which takes [$last getName] in its place"
}

# STITCHING
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc place_beside {inst reference} {
  set box [$reference getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

proc new_inst {master_name name reference} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "scan: no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  place_beside $inst $reference
  return $inst
}

set lockups {}
set record {}
for {set chain 0} {$chain < $::scan(chains)} {incr chain} {
  set members [lindex $chains $chain]

  # Each scan_in gets a buffer of its own, so that no port meets a flop.
  set buffer [new_inst $::scan(port_buffer_master) "scan_in_buffer_$chain" [lindex $members 0]]
  [$buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
  set previous_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm X] connect $previous_net
  set previous NULL
  set position 0
  foreach flop $members {
    set name [$flop getName]

    # Lockup latch where the chain changes clock branch
    if {$previous ne "NULL" && [dict get $branch_of [$previous getName]] ne [dict get $branch_of $name]} {
      set latch_name "scan_lockup_latch_${chain}_$position"
      set latch [new_inst $::scan(lockup_master) $latch_name $previous]
      set tie [new_inst $::scan(tie_master) "scan_lockup_tie_${chain}_$position" $previous]
      set tie_net [odb::dbNet_create $block "scan_lockup_reset_${chain}_$position"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_$position"]
      [$latch findITerm Q] connect $previous_net
      $latch setDoNotTouch 1
      $tie setDoNotTouch 1
      lappend lockups $latch_name
      lappend record [list $chain $position $latch_name lockup]
      incr position
    }

    set scan_input [$flop findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [[$flop findITerm Q] getNet]
    if {$previous_net eq "NULL"} {
      error "scan: $name has no Q net"
    }
    lappend record [list $chain $position $name flop]
    incr position
    set previous $flop
  }

  # The RTL ties scan_out low. The tie comes off the port, which gets a
  # buffer from the last flop instead.
  set out_net [port_net "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      set loads 0
      foreach other [$inst getITerms] {
        set net [$other getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
      }
    }
  }
  set buffer [new_inst $::scan(port_buffer_master) "scan_out_buffer_$chain" $previous]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm X] connect $out_net
}
global_connect

# CHAIN FILE
set file [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
puts $file "# chain position instance kind"
foreach line $record {
  puts $file [join $line " "]
}
close $file

set lengths {}
foreach members $chains {
  lappend lengths [llength $members]
}
puts "scan: [llength $chains] chains of $lengths flops, [llength [dict get $flops ring]] on the ring branch"
set ends {}
set links {}
foreach members $chains {
  lappend ends [[lindex $members end] getName]
  lappend links [format %.0f [expr {[distance [lindex $members end-1] [lindex $members end]] / double($dbu)}]]
}
puts "scan: chains end on $ends"
puts "scan: last links of $links um"
puts "scan: [llength $lockups] lockup latches: $lockups"
