#!/usr/bin/env bash
set -uo pipefail
out=$1; json_a=$2; json_b=$3; seeds=$4
mkdir -p "$out"
first_seed=${seeds%% *}
status=0

# SHELL LOCK
# Every run, in both variants and on every seed, is placed with the committed
# lock flow/shell_placement.json, so the shell keeps its placement whatever
# the role. Taking a new lock from each netlist's reference moved the shell
# whenever the role changed, and once carried a slow host path of the
# reference into every run (runs/make_full_reference_b.md). The lock is made
# again only when the shell itself changes, by `make shell-lock`
# (scripts/shell_lock_run.sh); flow/preplace.py stops a run whose netlist
# lacks a cell the lock names.
lock=flow/shell_placement.json
export SHELL_LOCK=$lock
reference_variant=B

# RUNS
# nextpnr uses one core, so every variant and seed runs side by side.
runs=()
for seed in $seeds; do
  for variant in A B; do
    json=$([ $variant = A ] && echo "$json_a" || echo "$json_b")
    runs+=("$out/$variant-seed$seed")
    flow/pnr.sh "$out/$variant-seed$seed" "$json" "$seed" \
      --pre-place flow/preplace.py > "$out/$variant-seed$seed.out" 2>&1 &
  done
done
wait

# LOCK HELD
# Each placement's shell, read back, must equal the lock.
for run in "${runs[@]}"; do
  if [ ! -f "$run/placed.json" ]; then
    echo "lock of $(basename "$run"): no placement"
    status=1
    continue
  fi
  python3 scripts/shell_lock.py "$run/placed.json" "$run/shell_lock.json" --run "$(basename "$run")" > /dev/null &&
    python3 scripts/lock_compare.py "$lock" "$run/shell_lock.json" > "$run.lock.txt"
  [ $? -eq 0 ] || status=1
  echo "lock of $(basename "$run"): $(tail -n 1 "$run.lock.txt" 2>/dev/null || echo 'not compared')"
done

# PLACED PATHS AND WIRE DEMAND
# The worst paths as placed, from the net dump, for runs that did not route,
# and each placement's wire demand (scripts/congestion.py). Of the placements
# of 5be3fc7 and 39c1368, those whose hottest 2% of tiles had the lowest
# demand came down fastest in router2; the peak alone ranked them less well
# (runs/fixed_lock.md).
for run in "${runs[@]}"; do
  [ -f "$run/netdump.json" ] || continue
  for clock in clk_lane clk_rx; do
    python3 scripts/placed_paths.py "$run/netdump.json" --clock $clock > "$run/placed-$clock.txt" || status=1
  done
  python3 scripts/congestion.py "$run/netdump.json" > "$run/congestion.txt" || status=1
  echo "wire demand of $(basename "$run"): $(sed -n 2p "$run/congestion.txt")"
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
# Every routed run's shell must equal that of variant B on the first seed,
# and that one the qualified shell. A run that did not route has no routed
# shell to compare, and fails here.
digests=()
[ -f runs/shell_digest.json ] && digests=(--digests runs/shell_digest.json)
reference_run=$out/$reference_variant-seed$first_seed/routed.json
for run in "${runs[@]}"; do
  [ "$run" = "$out/$reference_variant-seed$first_seed" ] && continue
  python3 scripts/shell_compare.py "$reference_run" "$run/routed.json" "${digests[@]}" \
    --write-digests "$out/shell_digest.json" > "$run.shell.txt" 2>&1 || status=1
  echo "shell of $(basename "$run"): $(tail -n 1 "$run.shell.txt")"
done

# CROSSINGS
for variant in A B; do
  run=$out/$variant-seed$first_seed
  python3 scripts/cdc_check.py "$run/routed.json" "$run/lane.sdf" --build lane --summary "$run/cdc.json" \
    > "$run/cdc.txt" 2>&1 || status=1
  echo "crossings of $variant: $(grep '^Reset-domain rule' "$run/cdc.txt"), $(tail -n 1 "$run/cdc.txt")"
done

# PLACEMENT
for variant in A B; do
  run=$out/$variant-seed$first_seed
  placed=$run/routed.json
  [ -f "$placed" ] || placed=$run/netdump.json
  python3 scripts/placement_png.py "$placed" "$out/placement-$variant.png" || status=1
done

# SPACE
# Once every report is written, a routed run drops its net dump, and every
# seed but the first drops its placement, which its routed.json repeats, and
# its text configuration, whose bitstream stays. The first seed keeps both
# for make reproduce and scripts/route_compare.py (runs/release_disk.md).
for run in "${runs[@]}"; do
  [ -f "$run/routed.json" ] || continue
  rm -f "$run/netdump.json"
  [[ $run == */?-seed$first_seed ]] && continue
  rm -f "$run/placed.json"
  [ -f "$run/lane.bit" ] && rm -f "$run/lane.config"
done
exit $status
