#!/usr/bin/env bash
# Each of the project's own checks must fail on a bad input
set -uo pipefail
cd "$(dirname "$0")/../.."
scratch=build/selftest
mkdir -p "$scratch"
failures=0
checks=0

expect_failure() {
  local name=$1 pattern=$2
  shift 2
  checks=$((checks + 1))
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
expect_failure slack_negative "FAIL kb_tile.place.SS.setup" \
  python3 scripts/check_slack.py --root tests/cases/slack_negative kb_tile

# Slack gate: a routed summary with a hold miss at the fast corner alone, and
# one that lacks the fast corner's lines
expect_failure slack_hold_fast "FAIL kb_tile.route.FF.hold" \
  python3 scripts/check_slack.py --root tests/cases/slack_hold_fast kb_tile
expect_failure slack_no_corner "is not readable (no line 'hold WNS / TNS FF (ps)')" \
  python3 scripts/check_slack.py --root tests/cases/slack_no_corner kb_tile

# Four-state run: a copy of the RTL with a patch applied, each must fail
rtl_copy() {
  local name=$1 patch=$2
  rm -rf "$scratch/$name"
  mkdir -p "$scratch/$name"
  cp -r rtl "$scratch/$name/" && patch --quiet -p1 -d "$scratch/$name" < "$patch"
}
fourstate_rtl() {
  python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
    designs/kb_top.json "$scratch/$1"
}
for case in no_tile_reset key_data_unmasked; do
  name=fourstate_$case
  if rtl_copy "$name" "tests/cases/$name.patch"; then
    expect_failure "$name" "FOURSTATE FAIL" \
      make --no-print-directory fourstate FOURSTATE_RTL="$(fourstate_rtl "$name")" FOURSTATE_DIR="$scratch/$name/sim"
  else
    echo "FAIL $name: the patch no longer applies to rtl/"
    failures=$((failures + 1))
  fi
done

# Scan shift: a tile chain cut, and two of the top's own chains crossed
python3 tests/cases/scan_fault.py build/kb_tile/place.v build/kb_tile/scan_chains.txt \
  "$scratch/scan_cut_tile.v" cut 5 > "$scratch/scan_cut_tile.txt"
expect_failure scan_shift_cut "SCAN SHIFT FAIL" \
  make --no-print-directory tile-scan-shift kb_tile_SHIFT_NETLIST="$scratch/scan_cut_tile.v" SHIFT_DIR="$scratch/scan_cut"
python3 tests/cases/scan_fault.py build/kb_top/place.v build/kb_top/scan_chains.txt \
  "$scratch/scan_swap_top.v" swap 210 230 > "$scratch/scan_swap_top.txt"
expect_failure scan_shift_swap "SCAN SHIFT FAIL" \
  make --no-print-directory top-scan-shift kb_top_SHIFT_NETLIST="$scratch/scan_swap_top.v" SHIFT_DIR="$scratch/scan_swap"

# Flat timing: a top whose clock tree is not built, and session results with
# a hold miss and a key output miss that the pending list does not name
expect_failure flat_timing_no_tree "clock tree is not built" \
  make --no-print-directory flat-timing FLAT="$scratch/flat_no_tree" FLAT_CORNERS=FF FLAT_MODES=func \
    FLAT_TOP_NETLIST=build/kb_top/place.v FLAT_TOP_SPEF=
rm -rf "$scratch/flat_negative"
cp -r tests/cases/flat_negative "$scratch/flat_negative"
expect_failure flat_timing_hold "FAIL kb_top.flat.func.FF.hold" \
  env FLAT_STEP=report FLAT_DIR="$scratch/flat_negative" FLAT_MODES="func shift" FLAT_CORNERS="SS FF" \
    FLAT_PENDING=tests/cases/flat_negative/pending tclsh scripts/flat_timing.tcl
expect_failure flat_timing_ports "FAIL kb_top.flat.func.SS.ports.setup" \
  env FLAT_STEP=report FLAT_DIR="$scratch/flat_negative" FLAT_MODES="func shift" FLAT_CORNERS="SS FF" \
    FLAT_PENDING=tests/cases/flat_negative/pending tclsh scripts/flat_timing.tcl

# Flat timing: a session whose port budgets name no reference register
grep -v "^reference" tests/cases/flat_negative/shift_FF.tsv > "$scratch/flat_negative/shift_FF.tsv"
expect_failure flat_timing_reference "shift FF: unreadable results" \
  env FLAT_STEP=report FLAT_DIR="$scratch/flat_negative" FLAT_MODES="func shift" FLAT_CORNERS="SS FF" \
    FLAT_PENDING=tests/cases/flat_negative/pending tclsh scripts/flat_timing.tcl
cp tests/cases/flat_negative/shift_FF.tsv "$scratch/flat_negative/shift_FF.tsv"

# Flat timing: a session that read a tile SPEF written for another netlist
cp tests/cases/flat_negative/shift_SS.log "$scratch/flat_negative/shift_SS.log"
echo "Warning 1648: build/kb_tile/final.spef line 84408, instance hold6740:A not found." \
  >> "$scratch/flat_negative/shift_SS.log"
expect_failure flat_timing_spef "shift SS: the parasitics do not match the netlists" \
  env FLAT_STEP=report FLAT_DIR="$scratch/flat_negative" FLAT_MODES="func shift" FLAT_CORNERS="SS FF" \
    FLAT_PENDING=tests/cases/flat_negative/pending tclsh scripts/flat_timing.tcl
cp tests/cases/flat_negative/shift_SS.log "$scratch/flat_negative/shift_SS.log"
echo "[WARNING STA-1647] build/kb_tile/final.spef: net _32145_ has no pin hold7222:A." \
  >> "$scratch/flat_negative/shift_SS.log"
expect_failure flat_timing_spef_layout "shift SS: the parasitics do not match the netlists" \
  env FLAT_STEP=report FLAT_DIR="$scratch/flat_negative" FLAT_MODES="func shift" FLAT_CORNERS="SS FF" \
    FLAT_PENDING=tests/cases/flat_negative/pending tclsh scripts/flat_timing.tcl

# IR sum: stand-ins for both runs, with the top's drop over one tile large
# enough to break the limit, and no top run at all
rm -rf "$scratch/ir_top_drop"
python3 tests/cases/ir_top_drop.py "$scratch/ir_top_drop" --tile u_tile5 --rail VDD --drop-mv 16
expect_failure ir_top_drop "VDD   u_tile5 .* FAIL" \
  python3 scripts/ir_report.py --tile "$scratch/ir_top_drop/tile" --top "$scratch/ir_top_drop/top"
expect_failure ir_no_top "no_top_run/report.json is missing" \
  python3 scripts/ir_report.py --tile "$scratch/ir_top_drop/tile" --top "$scratch/no_top_run"

# IR check by the layout tool's solver: the same stand-in's top voltages,
# judged against the top's limit, a folder where the solver did not run, and
# the IR sum from a solve that was not judged
rm -rf "$scratch/ir_check_drop" "$scratch/ir_check_unsolved" "$scratch/ir_check_unjudged"
mkdir -p "$scratch/ir_check_drop" "$scratch/ir_check_unsolved" "$scratch/ir_check_unjudged"
for folder in ir_check_drop ir_check_unjudged; do
  cp "$scratch/ir_top_drop/top/ir/VDD.voltage.csv" "$scratch/ir_top_drop/top/ir/VSS.voltage.csv" "$scratch/$folder/"
done
for folder in ir_check_drop ir_check_unsolved ir_check_unjudged; do
  echo '{"volts": 0.63, "power_mw": 212.5, "tile_mw": 12.84, "feed_um": 1.6}' > "$scratch/$folder/inputs.json"
done
expect_failure ir_check_drop "VDD   u_tile5 .* FAIL" \
  python3 scripts/ir_check.py judge --dir "$scratch/ir_check_drop" --limits signoff/kb_top.limits.toml \
    --loads "$scratch/ir_top_drop/top"
expect_failure ir_check_unsolved "the solver did not run" \
  python3 scripts/ir_check.py judge --dir "$scratch/ir_check_unsolved" --limits signoff/kb_top.limits.toml \
    --loads "$scratch/ir_top_drop/top"
expect_failure ir_sum_unsolved "summary.json is missing" \
  python3 scripts/ir_report.py --tile "$scratch/ir_top_drop/tile" --top "$scratch/ir_top_drop/top" \
    --top-solved "$scratch/ir_check_unjudged"

# Workload judge: a run whose latency is over the bound, and one that lost a figure
printf '%s\n' "FIGURE key_rate_pct 100" "FIGURE latency_cycles 10" "FIGURE window_start_ns 13673" \
  "FIGURE window_end_ns 14478" "BENCH PASS" > "$scratch/workload_latency_run.log"
expect_failure workload_latency "latency_cycles 10 is over 9" \
  python3 tests/workload/check_figures.py "$scratch/workload_latency_run.log" signoff/kb_top.limits.toml \
    "$scratch/workload_latency.txt"
grep -v "key_rate_pct" "$scratch/workload_latency_run.log" | sed 's/latency_cycles 10/latency_cycles 8/' \
  > "$scratch/workload_missing_run.log"
expect_failure workload_missing "FIGURE key_rate_pct missing" \
  python3 tests/workload/check_figures.py "$scratch/workload_missing_run.log" signoff/kb_top.limits.toml \
    "$scratch/workload_missing.txt"

echo "$failures of $checks bad-input checks misbehaved"
[ "$failures" -eq 0 ]
