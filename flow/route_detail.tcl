source $::env(FLOW_DIR)/common.tcl

read_db $::env(RESULTS)/5_1_grt.odb
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints $::env(SDC)
set top_layer [lindex $::env(ROUTING_LAYERS) end]
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer

# DETAILED ROUTE
# The global routes stored with the database are the guides.
detailed_route -output_drc $::env(RESULTS)/5_route_drc.rpt -drc_report_iter_step 8 -verbose 1

# ANTENNAS
# Routing moves wires off their global routes, so the check is repeated on
# the final wires, and a violation gets a diode and its net is routed again.
for {set round 0} {$round < 3} {incr round} {
  check_antennas -report_file $::env(RESULTS)/5_route_antenna.rpt
  if {[ant::antenna_violation_count] == 0} {
    break
  }
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  detailed_route -output_drc $::env(RESULTS)/5_route_drc.rpt -verbose 1
}

set report $::env(RESULTS)/5_route.rpt
set channel [open $report w]
puts $channel "router violations [drt::detailed_route_num_drvs]"
puts $channel "antenna violations [ant::antenna_violation_count]"
close $channel

save_stage 5_route
