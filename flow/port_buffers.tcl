set block [ord::get_db_block]
set port_buffer_master sg13g2_buf_1

set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]
set core [$block getCoreArea]

proc lone_buffer {net} {
  if {[llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
    return NULL
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
    return NULL
  }
  return $inst
}

# PORT BUFFERS
# Every port except the clocks keeps one buffer beside its pin through to the
# final database. Repair removed some of the buffers that placement had put
# on the ports, and rebuilt logic straight onto the port nets, so buffer and
# port net are both marked dont_touch.
set ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  lappend ports [get_full_name $port]
}
set inserted {}
set moved 0
foreach name $ports {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    puts "ports: $name is not connected"
    continue
  }

  set buffer [lone_buffer $net]
  if {$buffer eq "NULL"} {
    set base [string map {[ _ ] {}} $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_master] ${base}_port_buffer]
    set inner [odb::dbNet_create $block ${base}_port]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm X] connect $net
    }
    lappend inserted $name
  }

  # At the pin, inside the core and on the row grid
  set pin [$bterm getBBox]
  set master [$buffer getMaster]
  set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  incr moved
}
puts "ports: $moved buffers placed at their pins and kept, [llength $inserted] of them new: $inserted"
