# A copy of a database with extra delay cells under the names that hold
# repair gives its buffers, so that the area check must fail on the hold
# buffer share. The cells are left unplaced and unconnected.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
for {set i 0} {$i < $::env(BAD_CELLS)} {incr i} {
  odb::dbInst_create $block $master hold[expr {900000 + $i}]
}
write_db $::env(BAD_ODB)
