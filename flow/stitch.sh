#!/usr/bin/env bash
set -euo pipefail
out=$1; shell_json=$2; role_json=$3
mkdir -p "$out"
export TMPDIR=/tmp

python3 flow/merge_netlists.py "$shell_json" "$role_json" "$out/merged.json"

yosys -q -l "$out/stitch.log" -p "
  read_json $out/merged.json
  hierarchy -top lane_top
  flatten
  tee -o $out/stat.txt stat
  write_json $out/lane.json
"
rm -f "$out/merged.json"
