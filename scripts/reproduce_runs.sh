#!/usr/bin/env bash
# Usage: scripts/reproduce_runs.sh FOLDER LANE_JSON SEED [PLACEMENT ARGUMENTS]
set -uo pipefail
cd "$(dirname "$0")/.."
out=$1; json=$2; seed=$3; shift 3
mkdir -p "$out"
rm -f "$out"/*.txt "$out"/*.out
status=0

# PLACEMENTS
# Two placements of one netlist on one seed, side by side. The folder names
# have the same length, so the two command lines differ only in one digit.
for run in place-1 place-2; do
  rm -rf "${out:?}/$run"
  PLACE_ONLY=1 flow/pnr.sh "$out/$run" "$json" "$seed" "$@" > "$out/$run.out" 2>&1 &
done
wait

if [ -f "$out/place-1/placed.json" ] && [ -f "$out/place-2/placed.json" ]; then
  python3 scripts/placement_compare.py "$out/place-1/placed.json" "$out/place-2/placed.json" \
    > "$out/placement.txt" 2>&1 || status=1
else
  printf 'FAIL placement: no placed.json in one of the runs\n0 passed, 1 failed\n' > "$out/placement.txt"
  status=1
fi

# ROUTES
# The first placement is routed twice in the fixed route process of flow/pnr.sh.
if [ -f "$out/place-1/placed.json" ]; then
  for run in route-1 route-2; do
    rm -rf "${out:?}/$run"
    PLACED=$out/place-1/placed.json flow/pnr.sh "$out/$run" "$json" "$seed" > "$out/$run.out" 2>&1 &
  done
  wait
  python3 scripts/route_compare.py "$out/route-1" "$out/route-2" > "$out/route.txt" 2>&1 || status=1
else
  printf 'FAIL route: no placement to route\n0 passed, 1 failed\n' > "$out/route.txt"
  status=1
fi

# SUMMARY
echo "== placements of seed $seed"
cat "$out/placement.txt"
echo "== routes of place-1"
cat "$out/route.txt"
# A comparison that stopped without its count line still counts as failed.
cat "$out/placement.txt" "$out/route.txt" | awk -v status=$status '/^[0-9]+ passed, [0-9]+ failed$/ {p += $1; f += $3}
  END {if (status != 0 && f == 0) f = 1; print p " passed, " f " failed"}'
exit $status
