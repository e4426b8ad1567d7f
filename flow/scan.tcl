yosys -import

set top $::env(TOP)
set results $::env(RESULTS)
set liberty $::env(LIB_SLOW)

read_liberty -lib $liberty
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib $lib
}
read_verilog -lib $results/1_synth_blackboxes.v
read_verilog $results/1_synth.v
hierarchy -check -top $top

# FLOPS THAT STAY PLAIN
# The TAP and the test-mode controller run the test itself, and a
# synchronizer's first stage may go metastable, so none of them joins a chain.
# Elaboration names each module copy <module>$<instance path>, so the copies
# below a test module are found by their path.
set modules [lrange [split [string trim [tee -q -s result.string ls]] "\n"] 1 end]
set modules [lmap module $modules {string trim $module}]
set test_paths [list]
foreach module $modules {
  if {[regexp {^(eca_tap|eca_test_ctrl)\$(.+)$} $module match name path]} {
    lappend test_paths $path
  }
}
foreach module $modules {
  lassign [split $module $] name path
  set pattern [string map {\\ \\\\ * \\* ? \\? [ \\[ ] \\]} $module]
  foreach test_path $test_paths {
    if {$path eq $test_path || [string match $test_path.* $path]} {
      setattr -set scan_plain 1 $pattern/t:sg13g2_dfrbpq_1
    }
  }
  if {$name in {eca_sync eca_reset_sync}} {
    setattr -set scan_plain 1 $pattern/first_stage*
  }
}
select -set plain a:scan_plain t:sg13g2_dfrbpq_1 %i
select -set scan t:sg13g2_dfrbpq_1 @plain %d

# SWAP
techmap -map $::env(FLOW_DIR)/scan_map.v @scan
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean

# REPORTS AND NETLIST
tee -o $results/1_scan_plain.rpt select -list @plain
tee -o $results/1_scan_count.rpt select -count t:sg13g2_sdfrbpq_1
tee -a $results/1_scan_count.rpt select -count t:sg13g2_dfrbpq_1
check -assert -mapped
set stat_args [list -top $top -liberty $liberty]
foreach lib $::env(MACRO_LIBS) {
  lappend stat_args -liberty $lib
}
tee -o $results/1_scan_stat.rpt stat {*}$stat_args
write_verilog -noexpr -noattr -nohex -nodec $results/1_scan.v.tmp
file rename -force $results/1_scan.v.tmp $results/1_scan.v
