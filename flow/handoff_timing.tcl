source $::env(FLOW_DIR)/common.tcl

# LIBERTY ARCS
# Each arc of the view as {pin related type} -> {group {index values}},
# for the constraint and delay groups, and each pin's capacitance in
# ::pin_caps. The file is read line by line, as write_timing_model lays it
# out.
proc read_arcs {path} {
  set arcs [dict create]
  set ::pin_caps [dict create]
  set channel [open $path]
  set pin ""
  set key ""
  set group ""
  set index {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set key ""
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
      set key ""
    } elseif {$pin ne "" && [regexp {^\s*capacitance\s*:\s*([-0-9.eE]+)} $line -> cap]} {
      dict set ::pin_caps $pin $cap
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set key ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      set key [list $pin $related $type]
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> group]} {
      set index {}
    } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> text]} {
      set index [split [string map {" " ""} $text] ,]
    } elseif {[regexp {^\s*values\("([^"]+)"\)} $line -> text]} {
      if {$key eq ""} {
        error "values outside a timing group at pin $pin: $line"
      }
      dict set arcs $key $group [list $index [split [string map {" " ""} $text] ,]]
    }
  }
  close $channel
  return $arcs
}

# Linear interpolation in a one-axis table, or its one value
proc table_value {table load} {
  lassign $table index values
  if {[llength $index] == 0} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index] - 1 && $load > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# FINAL TIMING
# The database at this corner on its final wires, with the constraints that
# the view was written from. write_timing_model sets port delays, external
# loads and derates aside, so the port delays are not read here and the
# derates are reset.
read_db $::env(LEVEL_DIR)/6_final.odb
set ::clock_tree_built 1
rename set_input_delay handoff_set_input_delay
rename set_output_delay handoff_set_output_delay
proc set_input_delay {args} {}
proc set_output_delay {args} {}
read_sdc $::env(SDC)
rename set_input_delay {}
rename set_output_delay {}
rename handoff_set_input_delay set_input_delay
rename handoff_set_output_delay set_output_delay
set_timing_derate -early 1.0
set_timing_derate -late 1.0
read_spef $::env(SPEF)

set arcs [read_arcs $::env(LIB)]
set load $::env(PORT_LOAD_PF)
set limit_pct $::env(LIMIT_PCT)
set limit_ns [expr {$::env(LIMIT_PS) / 1000.0}]

# Arrival at the end of a path, in s, counted from its clock edge at the
# clock port where the path starts
proc from_clock_port {path} {
  return [expr {[$path arrival] - [[$path start_path] arrival]}]
}

# INPUTS
# Each input bit, rising and falling, from an arrival of 0 at each clock's
# edge: setup and hold margins against each edge of that clock, from the
# worst path to the registers it captures, as write_timing_model measures
# them. One worst path per query, because ranking more than one path per
# group enumerates paths and did not finish in 15 minutes here.
set reference [dict create]
set clocks [lmap clock [all_clocks] {get_name $clock}]
set inputs [list]
foreach port [get_ports * -filter "direction == input"] {
  if {[get_full_name $port] ni [concat $clocks VDD VSS]} {
    lappend inputs $port
  }
}
foreach clock $clocks {
  set_input_delay 0.0 -clock $clock $inputs
  foreach port $inputs {
    set name [get_full_name $port]
    foreach {rf edge side} [concat {*}[lmap rf {rise fall} {concat {*}[lmap edge {rise fall} {concat {*}[lmap side {max min} {list $rf $edge $side}]}]}]] {
      set path_end [lindex [find_timing_paths -${rf}_from $port -${edge}_to [get_clocks $clock] -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1] 0]
      if {$path_end eq "" || [$path_end target_clk_edge] eq "NULL"} {
        continue
      }
      set data [$path_end data_arrival_time]
      set latency [from_clock_port [$path_end target_clk_path]]
      set margin [$path_end margin]
      if {$side eq "max"} {
        set value [expr {1e9 * ($data - $latency + $margin)}]
        set type setup_${edge}
        if {[$path_end is_latch_check]} {
          # OpenSTA takes a latch's setup at its opening edge, as write_timing_model does, but -rise_to finds the
          # check by its closing edge, so the label comes from the check's own target edge.
          set opening [[$path_end target_clk_edge] transition]
          if {![dict exists {^ rise v fall} $opening]} {
            error "latch check at $name with an opening edge of '$opening'"
          }
          set type setup_[dict get {^ rise v fall} $opening]
        }
      } else {
        set value [expr {1e9 * ($latency - $data + $margin)}]
        set type hold_${edge}
      }

      # A latch and a falling-edge register may share an edge: the larger figure is kept, as in the view
      set key [list $name $clock [string map {rise rising fall falling} $type] ${rf}_constraint]
      if {![dict exists $reference $key] || $value > [dict get $reference $key]} {
        dict set reference $key $value
      }
    }
  }
  unset_input_delay -clock $clock $inputs
  puts "inputs timed against $clock"
}

# OUTPUTS
# Latest arrival at each output bit after each clock edge at its port,
# with the constraints' own load on the pin, from the paths that the timer
# keeps at the pin
sta::worst_slack_cmd max
foreach port [get_ports * -filter "direction == output"] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach rf {rise fall} {
    set paths [$vertex path_iterator $rf max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^]) } [$path tag] -> clock mark]} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set type [expr {$edge eq "rise" ? "rising_edge" : "falling_edge"}]
      set value [expr {1e9 * ([$path arrival] - [[sta::find_clock $clock] time $edge])}]
      set key [list $name $clock $type cell_$rf]
      if {![dict exists $reference $key] || $value > [dict get $reference $key]} {
        dict set reference $key $value
      }
    }
    $paths finish
  }
}

# COMPARISON
# Every arc of the view needs a figure from the final timing, and every
# figure an arc. An arc agrees within LIMIT_PCT of the figure or LIMIT_PS,
# whichever is larger. A delay table is read at the constraints' load plus
# the pin's own capacitance, because a timer adds an output pin's
# capacitance to the load of its net, and the view's pin carries the wiring
# inside the block.
set report [open $::env(REPORT) w]
puts $report [format "%-24s %-6s %-14s %-16s %10s %10s %8s" pin clock type group view final diff_ps]
set failures 0
set compared 0
set worst_pct 0.0
set worst_ps 0.0
set seen [dict create]
dict for {arc groups} $arcs {
  lassign $arc pin clock type
  if {$type in {min_clock_tree_path max_clock_tree_path}} {
    continue
  }
  dict for {group table} $groups {
    if {$group in {rise_transition fall_transition}} {
      continue
    }
    set key [list $pin $clock $type $group]
    dict set seen $key 1
    set view [table_value $table [expr {$load + [dict get $::pin_caps $pin]}]]
    if {![dict exists $reference $key]} {
      puts $report [format "%-24s %-6s %-14s %-16s %10.4f %10s %8s  FAIL no path in the final timing" $pin $clock $type $group $view - -]
      incr failures
      continue
    }
    set final [dict get $reference $key]
    set diff [expr {$view - $final}]
    set allowed [expr {max($limit_ns, abs($final) * $limit_pct / 100.0)}]
    set verdict ""
    if {abs($diff) > $allowed} {
      set verdict "  FAIL"
      incr failures
    }
    incr compared
    set worst_ps [expr {max($worst_ps, 1000 * abs($diff))}]
    if {abs($final) > $limit_ns * 100 / $limit_pct} {
      set worst_pct [expr {max($worst_pct, 100 * abs($diff) / abs($final))}]
    }
    puts $report [format "%-24s %-6s %-14s %-16s %10.4f %10.4f %8.2f%s" $pin $clock $type $group $view $final [expr {1000 * $diff}] $verdict]
  }
}
dict for {key value} $reference {
  if {![dict exists $seen $key]} {
    puts $report [format "%-24s %-6s %-14s %-16s %10s %10.4f %8s  FAIL not in the view" {*}$key - $value -]
    incr failures
  }
}
set summary [format "%s: %d arcs compared at %.3f pF, largest difference %.2f ps, %.3f%% where the figure is above %.0f ps, %d failing" \
  $::env(CORNER) $compared $load $worst_ps $worst_pct [expr {1000 * $limit_ns * 100 / $limit_pct}] $failures]
puts $report $summary
close $report
puts $summary
if {$compared == 0 || $failures > 0} {
  error "the view disagrees with the final timing at its ports (see $::env(REPORT))"
}
