#!/usr/bin/env bash
# Usage: flow/shell_ooc.sh FOLDER [SEED]
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export YOSYS_MAX_THREADS=1

out=${1:-build/shell-ooc}
seed=${2:-1}
jobs=${JOBS:-4}
mkdir -p "$out"

# CLOCK TARGETS
# A third above each clock. clk_seq is taken at the fastest the internal
# oscillator can run (32.79 MHz), not at its nominal 19.4 MHz.
declare -A target=([clk_lane]=104.17 [clk_rx]=104.17 [usb_clk]=80 [clk_seq]=43.72)

# UNITS
# Each unit with its clock nets and the shell clock on each. lane_clocking is
# placed with its PLLs, oscillator and dividers, and its clocks are set on the
# divider and oscillator outputs over the derived figures.
units=(
  "reg_master clk:clk_lane"
  "host_bridge clk_lane:clk_lane usb_clk:usb_clk"
  "link_status clk:clk_lane clk_rx:clk_rx"
  "rx_link clk:clk_rx"
  "rx_link_frame clk:clk_rx"
  "tx_link clk:clk_lane"
  "time_base clk:clk_lane clk_rx:clk_rx"
  "reset_ctrl clk_lane:clk_lane clk_rx:clk_rx usb_clk:usb_clk"
  "rx_clock_monitor clk:clk_lane clk_rx:clk_rx"
  "lane_clocking clk_seq:clk_seq clk_lane:clk_lane clk_rx:clk_rx"
)

cells=$(yosys-config --datdir)/ecp5/cells_bb.v
rtl="rtl/lane_pkg.sv $(echo rtl/common/*.sv) $(ls rtl/shell/*.sv | grep -v gearing_bringup_top | tr "\n" " ")"

# SYNTHESIS, PLACEMENT AND ROUTING
# The I/O register attribute is dropped because these runs have no pins.
run_unit() {
  local unit=$1
  shift
  local work=$out/$unit
  rm -rf "$work"
  mkdir -p "$work"

  : > "$work/clocks.py"
  local clock
  for clock in "$@"; do
    echo "ctx.addClock(\"${clock%%:*}\", ${target[${clock#*:}]})" >> "$work/clocks.py"
  done

  yosys -q -l "$work/synth.log" -p "
    read_slang --top $unit $cells $rtl
    synth_ecp5 -nowidelut -top $unit
    setattr -unset syn_useioff
    tee -q -o $work/stat.txt stat
    write_json $work/netlist.json" > /dev/null 2>&1 || { echo "yosys failed" > "$work/error"; return; }

  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed "$seed" \
    --pre-pack "$work/clocks.py" --json "$work/netlist.json" \
    --report "$work/report.json" --log "$work/pnr.log" > /dev/null 2>&1
  echo $? > "$work/nextpnr_exit"
}

export out seed cells rtl
for entry in "${units[@]}"; do echo "$entry"; done |
  xargs -P "$jobs" -L 1 bash -c "$(declare -p target); $(declare -f run_unit); run_unit \"\$@\"" _

# SUMMARY
# Only the figure after routing counts, so the last report of each clock is
# taken. nextpnr exits with an error when a clock misses its target, and the
# routed figure is still shown then.
passed=0
failed=0
printf "%-17s %-8s %-9s %8s %10s %6s  %s\n" unit clock net target fmax LUT4 result
for entry in "${units[@]}"; do
  read -r unit clocks <<< "$entry"
  work=$out/$unit
  luts=$(grep -E "^ +[0-9]+ +LUT4$" "$work/stat.txt" 2>/dev/null | tail -1 | awk '{print $1}')
  for clock in $clocks; do
    net=${clock%%:*}
    domain=${clock#*:}
    fmax=""
    if [ ! -e "$work/error" ] && grep -q "Routing complete" "$work/pnr.log" 2>/dev/null; then
      fmax=$(grep -E "Max frequency for clock +'(\\\$glbnet\\\$)?$net'" "$work/pnr.log" | tail -1 |
             sed -E 's/.*: ([0-9.]+) MHz.*/\1/')
    fi
    if [ -e "$work/error" ]; then
      result="FAIL $(cat "$work/error")"
    elif [ -z "$fmax" ]; then
      result="FAIL no routed figure"
    elif ! awk -v f="$fmax" -v t="${target[$domain]}" 'BEGIN {exit !(f >= t)}'; then
      result="FAIL below target"
    elif [ "$(cat "$work/nextpnr_exit")" != 0 ]; then
      result="FAIL nextpnr exit $(cat "$work/nextpnr_exit")"
    else
      result=PASS
    fi
    case $result in PASS) passed=$((passed + 1)) ;; *) failed=$((failed + 1)) ;; esac
    printf "%-17s %-8s %-9s %8s %10s %6s  %s\n" "$unit" "$domain" "$net" "${target[$domain]}" "${fmax:--}" \
      "${luts:--}" "$result"
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
