#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh
# Scan shift simulation through every chain
# ==============================================================================
# Usage: scripts/scan_shift.sh                    final routed database, or ODB=<odb>
#        scripts/scan_shift.sh --break-chain 3    same, with one SI pin moved (must fail)
#        scripts/scan_shift.sh --self-test        small cases in tests/cases
# Output goes to build/scan, or SCAN_OUT. The last line is SCAN SHIFT PASS or FAIL.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${SCAN_OUT:-$root/build/scan}
threads=3
start=$SECONDS

fail() {
  echo "$*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

# ------------------------------------------------------------------------------
# Options
# ------------------------------------------------------------------------------
self_test=0
break_chain=""
while [ $# -gt 0 ]; do
  case $1 in
    --self-test)
      self_test=1
      ;;
    --break-chain)
      break_chain=${2:-}
      shift
      ;;
    *)
      fail "unknown option $1"
      ;;
  esac
  shift
done

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------
# Each case runs the whole script and must end as expected. The broken case
# carries three faults (see its header), and only those chains may fail.
if [ $self_test -eq 1 ]; then
  misses=0
  expect() {
    local name=$1 verdict=$2 failing=$3
    shift 3
    local log="$out/self-test/$name.log"
    mkdir -p "$out/self-test"
    env SCAN_OUT="$out/self-test/$name" "$@" > "$log" 2>&1
    sed "s/^/  $name: /" "$log"
    local failed
    failed=$(sed -n 's/^chain \([0-9]*\)\b.*: FAIL.*/\1/p' "$log" | tr '\n' ' ' | sed 's/ $//')
    if tail -n 1 "$log" | grep -qx "SCAN SHIFT $verdict" && [ "$failed" = "$failing" ]; then
      echo "self-test $name: SCAN SHIFT $verdict as expected${failing:+, failing chains $failing}"
    else
      echo "self-test $name: MISS, expected SCAN SHIFT $verdict${failing:+ on chains $failing}, got '$(tail -n 1 "$log")'${failed:+ on chains $failed}"
      misses=$((misses + 1))
    fi
  }
  expect good     PASS ""       env SCAN_NETLIST="$root/tests/cases/scan_small.v" "$0"
  # Lengths and inversions of scan_small.v, counted by hand
  good_chains="3/1 2/0 1/1 4/0 2/1 3/1 2/0 1/0 2/0 3/1 2/0 1/1 2/0 3/1 2/0 3/1"
  traced=$(sed -n 's/^chain [0-9]* length \([0-9]*\) inverted \([01]\):.*/\1\/\2/p' "$out/self-test/good.log" | xargs)
  if [ "$traced" = "$good_chains" ]; then
    echo "self-test good: lengths and inversions as counted by hand"
  else
    echo "self-test good: MISS, traced '$traced', counted '$good_chains'"
    misses=$((misses + 1))
  fi
  expect broken   FAIL "6 9 12" env SCAN_NETLIST="$root/tests/cases/scan_small_broken.v" "$0"
  expect bypass   FAIL "3"      env SCAN_NETLIST="$root/tests/cases/scan_small.v" "$0" --break-chain 3
  expect missing  FAIL ""       env ODB="$out/self-test/no_such.odb" "$0"
  if [ $misses -eq 0 ]; then
    echo "SCAN SHIFT SELF-TEST PASS"
    exit 0
  fi
  echo "SCAN SHIFT SELF-TEST FAIL"
  exit 1
fi

# ------------------------------------------------------------------------------
# Tools and input
# ------------------------------------------------------------------------------
for tool in openroad iverilog vvp tclsh zcat grep timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

mkdir -p "$out" || fail "cannot create $out"
rm -f "$out"/{trace.txt,chains.svh,dut.svh,masters.txt,netlist.v,cells.sv,simulation.vvp,simulation.log}

if [ -n "${SCAN_NETLIST:-}" ]; then
  input=(SCAN_NETLIST="$SCAN_NETLIST")
  echo "input: netlist $SCAN_NETLIST"
else
  odb=${ODB:-build/flow/results/asap7/gyula_scu/base/6_final.odb}
  case $odb in /*) ;; *) odb=$root/$odb ;; esac
  [ -f "$odb" ] || fail "no database $odb"
  input=(SCAN_ODB="$odb")
  echo "input: database $odb"
fi

# ------------------------------------------------------------------------------
# Trace and netlist
# ------------------------------------------------------------------------------
env "${input[@]}" SCAN_OUT="$out" SCAN_BREAK_CHAIN="$break_chain" \
  timeout 900 openroad -no_init -threads $threads -exit "$root/scripts/scan_netlist.tcl" \
  > "$out/netlist.log" 2>&1
status=$?
grep -E '^(scan_netlist|SCAN TRACE)' "$out/netlist.log"
[ $status -eq 0 ] || fail "openroad ended with status $status, see $out/netlist.log"
for file in trace.txt chains.svh dut.svh masters.txt netlist.v; do
  [ -s "$out/$file" ] || fail "openroad wrote no $file"
done
[ "$(wc -l < "$out/trace.txt")" -eq 16 ] || fail "trace.txt does not hold 16 chains"

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
timeout 300 tclsh "$root/scripts/scan_cells.tcl" "$out/masters.txt" "$out/cells.sv" > "$out/cells.log" 2>&1
status=$?
cat "$out/cells.log"
[ $status -eq 0 ] || fail "cell models failed with status $status"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
# Icarus is used because Verilator takes longer to build the flat netlist
# than Icarus takes to compile and run it. Every flop starts at X, so a
# chain that does not flush fails.
compile_start=$SECONDS
rm -f "$out/simulation.vvp"
timeout 600 iverilog -g2012 -s scan_shift_tb -I"$out" -o "$out/simulation.vvp" \
  "$out/cells.sv" "$root/tb/models/fakeram_256x128.sv" "$root/tb/models/fakeram7_64x256.sv" \
  "$out/netlist.v" "$root/tests/scan/scan_shift_tb.sv" \
  > "$out/compile.log" 2>&1
status=$?
[ $status -eq 0 ] || { tail -n 30 "$out/compile.log"; fail "iverilog ended with status $status, see $out/compile.log"; }
echo "compile: $((SECONDS - compile_start)) s"

simulation_start=$SECONDS
timeout 900 vvp -n "$out/simulation.vvp" > "$out/simulation.log" 2>&1
status=$?
[ $status -eq 0 ] || { tail -n 30 "$out/simulation.log"; fail "simulation ended with status $status"; }
grep -qx "SIMULATION DONE" "$out/simulation.log" || fail "simulation did not finish"
echo "simulation: $((SECONDS - simulation_start)) s"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
passed=0
for chain in $(seq 0 15); do
  traced=$(grep -E "^chain $chain[ :]" "$out/trace.txt")
  if echo "$traced" | grep -q FAIL; then
    line=$traced
  else
    line=$(grep -E "^chain $chain length " "$out/simulation.log")
    [ -n "$line" ] || line="$traced: FAIL, no result from the simulation"
  fi
  echo "$line"
  echo "$line" | grep -q ': pass' && passed=$((passed + 1))
done
echo "run time: $((SECONDS - start)) s"

[ $passed -eq 16 ] || fail "$passed of 16 chains pass"
echo "SCAN SHIFT PASS"
