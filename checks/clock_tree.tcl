set check_name clock_tree
set check_title "CLOCK TREE"
source [file join [file dirname [info script]] flat_design.tcl]

# TARGETS
# Insertion and skew are judged at the slow corner and reported at the fast.
set insertion_limit 5.1
set skew_limit 0.7
set judged [expr {$corner eq "slow"}]
set failures 0

proc result {name passed text} {
  if {$passed} {
    puts [format "pass  %-14s %s" $name $text]
  } elseif {!$::judged} {
    puts [format "info  %-14s %s" $name $text]
  } else {
    puts [format "FAIL  %-14s %s" $name $text]
    incr ::failures
  }
}

# The arrival of the clock's rising source edge at a pin, whichever edge it
# is there: the earlier of the pin's rise and fall arrivals, since the other
# one comes half a period later.
proc source_arrival {pin side} {
  set rise [get_property $pin arrival_${side}_rise]
  set fall [get_property $pin arrival_${side}_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    return ""
  }
  return [expr {min($rise, $fall)}]
}

# CLOCK NETWORK
# Every leaf pin that clk reaches. Sinks are the flops' clock pins and every
# clock pin of a macro, the targets' own terms. The scan lockup latches
# beside the partitions' scan pins are clocked at the partition pins' depth
# on purpose, about 1.5 ns before the registers they sit between, so latches
# are reported apart and held to no skew.
set tree_pins [list]
set sinks [list]
set latch_pins [list]
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set clocks [list]
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_property $clock name]
  }
  if {"clk" ni $clocks} {
    continue
  }
  lappend tree_pins $pin
  set cell [get_cells -of_objects $pin]
  if {[string match *lgcp* [get_property $cell ref_name]]} {
    continue
  }
  if {[string match sg13g2_dl* [get_property $cell ref_name]]} {
    lappend latch_pins $pin
  } elseif {[get_property $pin is_register_clock] || ([get_property $cell is_memory] && [get_property $pin is_clock])} {
    lappend sinks $pin
  }
}
if {[llength $sinks] == 0} {
  stop "clk reaches no register or macro in mode $mode"
}

# INSERTION AND SKEW
# Insertion is the late arrival, derated, at each sink; skew is the spread
# of those arrivals over all sinks of the level.
set latest ""
set earliest ""
set macro_pins 0
foreach pin $sinks {
  set arrival [source_arrival $pin max]
  if {$arrival eq ""} {
    stop "no clock arrival at [get_full_name $pin]"
  }
  if {[get_property [get_cells -of_objects $pin] is_memory]} {
    incr macro_pins
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
}
lassign $latest late_ns late_pin
lassign $earliest early_ns early_pin
set skew_ns [expr {$late_ns - $early_ns}]
puts [format "sinks %d (%d macro clock pins), clock tree pins %d" [llength $sinks] $macro_pins [llength $tree_pins]]
set latch_arrivals [lmap pin $latch_pins {source_arrival $pin max}]
if {[llength $latch_arrivals] > 0} {
  puts [format "info  latches        %d lockup latches at %.3f to %.3f ns, not sinks" [llength $latch_pins] \
    [tcl::mathfunc::min {*}$latch_arrivals] [tcl::mathfunc::max {*}$latch_arrivals]]
}
result insertion [expr {$late_ns <= $insertion_limit}] \
  [format "%s %s %s %.3f ns at %s (limit %.1f)" $level $mode $corner $late_ns $late_pin $insertion_limit]
result skew [expr {$skew_ns <= $skew_limit}] \
  [format "%s %s %s %.3f ns, earliest %.3f ns at %s (limit %.1f)" $level $mode $corner $skew_ns $early_ns $early_pin $skew_limit]

# CLOCK PIN SLEW
# A limit counts only where the constraints set one on clock paths.
set slew_limit ""
set channel [open $sdc]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_max_transition\s+(?:-\S+\s+)*([0-9.]+).*-clock_path} $line -> value]} {
    if {$slew_limit eq "" || $value < $slew_limit} {
      set slew_limit $value
    }
  }
}
close $channel
set worst_slew 0.0
set worst_slew_pin ""
set over 0
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    stop "no slew at [get_full_name $pin]"
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
  if {$slew_limit ne "" && $slew > $slew_limit} {
    incr over
  }
}
set text [format "%s %s %s worst %.0f ps at %s" $level $mode $corner [expr {1000 * $worst_slew}] $worst_slew_pin]
if {$slew_limit eq ""} {
  puts [format "info  %-14s %s, no clock-path limit in %s" clock_slew $text [file tail $sdc]]
} elseif {$over > 0} {
  puts [format "FAIL  %-14s %s, %d pins over %.0f ps" clock_slew $text $over [expr {1000 * $slew_limit}]]
  incr failures
} else {
  puts [format "pass  %-14s %s (limit %.0f ps)" clock_slew $text [expr {1000 * $slew_limit}]]
}

if {$failures > 0} {
  puts "$check_title FAIL"
  exit 1
}
puts "$check_title PASS"
