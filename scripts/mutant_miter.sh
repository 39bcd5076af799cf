#!/usr/bin/env bash
# Sequential equivalence of a unit and its mutant, by a miter and PDR

set -o pipefail
cd "$(dirname "$0")/.."

# Exit 0 proved, 1 a difference, 2 no answer
if [ $# -ne 4 ]; then
  echo "usage: $0 FOLDER TOP 'GOLDEN FILES' 'CANDIDATE FILES'"
  exit 2
fi
folder=$1
top=$2
golden=$3
candidate=$4
seconds=${MITER_SECONDS:-900}
mkdir -p "$folder"

for file in $golden $candidate; do
  if [ ! -s "$file" ]; then
    echo "mutant_miter: FAIL missing $file"
    exit 2
  fi
done

# Read one design flat, with undefined constants at 0 in both
read_design() {
  cat <<EOF
read_slang $1 --top $top
hierarchy -top $top
proc
flatten
setundef -zero
rename $top $2
design -stash $2
EOF
}

# Build the miter. Every clock, clear and latch becomes logic on one global
# clock, so that clock edges, resets and input changes may come in any order.
# Every register starts at 0 in both copies.
{
  read_design "$golden" golden
  read_design "$candidate" candidate
  cat <<EOF
design -copy-from golden -as golden golden
design -copy-from candidate -as candidate candidate
miter -equiv -flatten golden candidate miter
hierarchy -top miter
clk2fflogic
setundef -init -zero
techmap
opt -fast
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit -map $folder/miter.aim $folder/miter.aig
EOF
} > "$folder/miter.ys"

start=$SECONDS
echo "mutant_miter: $top, miter in $folder/miter.aig"
if ! yosys -q -l "$folder/miter.log" "$folder/miter.ys" > /dev/null 2>&1; then
  echo "mutant_miter: FAIL the miter was not built, see $folder/miter.log"
  exit 2
fi

# Merge the signals that induction shows equal, then prove the rest by PDR
echo "mutant_miter: PDR, at most $seconds s, log in $folder/pdr.log"
timeout $((seconds + 60)) yosys-abc -c "read_aiger $folder/miter.aig; print_stats; &get; &scorr; &put; print_stats; pdr -T $seconds" \
  > "$folder/pdr.log" 2>&1
grep -E 'i/o =|Property proved|was asserted|Invariant|timeout|Reached' "$folder/pdr.log" | sed 's/\x1b\[[0-9;]*m//g'
elapsed=$((SECONDS - start))

if grep -q 'Property proved' "$folder/pdr.log"; then
  echo "mutant_miter: $top EQUIVALENT in $elapsed s"
  exit 0
fi
if grep -q 'was asserted' "$folder/pdr.log"; then
  echo "mutant_miter: $top DIFFERENT in $elapsed s"
  exit 1
fi
echo "mutant_miter: $top NO ANSWER in $elapsed s, see $folder/pdr.log"
exit 2
