# SETTINGS
# From the environment:
#   CHECK_ODB        the database; 6_final.odb is judged as the final layout
#   CHECK_LEVEL      eca_port or eca
#   SCAN_CHAINS      chains the flow builds at this level
#   ROUTING_LAYERS   the flow's lowest and highest signal layer, "Metal1 Metal5"
#   GRID_LAYER       the highest layer of the flow's supply grid
set failures 0

proc rule {name passed text} {
  global failures
  if {$passed} {
    puts [format "pass  %-18s %s" $name $text]
  } else {
    puts [format "FAIL  %-18s %s" $name $text]
    incr failures
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  settings           $name is not set"
    puts "FLOORPLAN FAIL"
    exit 1
  }
  return $::env($name)
}

set level [setting CHECK_LEVEL]
set path [setting CHECK_ODB]
if {$level ni {eca_port eca}} {
  puts "FAIL  settings           CHECK_LEVEL $level is neither eca_port nor eca"
  puts "FLOORPLAN FAIL"
  exit 1
}
if {![file exists $path]} {
  puts "FAIL  database           $path does not exist"
  puts "FLOORPLAN FAIL"
  exit 1
}
read_db $path
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set final [string match 6_* [file tail $path]]

proc um {value} {
  return [expr {$value / $::dbu}]
}

# TARGETS
# Utilization is judged on the final layout, where it must lie within 4
# points of 52%. Earlier, only a figure that is already too high fails,
# because tree, repair and hold buffers can only add to it.
set utilization_target 52.0
set utilization_tolerance 4.0
set pin_keepout 20.0
set side_keepout 5.0
set aspect_tolerance 0.05
if {$level eq "eca_port"} {
  set chains_wanted 4
  set layers_wanted {Metal1 Metal5}
  set grid_wanted TopMetal1
  set aspect_wanted 1.4
  set edges {
    south {clk rst_n test_rst_n test_mode beat_valid beat_pair beat_slot beat_data beat_step
           err_valid err_i err_q err_subband err_ready coef_valid coef_data coef_addr
           adapt_en clear_req clear_busy bist_hold bist_cmd bist_fail scan_en scan_in scan_out}
  }
} else {
  set chains_wanted 16
  set layers_wanted {Metal1 TopMetal1}
  set grid_wanted TopMetal1
  set aspect_wanted 0.5
  set edges {
    west {clk rst_n ref_valid ref_data}
    south {err0_* err1_* err2_* err3_*}
    east {coef0_* coef1_* coef2_* coef3_*}
    north {hclk hresetn ahb_* tck trst_n tms tdi tdo scan_en scan_in scan_out}
  }
}

# OUTLINE
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$height / $width}]
rule outline [expr {abs($aspect / $aspect_wanted - 1.0) <= $aspect_tolerance}] \
  [format "%.1f x %.1f um, height/width %.3f (target %.2f within %.0f%%)" $width $height $aspect $aspect_wanted [expr {100 * $aspect_tolerance}]]

# UTILIZATION
# The 52% target is the partition's. At the top the figure is reported.
set cell_area 0.0
set macro_area 0.0
set macros [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match CORE_SPACER* $type] || [string match *ANTENNA* $type] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set high [expr {$utilization_target + $utilization_tolerance}]
set low [expr {$utilization_target - $utilization_tolerance}]
if {$level eq "eca"} {
  set passed 1
  set note "reported only, since the target is the partition's"
} elseif {$final} {
  set passed [expr {$utilization >= $low && $utilization <= $high}]
  set note "final"
} else {
  set passed [expr {$utilization <= $high}]
  set note "before the tree and repair, judged only against the upper bound"
}
rule utilization $passed [format "%.1f%% of a %.0f um2 core (cells %.0f um2, macros %.0f um2), target %.0f%% within %.0f points, %s" \
  $utilization $core_area $cell_area $macro_area $utilization_target $utilization_tolerance $note]

# PIN SIDES
# A pin lies on the edge that its box touches.
proc edge_of {box} {
  set sides [list]
  if {[$box xMin] <= [$::die xMin]} { lappend sides west }
  if {[$box xMax] >= [$::die xMax]} { lappend sides east }
  if {[$box yMin] <= [$::die yMin]} { lappend sides south }
  if {[$box yMax] >= [$::die yMax]} { lappend sides north }
  return $sides
}

set misplaced [list]
set unplaced [list]
set unlisted [list]
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set base [regsub {\[\d+\]$} $name {}]
  set wanted ""
  dict for {side patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        set wanted $side
      }
    }
  }
  if {$wanted eq ""} {
    lappend unlisted $name
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced $name
    continue
  }
  set box [$bterm getBBox]
  if {$wanted ni [edge_of $box]} {
    lappend misplaced "$name ([join [edge_of $box] /] for $wanted)"
  }
}
rule pin_sides [expr {[llength $misplaced] == 0 && [llength $unplaced] == 0 && [llength $unlisted] == 0}] \
  [format "%d signal pins; %d off their edge %s; %d unplaced %s; %d on no listed edge %s" $signal_pins \
    [llength $misplaced] [lrange $misplaced 0 3] [llength $unplaced] [lrange $unplaced 0 3] [llength $unlisted] [lrange $unlisted 0 3]]

# MACROS
# The side that a macro's signal pins face, from where they lie in it.
proc pin_side {inst} {
  set box [$inst getBBox]
  set xs [list]
  set ys [list]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
  }
  set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] - [$box xMin]) / double([$box getDX])}]
  set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] - [$box yMin]) / double([$box getDY])}]
  set distances [dict create south $y north [expr {1.0 - $y}] west $x east [expr {1.0 - $x}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

proc named {inst pattern} {
  return [string match $pattern [$inst getName]]
}

if {$level eq "eca_port"} {
  # South to north: coef1 with its pins facing north, coef0 facing south,
  # ref1 facing north and ref0 facing south, each flush with the core's west
  # edge, so that every macro faces the band that reads it.
  set facings {*u_bank_coef1* north *u_bank_coef0* south *u_bank_ref1* north *u_bank_ref0* south}
  set order [list]
  set wrong [list]
  dict for {pattern facing} $facings {
    set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
    if {[llength $found] != 1} {
      lappend wrong "$pattern: [llength $found] macros"
      continue
    }
    set inst [$block findInst [lindex $found 0]]
    lappend order [list [$inst getName] [[$inst getBBox] yMin]]
    set side [pin_side $inst]
    if {$side ne $facing} {
      lappend wrong "[$inst getName] faces $side ([$inst getOrient]), not $facing"
    }
    if {abs([[$inst getBBox] xMin] - [$core xMin]) > 0.5 * $dbu} {
      lappend wrong "[$inst getName] is [format %.1f [um [expr {[[$inst getBBox] xMin] - [$core xMin]}]]] um off the west edge"
    }
  }
  set sorted [lmap entry [lsort -integer -index 1 $order] {lindex $entry 0}]
  if {$sorted ne [lmap entry $order {lindex $entry 0}]} {
    lappend wrong "south to north they lie $sorted"
  }
  rule macros [expr {[llength $macros] == 4 && [llength $wrong] == 0}] \
    [format "%d macros; %s" [llength $macros] [expr {[llength $wrong] ? [join $wrong "; "] : "coef1 N, coef0 S, ref1 N, ref0 S, flush west"}]]

  # The clock pin stands at the foot of the east column, east of the macros.
  set macro_east [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]
  set clock [$block findBTerm clk]
  if {$clock eq "NULL" || [llength [$clock getBPins]] == 0 || [[lindex [$clock getBPins] 0] getPlacementStatus] eq "NONE"} {
    rule clock_pin 0 "clk is not placed"
  } else {
    set clock_x [[$clock getBBox] xMin]
    rule clock_pin [expr {$clock_x >= $macro_east}] \
      [format "clk at x %.1f um, macros end at %.1f um" [um $clock_x] [um $macro_east]]
  }
} else {
  # Four partitions in a row along the north edge, u_port0 at the west, all
  # upright so that each clock pin stays at the foot of its east column, and
  # no channel between them wider than 30 um.
  set ports [lsort -dictionary [lmap inst $macros {expr {[string match *u_port* [$inst getName]] ? [$inst getName] : [continue]}}]]
  set wrong [list]
  set previous ""
  foreach name $ports {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
      lappend wrong "$name is [$inst getOrient]"
    }
    if {$previous ne ""} {
      set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      if {$channel < 0 || $channel > 30.0} {
        lappend wrong [format "channel before %s is %.1f um" $name $channel]
      }
      if {[$box yMin] != [[$previous getBBox] yMin]} {
        lappend wrong "$name is not in line with [$previous getName]"
      }
    }
    set previous $inst
  }
  rule partitions [expr {[llength $ports] == 4 && [llength $wrong] == 0}] \
    [format "%d partitions; %s" [llength $ports] [expr {[llength $wrong] ? [join $wrong "; "] : "in a row, upright, channels within 30 um"}]]
}

# KEEP-OUTS
# Each macro keeps 20 um clear in front of its pins and 5 um on its other
# sides, by a placement blockage or a halo. No cell has its centre there, but
# the tie cells that hold the macro's own pins.
proc covered {x0 y0 x1 y1} {
  foreach blockage [$::block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} {
      return 1
    }
  }
  return 0
}

# Cells are judged only once placement is legal, each on a row. Global
# placement leaves cells on blockages for the legalizer to move.
set rows [dict create]
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] 1
}
set legal 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "NONE" && ![dict exists $rows [[$inst getBBox] yMin]]} {
    set legal 0
    break
  }
}

proc ties {cell macro} {
  if {![string match sg13g2_tie* [[$cell getMaster] getName]]} {
    return 0
  }
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $macro} {
          return 0
        }
      }
    }
  }
  return 1
}

set short [list]
set intruders [list]
foreach inst $macros {
  if {$level eq "eca" && [string match *u_port* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set side [pin_side $inst]
  set reach [dict create north $side_keepout south $side_keepout east $side_keepout west $side_keepout]
  dict set reach $side $pin_keepout
  set x0 [expr {[$box xMin] - round([dict get $reach west] * $dbu)}]
  set y0 [expr {[$box yMin] - round([dict get $reach south] * $dbu)}]
  set x1 [expr {[$box xMax] + round([dict get $reach east] * $dbu)}]
  set y1 [expr {[$box yMax] + round([dict get $reach north] * $dbu)}]
  set x0 [expr {max($x0, [$core xMin])}]
  set y0 [expr {max($y0, [$core yMin])}]
  set x1 [expr {min($x1, [$core xMax])}]
  set y1 [expr {min($y1, [$core yMax])}]
  set halo [$inst getHalo]
  set held [covered $x0 $y0 $x1 $y1]
  if {!$held && $halo ne "NULL"} {
    set held [expr {[um [$halo xMin]] >= [dict get $reach west] && [um [$halo yMin]] >= [dict get $reach south]
      && [um [$halo xMax]] >= [dict get $reach east] && [um [$halo yMax]] >= [dict get $reach north]}]
  }
  if {!$held} {
    lappend short [$inst getName]
  }
  foreach other [expr {$legal ? [$block getInsts] : [list]}] {
    if {[[$other getMaster] isBlock] || [$other getPlacementStatus] eq "NONE"} {
      continue
    }
    set cell [$other getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 && ![ties $other $inst]} {
      lappend intruders "[$other getName] by [$inst getName]"
    }
  }
}
rule keepouts [expr {[llength $short] == 0 && [llength $intruders] == 0}] \
  [format "pin side %.0f um, other sides %.0f um; %d macros without a blockage that covers it %s; %s" \
    $pin_keepout $side_keepout [llength $short] [lrange $short 0 3] \
    [expr {$legal ? "[llength $intruders] cells inside [lrange $intruders 0 3]" : "cells not judged before legal placement"}]]

# SCAN CHAINS
# The flow's setting, the scan ports, and once stitched, the scan_in ports
# that reach a scan flop's SCD pin or a partition's scan input, through
# buffers and lockup latches at most.
proc reaches_scan_input {net depth} {
  if {$net eq "NULL" || $depth > 6} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
      return 1
    }
    if {[string match sg13g2_buf* $cell] || [string match sg13g2_dlygate* $cell] || [string match sg13g2_dllrq* $cell]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [reaches_scan_input [$out getNet] [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set chains_set [setting SCAN_CHAINS]
set scan_inputs [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]
set scan_outputs [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out\[*}]
set stitched 0
foreach name $scan_inputs {
  incr stitched [reaches_scan_input [[$block findBTerm $name] getNet] 0]
}
set chain_text [format "setting %s, %d scan_in and %d scan_out ports, %d reaching a scan input, target %d" \
  $chains_set [llength $scan_inputs] [llength $scan_outputs] $stitched $chains_wanted]
set passed [expr {$chains_set == $chains_wanted && [llength $scan_inputs] == $chains_wanted && [llength $scan_outputs] == $chains_wanted}]
if {$stitched > 0} {
  set passed [expr {$passed && $stitched == $chains_wanted}]
} else {
  append chain_text " (not stitched yet)"
}
rule scan_chains $passed $chain_text

# ROUTING LAYERS
# The flow's signal layers, and in the database, no pin or supply wire above
# the level's grid layer and no signal pin above its signal layers.
proc layer_number {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    return -1
  }
  return [$layer getRoutingLevel]
}

set layers_set [setting ROUTING_LAYERS]
set grid_set [setting GRID_LAYER]
set wrong [list]
if {[llength $layers_set] != 2 || [layer_number [lindex $layers_set 0]] < 0 || [layer_number [lindex $layers_set 1]] < 0} {
  lappend wrong "ROUTING_LAYERS is \"$layers_set\""
} elseif {[layer_number [lindex $layers_set 1]] > [layer_number [lindex $layers_wanted 1]]} {
  lappend wrong "signals reach [lindex $layers_set 1], above [lindex $layers_wanted 1]"
}
if {$grid_set ne $grid_wanted} {
  lappend wrong "grid on $grid_set, not $grid_wanted"
}
set signal_top [layer_number [lindex $layers_wanted 1]]
set grid_top [layer_number $grid_wanted]
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $grid_top : $signal_top}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend wrong "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $grid_top} {
        lappend wrong "[$net getName] wire on [$layer getName]"
        break
      }
    }
  }
}
set wrong [lsort -unique $wrong]
rule routing_layers [expr {[llength $wrong] == 0}] \
  [format "signals %s, grid %s, target signals %s, grid %s; %s" $layers_set $grid_set [join $layers_wanted -] $grid_wanted \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 3] "; "] : "nothing above them"}]]

if {$failures > 0} {
  puts "FLOORPLAN FAIL"
  exit 1
}
puts "FLOORPLAN PASS"
