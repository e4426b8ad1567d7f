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

# NORTH AND SOUTH EDGES
# Scan enable and scan inputs enter from the north, above the east column,
# since ref0 fills the rest of the north edge. Every other pin is on the
# south edge, clear of the clock.
set north [lmap port [get_ports {scan_en scan_in[*]}] {get_full_name $port}]
set south [list]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "SIGNAL" && $name ni $north && $name ne "clk"} {
    lappend south $name
  }
}
set_io_pin_constraint -pin_names $north -region top:$column_left-$core_right
set_io_pin_constraint -pin_names $south -region bottom:$core_left-[expr {$clock_x - 5.0}]
