# TOP STRIP BY DATA FLOW
# Sourced by place_global.tcl at the top, before global placement. The
# reference enters at the west pins and passes the power estimate and the
# step units, which stay together as one group at the west end of the strip.
# Each coefficient pipeline stands beside the partition it serves, and the
# bus slave below its pins over the middle channel. The regions are
# inclusive: other cells may share them, and the scan chains are ordered
# afterwards on whatever this placement gives.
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
set partitions [lmap item [lsort -integer -index 0 $partitions] {lindex $item 1}]
if {[llength $partitions] != 4} {
  error "expected four partitions in the top, found [llength $partitions]"
}
set strip_top [[[lindex $partitions 0] getBBox] yMin]
set strip_bottom [$core yMin]
set strip_height [expr {$strip_top - $strip_bottom}]

proc strip_group {name boxes patterns} {
  if {[llength [lindex $boxes 0]] == 1} {
    set boxes [list $boxes]
  }
  set region [odb::dbRegion_create $::block $name]
  set box_area 0
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
    lassign $box x0 y0 x1 y1
    set box_area [expr {$box_area + ($x1 - $x0) * double($y1 - $y0)}]
  }
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set area 0
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "region $name: no cell matches $patterns"
  }
  puts [format "region %-13s %6d cells %9.0f um2 in %9.0f um2 (%.0f%%)" $name $count \
    [expr {$area / $::dbu / $::dbu}] [expr {$box_area / $::dbu / $::dbu}] [expr {100.0 * $area / $box_area}]]
}

# Parts of the band from x0 to x1 left between the gaps, each gap {low high}
proc band_boxes {x0 y0 x1 y1 gaps} {
  set boxes [list]
  foreach gap [lsort -integer -index 0 $gaps] {
    lassign $gap low high
    if {$high <= $x0 || $low >= $x1} {
      continue
    }
    if {$low > $x0} {
      lappend boxes [list $x0 $y0 $low $y1]
    }
    set x0 [expr {max($x0, $high)}]
  }
  if {$x1 > $x0} {
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  return $boxes
}

proc cell_area {patterns} {
  set area 0
  foreach inst [$::block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
        break
      }
    }
  }
  return $area
}

# Power and step units
# Sized for 45% of the region, so that the tree and repair find room. The
# coefficient pipelines take the north band of the strip, so this region
# stays below it. The clk domain's reset synchronizers join it beside the
# rst_n pin: from the middle of the strip the pin reached their test bypass
# 0.25 ns after its 7.3 ns bound, and their release reached u_step 0.06 ns
# late in flat timing.
set band_height [expr {round(120.0 * $dbu / $row_height) * $row_height}]
set power_patterns {u_power/* u_step/* u_test_ctrl/u_clk_reset/* u_test_ctrl/u_test_reset/* u_test_ctrl/pin_hold_reg}
set power_top [expr {$strip_top - $band_height}]
set power_left [expr {[$core xMin] + round(40.0 * $dbu)}]
set power_width [expr {round([cell_area $power_patterns] / 0.45 / ($power_top - $strip_bottom))}]
strip_group power_step [list $power_left $strip_bottom [expr {$power_left + $power_width}] $power_top] $power_patterns

# Reference pin registers
# They are the reference ports' wrapper cells, so they stand in a column at
# the west edge beside the pins, which the pin placer then puts beside them.
strip_group reference_pins [list [$core xMin] $strip_bottom $power_left $power_top] \
  {u_ref_in/beat_valid* u_ref_in/beat_data*}

# Coefficient pipelines beside their partitions
# Each pipeline's registers spread over its partition's width in a thin
# band near the partitions' edge. Left free they gather by their pins, and
# the strip then has stretches of 250 um without a scan flop, which no scan
# chain can cross within its hop limit.
set pipe_top [expr {$strip_top - round(15.0 * $dbu / $row_height) * $row_height}]
set pipe_bottom [expr {$pipe_top - round(30.0 * $dbu / $row_height) * $row_height}]
set wrap_top [expr {$strip_top - $row_height}]
set middle [expr {([[[lindex $partitions 1] getBBox] xMax] + [[[lindex $partitions 2] getBBox] xMin]) / 2}]
set half_width [expr {round(200.0 * $dbu)}]

# Error port wrapper cells
# Under ports 1 to 3 every scan flop of the strip lies in its north part, so
# the cells of each error port stand there, above the port's pins and
# beside the partition's error inputs, within a hop of the pipelines'
# middle stage. The wires from the south pins up to them are EXTEST class.
set wrap_margin [expr {round(30.0 * $dbu)}]
set gaps [list]
for {set p 0} {$p < 4} {incr p} {
  set low ""
  set high ""
  foreach iterm [[lindex $partitions $p] getITerms] {
    if {[string match err_* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set low [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
      set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
    }
  }
  set low [expr {$low - $wrap_margin}]
  set high [expr {$high + $wrap_margin}]
  strip_group wrap_err$p [list $low $pipe_bottom $high $wrap_top] [list u_wrap_err$p/* u_wrap_ready$p/*]
  lappend gaps [list $low $high]
}

# AHB-Lite wrapper cells where the middle channel, which carries the bus
# pins' nets and has no rows, meets the strip
set ahb_half [expr {round(220.0 * $dbu)}]
strip_group wrap_ahb [list [expr {$middle - $ahb_half}] $pipe_bottom [expr {$middle + $ahb_half}] $wrap_top] \
  {u_wrap_ahb_in/* u_wrap_ahb_out/*}
lappend gaps [list [expr {$middle - $ahb_half}] [expr {$middle + $ahb_half}]]

# The middle stage of each pipeline keeps the band beside its partition,
# around the wrapper cells
for {set p 0} {$p < 4} {incr p} {
  set box [[lindex $partitions $p] getBBox]
  strip_group coef_pipe$p [band_boxes [$box xMin] $pipe_bottom [$box xMax] $pipe_top $gaps] [list u_coef_pipe$p/middle_*]
}

# Scan output gates beside their pins in the north margin, over the outer
# channels: placed beside the sequencer, which drives all sixteen, each
# drove a long wire to its pin at a slew of up to 2.38 ns. The eastern ones
# join the TAP's region, the western ones are set beside their pins after
# global placement (place_lower.tcl), as the coefficient output registers
# are. In a region of their own the placer diverged (GPL-0305).
proc port_drivers {name} {
  set insts [list]
  set net [[$::block findBTerm $name] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend insts $driver
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $insts
}

set channel [expr {([[[lindex $partitions 2] getBBox] xMax] + [[[lindex $partitions 3] getBBox] xMin]) / 2}]
set margin_bottom [expr {[[[lindex $partitions 2] getBBox] yMax] + $row_height}]
set scan_east [list]
for {set chain 8} {$chain < 16} {incr chain} {
  foreach inst [port_drivers "scan_out\[$chain\]"] {
    lappend scan_east [string map {[ \\[ ] \\]} [$inst getName]]
  }
}
if {[llength $scan_east] < 8} {
  error "scan output gates: found [llength $scan_east] east"
}

# TAP in the north margin over the eastern channel, beside its pins: TDO
# launches on the falling edge of tck and has about 3.5 ns to its pin. Left
# to wire length, it stood far enough off for 0.86 ns on the tck wire and
# 0.82 ns on TDO's, and missed by 0.23 ns at global route.
strip_group tap [list [expr {$channel - $half_width}] $margin_bottom [expr {$channel + $half_width}] [$core yMax]] \
  [concat $scan_east {u_tap/*}]

# Bus slave below the middle channel, and the test-mode sequencer below it,
# since its test mode and resets reach every partition (from the west end
# test_mode missed u_port3's 3.0 ns budget by 1.16 ns at global route)
strip_group bus_slave [list [expr {$middle - $half_width}] [expr {$strip_top - 2 * $band_height}] \
  [expr {$middle + $half_width}] [expr {$strip_top - $band_height}]] {u_ahb/*}
strip_group test_control [list [expr {$middle - $half_width}] [expr {$strip_top - 3 * $band_height}] \
  [expr {$middle + $half_width}] [expr {$strip_top - 2 * $band_height}]] {u_test_ctrl/*}
