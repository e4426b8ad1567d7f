source $::env(FLOW_DIR)/common.tcl

read_db $::env(RESULTS)/$::env(CTS_INPUT).odb
set_dont_use $dont_use
read_constraints $::env(SDC)
set_parasitics_estimate
set_routing_layers -signal [join $::env(ROUTING_LAYERS) -]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc place_buffer {name master net_in net_out x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $net_in
  [$inst findITerm X] connect $net_out
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# PORT NET BUFFERS
# Repair before the tree may have buffered a clock port's net as a long
# wire; those buffers would stand above the trees' roots and delays, so they
# go, found from each clock port through buffers alone.
set port_buffers [list]
foreach port {clk hclk tck} {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] && \
          ![regexp {^clk_} [$inst getName]]} {
        lappend port_buffers [$inst getName]
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
}
if {[llength $port_buffers] > 0} {
  puts "clock port net buffers removed: $port_buffers"
  remove_buffers {*}$port_buffers
}

# PARTITION CLOCK PINS
# Each partition's clock pin sits at the foot of its east column, on the
# partition's south edge.
set partitions [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eca_port"} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
set pin_x [list]
foreach inst $partitions {
  lassign [[$inst findITerm clk] getAvgXY] found x y
  lappend pin_x $x
  set pin_y $y
}

# TOP SINKS
# Every register and clock gate of the top is served by the tap of the
# partition pin nearest to it in x, so each quarter of the strip has a tree
# of its own.
# The lockup latch after each partition segment is clocked at the depth of
# the partition's clock pin instead, so that it closes well before the
# partition's last flop launches. The latch before the segment takes its D
# from scan_in and stays on the top's tree: sign-off holds a port register
# to the mean clock arrival (it read 1.51 ns of port skew at the pin depth).
set clock_net [[$block findBTerm clk] getNet]
set quarter_sinks [dict create]
set crossing_latches [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "eca_port"} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {[string match scan_lockup_exit_* [$inst getName]]} {
    foreach partition $partitions index {0 1 2 3} {
      if {$x >= [[$partition getBBox] xMin] && $x <= [[$partition getBBox] xMax]} {
        dict lappend crossing_latches $index $iterm
      }
    }
    continue
  }
  set nearest 0
  for {set index 1} {$index < 4} {incr index} {
    if {abs($x - [lindex $pin_x $index]) < abs($x - [lindex $pin_x $nearest])} {
      set nearest $index
    }
  }
  dict lappend quarter_sinks $nearest $iterm
}
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}

# CLOCK TRUNK
# The trunk runs from the west pin along the strip's north side to the root
# of the H-tree, with a 16x buffer about every 500 um. The H-tree has three
# levels of 561 um, one buffer each: root, middle and branch buffers, then a
# leaf buffer below each partition pin. Every partition pin is thus 1,683 um
# of wire and the same buffers from the root.
set trunk_y [expr {$pin_y - 50 * $dbu}]
set tree_y [expr {$pin_y - 18 * $dbu}]
set root_x [expr {([lindex $pin_x 0] + [lindex $pin_x 3]) / 2.0}]
set spacing [expr {([lindex $pin_x 1] - [lindex $pin_x 0]) / 2.0}]
set segments [expr {int(ceil(($root_x - 20 * $dbu) / (500.0 * $dbu)))}]
set net $clock_net
for {set index 0} {$index < $segments} {incr index} {
  set next [clock_net clk_trunk_$index]
  set x [expr {20 * $dbu + $index * ($root_x - 20 * $dbu) / $segments}]
  place_buffer clk_trunk_buffer_$index sg13g2_buf_16 $net $next $x $trunk_y
  set net $next
}
set root_net [clock_net clk_tree_root]
place_buffer clk_tree_root_buffer sg13g2_buf_16 $net $root_net $root_x $tree_y

foreach {side sign} {west -1 east 1} {
  set middle_net [clock_net clk_tree_$side]
  place_buffer clk_tree_${side}_buffer sg13g2_buf_16 $root_net $middle_net [expr {$root_x + $sign * $spacing}] $tree_y
  set branch_net [clock_net clk_tree_${side}_branch]
  place_buffer clk_tree_${side}_branch_buffer sg13g2_buf_16 $middle_net $branch_net [expr {$root_x + 2 * $sign * $spacing}] $tree_y
  set branch($side) $branch_net
}

set leaf_nets [list]
foreach inst $partitions x $pin_x index {0 1 2 3} {
  set side [expr {$index < 2 ? "west" : "east"}]
  set leaf_net [clock_net clk_leaf_$index]
  place_buffer clk_leaf_buffer_$index sg13g2_buf_16 $branch($side) $leaf_net $x $tree_y
  [$inst findITerm clk] connect $leaf_net
  lappend leaf_nets $leaf_net
  if {[dict exists $crossing_latches $index]} {
    set latch_net [clock_net clk_lockup_$index]
    place_buffer clk_lockup_buffer_$index sg13g2_buf_8 $leaf_net $latch_net $x [expr {$tree_y - 10 * $dbu}]
    foreach iterm [dict get $crossing_latches $index] {
      $iterm connect $latch_net
    }
  }
}

# TOP TAPS
# Each quarter's registers hang below a tap buffer on the leaf net, so they
# start at the depth of the partition pins. A delay chain ahead of the tap,
# sized once the trees are built, adds the partition's internal latency.
set tap_nets [list]
foreach leaf_net $leaf_nets index {0 1 2 3} {
  set tap_net [clock_net clk_top_$index]
  place_buffer clk_top_buffer_$index sg13g2_buf_16 $leaf_net $tap_net [expr {[lindex $pin_x $index] - 30 * $dbu}] [expr {$tree_y - 20 * $dbu}]
  foreach iterm [dict get $quarter_sinks $index] {
    $iterm connect $tap_net
  }
  lappend tap_nets [$tap_net getName]
}
detailed_placement

# HCLK AND TCK ROOTS
# hclk and tck enter through a 16x buffer beside their pins, so the port's
# driver sees one short wire (hclk's pin drove 510 fF of wire without it).
# hclk's buffer is later delayed to the engine clock's mean arrival.
foreach port {hclk tck} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set root_net [clock_net ${port}_root]
  set loads [$port_net getITerms]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 20 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 10 * $dbu)}]
  place_buffer ${port}_root_buffer sg13g2_buf_16 $port_net $root_net $x $y
}
detailed_placement

# CLOCK TREES
# The trees are built below the taps, behind the clock gates, and on hclk
# and tck. The fanout limit of 8 binds the leaves, and non-default rules
# stay off (ODB-0445 in repair otherwise).
set gated_nets [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set other_nets [list hclk_root tck_root]
set_wire_rc -clock -layers {Metal3 Metal4}
clock_tree_synthesis -clk_nets [join [concat $tap_nets $gated_nets $other_nets]] -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 200 -apply_ndr none -repair_clock_nets

# CLOCK FANOUT
# The kit's fanout limit of 8 binds clock nets too, and the tree builder
# left the tck root with 16 loads (and once skipped tck's tree, leaving 65
# loads on its root buffer). A clock net with more loads than that
# has them split in x into equal groups, each behind a buffer of its own,
# so every load of the net gains the same buffer.
set ::clock_split_serial 0
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set driver ""
    set loads [list]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit || ![regexp {^clkbuf_|_root_buffer$|_split_[0-9]+_buffer$} [$driver getName]]} {
      continue
    }
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set placed [list]
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend placed [list $x $y $iterm]
    }
    set placed [lsort -integer -index 0 $placed]
    set size [expr {int(ceil([llength $placed] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 0]}]
        set sum_y [expr {$sum_y + [lindex $member 1]}]
      }
      set name [$net getName]_split_[incr ::clock_split_serial]
      set group_net [clock_net $name]
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $group_net
      }
      place_buffer ${name}_buffer sg13g2_buf_8 $net $group_net \
        [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    }
    puts "split_clock_fanout: [$net getName] had [llength $loads] loads, now $groups buffers"
    incr ::clock_splits
  }
}
# A net with more than 64 loads needs a second round on its new buffers.
proc split_clock_fanouts {limit} {
  for {set round 0} {$round < 4} {incr round} {
    set ::clock_splits 0
    split_clock_fanout $limit
    if {$::clock_splits == 0} {
      return
    }
  }
  error "clock fanout still over $limit after four rounds of splitting"
}
split_clock_fanouts 8
detailed_placement

# TAP DELAY
# The partition's internal latency is the mean of the slow view's shortest
# and longest clock tree paths. Each quarter's mean register arrival is
# brought to its partition pin's arrival plus that latency by delay cells
# ahead of the tap, at the slow corner. The leaf buffer's output stands
# for the partition pin, 18 um away. A cell stays only if it brings the
# quarter closer.
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
set view [open [lindex $::env(MACRO_LIBS) end]]
set text [read $view]
close $view
regexp {pin\("?clk"?\).*?min_clock_tree_path.*?cell_rise[^"]*"([0-9.]+)".*?max_clock_tree_path.*?cell_rise[^"]*"([0-9.]+)"} $text match shortest longest
set internal [expr {($shortest + $longest) / 2.0 * 1e-9}]

proc quarter_offset {index internal} {
  set block [ord::get_db_block]
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set pin [sta::find_pin clk_leaf_buffer_$index/X]
  set pin_arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
  set sum 0.0
  set count 0
  dict for {pin corners} $latencies {
    # By object, not by name: findInst wants the escaped names of bus
    # registers, and by name every register with brackets was missed.
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[info exists ::quarter($inst)] && $::quarter($inst) == $index} {
      set sum [expr {$sum + [dict get $corners slow]}]
      incr count
    }
  }
  if {$count == 0} {
    return 0.0
  }
  return [expr {$sum / $count - $pin_arrival - $internal}]
}

# Registers are matched to their quarter through the buffers and clock
# gates above them.
foreach index {0 1 2 3} {
  set pending [list [$block findNet clk_top_$index]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set ::quarter($inst) $index
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

# GATED BRANCHES
# Each clock gate starts a tree of its own below a leaf of its quarter's
# tree, so its registers arrived up to 1.25 ns after the quarter's other
# registers. Each gate's clock pin moves up its quarter's tree, to the net
# whose arrival best takes that difference off at the slow corner; nets
# that then drive more than eight loads are split as above.
proc register_arrivals {} {
  set arrivals [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set arrivals [sta::sta_to_db_inst [$pin instance]] [dict get $corners slow]
  }
  return $arrivals
}
proc registers_below {net arrivals} {
  set found [list]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[dict exists $arrivals $inst]} {
        lappend found [dict get $arrivals $inst]
      }
    }
  }
  return $found
}
proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}
proc driver_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL"} {
        error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
    }
  }
  error "no driver on [$net getName]"
}
estimate_parasitics -placement
set arrivals [register_arrivals]
set gate_moves 0
foreach index {0 1 2 3} {
  set ungated [mean [registers_below [$block findNet clk_top_$index] $arrivals]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || ![info exists ::quarter($inst)] || $::quarter($inst) != $index} {
      continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    set clock_pin [$inst findITerm CLK]
    if {$gated_net eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set gated [registers_below $gated_net $arrivals]
    if {[llength $gated] == 0} {
      continue
    }
    set excess [expr {[mean $gated] - $ungated}]
    set net [$clock_pin getNet]
    set here [driver_arrival $net]
    set best $net
    set best_error [expr {abs($excess)}]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
      set upper [$net getITerms]
      set net_driver [lindex [lmap iterm $upper {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
      if {$net_driver eq "" || ![string match clkbuf_* [$net_driver getName]]} {
        break
      }
      set error [expr {abs($excess - ($here - [driver_arrival $net]))}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne [$clock_pin getNet]} {
      $clock_pin disconnect
      $clock_pin connect $best
      incr gate_moves
    }
  }
}
puts "gated branches: $gate_moves clock gates moved up their trees"
split_clock_fanouts 8
detailed_placement
estimate_parasitics -placement

# TOP LEAF BALANCE
# The top's registers take 0.35 ns of the block's skew: the quarters' trees
# are balanced to 0.30 ns here, and the tap delay below then brings each
# quarter's mean to its partition's mean register arrival. The lockup
# latches at the level crossings stay at the partition pins' depth.
source $::env(FLOW_DIR)/clock_balance.tcl
puts "top leaf balance: [balance_clock_leaves clk 0.30e-9 clk_top_balance 0 clk_lockup_buffer_*] buffers"
detailed_placement
estimate_parasitics -placement

set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set channel [open $::env(RESULTS)/4_cts_taps.rpt w]
puts $channel [format "partition internal latency %.3f ns" [expr {$internal * 1e9}]]
# Each step tries every delay cell and keeps the one that brings the
# quarter closest, so a large cell doesn't overshoot where a small one fits.
foreach index {0 1 2 3} {
  set offset [quarter_offset $index $internal]
  puts $channel [format "quarter %d before delay %7.3f ns" $index [expr {$offset * 1e9}]]
  set tap [$block findInst clk_top_buffer_$index]
  set count 0
  while {$offset < 0} {
    set best ""
    foreach master $delay_cells {
      set input [$tap findITerm A]
      set feed [$input getNet]
      set net [clock_net clk_top_delay_net_${index}_$count]
      lassign [$input getAvgXY] found x y
      set cell [place_buffer clk_top_delay_${index}_$count $master $feed $net [expr {$x - 10 * $dbu}] $y]
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      set trial [quarter_offset $index $internal]
      [$cell findITerm A] disconnect
      [$cell findITerm X] disconnect
      $input disconnect
      $input connect $feed
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      if {abs($trial) < abs($offset) && ($best eq "" || abs($trial) < abs([lindex $best 1]))} {
        set best [list $master $trial]
      }
    }
    if {$best eq ""} {
      break
    }
    set input [$tap findITerm A]
    set feed [$input getNet]
    set net [clock_net clk_top_delay_net_${index}_$count]
    lassign [$input getAvgXY] found x y
    set tap [place_buffer clk_top_delay_${index}_$count [lindex $best 0] $feed $net [expr {$x - 10 * $dbu}] $y]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set offset [quarter_offset $index $internal]
    incr count
  }
  puts $channel [format "quarter %d after %d cells %7.3f ns" $index $count [expr {$offset * 1e9}]]
}

# HCLK DELAY
# In scan shift the tester drives clk and hclk from one shift clock. The
# chain that passes from clk to hclk flops, the scan output that an hclk flop
# drives, and every clk and hclk crossing then see the two trees' difference,
# about 2 ns before this delay. Delay cells ahead of hclk's root buffer bring
# hclk's mean register arrival to clk's at the slow corner; a cell stays only
# if it brings the two closer.
proc hclk_offset {} {
  estimate_parasitics -placement
  return [expr {[mean_clock_arrival hclk slow] - [mean_clock_arrival clk slow]}]
}
set offset [hclk_offset]
puts $channel [format "hclk before delay %7.3f ns" $offset]
# The cells go between the port and all its loads, so that every branch of
# hclk's tree, wire repeaters and clones included, is delayed alike.
set port_net [[$block findBTerm hclk] getNet]
set root_box [[$block findInst hclk_root_buffer] getBBox]
set count 0
foreach master $delay_cells {
  while {$offset < 0} {
    set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set net [clock_net hclk_delay_net_$count]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    set cell [place_buffer hclk_delay_$count $master $port_net $net \
      [expr {[$root_box xMin] - (10 + 10 * $count) * $dbu}] [$root_box yMin]]
    set trial [hclk_offset]
    if {abs($trial) < abs($offset)} {
      set offset $trial
      incr count
    } else {
      [$cell findITerm A] disconnect
      [$cell findITerm X] disconnect
      odb::dbInst_destroy $cell
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $port_net
      }
      odb::dbNet_destroy $net
      break
    }
  }
}
puts $channel [format "hclk after %d cells %7.3f ns" $count [hclk_offset]]
close $channel
detailed_placement

# TIMING REPAIR
# The trees' own cells, from each clock port through buffers, delay cells,
# inverters and clock gates, stay as built and balanced: repair neither
# sizes nor clones them. The clock gates themselves stay free, since repair
# buffers their enable pins.
read_constraints $::env(SDC)
estimate_parasitics -placement
set tree_cells [list]
set pending [lmap port {clk hclk tck} {[$block findBTerm $port] getNet}]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate|inv|slgcp)} $master]} {
      # Clock gates stay free: repair buffers their enables.
      if {![string match sg13g2_slgcp* $master]} {
        lappend tree_cells $inst
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
puts "clock tree cells kept from repair: [llength $tree_cells]"
foreach inst $tree_cells {
  $inst setDoNotTouch 1
}
repair_design
# Gate cloning once copied the tck root buffer past its dont_touch.
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_gate_cloning
# Setup repair rebuffers recovery paths with small cells (a reset net of
# 188 fF on an sg13g2_buf_1 gave 2.5 ns of slew), so slew is repaired again.
repair_design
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
