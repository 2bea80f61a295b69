source [file join [file dirname [info script]] plan.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails, Metal5 straps east to west and TopMetal1 straps north to
# south. The TopMetal1 straps are the block's supply pins. TopMetal2 is left
# to the chip.
set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double($::plan(dbu))}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Each Metal5 strap runs along the middle of a row, because the rail stacks
# up to TopMetal1 cannot pass a strap of their own net lying over a rail.
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch [expr {20 * $row_height}] \
  -offset [expr {5.5 * $row_height}]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRIDS
# The SRAMs' supply pins run north to south on Metal4, with VDD! short and
# next to the signal pins, VDDARRAY! on the rest of the height. Metal5 straps
# cross all of them, and one VDD strap lies over the short pins in either
# orientation. The grid's halo is half the rows' halo, so the vias of the
# last rail before a macro stay clear of it.
set strap_pitch 30.0
set strap_width 2.0
set short_vdd_offset 12.0
set block [ord::get_db_block]
foreach orient {R0 MX} {
  foreach kind {feature model} {
    set names {}
    foreach inst [$block getInsts] {
      if {[$inst getOrient] eq $orient && [[$inst getMaster] getName] eq $::plan(${kind}_master)} {
        lappend names "^[string map {\\ \\\\ [ \\[ ] \\] . \\.} [$inst getName]]\$"
      }
    }
    if {[llength $names] == 0} {
      continue
    }
    if {$orient eq "R0"} {
      set offset $short_vdd_offset
    } else {
      set top [expr {$::plan(${kind}_height) - $short_vdd_offset}]
      set offset [expr {$top - floor($top / $strap_pitch) * $strap_pitch}]
    }
    set grid sram_${kind}_$orient
    define_pdn_grid -name $grid -voltage_domains CORE -macro -instances $names \
      -halo [expr {$::plan(halo) / 2}] -grid_over_boundary -starts_with POWER
    add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -pitch $strap_pitch -offset $offset
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
  }
}
