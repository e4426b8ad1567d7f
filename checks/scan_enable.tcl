set check_name scan_enable
set check_title "SCAN ENABLE"
source [file join [file dirname [info script]] flat_design.tcl]

set label [expr {$port_view eq "" ? $level : "$level with views"}]
set failures 0

proc result {name passed text} {
  if {$passed} {
    puts [format "pass  %-14s %s" $name $text]
  } else {
    puts [format "FAIL  %-14s %s" $name $text]
    incr ::failures
  }
}

# ENABLE PINS
# Scan flops' and clock gates' SCE, and each partition's scan_en where the
# partition is read as its view
set enables [dict create]
set counts [dict create]
foreach {kind reference pin} {flop sg13g2_sdfrbpq_* SCE gate sg13g2_slgcp_* SCE partition eca_port scan_en} {
  dict set counts $kind 0
  if {$kind eq "partition" && $port_view eq ""} {
    continue
  }
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ $reference"] {
    set name [get_full_name $cell]/$pin
    if {[get_pins -quiet $name] eq ""} {
      stop "$name does not exist"
    }
    dict set enables $name $kind
    dict incr counts $kind
  }
}
set total [dict size $enables]
set count_text [format "%s %s: %d scan flops, %d clock gates, %d partition pins, %d in all" $label $corner \
  [dict get $counts flop] [dict get $counts gate] [dict get $counts partition] $total]
if {[dict get $counts flop] == 0} {
  stop "no scan flop found ($count_text)"
}
if {$port_view ne "" && [dict get $counts partition] != 4} {
  stop "[dict get $counts partition] partition scan_en pins, not 4"
}
puts [format "info  %-14s %s" "enable pins" $count_text]

# SLACK FROM THE PIN
# The worst path from the scan_en port to each endpoint, setup and hold. An
# endpoint that scan_en reaches only untimed, or through a constant, is not
# reported.
set scan_en [get_ports -quiet scan_en]
if {$scan_en eq ""} {
  stop "no scan_en port"
}
foreach {kind side} {setup max hold min} {
  set slacks [dict create]
  set others 0
  foreach end [find_timing_paths -from $scan_en -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e9}]
    if {![dict exists $enables $name]} {
      incr others
      continue
    }
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }

  set missing [list]
  foreach name [dict keys $enables] {
    if {![dict exists $slacks $name]} {
      lappend missing $name
    }
  }
  set reported [dict size $slacks]
  set text "$reported of $total enable pins reported from scan_en in mode $mode, $label $corner"
  if {$others > 0} {
    append text ", and $others other endpoints"
  }
  if {[llength $missing] > 0} {
    append text " (first missing [lindex $missing 0])"
  }
  result "$kind pins" [expr {[llength $missing] == 0}] $text

  if {$reported == 0} {
    result "$kind slack" 0 "no $kind slack from scan_en, $label $corner"
    continue
  }
  set worst ""
  set negative 0
  dict for {name slack} $slacks {
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $name]
    }
    if {$slack < 0.0} {
      incr negative
    }
  }
  lassign $worst slack name
  result "$kind slack" [expr {$negative == 0}] \
    [format "worst %.3f ns at %s (%s), %d pins below 0, %s %s" $slack $name [dict get $enables $name] $negative $label $corner]
}

# WORST PATHS
report_checks -from $scan_en -path_delay max -format full_clock_expanded -digits 3
report_checks -from $scan_en -path_delay min -format full_clock_expanded -digits 3

if {$failures > 0} {
  puts "$check_title FAIL"
  exit 1
}
puts "$check_title PASS"
