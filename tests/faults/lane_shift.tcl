# ============================================================================
# lane_shift.tcl  South-west partition moved five microns down
# ============================================================================

set database $::env(FAULT_DB)
set lane     u_lane2
set_thread_count $::env(THREADS)

read_db $database
set block [ord::get_db_block]
set inst  [$block findInst $lane]
if {$inst eq "NULL"} {
  error "no $lane in $database"
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y - 5 * [$block getDbUnitsPerMicron]}]

write_db $database
puts "lane shift: $lane moved 5 um down"
