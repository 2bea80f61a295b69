read_db $::env(FAULT_ODB_IN)
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
  if {[$obstruction getInstance] eq "NULL"} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "fault: $removed routing blockages removed"
write_db $::env(FAULT_ODB_OUT)
