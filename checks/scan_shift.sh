#!/bin/sh
# Usage: scan_shift.sh LEVEL ODB DEFINITION [PARTITION_ODB]
# Writes the netlist of a stitched database, builds it with cell models from
# the kit's Liberty and shifts a pattern through every chain of the scan
# chain definition (flow/scan_def.tcl), checking its lengths and its cells.
set -e
level=$1
odb=$2
definition=$3
partition_odb=$4
dir=${SCAN_CHECK_DIR:?}
log=$dir/shift.log
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$dir"
rm -f "$log"

fail() {
  echo "SCAN SHIFT FAIL $1" | tee -a "$log"
  exit 1
}

# NETLISTS
write_netlist() {
  CHECK_ODB=$1 NETLIST=$2 MACRO_LEFS="$3" openroad -no_init -exit -threads 1 -log "$dir/write_$(basename "$2" .v).log" \
    checks/scan_netlist.tcl > /dev/null 2>&1 || fail "no netlist from $1"
}
sram_lef=$kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
if [ "$level" = eca_port ]; then
  write_netlist "$odb" "$dir/netlist.v" "$sram_lef"
else
  [ -n "$partition_odb" ] || fail "no partition database"
  write_netlist "$partition_odb" "$dir/partition.v" "$sram_lef"
  write_netlist "$odb" "$dir/top.v" "$(dirname "$partition_odb")/eca_port.lef"
  cat "$dir/partition.v" "$dir/top.v" > "$dir/netlist.v"
fi
python3 checks/scan_models.py "$dir/netlist.v" "$LIB_SLOW" $SRAM_LIBS > "$dir/models.v" || fail "no cell models"

# CHAIN LENGTHS AND CELLS
# Each cell of the definition becomes a check of its output in the bench,
# by its hierarchical name in the netlist. At the top, the cells inside a
# partition are checked only at the ends of its segment and at its latches:
# the partition's own run checks every cell of its segments, which the top's
# definition repeats, and 13,000 hierarchical names kept Verilator's front
# end busy for over 15 minutes.
[ -f "$definition" ] || fail "no definition $definition"
grep -q "^format eca-scan 1$" "$definition" || fail "$definition is no scan chain definition"
parameters=$(awk '$1 == "chain" { printf " -GLENGTH%s=%s", $2, $NF }' "$definition")
[ -n "$parameters" ] || fail "no chains in $definition"
awk '
  function path(hierarchy, name) {
    return (hierarchy == "-" ? "dut" : "dut." hierarchy) ".\\" name " .Q"
  }
  function check(position, hierarchy, name) {
    printf "    check_cell(%d, %d, \"%s %s\", %s, last);\n", chain, position, hierarchy, name, path(hierarchy, name)
  }
  function release() {
    if (held != "") {
      split(held, words, " ")
      check(words[1], words[3], words[4])
      held = ""
    }
  }
  BEGIN { print "  task automatic check_cells(input int last);" }
  $1 == "chain" { release(); chain = $2; last = 0 }
  $2 == "flop" {
    if (top_level && $3 != "-" && $1 > 2) {
      held = $0
    } else {
      release()
      check($1, $3, $4)
    }
    last = $1
  }
  $2 == "lockup" { release(); check(last < 1 ? 1 : last, $3, $4) }
  $1 == "end" { release() }
  END { print "  endtask" }
' top_level=$([ "$level" = eca ] && echo 1 || echo 0) "$definition" > "$dir/cells.svh" || fail "no cell list from $definition"
grep -q check_cell "$dir/cells.svh" || fail "no cells in $definition"

# BUILD AND RUN
bench=checks/scan_shift_port.sv
top=scan_shift_port
if [ "$level" = eca ]; then
  bench=checks/scan_shift_top.sv
  top=scan_shift_top
fi
# Verilator's makefile links whatever LIBS holds
unset LIBS
timeout 1800 verilator --binary --timing -j "${THREADS:-3}" -O1 --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-LATCH -Wno-COMBDLY -Wno-MULTIDRIVEN \
  --top-module $top $parameters -I"$dir" -Mdir "$dir/obj" -o shift \
  "$dir/models.v" "$dir/netlist.v" $bench > "$dir/build.log" 2>&1 || fail "the bench did not build (see $dir/build.log)"
timeout 600 "$dir/obj/shift" +verilator+rand+reset+2 +verilator+seed+7 >> "$log" 2>&1 || fail "the run stopped"
grep -q "^SCAN SHIFT PASS" "$log" && ! grep -q "^SCAN SHIFT FAIL" "$log" || fail "see $log"
cat "$log"
