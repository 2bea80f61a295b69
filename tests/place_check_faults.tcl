set settings {CORNERS SLOW_LIB_FILES FAST_LIB_FILES}
set file [open $::env(CHECK_VARS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set env\((\w+)\) } $line -> name] && $name in $settings} {
    eval $line
  }
}
close $file

# PLACED DESIGN
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
set ::env(REPORTS_DIR) $::env(CHECK_WORK)
set ::env(RESULTS_DIR) $::env(CHECK_WORK)
set ::env(DRAYTONITE_SDC) $::env(CHECK_SDC)
proc orfs_write_db {path} {}

# FAULT
set block [ord::get_db_block]
set case $::env(CHECK_CASE)
switch $case {
  lookup {
    set copy [file join $::env(CHECK_WORK) lookup.sdc]
    file copy -force $::env(CHECK_SDC) $copy
    set sdc [open $copy a]
    puts $sdc "set_input_delay 1.0 -clock core_clk \[get_ports feat_strobe\]"
    close $sdc
    set ::env(DRAYTONITE_SDC) $copy
    set expected {SDC lookup matches nothing: get_ports feat_strobe}
  }
  endpoint {
    foreach inst [$block getInsts] {
      if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        [$inst findITerm CLK] disconnect
        break
      }
    }
    set expected {unconstrained endpoints}
  }
  macro {
    set lanes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "BLOCK" && [string match *g_lane* [$inst getName]]} {
        lappend lanes $inst
      }
    }
    set box [[lindex $lanes 0] getBBox]
    set moved [lindex $lanes 1]
    $moved setPlacementStatus PLACED
    $moved setLocation [expr {[$box xMin] + 100000}] [$box yMin]
    $moved setPlacementStatus FIRM
    set expected {overlaps}
  }
  supply {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        [$inst findITerm VDD!] disconnect
        break
      }
    }
    set expected {is not on a supply net}
  }
  revision {
    set tie [$block findInst u_ring.u_revision.u_bit0]
    set pin [$tie findITerm L_HI]
    $tie setDoNotTouch 0
    [$pin getNet] setDoNotTouch 0
    $pin disconnect
    set expected {u_ring.u_revision.u_bit0 drives nothing}
  }
}

# CHECK
set failed [catch {source $::env(CHECK_SCRIPT)} message]
if {!$failed} {
  puts "faults: the place check passed the $case fault"
  exit 1
}
if {[lsearch -glob $::place_faults "*$expected*"] < 0} {
  puts "faults: the place check failed the $case fault without naming it ($message)"
  exit 1
}
puts "faults: $case caught: [lindex $::place_faults [lsearch -glob $::place_faults "*$expected*"]]"
