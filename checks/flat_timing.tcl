set check_name flat_timing
set check_title "FLAT TIMING"
source [file join [file dirname [info script]] flat_design.tcl]

# WORST SLACK
# Setup and hold over every path group of the mode, the crossings' bounded
# delays included
set failures 0
foreach {kind side} {setup max hold min} {
  set slack [sta::worst_slack_cmd $side]
  if {$slack > 1e10 || $slack < -1e10} {
    stop "no $kind path is timed in mode $mode"
  }
  set slack_ns [expr {$slack * 1e9}]
  set text [format "%s %s %s WNS %.3f ns, TNS %.3f ns" $level $mode $corner $slack_ns [expr {1e9 * [sta::total_negative_slack_cmd $side]}]]
  if {$slack_ns < 0.0} {
    puts [format "FAIL  %-14s %s" $kind $text]
    incr failures
  } else {
    puts [format "pass  %-14s %s" $kind $text]
  }
}

# WORST PATHS
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3

if {$failures > 0} {
  puts "$check_title FAIL"
  exit 1
}
puts "$check_title PASS"
