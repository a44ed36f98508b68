#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# TOOLS
if ! scripts/release_tools.sh; then
  echo "tools missing, no run started"
  echo "0 passed, 1 failed"
  exit 1
fi

build=${BUILD:-build}
out=$build/release
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.result

# STEP RUNNER
# Each step writes its log and a result line with its counts and wall time.
# A step's own "N passed, N failed" line gives its counts; a step without one
# counts as one check. A step that exits non-zero or reports no check at all
# never counts as passed.
run_step() {
  local name=$1
  shift
  local log=$out/$name.log start=$SECONDS
  "$@" > "$log" 2>&1 < /dev/null
  local status=$?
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
  printf '%-5s %-10s %4d passed %4d failed %6ds  %s\n' "$verdict" "$name" "$passed" "$failed" \
    $((SECONDS - start)) "$(date -u +%H:%M)" > "$out/$name.result"
}

# LANES
# Place and route takes the most cores and the longest, so it starts first
# with its synthesis. The full-length rate runs share no build folder with
# it. The other checks run one after another at a lower priority, and the
# netlist smoke runs beside them because its synthesis has a folder of its own.
run_step full env PNR_TIMEOUT="${PNR_TIMEOUT:-9000}" make full &
run_step rate nice -n 5 make -C tests/top full JOBS="${RATE_JOBS:-5}" &
(
  run_step cases nice -n 10 make -C tests/top all JOBS=3
  run_step coverage nice -n 10 make -C tests/top coverage JOBS=3
  run_step xcheck nice -n 10 make -C tests/top xcheck
) &
(
  run_step netlist nice -n 10 make -C tests/top netlist JOBS=2
  run_step model nice -n 10 make model
) &
wait

# SUMMARY
cat "$out"/*.result
awk '{p += $3; f += $5} END {print p " passed, " f " failed"; exit f != 0}' "$out"/*.result
