#!/usr/bin/env bash
# ============================================================================
# run.sh
# Gated RTL against release 1.0, cycle by cycle
# ============================================================================
# Usage: tests/gating/run.sh [seeds]; exits non-zero unless every run passes.
# GATING_RTL names another RTL folder, GATING_BASE the release 1.0 commit and
# GATING_TESTS the bench tests, GATING_BASE_PATCH the patch on the base.
# GATING_JOBS sets the threads (3).
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${GATING_RTL:-$root/rtl}
base=${GATING_BASE:-7713d3a}
out=${GATING_OUT:-$root/build/gating}
seeds=${1:-1}
jobs=${GATING_JOBS:-3}

fail() { echo "GATING FAIL: $*"; exit 1; }

command -v verilator >/dev/null || fail "verilator not found"
[ -d "$rtl" ] || fail "no RTL folder $rtl"
rm -rf "$out"
mkdir -p "$out/base" "$out/gated"

# Release 1.0 with the reset repairs of the configuration's commit logic
# (tests/cases/gating_base_reset_repair.patch), so that only the gating
# differs, then every module and the package renamed. Without the repairs the
# ring reset in the commit handshake of reset_min leaves idx_ready apart.
git -C "$root" archive "$base" rtl | tar -x -C "$out/base" || fail "cannot read $base"
command -v patch >/dev/null || fail "patch not found"
patch -s -d "$out/base" -p1 < "${GATING_BASE_PATCH:-$root/tests/cases/gating_base_reset_repair.patch}" \
  || fail "reset repair patch does not apply to $base"
names=$(grep -hoE '^\s*(module|package)\s+\w+' "$out"/base/rtl/*.sv | awk '{print $2}' | sort -u)
[ -n "$names" ] || fail "no modules in $base"
pattern=$(echo $names | tr ' ' '|')
for file in "$out"/base/rtl/*.sv; do
  sed -E -i "s/\b($pattern)\b/base_\1/g" "$file"
done

# Gated design with its top renamed
cp "$rtl"/*.sv "$out/gated/"
sed -E -i 's/^module gyula_scu\b/module gated_gyula_scu/' "$out/gated/gyula_scu.sv"
grep -q '^module gated_gyula_scu' "$out/gated/gyula_scu.sv" || fail "top not renamed"

files=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))")
gated_files=""
base_files="$out/base/rtl/scu_pkg.sv"
for file in $files; do
  gated_files="$gated_files $out/gated/$(basename "$file")"
done
for file in "$out"/base/rtl/*.sv; do
  [ "$(basename "$file")" = scu_pkg.sv ] || base_files="$base_files $file"
done

# Build
# Registers without a reset start at zero in both designs, so that they
# agree before their first load. The testbench's tests compile to one very
# large C++ function, which takes about 20 minutes to optimize, so the model
# is built at -O0 and runs a few times slower instead.
cd "$root"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial 0 --x-assign 0 --output-split 20000 --output-split-cfuncs 500 --cc --main --exe --build -j "$jobs" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  --Mdir "$out/obj" --top-module gyula_scu_tb -o bench -Itb -Itb/models -Imodel \
  tests/reset4/icg_model.sv $base_files $gated_files \
  tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv model/scu_model_pkg.sv \
  tests/gating/gating_compare.sv tb/gyula_scu_tb.sv > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; fail "build"; }

# Every bench test at each seed, three at a time
tests=${GATING_TESTS:-"workload topology cull polygon clip stalls spacing config credit_hold reset_mid reset_min ring"}
for seed in $(seq 1 "$seeds"); do
  for test in $tests; do
    echo "$test $seed"
  done
done > "$out/runs.txt"

run_one() {
  log="$1/run.$2.$3.log"
  timeout 1800 "$1/obj/bench" +verilator+seed+"$3" +test="$2" +seed="$3" +period_ns=0.909 > "$log" 2>&1 || true
  if grep -qx "BENCH PASS" "$log" && grep -qx "GATING PASS" "$log"; then
    echo "pass $2 seed $3"
  else
    echo "FAIL $2 seed $3: $(grep -m1 -E 'BENCH FAIL|GATING MISMATCH|GATING FAIL' "$log" || echo 'no verdict')"
  fi
}
export -f run_one

xargs -P "$jobs" -L 1 bash -c 'run_one "$0" "$@"' "$out" < "$out/runs.txt" | tee "$out/summary.txt"

total=$(wc -l < "$out/runs.txt")
passed=$(grep -c '^pass' "$out/summary.txt" || true)
echo "GATING $passed of $total runs passed"
[ "$passed" -eq "$total" ] || fail "$((total - passed)) runs"
echo "GATING PASS"
