# Usage: tclsh handoff_lef.tcl LEF REPORT
# Counts the pins of a block's abstract by edge and layer and fails on a
# signal pin off the edge, a missing supply pin or missing obstructions.
lassign $argv lef report_path

set channel [open $lef]
set text [read $channel]
close $channel

# PINS AND OBSTRUCTIONS
set width ""
set pins [dict create]
set obstructions [list]
set pin ""
set in_obs 0
foreach line [split $text "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE {
      set width [lindex $words 1]
      set height [lindex $words 3]
    }
    PIN {
      set pin [lindex $words 1]
      dict set pins $pin use SIGNAL
      dict set pins $pin shapes {}
    }
    USE {
      if {$pin ne ""} {
        dict set pins $pin use [string trimright [lindex $words 1] ";"]
      }
    }
    LAYER {
      set layer [lindex $words 1]
      if {$in_obs} {
        lappend obstructions $layer
      }
    }
    RECT {
      if {$pin ne "" && !$in_obs} {
        dict with pins $pin {
          lappend shapes [list $layer {*}[lrange $words 1 4]]
        }
      }
    }
    END {
      if {[lindex $words 1] eq $pin} {
        set pin ""
      } elseif {$in_obs && [llength $words] == 1} {
        set in_obs 0
      }
    }
    OBS {
      set in_obs 1
    }
  }
}
if {$width eq ""} {
  puts "FAIL no SIZE in $lef"
  exit 1
}

# EDGES
# A shape is on an edge when it touches it. Supply taps reach from the edge
# to the core, so they are counted by the edge they touch too.
proc edge_of {x1 y1 x2 y2} {
  global width height
  if {$y1 == 0} { return south }
  if {$y2 == $height} { return north }
  if {$x1 == 0} { return west }
  if {$x2 == $width} { return east }
  return inside
}

set failures 0
set counts [dict create]
dict for {name pin} $pins {
  set use [dict get $pin use]
  set shapes [dict get $pin shapes]
  if {[llength $shapes] == 0} {
    puts "FAIL pin $name has no shape"
    incr failures
  }
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    set edge [edge_of $x1 $y1 $x2 $y2]
    dict incr counts [list $use $edge $layer]
    if {$edge eq "inside"} {
      puts "FAIL pin $name has a shape off the edge on $layer"
      incr failures
    }
  }
}

# SUPPLY
# VDD and VSS must be supply pins on the top metal that the chip's straps
# reach.
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $pins $name]} {
    puts "FAIL no $name pin"
    incr failures
    continue
  }
  if {[dict get $pins $name use] ne $use} {
    puts "FAIL $name is USE [dict get $pins $name use], not $use"
    incr failures
  }
  set layers [lsort -unique [lmap shape [dict get $pins $name shapes] {lindex $shape 0}]]
  if {$layers ne "TopMetal1"} {
    puts "FAIL $name is on $layers, not on TopMetal1 alone"
    incr failures
  }
}
if {[llength $obstructions] == 0} {
  puts "FAIL no obstructions"
  incr failures
}

set report [open $report_path w]
puts $report [format "%-8s %-6s %-10s %6s" use edge layer shapes]
foreach key [lsort [dict keys $counts]] {
  puts $report [format "%-8s %-6s %-10s %6d" {*}$key [dict get $counts $key]]
}
puts $report "size $width x $height um, [dict size $pins] pins, obstructions on [join [lsort -unique $obstructions] { }]"
close $report
if {$failures > 0} {
  exit 1
}
