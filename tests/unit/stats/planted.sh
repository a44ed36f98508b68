#!/bin/bash
# Plants one fault at a time in a copy of the RTL and expects the testbench to fail.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/stats
build=${BUILD:-$root/build/stats/unit}/planted
mkdir -p "$build"

# testbench @@ file @@ sed program @@ fault
faults=$(cat <<'EOF'
fifo @@ common/cdc_fifo.sv @@ s/      write_pointer <= '0;/      write_pointer <= write_pointer;/ @@ write pointer survives a reset
fifo @@ common/cdc_fifo.sv @@ s/assign write_ready = !write_stop \&\& !full;/assign write_ready = !full;/ @@ write port open while stopped
fifo @@ common/cdc_fifo.sv @@ s/    return value ^ (value >> 1);/    return value;/ @@ binary pointer crosses as it is
fifo @@ common/cdc_fifo.sv @@ s/RUN:     if (read_phase == STOPPED) begin/RUN:     if (1'b0) begin/ @@ write side ignores a read reset
fifo @@ common/cdc_fifo.sv @@ s/    else if (read_stop || read_enter) read_valid <= 1'b0;/    else if (read_stop) read_valid <= 1'b0;/ @@ entry shown in the first stopped cycle
stats @@ role/stats_sequence.sv @@ s/s3_within \&\& s3_window\[s3_offset\];/s3_within \&\& !s3_window[s3_offset];/ @@ duplicate test inverted
stats @@ role/stats_sequence.sv @@ s/advance - 32'd64 : '0;/advance - 32'd63 : '0;/ @@ numbers beyond the window miscounted
stats @@ role/stats_sequence.sv @@ s/assign flush_missing = flush ? ~window \& tracked : '0;/assign flush_missing = '0;/ @@ flush counts nothing
stats @@ role/stats_sequence.sv @@ s/(s4_window << {s4_step_high, 3'b000}) | 64'd1/s4_window | 64'd1/ @@ window shift loses its high part
stats @@ role/stats_store.sv @@ s/holds(s6.valid,/holds(1'b0,/ @@ hazard misses the last stage
stats @@ role/stats_store.sv @@ s/      set_clear       <= clear_requested;/      set_clear       <= clear_all;/ @@ clear all applied a cycle early
stats @@ role/stats_store.sv @@ s/      set_flush       <= flush_requested;/      set_flush       <= flush_all;/ @@ flush applied a cycle early
stats @@ role/stats_store.sv @@ s/    else stream_clear <= set_clear ? '1 :/    else stream_clear <= 1'b0 ? '1 :/ @@ pending clear all not applied
stats @@ role/stats_store.sv @@ s/    if (host_valid) begin/    if (host_valid \&\& !event_valid) begin/;s/assign host_ready  = host_valid \&\& !busy\[0\];/assign host_ready  = host_valid \&\& !event_valid \&\& !busy[0];/;s/assign event_ready = !host_valid \&\& event_valid \&\&/assign event_ready = event_valid \&\&/ @@ events go before the host
stats @@ role/stats_store.sv @@ s/assign counted\[k\] = s4_row.counter\[k\] + 64'(increment\[k\]);/assign counted[k] = {s4_row.counter[k][63:32], s4_row.counter[k][31:0] + increment[k]};/ @@ carry out of the low word lost
stats @@ role/stats_store.sv @@ s/(!s4_started || s4.b < minimum)/(!s4_started || s4.b > minimum)/ @@ minimum latency kept as maximum
stats @@ role/stats_registers.sv @@ s/assign latched = latch;/assign latched = host_counters;/ @@ words read live instead of latched
stats @@ role/stats_registers.sv @@ s/latch_valid \&\& latch_row == decoded_row/latch_valid/ @@ any row answered from the latch
stats @@ role/stats_registers.sv @@ s/is_row = 32'(request_address\[14:6\]) < STREAMS;/is_row = 32'(request_address[14:6]) <= STREAMS;/ @@ stream beyond the last answered
stats @@ role/stats_registers.sv @@ s/is_row  = 32'(request_address\[14:5\]) < CLIENTS;/is_row  = 32'(request_address[14:5]) <= CLIENTS;/ @@ client beyond the last answered
stats @@ role/stats_registers.sv @@ s/request_address == STATS_CONTROL \&\& request_write/request_address == STATS_CONTROL/ @@ control register readable
stats @@ role/stats_registers.sv @@ s/else if (selected \&\& selected_status \&\& selected_write) overflow_seen <= 1'b0;/else if (1'b0) overflow_seen <= 1'b0;/ @@ status never cleared
stats @@ role/stats_registers.sv @@ s/      if (selected) begin/      if (selected \&\& latch_valid) begin/ @@ request after reset ignored
stats @@ role/stats_registers.sv @@ s/      reg_ack   <= 1'b0;/      reg_ack   <= reg_ack;/ @@ acknowledge held high
stats @@ role/stats_events.sv @@ s/assign overflow   = read_valid \&\& read_ready \&\& read_entry.lost;/assign overflow   = 1'b0;/ @@ overflow never reported
stats @@ role/stats_events.sv @@ s/assign read_ready = !read_entry.has_event || skid_ready;/assign read_ready = 1'b1;/ @@ events popped while the store is busy
stats @@ role/stats_events.sv @@ s/assign lost        = pending || rx_event_lost;/assign lost        = pending;/ @@ upstream drops not reported
stats @@ role/stats.sv @@ s/      if (rst_lane) rst_store\[k\] <= 1'b1;/      if (rst_lane || rst_rx) rst_store[k] <= 1'b1;/ @@ receive reset clears the counters
stats @@ role/stats.sv @@ s/START_DEPTH = 64;/START_DEPTH = 8;/ @@ start queues too short
stats @@ role/stats_events.sv @@ s/32'(read_entry.data.id) >= STREAMS)/32'(read_entry.data.id) > STREAMS)/ @@ event of the stream past the last kept
stats @@ role/stats.sv @@ s/32'(start_next\[start_side\]) >= STREAMS/32'(start_next[start_side]) > STREAMS/ @@ start of the stream past the last kept
stats @@ role/stats_store.sv @@ s/s1_clearing     <= s0.kind == OP_CLEAR;/s1_clearing     <= s0.kind == OP_CLEAR \&\& s0.row < 9'd160;/ @@ row clear ignored from row 160
EOF
)

run_fault() {
  local number=$1 bench=$2 file=$3 program=$4 fault=$5
  local dir=$build/$number
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$root/rtl" "$dir/rtl"
  sed -i "$program" "$dir/rtl/$file"
  if cmp -s "$dir/rtl/$file" "$root/rtl/$file"; then
    echo "NOT PLANTED $number: $fault"
    return
  fi
  local sources="$dir/rtl/lane_pkg.sv $dir/rtl/common/cdc_fifo.sv"
  if [ "$bench" = stats ]; then
    for part in stats_skid stats_sequence stats_store stats_events stats_registers stats; do
      sources="$sources $dir/rtl/role/$part.sv"
    done
    iverilog -g2012 -o "$dir/tb.vvp" $sources "$here/stats_tb.sv" 2> "$dir/iverilog.log"
    timeout 900 vvp -n "$dir/tb.vvp" +packets=1500 > "$dir/run.log" 2>&1
  else
    iverilog -g2012 -o "$dir/tb.vvp" "$dir/rtl/common/cdc_fifo.sv" "$here/cdc_fifo_tb.sv" 2> "$dir/iverilog.log"
    timeout 900 vvp -n "$dir/tb.vvp" +cycles=40000 > "$dir/run.log" 2>&1
  fi
  if [ ! -s "$dir/tb.vvp" ]; then
    echo "NOT BUILT $number: $fault"
  elif grep -q '^PASS' "$dir/run.log"; then
    echo "MISSED $number: $fault"
  else
    echo "CAUGHT $number: $fault ($(grep -m1 '^FAIL' "$dir/run.log" | cut -c1-100))"
  fi
}
number=0
while IFS= read -r line; do
  number=$((number + 1))
  bench=${line%% @@ *}; rest=${line#* @@ }
  file=${rest%% @@ *}; rest=${rest#* @@ }
  program=${rest%% @@ *}; fault=${rest#* @@ }
  while [ "$(jobs -r | wc -l)" -ge "${JOBS:-8}" ]; do wait -n; done
  run_fault "$number" "$bench" "$file" "$program" "$fault" > "$build/result_$number" &
done <<< "$faults"
wait

cat $(ls "$build"/result_* | sort -t_ -k2 -n) | tee "$build/summary.log"
! grep -qE '^(MISSED|NOT PLANTED|NOT BUILT)' "$build/summary.log"
