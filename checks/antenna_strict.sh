#!/bin/bash
# Usage: checks/antenna_strict.sh GDS TOPCELL OUTDIR [LIMIT]
# Runs the kit's antenna deck with a driver's diffusion counted only from
# the metal that joins it to the gate, and fails on any marker.
set -u -o pipefail
gds=$1
topcell=$2
out=$3
limit=${4:-}
threads=${STRICT_THREADS:-2}
klayout=${KLAYOUT:-klayout}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit_deck=$deck_dir/antenna.drc

fail() {
  echo "ANTENNA_STRICT FAIL $topcell: $*"
  exit 1
}

# klayout reads a relative report path from the GDS's folder, and only
# logs the failed write, so every path is made absolute.
rm -rf "$out"
mkdir -p "$out" || fail "cannot make $out"
out=$(realpath "$out")
command -v "$klayout" >/dev/null || fail "$klayout not found"
[ -f "$kit_deck" ] || fail "no kit deck at $kit_deck"
[ -f "$gds" ] || fail "no GDS at $gds"
gds=$(realpath "$gds")

# STRICT DECK
# The kit's deck marks a net as protected when any diffusion joins it, at
# whatever metal. Here each layer's ratio is zero only where diffusion is
# joined through that layer or below, and the diode flag is cleared. Gates
# over 150 are listed as well, so that a clean run still shows its worst
# ratio.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
  -e "s|^ar_all_layers.forget$|ar_all_layers.selected_if(\"value('sum_m1_tm2') > 150\").output('Strict.near', 'gates over 150, listed only')\n&|" \
  "$kit_deck" > "$out/strict.drc" || fail "cannot write the deck"
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' \
    "script_dir = '$deck_dir'" "output('Strict.near'"; do
  [ "$(grep -c -F "$pattern" "$out/strict.drc")" = 1 ] || fail "the kit's deck changed: no single '$pattern' after the edit"
done

# LIMIT
# A lower limit is only for the bad-input run: the rules are read from a
# copy of the kit's defaults with Ant_b set to it.
rules=()
if [ -n "$limit" ]; then
  python3 -c '
import json, sys
rules = json.load(open(sys.argv[1]))
rules["drc_rules"]["Ant_b"] = float(sys.argv[3])
json.dump(rules, open(sys.argv[2], "w"), indent=1)
' "$deck_dir/sg13g2_tech_default.json" "$out/rules.json" "$limit" || fail "cannot write the lowered rules"
  rules=(-rd "drc_json_default=$out/rules.json")
fi

# RUN
start=$(date +%s)
"$klayout" -b -r "$out/strict.drc" -rd "input=$gds" -rd "topcell=$topcell" -rd "report=$out/report.lyrdb" \
  -rd "threads=$threads" -rd "log=$out/deck.log" "${rules[@]}" > "$out/klayout.log" 2>&1
status=$?
echo "klayout exit $status after $(( $(date +%s) - start )) s" >> "$out/klayout.log"
[ $status = 0 ] || fail "klayout exit $status, see $out/klayout.log"
grep -q "Executing rule Ant.i" "$out/klayout.log" || fail "the deck did not reach its last rule, see $out/klayout.log"
if grep -q "^ERROR" "$out/klayout.log"; then
  fail "klayout reported an error, see $out/klayout.log"
fi

python3 "$(dirname "$0")/antenna_strict.py" "$out/report.lyrdb" "$topcell" ${limit:+--limit "$limit"} | tee "$out/summary.txt"
