#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

logs=${BUILD:-build}/ci
rm -rf "$logs"
mkdir -p "$logs"

# CORES
# The whole run is pinned to CI_JOBS cores, so tools that start one thread per
# core (verilator -j 0, the receive unit's 30 simulations) stay inside it.
jobs=${CI_JOBS:-10}
cpus=$(python3 -c "import os; print(','.join(map(str, sorted(os.sched_getaffinity(0))[:$jobs])))")
taskset -pc "$cpus" $$ > /dev/null || { echo "FAIL cannot pin to $cpus"; echo "0 passed, 1 failed"; exit 1; }
jobs=$(nproc)
slots=$((2 * jobs))
step_timeout=${CI_STEP_TIMEOUT:-4500}

# COMPILER CACHE
# Verilated models are compiled through ccache with paths taken relative to
# the checkout, so a planted fault's copy recompiles only the files that its
# change touches.
if command -v ccache > /dev/null; then
  export OBJCACHE=ccache CCACHE_DIR=$PWD/${BUILD:-build}/ccache CCACHE_BASEDIR=$PWD
fi

# YOSYS THREADS
# Every yosys run of the checks uses one thread, because threaded opt_clean in
# yosys 0.69 lost memories, crashed or hung in some runs of the same input.
export YOSYS_MAX_THREADS=1

# STEP RUNNER
# A step that prints its own "N passed, N failed" line adds its counts, any
# other step counts as one check. A step that exits non-zero, times out or
# reports no check at all never counts as passed, whatever it printed.
run_step() {
  local name=$1 command=$2
  local log="$logs/$name.log"
  local start=$SECONDS
  # timeout runs the step in a process group of its own, so a stopped run
  # must pass its signal on to end the step's tools.
  timeout --kill-after=60 "$step_timeout" bash -c "$command" > "$log" 2>&1 < /dev/null &
  local watcher=$!
  trap 'kill -TERM $watcher 2> /dev/null; wait $watcher; exit 1' TERM
  wait $watcher
  local status=$?
  [ $status -eq 124 ] && echo "step timed out after ${step_timeout}s" >> "$log"
  local counts step_passed step_failed
  counts=$(grep -E '^([A-Za-z]+: )?[0-9]+ passed, [0-9]+ failed' "$log" | tail -1 | grep -Eo '[0-9]+ passed, [0-9]+ failed')
  if [ -n "$counts" ]; then
    step_passed=$(echo "$counts" | cut -d' ' -f1)
    step_failed=$(echo "$counts" | cut -d' ' -f3)
  elif [ $status -eq 0 ]; then
    step_passed=1; step_failed=0
  else
    step_passed=0; step_failed=1
  fi
  if [ $status -ne 0 ] || [ $((step_passed + step_failed)) -eq 0 ]; then
    [ "$step_failed" -eq 0 ] && step_failed=1
  fi
  local verdict=ok
  [ $status -eq 0 ] && [ "$step_failed" -eq 0 ] || verdict=FAIL
  printf '%-5s %-28s %4d passed %4d failed %5ds\n' "$verdict" "$name" "$step_passed" "$step_failed" \
    $((SECONDS - start)) > "$logs/$name.result"
  if [ "$verdict" = FAIL ]; then
    tail -n 30 "$log" | sed 's/^/    | /' >> "$logs/$name.result"
  fi
}

# SCHEDULE
# Each step names the cores it takes and the steps it waits for. Waiting
# steps are tried in the order given whenever cores come free. Twice as many
# cores are handed out as the run is pinned to, because most steps spend long
# stretches on one thread (synthesis, packing, linking).
order=()
declare -A cores after command
step() {
  [ -z "${CI_STEPS:-}" ] || [[ " $CI_STEPS " == *" $1 "* ]] || return 0
  order+=("$1"); cores[$1]=$2; after[$1]=$3; command[$1]=$4
}

units=()
for unit in tests/unit/*/; do
  units+=("unit-$(basename "$unit")")
done
# Units whose Makefile targets are independent run them side by side.
unit_cores() {
  case $1 in
    unit-pacer|unit-rx|unit-tx) echo 4 ;;
    unit-stats) echo 3 ;;
    unit-cdc) echo 3 ;;
    *) echo 2 ;;
  esac
}
unit_flags() {
  case $1 in
    unit-rx|unit-tx) echo "-j 2" ;;
    unit-stats) echo "-j 3" ;;
  esac
}

# Each variant's cases start as soon as its own model is built, all five at
# once. The planted faults come next, because each of their rows runs about
# as long as a top-level step.
step top-A 4 - "make -s top VARIANTS=A JOBS=5"
step top-B 4 - "make -s top VARIANTS=B JOBS=5"
step synth 3 - "make -s -j 3 synth"
step mutants 4 - "@mutants"
step unit-pacer 4 - "make -s -C tests/unit/pacer"
step constraints 1 - "make -s constraints"
step selftest 1 - "make -s -C tests/top selftest"
for unit in "${units[@]}"; do
  [ "$unit" = unit-pacer ] && continue
  step "$unit" "$(unit_cores "$unit")" - "make -s $(unit_flags "$unit") -C tests/unit/${unit#unit-}"
done
step lint 2 - "make -s -j 2 lint"
step pack 2 synth "make -s -j 2 pack"
step boundary 1 synth "make -s boundary"
step resets 1 synth "make -s resets"

# The mutants take their clean runs from the steps above instead of running
# the same check on an unchanged copy, and judge their rows once those steps
# have finished. While they wait, they hand their cores back (see the
# scheduler below), so a step they wait for can always start. A check whose
# step is not in this run gets a clean run in a copy, as before.
scheduled() {
  local other
  for other in "$@"; do
    [ -n "${cores[$other]:-}" ] || return 1
  done
}

wait_for() {
  local test="[ -s $results/$1.result ]" other
  shift
  for other in "$@"; do
    test+=" && [ -s $results/$other.result ]"
  done
  echo "touch $results/mutants.idle; until $test; do sleep 10; done"
}

mutants_command() {
  local arguments=(run --work "${BUILD:-build}/mutants" --jobs "${cores[mutants]}" --timeout 3600)
  local unit results
  results=$(cd "$logs" && pwd)
  scheduled constraints && arguments+=(--clean-from "python3 scripts/check_constraints.py" \
    "$(wait_for constraints); grep -q '^ok' $results/constraints.result")
  for unit in "${units[@]}"; do
    scheduled "$unit" && arguments+=(--clean-from "make -C tests/unit/${unit#unit-}" \
      "$(wait_for "$unit"); grep -q '^ok' $results/$unit.result")
  done
  scheduled top-A top-B && arguments+=(--clean-from "make top-smoke" \
    "$(wait_for top-A top-B); grep -q '^PASS smoke A\$' $results/top-A.log && grep -q '^PASS smoke B\$' $results/top-B.log")
  printf 'python3 scripts/mutants.py'
  printf ' %q' "${arguments[@]}"
}

declare -A started finished running_pid
trap 'kill -TERM "${!running_pid[@]}" 2> /dev/null; wait; exit 1' TERM INT
used=0
tick=
pending=("${order[@]}")
while [ ${#pending[@]} -gt 0 ] || [ ${#running_pid[@]} -gt 0 ]; do
  waiting=()
  for name in "${pending[@]}"; do
    ready=1
    [ "${after[$name]}" = - ] || for other in ${after[$name]}; do
      [ -z "${cores[$other]:-}" ] || [ -n "${finished[$other]:-}" ] || ready=0
    done
    need=${cores[$name]}
    [ "$need" -gt "$slots" ] && need=$slots
    if [ $ready -eq 1 ] && [ $((used + need)) -le "$slots" ]; then
      started[$name]=$need
      [ "${command[$name]}" = @mutants ] && command[$name]=$(mutants_command)
      # Packing is not run after a failed synthesis, because make would only
      # redo the synthesis.
      blocked=
      [ "${after[$name]}" = - ] || for other in ${after[$name]}; do
        [ "$other" = synth ] && grep -qs '^FAIL' "$logs/$other.result" && blocked=$other
      done
      if [ -n "$blocked" ]; then
        printf '%-5s %-28s %4d passed %4d failed %5s\n    | not run: %s failed\n' FAIL "$name" 0 1 - "$blocked" \
          > "$logs/$name.result"
        cat "$logs/$name.result"
        finished[$name]=1
        continue
      fi
      run_step "$name" "${command[$name]}" &
      running_pid[$!]=$name
      used=$((used + need))
    else
      waiting+=("$name")
    fi
  done
  pending=("${waiting[@]}")
  [ ${#pending[@]} -eq 0 ] && [ ${#running_pid[@]} -eq 0 ] && break
  [ ${#running_pid[@]} -gt 0 ] || { echo "FAIL cannot schedule: ${pending[*]}"; break; }

  # A step that has nothing left to do but wait for other steps writes an
  # idle file and hands its cores back. The loop wakes every ten seconds to
  # look for one.
  [ -n "$tick" ] || { sleep 10 & tick=$!; }
  wait -n -p done_pid
  if [ "$done_pid" = "$tick" ]; then
    tick=
    for name in "${running_pid[@]}"; do
      if [ -f "$logs/$name.idle" ] && [ "${started[$name]}" -gt 0 ]; then
        used=$((used - started[$name]))
        started[$name]=0
      fi
    done
    continue
  fi
  name=${running_pid[$done_pid]}
  unset "running_pid[$done_pid]"
  used=$((used - started[$name]))
  finished[$name]=1
  cat "$logs/$name.result"
done

# SUMMARY
passed=0
failed=0
echo
for name in "${order[@]}"; do
  if [ ! -f "$logs/$name.result" ]; then
    printf '%-5s %-28s %4d passed %4d failed %5s\n' FAIL "$name" 0 1 "-"
    failed=$((failed + 1))
    continue
  fi
  head -1 "$logs/$name.result"
  read -r _ _ step_passed _ step_failed _ < "$logs/$name.result"
  passed=$((passed + step_passed))
  failed=$((failed + step_failed))
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
