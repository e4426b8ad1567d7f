source $::env(FLOW_DIR)/common.tcl

read_db $::env(RESULTS)/2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# GLOBAL CONNECTIONS
# The SRAM's periphery (VDD!) and array (VDDARRAY!) supplies both go to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# TopMetal1 straps are fed from their two ends only, where the top joins
# them, so their width is set by the drop along the partition's height:
#   drop at mid-height = I * R_square * height / (8 * total width)
# With 69 mA (60 mW at 1.08 V, 30 of it in the SRAMs, times 1.25) and half of
# the 8.1 mV share (0.75% of 1.08 V) for the straps, 0.021 ohm per square and
# 1.55 mm, each rail needs 65 um in total: eight straps of 8 um.
# The partitions stand side by side at the top with a channel of at most
# 30 um, so the pitch is an eighth of their spacing: one regular grid at the
# top then meets every partition's straps. The pitch is a multiple of 0.12 um,
# which keeps the spacing on the routing grid.
set die [$block getDieArea]
set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set margin_x [expr {([$core xMin] - [$die xMin]) / double($dbu)}]
set strap_width 8.0
set strap_pitch [expr {floor(($die_width + $::env(TOP_CHANNEL)) / 8 / 0.12) * 0.12}]
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
set strap_offset [expr {round((($die_width - 7.5 * $strap_pitch - $strap_width) / 2 - $margin_x) / 0.01) * 0.01}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# Metal5 stripes cross the SRAM's upright Metal4 supply pins. VDD stripes
# every 30 um reach both the periphery pins (lowest 47 um of the macro) and
# the array pins (upper 84 um) in either orientation.
define_pdn_grid -name sram -macro -cells $::env(SRAMS) -voltage_domains CORE -halo {5 5 5 5}
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 30.0 -offset 3.5 -spacing 12.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# SUPPLY PINS
# The partition's supply pins are the ends of the straps beyond the core,
# north and south, and not the whole straps: the top joins the partition
# there, so the partition's own drop analysis sees the drop along them.
set core_bottom [$core yMin]
set core_top [$core yMax]
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  # pdngen has already made the net's terminal, without pins
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  $net setSpecial
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $top_metal} {
        continue
      }
      foreach {y1 y2} [list [$die yMin] $core_bottom $core_top [$die yMax]] {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $top_metal [$wire xMin] $y1 [$wire xMax] $y2
        $pin setPlacementStatus FIRM
      }
    }
  }
}

# CHECKS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
# The SRAM obstructs all of its Metal1, and a rail over it touches its
# inner wiring, which neither the grid check nor the router sees.
set metal1 [[ord::get_db_tech] findLayer Metal1]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $metal1} {
          continue
        }
        if {[$wire xMin] < [$box xMax] && [$box xMin] < [$wire xMax] && [$wire yMin] < [$box yMax] && [$box yMin] < [$wire yMax]} {
          error "$name Metal1 wire ([$wire xMin] [$wire yMin]) ([$wire xMax] [$wire yMax]) crosses macro [$inst getName]"
        }
      }
    }
  }
}
# Cells are not placed yet, so the grid is checked alone here and with the
# cells after detailed placement.
foreach name {VDD VSS} {
  check_power_grid -net $name -floorplanning -error_file $::env(RESULTS)/2_floorplan_grid_$name.rpt
}

save_stage 2_floorplan
