#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Landing checks: function, flow to placement, own scripts
# ============================================================================
# Each step is one test; the last line counts them. A step that cannot run fails.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/ci
mkdir -p "$out"
export NUM_CORES=${NUM_CORES:-8}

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
  if "$@" > "$out/expect.tmp" 2>&1; then
    echo "command passed where a failure was expected: $*"
    return 1
  fi
  grep -q -- "$says" "$out/expect.tmp"
}

signoff_verdict() {
  local log=$1
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

function_checks() {
  signoff run signoff/gyula_scu.toml --only lock,design,bench,mutants --out build/ci/signoff-function \
    > "$out/signoff-function.out" 2>&1
  cat "$out/signoff-function.out"
  signoff_verdict "$out/signoff-function.out"
}

early_checks() {
  signoff run signoff/gyula_scu.toml --early build/flow/results/asap7/gyula_scu/base/3_place.odb \
    --out build/ci/signoff-early > "$out/signoff-early.out" 2>&1
  cat "$out/signoff-early.out"
  signoff_verdict "$out/signoff-early.out"
}

placed=build/flow/results/asap7/gyula_scu/base/3_place.odb

# ----------------------------------------------------------------------------
# Function and flow side by side
# ----------------------------------------------------------------------------
# The background group reports through its summary file, which is counted below.
(
  step model-selftest env BUILD_DIR="$root/build/ci/model" tests/model/run.sh
  step signoff-function function_checks
) > "$out/function.summary" &
function_pid=$!
step flow-place make -C flow place NUM_CORES="$NUM_CORES" WORK="$root/build/flow"
wait $function_pid
cat "$out/function.summary"
passed=$((passed + $(grep -c '^PASS' "$out/function.summary")))
failed=$((failed + $(grep -c '^FAIL' "$out/function.summary")))

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------
step signoff-early early_checks
step floorplan-targets make -C flow check NUM_CORES="$NUM_CORES" WORK="$root/build/flow"
step fanout env ODB="$placed" openroad -no_init -exit scripts/check_fanout.tcl
step fanout-fails-on-bad-limit expect_fail "FANOUT FAIL" env ODB="$placed" FANOUT_LIMIT=1 openroad -no_init -exit scripts/check_fanout.tcl
step vt-mix env ODB="$placed" openroad -no_init -exit scripts/check_vt_mix.tcl
step vt-mix-fails-on-bad-limit expect_fail "VTMIX FAIL" env ODB="$placed" SLVT_LIMIT_PCT=-1 openroad -no_init -exit scripts/check_vt_mix.tcl
step scan-shift-self-test env SCAN_OUT="$root/build/ci/scan" scripts/scan_shift.sh --self-test
step reset4 scripts/reset4.sh
step reset4-fails-without-reset expect_fail "RESET4 FAIL" scripts/reset4.sh +skip_reset

echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
