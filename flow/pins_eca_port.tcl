set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]

# EAST COLUMN
# The column starts at the keep-out east of the macros, which lie flush west.
set column_left [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_left [expr {max($column_left, [[$inst getBBox] xMax])}]
  }
}
set column_left [expr {$column_left / double($dbu) + 5.0}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# CLOCK
# At the foot of the east column, on the last Metal4 track inside the core,
# so that the top's trunk comes straight up from the strip below.
set clock_x [expr {floor($core_right / 0.48) * 0.48}]
place_pin -pin_name clk -layer Metal4 -location [list $clock_x 0] -pin_size {0.2 1.0} -force_to_die_boundary

# SCAN PINS
# Every scan pin sits on the south edge, side by side in the middle of the
# I/O band, since ref0 keeps every flop at least 170 um from the north edge.
# The top's lockup latches stand beside these pins in the strip, and each
# segment begins and ends within a hop of them.
set scan_pins [concat scan_en [lmap segment {0 1 2 3} {list "scan_in\[$segment\]" "scan_out\[$segment\]"}]]
set scan_x [expr {floor(($core_left + $core_right) / 2.0 / 0.48) * 0.48}]
foreach pin [join $scan_pins] {
  place_pin -pin_name $pin -layer Metal2 -location [list $scan_x 0] -pin_size {0.2 1.0} -force_to_die_boundary
  set scan_x [expr {$scan_x + 1.92}]
}

# SOUTH EDGE
# Every other pin is on the south edge too, clear of the clock.
set south [list]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "SIGNAL" && $name ni [join $scan_pins] && $name ne "clk"} {
    lappend south $name
  }
}
set_io_pin_constraint -pin_names $south -region bottom:$core_left-[expr {$clock_x - 5.0}]
