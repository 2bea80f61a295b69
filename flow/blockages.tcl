# SOFT BLOCKAGES
# PLACE_SOFT_BLOCKAGES lists boxes {x0 y0 x1 y1} in um that global placement
# keeps clear. Legalization and repair may still use them.
set block [ord::get_db_block]
set dbu $::plan(dbu)
foreach box $::env(PLACE_SOFT_BLOCKAGES) {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
  puts [format "rows: soft blockage x %.2f to %.2f um, y %.2f to %.2f um" $x0 $x1 $y0 $y1]
}
