# SETTINGS
# From the environment:
#   CHECK_ODB     the level's final database
#   CHECK_LEVEL   eca_port or eca
set failures 0

proc rule {name passed text} {
  if {$passed} {
    puts [format "pass  %-14s %s" $name $text]
  } else {
    puts [format "FAIL  %-14s %s" $name $text]
    incr ::failures
  }
}

proc stop {text} {
  puts [format "FAIL  %-14s %s" area_targets $text]
  puts "AREA TARGETS FAIL"
  exit 1
}

foreach name {CHECK_ODB CHECK_LEVEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level $::env(CHECK_LEVEL)
set path $::env(CHECK_ODB)
if {$level ni {eca_port eca}} {
  stop "CHECK_LEVEL $level is neither eca_port nor eca"
}
if {![file readable $path]} {
  stop "$path does not exist"
}
if {[catch {read_db $path} message]} {
  stop "read_db $path: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$path holds no design"
}
set dbu [expr {double([$block getDefUnits])}]

# TARGETS
# The 52% utilization is the partition's floorplan figure. The core was sized
# from the synthesized area and an estimated growth by the tree and repair,
# so the final layout must stay within 4 points of it, as the floorplan check
# holds it: a 10% error in that growth moves the figure by about 3 points.
set utilization_target 52.0
set utilization_tolerance 4.0
set channel_limit 30.0
set hold_share_limit [expr {$level eq "eca_port" ? 8.0 : 10.0}]
set spare_target [expr {$level eq "eca_port" ? 0.5 : 1.0}]
set spare_tolerance 0.1
set spare_roles {tie0 nand2 nor2 inv mux2 tie1 a22oi flop}

# CELL AREA
# Standard cells without fill, decap and antenna diodes, and macros apart.
# Hold buffers are the cells that the flow's hold repair inserted, which
# repair_timing names hold<number>. The RTL's own reference hold buffers sit
# under hold[<lane>].u_hold_buffer and never match. Spare cells
# (spare_<group>_<role>) take room in the rows, so they count in
# utilization, but the shares of hold buffers and spares are taken of the
# cell area without them.
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set hold_cells 0
set spare_area 0.0
set spare_groups [dict create]
set partitions [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {$master_name eq "eca_port"} {
      lappend partitions $inst
    }
    continue
  }
  if {[string match *ANTENNA* [$master getType]] || [string match CORE_SPACER* [$master getType]] \
      || [regexp {^sg13g2_(fill|decap|antenna)} $master_name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^spare_([a-z]+[0-9]*)_([a-z0-9]+)$} [$inst getName] match group role]} {
    set spare_area [expr {$spare_area + $area}]
    dict lappend spare_groups $group $role
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
if {$cell_area == 0.0} {
  stop "$path holds no standard cell"
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
puts [format "cells %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]

# UTILIZATION
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$level eq "eca_port"} {
  rule utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f%% of the core, target %.0f%% within %.0f points" $utilization $utilization_target $utilization_tolerance]
}

# CHANNELS
# The partitions stand in a row, and each channel is the gap between one
# partition's east edge and the next one's west edge.
if {$level eq "eca"} {
  if {[llength $partitions] != 4} {
    stop "[llength $partitions] instances of eca_port, not 4"
  }
  set boxes [list]
  foreach inst $partitions {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
  }
  set boxes [lsort -integer -index 0 $boxes]
  for {set i 1} {$i < 4} {incr i} {
    lassign [lindex $boxes [expr {$i - 1}]] west_min west_max west_low west_high west_name
    lassign [lindex $boxes $i] east_min east_max east_low east_high east_name
    set width [expr {($east_min - $west_max) / $dbu}]
    set aligned [expr {$west_low < $east_high && $east_low < $west_high}]
    rule channel [expr {$aligned && $width > 0.0 && $width <= $channel_limit}] \
      [format "%s to %s %.2f um (limit %.0f)%s" $west_name $east_name $width $channel_limit [expr {$aligned ? "" : ", not in one row"}]]
  }
}

# SPARE GROUPS
# Every group holds each role once, and at the top the TAP's and the
# test-mode sequencer's groups are there.
set logic_area [expr {$cell_area - $spare_area}]
set incomplete [list]
dict for {group roles} $spare_groups {
  if {[lsort $roles] ne [lsort $spare_roles]} {
    lappend incomplete $group
  }
}
set wanted_groups [expr {$level eq "eca" ? {tap seq} : {}}]
set missing [lmap group $wanted_groups {expr {[dict exists $spare_groups $group] ? [continue] : $group}}]
set spare_share [expr {100.0 * $spare_area / $logic_area}]
rule spares [expr {abs($spare_share - $spare_target) <= $spare_tolerance && [llength $incomplete] == 0 && [llength $missing] == 0}] \
  [format "%d groups, %.0f um2, %.2f%% of cell area (target %.1f%% within %.1f points); incomplete: %s; missing: %s" \
    [dict size $spare_groups] $spare_area $spare_share $spare_target $spare_tolerance \
    [expr {[llength $incomplete] ? [join [lrange $incomplete 0 3] ", "] : "none"}] \
    [expr {[llength $missing] ? [join $missing ", "] : "none"}]]

# HOLD BUFFERS
set hold_share [expr {100.0 * $hold_area / $logic_area}]
rule hold_buffers [expr {$hold_share < $hold_share_limit}] \
  [format "%s %d cells, %.0f um2, %.2f%% of cell area (limit %.0f%%)" $level $hold_cells $hold_area $hold_share $hold_share_limit]

if {$failures > 0} {
  puts "AREA TARGETS FAIL"
  exit 1
}
puts "AREA TARGETS PASS"
