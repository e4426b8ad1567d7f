#!/bin/bash
# Usage: checks/bist_netlist.sh [PARTITION_NETLIST] [OUT_DIR] [TOP_NETLIST]
set -euo pipefail

netlist=${1:-build/eca_port/6_final.v}
out=${2:-build/own_checks/bist_netlist}
top_netlist=${3:-build/eca/6_final.v}
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
mkdir -p "$out"

if [ ! -f "$netlist" ]; then
  echo "BIST_NETLIST FAIL $netlist is missing"
  exit 1
fi

# TOP
# Without the top's final netlist, Yosys elaborates the top's RTL (Icarus
# can't read it all) and the partitions are still the final netlist.
if [ -f "$top_netlist" ]; then
  top=$top_netlist
  top_kind="top netlist $top_netlist"
else
  export TMPDIR=/tmp
  files=$(tclsh flow/rtl_files.tcl rtl eca)
  pdk=$PDK_ROOT/ihp-sg13g2/libs.ref
  yosys -q -l "$out/elaborate.log" -p "
    read_liberty -lib $liberty
    read_liberty -lib $pdk/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
    read_slang --top eca --keep-hierarchy --ignore-assertions --blackboxed-module eca_port $files
    hierarchy -top eca
    proc
    bwmuxmap
    bmuxmap
    demuxmap
    delete t:\$print
    opt_clean
    write_verilog -noattr $out/eca_parameters.v"

  # The elaborator gives the partition instances their local parameters.
  perl -0pe 's/eca_port #\(.*?\)\s*(u_port\d)/eca_port $1/gs' "$out/eca_parameters.v" >"$out/eca_rtl.v"
  top=$out/eca_rtl.v
  top_kind="top RTL"
fi

# BUILD
python3 checks/bist_netlist.py "$liberty" "$out/cells.v" "$netlist" "$top"
iverilog -g2012 -o "$out/bist.vvp" -s bist_netlist \
  tb/eca_mem_pkg.sv tb/eca_sram_model.sv "$out/cells.v" "$netlist" checks/bist_netlist.sv \
  2>&1 | tee "$out/compile.log"
iverilog -g2012 -o "$out/bist_tap.vvp" -s bist_netlist_tap \
  tb/eca_mem_pkg.sv tb/eca_sram_model.sv "$out/cells.v" "$netlist" "$top" checks/bist_netlist.sv \
  2>&1 | tee "$out/compile_tap.log"

# RUNS
# A clean run, then one with a stuck data bit in each macro in turn: only
# that macro's fail bit may rise.
status=0
run() {
  local name=$1
  local image=$2
  shift 2
  timeout 600 vvp -n "$out/$image.vvp" "$@" >"$out/$name.log" 2>&1 || true
  if grep -q "^BIST_NETLIST PASS" "$out/$name.log"; then
    echo "$name: $(grep '^bist_netlist' "$out/$name.log")"
  else
    echo "$name: $(grep -m1 '^BIST_NETLIST FAIL' "$out/$name.log" || echo 'BIST_NETLIST FAIL no result')"
    status=1
  fi
}

# The two runs through the TAP take about a minute each, so they run
# beside the partition's.
(run tap_clean bist_tap >"$out/tap_clean.result"; run tap_stuck_port2_ref1 bist_tap \
  +stuck=u_port2.u_bank_ref1.u_sram +stuck_bit=9 +expect=0800 >"$out/tap_stuck.result") &
tap_runs=$!

run clean bist
run stuck_coef0 bist +stuck=u_bank_coef0.u_sram +stuck_bit=17 +expect=1
run stuck_coef1 bist +stuck=u_bank_coef1.u_sram +stuck_bit=17 +expect=2
run stuck_ref0 bist +stuck=u_bank_ref0.u_sram +stuck_bit=17 +expect=4
run stuck_ref1 bist +stuck=u_bank_ref1.u_sram +stuck_bit=17 +expect=8

wait $tap_runs
echo "through the TAP, $top_kind with the partition netlist:"
cat "$out/tap_clean.result" "$out/tap_stuck.result"
if grep -q "BIST_NETLIST FAIL" "$out/tap_clean.result" "$out/tap_stuck.result"; then
  status=1
fi

if [ $status -eq 0 ]; then
  echo "BIST_NETLIST PASS $netlist, $top_kind"
else
  echo "BIST_NETLIST FAIL $netlist, $top_kind"
fi
exit $status
