#!/bin/bash
# Usage: checks/fourstate.sh [RTL_DIR] [OUT_DIR] [kit|project]
set -euo pipefail

rtl_dir=${1:-rtl}
out_dir=${2:-build/own_checks/fourstate}
sram_model=${3:-kit}
pdk=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out_dir"
export TMPDIR=/tmp

# ELABORATION
# Icarus can't read parts of the RTL (packed array parameters, enum casts),
# so Yosys elaborates it into processes and multiplexers first, with no
# optimisation. An unknown select then gives an unknown result, where an RTL
# if statement would take its else branch.
files=$(tclsh flow/rtl_files.tcl "$rtl_dir" eca)
yosys -q -l "$out_dir/elaborate.log" -p "
  read_liberty -lib $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -lib $pdk/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
  read_slang --top eca --keep-hierarchy --ignore-assertions $files
  hierarchy -top eca
  proc
  bwmuxmap
  bmuxmap
  demuxmap
  delete t:\$print
  opt_clean
  write_verilog -noattr $out_dir/eca_elaborated.v"

# SRAM MODEL
# The kit's model starts with unknown contents, the project's with random ones.
if [ "$sram_model" = kit ]; then
  sram_files="$pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v $pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
else
  sram_files="tb/eca_mem_pkg.sv tb/eca_sram_model.sv"
fi

# SIMULATION
iverilog -g2012 -o "$out_dir/fourstate.vvp" -s fourstate \
  $sram_files "$out_dir/eca_elaborated.v" checks/fourstate.sv 2>&1 | tee "$out_dir/compile.log"
timeout 120 vvp -n "$out_dir/fourstate.vvp" | tee "$out_dir/run.log"
grep -q "^FOURSTATE PASS" "$out_dir/run.log" && ! grep -q "^FOURSTATE FAIL" "$out_dir/run.log"
