#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
mkdir -p "$build"

# TOOLS AND SPACE
if ! scripts/release_tools.sh "$build"; then
  echo "tools or space missing, no run started"
  echo "0 passed, 1 failed"
  exit 1
fi

out=$build/release
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.result "$out"/*.disk

# DISK SAMPLER
# du of the given folders every DISK_INTERVAL seconds, one line per sample
# (time, kB), until killed. The folder list is expanded at each sample, so a
# pattern picks up files made after the step started.
tb=build/tb
interval=${DISK_INTERVAL:-30}
disk_sample() {
  echo "$(date -u +%H:%M:%S) $(du -sck $2 2> /dev/null | tail -n 1 | cut -f1)" >> "$1"
}

sample_disk() {
  while true; do
    disk_sample "$1" "$2"
    sleep "$interval"
  done
}

peak_mb() {
  awk '$2 > peak {peak = $2} END {printf "%d", (peak + 1023) / 1024}' "$1"
}

# STEP RUNNER
# Each step writes its log and a result line with its counts, wall time and
# the peak of its own build folders, sampled while it runs and once after.
# A step's own "N passed, N failed" line gives its counts; a step without one
# counts as one check. A step that exits non-zero or reports no check at all
# never counts as passed.
run_step() {
  local name=$1 folders=$2
  shift 2
  local log=$out/$name.log start=$SECONDS
  sample_disk "$out/$name.disk" "$folders" &
  local sampler=$!
  "$@" > "$log" 2>&1 < /dev/null
  local status=$?
  kill "$sampler"
  wait "$sampler" 2> /dev/null
  disk_sample "$out/$name.disk" "$folders"
  local counts passed failed
  counts=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$log" | tail -n 1)
  if [ -n "$counts" ]; then
    passed=$(echo "$counts" | cut -d' ' -f1)
    failed=$(echo "$counts" | cut -d' ' -f3)
  else
    passed=$([ $status -eq 0 ] && echo 1 || echo 0)
    failed=$([ $status -eq 0 ] && echo 0 || echo 1)
  fi
  if [ $status -ne 0 ] || [ $((passed + failed)) -eq 0 ]; then
    [ "$failed" -eq 0 ] && failed=1
  fi
  local verdict=ok
  [ "$failed" -eq 0 ] || verdict=FAIL
  printf '%-5s %-10s %4d passed %4d failed %6ds  %s  peak %6d MB\n' "$verdict" "$name" "$passed" "$failed" \
    $((SECONDS - start)) "$(date -u +%H:%M)" "$(peak_mb "$out/$name.disk")" > "$out/$name.result"
}

# LANES
# Place and route takes the most cores and the longest, so it starts first
# with its synthesis. The full-length rate runs share no build folder with
# it. The other checks run one after another at a lower priority, and the
# netlist smoke runs beside them because its synthesis has a folder of its own.
# CI runs last in that lane, on a fresh clone of HEAD with an empty HOME.
# DROP_OBJECTS=1 removes each Verilator object folder once its model is
# linked, because no later step reads one (runs/release_disk.md).
sample_disk "$out/build.disk" "$build/" &
build_sampler=$!
run_step full "$build/shell $build/role $build/lane $build/full" \
  env PNR_TIMEOUT="${PNR_TIMEOUT:-9000}" make full &
lanes=($!)
run_step rate "$tb/full" nice -n 5 make -C tests/top full JOBS="${RATE_JOBS:-5}" DROP_OBJECTS=1 &
lanes+=($!)
(
  run_step cases "$tb/A $tb/B $tb/logs/*-rtl.log" nice -n 10 make -C tests/top all JOBS=3 DROP_OBJECTS=1
  run_step coverage "$tb/A-coverage $tb/B-coverage $tb/coverage $tb/logs/*-coverage.log" \
    nice -n 10 make -C tests/top coverage JOBS=3 DROP_OBJECTS=1
  run_step xcheck "$tb/xcheck-A $tb/xcheck-B $tb/xcheck-cells" nice -n 10 make -C tests/top xcheck
) &
lanes+=($!)
(
  run_step netlist "$tb/synth $tb/netlist-A $tb/netlist-B $tb/logs/*-netlist.log" \
    nice -n 10 make -C tests/top netlist JOBS=2 DROP_OBJECTS=1
  run_step model "$build/model" nice -n 10 make model
  run_step ci "$out/ci-checkout" nice -n 10 scripts/release_ci.sh "$out/ci-checkout"
) &
lanes+=($!)
wait "${lanes[@]}"
kill "$build_sampler"
wait "$build_sampler" 2> /dev/null

# SUMMARY
cat "$out"/*.result
echo "build folder peak $(peak_mb "$out/build.disk") MB, sampled every ${interval} s"
awk '{p += $3; f += $5} END {print p " passed, " f " failed"; exit f != 0}' "$out"/*.result
