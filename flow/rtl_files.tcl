lassign $argv rtl_dir top

proc strip_comments {text} {
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all -line {//.*$} $text {} text
  return $text
}

# HIERARCHY
# One module per file (RTL_DIR/<module>.sv), so the files follow from the
# instances. A black box's children are listed too, because the elaborator
# parses every module that a body names.
set pending [list $top]
set files [list]
set seen [dict create]
while {[llength $pending] > 0} {
  set pending [lassign $pending name]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set path [file join $rtl_dir $name.sv]
  if {![file exists $path]} {
    continue
  }
  lappend files $path
  set channel [open $path]
  set text [strip_comments [read $channel]]
  close $channel

  # PACKAGES AND INSTANCES
  foreach {match package} [regexp -all -inline {\m(\w+)::} $text] {
    lappend pending $package
  }
  foreach {match module} [regexp -all -inline {(?:^|;|\mend\M|\mbegin\M(?:\s*:\s*\w+)?|\))\s*(\w+)\s*(?:#\s*\(|\w+\s*\()} $text] {
    lappend pending $module
  }
}
puts [join $files " "]
