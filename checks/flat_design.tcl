# SETTINGS
# One mode and one corner of a level, loaded flat. A missing file or a step
# that fails stops the session with a FAIL line. From the environment:
#   CHECK_LEVEL    eca_port, or eca with its four partitions
#   CHECK_CORNER   slow or fast, the corner of the Liberty files in CHECK_LIBS
#   CHECK_LIBS     standard cell and SRAM Liberty files of that corner
#   CHECK_SDC      the level's constraints; ECA_MODE selects the mode
#   PORT_NETLIST   PORT_SPEF   the partition's final netlist and parasitics
#   TOP_NETLIST    TOP_SPEF    the same of the top, for CHECK_LEVEL eca
#   PORT_VIEW      optional at eca: the partition's Liberty view of the
#                  corner, read in place of its netlist, as sign-off reads it

proc stop {text} {
  puts [format "FAIL  %-14s %s" $::check_name $text]
  puts "$::check_title FAIL"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc existing {name} {
  set path [setting $name]
  if {![file readable $path]} {
    stop "$name $path does not exist"
  }
  return $path
}

set level [setting CHECK_LEVEL]
set corner [setting CHECK_CORNER]
set mode [setting ECA_MODE]
if {$level ni {eca_port eca}} {
  stop "CHECK_LEVEL $level is neither eca_port nor eca"
}
if {$corner ni {slow fast}} {
  stop "CHECK_CORNER $corner is neither slow nor fast"
}

# LIBERTY
# One corner per session, so generated and forwarded clocks never mix corners.
foreach lib [setting CHECK_LIBS] {
  if {![file readable $lib]} {
    stop "Liberty file $lib does not exist"
  }
  if {[catch {read_liberty $lib} message]} {
    stop "read_liberty $lib: $message"
  }
}

# NETLISTS
# The partition's netlist defines eca_port for all four instances at the top,
# unless its timing view does.
set port_view ""
if {$level eq "eca" && [info exists ::env(PORT_VIEW)] && $::env(PORT_VIEW) ne ""} {
  set port_view [existing PORT_VIEW]
  if {[catch {read_liberty $port_view} message]} {
    stop "read_liberty $port_view: $message"
  }
}
if {$port_view eq ""} {
  set port_netlist [existing PORT_NETLIST]
  set port_spef [existing PORT_SPEF]
}
if {$level eq "eca"} {
  set top_netlist [existing TOP_NETLIST]
  set top_spef [existing TOP_SPEF]
  set netlists [list $top_netlist]
  if {$port_view eq ""} {
    lappend netlists $port_netlist
  }
} else {
  set netlists [list $port_netlist]
}
foreach netlist $netlists {
  if {[catch {read_verilog $netlist} message]} {
    stop "read_verilog $netlist: $message"
  }
}
if {[catch {link_design $level} message] || [current_design] eq ""} {
  stop "link_design $level failed: $message"
}

# PARASITICS
# Each partition instance takes the partition's own extraction under its path,
# unless it is read as its view.
if {$level eq "eca"} {
  set partitions [get_cells -quiet -filter "ref_name == eca_port" *]
  if {[llength $partitions] != 4} {
    stop "the top holds [llength $partitions] instances of eca_port, not 4"
  }
  if {[catch {read_spef $top_spef} message]} {
    stop "read_spef $top_spef: $message"
  }
  if {$port_view eq ""} {
    foreach partition $partitions {
      set path [get_full_name $partition]
      if {[catch {read_spef -path $path $port_spef} message]} {
        stop "read_spef -path $path $port_spef: $message"
      }
    }
  }
} elseif {[catch {read_spef $port_spef} message]} {
  stop "read_spef $port_spef: $message"
}

# Clock-tree dummy loads and tie cells drive no wire, about 1% of the drivers
# in the partition. A level whose parasitics were not applied leaves far more.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop "no parasitic annotation report"
}
set nets [llength [get_nets -hierarchical *]]
set unannotated_limit [expr {0.02 * $nets}]
if {$unannotated > $unannotated_limit} {
  stop "$unannotated drivers of $nets nets have no parasitics (limit [expr {round($unannotated_limit)}])"
}

# CONSTRAINTS
# Port budgets in the constraints count from the mean clock arrival of the
# built tree, so the parasitics come first.
set ::clock_tree_built 1
set sdc [existing CHECK_SDC]
if {[catch {read_sdc $sdc} message]} {
  stop "read_sdc $sdc in mode $mode: $message"
}
set_propagated_clock [all_clocks]
puts [format "loaded %s%s mode %s corner %s: %d nets, %d unannotated drivers" $level \
  [expr {$port_view eq "" ? "" : " with the partition's view"}] $mode $corner $nets $unannotated]
