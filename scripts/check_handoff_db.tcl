set faults 0
proc fault {message} {
  global faults
  puts "FAIL  $message"
  incr faults
}

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "draytonite"} {
  puts "FAIL  $::env(HANDOFF_ODB) holds no block draytonite"
  exit 1
}

# PLACEMENT AND WIRES
set unplaced 0
set cells 0
foreach inst [$block getInsts] {
  incr cells
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  fault "$unplaced of $cells cells are not placed"
}
set open_nets 0
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  incr nets
  if {[$net getWire] eq "NULL"} {
    incr open_nets
  }
}
if {$open_nets > 0} {
  fault "$open_nets of $nets signal nets have no wire"
}

# KEEP-OUT
# The square at the northeast corner, a quarter of the outline height on a
# side, must carry the placement blockage and a routing blockage on each of
# Metal1 to Metal4 (Metal1 to Metal5 in the compact part), and hold no cell.
set die [$block getDieArea]
set side [expr {[$die dy] / 4}]
set keepout [list [expr {[$die xMax] - $side}] [expr {[$die yMax] - $side}] [$die xMax] [$die yMax]]
proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set placement 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getInstance] eq "NULL" && [box_of [$blockage getBBox]] eq $keepout} {
    incr placement
  }
}
if {$placement != 1} {
  fault "$placement placement blockages over the keep-out"
}
set routing {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[box_of $box] eq $keepout && [$obstruction getInstance] eq "NULL"} {
    lappend routing [[$box getTechLayer] getName]
  }
}
set routing [lsort $routing]
set expected {Metal1 Metal2 Metal3 Metal4}
if {[info exists ::env(HANDOFF_KEEPOUT_LAYERS)]} {
  set expected [lsort $::env(HANDOFF_KEEPOUT_LAYERS)]
}
if {$routing ne $expected} {
  fault "routing blockages over the keep-out on {$routing}, not on {$expected}"
}
lassign $keepout kx0 ky0 kx1 ky1
set inside 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $kx0 && [$box yMax] > $ky0 && [$box xMin] < $kx1 && [$box yMin] < $ky1} {
    incr inside
  }
}
if {$inside > 0} {
  fault "$inside cells in the keep-out"
}
puts [format "odb: keep-out (%.2f, %.2f) to (%.2f, %.2f) um, placement blockage, routing blockages on %s, %d cells" \
  {*}[lmap value $keepout {ord::dbu_to_microns $value}] [join $routing ", "] $inside]

puts [format "odb: block draytonite, %.2f x %.2f um, %d cells, %d routed signal nets, %d ports" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] $cells $nets [llength [$block getBTerms]]]

if {$faults > 0} {
  puts "handoff database check: FAIL ($faults)"
  exit 1
}
