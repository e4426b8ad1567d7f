# CELLS INTO THE STRIP
# Sourced by place_global.tcl at the top, after the timing-driven global
# placement. Global placement may leave a cell over a partition or in the
# north margin, where the legalizer would lift it away from its nets. Every
# such cell but the TAP's, which belongs beside its pins in the margin, moves
# straight down into the strip and keeps its x.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_height [expr {round(3.78 * $dbu)}]
set partition_boxes [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "eca_port" ? [$inst getBBox] : [continue]}
}]
set strip_top [expr {[[lindex $partition_boxes 0] yMin] - $row_height}]
set north_margin [[lindex $partition_boxes 0] yMax]
set lowered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y >= $strip_top && ![string match u_tap/* [$inst getName]]} {
    set depth [expr {$y >= $north_margin ? $y - $north_margin : 0}]
    $inst setLocation $x [expr {$strip_top - $row_height - $depth}]
    incr lowered
  }
}
puts "cells lowered into the strip: $lowered"

# COEFFICIENT PIPELINES ALONG THEIR PARTITIONS
# Each pipeline's cells keep their order in x but spread evenly over their
# partition's width. Their outputs pull them east, and left there they
# leave about 300 um at the west end of u_port1 and u_port3 without a scan
# flop, which no scan chain can cross within its hop limit.
set partition_boxes [lsort -integer -index 0 [lmap box $partition_boxes {list [$box xMin] [$box xMax]}]]
for {set p 0} {$p < [llength $partition_boxes]} {incr p} {
  lassign [lindex $partition_boxes $p] low high
  set cells [list]
  foreach inst [$block getInsts] {
    if {[string match u_coef_pipe$p/* [$inst getName]]} {
      lappend cells [list [lindex [$inst getLocation] 0] $inst]
    }
  }
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  set rank 0
  foreach item $cells {
    set inst [lindex $item 1]
    set y [lindex [$inst getLocation] 1]
    set x [expr {round($low + ($high - $low - [[$inst getMaster] getWidth]) * ($rank + 0.5) / $count)}]
    $inst setLocation $x $y
    incr rank
  }
  puts "u_coef_pipe$p: $count cells spread over [format %.1f [expr {($high - $low) / double($dbu)}]] um"
}
