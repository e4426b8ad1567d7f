source $::env(FLOW_DIR)/common.tcl

read_db $::env(RESULTS)/$::env(ABSTRACT_SOURCE).odb
set top $::env(TOP)
set corner $::env(CORNER)

# LAYOUT VIEW
# Every layer that the partition uses is blocked whole, so the top routes
# nothing across it. Each pin carries the gate and diffusion areas on its
# net, so that the top's router, repair and antenna check count the gates
# behind an input.
if {$corner eq "slow"} {
  source $::env(FLOW_DIR)/lef_antennas.tcl
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/$top.lef.tmp
  write_lef_antennas $::env(RESULTS)/$top.lef.tmp \
    [list $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef {*}$::env(MACRO_LEFS)]
  file rename -force $::env(RESULTS)/$top.lef.tmp $::env(RESULTS)/$top.lef
}

# TIMING VIEW
# One corner per session: with several loaded, the fast view would take the
# slow clock-to-output and hide hold misses at the top. Once the tree is
# built the port budgets count from its mean arrival, and a routed partition
# is timed on its extracted wires.
if {[lindex [split $::env(ABSTRACT_SOURCE) _] 0] >= 4} {
  set ::clock_tree_built 1
}
read_constraints $::env(SDC)
if {[lindex [split $::env(ABSTRACT_SOURCE) _] 0] >= 5} {
  read_spef $::env(RESULTS)/$::env(ABSTRACT_SOURCE).spef
} else {
  set_parasitics_estimate
  estimate_parasitics -placement
}
write_timing_model -library_name ${top}_$corner $::env(RESULTS)/${top}_$corner.lib.tmp
file rename -force $::env(RESULTS)/${top}_$corner.lib.tmp $::env(RESULTS)/${top}_$corner.lib
