#!/bin/sh
# Usage: checks/bench_extra.sh RTL_DIR OUT_DIR TEST...
# Builds the block's bench on the RTL in RTL_DIR and runs each named test.
# BENCH_EXTRA_FILES adds bench files that only these builds compile.
set -eu
rtl=$1
out=$2
shift 2
rm -rf "$out"
mkdir -p "$out"

files=$(python3 -c "import json, sys; print(' '.join(f.replace('rtl/', sys.argv[1] + '/', 1) for f in json.load(open('designs/eca.json'))['files']))" "$rtl")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j "${THREADS:-4}" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$out/obj" --top-module eca_tb -o bench --x-initial unique --x-assign unique \
  -I"$rtl" -Itb tb/eca_mem_pkg.sv tb/eca_tb_pkg.sv tb/eca_sram_model.sv tb/eca_cell_models.sv \
  $files tb/eca_scoreboard.sv tb/eca_tb.sv ${BENCH_EXTRA_FILES:-} > "$out/build.log" 2>&1 || {
  echo "BENCH_EXTRA FAIL the bench did not build, see $out/build.log"
  exit 1
}

status=0
for test in "$@"; do
  "$out/obj/bench" "+test=$test" > "$out/$test.log" 2>&1 || true
  if grep -q "^BENCH PASS" "$out/$test.log" && ! grep -q "^BENCH FAIL" "$out/$test.log"; then
    echo "BENCH_EXTRA PASS $test"
  else
    echo "BENCH_EXTRA FAIL $test, see $out/$test.log"
    status=1
  fi
done
exit $status
