# SCAN FLOP SWAP
# Every flop becomes its scan twin (sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1 and
# so on) with the same name and connections. SCE goes to scan_en. SCD takes
# the flop's own output until the chains are stitched after placement, so
# no scan input floats.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
  error "scan: no scan_en port"
}
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_df\w+$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set twin [$db findMaster [string map {sg13g2_df sg13g2_sdf} $master_name]]
  if {$twin eq "NULL"} {
    error "scan: $name ($master_name) has no scan twin"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  if {[dict exists $connections Q]} {
    set output [dict get $connections Q]
  } elseif {[dict exists $connections Q_N]} {
    set output [dict get $connections Q_N]
  } else {
    error "scan: $name drives nothing"
  }
  [$scan_flop findITerm SCD] connect $output
  $scan_flop setDoNotTouch $dont_touch
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
