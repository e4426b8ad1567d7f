#!/bin/bash
# Builds the random hold-buffer hunt with Verilator and runs it over a few traffic mixes.
set -eu
here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../build/formal/hunt}
mkdir -p "$out"
rtl=$here/../rtl
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 --Mdir "$out/obj" --top-module eca_hold_hunt -o hunt \
  "$here/eca_hold_hunt.sv" "$rtl/eca_reset_sync.sv" "$rtl/eca_slot_track.sv" "$rtl/eca_err_queue.sv" "$rtl/eca_hold_buffer.sv" \
  "$rtl/eca_sched.sv" "$rtl/eca_lane.sv" "$rtl/eca_coef_out.sv" "$rtl/eca_bank.sv" "$rtl/eca_bist_collar.sv" "$rtl/eca_port.sv" \
  "$here/sram_blackbox.sv" > "$out/build.log" 2>&1

# MIXES
# spacing exact aimed toggle offered: every change of ADAPT_EN free, then at least eight cycles apart.
for mix in "1 50 50 50 80" "1 80 80 20 95" "1 30 90 60 95" "1 90 50 5 100" "8 50 70 10 100" "8 80 80 30 95"; do
  set -- $mix
  for seed in 1 2 3; do
    echo "mix spacing=$1 exact=$2 aimed=$3 toggle=$4 offered=$5 seed=$seed"
    "$out/obj/hunt" +seed=$seed +spacing=$1 +exact=$2 +aimed=$3 +toggle=$4 +offered=$5 +cycles=2000000 | grep "^hunt:"
  done
done
