source $::env(FLOW_DIR)/common.tcl

read_db $::env(RESULTS)/4_cts.odb
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_parasitics_estimate
set block [ord::get_db_block]

# SRAM ANTENNA VIEWS
# check_antennas leaves out the SRAM's own wiring behind each input, which
# its LEF gives as ANTENNAPARTIALMETALAREA and ANTENNAMAXAREACAR and the
# kit's deck counts, up to 85 of the limit of 200 at the address pins. The
# SRAMs are therefore routed on a copy of their LEF, written here into the
# build folder, whose input gate areas are cut by the share of the limit
# that the macro's own wiring takes. A cumulative ratio of 200 on the copy
# is then one of 200 in the deck, on a net with several SRAM gates as well.
# route_hold.tcl puts the kit's views back.
set antenna_limit 200.0
set channel [open $::env(RESULTS)/5_1_grt_sram_antennas.rpt w]
puts $channel [format "%-32s %-16s %8s %8s %8s" macro pin gate_um2 macro_ratio scaled_um2]
foreach macro $::env(SRAMS) {
  set kit_lef [lsearch -inline $::env(MACRO_LEFS) */$macro.lef]
  set input [open $kit_lef]
  set lines [split [read $input] \n]
  close $input
  set copy [list]
  set pin ""
  foreach line $lines {
    if {$pin eq ""} {
      if {[regexp {^\s*PIN\s+(\S+)} $line match pin]} {
        set pin_lines [list]
      } else {
        lappend copy $line
        continue
      }
    }
    lappend pin_lines $line
    if {!([regexp {^\s*END\s+(\S+)\s*$} $line match name] && $name eq $pin)} {
      continue
    }

    # Macro's own ratio at the pin
    set block_text [join $pin_lines \n]
    set gate 0.0
    set partial 0.0
    set ratio 0.0
    foreach {match area} [regexp -all -inline {ANTENNAGATEAREA\s+([0-9.eE+-]+)} $block_text] {
      set gate [expr {$gate + $area}]
    }
    foreach {match area} [regexp -all -inline {ANTENNAPARTIALMETALAREA\s+([0-9.eE+-]+)} $block_text] {
      set partial [expr {$partial + $area}]
    }
    foreach {match value} [regexp -all -inline {ANTENNAMAXAREACAR\s+([0-9.eE+-]+)} $block_text] {
      set ratio [expr {max($ratio, $value)}]
    }
    if {$gate > 0.0 && [regexp {DIRECTION\s+INPUT} $block_text]} {
      set ratio [expr {max($ratio, $partial / $gate)}]
      set scale [expr {1.0 - $ratio / $antenna_limit}]
      # A pin whose own wiring takes three quarters of the limit stops the
      # stage, since no route could reach it.
      if {$scale < 0.25} {
        error "$macro/$pin: the macro's own antenna ratio $ratio leaves no room for routing"
      }
      set pin_lines [lmap pin_line $pin_lines {
        if {[regexp {^(\s*ANTENNAGATEAREA\s+)([0-9.eE+-]+)(.*)$} $pin_line match head area tail]} {
          set pin_line $head[format %.6f [expr {$area * $scale}]]$tail
        }
        set pin_line
      }]
      puts $channel [format "%-32s %-16s %8.4f %8.1f %8.4f" $macro $pin $gate $ratio [expr {$gate * $scale}]]
    }
    lappend copy {*}$pin_lines
    set pin ""
  }
  set copy_lef $::env(RESULTS)/${macro}_antenna.lef
  set output [open $copy_lef w]
  puts -nonewline $output [join $copy \n]
  close $output

  # Instances onto the copy
  read_lef $copy_lef
  set copy_master [[[ord::get_db] findLib ${macro}_antenna] findMaster $macro]
  set swapped 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro} {
      if {![$inst swapMaster $copy_master]} {
        error "[$inst getName] cannot take the antenna view of $macro"
      }
      incr swapped
    }
  }
  puts $channel "$macro: $swapped instances on $copy_lef"
  puts "sram antenna views: $swapped instances of $macro"
}
close $channel

# The platform's estimates stop at Metal5. TopMetal1, which the top may
# route, is taken from the technology LEF: 0.021 ohm per square at 1.64 um,
# and 5.64e-6 pF per um2 plus 5.08e-5 pF per um of edge.
set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.11E-04

# Metal2 to Metal5 take the extracted partition's values, since the
# platform's Metal5 (0.086 fF/um against 0.195 extracted) made the long nets
# between bands read up to 2 ns fast. Capacitance is scaled by 1.12 at the
# slow corner and 0.88 at the fast one, as sign-off scales it, and each cut
# has the technology's 20 ohm.
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {layer resistance capacitance} {Metal2 2.5e-3 1.40e-4 Metal3 1.55e-3 1.63e-4 Metal4 0.77e-3 1.56e-4 Metal5 0.85e-3 1.95e-4} {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 20e-3
  }
}

# LAYERS
# Metal1 carries the cells' pins and rails only. In a partition the
# adjustments keep Metal2, where every pin is reached, and Metal3 lightly
# loaded, which shortens detailed routing on this kit. The top's cells are
# sparse, and its channels between partitions need the capacity.
set top_layer [lindex $::env(ROUTING_LAYERS) end]
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# PARTITION ANTENNAS
# The partition's abstract has no antenna values, so each of its inputs and
# each gate that it drives gets a diode beside its pin before routing.
set antenna_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "eca_port"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set gates [list]
    if {[$iterm isInputSignal]} {
      lappend gates $iterm
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend gates $load
        }
      }
    }
    foreach gate $gates {
      set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] partition_antenna_$antenna_count]
      [$diode findITerm A] connect $net
      lassign [$gate getAvgXY] found x y
      $diode setLocation $x [expr {$gate eq $iterm ? $y - 4000 : $y}]
      $diode setPlacementStatus PLACED
      incr antenna_count
    }
  }
}
if {$antenna_count > 0} {
  global_connect
  detailed_placement
  puts "partition antennas: $antenna_count diodes"
}

# COLUMN REPEATERS
# Clock and repair buffers added since placement can leave nets across a
# macro again.
puts "column repeaters: [add_column_repeaters {SIGNAL CLOCK} route]"
detailed_placement

# GLOBAL ROUTE
foreach file [glob -nocomplain $::env(RESULTS)/5_1_grt_congestion*.rpt] {
  file delete $file
}
set report $::env(RESULTS)/5_1_grt_timing.rpt
file delete $report
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $::env(RESULTS)/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
report_corners $report

# REPAIR ON GLOBAL ROUTES
# Slack and slew read on the routed estimates. Cells that move are routed
# again incrementally. Slew and capacitance keep 20% below their limits,
# since the SRAM pins' slew limit at the typical corner (0.476 ns), which
# the flow does not load, is 20% under the slow corner's.
repair_design -slew_margin 20 -cap_margin 20
# At the top, setup repair here strung 50 sg13g2_buf_1 in series on the
# path from u_power/out_power to a u_step divisor (6.6 ns on a path with
# 5 ns to spare without them), so it only sizes, swaps and clones there.
# Long wires are buffered by the design repair above.
if {$::env(TOP) eq "eca"} {
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffering
} else {
  repair_timing -setup -setup_margin 0.0 -repair_tns 100
}
# Setup repair rebuffers recovery paths with small cells, so slew is
# repaired again before hold.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.05
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(RESULTS)/5_1_grt_congestion_repair.rpt

# ANTENNAS
# Diodes go where the ratio is within 30% of its limit, so that detailed
# routing, which moves wires, does not cross it.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30

# The diodes load their nets (four on one SRAM address net took its slew
# from within the limit to 0.69 ns against 0.595), so slew and capacitance
# are repaired once more on the routes with the diodes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(RESULTS)/5_1_grt_congestion_antenna.rpt
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
set channel [open $report a]
puts $channel "\nAFTER REPAIR"
close $channel
report_corners $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $report

# The router writes its congestion report only where overflow remains, and
# overflow stops the stage: detailed routing starts only from a clean global
# route.
set congestion [glob -nocomplain $::env(RESULTS)/5_1_grt_congestion*.rpt]
set congested [list]
foreach file $congestion {
  if {[file size $file] > 0} {
    lappend congested $file
  }
}
if {[llength $congested] > 0} {
  save_stage 5_1_grt_overflow
  error "global route overflow, see $congested"
}
write_guides $::env(RESULTS)/5_1_grt.guide
save_stage 5_1_grt
