#!/usr/bin/env bash
set -euo pipefail
out=$1; shift
mkdir -p "$out"
export TMPDIR=/tmp
# Threaded opt_clean in yosys 0.69 gives different netlists of the same
# source from run to run. On the role some lacked the write ports of live
# memories and one run crashed. One thread gives the same netlist every time.
export YOSYS_MAX_THREADS=1
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

# The shell reads no role source: the role is the black box below.
yosys -q -l "$out/synth.log" -p "
  read_slang --top lane_top $cells flow/lane_role_bb.sv $*
  setparam -unset VARIANT -unset DATA_CYCLES lane_top/t:lane_role
  hierarchy -top lane_top
  synth_ecp5 -nowidelut -top lane_top -json $out/shell.json
  tee -o $out/stat.txt stat
"
flow/memory_check.sh "$out/synth.log"
