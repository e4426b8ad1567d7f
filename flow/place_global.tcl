source $::env(FLOW_DIR)/common.tcl

read_db $::env(RESULTS)/2_floorplan.odb
set_dont_use $dont_use
read_constraints $::env(SDC)
set_parasitics_estimate
set_routing_layers -signal [join $::env(ROUTING_LAYERS) -]

# GLOBAL PLACEMENT
# The placer may pack bins to 60%, so that after the tree and repair add
# their 20% the densest bins stay near 72% and leave room for routing.
set density 0.60
global_placement -skip_io -density $density

# PINS
# Placed on the cells' first positions, then the cells are placed again
# against the pins. Pins may take adjacent tracks, so that the 88 AHB-Lite
# pins of the top fit over one 30 um channel.
source $::env(FLOW_DIR)/pins_$::env(TOP).tcl
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks
global_placement -density $density -timing_driven

# REPORTS
estimate_parasitics -placement
report_wns > $::env(RESULTS)/3_1_place_gp_timing.rpt
report_tns >> $::env(RESULTS)/3_1_place_gp_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $::env(RESULTS)/3_1_place_gp_timing.rpt

save_stage 3_1_place_gp
