#!/usr/bin/env bash
# Landing checks: release 1.0 rebuilt exactly with its early sign-off, and
# revision 1.1's ECO at both levels with its bench, coverage, mutants,
# equivalence and the project's own checks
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

# Release 1.0's RTL and benches are locked, so its configurations run the
# lock, design and bench checks alone. Revision 1.1's patched sources get
# coverage and mutants as well. They run beside the layout flow, on their
# own cores, once the patched copy of the sources is made.
run r1_1_sources make r1_1-sources
(
  for config in kb_top_r1_1 kb_tile_r1_1; do
    signoff run signoff/$config.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_${config}_function \
      > "$results/${config}_function.log" 2>&1
    echo $? > "$results/${config}_function.status"
  done
  for config in kb_top kb_tile; do
    signoff run signoff/$config.toml --only lock,design,bench -j 6 --out build/signoff/ci_${config}_function \
      > "$results/${config}_function.log" 2>&1
    echo $? > "$results/${config}_function.status"
  done
) &
function_job=$!

# Release 1.0 at full size, which must write the released layouts exactly
run tile_flow make tile THREADS="$threads"
run top_flow make top THREADS="$threads"
run release_layouts bash -c 'md5sum build/kb_tile/final.def build/kb_top/final.def | awk "{print \$1}" | diff - <(printf "%s\n" cfe11844ad29ddbec38490a3796e1bb4 9ae9e5f3af986659aa17a55dc79eed9a)'

# Early sign-off on each placed level of release 1.0, the ECOs' start
run tile_early signoff run signoff/kb_tile.toml --early build/kb_tile/place.def
run top_early signoff run signoff/kb_top.toml --early build/kb_top/place.def

# Revision 1.1: the ECO at each level, its netlists against the patched RTL,
# and the project's own checks on its layouts. The floorplan check of the
# routed layouts reads every wire of the top, about six minutes, so it runs
# in make signoff and not here.
run r1_1_tile_eco make build/r1_1/kb_tile/final.odb build/r1_1/kb_tile/abstract/kb_tile.lef THREADS="$threads"
run r1_1_top_eco make build/r1_1/kb_top/final.odb THREADS="$threads"
run r1_1_tile_equiv make r1_1-tile-equiv THREADS="$threads"
run r1_1_top_equiv make r1_1-top-equiv THREADS="$threads"
run r1_1_flat_timing make r1_1-flat-timing THREADS="$threads"
run r1_1_slack make r1_1-slack
run r1_1_scan_shift make r1_1-scan-shift THREADS="$threads"
run r1_1_fourstate make r1_1-fourstate THREADS="$threads"
run r1_1_workload make r1_1-workload THREADS="$threads"

# Floorplan and scan targets of release 1.0's placed levels, the bumps, and
# the project's own checks on bad inputs
run tile_floorplan make tile-check-floorplan
run top_floorplan make top-check-floorplan
run bumps diff <(tail -n +3 signoff/kb_top.bumps.toml) build/kb_top/bumps.toml
run selftest make selftest

wait "$function_job"
for name in kb_top_r1_1_function kb_tile_r1_1_function kb_top_function kb_tile_function; do
  status=$(cat "$results/$name.status" 2>/dev/null || echo 1)
  record "$name" "$status"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
