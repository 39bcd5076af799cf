#!/usr/bin/env bash
# Scan shift check

set -uo pipefail
cd "$(dirname "$0")/.."

level=$1
folder=$2
start=$SECONDS
mkdir -p "$folder"

# fail with a reason and a count
give_up() {
  echo "scan-shift: FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

for name in SCAN_NETLISTS SCAN_CLOCKS SCAN_CHAIN_CLOCKS SCAN_LIBS SCAN_MODELS SCAN_PNR SCAN_SIM; do
  [ -n "${!name:-}" ] || give_up "$name is not set"
done

# Check the inputs
echo "scan-shift: level $level, chains on $SCAN_CHAIN_CLOCKS"
for file in $SCAN_NETLISTS $SCAN_LIBS $SCAN_MODELS; do
  [ -s "$file" ] || give_up "missing $file"
done
echo "scan-shift: netlists $SCAN_NETLISTS"

# Count the flops of each clock and write the testbench hookup
rm -f "$folder/scan_level.svh" "$folder/scan_dut.svh"
SCAN_TOP=$level SCAN_LEVEL_FILE="$folder/scan_level.svh" SCAN_DUT_FILE="$folder/scan_dut.svh" \
  $SCAN_PNR scripts/scan_shift.tcl > "$folder/domains.log" 2>&1
status=$?
grep '^scan-shift:' "$folder/domains.log"
if [ $status -ne 0 ] || [ ! -s "$folder/scan_level.svh" ] || [ ! -s "$folder/scan_dut.svh" ]; then
  give_up "no flop count or hookup for $level, see $folder/domains.log"
fi

# List the files and simulate
printf '%s\n' $SCAN_MODELS $SCAN_NETLISTS tb/scan_shift_tb.sv > "$folder/files.f"
echo "scan-shift: simulating, log in $folder/sim.log"
: > "$folder/sim.log"
$SCAN_SIM > "$folder/sim.log" 2>&1 &
simulator=$!
tail -n +1 -f --pid=$simulator "$folder/sim.log" | grep --line-buffered -E '^(scan-shift:|PASS|FAIL)'
wait $simulator
status=$?

# Take the testbench's count
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$folder/sim.log" | tail -n 1)
[ -n "$result" ] || give_up "the simulation ended without a result (exit $status), see $folder/sim.log"
echo "scan-shift: $level took $((SECONDS - start)) s"
echo "$result"
failed=$(echo "$result" | awk '{print $3}')
[ $status -eq 0 ] && [ "$failed" -eq 0 ]
