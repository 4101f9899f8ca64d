#!/usr/bin/env bash
# ============================================================================
# stage_hashes.sh
# Content hash of every flow stage's database
# ============================================================================
# Usage: scripts/stage_hashes.sh RESULTS_DIR [VARIANT]
# RESULTS_DIR holds the variants (base, ecovt); VARIANT's 6_1_fill.odb is
# hashed after the base stages. Prints the first 20 hex digits of each sha1.
set -uo pipefail

results=${1:?results folder}
variant=${2:-ecovt}

stages=(1_synth 2_1_floorplan 2_4_floorplan_pdn 3_3_place_gp 3_4_place_resized
        3_5_place_dp 4_1_cts 5_1_grt 5_2_route)

status=0
print_hash() {
  local label=$1 file=$2
  if [ ! -f "$file" ]; then
    echo "STAGE HASHES FAIL: $file is missing"
    status=1
    return
  fi
  printf '%-20s %s\n' "$label" "$(sha1sum "$file" | cut -c1-20)"
}

echo "Stage hashes (sha1, first 20 hex digits) in $results"
for stage in "${stages[@]}"; do
  print_hash "$stage" "$results/base/$stage.odb"
done
print_hash "$variant 6_1_fill" "$results/$variant/6_1_fill.odb"

if [ $status -ne 0 ]; then
  exit 1
fi
echo "STAGE HASHES DONE"
