set directory $::env(HANDOFF_DIR)
set corners $::env(HANDOFF_CORNERS)
set faults 0
proc fault {message} {
  global faults
  puts "FAIL  $message"
  incr faults
}

set settings {TECH_LEF SC_LEF ADDITIONAL_LEFS}
foreach corner $corners {
  lappend settings [string toupper $corner]_LIB_FILES
}
set file [open $::env(HANDOFF_VARS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set env\((\w+)\) } $line -> name] && $name in $settings} {
    eval $line
  }
}
close $file

# NETLIST AND PARASITICS
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $directory/draytonite.v
link_design draytonite
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
puts "netlist: [llength $ports] ports, [llength [get_cells *]] cells"
foreach corner $corners {
  read_spef -name $corner -corner $corner $directory/draytonite_$corner.spef
  sta::redirect_string_begin
  report_parasitic_annotation -name $corner -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text]} {
    fault "no annotation report for the $corner SPEF"
    continue
  }
  # Unused SRAM outputs (B_DOUT of the model macros) drive no wire and count as open.
  set open_drivers {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [llength [get_nets -quiet -of_objects $pin]] == 0} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend open_drivers $name
    }
  }
  if {[llength $open_drivers] > 0} {
    fault "[llength $open_drivers] loaded drivers without parasitics in the $corner SPEF, [lindex $open_drivers 0] first"
  } else {
    puts "spef $corner: every loaded driver annotated"
  }
}

# TIMING VIEWS
foreach corner $corners {
  read_liberty -corner $corner $directory/draytonite_$corner.lib
  set cell [get_lib_cells -quiet draytonite_$corner/draytonite]
  if {$cell eq ""} {
    fault "draytonite_$corner.lib holds no cell draytonite"
    continue
  }
  set pins [lsort [lmap pin [get_lib_pins -of_objects $cell] {get_property $pin name}]]
  set bus_ports [lsort -unique [lmap port $ports {regsub {\[\d+\]$} $port {}}]]
  set missing {}
  foreach port $bus_ports {
    if {$port ni $pins && [lsearch -glob $pins "$port\\\[*"] < 0} {
      lappend missing $port
    }
  }
  if {[llength $missing] > 0} {
    fault "draytonite_$corner.lib lacks the ports $missing"
  } else {
    puts "liberty $corner: cell draytonite with [llength $pins] pins"
  }
}

# ABSTRACT
read_lef $directory/draytonite.lef
set master [[ord::get_db] findMaster draytonite]
if {$master eq "NULL"} {
  fault "draytonite.lef holds no macro draytonite"
} else {
  set signal_pins 0
  set supply_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "TopMetal1"} {
            fault "supply pin [$mterm getName] has a shape on [[$box getTechLayer] getName]"
          }
        }
      }
      lappend supply_pins [$mterm getName]
    } else {
      incr signal_pins
    }
  }
  if {$signal_pins != [llength $ports]} {
    fault "draytonite.lef has $signal_pins signal pins for [llength $ports] ports"
  }
  if {[lsort $supply_pins] ne {VDD VSS}} {
    fault "draytonite.lef has the supply pins {$supply_pins}, not VDD and VSS"
  }
  set blocked [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {$layer ni $blocked} {
      fault "draytonite.lef does not block $layer"
    }
  }
  puts [format "lef: %.2f x %.2f um, %d signal pins, supply pins %s, blocked %s" \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] $signal_pins $supply_pins $blocked]
}

if {$faults > 0} {
  puts "handoff check: FAIL ($faults)"
  exit 1
}
puts "handoff check: PASS"
