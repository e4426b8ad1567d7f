set_thread_count $::env(THREADS)

# VIEWS
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
# The clock tree, routing and final stages load both corners, so that
# repair sees setup at the slow corner and hold at the fast one.
if {[info exists ::env(LIBS_FAST)]} {
  define_corners slow fast
  foreach lib $::env(LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(LIBS_FAST) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
}

# Cells that no repair may add: fill, decap, antenna and the clock gates,
# which the RTL instantiates itself
set dont_use {sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_lgcp_1 sg13g2_slgcp_1}

# Reads the SDC and fails on an object that matched nothing or an endpoint
# without a constraint, which OpenSTA only warns about. UNCONSTRAINED=warn on
# make's command line lets a run go on past unconstrained endpoints.
proc read_constraints {sdc} {
  tee -variable messages [list read_sdc $sdc]
  set misses [regexp -all -inline -line {^.*(?:not found|no valid objects|matched).*$} $messages]
  if {[llength $misses] > 0} {
    error "constraints match nothing: [join $misses {; }]"
  }
  tee -variable messages {check_setup -verbose -unconstrained_endpoints}
  if {[regexp {unconstrained} $messages]} {
    if {$::env(UNCONSTRAINED) eq "error"} {
      error "unconstrained endpoints in $sdc"
    }
    puts "WARNING: unconstrained endpoints accepted on request (UNCONSTRAINED=$::env(UNCONSTRAINED))"
  }
}

# Estimated parasitics from the kit's extraction correlation (the platform's
# setRC.tcl, read where it is installed).
proc set_parasitics_estimate {} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# Every macro must be placed and fixed, inside the core, on the
# manufacturing grid and clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set boxes [list]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other x1 y1 x2 y2} $boxes {
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc save_stage {name} {
  set path $::env(RESULTS)/$name.odb
  write_db $path.tmp
  file rename -force $path.tmp $path
}

# Setup and hold slack at each corner, in ns, and the design's area,
# appended to a stage's report
proc report_corners {report} {
  set channel [open $report a]
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    puts $channel [format "%-6s setup slack %8.3f tns %10.3f   hold slack %8.3f" $name \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
  }
  close $channel
  report_design_area >> $report
}

# A macro or partition is a wall to every signal layer below the grid, and
# the global router does not detour a net far outside its own bounding box.
# A net whose pins lie on both sides of a wall, all within the wall's width,
# gets a repeater beside the wall, in the east column of a partition or in
# the channel beside a partition at the top. The repeater drives the loads
# beyond the wall, and the net's route then runs past the wall's end.
# A wall without rows beside it (the top's channels) gets no repeater. kinds
# lists the net types served (SIGNAL, CLOCK), prefix starts the new names,
# and the count of repeaters is returned.
proc add_column_repeaters {kinds prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set walls [list]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend walls [$inst getBBox]
    }
  }
  set side_gap [expr {12 * $dbu}]
  set repeaters 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni $kinds || [$net isSpecial]} {
      continue
    }
    set driver ""
    set loads [list]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach wall $walls {
      set far [list]
      set inside 1
      foreach load $loads {
        lassign [$load getAvgXY] found x y
        if {$x < [$wall xMin] || $x > [$wall xMax] || $driver_x < [$wall xMin] || $driver_x > [$wall xMax]} {
          set inside 0
          break
        }
        if {($driver_y < [$wall yMin] && $y > [$wall yMax]) || ($driver_y > [$wall yMax] && $y < [$wall yMin])} {
          lappend far [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        }
      }
      if {!$inside || [llength $far] == 0} {
        continue
      }
      if {[$wall xMax] + 2 * $side_gap < [$core xMax]} {
        set x [expr {([$wall xMax] + $side_gap) / double($dbu)}]
      } else {
        set x [expr {([$wall xMin] - $side_gap) / double($dbu)}]
      }
      set y [expr {([$wall yMin] + [$wall yMax]) / 2.0 / $dbu}]
      if {![row_at [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]} {
        break
      }
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $far \
        -location [list $x $y] -buffer_name ${prefix}_repeater_$repeaters -net_name ${prefix}_net_$repeaters
      incr repeaters
      break
    }
  }
  return $repeaters
}

proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}
