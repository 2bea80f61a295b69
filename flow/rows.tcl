source [file join [file dirname [info script]] plan.tcl]

# ROWS AROUND MACROS
# Pieces under 14 um would get no taps beside a macro, so none are kept.
set min_row 14.0
cut_rows -halo_width_x $::plan(halo) -halo_width_y $::plan(halo) -row_min_width $min_row

# ROWS IN THE KEEP-OUT
# Rows that reach into the keep-out are cut back to its west edge.
set block [ord::get_db_block]
set dbu $::plan(dbu)
set keepout_x0 [expr {round([lindex $::plan(keepout) 0] * $dbu)}]
set keepout_y0 [expr {round([lindex $::plan(keepout) 1] * $dbu)}]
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
