#!/usr/bin/env bash
set -uo pipefail
out=$1; json_a=$2; json_b=$3; seeds=$4
mkdir -p "$out"
first_seed=${seeds%% *}
status=0

# SHELL LOCK
# Without a committed lock, a placement of variant A on the first seed places
# the shell, and that placement becomes the lock for every run. It is not
# routed, because the lock needs only the bels.
lock=flow/shell_placement.json
if [ ! -f "$lock" ]; then
  SHELL_LOCK= PLACE_ONLY=1 flow/pnr.sh "$out/reference" "$json_a" "$first_seed" --pre-place flow/preplace.py \
    > "$out/reference.out" 2>&1
  python3 scripts/shell_lock.py "$out/reference/placed.json" "$out/shell_placement.json" \
    --run "reference placement, variant A, seed $first_seed" || exit 1
  lock=$out/shell_placement.json
fi
export SHELL_LOCK=$lock

# RUNS
# nextpnr uses one core, so every variant and seed runs side by side.
runs=()
for seed in $seeds; do
  for variant in A B; do
    json=$([ $variant = A ] && echo "$json_a" || echo "$json_b")
    runs+=("$out/$variant-seed$seed")
    flow/pnr.sh "$out/$variant-seed$seed" "$json" "$seed" --pre-place flow/preplace.py \
      > "$out/$variant-seed$seed.out" 2>&1 &
  done
done
wait

# PLACED PATHS
# The worst paths as placed, from the net dump, for runs that did not route.
for run in "${runs[@]}"; do
  [ -f "$run/netdump.json" ] || continue
  for clock in clk_lane clk_rx; do
    python3 scripts/placed_paths.py "$run/netdump.json" --clock $clock > "$run/placed-$clock.txt" || status=1
  done
done

# TIMING, HOLD AND UTILIZATION
python3 scripts/pnr_report.py "${runs[@]}" --json "$out/summary.json" > "$out/summary.txt" || status=1
cat "$out/summary.txt"

# SHELL
# Every run's shell must equal the first run's, and that one the qualified shell.
digests=()
[ -f runs/shell_digest.json ] && digests=(--digests runs/shell_digest.json)
reference_run=$out/A-seed$first_seed/routed.json
for run in "${runs[@]:1}"; do
  python3 scripts/shell_compare.py "$reference_run" "$run/routed.json" "${digests[@]}" \
    --write-digests "$out/shell_digest.json" > "$run.shell.txt" || status=1
  echo "shell of $(basename "$run"): $(tail -n 1 "$run.shell.txt")"
done

# CROSSINGS
for variant in A B; do
  run=$out/$variant-seed$first_seed
  python3 scripts/cdc_check.py "$run/routed.json" "$run/lane.sdf" --build lane --summary "$run/cdc.json" \
    > "$run/cdc.txt" || status=1
  echo "crossings of $variant: $(tail -n 1 "$run/cdc.txt")"
done

# PLACEMENT
for variant in A B; do
  run=$out/$variant-seed$first_seed
  placed=$run/routed.json
  [ -f "$placed" ] || placed=$run/netdump.json
  python3 scripts/placement_png.py "$placed" "$out/placement-$variant.png" || status=1
done
exit $status
