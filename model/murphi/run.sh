#!/bin/sh
# Slot protocol model runs
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work="$root/build/murphi"
mkdir -p "$work"
failures=0

# Build and run one configuration of slots.m; expect is pass or fail
check() {
  name=$1
  expect=$2
  settings=$3
  echo "== $name: building"
  sed "$settings" "$here/slots.m" > "$work/$name.m"
  if ! rumur --threads 4 --deadlock-detection off --output "$work/$name.c" "$work/$name.m"; then
    echo "== $name: FAIL (rumur could not generate the checker)"
    failures=$((failures + 1))
    return
  fi
  if ! cc -O2 -mcx16 -std=c11 -o "$work/$name" "$work/$name.c" -lpthread; then
    echo "== $name: FAIL (checker does not compile)"
    failures=$((failures + 1))
    return
  fi

  echo "== $name: running, expecting $expect"
  start=$(date +%s)
  timeout 300 "$work/$name" > "$work/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  grep -E "states explored|constraints remaining" "$work/$name.log" | awk 'NR % 20 == 0'
  summary=$(grep -E "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired" "$work/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
  reason=$(grep -E "failed|violated" "$work/$name.log" | head -n 1 | sed 's/^[[:space:]]*//')

  # Judge the run
  if [ $status -eq 124 ]; then
    result="time limit"
  elif [ $status -eq 0 ] && grep -q "No error found" "$work/$name.log"; then
    result=pass
  elif [ $status -ne 0 ] && [ -n "$reason" ]; then
    result=fail
  else
    result="broken run"
  fi
  echo "== $name: $result in ${seconds} s, $summary"
  [ -n "$reason" ] && echo "== $name: $reason"
  if [ "$result" != "$expect" ]; then
    echo "== $name: UNEXPECTED (log in $work/$name.log)"
    failures=$((failures + 1))
  fi
}

link='s/^  LINKS: 2;/  LINKS: 1;/'
align='s/^  DELAYS: 1;/  DELAYS: 0;/; s/^  LAST_SLOTS: 2;/  LAST_SLOTS: 1;/'
output='s/^  HALF: 1;/  HALF: 2;/'

# Design as specified
check link pass "$link"
check align pass "$align"
check output pass "$output"

# Each seeded fault must be caught
check fault_fe_not_held fail "$link; s/^  FAULT: 0;/  FAULT: 1;/"
check fault_table_kept fail "$link; s/^  FAULT: 0;/  FAULT: 2;/"
check fault_pkt_busy_ignored fail "$output; s/^  FAULT: 0;/  FAULT: 3;/"
check fault_full_fall_unexpected fail "$link; s/^  FAULT: 0;/  FAULT: 4;/"
check fault_short_reset fail "$link; s/^  FAULT: 0;/  FAULT: 5;/"

if [ $failures -ne 0 ]; then
  echo "== $failures run(s) did not give the expected result"
  exit 1
fi
echo "== all runs gave the expected result"
