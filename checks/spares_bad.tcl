# A copy of a database without its spare cells but group g0's ties, so that
# the area check must fail on the spare share and on an incomplete group.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match spare_g0_tie* [$inst getName]]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
  }
}
write_db $::env(BAD_ODB)
