# ROUTING TRACKS
# Tracks follow the cell grid (site width in x, a ninth of the row in y) on
# every signal layer, so pins are reached on track. The kit's own set misses it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
