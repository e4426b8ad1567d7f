source $::env(FLOW_DIR)/common.tcl

# Levels with a hold repair on extracted wires name its database.
set source 5_route
if {[info exists ::env(FINAL_INPUT)]} {
  set source $::env(FINAL_INPUT)
}
read_db $::env(RESULTS)/$source.odb
set_dont_use $dont_use
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# FILL
# Plain fill only: the kit's decap cells break M1.b beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# The top's clock tree cells were kept dont_touch through repair, and
# global_connect passes such cells by: 949 of them had supply pins on no
# net. Nothing is repaired from here on.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
global_connect
check_placement -verbose
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}

# EXTRACTED TIMING
# Parasitics come from a session of their own on the same wires (fill adds
# none). Extraction in this session would leave the database unwritable.
# Each corner reads the copy scaled as sign-off scales it.
set spef $::env(RESULTS)/$source.spef
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $spef]_$corner.spef
}
read_constraints $::env(SDC)
set report $::env(RESULTS)/6_final_timing.rpt
file delete $report
report_corners $report
foreach corner {slow fast} {
  report_clock_skew -scenes $corner >> $report
  report_clock_latency -scenes $corner >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report

# AREA AND UTILIZATION
# Cells without fill, and macros, over the core
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set channel [open $::env(RESULTS)/6_final_area.rpt w]
puts $channel [format "cells         %10d" $cells]
puts $channel [format "cell area     %10.0f um2" $cell_area]
puts $channel [format "macro area    %10.0f um2" $macro_area]
puts $channel [format "core area     %10.0f um2" $core_area]
puts $channel [format "utilization   %10.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $channel

# HAND-OFF
write_verilog $::env(RESULTS)/6_final.v
file copy -force $spef $::env(RESULTS)/6_final.spef
write_def $::env(RESULTS)/6_final.def
save_stage 6_final
