# Usage: tclsh handoff_manifest.tcl HANDOFF_DIR BUILD_DIR FILES
# Writes MANIFEST.txt and NOTES.txt of the hand-off.
lassign $argv handoff build files

proc sha256 {path} {
  return [lindex [exec sha256sum $path] 0]
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return [string trimright $text]
}

# COMMIT AND RUNS
# A run is a level's final database, named by its hash and by the hash of
# its stage stamp, which holds the hashes of every input of that stage.
set commit [exec git rev-parse HEAD]
set dirty [expr {[exec git status --porcelain --untracked-files=no] eq "" ? "no" : "yes"}]
set runs [dict create]
foreach level {eca_port eca} {
  set odb $build/$level/6_final.odb
  dict set runs $level [string range [sha256 $odb] 0 15]
  set run_lines($level) [format "run %-9s %s odb %s stamp %s written %s" $level [dict get $runs $level] \
    [sha256 $odb] [sha256 $build/$level/6_final.stamp] [clock format [file mtime $odb] -format %Y-%m-%dT%H:%M:%SZ -gmt 1]]
}

# FILES
# Level, kind and corner or mode follow from each file's name.
set lines [list]
foreach file $files {
  set level [file dirname $file]
  if {[string match test/* $file]} {
    switch -glob -- $file {
      *.stil { set kind stil }
      */coverage.txt { set kind coverage }
      default { set kind fault_list }
    }
    set detail [file rootname [file tail $file]]
    set run "[dict get $runs eca]+[dict get $runs eca_port]"
    lappend lines [format "%-36s %-9s %-14s %-13s %-33s %s" $file eca $kind $detail $run [sha256 $handoff/$file]]
    continue
  }
  set name [file rootname [file tail $file]]
  set extension [string trimleft [file extension $file] .]
  set suffix [string range $name [string length $level] end]
  set detail [string trimleft $suffix _]
  switch -glob -- $file {
    */*_scan_chains.txt { set kind scan_chains; set detail - }
    */*_agreement.rpt { set kind liberty_check; regexp {^_(\w+)_agreement} $suffix -> detail }
    */*_latency.txt { set kind clock_latency; regexp {^_(\w+)_latency} $suffix -> detail }
    */*_lef_pins.rpt { set kind lef_pins; set detail - }
    */*_views.sdc { set kind sdc; set detail views }
    default {
      set kind [dict get {gds gds lef lef lib liberty v netlist spef spef sdc sdc} $extension]
      if {$detail eq ""} {
        set detail -
      }
    }
  }
  set run [dict get $runs $level]
  if {$kind eq "scan_chains" && $level eq "eca"} {
    set run "[dict get $runs eca]+[dict get $runs eca_port]"
  }
  lappend lines [format "%-36s %-9s %-14s %-13s %-33s %s" $file $level $kind $detail $run [sha256 $handoff/$file]]
}

set channel [open $handoff/MANIFEST.txt.tmp w]
puts $channel "commit $commit dirty $dirty"
puts $channel "written [clock format [clock seconds] -format %Y-%m-%dT%H:%M:%SZ -gmt 1]"
puts $channel $run_lines(eca_port)
puts $channel $run_lines(eca)
puts $channel [format "%-36s %-9s %-14s %-13s %-33s %s" "# file" level kind corner/mode run sha256]
puts $channel [join $lines "\n"]
close $channel

# NOTES
# The clock latency that the chip balances to, the agreement of each
# Liberty view and the abstract's pins
set channel [open $handoff/NOTES.txt w]
puts $channel "Hand-off of eca from commit $commit (uncommitted changes: $dirty)."
puts $channel ""
puts $channel "Mean clock arrival at the registers of eca, from the clock pin, in ns. The chip's"
puts $channel "tree balances its own registers to clk at this latency. The Liberty views hold"
puts $channel "the same latency inside their clock-to-output and setup figures."
foreach corner {slow typ fast} {
  puts $channel [read_text $handoff/eca/eca_${corner}_latency.txt]
}
puts $channel ""
puts $channel "Liberty views against the final timing at their ports, per corner (written"
puts $channel "in func mode, without derates; the chip applies its own):"
foreach corner {slow typ fast} {
  puts $channel [lindex [split [read_text $handoff/eca/eca_${corner}_agreement.rpt] "\n"] end]
}
puts $channel ""
puts $channel "Pins of the LEF abstract by use, edge and layer:"
puts $channel [read_text $handoff/eca/eca_lef_pins.rpt]
puts $channel ""
puts $channel "Scan test coverage of the patterns in test/, from the ATPG run on the final"
puts $channel "netlists (uncollapsed targets; the whole report is test/coverage.txt):"
foreach line [split [read_text $handoff/test/coverage.txt] "\n"] {
  if {[string match "target *" $line] || [string match "patterns *" $line]} {
    puts $channel $line
  }
}
close $channel

file rename -force $handoff/MANIFEST.txt.tmp $handoff/MANIFEST.txt
