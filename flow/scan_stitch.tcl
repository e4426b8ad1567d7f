source $::env(FLOW_DIR)/common.tcl

read_db $::env(RESULTS)/3_place.odb
set_dont_use $dont_use
read_constraints $::env(SDC)
set_parasitics_estimate
set_routing_layers -signal [join $::env(ROUTING_LAYERS) -]

set top $::env(TOP)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]

# The specification's longest hop, and the target of the ordering, which
# leaves room for legalization and later moves
set hop_limit [expr {150.0 * $dbu}]
set hop_target [expr {80.0 * $dbu}]

# CLOCK OF A REGISTER
# The clock pin's net is followed back through buffers, inverters and clock
# gates to a port. The result is the port and the number of inversions.
proc clock_of {net} {
  set inversions 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $inversions]
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_inv_* {
        incr inversions
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_buf_* - sg13g2_dlygate* {
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_*lgcp_* {
        set net [[$inst findITerm CLK] getNet]
      }
      default {
        return [list [$inst getName]/[[$driver getMTerm] getName] $inversions]
      }
    }
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc pin_location {bterm} {
  lassign [$bterm getFirstPinLocation] found x y
  return [list $x $y]
}

# SCAN FLOPS BY CLOCK
# Each item is {instance x y}.
set flops_by_clock [dict create]
set clock_edge [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_of [[$inst findITerm CLK] getNet]] clock inversions
  if {$inversions % 2 != 0} {
    error "scan flop [$inst getName] runs on the falling edge of $clock"
  }
  dict lappend flops_by_clock $clock [concat [list $inst] [center $inst]]
}
set clock_names [dict create]
dict for {clock items} $flops_by_clock {
  puts "scan flops on $clock: [llength $items]"
  foreach item $items {
    dict set clock_names [lindex $item 0] $clock
  }
}

# ORDERING
# flow/scan_order.py orders the flops from a job file, which lists the flops
# with their clocks and centres in um and the pins that the chains start
# from. It returns each chain's cells in shift order, a lockup latch where
# the clock changes, and prints its hop figures.
proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc run_order {job_lines} {
  set job_path $::env(RESULTS)/scan_order.job
  set order_path $::env(RESULTS)/scan_order.txt
  set channel [open $job_path w]
  puts $channel [join $job_lines "\n"]
  close $channel
  puts [exec python3 $::env(FLOW_DIR)/scan_order.py $job_path $order_path]
  set chains [list]
  set channel [open $order_path]
  foreach line [split [read $channel] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch [lindex $words 0] {
      chain {
        set items [list]
      }
      flop {
        lappend items [list flop [dict get $::flop_items [lindex $words 1]]]
      }
      lockup {
        lappend items [list lockup {}]
      }
      end {
        lappend chains $items
      }
    }
  }
  close $channel
  return $chains
}

set flop_items [dict create]
set flop_lines [list]
dict for {clock items} $flops_by_clock {
  foreach item $items {
    lassign $item inst x y
    dict set flop_items [$inst getName] $item
    lappend flop_lines "flop [$inst getName] [um $x] [um $y] $clock"
  }
}
set hop_line "hop [um $hop_target] [um $hop_limit]"

# NETLIST EDITS
set tie_nets [dict create]
proc release_tie {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        dict set ::tie_nets [$net getName] $net
      }
    }
    $iterm disconnect
  }
}

proc release_tie_bterm {bterm} {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    dict set ::tie_nets [$net getName] $net
    $bterm disconnect
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc connect {net inst pin} {
  set iterm [$inst findITerm $pin]
  release_tie $iterm
  $iterm connect $net
}

# A lockup latch beside the cell at location, open while the clock of the
# launching flop is low. Its reset is tied off by a tie cell of its own.
proc lockup {name clock_net data_net location} {
  set latch [odb::dbInst_create $::block $::latch_master $name]
  set tie [odb::dbInst_create $::block $::tie_master ${name}_tie]
  set tie_net [odb::dbNet_create $::block ${name}_high]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm D] connect $data_net
  lassign $location x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $latch
}

# Chains one segment through its flops. SCD of each flop takes the previous
# output, and SCE the scan enable. Returns the net of the last flop's output.
proc stitch {first_net items enable_net} {
  set net $first_net
  foreach item $items {
    set inst [lindex $item 0]
    connect $net $inst SCD
    connect $enable_net $inst SCE
    set net [output_net $inst Q]
  }
  return $net
}

# A buffer or delay cell at location from net_in to net_out, which is
# returned
proc port_buffer {name master net_in location net_out} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  [$inst findITerm A] connect $net_in
  [$inst findITerm X] connect $net_out
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net_out
}

proc clock_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

# A location one row below a partition pin on the partition's south edge
proc beside_edge {iterm} {
  set box [$iterm getBBox]
  set row [expr {round(3.78 * $::dbu)}]
  set partition_box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$partition_box yMin] - 2 * $row}]]
}

# Definition file, one line per cell
set definition [open $::env(RESULTS)/scan_chains.txt.tmp w]
puts $definition "# Scan chains of $top, in shift order from scan input to scan output."
puts $definition "# chain C IN OUT enable NET length FLOPS, then one line per cell:"
puts $definition "#   POSITION flop INSTANCE CLOCK rise X Y, or - lockup INSTANCE CLOCK low X Y,"
puts $definition "#   or segment INSTANCE IN OUT length FLOPS for a partition's segment."
puts $definition "# Coordinates are the cell centres in um."
proc define {args} {
  puts $::definition [join $args " "]
}
proc define_cell {position kind inst clock edge} {
  lassign [center $inst] x y
  define "  $position $kind [$inst getName] $clock $edge [format %.2f [expr {$x / double($::dbu)}]] [format %.2f [expr {$y / double($::dbu)}]]"
}

if {$top eq "eca_port"} {
  # PARTITION SEGMENTS
  # One path runs over every flop from the scan pins on the south edge and
  # back to them, and is dealt out in turn to the four segments, so that
  # each segment begins and ends within a hop of its pins. The partition
  # holds no lockup latch: the top's latches beside these pins take the
  # level crossings, and the scan ports meet rising-edge flops only.
  if {[dict size $flops_by_clock] != 1} {
    error "partition scan flops on more than one clock: [dict keys $flops_by_clock]"
  }
  set segment_count 4
  set enable_net [[$block findBTerm scan_en] getNet]
  lassign [pin_location [$block findBTerm "scan_in\[0\]"]] entry_x entry_y
  lassign [pin_location [$block findBTerm "scan_out\[0\]"]] exit_x exit_y
  set segments [lmap chain [run_order [concat [list "level partition" $hop_line "segments $segment_count" \
    "entry [um $entry_x] [um $entry_y]" "exit [um $exit_x] [um $exit_y]"] $flop_lines]] {
    lmap item $chain {lindex $item 1}
  }]
  for {set segment 0} {$segment < $segment_count} {incr segment} {
    set items [lindex $segments $segment]
    set in_bterm [$block findBTerm "scan_in\[$segment\]"]
    set out_bterm [$block findBTerm "scan_out\[$segment\]"]
    set in_net [$in_bterm getNet]
    define chain $segment scan_in\[$segment\] scan_out\[$segment\] enable [$enable_net getName] length [llength $items]
    # The pin gets a buffer of its own, as every other port has. The bit
    # then passes a delay cell beside the first flop, because the
    # partition's own constraints let scan_in change at the mean clock
    # arrival, and the first flop may be clocked up to 0.45 ns after it.
    set first [lindex $items 0 0]
    set in_net [port_buffer scan_in_buffer_$segment sg13g2_buf_4 $in_net [pin_location $in_bterm] \
      [odb::dbNet_create $block scan_in_buffered_$segment]]
    set in_net [port_buffer scan_in_delay_$segment sg13g2_dlygate4sd3_1 $in_net [center $first] \
      [odb::dbNet_create $block scan_in_delayed_$segment]]
    set last_net [stitch $in_net $items $enable_net]
    set position 1
    foreach item $items {
      define_cell $position flop [lindex $item 0] clk rise
      incr position
    }
    set out_net [odb::dbNet_create $block "scan_out\[$segment\]"]
    release_tie_bterm $out_bterm
    $out_bterm connect $out_net
    port_buffer scan_out_buffer_$segment sg13g2_buf_4 $last_net [pin_location $out_bterm] $out_net
    define end
  }
} else {
  # TOP SEGMENTS
  # Chain c runs on from segment c mod 4 of partition c div 4 through top
  # flops near that partition's scan outputs. The flops of the second
  # clock end one chain behind a lockup latch, so no chain crosses between
  # clocks more than once.
  set enable_net [$block findNet scan_en_int]
  if {$enable_net eq "NULL"} {
    error "no net scan_en_int"
  }
  set partition_names [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
  }]]
  if {[dict size $flops_by_clock] > 2 || ![dict exists $flops_by_clock clk]} {
    error "top scan flops on unexpected clocks: [dict keys $flops_by_clock]"
  }
  set job_lines [list "level top" $hop_line "main_clock clk"]

  # Partition segment lengths from the partition's own definition
  set partition_lengths [dict create]
  set channel [open $::env(PARTITION_CHAINS)]
  foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq "chain"} {
      dict set partition_lengths [lindex $line 1] [lindex $line end]
      lappend job_lines "segment_length [lindex $line end]"
    }
  }
  close $channel

  # Each partition's column and its scan outputs on the south edge
  foreach name $partition_names {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set exit_x 0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[string match "scan_out*" [[$iterm getMTerm] getName]]} {
        set bbox [$iterm getBBox]
        set exit_x [expr {$exit_x + ([$bbox xMin] + [$bbox xMax]) / 2}]
        incr pins
      }
    }
    lappend job_lines "partition $name [um [$box xMin]] [um [$box xMax]] [um [expr {$exit_x / $pins}]] [um [$box yMin]]"
  }

  set chains [run_order [concat $job_lines $flop_lines]]
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set name [lindex $partition_names [expr {$chain / 4}]]
    set segment [expr {$chain % 4}]
    set inst [$block findInst $name]
    set items [lindex $chains $chain]
    set flop_count [llength [lsearch -all -index 0 $items flop]]
    set length [expr {[dict get $partition_lengths $segment] + $flop_count}]
    define chain $chain scan_in\[$chain\] scan_out\[$chain\] enable [$enable_net getName] length $length

    # Lockup latches at the level crossings stand at the top, beside the
    # partition's scan pins on its south edge, so that the partition's
    # timing view meets rising-edge flops only. Each is clocked from the
    # partition's own clock net and opens while it is low.
    set partition_clock [[$inst findITerm clk] getNet]
    set in_iterm [$inst findITerm "scan_in\[$segment\]"]
    set entry_net [$in_iterm getNet]
    $in_iterm disconnect
    set latch [lockup scan_lockup_entry_$chain $partition_clock $entry_net [beside_edge $in_iterm]]
    $in_iterm connect [output_net $latch Q]
    define_cell - lockup $latch clk low
    define "  segment $name scan_in\[$segment\] scan_out\[$segment\] length [dict get $partition_lengths $segment]"
    set out_iterm [$inst findITerm "scan_out\[$segment\]"]
    set last_net [odb::dbNet_create $block "${name}_scan_out_$segment"]
    $out_iterm connect $last_net
    set latch [lockup scan_lockup_exit_$chain $partition_clock $last_net [beside_edge $out_iterm]]
    define_cell - lockup $latch clk low
    set last_net [output_net $latch Q]
    set position [expr {[dict get $partition_lengths $segment] + 1}]
    set last ""
    foreach item $items {
      lassign $item kind flop
      if {$kind eq "lockup"} {
        set latch [lockup scan_lockup_clock_$chain [clock_net $last] $last_net [center $last]]
        define_cell - lockup $latch [dict get $clock_names $last] low
        set last_net [output_net $latch Q]
        continue
      }
      set last [lindex $flop 0]
      set last_net [stitch $last_net [list $flop] $enable_net]
      define_cell $position flop $last [dict get $clock_names $last] rise
      incr position
    }

    # The chain's last flop replaces the tied tail at the test-mode gate
    # of scan_out: the first two-input cell behind the port, past buffers
    # and inverters.
    set inversions 0
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    while {1} {
      set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set gate [$driver getInst]
      set master [[$gate getMaster] getName]
      if {[string match sg13g2_inv_* $master]} {
        incr inversions
      } elseif {![string match sg13g2_buf_* $master]} {
        break
      }
      set net [[$gate findITerm A] getNet]
    }
    # The tie may stand behind buffers that repair put on a long tie net.
    set tail_pin ""
    foreach iterm [$gate getITerms] {
      set source_net [$iterm getNet]
      if {![$iterm isInputSignal] || $source_net eq "NULL"} {
        continue
      }
      for {set depth 0} {$depth < 4} {incr depth} {
        set source ""
        foreach candidate [$source_net getITerms] {
          if {[$candidate isOutputSignal]} {
            set source [$candidate getInst]
          }
        }
        if {$source eq "" || ![string match sg13g2_buf_* [[$source getMaster] getName]]} {
          break
        }
        set source_net [[$source findITerm A] getNet]
      }
      if {$source ne "" && [string match sg13g2_tielo* [[$source getMaster] getName]]} {
        set tail_pin $iterm
      }
    }
    set gating [expr {[string match sg13g2_and2_* $master] && $inversions % 2 == 0 ||
                      [string match sg13g2_nand2_* $master] && $inversions % 2 == 1}]
    if {$tail_pin eq "" || !$gating} {
      error "scan_out\[$chain\]: no tied AND input behind the port ($master, $inversions inversions)"
    }
    set tail_net [$tail_pin getNet]
    $tail_pin disconnect
    $tail_pin connect $last_net
    # Buffers left without loads on the tie's net go, back to the tie
    while {$tail_net ne "NULL"} {
      set loads [lmap iterm [$tail_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set driver [lindex [lmap iterm [$tail_net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
      if {[llength $loads] > 0 || $driver eq ""} {
        break
      }
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        dict set tie_nets [$tail_net getName] $tail_net
        break
      }
      set upstream [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tail_net
      set tail_net $upstream
    }
    define end
  }
}
close $definition

# UNUSED TIES
# Ties left without loads by the stitching go.
dict for {name net} $tie_nets {
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    if {$driver ne ""} {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

# LEGALIZATION AND REPAIR
# The scan enable now reaches every flop and each output feeds one more
# load, so slew, capacitance and fanout are repaired before the latches and
# the new buffers are legalized.
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
foreach name {VDD VSS} {
  check_power_grid -net $name -error_file $::env(RESULTS)/3_scan_grid_$name.rpt
}

file rename -force $::env(RESULTS)/scan_chains.txt.tmp $::env(RESULTS)/scan_chains.txt
save_stage 3_scan
