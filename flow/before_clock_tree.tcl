# TREE PLAN
# The tree is built for power once timing holds. Each clock gate starts a
# subtree of its own and stands at the centre of the registers it clocks, so
# a bank's leaves switch only when the bank loads. Leaves take at most eight
# sinks, the library's fanout limit. No buffer distance is forced: the
# builder's own trunk reaches the gates in 8 to 10 levels, where a buffer
# every 160 um gave 38 levels and delayed every free branch to match. The
# builder picks the cells. Targets: clock slew under 0.3 ns at slow, hold met
# with the fewest hold buffers, and setup met with margin.

# SRAM CLOCK PINS
# The SRAM clock pins leave their nets while the tree is built, so that the
# tree builder makes no separate macro tree for them. After the tree they
# join the register tree next to their read registers, which keeps each
# macro's clock no later than its read register's.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins held off the tree"

# CLOCK GATE PLACEMENT
# Each gate moves to the centre of the registers it clocks, so that the
# subtree below it starts among its sinks. Detailed placement then makes the
# moves legal.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    incr sum_x [$box xCenter]
    incr sum_y [$box yCenter]
    incr sinks
  }
  if {$sinks == 0} {
    continue
  }
  set x [expr {($sum_x / $sinks) / $site_width * $site_width}]
  set y [expr {($sum_y / $sinks) / $row_height * $row_height}]
  $inst setLocation $x $y
  incr gates_moved
}
detailed_placement
puts "clock tree: $gates_moved clock gates placed at the centre of their registers"
