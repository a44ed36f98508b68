#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")"
runs=${1:-100}
log=$(mktemp)
out=$(mktemp)

# Every opt_clean call takes the thread pool, however small the module.
export YOSYS_WORK_UNITS_PER_THREAD=1
export YOSYS_MAX_THREADS=${YOSYS_MAX_THREADS:-4}

# RUNS
for i in $(seq 1 "$runs"); do
  timeout 20 yosys -q -l "$log" -p "read_verilog many_memories.v; proc; opt_clean; memory -nomap" > "$out" 2>&1
  status=$?
  if [ $status -eq 124 ]; then
    echo "hung, stopped after 20 s"
  elif [ $status -ne 0 ]; then
    echo "exit $status $(grep -o 'what(): .*\|malloc(): .*' "$out" | head -1)"
  else
    lost=$(grep -c 'removing const-x lane' "$log")
    [ "$lost" -eq 0 ] && echo "clean" || echo "memory lost"
  fi
done 2> /dev/null | sort | uniq -c | tee "$out.tally"

# VERDICT
clean=$(awk '$2 == "clean" {print $1}' "$out.tally")
rm -f "$log" "$out" "$out.tally"
echo "${clean:-0} of $runs runs clean with YOSYS_MAX_THREADS=$YOSYS_MAX_THREADS"
[ "${clean:-0}" -eq "$runs" ]
