source $::env(FLOW_DIR)/common.tcl

read_db $::env(RESULTS)/2_floorplan.odb
set_dont_use $dont_use
read_constraints $::env(SDC)
set_parasitics_estimate
set_routing_layers -signal [join $::env(ROUTING_LAYERS) -]

# BAND FENCES
# The macros span the partition west of the east column, so a net between
# two bands can only pass through the column. The placer reads wire length
# straight across a macro and would spread a lane over both sides of coef1,
# so the lanes and the coefficient data registers are fenced into the lane
# band, and the hold buffers and reference data registers into the
# reference read band, between the keep-outs in front of the macro pins.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set bank_edges [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_bank_(\w+)} [$inst getName] match bank]} {
    dict set bank_edges $bank [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set pin_halo [expr {round(20 * $dbu)}]
set row [expr {round(3.78 * $dbu)}]
set fences {
  lane_band coef1 coef0 {update* u_bank_coef0/* lane1.u_bank_coef1/*}
  read_band ref1 ref0 {hold* u_bank_ref0/* lane1.u_bank_ref1/*}
}
foreach {name lower upper patterns} $fences {
  if {![dict exists $bank_edges $lower] || ![dict exists $bank_edges $upper]} {
    continue
  }
  set bottom [expr {([lindex [dict get $bank_edges $lower] 1] + $pin_halo + $row - 1) / $row * $row}]
  set top [expr {([lindex [dict get $bank_edges $upper] 0] - $pin_halo) / $row * $row}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [$core xMin] $bottom [$core xMax] $top
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        break
      }
    }
  }
}

# At the top the strip's units get regions by data flow (place_strip.tcl).
if {$::env(TOP) eq "eca"} {
  source $::env(FLOW_DIR)/place_strip.tcl
}

# Spare groups are fixed among the keep-outs, beside the units that
# place_strip.tcl gave regions (place_spares.tcl).
source $::env(FLOW_DIR)/place_spares.tcl

# The placer counts every keep-out as fixed area inside each fence and then
# diverges, so the keep-outs are lifted for global placement and set again
# for the legalizer.
set keep_outs [list]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}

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
# At the top the timing-driven mode stops in its trial rebuffering
# (RSZ-2008, no wire step options on a u_step net) once the data-flow regions
# are set, so the top is placed for wire length and repaired afterwards.
if {$::env(TOP) eq "eca"} {
  global_placement -density $density
} else {
  global_placement -density $density -timing_driven
}

# At the top, cells left over a partition or in the north margin move down
# into the strip (place_lower.tcl).
if {$::env(TOP) eq "eca"} {
  source $::env(FLOW_DIR)/place_lower.tcl
}

foreach box $keep_outs {
  odb::dbBlockage_create $block {*}$box
}

# The fences have served once the cells stand in their bands. The legalizer
# fails on cells of other units in a fenced band, so they go before it.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# REPORTS
estimate_parasitics -placement
report_wns > $::env(RESULTS)/3_1_place_gp_timing.rpt
report_tns >> $::env(RESULTS)/3_1_place_gp_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $::env(RESULTS)/3_1_place_gp_timing.rpt

save_stage 3_1_place_gp
