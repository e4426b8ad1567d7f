source $::env(FLOW_DIR)/common.tcl

read_verilog $::env(RESULTS)/1_scan.v
link_design $::env(TOP)
set_dont_use $dont_use
read_constraints $::env(SDC)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ABC BUFFERS
remove_buffers

# PARTITIONS
# The partitions stand in a row along the north, u_port0 west to u_port3
# east. Their spacing is eight times the pitch of their TopMetal1 straps, so
# one regular grid at the top meets every partition's straps. The channel
# that this leaves must not exceed 30 um.
set partition [[ord::get_db] findMaster eca_port]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
set stub_x [list]
foreach mterm [$partition getMTerms] {
  if {[$mterm getName] eq "VDD"} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend stub_x [$box xMin]
      }
    }
  }
}
set stub_x [lsort -unique -integer $stub_x]
set strap_pitch [expr {([lindex $stub_x 1] - [lindex $stub_x 0]) / double($dbu)}]
set spacing [expr {8 * $strap_pitch}]
set channel [expr {$spacing - $partition_width}]
if {$channel > 30.0 || $channel < 0} {
  error "channel of $channel um between partitions"
}

# OUTLINE
# 20 um at the west and east edges, rounded up to the 0.48 um site, and a
# 2:1 outline. The north margin of at least 60 um holds the TAP beside its
# pins and the supply buses, and the top strip takes the rest of the height.
set site_width 0.48
set row_height 3.78
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
set edge_x [expr {ceil(20.0 / $site_width) * $site_width}]
set die_width [expr {2 * $edge_x + 3 * $spacing + $partition_width}]
set core_width [expr {floor(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set core_height [expr {floor(($die_width / 2 - 2 * $margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Partitions start on a row boundary, so the strip's rows end at their edge.
set north_margin 60.0
set partition_y [expr {$margin_y + floor(($die_height - $north_margin - $partition_height - $margin_y) / $row_height) * $row_height}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "eca_port"} {
    continue
  }
  regexp {u_port(\d)} [$inst getName] match index
  $inst setOrient R0
  $inst setLocation [expr {round(($edge_x + $index * $spacing) * $dbu)}] [expr {round($partition_y * $dbu)}]
  $inst setPlacementStatus FIRM
}
check_macros

# CHANNELS
# Beside the partitions the rows go: the channels and side margins carry the
# AHB-Lite, TAP and scan nets between the north pins and the strip, and rows
# there would need supply straps off the partitions' pitch. The rows that
# touch the partitions go too, because the grid trims their rails at the
# partitions' outline.
set band_bottom [expr {round(($partition_y - $row_height) * $dbu)}]
set band_top [expr {round(($partition_y + $partition_height + $row_height) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $band_bottom && [$box yMin] < $band_top} {
    odb::dbRow_destroy $row
  }
}

set report [open $::env(RESULTS)/2_1_floorplan_size.rpt w]
puts $report [format "partition              %10.2f x %.2f um" $partition_width $partition_height]
puts $report [format "strap pitch            %10.2f um" $strap_pitch]
puts $report [format "partition spacing      %10.2f um (channel %.2f um)" $spacing $channel]
puts $report [format "die                    %10.2f x %.2f um" $die_width $die_height]
puts $report [format "top strip              %10.2f um" [expr {$partition_y}]]
puts $report [format "north margin           %10.2f um" [expr {$die_height - $partition_y - $partition_height}]]
close $report

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

save_stage 2_1_floorplan
