#!/bin/sh
# Runs link_tb on copies of the link RTL and testbench, each with one planted
# fault from mutants.txt, and fails if any copy passes. A copy counts as
# caught when it fails a check that the unchanged copy passes, so a check
# that already fails on the unchanged RTL catches nothing. A copy that passes
# the loop test is also run through the phase sweep (+sweep). Names given as
# arguments pick single faults, and JOBS copies run at a time.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/link/mutants"
jobs=${JOBS:-6}
mkdir -p "$build"

run_one() {
  name=$1 file=$2 edit=$3
  work="$build/$name"
  rm -rf "$work"
  mkdir -p "$work/rtl"
  cp "$root"/rtl/shell/link_crc.sv "$root"/rtl/shell/tx_link.sv "$root"/rtl/shell/rx_link*.sv \
     "$root"/rtl/shell/rx_clock_monitor.sv "$root"/rtl/shell/link_status.sv \
     "$here"/link_tb.sv "$here"/line_model.sv "$here"/channel_model.sv "$work/rtl/"
  original="$root/rtl/shell/$file"
  [ -f "$original" ] || original="$here/$file"
  sed -i "$edit" "$work/rtl/$file"
  if [ "$name" != unchanged ] && cmp -s "$original" "$work/rtl/$file"; then
    echo "MISSED $name: the edit does not apply" > "$work/verdict"
    return
  fi
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module link_tb \
    --Mdir "$work/obj" -o link_tb \
    "$root/rtl/lane_pkg.sv" "$root/rtl/common/sync_bit.sv" "$root/rtl/common/pulse_cross.sv" \
    "$work"/rtl/*.sv > "$work/build.log" 2>&1
  "$work/obj/link_tb" > "$work/run.log" 2>&1
  failures "$work/run.log" > "$work/failures"
  if [ "$name" = unchanged ] || ! new_failures "$work/failures" | grep -q .; then
    "$work/obj/link_tb" +sweep >> "$work/run.log" 2>&1
    failures "$work/run.log" > "$work/failures"
  fi
  if [ "$name" = unchanged ]; then
    echo "unchanged copy: $(wc -l < "$work/failures") checks fail" > "$work/verdict"
  elif new_failures "$work/failures" | grep -q .; then
    echo "caught $name: FAIL $(new_failures "$work/failures" | head -1)" > "$work/verdict"
  else
    echo "MISSED $name" > "$work/verdict"
  fi
}

# Names of the failed checks, without the figures in parentheses
failures() {
  grep '^FAIL' "$1" | sed -e 's/^FAIL //' -e 's/ ([^)]*)$//' | sort -u
}

new_failures() {
  comm -23 "$1" "$build/unchanged/failures"
}

run_one unchanged rx_link.sv ''
cat "$build/unchanged/verdict"

names=""
running=0
while IFS='|' read -r name file edit; do
  if [ $# -gt 0 ] && ! echo " $* " | grep -q " $name "; then continue; fi
  names="$names $name"
  run_one "$name" "$file" "$edit" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait
    running=0
  fi
done < "$here/mutants.txt"
wait

missed=0
for name in $names; do
  cat "$build/$name/verdict"
  if grep -q '^MISSED' "$build/$name/verdict"; then missed=$((missed + 1)); fi
done

echo "$missed mutants missed"
[ "$missed" -eq 0 ]
