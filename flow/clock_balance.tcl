# CLOCK LEAF BALANCE
# Each clock driver (buffer or clock gate) whose registers (and macro clock
# pins, with macros set) are all clocked earlier than the latest of them
# less share (seconds, slow corner) gets a buffer, round by round, until
# none is early: an sg13g2_buf_2 at its clock input, or an sg13g2_buf_4
# ahead of those pins alone where it also drives tree buffers. A buffer goes
# in only where it would not carry the driver past that latest arrival,
# judged by what the last round's buffers added, so the window doesn't
# creep. Drivers whose names match keep stay as they are. The new nets are
# named after prefix.
proc balance_clock_leaves {clock share prefix {macros 0} {keep ""}} {
  set block [ord::get_db_block]
  set input_master [[ord::get_db] findMaster sg13g2_buf_2]
  set output_master [[ord::get_db] findMaster sg13g2_buf_4]
  set count 0
  set step 0.12e-9
  set delayed [dict create]
  set ceiling ""
  for {set round 0} {$round < 16} {incr round} {
    estimate_parasitics -placement
    set latest 0.0
    set drivers [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
      set arrival [dict get $corners slow]
      set latest [expr {max($latest, $arrival)}]
      foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          if {![dict exists $drivers $driver] || [dict get $drivers $driver] < $arrival} {
            dict set drivers $driver $arrival
          }
        }
      }
    }
    # With macros set, macro clock pins are sinks too, behind their own feed
    # buffers
    foreach inst [$block getInsts] {
      if {!$macros || ![[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
          continue
        }
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $times $clock slow]} {
          continue
        }
        set arrival [dict get $times $clock slow]
        set latest [expr {max($latest, $arrival)}]
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
            if {![dict exists $drivers $driver] || [dict get $drivers $driver] < $arrival} {
              dict set drivers $driver $arrival
            }
          }
        }
      }
    }
    if {$ceiling eq ""} {
      set ceiling $latest
    }
    set added [list]
    dict for {driver before} $delayed {
      if {[dict exists $drivers $driver]} {
        lappend added [expr {[dict get $drivers $driver] - $before}]
      }
    }
    if {[llength $added] > 0} {
      set step [expr {max(0.02e-9, [tcl::mathop::+ {*}$added] / [llength $added])}]
    }
    set delayed [dict create]
    dict for {driver late} $drivers {
      set cell [[$driver getMaster] getName]
      if {$late >= $ceiling - $share || $late + $step > $ceiling || ($keep ne "" && [string match $keep [$driver getName]])} {
        continue
      } elseif {[string match sg13g2_buf_* $cell]} {
        set input [$driver findITerm A]
        set output [$driver findITerm X]
      } elseif {[string match sg13g2_*lgcp_* $cell]} {
        set input [$driver findITerm CLK]
        set output [$driver findITerm GCLK]
      } else {
        continue
      }
      # A driver that also feeds further tree buffers keeps them: only its
      # register and macro clock pins move behind the new buffer, since a
      # buffer at its input would delay the whole subtree below it too.
      set sinks [list]
      set subtree 0
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[string match sg13g2_buf_* [[$load getMaster] getName]] || [string match sg13g2_*lgcp_* [[$load getMaster] getName]]} {
          set subtree 1
        } else {
          lappend sinks $iterm
        }
      }
      set net [odb::dbNet_create $block ${prefix}_$count]
      $net setSigType CLOCK
      set buffer [odb::dbInst_create $block [expr {$subtree ? $output_master : $input_master}] ${prefix}_buffer_$count]
      if {$subtree} {
        [$buffer findITerm A] connect [$output getNet]
        [$buffer findITerm X] connect $net
        foreach iterm $sinks {
          $iterm disconnect
          $iterm connect $net
        }
      } else {
        set feed [$input getNet]
        $input disconnect
        [$buffer findITerm A] connect $feed
        [$buffer findITerm X] connect $net
        $input connect $net
      }
      lassign [$driver getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      dict set delayed $driver $late
      incr count
    }
    puts [format "%s leaf balance, round %d: registers up to %.3f ns (window from %.3f ns), step %.3f ns, %d drivers delayed" \
      $clock $round [expr {$latest * 1e9}] [expr {($ceiling - $share) * 1e9}] [expr {$step * 1e9}] [dict size $delayed]]
    if {[dict size $delayed] == 0} {
      break
    }
  }
  return $count
}
