source $::env(FLOW_DIR)/common.tcl

read_db $::env(RESULTS)/5_3_eco.odb
set top_layer [lindex $::env(ROUTING_LAYERS) end]
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
set block [ord::get_db_block]

# JUMPERS
# Diodes leave a Metal2 ratio that the kit counts without the diffusion, as
# on two channel nets of the rebuilt top (212 against 200 with five diodes
# each). Each net that still violates is routed again on its own, with
# jumpers to a higher layer where the ratio needs them.
set report $::env(RESULTS)/5_4_antenna.rpt
check_antennas -report_file $report
set channel [open $report]
set names [regexp -all -inline -line {^Net: (\S+)} [read $channel]]
close $channel
set nets [list]
foreach {match name} $names {
  lappend nets [$block findNet $name]
}
puts "nets routed again: [llength $nets]"

if {[llength $nets] > 0} {
  global_route -start_incremental
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -allow_congestion
  repair_antennas sg13g2_antennanp -jumper_only
  detailed_route -output_drc $::env(RESULTS)/5_4_antenna_drc.rpt -verbose 1
  check_antennas -report_file $report
}

set violations [ant::antenna_violation_count]
set router [drt::detailed_route_num_drvs]
set channel [open $report a]
puts $channel "nets routed again [llength $nets]"
puts $channel "antenna violations $violations"
close $channel
if {$violations > 0 || ([llength $nets] > 0 && $router > 0)} {
  error "antenna stage: $violations antenna and $router router violations left"
}

save_stage 5_4_antenna
