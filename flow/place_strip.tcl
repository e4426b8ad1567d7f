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

proc strip_group {name box patterns} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region {*}$box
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
  lassign $box x0 y0 x1 y1
  puts [format "region %-12s %6d cells %9.0f um2 in %7.1f x %6.1f um (%.0f%%)" $name $count \
    [expr {$area / $::dbu / $::dbu}] [expr {($x1 - $x0) / double($::dbu)}] [expr {($y1 - $y0) / double($::dbu)}] \
    [expr {100.0 * $area / (($x1 - $x0) * double($y1 - $y0))}]]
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
set power_width [expr {round([cell_area $power_patterns] / 0.45 / ($power_top - $strip_bottom))}]
strip_group power_step [list [$core xMin] $strip_bottom [expr {[$core xMin] + $power_width}] $power_top] $power_patterns

# Coefficient pipelines beside their partitions
# Each pipeline's registers spread over its partition's width in a thin
# band near the partitions' edge. Left free they gather by their pins, and
# the strip then has stretches of 250 um without a scan flop, which no scan
# chain can cross within its hop limit.
set pipe_top [expr {$strip_top - round(15.0 * $dbu / $row_height) * $row_height}]
set pipe_bottom [expr {$pipe_top - round(30.0 * $dbu / $row_height) * $row_height}]
for {set p 0} {$p < 4} {incr p} {
  set box [[lindex $partitions $p] getBBox]
  strip_group coef_pipe$p [list [$box xMin] $pipe_bottom [$box xMax] $pipe_top] [list u_coef_pipe$p/*]
}

# Bus slave below the middle channel, and the test-mode sequencer below it,
# since its test mode and resets reach every partition (from the west end
# test_mode missed u_port3's 3.0 ns budget by 1.16 ns at global route)
set middle [expr {([[[lindex $partitions 1] getBBox] xMax] + [[[lindex $partitions 2] getBBox] xMin]) / 2}]
set half_width [expr {round(200.0 * $dbu)}]
strip_group bus_slave [list [expr {$middle - $half_width}] [expr {$strip_top - 2 * $band_height}] \
  [expr {$middle + $half_width}] [expr {$strip_top - $band_height}]] {u_ahb/*}
strip_group test_control [list [expr {$middle - $half_width}] [expr {$strip_top - 3 * $band_height}] \
  [expr {$middle + $half_width}] [expr {$strip_top - 2 * $band_height}]] {u_test_ctrl/*}

# TAP in the north margin over the eastern channel, beside its pins: TDO
# launches on the falling edge of tck and has about 3.5 ns to its pin. Left
# to wire length, it stood far enough off for 0.86 ns on the tck wire and
# 0.82 ns on TDO's, and missed by 0.23 ns at global route.
set channel [expr {([[[lindex $partitions 2] getBBox] xMax] + [[[lindex $partitions 3] getBBox] xMin]) / 2}]
set margin_bottom [expr {[[[lindex $partitions 2] getBBox] yMax] + $row_height}]
strip_group tap [list [expr {$channel - $half_width}] $margin_bottom [expr {$channel + $half_width}] [$core yMax]] {u_tap/*}
