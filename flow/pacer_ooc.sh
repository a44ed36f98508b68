#!/usr/bin/env bash
# Out-of-context synthesis and place and route of the pacer array.
# Usage: flow/pacer_ooc.sh [SEED]
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

out=build/pacer
mkdir -p "$out"
sources="rtl/lane_pkg.sv rtl/role/pacer_array.sv rtl/role/pacer_stream.sv rtl/role/pacer_chooser.sv rtl/role/pacer_divider.sv rtl/role/pacer_carry.sv"

# SYNTHESIS
# Variant A (176 streams, 20 clients) and variant B (160 streams, 80 clients).
synth() {
  yosys -q -l "$out/synth_$1.log" -p "
    read_verilog -lib +/ecp5/cells_bb.v
    read_slang -G VARIANT=$2 --top pacer_array $sources
    synth_ecp5 -nowidelut -top pacer_array -json $out/pacer_$1.json
    tee -q -o $out/stat_$1.txt stat"
}

synth a 0 &
synth b 1 &
wait

# PLACE AND ROUTE
# The target is a third above clk_lane (78.125 MHz), to leave room for the
# placement the full role will impose.
seed=${1:-1}
fmax_target=104.17

place() {
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
    --placer static --seed "$seed" --freq "$fmax_target" \
    --json "$out/pacer_$1.json" --report "$out/report_$1_s$seed.json" \
    --log "$out/pnr_$1_s$seed.log" > /dev/null 2>&1
  echo "$1 seed $seed: nextpnr exit $?" >> "$out/pnr_status_s$seed.txt"
}

rm -f "$out/pnr_status_s$seed.txt"
place a &
place b &
wait

# SUMMARY
for build in a b; do
  echo "== $build"
  grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4)$" "$out/stat_$build.txt" | sort -u
done
for build in a b; do
  echo "== $build seed $seed"
  grep -E "(TRELLIS_COMB|TRELLIS_FF|DP16KD): " "$out/pnr_${build}_s$seed.log" | head -3
  grep -E "Max frequency for clock" "$out/pnr_${build}_s$seed.log" | tail -1
done
cat "$out/pnr_status_s$seed.txt"
