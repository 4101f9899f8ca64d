#!/usr/bin/env bash
# ============================================================================
# reset4.sh
# Four-state reset simulation in Icarus
# ============================================================================
# Usage: scripts/reset4.sh [extra plusargs]; exits non-zero unless RESET4 PASS.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${RESET4_OUT:-$root/build/reset4}
mkdir -p "$out"

command -v iverilog >/dev/null || { echo "RESET4 FAIL: iverilog not found"; exit 2; }
command -v vvp >/dev/null || { echo "RESET4 FAIL: vvp not found"; exit 2; }

# RTL through Yosys to plain Verilog, since Icarus lacks some SystemVerilog forms
command -v yosys >/dev/null || { echo "RESET4 FAIL: yosys not found"; exit 2; }
files=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))")
models="$root/tb/models/fakeram_256x128.sv $root/tb/models/fakeram7_64x256.sv $root/tests/reset4/icg_model.sv"
cd "$root"
cat > "$out/convert.ys" <<YOSYS
read_verilog -sv -lib $models
read_slang --top gyula_scu $files
hierarchy -top gyula_scu
chformal -remove
proc
opt_clean
write_verilog -noattr -selected $out/gyula_scu_rtl.v
YOSYS
yosys -q -s "$out/convert.ys" > "$out/convert.log" 2>&1 || { cat "$out/convert.log"; echo "RESET4 FAIL: conversion"; exit 1; }

iverilog -g2012 -o "$out/reset4.vvp" -s reset4_tb "$out/gyula_scu_rtl.v" $models tests/reset4/reset4_tb.sv \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "RESET4 FAIL: compile"; exit 1; }
vvp -n "$out/reset4.vvp" "$@" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
grep -qx "RESET4 PASS" "$out/run.log" && ! grep -q "RESET4 FAIL" "$out/run.log" || { echo "RESET4 FAIL"; exit 1; }
