#!/usr/bin/env bash
# Runs each case in each variant it names, in parallel, and counts the results.
set -uo pipefail
build=$1; jobs=$2; kind=$3; shift 3

jobs_file=$(mktemp)
for case in "$@"; do
  variants=$(awk '$1 == "variants" { $1 = ""; print }' "$case")
  for variant in ${variants:-A B}; do
    [[ " ${VARIANTS:-A B} " == *" $variant "* ]] || continue
    echo "$variant $case" >> "$jobs_file"
  done
done

run_one() {
  local variant=$1 case=$2 build=$3 kind=$4
  local name; name=$(basename "$case" .case)
  local log="$build/logs/$name-$variant-$kind.log"
  local model="$build/$variant/Vtb_top" extra=()
  case $kind in
    coverage) model="$build/$variant-coverage/Vtb_top"; extra=(--coverage "$build/coverage/$name-$variant.dat") ;;
    netlist) model="$build/netlist-$variant/Vtb_top" ;;
  esac
  if [ ! -x "$model" ]; then
    echo "FAIL $name $variant (model not built)"
    return
  fi
  local start=$SECONDS
  timeout "${CASE_TIMEOUT:-3600}" "$model" "$case" "${extra[@]}" > "$log" 2>&1
  local status=$?
  echo "wall time $((SECONDS - start)) s" >> "$log"
  if [ $status -eq 0 ] && grep -q "^PASS " "$log"; then
    echo "PASS $name $variant"
  else
    echo "FAIL $name $variant (exit $status, $log)"
  fi
}
export -f run_one
mkdir -p "$build/logs" "$build/coverage"

results=$(xargs -P "$jobs" -L 1 bash -c 'run_one "$0" "$1" '"$build $kind" < "$jobs_file")
echo "$results" | sort
while read -r variant case; do
  name=$(basename "$case" .case)
  log="$build/logs/$name-$variant-$kind.log"
  [ -f "$log" ] && echo "  $name $variant $(awk '/^wall time/ {print $3}' "$log") s"
done < "$jobs_file" | sort -k3 -n | tail -n 3 | sed '1i slowest runs:'
while read -r variant case; do
  name=$(basename "$case" .case)
  log="$build/logs/$name-$variant-$kind.log"
  [ -f "$log" ] || continue
  wall=$(awk '/^wall time/ {print $3}' "$log")
  grep -h '^  rate: worst deviation' "$log" | sed "s/^  rate:/  $name $variant:/; s/\$/, $wall s of wall time/"
done < "$jobs_file" | sed '1i rate over each run:'
passed=$(echo "$results" | grep -c '^PASS')
failed=$(echo "$results" | grep -c '^FAIL')
for log in $(echo "$results" | awk '/^FAIL/ { gsub(/[(),]/, ""); print $NF }'); do
  [ -f "$log" ] || continue
  echo "--- $log"
  grep -E "FAIL|tx: |%Error" "$log" | head -n 12
done
rm -f "$jobs_file"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
