#!/usr/bin/env python3
"""Plants one fault at a time in a copy of the receive RTL or testbench and
checks that the named test then fails. Each row exercises one check of the
testbench. Usage: plant.py BUILD_FOLDER [ROW ...]"""

import concurrent.futures
import os
import pathlib
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]

CALENDAR = "rtl/role/rx_calendar.sv"
REGISTERS = "rtl/role/rx_calendar_regs.sv"
CHECKER = "rtl/role/rx_checker.sv"
CHECKERS = "rtl/role/rx_checkers.sv"
MERGE = "rtl/role/rx_event_merge.sv"
BENCH = "tests/unit/rx/tb_rx.sv"

# name, file, text, replacement, variant, test, message the failure must show.
# A row with several edits gives a list of (text, replacement) and None.
FAULTS = [
    ("phase1_search", CALENDAR,
     "assign candidate[1] = scan_valid && last_present",
     "assign candidate[1] = 1'b0 && last_present",
     0, "lock1", "no frame lock"),
    ("phase_status", REGISTERS,
     "assign status_rx = {rx_frame_locked, block_phase,",
     "assign status_rx = {rx_frame_locked, 1'b0,",
     0, "lock1", "locked, phase, calendar A"),
    ("oh_pulse_stretched", CALENDAR,
     "oh_rx_valid  <= overhead_good;", "oh_rx_valid  <= overhead_good || oh_rx_valid;",
     0, "lock0", "overhead pulses in 5 frames"),
    ("oh_fields_wrong_block", CALENDAR,
     "if (overhead_good) oh_rx_fields <= frame0[65:2];",
     "if (overhead_good) oh_rx_fields <= frame1[65:2];",
     0, "lock0", "overhead fields differ"),
    ("flywheel_two", CALENDAR,
     "end else if (misses == 2'd2) begin", "end else if (misses == 2'd1) begin",
     0, "relock", "lock lost after two missing overheads"),
    ("flywheel_four", CALENDAR,
     "end else if (misses == 2'd2) begin", "end else if (misses == 2'd3) begin",
     0, "relock", "still locked after three missing overheads"),
    ("lock_loss_not_counted", CALENDAR,
     "lock_lost    <= frame_lost;", "lock_lost    <= 1'b0;",
     0, "relock", "one lock loss"),
    ("retrain_on_header", CALENDAR,
     "    if (scan_valid) begin\n      count_next     = count + 1'b1;",
     "    if (scan_valid && scan_block0[1:0] == 2'b00) state_next = SEARCH;\n"
     "    if (scan_valid) begin\n      count_next     = count + 1'b1;",
     0, "header", "lock lost on header errors"),
    ("demap_before_first_take", CALENDAR,
     "frame_valid && frame_locked && !frame_overhead && !take_first;",
     "frame_valid && frame_locked && !frame_overhead;",
     0, "relock_calendar", "before a good overhead named the calendar"),
    ("demap_before_first_take_b", CALENDAR,
     "frame_valid && frame_locked && !frame_overhead && !take_first;",
     "frame_valid && frame_locked && !frame_overhead;",
     1, "relock_calendar", "before a good overhead named the calendar"),
    ("announce_ignored", CALENDAR,
     "          armed_next  = 1'b1;", "          armed_next  = 1'b0;",
     0, "switch", "switch not armed by the announcement"),
    ("switch_early", CALENDAR,
     "if (armed_next && index_next == 6'd0) begin", "if (armed_next && index_next == 6'd39) begin",
     1, "switch", "switched before the multiframe boundary"),
    ("switch_stuck", CALENDAR,
     "        in_use_next = target;", "        in_use_next = in_use;",
     0, "switch", "first frame of the next multiframe"),
    ("switch_needs_good_crc", CALENDAR,
     "if (armed_next && index_next == 6'd0) begin",
     "if (armed_next && overhead_good && index_next == 6'd0) begin",
     0, "switch_crc", "first frame of the next multiframe"),
    ("crc_errors_not_counted", CALENDAR,
     "oh_crc_error <= frame_start && frame_found && !frame_crc_ok;", "oh_crc_error <= 1'b0;",
     0, "switch_crc", "CRC errors"),
    ("fallback_first_overhead", CALENDAR,
     "end else if (mismatch_next) begin", "end else if (1'b1) begin",
     0, "fallback", "frame after the first overhead naming B"),
    ("write_in_use_allowed", REGISTERS,
     "|| (decoded_write && is_calendar && in_use_known && calendar_select == in_use);", ";",
     0, "lock0", "expected 1"),
    ("unknown_address_taken", REGISTERS,
     "is_lock_losses  <= request_addr == 16'h0008;",
     "is_lock_losses  <= request_addr == 16'h0008 || request_addr == 16'h000C;",
     0, "registers", "write 000c"),
    ("read_back_other_parity", REGISTERS,
     "default: reg_rdata <= {25'h0, lane_entry[pending_odd]};",
     "default: reg_rdata <= {25'h0, lane_entry[!pending_odd]};",
     0, "registers", "read back"),
    ("counter_lost_in_rx_reset", REGISTERS,
     "      crc_errors  <= '0;\n      lock_losses <= '0;\n    end else begin",
     "      crc_errors  <= '0;\n      lock_losses <= '0;\n    end else if (rx_reset_lane) begin\n"
     "      crc_errors  <= '0;\n      lock_losses <= '0;\n    end else begin",
     0, "rx_reset", "CRC errors kept"),
    ("reset_counted_as_loss", REGISTERS,
     ".target_clk(clk_lane), .target_rst(rx_reset_lane), .target_pulse(lock_lost_lane)",
     ".target_clk(clk_lane), .target_rst(rst_lane), .target_pulse(lock_lost_lane)",
     0, "rx_reset", "a reset is no lock loss"),
    ("locked_kept_in_rx_reset", REGISTERS,
     "    if (rx_reset_lane) begin\n      locked <= 1'b0;",
     "    if (rst_lane) begin\n      locked <= 1'b0;",
     0, "rx_reset", "not locked in receive reset"),
    ("crossing_never_released", REGISTERS,
     ".clk(clk_lane), .rst(receive_reset || lane_reset), .in(1'b0), .out(rx_reset_lane)",
     ".clk(clk_lane), .rst(receive_reset || lane_reset), .in(1'b1), .out(rx_reset_lane)",
     0, "rx_reset", "locked again"),
    ("ack_in_reset", REGISTERS,
     [("  always_ff @(posedge clk_lane or posedge lane_reset)\n    if (lane_reset) begin\n"
       "      pending <= 1'b0;",
       "  always_ff @(posedge clk_lane)\n    if (1'b0) begin\n      pending <= 1'b0;"),
      ("  always_ff @(posedge clk_lane or posedge lane_reset)\n    if (lane_reset) decoded <= 1'b0;",
       "  always_ff @(posedge clk_lane)\n    if (1'b0) decoded <= 1'b0;")],
     None, 0, "lane_reset", "acknowledge in lane reset"),
    ("ack_twice", REGISTERS,
     "reg_ack <= pending;", "reg_ack <= pending || reg_ack;",
     0, "registers", "second acknowledge"),
    ("no_ack_for_calendar", REGISTERS,
     "pending <= decoded;", "pending <= decoded && !is_calendar;",
     0, "registers", "no acknowledge"),
    ("read_refused", REGISTERS,
     "|| (decoded_write && is_status)", "|| is_crc_errors || (decoded_write && is_status)",
     0, "registers", "answered error"),
    ("status_locked_after_reset", REGISTERS,
     "2'd0: reg_rdata <= {16'h0, 2'b00, index, 4'h0, armed, in_use, phase, locked};",
     "2'd0: reg_rdata <= {16'h0, 2'b00, index, 4'h0, armed, in_use, phase, !locked};",
     0, "lane_reset", "status read in the first cycle after lane reset"),
    ("frame_index_off", REGISTERS,
     "index <= status_hold.index;", "index <= status_hold.index + 6'd2;",
     0, "registers", "frame index"),
    ("header_not_counted", CHECKER,
     "hold_selects[3] <= count_selects(header_error, flag_valid, read_report);",
     "hold_selects[3] <= count_selects(1'b0, flag_valid, read_report);",
     0, "header", "header errors"),
    ("idle_in_packet_allowed", CHECKER,
     "else order_case[i] = in_packet || !is_idle;", "else order_case[i] = !is_idle;",
     1, "order", "order errors"),
    ("runt_accepted", CHECKER,
     "(end_blocks == 3'd3 && end_count >= 3'd2)", "(end_blocks == 3'd3 && end_count >= 3'd1)",
     0, "foreign", "not expected"),
    ("foreign_not_counted", CHECKER,
     "verdict_foreign     <= !signature_ok;", "verdict_foreign     <= 1'b0;",
     1, "foreign", "foreign frames"),
    ("fcs_not_counted", CHECKER,
     "verdict_fcs         <= !sum_fcs_ok;", "verdict_fcs         <= 1'b0;",
     0, "fcs", "FCS errors"),
    ("residue_off_by_one", CHECKER,
     "residue_expected = padded_residue(k);", "residue_expected = padded_residue(k - 1);",
     0, "fcs", "fcs_ok"),
    ("sequence_byte_order", CHECKER,
     "sequence_number[31 - 8*b -: 8] = cut_signature[8*(2 + b) +: 8];",
     "sequence_number[8*b +: 8] = cut_signature[8*(2 + b) +: 8];",
     0, "lock0", "expected"),
    ("latency_plus_one", CHECKER,
     "sum_elapsed      <= cut_time - timestamp;", "sum_elapsed      <= cut_time - timestamp + 1'b1;",
     1, "lock1", "latency"),
    ("wrong_stream", CHECKER,
     "packet_event.id     <= sum_stream[7:0];", "packet_event.id     <= sum_stream[7:0] ^ 8'h01;",
     0, "burst", "sequence"),
    ("no_packets", CHECKER,
     "packet_valid  <= sum_valid && signature_ok;", "packet_valid  <= 1'b0;",
     0, "fcs", "no packet events at all"),
    ("report_client_out_of_range", CHECKER,
     "report_event.id     <= 8'(report_client);", "report_event.id     <= 8'(report_client) + 8'd100;",
     0, "order", "report for client"),
    ("flag_write_not_merged", CHECKERS,
     "                         ^ (write_hit[p][1] ? take_foreign[1] : write_hit[p][0] && take_foreign[0])\n",
     "\n",
     0, "switch", "foreign frames"),
    ("merge_too_shallow", MERGE,
     "localparam int PACKET_DEPTH = VARIANT == 0 ? 32 : 64;",
     "localparam int PACKET_DEPTH = VARIANT == 0 ? 4 : 64;",
     0, "burst", "dropped an event"),
    ("ninth_streams_foreign", CHECKER,
     "sum_stream < 16'(streams_of(VARIANT));", "sum_stream < 16'(BASE_STREAMS);",
     0, "foreign", "never arrived"),
    ("stream_past_last_valid", CHECKER,
     "sum_stream < 16'(streams_of(VARIANT));", "sum_stream <= 16'(streams_of(VARIANT));",
     0, "foreign", "past the last"),
    ("stream_past_last_valid_b", CHECKER,
     "sum_stream < 16'(streams_of(VARIANT));", "sum_stream <= 16'(streams_of(VARIANT));",
     1, "foreign", "past the last"),
    ("last_stream_foreign_b", CHECKER,
     "sum_stream < 16'(streams_of(VARIANT));", "sum_stream < 16'(streams_of(VARIANT) - 1);",
     1, "foreign", "never arrived"),
    ("stream_high_byte_ignored", CHECKER,
     "sum_stream < 16'(streams_of(VARIANT));", "sum_stream[7:0] < 8'(streams_of(VARIANT));",
     0, "foreign", "foreign frames"),
    ("bench_crc_polynomial", BENCH,
     "32'hEDB8_8320 : crc >> 1;", "32'hEDB8_8321 : crc >> 1;",
     0, "lock0", "testbench CRC-32"),
]

VERILATOR = ["verilator", "--binary", "--timing", "--build-jobs", os.environ.get("BUILD_JOBS", "3"), "--unroll-count", "4",
             "-CFLAGS", "-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
             "--top-module", "tb_rx"]
SOURCES = ["rtl/lane_pkg.sv", "rtl/common/sync_bit.sv", "rtl/common/pulse_cross.sv",
           "rtl/common/lvt_bank.sv", "rtl/common/lvt_ram.sv", CALENDAR, REGISTERS, CHECKER,
           CHECKERS, MERGE, BENCH]


def plant(build, fault):
    name, path, text, replacement, variant, test, message = fault
    edits = text if replacement is None else [(text, replacement)]
    folder = build / name
    shutil.rmtree(folder, ignore_errors=True)
    for source in SOURCES:
        target = folder / "src" / source
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / source, target)
    content = (folder / "src" / path).read_text()
    for old, new in edits:
        if content.count(old) != 1:
            return name, False, f"text to replace found {content.count(old)} times"
        content = content.replace(old, new)
    (folder / "src" / path).write_text(content)

    cycles = 200 if variant == 0 else 3200
    command = VERILATOR + [f"-GVARIANT={variant}", f"-GDATA_CYCLES={cycles}",
                           "-Mdir", str(folder / "obj")]
    command += [str(folder / "src" / source) for source in SOURCES]
    build_result = subprocess.run(command, capture_output=True, text=True)
    if build_result.returncode != 0:
        return name, False, "does not build"
    run = subprocess.run([str(folder / "obj" / "Vtb_rx"), f"+TEST={test}"],
                         capture_output=True, text=True, timeout=900)
    output = run.stdout
    failed = f"FAIL {test}" in output
    shown = message in output
    detail = next((line for line in output.splitlines() if line.startswith("ERROR")), "")
    return name, failed and shown, detail or output.strip().splitlines()[-1]


def main():
    build = pathlib.Path(sys.argv[1]).resolve()
    chosen = sys.argv[2:]
    faults = [fault for fault in FAULTS if not chosen or fault[0] in chosen]
    caught = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=int(os.environ.get("JOBS", "5"))) as pool:
        for name, ok, detail in pool.map(lambda fault: plant(build, fault), faults):
            caught += ok
            print(f"{'CAUGHT' if ok else 'MISSED'} {name}: {detail}", flush=True)
    print(f"{caught} passed, {len(faults) - caught} failed")
    return 0 if caught == len(faults) else 1


if __name__ == "__main__":
    sys.exit(main())
