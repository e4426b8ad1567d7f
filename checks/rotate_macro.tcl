# Writes a copy of a placed partition with coef0 mirrored, so that its pins
# face north, for the floorplan check to fail on.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set turned 0
foreach inst [$block getInsts] {
  if {[string match *u_bank_coef0* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
    incr turned
  }
}
if {$turned != 1} {
  error "found $turned coef0 macros, not one"
}
write_db $::env(BAD_ODB)
