source $::env(FLOW_DIR)/common.tcl

read_db $::env(RESULTS)/$::env(CTS_INPUT).odb
set_dont_use $dont_use
read_constraints $::env(SDC)
set_parasitics_estimate
set_routing_layers -signal [join $::env(ROUTING_LAYERS) -]

# EXTRACTED WIRE LOAD
# The platform's estimates give Metal5 0.086 fF/um, and the extracted
# partition 0.195, so the nets between bands, which run on Metal4 and Metal5
# through the east column, read up to 2 ns fast before routing. The layers
# take the extracted partition's values, with capacitance scaled by 1.12 at
# the slow corner and 0.88 at the fast one, as sign-off scales it. Signal
# wires before global routing take the Metal4 and Metal5 mean.
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {layer resistance capacitance} {Metal2 2.5e-3 1.40e-4 Metal3 1.55e-3 1.63e-4 Metal4 0.77e-3 1.56e-4 Metal5 0.85e-3 1.95e-4} {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  set_wire_rc -corner $corner -signal -resistance 0.81e-3 -capacitance [expr {1.75e-4 * $scale}]
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# CLOCK TRUNK
# The clock pin sits at the foot of the east column. The farthest sinks, the
# reference macros, lie about 1.2 mm north of it, so the tree is rooted at
# mid-height on the column's west side: a buffer at the pin drives the trunk
# up the column to the root buffer, and the tree is built below the root.
set column_left [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_left [expr {max($column_left, [[$inst getBBox] xMax])}]
  }
}
set clock_net [$block findNet clk]
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_x [[$clock_pin getBBox] xMin]
set root_x [expr {$column_left + round(20 * $dbu)}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2}]

set sinks [list]
set macro_clocks [list]
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clocks $iterm
  } else {
    lappend sinks $iterm
  }
}

proc place_buffer {name master net_in net_out x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $net_in
  [$inst findITerm X] connect $net_out
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set trunk_net [odb::dbNet_create $block clk_trunk]
set root_net [odb::dbNet_create $block clk_root]
foreach iterm [concat $sinks $macro_clocks] {
  $iterm disconnect
}
place_buffer clk_pin_buffer sg13g2_buf_16 $clock_net $trunk_net [expr {$pin_x - round(20 * $dbu)}] [expr {[$core yMin] + round(4 * $dbu)}]
place_buffer clk_root_buffer sg13g2_buf_16 $trunk_net $root_net $root_x $root_y
foreach iterm $sinks {
  $iterm connect $root_net
}
detailed_placement

# CLOCK TREE
# Liberty limits every net to a fanout of 8, the clock too, so leaf clusters
# hold at most 8 sinks. Clock wires are estimated on Metal3 and Metal4,
# where the tree routes, rather than with the platform's average.
# Non-default rules stay off: repair after the tree stops on them (ODB-0445).
# The macros' clock pins are left off the tree, which would give them a
# subtree of their own and clock them apart from the registers that talk to
# them.
set_wire_rc -clock -layers {Metal3 Metal4}
clock_tree_synthesis -clk_nets clk_root -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -apply_ndr none -repair_clock_nets

# TREE NETS ACROSS MACROS
# The builder clusters sinks by distance, and some nets of the tree reach
# across a macro, which the router can pass only through the east column.
# Each gets its column repeater here, before the macro feeds are chosen and
# timing is repaired, so that both see its delay. The repeater is a 16x
# buffer: a 4x one, added at global route, put 0.4 to 0.6 ns on its branch.
set tree_repeaters [add_column_repeaters CLOCK tree]
set tree_master [[ord::get_db] findMaster sg13g2_buf_16]
foreach inst [$block getInsts] {
  if {[string match *tree_repeater_* [$inst getName]]} {
    $inst swapMaster $tree_master
    [[$inst findITerm X] getNet] setSigType CLOCK
  }
}
puts "tree repeaters: $tree_repeaters"

# MACRO CLOCK PINS
# Each macro gets a buffer of its own beside its clock pins. It shares the
# feed of a leaf buffer within 250 um, the one whose registers are clocked
# nearest the mean of all registers at the slow corner, so that the macro
# stands where the registers stand. A feed net keeps within the fanout limit.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set flop_mean 0.0
set flop_count 0
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  set flop_mean [expr {$flop_mean + [dict get $corners slow]}]
  incr flop_count
}
set flop_mean [expr {$flop_mean / $flop_count}]

set leaves [list]
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  if {[llength [[[$inst findITerm A] getNet] getITerms]] > 8} {
    continue
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      set vertex [lindex [[sta::find_pin [$inst getName]/X] vertices] 0]
      lappend leaves [list $inst [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]]
      break
    }
  }
}
set macros [dict create]
foreach iterm $macro_clocks {
  dict lappend macros [[$iterm getInst] getName] $iterm
}
set pin_halo [expr {round(22 * $dbu)}]
set reach [expr {round(250 * $dbu)}]
dict for {name pins} $macros {
  set inst [$block findInst $name]
  lassign [[lindex $pins 0] getAvgXY] found x y
  set y [expr {[$inst getOrient] eq "R0" ? $y - $pin_halo : $y + $pin_halo}]
  set chosen ""
  set best 0
  foreach leaf $leaves {
    lassign $leaf candidate arrival
    lassign [[$candidate findITerm X] getAvgXY] found leaf_x leaf_y
    if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} {
      continue
    }
    if {$chosen eq "" || abs($arrival - $flop_mean) < $best} {
      set chosen $candidate
      set best [expr {abs($arrival - $flop_mean)}]
    }
  }
  set feed [[$chosen findITerm A] getNet]
  set net_name clk_macro_[regsub -all {[^A-Za-z0-9]+} $name _]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  place_buffer ${net_name}_buffer sg13g2_buf_8 $feed $net $x $y
  foreach iterm $pins {
    $iterm connect $net
  }
}
foreach net {clk_trunk clk_root} {
  [$block findNet $net] setSigType CLOCK
}
detailed_placement

# LEAF BALANCE
# The builder balances the tree on its own estimate, and the column
# repeaters on its nets across macros come after it, so the first build
# clocked the lane band's registers up to 0.58 ns before the west ends of
# the I/O and read bands. The partition's share of the block's 0.7 ns is
# 0.35 ns, and the tree is balanced to 0.30 ns here, which leaves room for
# routing's changes.
source $::env(FLOW_DIR)/clock_balance.tcl
balance_clock_leaves clk 0.30e-9 clk_balance 1
detailed_placement

# TIMING REPAIR
# Port budgets count from the mean clock arrival of the built tree, so the
# constraints are read again before repair. Hold is repaired with a margin
# for the difference between estimated and extracted parasitics.
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
repair_design

# Nets that repair and the tree have left across a macro are estimated
# straight over it, about 500 um short of their route through the column,
# so each gets its column repeater before setup repair sees it.
puts "column repeaters: [add_column_repeaters SIGNAL cts]"
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report $::env(RESULTS)/4_cts_timing.rpt
file delete $report
report_corners $report
foreach corner {slow fast} {
  report_clock_skew -scenes $corner >> $report
  report_clock_latency -scenes $corner >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report

save_stage 4_cts
