source $::env(FLOW_DIR)/common.tcl

# Every shape of a net's special wiring as {layer x1 y1 x2 y2 wire}, a via
# once for each of its layers
proc supply_shapes {net} {
  set shapes [list]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend shapes [list [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] $wire]
        continue
      }
      set via [$wire getTechVia]
      if {$via eq "NULL"} {
        set via [$wire getBlockVia]
      }
      lassign [$wire getViaXY] x y
      foreach box [$via getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $wire]
      }
    }
  }
  return $shapes
}

# Pairs of a shape of the first list and one of the second on the same
# layer that overlap, touch or come within a distance, found through 50 um
# bins
proc nearby_shapes {block shapes others {distance 0}} {
  set bin [expr {50 * [$block getDefUnits]}]
  set bins [dict create]
  foreach shape $others {
    lassign $shape layer x1 y1 x2 y2
    for {set i [expr {($x1 - $distance) / $bin}]} {$i <= ($x2 + $distance) / $bin} {incr i} {
      for {set j [expr {($y1 - $distance) / $bin}]} {$j <= ($y2 + $distance) / $bin} {incr j} {
        dict lappend bins $layer,$i,$j $shape
      }
    }
  }
  set pairs [list]
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    set found [dict create]
    for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
      for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
        if {![dict exists $bins $layer,$i,$j]} {
          continue
        }
        foreach other [dict get $bins $layer,$i,$j] {
          lassign $other - a1 b1 a2 b2
          if {$x1 - $distance <= $a2 && $a1 <= $x2 + $distance && $y1 - $distance <= $b2 && $b1 <= $y2 + $distance
              && ![dict exists $found $other]} {
            dict set found $other 1
            lappend pairs [list $shape $other]
          }
        }
      }
    }
  }
  return $pairs
}

# Pairs of a VDD and a VSS shape that overlap or touch on one layer
proc supply_overlaps {block} {
  return [nearby_shapes $block [supply_shapes [$block findNet VDD]] [supply_shapes [$block findNet VSS]]]
}

read_db $::env(RESULTS)/2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# PARTITION STUBS
# The supply pins of every partition, TopMetal1 boxes at both ends of its
# straps, in the top's coordinates (the partitions are not rotated)
set partitions [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eca_port"} {
    lappend partitions $inst
  }
}
set stubs [list]
foreach inst $partitions {
  lassign [$inst getOrigin] x y
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend stubs [$mterm getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
      }
    }
  }
}
set vss_x [list]
foreach {name x1 y1 x2 y2} $stubs {
  if {$name eq "VSS"} {
    lappend vss_x $x1
  }
}
set vss_x [lsort -integer -unique $vss_x]
set strap_width [expr {([lindex $stubs 3] - [lindex $stubs 1]) / double($dbu)}]
set strap_pitch [expr {([lindex $vss_x 1] - [lindex $vss_x 0]) / double($dbu)}]

# pdngen built none of the Metal1 to TopMetal1 via stacks (PDN-0110, a
# "Build" failure in its failed-via report) whenever the first strap reached
# into the first partition's obstruction, which starts at the partition's
# core edge. The top's straps therefore stand west of the partitions' straps,
# the first one clear of that edge, and a jog joins each pair.
set west_edge [lindex [lsort -integer [lmap inst $partitions {[$inst getBBox] xMin}]] 0]
set obstruction_left [lindex [lsort -integer [lmap box [[[lindex $partitions 0] getMaster] getObstructions] {$box xMin}]] 0]
set strap_shift [expr {($west_edge + $obstruction_left - [lindex $vss_x 0]) / double($dbu) - $strap_width - 0.48}]
set first_center [expr {([lindex $vss_x 0] - [$core xMin]) / double($dbu) + $strap_width / 2 + $strap_shift}]
set strap_offset [expr {round(fmod($first_center, $strap_pitch) / 0.005) * 0.005}]

# GRID
# TopMetal1 straps continue every partition strap to the block's north and
# south edges, and the strip's cells hang on Metal1 rails under them. Metal5
# stripes across the strip and the north margin tie the straps together.
# They form a grid of their own, because pdngen takes the bands between
# Metal5 stripes of the cell grid for rails without supply. The stripes are
# 10 um wide and cover half of Metal5, because the partition without a tap
# of its own on a rail is fed sideways through them.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -starts_with GROUND \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
define_pdn_grid -name bus -voltage_domains CORE
add_pdn_stripe -grid bus -layer Metal5 -width 10.0 -pitch 40.0 -offset 7.5 -spacing 10.0
add_pdn_connect -grid bus -layers {Metal5 TopMetal1}
pdngen

# STACKS
# The core grid stacks vias from a rail to its strap without seeing the bus
# grid. Where a rail lies under a stripe of its own net, the TopVia1 cuts of
# its stack fall among those of the bus via at the same crossing, off their
# rows, and break the cut width and space rules. Such a stack loses its
# TopVia1, since its Metal5 pad already joins the stripe under the bus via.
foreach name {VDD VSS} {
  set rail_cuts($name) [list]
  set bus_cuts($name) [list]
  foreach wire [concat {*}[lmap swire [[$block findNet $name] getSWires] {$swire getWires}]] {
    if {![$wire isVia] || [$wire getBlockVia] eq "NULL"} {
      continue
    }
    set via [$wire getBlockVia]
    lassign [$wire getViaXY] x y
    set cut [list TopVia1 1e12 1e12 -1e12 -1e12 $wire]
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopVia1"} {
        set cut [list TopVia1 [expr {min([lindex $cut 1], $x + [$box xMin])}] [expr {min([lindex $cut 2], $y + [$box yMin])}] \
          [expr {max([lindex $cut 3], $x + [$box xMax])}] [expr {max([lindex $cut 4], $y + [$box yMax])}] $wire]
      }
    }
    if {[lindex $cut 1] > [lindex $cut 3]} {
      continue
    }
    if {[[$via getBBox] getDY] < 4 * $dbu} {
      lappend rail_cuts($name) $cut
    } else {
      lappend bus_cuts($name) $cut
    }
  }
}
set cut_space [expr {round(0.42 * $dbu) - 1}]
set crowded [dict create]
foreach name {VDD VSS} {
  foreach pair [nearby_shapes $block $rail_cuts($name) $bus_cuts($name) $cut_space] {
    dict set crowded [lindex $pair 0 5] 1
  }
}
foreach wire [dict keys $crowded] {
  odb::dbSBox_destroy $wire
}
puts "pdn: [dict size $crowded] rail stacks without TopVia1 under a bus via"

# A stack on a rail under or beside a stripe of the other net would short its
# Metal5 pad to that stripe or come closer than the Metal5 space. Such a
# stripe is rebuilt with a hole around each of these pads, 0.6 um clear (the
# spacing of wide Metal5), and keeps its full width elsewhere. A pad just
# beside a stripe of its own net is joined to it by a Metal5 fill box.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set space [expr {round(0.6 * $dbu)}]
foreach name {VDD VSS} {
  set pads($name) [list]
  set stripes($name) [list]
  foreach shape [supply_shapes [$block findNet $name]] {
    if {[lindex $shape 0] ne "Metal5"} {
      continue
    }
    set wire [lindex $shape 5]
    if {![$wire isVia] && [$wire getWireShapeType] eq "STRIPE"} {
      lappend stripes($name) $shape
    } else {
      lappend pads($name) $shape
    }
  }
}
set holes [dict create]
set bridges [dict create]
foreach {name other} {VDD VSS VSS VDD} {
  foreach pair [nearby_shapes $block $pads($name) $stripes($other) $space] {
    lassign $pair pad stripe
    lassign $pad - x1 y1 x2 y2
    dict lappend holes [lindex $stripe 5] [list [expr {$x1 - $space}] [expr {$y1 - $space}] [expr {$x2 + $space}] [expr {$y2 + $space}]]
  }
  foreach pair [nearby_shapes $block $pads($name) $stripes($name) $space] {
    lassign $pair pad stripe
    lassign $pad - x1 y1 x2 y2
    lassign $stripe - a1 b1 a2 b2
    if {$x1 < $a2 && $a1 < $x2 && ($y2 < $b1 || $b2 < $y1)} {
      dict set bridges [list $name [expr {max($x1, $a1)}] [expr {min($y2, $b2)}] [expr {min($x2, $a2)}] [expr {max($y1, $b1)}]] 1
    } elseif {$y1 < $b2 && $b1 < $y2 && ($x2 < $a1 || $a2 < $x1)} {
      dict set bridges [list $name [expr {min($x2, $a2)}] [expr {max($y1, $b1)}] [expr {max($x1, $a1)}] [expr {min($y2, $b2)}]] 1
    }
  }
}
set owners [dict create]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      dict set owners $wire $swire
    }
  }
}
dict for {wire boxes} $holes {
  set swire [dict get $owners $wire]
  set stripe_x1 [$wire xMin]
  set stripe_y1 [$wire yMin]
  set stripe_x2 [$wire xMax]
  set stripe_y2 [$wire yMax]
  odb::dbSBox_destroy $wire

  # Holes that share columns are merged, then the stripe is laid column by
  # column: whole between holes, in bands around them.
  set columns [list]
  foreach box [lsort -integer -index 0 $boxes] {
    lassign $box x1 y1 x2 y2
    set x1 [expr {max($x1, $stripe_x1)}]
    set x2 [expr {min($x2, $stripe_x2)}]
    lassign [lindex $columns end] column_x1 column_x2 spans
    if {[llength $columns] > 0 && $x1 < $column_x2 + $dbu} {
      lset columns end [list $column_x1 [expr {max($x2, $column_x2)}] [concat $spans [list [list $y1 $y2]]]]
    } else {
      lappend columns [list $x1 $x2 [list [list $y1 $y2]]]
    }
  }
  set x $stripe_x1
  foreach column $columns {
    lassign $column x1 x2 spans
    if {$x1 > $x} {
      odb::dbSBox_create $swire $metal5 $x $stripe_y1 $x1 $stripe_y2 STRIPE
    }
    set y $stripe_y1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y1 y2
      if {$y1 - $y >= $dbu} {
        odb::dbSBox_create $swire $metal5 $x1 $y $x2 $y1 STRIPE
      }
      set y [expr {max($y, $y2)}]
    }
    if {$stripe_y2 - $y >= $dbu} {
      odb::dbSBox_create $swire $metal5 $x1 $y $x2 $stripe_y2 STRIPE
    }
    set x $x2
  }
  if {$stripe_x2 > $x} {
    odb::dbSBox_create $swire $metal5 $x $stripe_y1 $stripe_x2 $stripe_y2 STRIPE
  }
}
puts "pdn: [dict size $holes] bus stripes cut around the via stacks of the other net"
foreach bridge [dict keys $bridges] {
  lassign $bridge name x1 y1 x2 y2
  odb::dbSBox_create [lindex [[$block findNet $name] getSWires] 0] $metal5 $x1 $y1 $x2 $y2 DRCFILL
}
puts "pdn: [dict size $bridges] via stack pads joined to a stripe of their own net"

# JOINS
# At each end of a partition strap, a TopMetal1 jog outside the partition
# reaches from the top's strap end to the stub, and a box over the stub
# closes the joint.
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set shift [expr {round($strap_shift * $dbu)}]
set width [expr {round($strap_width * $dbu)}]
set gap [expr {round(1.64 * $dbu)}]
set jog [expr {round(10.0 * $dbu)}]
set strip_top [$core yMax]
set margin_bottom [$core yMin]
foreach {name x1 y1 x2 y2} $stubs {
  set swire [lindex [[$block findNet $name] getSWires] 0]
  if {$y1 > ([$core yMin] + [$core yMax]) / 2} {
    set edge $y2
    odb::dbSBox_create $swire $top_metal [expr {$x1 + $shift}] [expr {$edge + $gap}] $x2 [expr {$edge + $gap + $jog}] STRIPE
    odb::dbSBox_create $swire $top_metal $x1 $y1 $x2 [expr {$edge + $gap + $jog}] STRIPE
    set margin_bottom [expr {max($margin_bottom, $edge + $gap + $jog)}]
  } else {
    set edge $y1
    odb::dbSBox_create $swire $top_metal [expr {$x1 + $shift}] [expr {$edge - $gap - $jog}] $x2 [expr {$edge - $gap}] STRIPE
    odb::dbSBox_create $swire $top_metal $x1 [expr {$edge - $gap - $jog}] $x2 $y2 STRIPE
    set strip_top [expr {min($strip_top, $edge - $gap - $jog)}]
  }
}

# TAPS
# Supply enters through three taps per rail on the north edge and three on
# the south edge, from the chip's TopMetal2 straps above. Each tap is the end
# of the strap nearest to a sixth, a half and five sixths of the width.
set die_width [expr {[$die xMax] - [$die xMin]}]
set taps [list]
foreach name {VDD VSS} {
  set straps [list]
  foreach wire [[lindex [[$block findNet $name] getSWires] 0] getWires] {
    if {![$wire isVia] && [$wire getTechLayer] eq $top_metal && ([$wire yMin] == [$die yMin] || [$wire yMax] == [$die yMax])} {
      lappend straps $wire
    }
  }
  foreach fraction {0.1667 0.5 0.8333} {
    foreach edge {south north} {
      set best ""
      set best_distance 1e12
      foreach wire $straps {
        set at_edge [expr {$edge eq "south" ? [$wire yMin] == [$die yMin] : [$wire yMax] == [$die yMax]}]
        set distance [expr {abs(([$wire xMin] + [$wire xMax]) / 2.0 - $fraction * $die_width)}]
        if {$at_edge && $distance < $best_distance} {
          set best $wire
          set best_distance $distance
        }
      }
      lappend taps $name $edge [$best xMin] [$best xMax]
    }
  }
}

# TAP SLABS
# Each tap strap widens to a TopMetal1 slab across the strip or the north
# margin, 5 um clear of the neighbouring straps and short of the jogs. A tap
# then feeds the strap of its partition and the bus stripes of its rail
# along the whole slab, rather than through one 8 um strap, 650 um long in
# the strip. Where the other rail's tap is the next strap, the two slabs
# share the gap between them.
# TopMetal1 wider than 30 um in both directions needs slits, so a slab is a
# comb of fingers at most 28 um wide with 2 um gaps instead, one finger
# around the strap, joined by a 20 um bar at the tap's end. Copies of the
# bus via at the strap tie every finger to each stripe of its net that it
# covers, as many side by side as the finger holds.
set reach [expr {round(($strap_pitch / 2 - $strap_width / 2 - 5.0) * $dbu)}]
set clearance [expr {round(5.0 * $dbu)}]
set finger_width [expr {round(28.0 * $dbu)}]
set finger_gap [expr {round(2.0 * $dbu)}]
set bar [expr {round(20.0 * $dbu)}]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
foreach {name edge x1 x2} $taps {
  set swire [lindex [[$block findNet $name] getSWires] 0]
  set center [expr {($x1 + $x2) / 2}]
  set west [expr {$center - $reach}]
  set east [expr {$center + $reach}]
  foreach {other other_edge other_x1 other_x2} $taps {
    set other_center [expr {($other_x1 + $other_x2) / 2}]
    if {$other eq $name || $other_edge ne $edge || abs($other_center - $center) > $strap_pitch * $dbu} {
      continue
    }
    if {$other_center > $center} {
      set east [expr {($center + $other_center - $clearance) / 2}]
    } else {
      set west [expr {($center + $other_center + $clearance) / 2}]
    }
  }
  if {$edge eq "south"} {
    set y1 [$core yMin]
    set y2 [expr {$strip_top - $clearance}]
    odb::dbSBox_create $swire $top_metal $west $y1 $east [expr {$y1 + $bar}] STRIPE
  } else {
    set y1 [expr {$margin_bottom + $clearance}]
    set y2 [$core yMax]
    odb::dbSBox_create $swire $top_metal $west [expr {$y2 - $bar}] $east $y2 STRIPE
  }

  # Fingers around the strap and evenly across each side
  set middle_west [expr {max($west, $center - $finger_width / 2)}]
  set middle_east [expr {min($east, $center + $finger_width / 2)}]
  set fingers [list [list $middle_west $middle_east]]
  foreach {side_west side_east} [list $west [expr {$middle_west - $finger_gap}] [expr {$middle_east + $finger_gap}] $east] {
    set length [expr {$side_east - $side_west}]
    if {$length < 2 * $dbu} {
      continue
    }
    set count [expr {int(ceil(double($length + $finger_gap) / ($finger_width + $finger_gap)))}]
    set width [expr {double($length - ($count - 1) * $finger_gap) / $count}]
    for {set index 0} {$index < $count} {incr index} {
      set finger_west [expr {$side_west + round($index * ($width + $finger_gap) / $grid) * $grid}]
      set finger_east [expr {$index == $count - 1 ? $side_east : $finger_west + round($width / $grid) * $grid}]
      lappend fingers [list $finger_west $finger_east]
    }
  }
  foreach finger $fingers {
    lassign $finger finger_west finger_east
    odb::dbSBox_create $swire $top_metal $finger_west $y1 $finger_east $y2 STRIPE
  }

  # Bus vias copied across each finger, centred on it, or on the strap in
  # the finger that holds the original
  foreach wire [$swire getWires] {
    if {![$wire isVia] || [$wire getBlockVia] eq "NULL"} {
      continue
    }
    set via [$wire getBlockVia]
    lassign [$wire getViaXY] x y
    set box [$via getBBox]
    if {$x != $center || $y < $y1 || $y > $y2 || [$via getTopLayer] ne $top_metal || [$box getDY] < 4 * $dbu} {
      continue
    }
    set step [expr {[$box getDX] + $dbu}]
    foreach finger $fingers {
      lassign $finger finger_west finger_east
      set count [expr {($finger_east - $finger_west - [$box getDX]) / $step + 1}]
      if {$count < 1} {
        continue
      }
      if {$finger_west <= $x && $x <= $finger_east} {
        set first [expr {$x - (($x - [$box getDX] / 2 - $finger_west) / $step) * $step}]
      } else {
        set first [expr {($finger_west + $finger_east - ($count - 1) * $step) / 2 / $grid * $grid}]
      }
      for {set copy $first} {$copy + [$box getDX] / 2 <= $finger_east} {incr copy $step} {
        if {$copy != $x} {
          odb::dbSBox_create $swire $via $copy $y STRIPE
        }
      }
    }
  }
}

# SUPPLY PINS
# Only the six taps per rail are pins, from the block edge to the core.
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  $net setSpecial
  # pdngen gives every strap that reaches the die edge a pin of its own.
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  foreach {tap_name edge x1 x2} $taps {
    if {$tap_name ne $name} {
      continue
    }
    set pin [odb::dbBPin_create $bterm]
    if {$edge eq "south"} {
      odb::dbBox_create $pin $top_metal $x1 [$die yMin] $x2 [$core yMin]
    } else {
      odb::dbBox_create $pin $top_metal $x1 [$core yMax] $x2 [$die yMax]
    }
    $pin setPlacementStatus FIRM
  }
}

# CHECKS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
set shorts [supply_overlaps $block]
foreach pair [lrange $shorts 0 9] {
  lassign $pair power ground
  puts [format "pdn: short on %s, VDD (%.3f %.3f) (%.3f %.3f) and VSS (%.3f %.3f) (%.3f %.3f)" [lindex $power 0] \
    {*}[lmap value [concat [lrange $power 1 4] [lrange $ground 1 4]] {expr {$value / double($dbu)}}]]
}
if {[llength $shorts] > 0} {
  error "[llength $shorts] VDD shapes overlap VSS shapes on the same layer"
}
foreach name {VDD VSS} {
  check_power_grid -net $name -floorplanning -error_file $::env(RESULTS)/2_floorplan_grid_$name.rpt
}

save_stage 2_floorplan
