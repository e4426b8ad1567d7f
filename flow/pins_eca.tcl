set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# PARTITIONS AND CHANNELS
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eca_port" && [regexp {u_port(\d)} [$inst getName] match index]} {
    dict set partitions $index $inst
  }
}
proc span {inst} {
  upvar dbu dbu
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set channels [list]
for {set index 0} {$index < 3} {incr index} {
  lassign [span [dict get $partitions $index]] left right
  lassign [span [dict get $partitions [expr {$index + 1}]]] next_left
  lappend channels [list $right $next_left]
}
lassign [span [dict get $partitions 0]] left right strip_top

# EDGES
# West: clock, reset and reference, at the strip where their logic sits.
# South: each error port below its partition. East: the coefficient streams.
# North: AHB-Lite over the middle channel, the scan inputs and outputs of
# the western and eastern partitions over the outer channels with the scan
# enable and the TAP. A partition's scan pins are on its south edge, so its
# scan nets run down the channel to the strip.
set west [lmap port [get_ports {clk rst_n ref_*}] {get_full_name $port}]
set_io_pin_constraint -pin_names $west -region left:[expr {[$core yMin] / double($dbu)}]-$strip_top
for {set port 0} {$port < 4} {incr port} {
  lassign [span [dict get $partitions $port]] left right
  set_io_pin_constraint -pin_names [lmap p [get_ports err${port}_*] {get_full_name $p}] -region bottom:$left-$right
}
# The coefficient pins stay on the strip's part of the east edge: beside
# u_port3 only the 20 um edge margin is left for their nets. Left to the pin
# placer, all 332 of them gathered within 70 um below the partitions, where
# the pipelines' last registers stand, and global routing overflowed there.
# They are spread evenly over the strip's part of the edge instead, port 0
# lowest and port 3 highest, alternating between Metal3 and Metal5, each
# port's valid, address and data in that order.
set die_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
set coef_pins [list]
for {set port 0} {$port < 4} {incr port} {
  foreach pattern [list coef${port}_valid coef${port}_addr* coef${port}_data*] {
    set names [lmap p [get_ports $pattern] {get_full_name $p}]
    set names [lsort -command {apply {{a b} {
      regexp {\[(\d+)\]} $a match index_a
      regexp {\[(\d+)\]} $b match index_b
      expr {[info exists index_a] ? $index_a - $index_b : 0}
    }}} $names]
    lappend coef_pins {*}$names
  }
}
set coef_bottom [expr {[$core yMin] / double($dbu)}]
set coef_pitch [expr {($strip_top - $coef_bottom) / [llength $coef_pins]}]
set index 0
foreach name $coef_pins {
  set layer [expr {$index % 2 == 0 ? "Metal3" : "Metal5"}]
  place_pin -pin_name $name -layer $layer -location [list $die_right [expr {$coef_bottom + ($index + 0.5) * $coef_pitch}]] \
    -pin_size {0.8 0.2} -force_to_die_boundary
  incr index
}
set ahb [lmap p [get_ports {hclk hresetn ahb_*}] {get_full_name $p}]
lassign [lindex $channels 1] left right
set_io_pin_constraint -pin_names $ahb -region top:$left-$right
set west_scan [lmap p [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}] {get_full_name $p}]
lassign [lindex $channels 0] left right
set_io_pin_constraint -pin_names $west_scan -region top:$left-$right
set east_scan [lmap p [get_ports {tck trst_n tms tdi tdo scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
  scan_in[15] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}] {get_full_name $p}]
lassign [lindex $channels 2] left right
set_io_pin_constraint -pin_names $east_scan -region top:$left-$right
