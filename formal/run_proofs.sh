#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../build/formal}
mkdir -p "$out"
cd "$here"

sites="entry_forward stage_forward stage_direct written_forward written_victim fifth_entry full_request write_hold_mutant"
reached="any_write any_hold"
for task in $sites $reached; do
  sby -f -d "$out/$task" eca_port.sby "$task" > "$out/$task.log" 2>&1 &
done
wait

# Every site must be proved unreachable. any_write and any_hold must be reached: the first shows
# that the pin rules let beats through, the second that the engine finds traces past the clear
# after reset. A time-out fails.
status=0
for task in $sites $reached; do
  result=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$out/$task.log" | tail -1)
  seconds=$(sed -n 's/.*summary: Elapsed clock time \[H:MM:SS (secs)\]: .*(\([0-9]*\)).*/\1/p' "$out/$task.log" | tail -1)
  [ -n "$result" ] || result=ERROR
  echo "$task ${result} ${seconds:-?} s"
  if [[ " $reached " == *" $task "* ]]; then
    [ "$result" = FAIL ] || status=1
  else
    [ "$result" = PASS ] || status=1
  fi
done
exit $status
