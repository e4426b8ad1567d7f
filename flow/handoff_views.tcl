source $::env(FLOW_DIR)/common.tcl

read_db $::env(LEVEL_DIR)/6_final.odb
set top [[ord::get_db_block] getName]
set output $::env(OUTPUT)

# LAYOUT VIEW
# Every layer that the block uses is blocked whole, as in the partition's
# own view, so the chip routes only above TopMetal1. The pins carry their
# antenna areas, as the partition's do.
if {$::env(VIEW) eq "lef"} {
  source $::env(FLOW_DIR)/lef_antennas.tcl
  write_abstract_lef -bloat_occupied_layers $output.tmp
  write_lef_antennas $output.tmp [list $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef {*}$::env(MACRO_LEFS)]
  file rename -force $output.tmp $output
  exit
}

# PARASITICS
# Only for a corner whose final stage left none. Slow and fast take the
# capacitance unit that sign-off scales them by, as flow/extract.tcl does.
if {$::env(VIEW) eq "spef"} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $output.tmp
  set unit [dict get {slow 1.12 typ 1 fast 0.88} $::env(CORNER)]
  set channel [open $output.tmp]
  set text [read $channel]
  close $channel
  set channel [open $output.tmp w]
  puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF"]
  close $channel
  file rename -force $output.tmp $output
  exit
}

# CONSTRAINTS OF A MODE
# Both corners on their final wires, so that each port budget refers to the
# register nearest the mean arrival at both, as in the flow
if {$::env(VIEW) eq "sdc"} {
  read_spef -corner slow $::env(SPEF_SLOW)
  read_spef -corner fast $::env(SPEF_FAST)
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  write_sdc -no_timestamp -digits 4 $output.tmp
  file rename -force $output.tmp $output
  exit
}

# TIMING VIEW
# One corner in this session, on the final wires of that corner. The SDC
# has no driving cell on the clock ports, because write_timing_model would
# count it into every arc.
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
read_spef $::env(SPEF)
write_timing_model -library_name ${top}_$::env(CORNER) -cell_name $top $output.tmp

# CLOCK ARRIVAL
# The mean arrival at the registers is the latency that the chip's tree
# balances to. It is written beside the view for the notes.
set channel [open $::env(LATENCY) w]
foreach clock {clk hclk tck} {
  puts $channel [format "%s %s mean_arrival_ns %.4f" $::env(CORNER) $clock [mean_clock_arrival $clock]]
}
close $channel
file rename -force $output.tmp $output
