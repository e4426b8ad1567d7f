# CELLS INTO THE STRIP
# Sourced by place_global.tcl at the top, after the timing-driven global
# placement. Global placement may leave a cell over a partition or in the
# north margin, where the legalizer would lift it away from its nets. Every
# such cell but the TAP's and the scan output gates, which belong beside
# their pins in the margin, moves straight down into the strip and keeps
# its x.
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
  set group [$inst getGroup]
  if {$group ne "NULL" && [$group getName] eq "tap"} {
    continue
  }
  if {$y >= $strip_top} {
    set depth [expr {$y >= $north_margin ? $y - $north_margin : 0}]
    $inst setLocation $x [expr {$strip_top - $row_height - $depth}]
    incr lowered
  }
}
puts "cells lowered into the strip: $lowered"

# COEFFICIENT PIPELINES AND ERROR CELLS ALONG THEIR PARTITIONS
# Each pipeline's middle stage and the error port's wrapper cells keep their
# order in x but spread evenly over their partition's width. Their outputs
# pull them east, and left there they leave about 300 um at the west end of
# u_port1 and u_port3 without a scan flop, which no scan chain can cross
# within its hop limit. The chains from the eastern partitions reach the
# western two thirds of the top's flops along this band, and with the last
# stage at the east edge the middle stage alone left corridors for only
# eight of the eleven chains that need one (runs/eca_wrapper.rst).
set partition_boxes [lsort -integer -index 0 [lmap box $partition_boxes {list [$box xMin] [$box xMax]}]]
for {set p 0} {$p < [llength $partition_boxes]} {incr p} {
  lassign [lindex $partition_boxes $p] low high
  # To the middle of each channel, so that the band has no gap there
  if {$p > 0} {
    set low [expr {([lindex $partition_boxes [expr {$p - 1}] 1] + $low) / 2}]
  }
  if {$p < [llength $partition_boxes] - 1} {
    set high [expr {($high + [lindex $partition_boxes [expr {$p + 1}] 0]) / 2}]
  }
  set cells [list]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_coef_pipe$p/middle_* $name] || [string match u_wrap_err$p/cells* $name]
        || [string match u_wrap_ready$p/cells* $name]} {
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
  puts "u_coef_pipe$p and u_wrap_err$p: $count registers spread over [format %.1f [expr {($high - $low) / double($dbu)}]] um"
}

# CELLS AT THEIR PINS
# The coefficient pipelines' last stage is the coefficient ports' wrapper
# cell, so each register, with the INTEST gate of a valid and any port
# buffer, stands at the east edge level with its pin. Each row takes the
# cells of its pins side by side from the edge inwards. The western scan
# output gates stand below their pins in the north margin in the same way.
# In regions of their own the placer diverged (GPL-0305).
proc cells_behind_pin {bterm pattern through} {
  set cells [list]
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set buffer [string match sg13g2_buf_* $master]
      if {[$inst isFixed] || [lsearch -exact $cells $inst] >= 0} {
        continue
      }
      if {!$buffer && ![string match $pattern [$inst getName]]} {
        continue
      }
      lappend cells $inst
      # Through buffers, and through gates of the pattern as far as a
      # register where asked
      if {$buffer || ($through && ![string match sg13g2_sdf* $master])} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
            lappend nets [$input getNet]
          }
        }
      }
    }
  }
  return $cells
}

proc set_beside {cells x_edge y direction} {
  set row_height [expr {round(3.78 * $::dbu)}]
  set core [$::block getCoreArea]
  set row_y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  if {$direction < 0} {
    set x [expr {[dict exists $::row_fill $row_y] ? min([dict get $::row_fill $row_y], $x_edge) : $x_edge}]
  } else {
    set x [expr {[dict exists $::row_fill $row_y] ? max([dict get $::row_fill $row_y], $x_edge) : $x_edge}]
  }
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$direction < 0} {
      set x [expr {$x - $width}]
      $inst setLocation $x $row_y
    } else {
      $inst setLocation $x $row_y
      set x [expr {$x + $width}]
    }
  }
  dict set ::row_fill $row_y $x
}

set core [$block getCoreArea]
set row_fill [dict create]
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match coef* [$bterm getName]]} {
    continue
  }
  set cells [lmap inst [cells_behind_pin $bterm {u_coef_pipe*} 1] {
    expr {[string match u_coef_pipe*/middle_* [$inst getName]] ? [continue] : $inst}
  }]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set_beside $cells [$core xMax] [expr {([$box yMin] + [$box yMax]) / 2}] -1
  incr moved [llength $cells]
}
puts "coefficient output cells set beside their pins: $moved"

# The scan output gate is the first cell behind its pin past the buffers.
set row_fill [dict create]
set moved 0
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set cells [cells_behind_pin $bterm {u_test_ctrl/*} 0]
  set_beside $cells [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$core yMax] - round(3.78 * $dbu)}] 1
  incr moved [llength $cells]
}
puts "western scan output cells set below their pins: $moved"
