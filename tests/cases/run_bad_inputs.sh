#!/usr/bin/env bash
# Each of the project's own checks must fail on a bad input
set -uo pipefail
cd "$(dirname "$0")/../.."
scratch=build/selftest
mkdir -p "$scratch"
failures=0

expect_failure() {
  local name=$1 pattern=$2
  shift 2
  if "$@" > "$scratch/$name.log" 2>&1; then
    echo "FAIL $name: the check passed on a bad input"
    failures=$((failures + 1))
  elif grep -q "$pattern" "$scratch/$name.log"; then
    echo "PASS $name: failed as expected ($(grep -m1 "$pattern" "$scratch/$name.log"))"
  else
    echo "FAIL $name: failed without '$pattern' (log in $scratch/$name.log)"
    failures=$((failures + 1))
  fi
}

# Floorplan check: a header pin moved to the key edge
platform=$FLOW_HOME/platforms/asap7
lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef"
lefs="$lefs $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
python3 tests/cases/move_pin.py build/kb_tile/place.def "$scratch/pin_east.def" hdr_valid > /dev/null
expect_failure floorplan_pin_side "FAIL pin_sides" \
  env BLOCK=kb_tile DEF="$scratch/pin_east.def" LEFS="$lefs" \
  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# Slack gate: negative setup slack and an open endpoint that the pending list does not name
expect_failure slack_negative "FAIL kb_tile.place.setup" \
  python3 scripts/check_slack.py --root tests/cases/slack_negative kb_tile

echo "$failures of 2 bad-input checks misbehaved"
[ "$failures" -eq 0 ]
