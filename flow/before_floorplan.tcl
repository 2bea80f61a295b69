# REVISION CELLS
# The flow's tie repair would replace every tie cell with new ones beside
# its loads. The revision ties keep their names and nets, so that a metal
# change finds them.
set revision_cells [get_cells {u_ring.u_revision.u_bit*}]
if {[llength $revision_cells] != 4} {
  error "floorplan: expected 4 revision tie cells, found [llength $revision_cells]"
}
set_dont_touch $revision_cells
set_dont_touch [get_nets -of_objects [get_pins -of_objects $revision_cells -filter "direction == output"]]
