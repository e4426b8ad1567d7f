#!/bin/bash
# Usage: run_lemmas.sh OUT GROUP [bad]
#   GROUP lemmas: the slot tracker's history lemmas, the site of mutant 2 and the spread of its
#                 slot (must pass)
#   GROUP sites:  the mutant 2 miter and the hold-buffer sites with the history lemmas assumed
#   bad: the lemma group once with a wrong history lemma and once with a wrong site claim; neither
#        may pass
set -u
here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../build/formal/lemmas}
group=${2:-lemmas}
mode=${3:-good}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# SOURCES
# Every proof reads copies, so that a bad run can change them without touching the repository.
prepare() {
  export ECA_FORMAL_GEN=$out/src_$1
  rm -rf "$ECA_FORMAL_GEN"
  mkdir -p "$ECA_FORMAL_GEN"
  cp "$here"/../rtl/*.sv "$here"/*.sv "$here"/*.svh "$here"/partition.f "$ECA_FORMAL_GEN"/
  python3 "$here/mutant2.py" "$ECA_FORMAL_GEN" || exit 1
}

# Proves the tasks and prints one line each. Each task is its own SBY run, three at a time, so
# that every one gets its whole time limit, and the outer time-out only catches a run that hangs
# after its own. A proof passes only with DONE (PASS). A time-out, an error or a missing log is
# undecided, and FAIL (a counterexample) and UNKNOWN (a failed induction step) are failures. In a
# bad run a task must end in FAIL or UNKNOWN: a pass means the wrong input went unnoticed, and an
# error or time-out means it was not tested.
prove() {
  local name=$1 expect=$2
  shift 2
  for task in "$@"; do
    rm -rf "$out/${name}_$task" "$out/${name}_$task.log"
  done
  printf '%s\n' "$@" | (cd "$here" && xargs -P 3 -I TASK sh -c "timeout 900 sby -f -d '$out/${name}_TASK' eca_lemmas.sby TASK > '$out/${name}_TASK.log' 2>&1")
  for task in "$@"; do
    log=$out/${name}_$task/logfile.txt
    result=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$log" 2>/dev/null | tail -1)
    seconds=$(sed -n 's/.*summary: Elapsed clock time \[H:MM:SS (secs)\]: .*(\([0-9]*\)).*/\1/p' "$log" 2>/dev/null | tail -1)
    [ -n "$result" ] || result=ERROR
    echo "$name $task $result ${seconds:-?} s"
    if [ "$expect" = pass ]; then
      [ "$result" = PASS ] || status=1
    else
      [ "$result" = FAIL ] || [ "$result" = UNKNOWN ] || status=1
    fi
  done
}

status=0
case $group/$mode in
  lemmas/good)
    prepare proof
    prove proof pass history slot_site slot_taint
    ;;
  lemmas/bad)
    # Pair p's newest slot claimed for p < last pair only.
    prepare wrong_lemma
    sed -i 's/((4'"'"'(pair) <= last\[3:0\])/((4'"'"'(pair) < last[3:0])/' "$ECA_FORMAL_GEN/eca_history_lemmas.sv"
    grep -q "< last\[3:0\]" "$ECA_FORMAL_GEN/eca_history_lemmas.sv" || exit 1
    prove wrong_lemma fail history

    # The ghost of mutant 2 cleared by pair 12's writes instead of pair 13's.
    prepare wrong_site
    sed -i "s/write_pair == 4'd13/write_pair == 4'd12/" "$ECA_FORMAL_GEN/eca_history_lemmas.sv"
    grep -q "write_pair == 4'd12" "$ECA_FORMAL_GEN/eca_history_lemmas.sv" || exit 1
    prove wrong_site fail slot_site
    ;;
  sites/good)
    prepare proof
    prove proof pass slot_miter entry_forward stage_forward stage_direct written_forward written_victim fifth_entry write_hold_mutant
    ;;
  *)
    echo "run_lemmas.sh: unknown group or mode $group $mode"
    exit 2
    ;;
esac
exit $status
