# Antenna areas of the loaded block's pins, written into its abstract LEF.
# write_abstract_lef gives none, so without them the level above sees no
# gate behind an input and no diffusion behind an output.

# Largest ANTENNAGATEAREA and ANTENNADIFFAREA of each pin in the LEF files,
# as a dictionary of cell, pin and kind (gate or diff). Like check_antennas,
# it takes the largest value of a pin over its layers.
proc read_lef_antennas {files} {
  set areas [dict create]
  foreach file $files {
    set channel [open $file]
    set cell ""
    set pin ""
    while {[gets $channel line] >= 0} {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        MACRO {
          set cell [lindex $words 1]
        }
        PIN {
          set pin [lindex $words 1]
        }
        END {
          if {[lindex $words 1] eq $pin} {
            set pin ""
          }
        }
        ANTENNAGATEAREA -
        ANTENNADIFFAREA {
          if {$cell eq "" || $pin eq ""} {
            continue
          }
          set kind [expr {[lindex $words 0] eq "ANTENNAGATEAREA" ? "gate" : "diff"}]
          set value [lindex $words 1]
          if {![string is double -strict $value]} {
            error "unreadable antenna area in $file: $line"
          }
          if {![dict exists $areas $cell $pin $kind] || $value > [dict get $areas $cell $pin $kind]} {
            dict set areas $cell $pin $kind $value
          }
        }
      }
    }
    close $channel
  }
  return $areas
}

# Gate and diffusion area on the net of each signal pin of the block, from
# every cell pin on that net. A diode adds diffusion, so an input with a
# diode beside it carries both.
proc block_pin_antennas {areas} {
  set pins [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set gate 0.0
    set diff 0.0
    set cells [llength [$net getITerms]]
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $areas $cell $pin gate]} {
        set gate [expr {$gate + [dict get $areas $cell $pin gate]}]
      }
      if {[dict exists $areas $cell $pin diff]} {
        set diff [expr {$diff + [dict get $areas $cell $pin diff]}]
      }
    }
    dict set pins [$bterm getName] [list [$bterm getIoType] $gate $diff $cells]
  }
  return $pins
}

# Rewrites the LEF with the areas inside each signal pin, after its USE
# line, on the layer of its first port shape. An input that reaches no cell
# gets a gate area of 0. An input whose cells give no gate area, or an
# output without diffusion, is an error, since the level above would then
# read the pin as unchecked.
proc write_lef_antennas {lef lef_files} {
  set pins [block_pin_antennas [read_lef_antennas $lef_files]]
  set channel [open $lef]
  set lines [split [read $channel] "\n"]
  close $channel

  set output [list]
  set pin ""
  set held [list]
  set inputs 0
  set outputs 0
  set with_diodes 0
  set unloaded 0
  set missing [list]
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {$pin eq "" && [lindex $words 0] eq "PIN" && [dict exists $pins [lindex $words 1]]} {
      set pin [lindex $words 1]
      set held [list $line]
      continue
    }
    if {$pin eq ""} {
      lappend output $line
      continue
    }
    lappend held $line
    if {[lindex $words 0] ne "END" || [lindex $words 1] ne $pin} {
      continue
    }

    # One pin's block is complete
    lassign [dict get $pins $pin] direction gate diff cells
    set layer [lindex [regexp -inline {LAYER\s+(\S+)\s*;} [join $held "\n"]] 1]
    set values [list]
    if {$diff > 0} {
      lappend values [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $layer]
    }
    if {$gate > 0 || ($direction eq "INPUT" && $cells == 0)} {
      lappend values "    ANTENNAMODEL OXIDE1 ;"
      lappend values [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate $layer]
    }
    switch -- $direction {
      INPUT {
        incr inputs
        if {$cells == 0} {
          incr unloaded
        } elseif {$gate == 0} {
          lappend missing "$pin (input without gate area)"
        }
        if {$diff > 0} {
          incr with_diodes
        }
      }
      OUTPUT {
        incr outputs
        if {$diff == 0} {
          lappend missing "$pin (output without diffusion)"
        }
      }
    }
    foreach held_line $held {
      lappend output $held_line
      if {[regexp {^\s*USE\s} $held_line]} {
        lappend output {*}$values
      }
    }
    dict unset pins $pin
    set pin ""
  }
  foreach pin [dict keys $pins] {
    lappend missing "$pin (not in the LEF)"
  }
  if {[llength $missing] > 0} {
    error "antenna areas missing on [llength $missing] pins: [join [lrange $missing 0 9] {, }]"
  }

  set channel [open $lef w]
  puts -nonewline $channel [join $output "\n"]
  close $channel
  puts "antenna areas: $inputs inputs ($with_diodes with diffusion, $unloaded reaching no cell), $outputs outputs"
}
