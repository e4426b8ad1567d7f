#!/bin/bash
# Usage: checks/ir_flat.sh OUT_DIR
# Inputs by environment: IR_PORT_ODB, IR_PORT_POWER (per-instance power of
# the partition's workload, a sign-off power table), IR_TOP_ODB, IR_FEED.
set -euo pipefail

out=${1:-build/own_checks/ir}
mkdir -p "$out"
export IR_OUT=$out
export IR_SCALE=1.25
export IR_FEED=${IR_FEED:-pins}
export IR_PORT_ODB=${IR_PORT_ODB:-build/eca_port/6_final.odb}
export IR_PORT_POWER=${IR_PORT_POWER:-build/signoff/eca_port/power/instances.tsv}
export IR_POWER=$IR_PORT_POWER
export IR_TOP_ODB=${IR_TOP_ODB:-build/eca/6_final.odb}
export IR_LIBERTY=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export IR_SDC=constraints/eca.sdc
export ECA_MODE=func

# SUPPLY AND LOADS
# The slow corner's supply, the corner that the power figures come from.
# BIST writes one word into every macro each cycle: 28.0075 pJ per write
# (RM_IHPSG13_2P_256x32_c2_bm_bist, slow corner, B_BIST_CLK with MEN and WEN)
# at the clk frequency. The top's own cells draw an estimate at an activity
# of 0.2 per cycle.
export IR_VOLTS=1.08
export IR_SRAM_WRITE_PJ=28.0075
export IR_CLOCK_MHZ=136.53
export IR_TOP_ACTIVITY=0.2

# SHARES
port_limit=0.75
top_limit=1.25
sum_limit=2.0

for file in "$IR_PORT_ODB" "$IR_PORT_POWER"; do
  if [ ! -f "$file" ]; then
    echo "IR_FLAT FAIL $file is missing"
    exit 1
  fi
done

# A broken feed (IR_FEED) applies to the partition only.
run() {
  local feed=pins
  if [ "$1" = port ]; then
    feed=$IR_FEED
  fi
  IR_STAGE=$1 IR_NET=$2 IR_ODB=$3 IR_FEED=$feed timeout 1200 \
    openroad -no_init -no_splash -exit -threads 1 -log "$out/$1.$2.log" checks/ir_flat.tcl >/dev/null 2>&1 || true
  if ! grep -q "^IR_FLAT drop $1 all $2 " "$out/$1.$2.log"; then
    echo "IR_FLAT FAIL the $1 run of $2 ended without a result, see $out/$1.$2.log"
    return 1
  fi
}

drop() {
  grep "^IR_FLAT drop $1 $2 $3 " "$out/$1.$3.log" | awk '{print $8}'
}

# PARTITION
run port VDD "$IR_PORT_ODB" &
run port VSS "$IR_PORT_ODB" &
wait
grep -h "^IR_FLAT" "$out"/port.V*.log | grep -v "^IR_FLAT feed"
for net in VDD VSS; do
  grep -q "^IR_FLAT drop port all $net " "$out/port.$net.log" || exit 1
done

# The partition's heavier load, without the scale, feeds the top run.
export IR_PARTITION_MW=$(grep -m1 "^IR_FLAT power port" "$out/port.VDD.log" | \
  sed -e 's/.*applied \([0-9.]*\) mW.*/\1/' | awk -v scale=$IR_SCALE '{printf "%.4f", $1 / scale}')

# TOP
status=0
if [ -f "$IR_TOP_ODB" ]; then
  run top VDD "$IR_TOP_ODB" &
  run top VSS "$IR_TOP_ODB" &
  wait
  grep -h "^IR_FLAT" "$out"/top.V*.log
  for net in VDD VSS; do
    grep -q "^IR_FLAT drop top all $net " "$out/top.$net.log" || exit 1
  done
else
  echo "IR_FLAT FAIL $IR_TOP_ODB is missing, so the drop from the taps is not known"
  status=1
fi

# JUDGEMENT
if grep -h "^IR_FLAT unconnected" "$out"/port.V*.log "$out"/top.V*.log 2>/dev/null; then
  echo "IR_FLAT FAIL cells with power have supply pins on no net, so their current is left out"
  status=1
fi
for net in VDD VSS; do
  port=$(drop port all $net)
  if awk -v d=$port -v l=$port_limit 'BEGIN {exit !(d > l)}'; then
    echo "IR_FLAT FAIL $net partition $port % over its share of $port_limit %"
    status=1
  fi
  if [ -f "$out/top.$net.log" ] && [ -f "$IR_TOP_ODB" ]; then
    top=$(drop top all $net)
    at_partition=$(drop top partition $net)
    sum=$(awk -v a=$at_partition -v b=$port 'BEGIN {printf "%.3f", a + b}')
    echo "IR_FLAT $net top $top %, at a partition's pins $at_partition %, inside the partition $port %, sum $sum %"
    if awk -v d=$top -v l=$top_limit 'BEGIN {exit !(d > l)}'; then
      echo "IR_FLAT FAIL $net top $top % over its share of $top_limit %"
      status=1
    fi
    if awk -v d=$sum -v l=$sum_limit 'BEGIN {exit !(d > l)}'; then
      echo "IR_FLAT FAIL $net sum $sum % over $sum_limit %"
      status=1
    fi
  fi
done
if [ $status -eq 0 ]; then
  echo "IR_FLAT PASS"
fi
exit $status
