#!/usr/bin/env bash
# Landing checks: bench, coverage and mutants at both levels, the flow at
# full size, flat timing, early sign-off, equivalence, the floorplan and
# scan targets, and the peak workload on the routed netlists
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-4}"
results=build/ci
mkdir -p "$results"
passed=0
failed=0

record() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    echo "CI $name: pass"
    passed=$((passed + 1))
  else
    echo "CI $name: FAIL (log in $results/$name.log)"
    tail -n 25 "$results/$name.log"
    failed=$((failed + 1))
  fi
}

run() {
  local name=$1
  shift
  echo "CI $name: $*"
  "$@" > "$results/$name.log" 2>&1
  record "$name" $?
}

# Bench, coverage and mutants run beside the layout flow, on their own cores
(
  signoff run signoff/kb_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_top_function \
    > "$results/top_function.log" 2>&1
  echo $? > "$results/top_function.status"
  signoff run signoff/kb_tile.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_tile_function \
    > "$results/tile_function.log" 2>&1
  echo $? > "$results/tile_function.status"
) &
function_job=$!

# Layout flow at full size, as far as it goes
run tile_flow make tile THREADS="$threads"
run top_flow make top THREADS="$threads"
run flat_timing make flat-timing THREADS="$threads"

# Early sign-off on each placed level
run tile_early signoff run signoff/kb_tile.toml --early build/kb_tile/place.def
run top_early signoff run signoff/kb_top.toml --early build/kb_top/place.def

# Last netlist against the RTL
run tile_equiv make tile-equiv THREADS="$threads"
run top_equiv make top-equiv THREADS="$threads"

# Floorplan and scan targets, and slack against the pending list
run tile_floorplan make tile-check-floorplan
run top_floorplan make top-check-floorplan
run slack python3 scripts/check_slack.py kb_tile kb_top
run bumps diff <(tail -n +3 signoff/kb_top.bumps.toml) build/kb_top/bumps.toml
run fourstate make fourstate
run tile_scan_shift make tile-scan-shift
run top_scan_shift make top-scan-shift
run workload make workload-netlist THREADS="$threads"
run selftest make selftest

wait "$function_job"
for name in top_function tile_function; do
  status=$(cat "$results/$name.status" 2>/dev/null || echo 1)
  record "$name" "$status"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
