source $::env(FLOW_DIR)/common.tcl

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
# Metal5 stripes of the cell grid for rails without supply.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -starts_with GROUND \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
define_pdn_grid -name bus -voltage_domains CORE
add_pdn_stripe -grid bus -layer Metal5 -width 5.0 -pitch 40.0 -offset 5.0 -spacing 15.0
add_pdn_connect -grid bus -layers {Metal5 TopMetal1}
pdngen

# JOINS
# At each end of a partition strap, a TopMetal1 jog outside the partition
# reaches from the top's strap end to the stub, and a box over the stub
# closes the joint.
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set shift [expr {round($strap_shift * $dbu)}]
set width [expr {round($strap_width * $dbu)}]
set gap [expr {round(1.64 * $dbu)}]
set jog [expr {round(10.0 * $dbu)}]
foreach {name x1 y1 x2 y2} $stubs {
  set swire [lindex [[$block findNet $name] getSWires] 0]
  if {$y1 > ([$core yMin] + [$core yMax]) / 2} {
    set edge $y2
    odb::dbSBox_create $swire $top_metal [expr {$x1 + $shift}] [expr {$edge + $gap}] $x2 [expr {$edge + $gap + $jog}] STRIPE
    odb::dbSBox_create $swire $top_metal $x1 $y1 $x2 [expr {$edge + $gap + $jog}] STRIPE
  } else {
    set edge $y1
    odb::dbSBox_create $swire $top_metal [expr {$x1 + $shift}] [expr {$edge - $gap - $jog}] $x2 [expr {$edge - $gap}] STRIPE
    odb::dbSBox_create $swire $top_metal $x1 [expr {$edge - $gap - $jog}] $x2 $y2 STRIPE
  }
}

# SUPPLY PINS
# Supply enters through three taps per rail on the north edge and three on
# the south edge, from the chip's TopMetal2 straps above. Each tap is the end
# of the strap nearest to a sixth, a half and five sixths of the width, from
# the block edge to the core.
set width [expr {[$die xMax] - [$die xMin]}]
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  $net setSpecial
  # pdngen gives every strap that reaches the die edge a pin of its own;
  # only the six taps stay.
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set straps [list]
  foreach wire [[lindex [$net getSWires] 0] getWires] {
    if {![$wire isVia] && [$wire getTechLayer] eq $top_metal && [$wire yMin] == [$die yMin] || \
        ![$wire isVia] && [$wire getTechLayer] eq $top_metal && [$wire yMax] == [$die yMax]} {
      lappend straps $wire
    }
  }
  foreach fraction {0.1667 0.5 0.8333} {
    foreach edge {south north} {
      set best ""
      set best_distance 1e12
      foreach wire $straps {
        set at_edge [expr {$edge eq "south" ? [$wire yMin] == [$die yMin] : [$wire yMax] == [$die yMax]}]
        set distance [expr {abs(([$wire xMin] + [$wire xMax]) / 2.0 - $fraction * $width)}]
        if {$at_edge && $distance < $best_distance} {
          set best $wire
          set best_distance $distance
        }
      }
      set pin [odb::dbBPin_create $bterm]
      if {$edge eq "south"} {
        odb::dbBox_create $pin $top_metal [$best xMin] [$die yMin] [$best xMax] [$core yMin]
      } else {
        odb::dbBox_create $pin $top_metal [$best xMin] [$core yMax] [$best xMax] [$die yMax]
      }
      $pin setPlacementStatus FIRM
    }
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
foreach name {VDD VSS} {
  check_power_grid -net $name -floorplanning -error_file $::env(RESULTS)/2_floorplan_grid_$name.rpt
}

save_stage 2_floorplan
