#!/usr/bin/env bash
# Landing checks

set -u
cd "$(dirname "$0")/.."

# a build folder of its own may be given, to run beside other work
out=${CI_BUILD:-build}
mkdir -p "$out/ci"
out_abs=$(realpath -m "$out")
results=$out/ci/results.txt
: > "$results"

# run one named check, its output in ci/NAME.log
check() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: start $name"
  if "$@" > "$out/ci/$name.log" 2>&1; then
    echo "PASS $name $((SECONDS - start)) s" | tee -a "$results"
  else
    echo "FAIL $name $((SECONDS - start)) s" | tee -a "$results"
    tail -n 30 "$out/ci/$name.log" | sed "s/^/  $name: /"
  fi
}

# bench, design, coverage, mutants and faults at both levels, beside the partition's layout
check signoff-wbm_port signoff run signoff/wbm_port.toml --only lock,design,bench,coverage,mutants,faults -j 4 --out "$out/ci/signoff/wbm_port" &
check signoff-cedar_wbm signoff run signoff/cedar_wbm.toml --only lock,design,bench,coverage,mutants,faults -j 4 --out "$out/ci/signoff/cedar_wbm" &

# partition: synthesis, placement with its own checks, equivalence, early sign-off
(
  check synth-wbm_port make --no-print-directory BUILD="$out_abs" synth-wbm_port
  check place-wbm_port make --no-print-directory BUILD="$out_abs" place-wbm_port
  check floorplan-spare-bad-case make --no-print-directory BUILD="$out_abs" check-floorplan-spare-bad
  check spare-table-bad-case make --no-print-directory BUILD="$out_abs" spare-table-bad SPARE_BAD_DEF="$out_abs/flow/wbm_port/wbm_port_placed.def"
  check eq-wbm_port make --no-print-directory BUILD="$out_abs" eq-wbm_port EQ_NETLIST="$out_abs/flow/wbm_port/wbm_port_placed.v"
  check early-wbm_port signoff run signoff/wbm_port.toml --early "$out/flow/wbm_port/wbm_port_placed.def" --out "$out/ci/early/wbm_port"
) &

# top: synthesis and early sign-off on its netlist
(
  check synth-cedar_wbm make --no-print-directory BUILD="$out_abs" synth-cedar_wbm
  check early-cedar_wbm signoff run signoff/cedar_wbm.toml --early "$out/synth/cedar_wbm/synth.v" --out "$out/ci/early/cedar_wbm"
) &

# the floorplan rule check must fail on a bad floorplan
check floorplan-rules-bad-case make --no-print-directory BUILD="$out_abs" check-floorplan-bad &

# resets asserted next to a clock edge, and the check on the two mended faults put back
(
  check reset-window make --no-print-directory BUILD="$out_abs" reset-window
  check reset-window-bad-case make --no-print-directory BUILD="$out_abs" reset-window-bad
) &

# the density table must fail on a bad log
check density-table-bad-case make --no-print-directory BUILD="$out_abs" density-table-bad &

# budget views of a small partition, and a budget on a missing port
check budget-views make --no-print-directory BUILD="$out_abs" budget-views-check &

# the partition's quota answer on its own pins, and the proof on the RTL without its quota check
(
  check prove-quota-reject make --no-print-directory BUILD="$out_abs" prove-quota-reject
  check quota-reject-bad-case make --no-print-directory BUILD="$out_abs" prove-quota-reject-bad
) &

wait

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo "ci: $(wc -l < "$results") checks"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
