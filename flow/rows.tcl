source [file join [file dirname [info script]] plan.tcl]

# ROWS AROUND MACROS
# Pieces under 14 um would get no taps beside a macro, so none are kept.
set min_row 14.0
cut_rows -halo_width_x $::plan(halo) -halo_width_y $::plan(halo) -row_min_width $min_row

# ROWS IN THE KEEP-OUT
# Rows that reach into the keep-out or its clearance are cut back to the
# clearance west of it, so that the wells and implants of the row ends stay
# out of the square.
set block [ord::get_db_block]
set dbu $::plan(dbu)
set clearance $::plan(keepout_clearance)
set keepout_x0 [expr {round(([lindex $::plan(keepout) 0] - $clearance) * $dbu)}]
set keepout_y0 [expr {round(([lindex $::plan(keepout) 1] - $clearance) * $dbu)}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y0 || [$box xMax] <= $keepout_x0} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set origin [$row getOrigin]
  set x [lindex $origin 0]
  set sites [expr {($keepout_x0 - $x) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  incr cut
  if {$sites * $site_width >= $min_row * $dbu} {
    odb::dbRow_create $block $name $site $x [lindex $origin 1] $orient HORIZONTAL $sites $site_width
  }
}
puts "rows: $cut rows cut at the keep-out, [llength [$block getRows]] rows left"

# BAND
# Where the macros beside the band line up, the macro placer covers the band
# with soft blockages, which would keep the read registers out of it.
if {[info exists ::plan(band)] && [info exists ::plan(pin_targets)]} {
  set band_y0 [expr {round(($::plan(feature_top) + $::plan(halo)) * $dbu)}]
  set band_y1 [expr {round(($::plan(pairs_bottom) - $::plan(halo)) * $dbu)}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box yMin] >= $band_y0 && [$box yMax] <= $band_y1} {
      odb::dbBlockage_destroy $blockage
      puts "rows: soft blockage removed from the band"
    }
  }
}

# SOFT BLOCKAGES
if {[info exists ::env(PLACE_MOUTH_BLOCKAGES)] && $::env(PLACE_MOUTH_BLOCKAGES) ne ""} {
  source [file join [file dirname [info script]] blockages.tcl]
}
