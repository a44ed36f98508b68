#!/bin/sh
# Out-of-context synthesis, placement and routing of one unit in one variant.
# Usage: ooc.sh UNIT VARIANT SEED FOLDER "RTL FILES"
set -e
unit=$1
variant=$2
seed=$3
out=$4/${unit}_$variant
rtl=$5
mkdir -p "$out"

TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "
  read_slang $rtl --top $unit -G VARIANT=$variant
  synth_ecp5 -nowidelut -top $unit -json $out/netlist.json
  tee -o $out/cells.txt stat"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
  --freq 104.17 --seed "$seed" --json "$out/netlist.json" \
  --report "$out/report.json" --log "$out/nextpnr.log" > /dev/null 2>&1 || true

grep -E "Max frequency|Device utilisation" -A 0 "$out/nextpnr.log" | tail -3 | sed "s/^/$unit $variant: /"
