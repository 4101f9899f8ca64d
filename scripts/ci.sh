#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Landing checks: function, flow to global placement, own scripts
# ============================================================================
# Each step is one test; the last line counts them. A step that cannot run fails.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/ci
export NUM_CORES=${NUM_CORES:-8}

# CI's own flow work folder, emptied so that every run builds from synthesis
work=$root/$out/flow
rm -rf "$out"
mkdir -p "$out"
echo "CI with NUM_CORES=$NUM_CORES for the flow and for each signoff run, flow in $out/flow"

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/      /'
  fi
}

# Expect a command to fail and print a given line
expect_fail() {
  local says=$1
  shift
  local output
  if output=$("$@" 2>&1); then
    echo "$output"
    echo "command passed where a failure was expected: $*"
    return 1
  fi
  echo "$output"
  grep -q -- "$says" <<< "$output"
}

signoff_verdict() {
  local log=$1
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

# Both signoff runs read CI's own flow folder, never build/flow.
signoff_vars=(-D flow="$out/flow" -D layout=base -j "$NUM_CORES")

function_checks() {
  signoff run signoff/gyula_scu.toml --only lock,design,bench,coverage,mutants "${signoff_vars[@]}" \
    --out "$out/signoff-function" > "$out/signoff-function.out" 2>&1
  cat "$out/signoff-function.out"
  signoff_verdict "$out/signoff-function.out"
}

placed=$work/results/asap7/gyula_scu/base/3_3_place_gp.odb
legalized=$root/$out/3_3_place_gp_legalized.odb
stage_logs=$work/logs/asap7/gyula_scu/base

early_checks() {
  signoff run signoff/gyula_scu.toml --early "$placed" "${signoff_vars[@]}" \
    --out "$out/signoff-early" > "$out/signoff-early.out" 2>&1
  cat "$out/signoff-early.out"
  signoff_verdict "$out/signoff-early.out"
}

# Global placement leaves cells overlapping the notch and the SRAM keep-outs
# until legalization, which CI's flow does not reach (resizing alone took 29
# minutes in run 08). The floorplan check therefore reads a copy that is only
# legalized, without resizing; the other placed checks read the flow's own
# database.
floorplan_checks() {
  [ -f "$placed" ] || { echo "no placed database $placed"; return 1; }
  cat > "$out/legalize.tcl" <<TCL
read_db $placed
detailed_placement
check_placement
write_db $legalized
TCL
  openroad -no_init -threads "$NUM_CORES" -exit "$out/legalize.tcl" || return 1
  CHECK_ODB=$legalized CHECK_CONFIG=flow/config.mk \
    openroad -no_init -exit scripts/check_floorplan.tcl
}

# The same logs with one elapsed-time line removed must fail
stage_minutes_bad_input() {
  local bad="$out/stage-logs-bad"
  rm -rf "$bad"
  cp -r "$stage_logs" "$bad"
  sed -i '/Elapsed time:/d' "$bad/3_3_place_gp.log"
  expect_fail "3_3_place_gp.log has no elapsed-time line" scripts/stage_minutes.py "$bad"
}

# ----------------------------------------------------------------------------
# Function, own scripts and flow side by side
# ----------------------------------------------------------------------------
# Each background group reports through its summary file, counted below.
(
  step model-selftest env BUILD_DIR="$root/$out/model" tests/model/run.sh
  step signoff-function function_checks
) > "$out/function.summary" &
function_pid=$!

(
  step scan-shift-self-test env SCAN_OUT="$root/$out/scan" scripts/scan_shift.sh --self-test
  step reset4 env RESET4_OUT="$root/$out/reset4" scripts/reset4.sh
  step reset4-fails-without-reset expect_fail "RESET4 FAIL" \
    env RESET4_OUT="$root/$out/reset4-bad" scripts/reset4.sh +skip_reset
  step gating-comparison env GATING_OUT="$root/$out/gating" GATING_JOBS=3 tests/gating/run.sh
  step gating-fails-without-base expect_fail "GATING FAIL: cannot read" \
    env GATING_OUT="$root/$out/gating-bad" GATING_BASE=0000000 tests/gating/run.sh
) > "$out/scripts.summary" &
scripts_pid=$!

step flow-global-place make -C flow global_place NUM_CORES="$NUM_CORES" WORK="$work"
step stage-minutes scripts/stage_minutes.py "$stage_logs"
cat "$out/stage-minutes.log"
step stage-minutes-fails-without-elapsed-line stage_minutes_bad_input

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------
(
  step signoff-early early_checks
) > "$out/early.summary" &
early_pid=$!

step floorplan-targets floorplan_checks
step fanout env ODB="$placed" openroad -no_init -exit scripts/check_fanout.tcl
step fanout-fails-on-bad-limit expect_fail "FANOUT FAIL" env ODB="$placed" FANOUT_LIMIT=1 openroad -no_init -exit scripts/check_fanout.tcl
step vt-mix env ODB="$placed" openroad -no_init -exit scripts/check_vt_mix.tcl
step vt-mix-fails-on-bad-limit expect_fail "VTMIX FAIL" env ODB="$placed" SLVT_LIMIT_PCT=-1 openroad -no_init -exit scripts/check_vt_mix.tcl

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------
# A group that stops early leaves steps without a line, and each counts as failed.
wait $function_pid $scripts_pid $early_pid
for group in function:2 scripts:5 early:1; do
  summary=$out/${group%:*}.summary
  cat "$summary"
  group_passed=$(grep -c '^PASS' "$summary")
  group_failed=$(grep -c '^FAIL' "$summary")
  missing=$((${group#*:} - group_passed - group_failed))
  if [ "$missing" -gt 0 ]; then
    echo "FAIL  $missing steps of the ${group%:*} group gave no result"
    group_failed=$((group_failed + missing))
  fi
  passed=$((passed + group_passed))
  failed=$((failed + group_failed))
done

echo
echo "wall time $((SECONDS / 60)) min $((SECONDS % 60)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
