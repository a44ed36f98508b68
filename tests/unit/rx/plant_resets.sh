#!/bin/sh
# Plants one fault at a time in a copy of rx_calendar_regs.sv and checks that the named
# reset test then fails with the message given. Usage: plant_resets.sh BUILD_FOLDER
set -u
build=$1
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=$root/rtl
jobs=${BUILD_JOBS:-2}
caught=0
missed=0
mkdir -p "$build"

plant() {
  name=$1 text=$2 replacement=$3 test=$4 message=$5
  folder=$build/$name
  mkdir -p "$folder"
  sed "s/$text/$replacement/" "$rtl/role/rx_calendar_regs.sv" > "$folder/rx_calendar_regs.sv"
  if cmp -s "$folder/rx_calendar_regs.sv" "$rtl/role/rx_calendar_regs.sv"; then
    echo "MISS $name: text not found"
    missed=$((missed + 1))
    return
  fi
  verilator --binary --timing --build-jobs "$jobs" -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
    -Wno-TIMESCALEMOD --top-module tb_rx_resets -Mdir "$folder/obj" "$rtl/lane_pkg.sv" \
    "$rtl/common/sync_bit.sv" "$rtl/common/pulse_cross.sv" "$folder/rx_calendar_regs.sv" \
    "$here/tb_rx_resets.sv" > "$folder/build.log" 2>&1
  "$folder/obj/Vtb_rx_resets" +TEST="$test" +DRIFT=200 +STEPS=256 > "$folder/run.log" 2>&1
  if grep -q "^FAIL" "$folder/run.log" && grep -q "$message" "$folder/run.log"; then
    echo "CAUGHT $name: $(grep -m1 "$message" "$folder/run.log")"
    caught=$((caught + 1))
  else
    echo "MISS $name"
    missed=$((missed + 1))
  fi
  rm -rf "$folder/obj"
}

plant known_ignored 'if (status_hold.known) begin' "if (1'b1) begin" \
  rx_reset "lane copy phase"
plant guard_open '&& in_use_known && calendar_select == in_use' "\&\& 1'b0" \
  rx_reset "write to RX_CAL"
plant load_in_reset 'if (!receive_reset \&\& !status_loaded' 'if (!status_loaded' \
  rx_reset "hold loaded during the receive reset"
plant no_outage "else if (rx_reset_seen) outage <= 1'b1;" '' \
  rx_reset "RX_STATUS"
plant unsynchronized_take 'status_fresh = status_request_lane != ' 'status_fresh = status_request != ' \
  rx_reset "take of a hold that changed"
plant toggle_in_reset '.source_rst(lane_reset_rx), .source_pulse(oh_crc_error)' \
  '.source_rst(lane_reset_rx || receive_reset), .source_pulse(oh_crc_error)' rx_reset "OH_CRC_ERRORS reads"

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
