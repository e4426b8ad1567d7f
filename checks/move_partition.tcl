# Writes a copy of the top with one partition moved, for the scan chain
# check's hops across the partition's edge to fail on.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set inst [$block findInst $::env(MOVE_INSTANCE)]
if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
  error "$::env(MOVE_INSTANCE) is no partition of the top"
}
set dbu [$block getDefUnits]
lassign [$inst getLocation] x y
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + round($::env(MOVE_X) * $dbu)}] [expr {$y + round($::env(MOVE_Y) * $dbu)}]
$inst setPlacementStatus $status
puts "[$inst getName] moved from ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) by ($::env(MOVE_X), $::env(MOVE_Y)) um"
write_db $::env(BAD_ODB)
