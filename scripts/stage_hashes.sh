#!/usr/bin/env bash
# ============================================================================
# stage_hashes.sh
# Content hash of every flow stage's database
# ============================================================================
# Usage: scripts/stage_hashes.sh RESULTS_DIR [VARIANT...]
# RESULTS_DIR holds the variants (base, ecovt, ecoclk); each VARIANT's
# 6_1_fill.odb is hashed after the base stages, in the order given (ecovt
# alone by default). Prints the first 20 hex digits of each sha1.
#
# From global route on, the database file also changes from run to run with
# the layout unchanged (run 14), so those stages get a second hash, of the
# DEF written from the database, and global route a third, of its guides.
set -uo pipefail

results=${1:?results folder}
shift
variants=("$@")
[ ${#variants[@]} -gt 0 ] || variants=(ecovt)

stages=(1_synth 2_1_floorplan 2_4_floorplan_pdn 3_3_place_gp 3_4_place_resized
        3_5_place_dp 4_1_cts 5_1_grt 5_2_route)
layout_stages=(5_1_grt 5_2_route)

status=0
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

short_hash() {
  sha1sum "$1" | cut -c1-20
}

def_hash() {
  local odb=$1 def=$scratch/layout.def
  rm -f "$def"
  printf 'read_db %s\nwrite_def %s\n' "$odb" "$def" > "$scratch/def.tcl"
  if ! openroad -no_init -exit "$scratch/def.tcl" > "$scratch/def.log" 2>&1 || [ ! -s "$def" ]; then
    echo "no DEF"
    return 1
  fi
  short_hash "$def"
}

print_hash() {
  local label=$1 file=$2 layout=$3
  if [ ! -f "$file" ]; then
    echo "STAGE HASHES FAIL: $file is missing"
    status=1
    return
  fi
  local line
  line=$(printf '%-20s %s' "$label" "$(short_hash "$file")")
  if [ "$layout" = yes ]; then
    local def
    if ! def=$(def_hash "$file"); then
      echo "STAGE HASHES FAIL: no DEF written from $file"
      status=1
      return
    fi
    line="$line  def $def"
  fi
  echo "$line"
}

echo "Stage hashes (sha1, first 20 hex digits) in $results"
for stage in "${stages[@]}"; do
  layout=no
  [[ " ${layout_stages[*]} " == *" $stage "* ]] && layout=yes
  print_hash "$stage" "$results/base/$stage.odb" $layout
done
if [ -f "$results/base/route.guide" ]; then
  printf '%-20s %s\n' "5_1_grt guides" "$(short_hash "$results/base/route.guide")"
else
  echo "STAGE HASHES FAIL: $results/base/route.guide is missing"
  status=1
fi
for variant in "${variants[@]}"; do
  print_hash "$variant 6_1_fill" "$results/$variant/6_1_fill.odb" yes
done

if [ $status -ne 0 ]; then
  exit 1
fi
echo "STAGE HASHES DONE"
