source $::env(FLOW_DIR)/common.tcl

read_db $::env(RESULTS)/3_1_place_gp.odb
set_dont_use $dont_use
read_constraints $::env(SDC)
set_parasitics_estimate
set_routing_layers -signal [join $::env(ROUTING_LAYERS) -]

# TIE CELLS
# Synthesis leaves one tie cell of each kind per module. Each is replaced by
# ties that serve up to eight loads (the cells' fanout limit in the Liberty)
# within one 20 um bin, placed at their loads' centre. One tie per load would
# add about 8,000 cells to the partition, on the scan pins and on the flops
# without reset.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set bin [expr {20 * $dbu}]
set tie_fanout 8
foreach {master_name port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set loads [list]
  foreach inst [get_cells -filter "ref_name == $master_name" *] {
    # Spare groups keep ties of their own (place_spares.tcl)
    if {[string match spare_* [get_full_name $inst]]} {
      continue
    }
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend loads [list [expr {$y / $bin}] [expr {$x / $bin}] $x $y [get_full_name $pin]]
      disconnect_pin $net $pin
    }
    # A tie that also drives a port (scan_out) keeps that port alone
    if {[llength [get_ports -quiet -of_objects $net]] == 0} {
      delete_instance $inst
      delete_net $net
    }
  }
  set loads [lsort -integer -index 1 [lsort -integer -index 2 $loads]]
  set loads [lsort -integer -index 0 $loads]
  set count 0
  for {set first 0} {$first < [llength $loads]} {incr first $tie_fanout} {
    set group [lrange $loads $first [expr {$first + $tie_fanout - 1}]]
    set name ${master_name}_shared_$count
    make_instance $name $master_name
    set net [make_net $name]
    connect_pin $net $name/$port
    set x_sum 0
    set y_sum 0
    foreach load $group {
      lassign $load row column x y pin
      connect_pin $net $pin
      incr x_sum $x
      incr y_sum $y
    }
    set tie [$block findInst $name]
    $tie setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
    $tie setPlacementStatus PLACED
    incr count
  }
}
global_connect

# ELECTRICAL REPAIR
# Port buffers give the timing view a defined driver and load at every pin.
# Then slew, capacitance and fanout are repaired on the placed nets, which
# were left unbuffered after synthesis.
buffer_ports
estimate_parasitics -placement
repair_design

# COLUMN REPEATERS
puts "column repeaters: [add_column_repeaters SIGNAL column]"

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY OF THE PLACED CELLS
foreach name {VDD VSS} {
  check_power_grid -net $name -error_file $::env(RESULTS)/3_place_grid_$name.rpt
}

# REPORTS
estimate_parasitics -placement
set report $::env(RESULTS)/3_place_timing.rpt
report_wns > $report
report_tns >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format end >> $report
foreach {label from to} [list \
  "INPUTS TO REGISTERS" [all_inputs] [all_registers -data_pins] \
  "REGISTERS TO REGISTERS" [all_registers -clock_pins] [all_registers -data_pins] \
  "REGISTERS TO OUTPUTS" [all_registers -clock_pins] [all_outputs]] {
  set channel [open $report a]
  puts $channel "\n$label"
  close $channel
  report_checks -path_delay max -from $from -to $to -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report
}

# CELL COUNT AND AREA BY KIND
set kinds {logic flop buffer tie}
foreach kind $kinds {
  set kind_count($kind) 0
  set kind_area($kind) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  switch -glob [$master getName] {
    sg13g2_tie* {set kind tie}
    sg13g2_buf_* - sg13g2_dlygate* {set kind buffer}
    sg13g2_*df* {set kind flop}
    default {set kind logic}
  }
  incr kind_count($kind)
  set kind_area($kind) [expr {$kind_area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set channel [open $::env(RESULTS)/3_place_cells.rpt w]
foreach kind $kinds {
  puts $channel [format "%-8s %7d cells %10.0f um2" $kind $kind_count($kind) $kind_area($kind)]
}
set total [expr {$kind_count(logic) + $kind_count(flop) + $kind_count(buffer) + $kind_count(tie)}]
set total_area [expr {$kind_area(logic) + $kind_area(flop) + $kind_area(buffer) + $kind_area(tie)}]
puts $channel [format "%-8s %7d cells %10.0f um2" total $total $total_area]
close $channel

save_stage 3_place
