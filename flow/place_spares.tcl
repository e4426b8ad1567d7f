# SPARE GROUPS
# Sourced by place_global.tcl before global placement, while the macro
# keep-outs still stand. Each group is one row of abutted cells, fixed in
# place and kept from repair, with every input on a tie low and every output
# open. The ECO flow finds them by name (spare_<group>_<role>), and the list
# with their places goes to spare_cells.rpt.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Role, cell and the tie that holds each input. A tie low drives at most
# eight inputs, the Liberty's default fanout limit. The flop's reset is held
# low, so that its output is defined. The ties' nets are spare_<group>_low0
# and low1: a net named like its tie stops Yosys on the written netlist.
set spare_roles {
  tie0  sg13g2_tielo    {}
  nand2 sg13g2_nand2_1  {A tie0 B tie0}
  nor2  sg13g2_nor2_1   {A tie0 B tie0}
  inv   sg13g2_inv_1    {A tie0}
  mux2  sg13g2_mux2_1   {A0 tie0 A1 tie0 S tie0}
  tie1  sg13g2_tielo    {}
  a22oi sg13g2_a22oi_1  {A1 tie1 A2 tie1 B1 tie1 B2 tie1}
  flop  sg13g2_dfrbpq_1 {D tie1 CLK tie1 RESET_B tie1}
}
set spare_insts [list]
set spare_width 0
foreach {role master_name pins} $spare_roles {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare cell $master_name is not in the library"
  }
  incr spare_width [$master getWidth]
}

# FREE ROW STRETCHES
# Parts of a row that no macro, keep-out or placed cell covers, as
# {y x_low x_high row}, each long enough for a whole group
proc spare_stretches {rows} {
  set obstacles [list]
  foreach blockage [$::block getBlockages] {
    lappend obstacles [$blockage getBBox]
  }
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE"} {
      lappend obstacles [$inst getBBox]
    }
  }
  set stretches [list]
  foreach row $rows {
    set box [$row getBBox]
    set cuts [list]
    foreach obstacle $obstacles {
      if {[$obstacle yMin] < [$box yMax] && [$obstacle yMax] > [$box yMin]
          && [$obstacle xMin] < [$box xMax] && [$obstacle xMax] > [$box xMin]} {
        lappend cuts [list [$obstacle xMin] [$obstacle xMax]]
      }
    }
    set x [$box xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut low high
      if {$low - $x >= $::spare_width} {
        lappend stretches [list [$box yMin] $x $low $row]
      }
      set x [expr {max($x, $high)}]
    }
    if {[$box xMax] - $x >= $::spare_width} {
      lappend stretches [list [$box yMin] $x [$box xMax] $row]
    }
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 $stretches]]
}

# The group's left edge on the row's site grid, as near x as the stretch
# from low to high allows, or "" if it has no room
proc spare_site {row x low high} {
  set origin [[$row getBBox] xMin]
  set site [[$row getSite] getWidth]
  set x [expr {min(max($x, $low), $high - $::spare_width)}]
  set left [expr {$origin + ($x - $origin) / $site * $site}]
  if {$left < $low} {
    incr left $site
  }
  return [expr {$left + $::spare_width <= $high ? $left : ""}]
}

proc spare_group {name row x} {
  set y [[$row getBBox] yMin]
  set orient [$row getOrient]
  set ties [dict create]
  foreach {role master_name pins} $::spare_roles {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] spare_${name}_$role]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::spare_insts $inst
    incr x [[$inst getMaster] getWidth]
    if {[string match tie* $role]} {
      set net [odb::dbNet_create $::block spare_${name}_low[string index $role end]]
      [$inst findITerm L_LO] connect $net
      dict set ties $role $net
    }
    foreach {pin tie} $pins {
      [$inst findITerm $pin] connect [dict get $ties $tie]
    }
  }
}

# Nearest place to x and y, for a group that must stand beside a unit
proc spare_beside {name stretches x y} {
  set best ""
  foreach stretch $stretches {
    lassign $stretch row_y low high row
    set left [spare_site $row [expr {$x - $::spare_width / 2}] $low $high]
    if {$left eq ""} {
      continue
    }
    set distance [expr {abs($left + $::spare_width / 2 - $x) + abs($row_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row $left]
    }
  }
  if {$best eq ""} {
    error "no row has room for spare group $name"
  }
  spare_group $name [lindex $best 1] [lindex $best 2]
}

# ROWS OF THE PLACED LOGIC
# In the partition, every row: the bands between the macros and the east
# column. At the top, the strip below the partitions. The channels have no
# rows, and the north margin only holds the TAP's group.
set spare_rows [$block getRows]
set first_row [[lindex $spare_rows 0] getBBox]
set row_height [expr {[$first_row yMax] - [$first_row yMin]}]

if {$::env(TOP) eq "eca"} {
  set partition_bottom [$core yMax]
  set partition_top [$core yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "eca_port"} {
      set partition_bottom [expr {min($partition_bottom, [[$inst getBBox] yMin])}]
      set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
    }
  }
  set strip_rows [list]
  set margin_rows [list]
  foreach row $spare_rows {
    set box [$row getBBox]
    if {[$box yMax] <= $partition_bottom} {
      lappend strip_rows $row
    } elseif {[$box yMin] >= $partition_top} {
      lappend margin_rows $row
    }
  }

  # TAP and test-mode sequencer
  # Both stand at the middle of the regions that place_strip.tcl gave
  # their units. The tck logic lies 1.5 mm from the strip across channels
  # without rows, so the TAP's group stays in the north margin.
  foreach {name region_name rows} [list tap tap $margin_rows seq test_control $strip_rows] {
    set region [$block findRegion $region_name]
    if {$region eq "NULL"} {
      error "no region $region_name for spare group $name"
    }
    set box [lindex [$region getBoundaries] 0]
    spare_beside $name [spare_stretches $rows] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set spare_rows $strip_rows
}

# EVEN SPREAD
# The rows are cut into slices of about stride rows, and the middle row of
# each slice is taken. The groups stand at equal steps along the free length
# of those rows laid end to end. The stride makes the step between rows
# about equal to the step along them, and each row starts where the last
# left off, so that the rows stagger.
set groups $::env(SPARE_GROUPS)
set stretches [spare_stretches $spare_rows]
set free_area 0.0
foreach stretch $stretches {
  lassign $stretch y low high
  set free_area [expr {$free_area + double($high - $low) * $row_height}]
}
set stride [expr {max(1, round(sqrt($free_area / $groups) / $row_height))}]
set row_ys [lsort -integer -unique [lmap stretch $stretches {lindex $stretch 0}]]
set slices [expr {max(1, round([llength $row_ys] / double($stride)))}]
set taken [list]
for {set slice 0} {$slice < $slices} {incr slice} {
  lappend taken [lindex $row_ys [expr {int(($slice + 0.5) * [llength $row_ys] / $slices)}]]
}
set usable [list]
set length 0
foreach stretch $stretches {
  lassign $stretch y low high row
  if {$y in $taken} {
    lappend usable [list $length $low $high $row]
    incr length [expr {$high - $low - $spare_width}]
  }
}
# Two sites of slack between neighbours absorb the rounding to the grid.
set step [expr {double($length) / $groups}]
if {$step < $spare_width + 2 * [[[lindex $spare_rows 0] getSite] getWidth]} {
  error "$groups spare groups do not fit on the free rows"
}
set group 0
foreach stretch $usable {
  lassign $stretch start low high row
  while {$group < $groups} {
    set position [expr {round(($group + 0.5) * $step) - $start}]
    if {$position > $high - $low - $spare_width} {
      break
    }
    spare_group g$group $row [spare_site $row [expr {$low + $position}] $low $high]
    incr group
  }
}
if {$group != $groups} {
  error "placed $group of $groups spare groups"
}

# SUPPLY AND HOLD
# global_connect passes dont_touch cells by, so the supplies are joined
# first.
global_connect
set spare_report [open $::env(RESULTS)/spare_cells.rpt w]
puts $spare_report [format "%-6s %-6s %-20s %-16s %10s %10s %s" group role instance cell x_um y_um orient]
set spare_count 0
set spare_area 0.0
foreach inst $spare_insts {
  regexp {^spare_([a-z]+[0-9]*)_([a-z0-9]+)$} [$inst getName] match name role
  $inst setDoNotTouch 1
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  puts $spare_report [format "%-6s %-6s %-20s %-16s %10.2f %10.2f %s" $name $role [$inst getName] [$master getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
  incr spare_count
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      if {$net eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    } elseif {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
}
close $spare_report
puts [format "spare cells: %d in %d groups, %.0f um2, on %d rows" $spare_count \
  [expr {$spare_count / ([llength $spare_roles] / 3)}] $spare_area $slices]
