set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# SKIPPED FLOP
# The 101st flop of segment 0 takes the 100th flop's scan input, and the
# 100th is left out of the chain.
set channel [open $::env(CHECK_CHAINS)]
set flops [list]
foreach line [split [read $channel] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "chain" && [llength $flops] > 0} {
    break
  }
  if {[lindex $words 1] eq "flop"} {
    lappend flops [lindex $words 2]
  }
}
close $channel
set skipped [$block findInst [lindex $flops 99]]
set follower [$block findInst [lindex $flops 100]]
set input [[$skipped findITerm SCD] getNet]
[$skipped findITerm SCD] disconnect
[$follower findITerm SCD] disconnect
[$follower findITerm SCD] connect $input
puts "[$follower getName] skips [$skipped getName]"

# MISSING EXIT LATCH
# scan_out[1] is taken straight from the latch's input.
set latch [$block findInst scan_lockup_exit_1]
set data [[$latch findITerm D] getNet]
[$latch findITerm D] disconnect
set bterm [$block findBTerm "scan_out\[1\]"]
$bterm disconnect
$bterm connect $data
puts "scan_out\[1\] bypasses [$latch getName]"

write_db $::env(BAD_ODB)
