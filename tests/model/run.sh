#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build and run the reference model self-test
# ============================================================================
set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$repo/build/model_selftest}
mkdir -p "$build"

# build
if ! verilator --binary --timing -j 4 \
       --top-module scu_model_selftest \
       -Mdir "$build/obj" \
       "$repo/rtl/scu_pkg.sv" \
       "$repo/model/scu_model_pkg.sv" \
       "$repo/tests/model/scu_model_selftest.sv" > "$build/build.log" 2>&1; then
  cat "$build/build.log"
  echo "build failed"
  echo "0 passed, 1 failed"
  exit 1
fi

# run
"$build/obj/Vscu_model_selftest" +verilator+quiet > "$build/selftest.log" 2>&1
status=$?
grep -v -E '^(- |[0-9]+ passed, [0-9]+ failed$)' "$build/selftest.log"

# A missing summary counts as a failure.
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/selftest.log" | tail -n 1)
if [[ $status -ne 0 || -z "$summary" ]]; then
  echo "simulation ended without a summary (exit $status)"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$summary"
[[ "$summary" =~ \ 0\ failed$ ]]
