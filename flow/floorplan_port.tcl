source $::env(FLOW_DIR)/common.tcl

read_verilog $::env(RESULTS)/1_scan.v
link_design $::env(TOP)
set_dont_use $dont_use
read_constraints $::env(SDC)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ABC BUFFERS
# Synthesis buffers without placement. They go, and placement-aware repair
# buffers the long nets again.
remove_buffers

# CORE SIZE
# The core is sized for 52% final utilization, (cells + macros) / core. Tie
# cells are counted as placement will share them, one for up to eight loads,
# except on the scan pins, whose ties go when the chains are stitched. The
# scanned cell area then grows by the clock tree, repair and hold buffers,
# which add 15 to 20% on this kit. We take the upper end.
set tie_fanout 8
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macros [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set copies 1
  if {[$master getName] in {sg13g2_tiehi sg13g2_tielo}} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie_net [$iterm getNet]
      }
    }
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SCD SCE}} {
        incr loads
      }
    }
    set copies [expr {($loads + $tie_fanout - 1) / $tie_fanout}]
  }
  set cell_area [expr {$cell_area + $copies * $area}]
  incr cell_count $copies
}
set growth 1.20
set utilization 0.52
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]

# The outline is 1.4 times as tall as wide. A margin of two rows in y and 16
# sites in x keeps cells off the pins and the supply stubs at the edges.
set site_width 0.48
set row_height 3.78
set aspect 1.4
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
set b [expr {-(2 * $margin_y + 2 * $aspect * $margin_x)}]
set c [expr {4 * $margin_x * $margin_y - $core_area}]
set die_width [expr {(-$b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
set core_width [expr {ceil(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {ceil(($aspect * $die_width - 2 * $margin_y) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set report [open $::env(RESULTS)/2_1_floorplan_size.rpt w]
puts $report [format "cells after scan       %10d" $cell_count]
puts $report [format "cell area after scan   %10.0f um2" $cell_area]
puts $report [format "macro area             %10.0f um2" $macro_area]
puts $report [format "growth allowed         %10.2f" $growth]
puts $report [format "core                   %10.2f x %.2f um (%.0f um2)" $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "die                    %10.2f x %.2f um" $die_width $die_height]
puts $report [format "utilization now        %10.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "utilization planned    %10.1f %%" [expr {100 * ($cell_area * $growth + $macro_area) / ($core_width * $core_height)}]]
close $report

# TRACKS
# The cells' pins sit on a 0.48 um grid in x and the rows are nine 0.42 um
# tracks high. The platform's own tracks miss that grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# MACROS
# South to north: the I/O and control band, coef1 with its pins facing north,
# the lane band, coef0 facing south, ref1 facing north back to back with
# coef0, the reference read band, and ref0 facing south at the north edge.
# All lie flush with the west edge of the core, and the east column carries
# the traffic between bands. The macros' pins are on their south edge (R0),
# so MX faces them north.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]

# The control band holds the queue, scheduler, step table, BIST collar and
# output registers, about 200 um. Coef0 and ref1 face away from each other,
# two rows apart so that neither macro's edge meets the other's. The lane
# band and the reference read band share the rest equally, since each faces
# the pins of two macros. Every macro starts on a row boundary.
set io_band [expr {53 * $row_height}]
set back_gap [expr {2 * $row_height}]
set free_height [expr {$core_height - $io_band - 4 * $macro_height - $back_gap}]
set lane_band [expr {$free_height / 2}]
set coef1_y [expr {$core_bottom + $io_band}]
set coef0_y [expr {$coef1_y + ceil(($macro_height + $lane_band) / $row_height) * $row_height}]
set ref1_y [expr {$coef0_y + ceil(($macro_height + $back_gap) / $row_height) * $row_height}]
set ref0_y [expr {$core_bottom + floor(($core_height - $macro_height) / $row_height) * $row_height}]
set plan [dict create \
  u_bank_coef1 [list MX $coef1_y] \
  u_bank_coef0 [list R0 $coef0_y] \
  u_bank_ref1 [list MX $ref1_y] \
  u_bank_ref0 [list R0 $ref0_y]]

# Keep-outs: wide in front of the pins, where 372 pin wires per macro leave
# on Metal2, narrow on the other sides.
set pin_halo 20.0
set side_halo 5.0
foreach inst $macros {
  set bank [lsearch -inline -regexp [split [$inst getName] /.] {^u_bank_}]
  lassign [dict get $plan $bank] orient y
  $inst setOrient $orient
  $inst setLocation [expr {round($core_left * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set south [expr {$orient eq "R0" ? $pin_halo : $side_halo}]
  set north [expr {$orient eq "MX" ? $pin_halo : $side_halo}]
  odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - round($south * $dbu)}] \
    [expr {[$box xMax] + round($side_halo * $dbu)}] [expr {[$box yMax] + round($north * $dbu)}]
}

# Rows are removed under the macros and their side keep-outs. The grid's
# Metal1 rails follow the rows, and over a macro they would touch its own
# Metal1.
cut_rows -halo_width_x $side_halo -halo_width_y $side_halo

check_macros

save_stage 2_1_floorplan
