#!/usr/bin/env bash
# Usage: run.sh [VARIANT [RUN_CYCLES]]; with no arguments both variants run.
# PACER_CELLS=1 simulates the carry chains as CCU2C cells, with the models shipped with yosys.
# PACER_TAKE_DELAY sets the cycles the builder model waits between sampling an offer and taking it.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${PACER_BUILD:-$root/build/pacer}
rtl=${PACER_RTL:-$root/rtl/role}
package=${PACER_PACKAGE:-$root/rtl/lane_pkg.sv}

cells=()
suffix=
if [ "${PACER_CELLS:-0}" = 1 ]; then
  models=$(yosys-config --datdir)/ecp5
  cells=(+define+PACER_CARRY_CELLS -I"$models" "$models"/cells_sim.v)
  suffix=_cells
fi

run_one() {
  local variant=$1 cycles=${2:-200000}
  local name
  name=$([ "$variant" = 0 ] && echo a || echo b)
  local dir=$build/tb_$name$suffix
  mkdir -p "$dir"
  verilator --binary -j "${PACER_JOBS:-1}" --quiet -Wno-fatal -Wno-WIDTH -Wno-INITIALDLY -O2 \
    --top-module pacer_tb -GVARIANT="$variant" -GRUN_CYCLES="$cycles" \
    -GTAKE_DELAY="${PACER_TAKE_DELAY:-3}" \
    --Mdir "$dir" -o pacer_tb "${cells[@]}" "$package" \
    "$rtl"/pacer_array.sv "$rtl"/pacer_stream.sv "$rtl"/pacer_chooser.sv "$rtl"/pacer_divider.sv \
    "$rtl"/pacer_carry.sv "$root"/tests/unit/pacer/pacer_tb.sv > "$dir/build.log" 2>&1 \
    || { tail -20 "$dir/build.log"; echo "FAIL build of the variant $name testbench"; return 1; }
  echo "== pacer testbench, variant ${name^^}, $(( variant == 0 ? 176 : 160 )) streams${suffix:+, CCU2C models}"
  "$dir"/pacer_tb
}

if [ $# -ge 1 ]; then
  run_one "$@"
else
  run_one 0
  run_one 1
fi
