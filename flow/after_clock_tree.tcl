set block [ord::get_db_block]
set fanout_limit 8
set gate_buffer sg13g2_buf_4

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Net where a leaf net's tree begins: up through the tree's buffers and
# inverters, stopping at a port, a clock gate or the clock mux.
proc tree_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
      return $net
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "clock tree: net [$net getName] is deeper than 64 cells"
}

# GATED CLOCKS
# A gate with ten registers or fewer can be left without a tree, and
# sign-off wants a buffer on every clock net.
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]
    insert_buffer -buffer_cell $gate_buffer -net [$net getName] -buffer_name ${name}_tree -net_name ${name}_tree
    puts "clock tree: buffer added behind [$inst getName] ([llength [$net getITerms]] pins)"
  }
}

# SRAM CLOCK PINS
# Each pin joins the leaf net whose driver stands nearest to it on the same
# branch of the tree, one SRAM to a leaf and within the fanout limit. The
# tree is then evened out for the new loads. Leaves into clock gates count
# too, because a feature memory's read register sits behind a gate that the
# macro's writes must not wait for.
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(sdf|df|slgcp)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [driver_of $net]
  if {$driver eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  set box [[$driver getInst] getBBox]
  dict set leaves [$net getName] [list [[tree_source $net] getName] [$box xCenter] [$box yCenter]]
}

# Net one buffer level above a net of the tree, or NULL at a gate or a port
proc tree_parent {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
    return NULL
  }
  if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [[[$driver getInst] findITerm A] getNet]
}

# Leaf net that clocks most of the registers named PREFIX[bit]
proc read_register_leaf {prefix} {
  set prefix "[string map {\\ {}} $prefix]\["
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] != 0} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    dict incr counts [[$clock getNet] getName]
  }
  if {[dict size $counts] == 0} {
    error "clock tree: no register ${prefix}*\]"
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

set read_clock_lead 0
if {[info exists ::env(SRAM_CLOCK_LEAD)]} {
  set read_clock_lead $::env(SRAM_CLOCK_LEAD)
}
# Feature memories' own lead and branch
set feature_clock_lead $read_clock_lead
if {[info exists ::env(FEATURE_CLOCK_LEAD)] && $::env(FEATURE_CLOCK_LEAD) ne ""} {
  set feature_clock_lead $::env(FEATURE_CLOCK_LEAD)
}
set branch_cell ""
set branch_wire 0
if {[info exists ::env(READ_CLOCK_BRANCH)] && $::env(READ_CLOCK_BRANCH) ne ""} {
  lassign $::env(READ_CLOCK_BRANCH) branch_cell branch_wire
  if {[[ord::get_db] findMaster $branch_cell] eq "NULL" || !($branch_wire > 0)} {
    error "clock tree: READ_CLOCK_BRANCH wants a buffer cell and a wire length in um, not $::env(READ_CLOCK_BRANCH)"
  }
}

# Place at FRACTION of an L from (X0, Y0) to (X1, Y1), first along y, then
# along x
proc along_l {x0 y0 x1 y1 fraction} {
  set dy [expr {$y1 - $y0}]
  set dx [expr {$x1 - $x0}]
  set run [expr {$fraction * (abs($dy) + abs($dx))}]
  if {$run <= abs($dy)} {
    return [list $x0 [expr {$y0 + ($dy < 0 ? -$run : $run)}]]
  }
  set run [expr {$run - abs($dy)}]
  return [list [expr {$x0 + ($dx < 0 ? -$run : $run)}] $y1]
}
set taken {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set box [$iterm getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set best {}
  set best_distance Inf

  # A feature memory joins the leaf that clocks its read register's gate, so
  # that the macro is clocked a gate delay ahead of its read register.
  set gate [$block findInst [regsub {u_macro$} $inst_name u_read_gate.u_cell]]
  if {$gate ne "NULL"} {
    set leaf [[$gate findITerm CLK] getNet]
    if {[[tree_source $leaf] getName] eq $net_name && [llength [$leaf getITerms]] <= $fanout_limit} {
      set best [$leaf getName]
      set box [[[driver_of $leaf] getInst] getBBox]
      set best_distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    }
  }
  if {$best eq {}} {
    dict for {leaf place} $leaves {
      lassign $place source leaf_x leaf_y
      if {$source ne $net_name || $leaf in $taken} {
        continue
      }
      if {[llength [[$block findNet $leaf] getITerms]] > $fanout_limit} {
        continue
      }
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq {}} {
    error "clock tree: no leaf of $net_name has room for $inst_name/$pin"
  }

  # EARLY READ CLOCKS
  # Where the period is shorter than a macro's access time allows, its read
  # clock moves up the tree by SRAM_CLOCK_LEAD buffer levels from the leaf
  # of its read register (for a feature memory, the leaf of its read gate),
  # so that the macro launches that much ahead of the register. A feature
  # memory takes FEATURE_CLOCK_LEAD levels where it is given, and "root"
  # climbs to the net of the tree's first buffer.
  set lead [expr {$gate eq "NULL" ? $read_clock_lead : $feature_clock_lead}]
  if {($lead eq "root" || $lead > 0) && $pin eq "A_CLK"} {
    set start $best
    if {$gate eq "NULL"} {
      set start [read_register_leaf [regsub {u_macro$} $inst_name read_data]]
    }
    set chain [list $start]
    while {$lead eq "root" || [llength $chain] <= $lead} {
      set parent [tree_parent [$block findNet [lindex $chain end]]]
      if {$parent eq "NULL" || [driver_of $parent] eq "NULL"} {
        break
      }
      lappend chain [$parent getName]
    }
    set best {}
    foreach candidate [lreverse $chain] {
      if {[llength [[$block findNet $candidate] getITerms]] <= $fanout_limit} {
        set best $candidate
        break
      }
    }
    if {$best eq {}} {
      error "clock tree: no net above [lindex $chain 0] has room for $inst_name/$pin"
    }
    set box [[[driver_of [$block findNet $best]] getInst] getBBox]
    set best_distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    puts "clock tree: $inst_name/$pin leads by [lsearch $chain $best] levels from [lindex $chain 0]"
  }
  $iterm connect [$block findNet $best]
  lappend taken $best
  puts [format "clock tree: %s/%s on %s, %.0f um from its driver" $inst_name $pin $best \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]

  # FEATURE READ CLOCK BRANCH
  # With READ_CLOCK_BRANCH (a buffer cell and a distance in um), a feature
  # memory's early read clock reaches A_CLK through a branch of its own: a
  # buffer beside the tap's driver, repeaters along the way so that no two
  # buffers of the branch stand farther apart than the distance in x plus
  # y, and a last buffer at the clock pin. The tap's net then carries a stub, and the macro's pin sees
  # the edge of a buffer a few microns away.
  if {$branch_cell ne "" && $gate ne "NULL" && $pin eq "A_CLK" && ($lead eq "root" || $lead > 0)} {
    set units [$block getDbUnitsPerMicron]
    set tap_box [[[driver_of [$block findNet $best]] getInst] getBBox]
    set tap_x [expr {[$tap_box xCenter] / double($units)}]
    set tap_y [expr {[$tap_box yCenter] / double($units)}]
    set pin_x [expr {$x / double($units)}]
    set pin_y [expr {$y / double($units)}]
    set wires [expr {max(1, int(ceil($best_distance / double($units) / $branch_wire)))}]
    set name [string map {\\ {} [ _ ] _ . _} [regsub {\.u_macro$} $inst_name {}]]
    set load [get_pins [string map {\\ {}} $inst_name]/$pin]
    for {set stage $wires} {$stage >= 0} {incr stage -1} {
      set place [along_l $tap_x $tap_y $pin_x $pin_y [expr {double($stage) / $wires}]]
      set buffer [insert_buffer -buffer_cell $branch_cell -load_pins $load -location $place \
        -buffer_name ${name}_read_clock_${stage} -net_name ${name}_read_clock_${stage}]
      set load [get_pins [get_full_name $buffer]/A]
    }
    puts [format "clock tree: %s/%s branch of %d %s over %d wires of %.0f um at most" $inst_name $pin \
      [expr {$wires + 1}] $branch_cell $wires [expr {$best_distance / double($units) / $wires}]]
    continue
  }

  # The leaf now drives a long wire to the macro, so its driver is raised
  # to size 8 of its kind.
  set driver [[driver_of [$block findNet $best]] getInst]
  if {[regexp {^(sg13g2_(buf|inv))_(\d+)$} [[$driver getMaster] getName] -> kind - size] && $size < 8} {
    $driver swapMaster [[ord::get_db] findMaster ${kind}_8]
  }
}
estimate_parasitics -placement
repair_clock_tree

# PORT BUDGETS
# The SDC counts port delays from the mean clock arrival once the tree is built.
set ::clock_tree_built 1
source $::env(DRAYTONITE_SDC)
estimate_parasitics -placement

# REPAIR
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_clock_skew
report_clock_latency
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_fanout -max_capacitance -violators
