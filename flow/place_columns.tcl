# TOP CELLS SPREAD BY PARTITION COLUMN
# Sourced by place_global.tcl at the top, after the timing-driven global
# placement. Each chain runs through its partition's segment, leaves at the
# partition's south edge and continues through a top segment directly below
# that partition, with no hop over 150 um and all chains equal within 5%.
# The top's logic gathers at the west end, where the reference enters, so
# about two thirds of the scan flops stood below u_port0. The cells are
# moved here, not fenced: fenced into a column, the placer spread the scan
# flops evenly over it and packed the rest of the logic against the
# partitions, and repair then added 28,588 buffers.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set row_height [expr {round(3.78 * $dbu)}]

set partitions [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eca_port"} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set count [llength $partitions]
if {$count == 0} {
  error "no partition found for the column fences"
}

# Column bounds: the middle of each channel, the core's edges outside. The
# fence stops one row below the partitions, where the rows end.
set bounds [list]
for {set p 0} {$p < $count} {incr p} {
  set box [[lindex $partitions $p 1] getBBox]
  if {$p == 0} {
    set low [$core xMin]
  } else {
    set previous [[lindex $partitions [expr {$p - 1}] 1] getBBox]
    set low [expr {([$previous xMax] + [$box xMin]) / 2}]
  }
  if {$p == $count - 1} {
    set high [$core xMax]
  } else {
    set next [[lindex $partitions [expr {$p + 1}] 1] getBBox]
    set high [expr {([$box xMax] + [$next xMin]) / 2}]
  }
  lappend bounds [list $low $high]
  set strip_top [expr {[$box yMin] - $row_height}]
}

# The bus interface's registers are scanned too, and the plan puts them in
# the middle of the strip below its pins: cells that the placer drew into the
# north margin or left over a partition, other than the TAP's, move straight
# down into the strip.
# They keep their x, below the middle channel, and stay out of the spreading
# below.
set north_margin [[lindex $partitions 0 1] getBBox]
set north_margin [$north_margin yMax]
set lowered [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y >= $strip_top && ![string match u_tap/* [$inst getName]]} {
    # Global placement may leave a cell over a partition, where the
    # legalizer would lift it into the north margin.
    set depth [expr {$y >= $north_margin ? $y - $north_margin : 0}]
    $inst setLocation $x [expr {$strip_top - $row_height - $depth}]
    dict set lowered $inst 1
  }
}

# The scan flops' x positions give a distribution along the strip. Every
# cell in the strip then moves in x through that distribution, so that each
# column holds a quarter of the scan flops: dense stretches of logic are
# widened and sparse ones narrowed, and the west-to-east order stays.
set flops [list]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] && ![dict exists $lowered $inst]} {
    lassign [$inst getLocation] x y
    lappend flops $x
  }
}
set flops [lsort -integer $flops]
set total [llength $flops]
set low [lindex $bounds 0 0]
set high [lindex $bounds end 1]
set column_flops [lrepeat $count 0]
set column_before [lrepeat $count 0]
proc column_of {x} {
  set p 0
  foreach bound $::bounds {
    if {$x < [lindex $bound 1]} {
      return $p
    }
    incr p
  }
  return [expr {$p - 1}]
}
proc mapped {x} {
  # Rank of x among the flops, interpolated, scaled to the strip
  set lo 0
  set hi $::total
  while {$lo < $hi} {
    set mid [expr {($lo + $hi) / 2}]
    if {[lindex $::flops $mid] < $x} {
      set lo [expr {$mid + 1}]
    } else {
      set hi $mid
    }
  }
  return [expr {round($::low + ($::high - $::low) * ($lo + 0.5) / ($::total + 1.0))}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y >= $strip_top} {
    continue
  }
  if {[dict exists $lowered $inst]} {
    if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
      lset column_before [column_of $x] [expr {[lindex $column_before [column_of $x]] + 1}]
      lset column_flops [column_of $x] [expr {[lindex $column_flops [column_of $x]] + 1}]
    }
    continue
  }
  set width [[$inst getMaster] getWidth]
  set new_x [expr {min(max([mapped $x], $low), $high - $width)}]
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    lset column_before [column_of $x] [expr {[lindex $column_before [column_of $x]] + 1}]
    lset column_flops [column_of $new_x] [expr {[lindex $column_flops [column_of $new_x]] + 1}]
  }
  $inst setLocation $new_x $y
}

# The timing-driven global placement kept the buffers of its repair, sized
# and chained for the gathered placement. Moved with their cells they became
# chains of sg13g2_buf_1 across the columns (-3.2 ns in func at global
# route), so they go, and place_detail.tcl buffers the spread nets afresh.
# Synthesis's buffers went at the floorplan, so every buffer here is the
# placer's; the names are listed because remove_buffers without names strips
# every buffer.
set placer_buffers [list]
foreach inst [$block getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    lappend placer_buffers [$inst getName]
  }
}
if {[llength $placer_buffers] > 0} {
  remove_buffers {*}$placer_buffers
}

set report [open $::env(RESULTS)/3_1_place_columns.rpt w]
puts $report "placer buffers removed: [llength $placer_buffers]"
puts $report "column  x from (um)  x to (um)  scan flops  placed there before"
for {set p 0} {$p < $count} {incr p} {
  lassign [lindex $bounds $p] from to
  puts $report [format "%6d  %11.2f  %9.2f  %10d  %19d" $p [expr {$from / double($dbu)}] \
    [expr {$to / double($dbu)}] [lindex $column_flops $p] [lindex $column_before $p]]
}
close $report
