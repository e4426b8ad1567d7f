yosys -import

set top $::env(TOP)
set results $::env(RESULTS)
set liberty $::env(LIB_SLOW)

# VIEWS OF CELLS AND MACROS
# The kit cells that the RTL instantiates (the clock gate) and the SRAMs stay
# black boxes taken from their Liberty. A black-boxed partition's SRAMs are
# read too, because the elaborator parses the partition's body.
read_liberty -lib $liberty
foreach lib [concat $::env(MACRO_LIBS) $::env(PARSE_LIBS)] {
  read_liberty -lib $lib
}

# ELABORATION
set slang_args [list --top $top --keep-hierarchy --ignore-assertions]
foreach parameter $::env(PARAMS) {
  lappend slang_args -G $parameter
}
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init

# The elaborator gives a black box's instances the box's local parameters
# and loop variables as parameters. The partitions take no override, so
# every parameter goes.
foreach module $::env(BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}
hierarchy -check -top $top

# Ports of the black boxes, for the stages that read the netlist alone
if {[llength $::env(BLACKBOXES)] > 0} {
  select {*}[lmap module $::env(BLACKBOXES) {string cat = $module}]
  write_verilog -noattr -blackboxes -selected $results/1_synth_blackboxes.v
  select -clear
} else {
  close [open $results/1_synth_blackboxes.v w]
}

# COARSE SYNTHESIS
# Every module keeps its hierarchy, so each unit is mapped on its own, its
# registers keep their names and the scan stage finds the synchronizers and
# the test controller by module.
synth -top $top -run :fine
synth -top $top -run fine:check
chformal -remove
delete t:\$print
opt -purge

# FLIP-FLOPS
# One flop type only, so that the scan stage swaps each flop for its scan twin
# one to one. Flops without a reset get RESET_B tied high.
set dont_use [list *IOPad* sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* \
  sg13g2_dlygate* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* \
  sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*]
set dont_use_args [list]
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $liberty {*}$dont_use_args
opt

# LOGIC MAPPING
# A delay-oriented mapping (dch, map -B 0.9) with gate sizing, in place of
# the default script, which gives slow logic on this kit. Its buffers are
# removed at the floorplan.
setundef -zero
set constraints [open $results/abc.constr w]
puts $constraints "set_driving_cell $::env(PORT_DRIVER)"
puts $constraints "set_load $::env(PORT_LOAD_PF)"
close $constraints
set period_ps [expr {round($::env(CLOCK_PERIOD_NS) * 1000)}]
abc -liberty $liberty {*}$dont_use_args -constr $results/abc.constr -D $period_ps \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

# NAMES AND CONSTANTS
splitnets
opt_clean -purge
yosys rename -wire -suffix _reg t:sg13g2_dfrbpq_1
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# REPORTS AND NETLIST
tee -o $results/1_synth_check.rpt check -mapped
check -assert -mapped
set stat_args [list -top $top -liberty $liberty]
foreach lib $::env(MACRO_LIBS) {
  lappend stat_args -liberty $lib
}
tee -o $results/1_synth_stat.rpt stat {*}$stat_args
write_verilog -noexpr -noattr -nohex -nodec $results/1_synth.v.tmp
file rename -force $results/1_synth.v.tmp $results/1_synth.v
