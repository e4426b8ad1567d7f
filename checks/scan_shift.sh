#!/bin/sh
# Usage: scan_shift.sh LEVEL ODB CHAINS [PARTITION_ODB]
# Writes the netlist of a stitched database, builds it with cell models from
# the kit's Liberty and shifts a pattern through every chain.
set -e
level=$1
odb=$2
chains=$3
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

# CHAIN LENGTHS
parameters=$(awk '$1 == "chain" { printf " -GLENGTH%s=%s", $2, $NF }' "$chains")
[ -n "$parameters" ] || fail "no chains in $chains"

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
  --top-module $top $parameters -Mdir "$dir/obj" -o shift \
  "$dir/models.v" "$dir/netlist.v" $bench > "$dir/build.log" 2>&1 || fail "the bench did not build (see $dir/build.log)"
timeout 600 "$dir/obj/shift" +verilator+rand+reset+2 +verilator+seed+7 >> "$log" 2>&1 || fail "the run stopped"
grep -q "^SCAN SHIFT PASS" "$log" && ! grep -q "^SCAN SHIFT FAIL" "$log" || fail "see $log"
cat "$log"
