#!/usr/bin/env bash
set -uo pipefail
out=$1; json_a=$2; json_b=$3; seeds=$4
mkdir -p "$out"
first_seed=${seeds%% *}
status=0

# REFERENCE AND SHELL LOCK
# Variant B on the first seed is placed without a lock, with its block RAM
# rows. That placement is routed as variant B's run on the first seed (pnr.sh
# copies it into the run's folder), and its shell becomes the lock of every
# other run, so the shell is the same in both variants. B is the reference
# because its unlocked placement on seed 3 routed in 1,778 iterations, while
# the reference of A on the same seed stood at 2,270 overused wires after 520
# (runs/lock_from_seeds.md). Locking a variant's own shell and placing it
# again moves its role (84.05 against 71.08 MHz in A, runs/router_bbox.md),
# so the reference run is not placed again. The placer is deterministic, so
# the lock of a netlist is the same in every build; the committed lock is
# compared with it and a stale one is reported, and the build's own lock is
# the one used.
reference_variant=B
reference=$out/reference
LANE_VARIANT=$reference_variant SHELL_LOCK= PLACE_ONLY=1 flow/pnr.sh "$reference" \
  "$([ $reference_variant = A ] && echo "$json_a" || echo "$json_b")" "$first_seed" \
  --pre-place flow/preplace.py > "$reference.out" 2>&1
python3 scripts/shell_lock.py "$reference/placed.json" "$out/shell_placement.json" \
  --run "reference placement, variant $reference_variant, seed $first_seed, no lock" || exit 1
if ! python3 scripts/lock_compare.py flow/shell_placement.json "$out/shell_placement.json"; then
  echo "the committed lock flow/shell_placement.json is not this netlist's; this build uses $out/shell_placement.json"
  status=1
fi
export SHELL_LOCK=$out/shell_placement.json

# RUNS
# nextpnr uses one core, so every variant and seed runs side by side. The
# reference placement is routed as it is.
runs=()
for seed in $seeds; do
  for variant in A B; do
    json=$([ $variant = A ] && echo "$json_a" || echo "$json_b")
    placed=()
    [ "$variant-$seed" = "$reference_variant-$first_seed" ] && placed=(PLACED="$reference/placed.json")
    runs+=("$out/$variant-seed$seed")
    env LANE_VARIANT=$variant "${placed[@]}" flow/pnr.sh "$out/$variant-seed$seed" "$json" "$seed" \
      --pre-place flow/preplace.py > "$out/$variant-seed$seed.out" 2>&1 &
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

# ROUTED ENDPOINTS
for run in "${runs[@]}"; do
  [ -f "$run/routed.json" ] || continue
  python3 scripts/setup_endpoints.py "$run" > "$run/setup.txt" || status=1
done

# TIMING, HOLD AND UTILIZATION
python3 scripts/pnr_report.py "${runs[@]}" --json "$out/summary.json" > "$out/summary.txt" || status=1
cat "$out/summary.txt"

# SHELL
# Every run's shell must equal the reference run's, and that one the qualified shell.
digests=()
[ -f runs/shell_digest.json ] && digests=(--digests runs/shell_digest.json)
reference_run=$out/$reference_variant-seed$first_seed/routed.json
for run in "${runs[@]}"; do
  [ "$run" = "$out/$reference_variant-seed$first_seed" ] && continue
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
