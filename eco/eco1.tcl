source $::env(FLOW_DIR)/common.tcl

read_db $::env(ECO_START)
set_dont_use $dont_use
set ::clock_tree_built 1
set top_layer [lindex $::env(ROUTING_LAYERS) end]
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report $::env(RESULTS)/5_4_eco1.rpt
set channel [open $report w]

set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
global_route -start_incremental

# EDITS
# Each edit names the pin, the net it must be on in release 1.1 and the net
# it moves to. A pin on any other net stops the stage, so that the script
# never runs on a database it was not written for.
set touched [dict create]
proc touch {net} {
  if {![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc rewire {inst_name pin from to} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $inst_name has no pin $pin"
  }
  set net [$iterm getNet]
  set name [expr {$net eq "NULL" ? "" : [$net getName]}]
  if {$name ne $from} {
    error "ECO: $inst_name/$pin is on '$name', not on '$from'"
  }
  set target [eco_net $to]
  if {$net ne "NULL"} {
    touch $net
  }
  $iterm disconnect
  $iterm connect $target
  touch $target
  puts $::channel [format "%-26s %-7s %-32s -> %s" $inst_name $pin $from $to]
}

# The TAP's spare group is kept from repair by dont_touch
foreach name {spare_tap_low0 spare_tap_low1} {
  [$block findNet $name] setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[string match spare_tap_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# The flop goes on the tck leaf whose buffer is nearest
set flop [$block findInst spare_tap_flop]
lassign [$flop getLocation] flop_x flop_y
set leaf ""
set leaf_distance 0
foreach net [$block getNets] {
  if {![string match clknet_*_leaf_tck_root [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
      if {$leaf eq "" || $distance < $leaf_distance} {
        set leaf [$net getName]
        set leaf_distance $distance
      }
    }
  }
}
if {$leaf eq ""} {
  error "ECO: no tck leaf net"
}
puts $channel [format "tck leaf %s, buffer %.1f um from the flop" $leaf [expr {double($leaf_distance) / $dbu}]]

# BIST status valid only after the run's done is seen
rewire spare_tap_inv A spare_tap_low0 u_tap/bist_done_sync
rewire spare_tap_inv Y "" eco1_bist_done_n
rewire spare_tap_nor2 A spare_tap_low0 eco1_bist_done_n
rewire spare_tap_nor2 B spare_tap_low0 u_tap/bist_running
rewire spare_tap_nor2 Y "" eco1_bist_status_valid
rewire u_tap/_231_ B_N u_tap/bist_done_sync eco1_bist_status_valid
rewire u_tap/_403_ C u_tap/bist_done_sync eco1_bist_status_valid

# Two inverters of the TAP controller duplicate u_tap/_226_ and _325_, so
# their loads move there and the inverters serve the ECO.
rewire u_tap/u_ctrl/_54_ B u_tap/u_ctrl/_25_ u_tap/_048_
rewire u_tap/u_ctrl/_54_ A u_tap/u_ctrl/_24_ u_tap/_133_
rewire u_tap/u_ctrl/_53_ A u_tap/shift_ir eco1_tm_taken
rewire u_tap/u_ctrl/_53_ Y u_tap/u_ctrl/_25_ eco1_tm_taken_n
rewire u_tap/u_ctrl/_52_ A u_tap/capture_ir eco1_tm_status_n
rewire u_tap/u_ctrl/_52_ Y u_tap/u_ctrl/_24_ eco1_tm_status_done

# Request taken up by the test-mode sequencer
# Its reset comes from the TAP's trst_n buffer with the fewest loads (five),
# since most of them already drive eight pins, the Liberty's fanout limit.
rewire spare_tap_mux2 A0 spare_tap_low0 tm_request
rewire spare_tap_mux2 A1 spare_tap_low0 eco1_tm_taken
rewire spare_tap_mux2 S spare_tap_low0 u_tap/tm_done_sync
rewire spare_tap_mux2 X "" eco1_tm_taken_next
rewire spare_tap_flop D spare_tap_low1 eco1_tm_taken_next
rewire spare_tap_flop CLK spare_tap_low1 $leaf
rewire spare_tap_flop RESET_B spare_tap_low1 u_tap/net4874
rewire spare_tap_flop Q "" eco1_tm_taken

# SCAN_CTRL done only while the request held matches the one taken up
rewire spare_tap_a22oi A1 spare_tap_low1 tm_request
rewire spare_tap_a22oi A2 spare_tap_low1 eco1_tm_taken_n
rewire spare_tap_a22oi B1 spare_tap_low1 u_tap/_113_
rewire spare_tap_a22oi B2 spare_tap_low1 eco1_tm_taken
rewire spare_tap_a22oi Y "" eco1_tm_match
rewire spare_tap_nand2 A spare_tap_low0 u_tap/tm_done_sync
rewire spare_tap_nand2 B spare_tap_low0 eco1_tm_match
rewire spare_tap_nand2 Y "" eco1_tm_status_n
rewire u_tap/_404_ C u_tap/tm_done_sync eco1_tm_status_done

# The ties of the group now drive nothing, and the two freed inverter
# outputs of release 1.1 are left without a driver or load.
foreach name {u_tap/u_ctrl/_24_ u_tap/u_ctrl/_25_} {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] != 0 || [llength [$net getBTerms]] != 0} {
    error "ECO: $name still has pins"
  }
  dict unset touched $name
  odb::dbNet_destroy $net
}

# ROUTE
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS)/5_4_eco1_drc.rpt -verbose 1

# A diode is a new cell, so antennas are repaired with jumpers only.
for {set round 0} {$round < 3} {incr round} {
  check_antennas -report_file $::env(RESULTS)/5_4_eco1_antenna.rpt
  if {[ant::antenna_violation_count] == 0} {
    break
  }
  repair_antennas sg13g2_antennanp -iterations 1 -jumper_only
  detailed_route -output_drc $::env(RESULTS)/5_4_eco1_drc.rpt -verbose 1
}

# METAL ONLY
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    error "ECO: new instance $name"
  }
  if {[dict get $places $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
    puts $channel "moved or changed: $name"
    incr moved
  }
  dict unset places $name
}
if {[dict size $places] != 0} {
  error "ECO: instances removed: [dict keys $places]"
}

puts $channel "nets routed again [dict size $touched]: [lsort [dict keys $touched]]"
puts $channel "cells moved or changed $moved"
puts $channel "router violations [drt::detailed_route_num_drvs]"
puts $channel "antenna violations [ant::antenna_violation_count]"
close $channel
if {$moved != 0 || [drt::detailed_route_num_drvs] != 0 || [ant::antenna_violation_count] != 0} {
  error "ECO: see $report"
}

save_stage 5_4_eco1
