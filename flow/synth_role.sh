#!/usr/bin/env bash
set -euo pipefail
out=$1; variant=$2; data_cycles=$3; shift 3
mkdir -p "$out"
export TMPDIR=/tmp
# Threaded opt_clean in yosys 0.69 gives different netlists of the same
# source from run to run. On the role some lacked the write ports of live
# memories and one run crashed. One thread gives the same netlist every time.
export YOSYS_MAX_THREADS=1
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

# UP TO FLOP MAPPING
yosys -q -l "$out/synth.log" -p "
  read_slang -G VARIANT=$variant -G DATA_CYCLES=$data_cycles --top lane_role $cells $*
  hierarchy -top lane_role
  synth_ecp5 -nowidelut -noflatten -top lane_role -run begin:map_ffs
  delete =A:blackbox =A:whitebox %u
  write_json $out/generic.json
"
flow/memory_check.sh "$out/synth.log"

# SMALL RESET GROUPS
# A synchronous reset from logic that reaches at most four flops goes into the
# data path, so that it does not hold a logic tile's LSR (about 640 tiles in
# variant B at c01ed04, for 47 LUTs).
python3 flow/small_resets.py "$out/generic.json" "$out/marked.json" 4 > "$out/small_resets.txt"

# FLOP MAPPING ONWARDS
yosys -q -l "$out/map.log" -p "
  read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
  read_json $out/marked.json
  hierarchy -top lane_role
  dffunmap -srst-only a:small_reset
  synth_ecp5 -nowidelut -noflatten -top lane_role -run map_ffs: -json $out/role.json
  tee -o $out/stat.txt stat
"
rm -f "$out/generic.json" "$out/marked.json"
