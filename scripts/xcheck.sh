#!/usr/bin/env bash
# Four-state reset check

set -uo pipefail
cd "$(dirname "$0")/.."

folder=$1
start=$SECONDS
mkdir -p "$folder"

# fail with a reason and a count
give_up() {
  echo "xcheck: FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

for name in XCHECK_FILES XCHECK_SIM; do
  [ -n "${!name:-}" ] || give_up "$name is not set"
done

# List the files
for file in $XCHECK_FILES; do
  [ -s "$file" ] || give_up "missing $file"
done
printf '%s\n' $XCHECK_FILES tb/xcheck_tb.sv > "$folder/files.f"
echo "xcheck: cedar_wbm from $(grep -c . "$folder/files.f") files"

# Simulate from an unknown state
echo "xcheck: simulating, log in $folder/sim.log"
: > "$folder/sim.log"
$XCHECK_SIM > "$folder/sim.log" 2>&1 &
simulator=$!
tail -n +1 -f --pid=$simulator "$folder/sim.log" | grep --line-buffered -E '^(xcheck:|PASS|FAIL)'
wait $simulator
status=$?

# Take the testbench's count
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$folder/sim.log" | tail -n 1)
[ -n "$result" ] || give_up "the simulation ended without a result (exit $status), see $folder/sim.log"
echo "xcheck: took $((SECONDS - start)) s"
echo "$result"
failed=$(echo "$result" | awk '{print $3}')
[ $status -eq 0 ] && [ "$failed" -eq 0 ]
