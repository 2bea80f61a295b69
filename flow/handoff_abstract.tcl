read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE AND KEEP-OUT
# The keep-out is the one hard placement blockage that belongs to no instance.
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $keepouts] != 1} {
  error "abstract: [llength $keepouts] hard placement blockages, where the keep-out should be the only one"
}
set keepout [lindex $keepouts 0]
puts "abstract: outline $outline, keep-out $keepout (database units)"

# FOOTPRINT
# The outline less the keep-out, as the bands south and north of it and the
# parts west and east of it
lassign $outline x0 y0 x1 y1
lassign $keepout kx0 ky0 kx1 ky1
set footprint {}
foreach box [list \
  [list $x0 $y0 $x1 $ky0] \
  [list $x0 $ky1 $x1 $y1] \
  [list $x0 $ky0 $kx0 $ky1] \
  [list $kx1 $ky0 $x1 $ky1]] {
  lassign $box bx0 by0 bx1 by1
  if {$bx1 > $bx0 && $by1 > $by0} {
    lappend footprint $box
  }
}

# UPPER LAYERS IN THE KEEP-OUT
# The supply straps cross the keep-out on Metal5 and TopMetal1. Every shape
# that the block has there on these layers, clipped to the keep-out, stays
# an obstruction.
proc clip {box} {
  lassign $box bx0 by0 bx1 by1
  lassign $::keepout kx0 ky0 kx1 ky1
  set clipped [list [expr {max($bx0, $kx0)}] [expr {max($by0, $ky0)}] [expr {min($bx1, $kx1)}] [expr {min($by1, $ky1)}]]
  lassign $clipped cx0 cy0 cx1 cy1
  if {$cx1 > $cx0 && $cy1 > $cy0} {
    return [list $clipped]
  }
  return {}
}

set upper_layers {Metal5 TopMetal1}
foreach layer $upper_layers {
  set upper($layer) {}
}
set signal_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set shapes [$sbox getViaBoxes]
      } else {
        set shapes [list $sbox]
      }
      foreach shape $shapes {
        set layer [[$shape getTechLayer] getName]
        if {$layer in $upper_layers} {
          lappend upper($layer) {*}[clip [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      set layer [[$shape getTechLayer] getName]
      set clipped [clip [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      incr signal_shapes [llength $clipped]
      if {$layer in $upper_layers} {
        lappend upper($layer) {*}$clipped
      }
      continue
    }
    # Via boxes are relative to the via's origin
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    lassign [$shape getViaXY] vx vy
    foreach box [$via getBoxes] {
      set layer [[$box getTechLayer] getName]
      set clipped [clip [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]]
      incr signal_shapes [llength $clipped]
      if {$layer in $upper_layers} {
        lappend upper($layer) {*}$clipped
      }
    }
  }
}
foreach layer $upper_layers {
  set upper($layer) [lsort -unique $upper($layer)]
  puts "abstract: [llength $upper($layer)] $layer shapes in the keep-out"
}
puts "abstract: $signal_shapes signal wire shapes in the keep-out, on any layer"

# PINS AND STRAPS
# The layout tool writes the pins and the TopMetal1 supply straps, with its
# obstructions over the whole outline, which are replaced below.
# That abstract is kept for the hand-off check, which compares the pins.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_WHOLE_LEF)
set file [open $::env(HANDOFF_WHOLE_LEF)]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set start [lsearch -exact $lines "  OBS"]
set end [lsearch -exact $lines "END [$block getName]"]
if {$start < 0 || $end < $start} {
  error "abstract: no obstruction section in the layout tool's abstract"
}

# OBSTRUCTIONS
proc rect {box} {
  set values {}
  foreach value $box {
    lappend values [string trimright [string trimright [format %.3f [expr {$value / double($::dbu)}]] 0] .]
  }
  return "     RECT  [join $values] ;"
}

set obstructions [list "  OBS" "    LAYER OVERLAP ;"]
foreach box $footprint {
  lappend obstructions [rect $box]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  lappend obstructions "    LAYER $layer ;"
  foreach box $footprint {
    lappend obstructions [rect $box]
  }
  if {$layer in $upper_layers} {
    foreach box $upper($layer) {
      lappend obstructions [rect $box]
    }
  }
}
lappend obstructions "  END"

set file [open $::env(HANDOFF_LEF) w]
puts $file [join [concat [lrange $lines 0 [expr {$start - 1}]] $obstructions [lrange $lines $end end]] "\n"]
close $file

# NETLIST
# Fill and decap cells have no signal pin and stay out. The antenna diode stays
# in, since the SPEF and the chip's LVS both see it.
set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells $fillers $::env(HANDOFF_NETLIST)
