set_thread_count $::env(THREADS)

# VIEWS
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# Cells that no repair may add: fill, decap, antenna and the clock gates,
# which the RTL instantiates itself
set dont_use {sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_lgcp_1 sg13g2_slgcp_1}

# Reads the SDC and fails on an object that matched nothing or an endpoint
# without a constraint, which OpenSTA only warns about. UNCONSTRAINED=warn on
# make's command line lets a run go on past unconstrained endpoints.
proc read_constraints {sdc} {
  tee -variable messages [list read_sdc $sdc]
  set misses [regexp -all -inline -line {^.*(?:not found|no valid objects|matched).*$} $messages]
  if {[llength $misses] > 0} {
    error "constraints match nothing: [join $misses {; }]"
  }
  tee -variable messages {check_setup -verbose -unconstrained_endpoints}
  if {[regexp {unconstrained} $messages]} {
    if {$::env(UNCONSTRAINED) eq "error"} {
      error "unconstrained endpoints in $sdc"
    }
    puts "WARNING: unconstrained endpoints accepted on request (UNCONSTRAINED=$::env(UNCONSTRAINED))"
  }
}

# Estimated parasitics from the kit's extraction correlation (the platform's
# setRC.tcl, read where it is installed).
proc set_parasitics_estimate {} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# Every macro must be placed and fixed, inside the core, on the
# manufacturing grid and clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set boxes [list]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other x1 y1 x2 y2} $boxes {
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc save_stage {name} {
  set path $::env(RESULTS)/$name.odb
  write_db $path.tmp
  file rename -force $path.tmp $path
}
