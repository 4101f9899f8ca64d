#!/usr/bin/env bash
# ==============================================================================
# views.sh
# Hand-off views of the routed block, with their checks
# ==============================================================================
# Usage: scripts/views.sh          VIEWS_LAYOUT (flow variant, default r08),
#                                  VIEWS_FLOW (flow work folder, default build/flow)
# Output goes to build/views; with VIEWS_COMMIT=1 the checked LEF and Liberty
# are also copied to views/.
# The last line is VIEWS PASS or VIEWS FAIL.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
layout=${VIEWS_LAYOUT:-r08}
results=${VIEWS_FLOW:-build/flow}/results/asap7/gyula_scu/$layout
out=build/views
committed=views
start=$SECONDS

fail() {
  echo "$*"
  echo "VIEWS FAIL"
  exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
for file in 6_final.odb 6_final.gds 6_final.spef; do
  [ -s "$results/$file" ] || fail "missing $results/$file"
done
for tool in openroad python3; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
[ -d "$FLOW_HOME/platforms/asap7" ] || fail "no ASAP7 platform under $FLOW_HOME"
vts=$(sed -n 's/^export ASAP7_USE_VT *= *//p' flow/config.mk)
[ -n "$vts" ] || fail "no ASAP7_USE_VT in flow/config.mk"

rm -rf "$out"
mkdir -p "$out/logs"
echo "layout $layout ($results), flavors $vts"

# ------------------------------------------------------------------------------
# Checks of the checks
# ------------------------------------------------------------------------------
python3 scripts/check_views.py --self-test > "$out/logs/self_test.log" 2>&1 \
  || { cat "$out/logs/self_test.log"; fail "check_views.py self-test missed"; }
tail -n 1 "$out/logs/self_test.log"

# The read-back session must pass a good abstract and fail one without a pin.
for case in good pin_missing; do
  mkdir -p "$out/self_test/$case"
  cp "tests/cases/views_$case.lef" "$out/self_test/$case/gyula_scu.lef"
  cp tests/cases/views_good.lib "$out/self_test/$case/gyula_scu_ss.lib"
  sed 's/^library (gyula_scu_ss)/library (gyula_scu_ff)/' tests/cases/views_good.lib \
    > "$out/self_test/$case/gyula_scu_ff.lib"
  VIEWS_STEP=readback VIEWS_RESULTS=tests/cases VIEWS_OUT="$out/self_test/$case" VIEWS_VTS=none \
  VIEWS_SDC=none openroad -no_init -no_splash -threads 1 -exit scripts/views.tcl \
    > "$out/logs/self_test_readback_$case.log" 2>&1
  status=$?
  if [ "$case" = good ]; then
    [ $status -eq 0 ] || fail "read-back self-test: the good case failed (exit $status)"
  else
    grep -q "VIEWS FAIL: gyula_scu_ss.lib reads back with 17 pins, the abstract has 16" \
      "$out/logs/self_test_readback_$case.log" \
      || fail "read-back self-test: the $case case did not fail on its missing pin (exit $status)"
  fi
done
echo "read-back self-test: good case read back, pin_missing case refused"

# ------------------------------------------------------------------------------
# OpenROAD sessions
# ------------------------------------------------------------------------------
# One corner a session: with both loaded, the fast model would take the slow
# clock-to-output. The two corner sessions run side by side, one thread each.
session() {
  local step=$1
  local began=$SECONDS
  VIEWS_STEP=$step VIEWS_RESULTS=$results VIEWS_OUT=$out VIEWS_VTS="$vts" \
  VIEWS_SDC=constraints/func.sdc \
    /usr/bin/time -f "peak %M kB" openroad -no_init -no_splash -threads 1 -exit scripts/views.tcl \
    > "$out/logs/$step.log" 2>&1
  local status=$?
  echo "session $step: exit $status, $((SECONDS - began)) s, $(tail -n 1 "$out/logs/$step.log")"
  return $status
}

session layout || fail "layout session failed, see $out/logs/layout.log"
session ss &
slow=$!
session ff &
fast=$!
wait $slow
slow_status=$?
wait $fast
fast_status=$?
[ $slow_status -eq 0 ] || fail "ss session failed, see $out/logs/ss.log"
[ $fast_status -eq 0 ] || fail "ff session failed, see $out/logs/ff.log"
session readback || fail "the views do not read back, see $out/logs/readback.log"

# ------------------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------------------
cp "$results/6_final.gds" "$out/gyula_scu.gds" || fail "GDS copy failed"
cmp -s "$results/6_final.gds" "$out/gyula_scu.gds" || fail "GDS copy differs"

# ASAP7 has one set of extraction rules, so both corners read one SPEF.
cp "$results/6_final.spef" "$out/gyula_scu_ss.spef" || fail "SPEF copy failed"
ln -f "$out/gyula_scu_ss.spef" "$out/gyula_scu_ff.spef" || fail "SPEF link failed"

for mode in func shift; do
  cp "constraints/$mode.sdc" "$out/gyula_scu_$mode.sdc" || fail "missing constraints/$mode.sdc"
done

if cmp -s "$out/gyula_scu.v" "$results/6_final.v"; then
  echo "gyula_scu.v equals the flow's 6_final.v"
else
  echo "note: gyula_scu.v differs from the flow's 6_final.v"
fi

# ------------------------------------------------------------------------------
# View checks
# ------------------------------------------------------------------------------
failed=""
check() {
  local name=$1
  shift
  python3 scripts/check_views.py "$@" > "$out/logs/check_$name.log" 2>&1
  local status=$?
  sed "s/^/  /" "$out/logs/check_$name.log"
  [ $status -eq 0 ] || failed="$failed $name"
}
check lef lef "$out/gyula_scu.lef" "$out/gyula_scu.v"
check ss lib "$out/gyula_scu_ss.lib" "$out/gyula_scu.v" ss
check ff lib "$out/gyula_scu_ff.lib" "$out/gyula_scu.v" ff
[ -z "$failed" ] || fail "view checks failed:$failed"

# ------------------------------------------------------------------------------
# Committed copies
# ------------------------------------------------------------------------------
# Only on request, so that sign-off's rebuilt check compares the committed
# views with ones built afresh.
if [ "${VIEWS_COMMIT:-0}" = 1 ]; then
  mkdir -p "$committed"
  for view in gyula_scu.lef gyula_scu_ss.lib gyula_scu_ff.lib; do
    cp "$out/$view" "$committed/$view" || fail "copy of $view to $committed failed"
  done
fi

ls -l "$out" | sed 1d
echo "run time: $((SECONDS - start)) s"
echo "VIEWS PASS"
