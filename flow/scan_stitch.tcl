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
set hop_target [expr {100.0 * $dbu}]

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
dict for {clock items} $flops_by_clock {
  puts "scan flops on $clock: [llength $items]"
}

# ORDERING
# A path through the flops from a start point, built nearest neighbour
# first and then shortened by 2-opt and by moving single flops. A hop over
# the limit costs five times its excess, so that the path crosses sparse
# regions where they are narrowest. An end point, if given, stays last.
proc hop_cost {a b} {
  set d [expr {abs([lindex $::px $a] - [lindex $::px $b]) + abs([lindex $::py $a] - [lindex $::py $b])}]
  if {$d <= $::hop_target} {
    return $d
  }
  return [expr {$d + 5 * ($d - $::hop_target)}]
}

proc order_path {items start end} {
  set ::flop_count [llength $items]
  set ::px [lmap item $items {lindex $item 1}]
  set ::py [lmap item $items {lindex $item 2}]
  lappend ::px [lindex $start 0]
  lappend ::py [lindex $start 1]
  set start_node $::flop_count
  set end_node ""
  if {$end ne ""} {
    lappend ::px [lindex $end 0]
    lappend ::py [lindex $end 1]
    set end_node [expr {$::flop_count + 1}]
  }

  # Flops in bins of 50 um for the neighbour searches
  set bin [expr {50.0 * $::dbu}]
  set grid [dict create]
  for {set node 0} {$node < $::flop_count} {incr node} {
    dict lappend grid "[expr {int([lindex $::px $node] / $bin)}] [expr {int([lindex $::py $node] / $bin)}]" $node
  }

  # Eight nearest flops of each node
  set neighbours [dict create]
  for {set node 0} {$node < [llength $::px]} {incr node} {
    set gx [expr {int([lindex $::px $node] / $bin)}]
    set gy [expr {int([lindex $::py $node] / $bin)}]
    set found [list]
    for {set ring 1} {[llength $found] < 9 && $ring < 8} {incr ring} {
      set found [list]
      for {set x [expr {$gx - $ring}]} {$x <= $gx + $ring} {incr x} {
        for {set y [expr {$gy - $ring}]} {$y <= $gy + $ring} {incr y} {
          if {[dict exists $grid "$x $y"]} {
            foreach other [dict get $grid "$x $y"] {
              if {$other != $node} {
                lappend found [list $other [expr {abs([lindex $::px $other] - [lindex $::px $node]) + abs([lindex $::py $other] - [lindex $::py $node])}]]
              }
            }
          }
        }
      }
    }
    dict set neighbours $node [lmap pair [lrange [lsort -real -index 1 $found] 0 7] {lindex $pair 0}]
  }

  # Rows of one bin from the start's side, alternating in direction and
  # beginning on the start's side, as the first path
  set flops [list]
  for {set node 0} {$node < $::flop_count} {incr node} {
    lappend flops [list $node [lindex $::px $node] [lindex $::py $node]]
  }
  set from_north [expr {[lindex $start 1] > [tcl::mathfunc::max {*}$::py] - $bin}]
  set x_middle [expr {([tcl::mathfunc::min {*}$::px] + [tcl::mathfunc::max {*}$::px]) / 2.0}]
  set westward [expr {[lindex $start 0] > $x_middle}]
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {int([lindex $flop 2] / $bin)}] $flop
  }
  set path [list $start_node]
  foreach row [lsort -integer -[expr {$from_north ? "decreasing" : "increasing"}] [dict keys $rows]] {
    foreach flop [lsort -real -index 1 -[expr {$westward ? "decreasing" : "increasing"}] [dict get $rows $row]] {
      lappend path [lindex $flop 0]
    }
    set westward [expr {!$westward}]
  }
  if {$end_node ne ""} {
    lappend path $end_node
  }

  # 2-opt and single moves until a pass gains nothing
  for {set pass 0} {$pass < 40} {incr pass} {
    set gained 0
    set last [expr {[llength $path] - 1}]
    set position [dict create]
    set index 0
    foreach node $path {
      dict set position $node $index
      incr index
    }

    for {set i 0} {$i < $last} {incr i} {
      set a [lindex $path $i]
      set b [lindex $path [expr {$i + 1}]]
      foreach c [dict get $neighbours $a] {
        set j [dict get $position $c]
        if {$j <= $i + 1} {
          continue
        }
        if {$j < $last} {
          set d [lindex $path [expr {$j + 1}]]
          set gain [expr {[hop_cost $a $b] + [hop_cost $c $d] - [hop_cost $a $c] - [hop_cost $b $d]}]
        } elseif {$end_node eq ""} {
          set gain [expr {[hop_cost $a $b] - [hop_cost $a $c]}]
        } else {
          continue
        }
        if {$gain > 0} {
          set path [lreplace $path [expr {$i + 1}] $j {*}[lreverse [lrange $path [expr {$i + 1}] $j]]]
          for {set k [expr {$i + 1}]} {$k <= $j} {incr k} {
            dict set position [lindex $path $k] $k
          }
          set gained 1
          break
        }
      }
      # The same move seen from the far end of the hop: a flop near b that
      # comes earlier in the path
      set a [lindex $path $i]
      set b [lindex $path [expr {$i + 1}]]
      foreach c [dict get $neighbours $b] {
        set j [dict get $position $c]
        if {$j >= $i || $j < 1} {
          continue
        }
        set e [lindex $path [expr {$j - 1}]]
        set gain [expr {[hop_cost $e $c] + [hop_cost $a $b] - [hop_cost $e $a] - [hop_cost $c $b]}]
        if {$gain > 0} {
          set path [lreplace $path $j $i {*}[lreverse [lrange $path $j $i]]]
          for {set k $j} {$k <= $i} {incr k} {
            dict set position [lindex $path $k] $k
          }
          set gained 1
          break
        }
      }
    }

    for {set k 1} {$k < $last} {incr k} {
      set v [lindex $path $k]
      set p [lindex $path [expr {$k - 1}]]
      set q [lindex $path [expr {$k + 1}]]
      set removal [expr {[hop_cost $p $v] + [hop_cost $v $q] - [hop_cost $p $q]}]
      foreach u [dict get $neighbours $v] {
        set i [dict get $position $u]
        if {$i == $k - 1 || $i >= $last} {
          continue
        }
        set w [lindex $path [expr {$i + 1}]]
        if {$w == $v} {
          continue
        }
        if {$removal - ([hop_cost $u $v] + [hop_cost $v $w] - [hop_cost $u $w]) > 0} {
          set path [lreplace $path $k $k]
          if {$i > $k} {
            incr i -1
          }
          set path [linsert $path [expr {$i + 1}] $v]
          set low [expr {min($i + 1, $k)}]
          set high [expr {max($i + 1, $k)}]
          for {set m $low} {$m <= $high} {incr m} {
            dict set position [lindex $path $m] $m
          }
          set gained 1
          break
        }
      }
    }
    if {!$gained} {
      break
    }
  }

  set order [list]
  foreach node $path {
    if {$node < $::flop_count} {
      lappend order [lindex $items $node]
    }
  }
  return $order
}

# Deals a path to the segments, which move along it side by side. Each
# window of as many flops as segments is shared out one flop each, in the
# assignment that costs the least hop length from the segments' previous
# flops. A segment whose quota is full takes no more.
proc permutations {values} {
  if {[llength $values] <= 1} {
    return [list $values]
  }
  set result [list]
  foreach value $values {
    foreach rest [permutations [lsearch -all -inline -not -exact $values $value]] {
      lappend result [concat [list $value] $rest]
    }
  }
  return $result
}

proc deal {order quotas start} {
  set count [llength $quotas]
  set segments [lrepeat $count {}]
  set here [lrepeat $count $start]
  set first 0
  while {$first < [llength $order]} {
    set open [list]
    for {set segment 0} {$segment < $count} {incr segment} {
      if {[llength [lindex $segments $segment]] < [lindex $quotas $segment]} {
        lappend open $segment
      }
    }
    set window [lrange $order $first [expr {$first + [llength $open] - 1}]]
    incr first [llength $open]
    set best inf
    foreach assignment [permutations $open] {
      set cost 0
      foreach item $window segment [lrange $assignment 0 [expr {[llength $window] - 1}]] {
        set d [distance [lindex $here $segment] [lrange $item 1 2]]
        set cost [expr {$cost + $d + ($d > $::hop_target ? 5 * ($d - $::hop_target) : 0)}]
      }
      if {$cost < $best} {
        set best $cost
        set chosen $assignment
      }
    }
    foreach item $window segment [lrange $chosen 0 [expr {[llength $window] - 1}]] {
      lset segments $segment [concat [lindex $segments $segment] [list $item]]
      lset here $segment [lrange $item 1 2]
    }
  }
  return $segments
}

# Nearest neighbour from a start point, for a small group of flops
proc order_nearest {items start} {
  set order [list]
  set here $start
  while {[llength $items] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      set d [distance $here [lrange $item 1 2]]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order $item
    set here [lrange $item 1 2]
    set items [lreplace $items $best $best]
  }
  return $order
}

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

proc clock_net {inst} {
  return [[$inst findITerm CLK] getNet]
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
  # One path runs from the scan inputs at the north-east corner to the scan
  # outputs on the south edge, and is dealt round robin to the four
  # segments, so that each starts and ends at its pins.
  set items [dict get $flops_by_clock clk]
  if {[dict size $flops_by_clock] != 1} {
    error "partition scan flops on more than one clock: [dict keys $flops_by_clock]"
  }
  set segment_count 4
  set enable_net [[$block findBTerm scan_en] getNet]
  set order [order_path $items [pin_location [$block findBTerm "scan_in\[0\]"]] \
    [pin_location [$block findBTerm "scan_out\[0\]"]]]
  set total [llength $order]
  set quotas [list]
  for {set segment 0} {$segment < $segment_count} {incr segment} {
    lappend quotas [expr {$total / $segment_count + ($segment < $total % $segment_count)}]
  }
  set segments [deal $order $quotas [pin_location [$block findBTerm "scan_in\[0\]"]]]

  for {set segment 0} {$segment < $segment_count} {incr segment} {
    set items [lindex $segments $segment]
    set in_bterm [$block findBTerm "scan_in\[$segment\]"]
    set out_bterm [$block findBTerm "scan_out\[$segment\]"]
    set in_net [$in_bterm getNet]
    define chain $segment scan_in\[$segment\] scan_out\[$segment\] enable [$enable_net getName] length [llength $items]

    # The first flop takes the pin straight when it is within a hop of it.
    # Otherwise a lockup latch beside the flop takes the bit at the end of
    # the port wire and holds it while the clock is high.
    set first [lindex $items 0 0]
    if {[distance [pin_location $in_bterm] [center $first]] > $hop_limit} {
      set latch [lockup scan_lockup_entry_$segment [clock_net $first] $in_net [center $first]]
      set in_net [output_net $latch Q]
      define_cell - lockup $latch clk low
    }
    set last_net [stitch $in_net $items $enable_net]
    set position 1
    foreach item $items {
      define_cell $position flop [lindex $item 0] clk rise
      incr position
    }

    # The exit latch keeps the last bit until the top's flop below has
    # taken it, whatever the skew between the two trees.
    set last [lindex $items end 0]
    set latch [lockup scan_lockup_exit_$segment [clock_net $last] $last_net [center $last]]
    set out_net [odb::dbNet_create $block "scan_out\[$segment\]"]
    release_tie_bterm $out_bterm
    $out_bterm connect $out_net
    [$latch findITerm Q] connect $out_net
    define_cell - lockup $latch clk low
    define end
  }
} else {
  # TOP SEGMENTS
  # Sixteen segments of equal length. The clk flops are cut by position
  # from west to east into four groups, one for each partition, and each
  # group's path from its partition's exit is dealt round robin to that
  # partition's four chains. The hclk flops, which sit
  # together, end one chain behind a lockup latch, so no chain crosses
  # between clocks more than once.
  set enable_net [$block findNet scan_en_int]
  if {$enable_net eq "NULL"} {
    error "no net scan_en_int"
  }
  set partition_names [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
  }]]
  set partition_count [llength $partition_names]
  set chain_count [expr {4 * $partition_count}]
  set clk_items [dict get $flops_by_clock clk]
  set hclk_items {}
  if {[dict exists $flops_by_clock hclk]} {
    set hclk_items [dict get $flops_by_clock hclk]
  }
  if {[dict size $flops_by_clock] > 2} {
    error "top scan flops on unexpected clocks: [dict keys $flops_by_clock]"
  }

  # Partition segment lengths from the partition's own definition
  set partition_lengths [dict create]
  set channel [open $::env(PARTITION_CHAINS)]
  foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq "chain"} {
      dict set partition_lengths [lindex $line 1] [lindex $line end]
    }
  }
  close $channel

  # Exit of each partition: the scan_out pins on its south edge
  set exits [dict create]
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
    dict set exits $name [list [expr {$exit_x / $pins}] [$box yMin]]
  }

  # Chain lengths and the clk flops of each chain
  set total [expr {[llength $clk_items] + [llength $hclk_items]}]
  set hclk_chain ""
  if {[llength $hclk_items] > 0} {
    set hclk_x [expr {[tcl::mathop::+ {*}[lmap item $hclk_items {lindex $item 1}]] / [llength $hclk_items]}]
  }
  set quotas [list]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend quotas [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  }
  set sorted [lsort -real -index 1 $clk_items]
  set groups [list]
  set first 0
  for {set partition 0} {$partition < $partition_count} {incr partition} {
    set group_quotas [lrange $quotas [expr {4 * $partition}] [expr {4 * $partition + 3}]]
    lappend groups [list $first [tcl::mathop::+ {*}$group_quotas]]
    incr first [tcl::mathop::+ {*}$group_quotas]
  }
  if {[llength $hclk_items] > 0} {
    # The group whose flops lie nearest in x to the hclk flops gives up
    # room in its last chain
    set best_distance inf
    for {set partition 0} {$partition < $partition_count} {incr partition} {
      lassign [lindex $groups $partition] start size
      set group_x [lindex $sorted [expr {$start + $size / 2}] 1]
      if {abs($group_x - $hclk_x) < $best_distance} {
        set best_distance [expr {abs($group_x - $hclk_x)}]
        set hclk_chain [expr {4 * $partition + 3}]
      }
    }
    lset quotas $hclk_chain [expr {[lindex $quotas $hclk_chain] - [llength $hclk_items]}]
    set first 0
    set groups [list]
    for {set partition 0} {$partition < $partition_count} {incr partition} {
      set size [tcl::mathop::+ {*}[lrange $quotas [expr {4 * $partition}] [expr {4 * $partition + 3}]]]
      lappend groups [list $first $size]
      incr first $size
    }
  }

  for {set partition 0} {$partition < $partition_count} {incr partition} {
    set name [lindex $partition_names $partition]
    set inst [$block findInst $name]
    lassign [lindex $groups $partition] start size
    set group [lrange $sorted $start [expr {$start + $size - 1}]]
    set order [order_path $group [dict get $exits $name] ""]
    set segments [deal $order [lrange $quotas [expr {4 * $partition}] [expr {4 * $partition + 3}]] [dict get $exits $name]]

    for {set segment 0} {$segment < 4} {incr segment} {
      set chain [expr {4 * $partition + $segment}]
      set items [lindex $segments $segment]
      set tail_items {}
      if {$chain eq $hclk_chain} {
        set tail_items $hclk_items
      }
      set length [expr {[dict get $partition_lengths $segment] + [llength $items] + [llength $tail_items]}]
      define chain $chain scan_in\[$chain\] scan_out\[$chain\] enable [$enable_net getName] length $length
      define "  segment $name scan_in\[$segment\] scan_out\[$segment\] length [dict get $partition_lengths $segment]"

      # The partition's exit latch is the lockup between its tree and the
      # top's, so the segment starts on a flop.
      set link [odb::dbNet_create $block "${name}_scan_out_$segment"]
      [$inst findITerm "scan_out\[$segment\]"] connect $link
      set last_net [stitch $link $items $enable_net]
      set position [expr {[dict get $partition_lengths $segment] + 1}]
      foreach item $items {
        define_cell $position flop [lindex $item 0] clk rise
        incr position
      }
      set last [lindex $items end 0]

      if {[llength $tail_items] > 0} {
        set latch [lockup scan_lockup_hclk_$chain [clock_net $last] $last_net [center $last]]
        define_cell - lockup $latch clk low
        set tail_items [order_nearest $tail_items [center $last]]
        set last_net [stitch [output_net $latch Q] $tail_items $enable_net]
        foreach item $tail_items {
          define_cell $position flop [lindex $item 0] hclk rise
          incr position
        }
        set last [lindex $tail_items end 0]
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
      set tail_pin ""
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          foreach source [[$iterm getNet] getITerms] {
            if {[$source isOutputSignal] && [string match sg13g2_tielo* [[[$source getInst] getMaster] getName]]} {
              set tail_pin $iterm
            }
          }
        }
      }
      set gating [expr {[string match sg13g2_and2_* $master] && $inversions % 2 == 0 ||
                        [string match sg13g2_nand2_* $master] && $inversions % 2 == 1}]
      if {$tail_pin eq "" || !$gating} {
        error "scan_out\[$chain\]: no tied AND input behind the port ($master, $inversions inversions)"
      }
      release_tie $tail_pin
      $tail_pin connect $last_net
      define end
    }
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
