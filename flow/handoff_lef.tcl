# Usage: tclsh handoff_lef.tcl LEF REPORT
# Counts the pins of a block's abstract by edge and layer and fails on a
# signal pin off the edge, a missing supply pin, missing obstructions or a
# signal pin without its antenna area.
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
      dict set pins $pin direction ""
      dict set pins $pin shapes {}
      dict set pins $pin gate ""
      dict set pins $pin diff ""
    }
    DIRECTION {
      if {$pin ne ""} {
        dict set pins $pin direction [string trimright [lindex $words 1] ";"]
      }
    }
    ANTENNAGATEAREA {
      if {$pin ne ""} {
        dict set pins $pin gate [lindex $words 1]
      }
    }
    ANTENNADIFFAREA {
      if {$pin ne ""} {
        dict set pins $pin diff [lindex $words 1]
      }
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

# ANTENNA AREAS
# An input needs the gate area behind it (0 where it reaches no cell) and an
# output its driver's diffusion, or the chip's antenna check passes the pin
# unread.
set antenna_pins [dict create INPUT 0 OUTPUT 0]
set unloaded 0
dict for {name pin} $pins {
  if {[dict get $pin use] ni {SIGNAL CLOCK}} {
    continue
  }
  set direction [dict get $pin direction]
  if {$direction ni {INPUT OUTPUT INOUT}} {
    puts "FAIL pin $name has no direction"
    incr failures
    continue
  }
  set kind [dict get {INPUT gate OUTPUT diff INOUT diff} $direction]
  set area [dict get $pin $kind]
  if {$area eq "" || ![string is double -strict $area] || $area < 0 || ($kind eq "diff" && $area == 0)} {
    puts "FAIL $direction pin $name has no antenna $kind area"
    incr failures
    continue
  }
  if {$area == 0} {
    incr unloaded
  }
  if {[dict exists $antenna_pins $direction]} {
    dict incr antenna_pins $direction
  }
}

set report [open $report_path w]
puts $report [format "%-8s %-6s %-10s %6s" use edge layer shapes]
foreach key [lsort [dict keys $counts]] {
  puts $report [format "%-8s %-6s %-10s %6d" {*}$key [dict get $counts $key]]
}
puts $report "size $width x $height um, [dict size $pins] pins, obstructions on [join [lsort -unique $obstructions] { }]"
puts $report "antenna areas on [dict get $antenna_pins INPUT] inputs ($unloaded reaching no cell) and [dict get $antenna_pins OUTPUT] outputs"
close $report
if {$failures > 0} {
  exit 1
}
