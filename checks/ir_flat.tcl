set stage $::env(IR_STAGE)
set net_name $::env(IR_NET)
set scale $::env(IR_SCALE)
set volts $::env(IR_VOLTS)
set out $::env(IR_OUT)

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# LAYER RESISTANCE
# The kit's values, whatever the database carries
set lef [open $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
set layer ""
foreach line [split [read $lef] \n] {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s+RESISTANCE\s+(?:RPERSQ\s+)?([0-9.]+)\s*;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
  }
}
close $lef

foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $volts
  } elseif {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# INSTANCE POWER
# Each instance draws the heavier of its workload power and its BIST power,
# times the scale. BIST puts one write (the dearer access) into every macro
# each cycle, and the logic is taken at its workload power, an upper bound
# since it is held during a run.
set bist_macro_w [expr {$::env(IR_SRAM_WRITE_PJ) * 1e-12 * $::env(IR_CLOCK_MHZ) * 1e6}]
set workload_w 0.0
set bist_w 0.0
set applied_w 0.0
set instances 0

# A cell whose supply pin is on no net draws nothing in the solver, so it
# is counted.
set unconnected [dict create]

proc apply_power {inst watts} {
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      dict incr ::unconnected [[$inst getMaster] getName]
    }
  }
}

if {$stage eq "port"} {
  set table [open $::env(IR_POWER)]
  gets $table header
  set power [dict create]
  while {[gets $table line] >= 0} {
    set fields [split $line \t]
    dict set power [lindex $fields 0] [list [lindex $fields 1] [lindex $fields end]]
  }
  close $table
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $power $name]} {
      continue
    }
    lassign [dict get $power $name] cell watts
    set bist $watts
    if {[string match RM_IHPSG13_* $cell]} {
      set bist $bist_macro_w
    }
    set workload_w [expr {$workload_w + $watts}]
    set bist_w [expr {$bist_w + $bist}]
    set watts [expr {max($watts, $bist) * $scale}]
    set applied_w [expr {$applied_w + $watts}]
    incr instances
    apply_power $inst $watts
  }
  if {$instances != [dict size $power]} {
    puts "IR_FLAT ERROR [expr {[dict size $power] - $instances}] instances of the power table are not in the database"
    exit 1
  }
} else {
  # Each partition draws its own heavier load times the scale, at its supply
  # pins. The top's cells draw an estimate from their Liberty at a uniform
  # activity, since the top has no workload power yet.
  set partition_w [expr {$::env(IR_PARTITION_MW) * 1e-3}]
  set partitions 0
  read_liberty $::env(IR_LIBERTY)
  read_sdc $::env(IR_SDC)
  set_power_activity -global -activity $::env(IR_TOP_ACTIVITY)
  set_power_activity -input -activity $::env(IR_TOP_ACTIVITY)
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "eca_port"} {
      set watts [expr {$partition_w * $scale}]
      incr partitions
    } elseif {[$master isBlock] || [$master isPad] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    } else {
      set sta_inst [sta::find_instance [$inst getName]]
      if {$sta_inst eq "NULL"} {
        continue
      }
      set watts [expr {[lindex [sta::instance_power $sta_inst [sta::cmd_scene]] end] * $scale}]
    }
    set applied_w [expr {$applied_w + $watts}]
    incr instances
    apply_power $inst $watts
  }
}
if {$stage eq "port"} {
  puts [format "IR_FLAT power port: %d instances, workload %.3f mW, BIST estimate %.3f mW, applied %.3f mW (scale %s)" \
    $instances [expr {$workload_w * 1e3}] [expr {$bist_w * 1e3}] [expr {$applied_w * 1e3}] $scale]
} else {
  puts [format "IR_FLAT power top: %d instances, partitions %d x %.3f mW, top cells %.3f mW (estimate), applied %.3f mW (scale %s)" \
    $instances $partitions [expr {$partition_w * 1e3}] [expr {($applied_w / $scale - $partitions * $partition_w) * 1e3}] \
    [expr {$applied_w * 1e3}] $scale]
}

set count 0
dict for {master number} $unconnected {
  incr count $number
}
if {$count > 0} {
  puts "IR_FLAT unconnected $stage $count supply pins on no net: $unconnected"
}

# FEED POINTS
# The partition is fed at its block pins, the TopMetal1 stubs at both ends of
# its straps. The top is fed at its six taps, the pins that reach from the die
# edge to the core: other pins of the supply net are left out. IR_FEED = south
# keeps only the pins in the south half, to show a broken feed.
set net [$block findNet $net_name]
set core [$block getCoreArea]
set die [$block getDieArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set feeds 0
foreach bterm [$net getBTerms] {
  foreach pin [$bterm getBPins] {
    set keep 1
    foreach box [$pin getBoxes] {
      set tap [expr {[$box yMin] == [$die yMin] && [$box yMax] == [$core yMin] || \
                     [$box yMin] == [$core yMax] && [$box yMax] == [$die yMax]}]
      if {$stage eq "top" && !$tap} {
        set keep 0
      }
      if {$::env(IR_FEED) eq "south" && [$box yMin] > $middle} {
        set keep 0
      }
    }
    if {!$keep} {
      odb::dbBPin_destroy $pin
      continue
    }
    foreach box [$pin getBoxes] {
      incr feeds
      puts [format "IR_FLAT feed %s %s %s (%.2f %.2f) (%.2f %.2f)" $net_name [$bterm getName] \
        [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}
if {$stage eq "top" && $feeds != 6} {
  puts "IR_FLAT ERROR $feeds feed boxes on $net_name at the top, six taps expected"
  exit 1
}
if {$feeds == 0} {
  puts "IR_FLAT ERROR no feed on $net_name"
  exit 1
}

# SOLVE
set voltage_file $out/$stage.$net_name.voltage.csv
analyze_power_grid -net $net_name -voltage_file $voltage_file

# WORST NODE
# At the top the worst node of all and the worst at a partition's supply
# pins are both kept: the second adds to the drop inside the partition.
set file [open $voltage_file]
gets $file header
set worst [dict create all 0.0 partition 0.0]
set where [dict create all "" partition ""]
while {[gets $file line] >= 0} {
  lassign [split $line ,] instance terminal layer x y voltage
  set drop [expr {$net_name eq "VSS" ? $voltage : $volts - $voltage}]
  set kinds all
  if {[string match u_port* $instance]} {
    lappend kinds partition
  }
  foreach kind $kinds {
    if {$drop > [dict get $worst $kind]} {
      dict set worst $kind $drop
      dict set where $kind "$instance $terminal $layer ($x $y)"
    }
  }
}
close $file
foreach kind {all partition} {
  if {$kind eq "partition" && $stage ne "top"} {
    continue
  }
  set drop [dict get $worst $kind]
  puts [format "IR_FLAT drop %s %s %s %.3f mV %.3f %% at %s" $stage $kind $net_name [expr {$drop * 1e3}] \
    [expr {$drop / $volts * 100}] [dict get $where $kind]]
}
