#!/usr/bin/env python3
"""Plants one fault at a time in a copy of the transmit RTL and checks that the
testbench fails on it. Ends with the checks that no fault made fail."""

import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent

# name, file under rtl/role (or under rtl when a folder is given), text to find, replacement, scenario
FAULTS = [
    ("fcs_unzero_count", "packet_builder.sv", "3'(3'd4 - write_remaining[2:0])", "3'(3'd5 - write_remaining[2:0])", "packets"),
    ("crc_last_word", "packet_builder.sv", "decide_remaining[2:0] >= 3'd5)", "decide_remaining[2:0] >= 3'd4)", "packets"),
    ("template_one_byte_long", "packet_builder.sv", "decide_header[2:0] > 3'(b))", "decide_header[2:0] >= 3'(b))", "packets"),
    ("fill_byte_order", "packet_builder.sv", "{decide_block, 3'(b)}", "{decide_block, 3'(7 - b)}", "packets"),
    ("timestamp_offset", "packet_builder.sv", "TIMESTAMP_OFFSET = 48'd3", "TIMESTAMP_OFFSET = 48'd2", "packets"),
    ("signature_check_seed", "packet_builder.sv", "16'hFFFF, 8'h0)", "16'hFFFE, 8'h0)", "packets"),
    ("no_gap_after_terminate", "packet_builder.sv", "KIND_TERMINATE: next_state.phase = PHASE_GAP;", "KIND_TERMINATE: next_state.phase = PHASE_READY;", "packets"),
    ("signature_lane_short", "packet_builder.sv", "classes[b][r][1] = r - b >= 5 && r - b <= 4 + SIGNATURE_BYTES;",
     "classes[b][r][1] = r - b >= 6 && r - b <= 4 + SIGNATURE_BYTES;", "packets"),
    ("unzero_copy_data_only", "packet_builder.sv", "if (write_kind == KIND_DATA || write_kind == KIND_TERMINATE) fcs_unzero_crc",
     "if (write_kind == KIND_DATA) fcs_unzero_crc", "packets"),
    ("terminate_count", "packet_builder.sv", "terminate_type(fcs_remaining[2:0])", "terminate_type(fcs_remaining[2:0] + 3'd1)", "packets"),
    ("length_short", "packet_builder.sv", "start_state.remaining = memory_data[13:0];", "start_state.remaining = memory_data[13:0] - 14'd8;", "packets"),
    ("header_pair_unchecked", "builder_settings.sv", "settings_write  = reply_valid && reply_kind == OP_SETTINGS && reply_consistent;", "settings_write  = reply_valid && reply_kind == OP_SETTINGS;", "registers"),
    ("choice_wrong_group", "packet_builder.sv", "fetch_choice        <= read_group_choice[read_group];", "fetch_choice        <= read_group_choice[read_group ^ 1'b1];", "packets"),
    ("take_wrong_client", "packet_builder.sv", "take_client         <= decide_client;", "take_client         <= decide_client ^ 7'd1;", "packets"),
    ("start_pulse_lost", "packet_builder.sv", "tx_start_valid <= starting;", "tx_start_valid <= starting && decide_client != 7'd0;", "packets"),
    ("idle_payload", "packet_builder.sv", "default:        block_base = {56'h0, TYPE_IDLE, SYNC_CONTROL};", "default:        block_base = {56'h1, TYPE_IDLE, SYNC_CONTROL};", "packets"),
    ("sideband_late", "packet_builder.sv", "block_client <= output_client;", "block_client <= fcs_client;", "packets"),
    ("no_current_forwarding", "packet_builder.sv", "fetch_from_current[q] <= pending_valid[q] &&", "fetch_from_current[q] <= 1'b0 &&", "switch_ack"),
    ("no_address_forwarding", "packet_builder.sv", "memory_address = state.phase == PHASE_READY\n                          ? ADDRESS_BITS'(SETTINGS_BASE + 32'(choice_number))\n                          : ADDRESS_BITS'((32'(stream_number) << WORD_SHIFT) + 32'(state.block[",
     "memory_address = fetch_state.phase == PHASE_READY\n                          ? ADDRESS_BITS'(SETTINGS_BASE + 32'(choice_number))\n                          : ADDRESS_BITS'((32'(stream_number) << WORD_SHIFT) + 32'(fetch_state.block[", "switch_ack"),
    ("take_stream_stale", "packet_builder.sv", "take_stream         <= decide_choice_stream;", "take_stream         <= fetch_choice_stream;", "packets"),
    ("no_recent_forwarding", "packet_builder.sv", "fetch_from_recent[q]  <= current_valid[q] &&", "fetch_from_recent[q]  <= 1'b0 &&", "switch_ack"),
    ("no_crc_forwarding", "packet_builder.sv", "decide_crc_from_current[q] <= current_valid[q] &&", "decide_crc_from_current[q] <= 1'b0 &&", "switch_ack"),
    ("sequence_step", "builder_settings.sv", "sequence_write_data[p] = held_sequence[p] + 32'd1;", "sequence_write_data[p] = held_sequence[p] + 32'd2;", "packets"),
    ("length_check_off", "builder_settings.sv", "request_wdata >= 32'd64 && request_wdata <= 32'd9216", "request_wdata <= 32'd9216", "registers"),
    ("no_register_ack", "builder_settings.sv", "reg_ack   <= reply_valid;", "reg_ack   <= 1'b0;", "registers"),
    ("overhead_crc_seed", "tx_calendar.sv", "oh0_crc_next = 16'hFFFF;", "oh0_crc_next = 16'hFFFE;", "packets"),
    ("frame_index_wrap", "tx_calendar.sv", "frame <= frame == 6'(MULTIFRAME - 1)", "frame <= frame == 6'(MULTIFRAME - 2)", "packets"),
    ("frame_length", "tx_calendar.sv", "last_cycle = cycle == CYCLE_BITS'(DATA_CYCLES);", "last_cycle = cycle == CYCLE_BITS'(DATA_CYCLES - 2);", "packets"),
    ("switch_number_always_sent", "tx_calendar.sv", "requesting ? switch_number : 8'h0", "switch_number", "switch_no_ack"),
    ("stale_number_taken", "tx_calendar.sv", "far_ack_number == switch_number)", "far_ack_number + 8'd1 == switch_number)", "stale_ack"),
    ("calendar_not_compared", "tx_calendar.sv", "far_ack && far_ack_cal == !in_use && far_ack_number", "far_ack && far_ack_number", "stale_ack"),
    ("alignment_ignored", "tx_calendar.sv", "assign accept             = overhead_valid && locked && aligned;", "assign accept             = overhead_valid && locked;", "stale_ack"),
    ("rdi_ignores_alignment", "tx_calendar.sv", "!(locked && aligned),", "!locked,", "stale_ack"),
    ("wait_one_short", "tx_calendar.sv", "wait_count <= 8'd1;", "wait_count <= 8'd2;", "switch_no_ack"),
    ("announce_at_once", "tx_calendar.sv", "assign switch_now   = boundary && switch_state == SWITCH_ANNOUNCE;", "assign switch_now   = overhead_cycle && frame == 6'd1 && switch_state == SWITCH_ANNOUNCE;", "switch_ack"),
    ("done_never_cleared", "tx_calendar.sv", "if (status_read) switch_done <= 1'b0;", "if (1'b0) switch_done <= 1'b0;", "switch_ack"),
    ("status_state_hidden", "tx_calendar.sv", "switch_number, 5'h0, switch_state, in_use}", "switch_number, 5'h0, 2'b00, in_use}", "switch_ack"),
    ("reply_without_ready", "tx_calendar.sv", "if (far_request && rx_cal_ready[far_request_cal]) begin", "if (far_request) begin", "far_end"),
    ("reply_kept", "tx_calendar.sv", "        reply <= 1'b0;\n", "        reply <= reply;\n", "far_end"),
    ("ready_not_readable", "tx_calendar.sv", "else if (at_rx_ready)  reg_rdata <= {30'h0, rx_cal_ready};", "else if (at_rx_ready)  reg_rdata <= 32'h0;", "far_end"),
    ("oh_status_shifted", "tx_calendar.sv", "far_ack_number, far_ack_cal, far_ack};", "far_ack_number, far_ack, far_ack_cal};", "stale_ack"),
    ("write_to_calendar_in_use", "tx_calendar.sv", "switch_state == SWITCH_IDLE && slot_cal != in_use;", "switch_state == SWITCH_IDLE;", "registers"),
    ("duplicate_client", "tx_calendar.sv", "(!lookup_used || new_entry == lookup_entry)", "1'b1", "registers"),
    ("control_not_readable", "tx_calendar.sv", "if (at_control)        reg_rdata <= {16'h0, wait_setting, 6'h0, acknowledge_setting, 1'b0};", "if (at_control)        reg_rdata <= 32'h0;", "registers"),
    ("calendar_entry_unreadable", "tx_calendar.sv", "else if (slot_access)  reg_rdata <= {25'h0, slot_entry};", "else if (slot_access)  reg_rdata <= 32'h0;", "registers"),
    ("unknown_address_answered", "tx_calendar.sv", "else                   reg_err   <= 1'b1;", "else                   reg_err   <= 1'b0;", "registers"),
    ("template_read_half", "builder_settings.sv", "default:      reply_data <= response_high ? host_read_data[63:32] : host_read_data[31:0];", "default:      reply_data <= host_read_data[31:0];", "registers"),
    ("sequence_read_stale", "builder_settings.sv", "OP_SEQ_READ: reply_data <= host_read_sequence;", "OP_SEQ_READ: reply_data <= host_read_sequence - 32'd1;", "registers"),
    ("calendar_write_during_switch", "tx_calendar.sv", "(data[0] && switch_state != SWITCH_IDLE)", "(1'b0)", "switch_ack"),
    ("ack_ignored", "tx_calendar.sv", "acknowledged <= 1'b1;", "acknowledged <= 1'b0;", "switch_ack"),
    ("done_never_set", "tx_calendar.sv", "switch_done  <= 1'b1;", "switch_done  <= 1'b0;", "switch_ack"),
    ("reply_never_set", "tx_calendar.sv", "reply        <= 1'b1;", "reply        <= 1'b0;", "far_end"),
    ("wait_zero_kept", "tx_calendar.sv", "wait_count <= 8'd1;", "wait_count == 8'd1;", "switch_no_ack"),
    ("wait_not_counted", "tx_calendar.sv", "wait_count <= wait_count - 8'd1;", "wait_count <= wait_count;", "switch_no_ack"),
    ("in_use_stuck", "tx_calendar.sv", "in_use       <= !in_use;", "in_use       <= in_use;", "switch_ack"),
    ("ack_mode_ignored", "tx_calendar.sv", "acknowledge_mode ? acknowledged :", "acknowledge_mode ? 1'b1 :", "switch_ack"),
    ("acknowledged_kept", "tx_calendar.sv", "acknowledge_mode <= data[1];\n            acknowledged     <= 1'b0;", "acknowledge_mode <= data[1];", "switch_ack"),
    ("ack_ignored_stale", "tx_calendar.sv", "acknowledged <= 1'b1;", "acknowledged <= 1'b0;", "stale_ack"),
    ("no_starts_stale", "packet_builder.sv", "decide_choice && start_allowed;", "decide_choice && start_allowed && decide_kind == KIND_EMPTY;", "stale_ack"),
    ("no_starts_switch", "packet_builder.sv", "decide_choice && start_allowed;", "decide_choice && start_allowed && decide_kind == KIND_EMPTY;", "switch_ack"),
    ("no_starts_no_ack", "packet_builder.sv", "decide_choice && start_allowed;", "decide_choice && start_allowed && decide_kind == KIND_EMPTY;", "switch_no_ack"),
    ("live_write_ignored", "common/lvt_ram.sv", "read_live[r][g] = late[r][g] ? late_live[r][g] : |span_live[r][g];", "read_live[r][g] = |span_live[r][g];", "seq_after_start"),
    ("sequence_host_address", "builder_settings.sv", "sequence_next ? stream_index[7:0] : next_start_stream[1];", "next_start_stream[1];", "registers"),
    ("injection_never_counted", "error_injector.sv", "assign done = |block_done || overhead_late || packet_done;", "assign done = |block_done || overhead_late;", "inject"),
    ("lock_crossing_stuck", "oh_cross.sv", ".in(rx_frame_locked), .out(rx_locked)", ".in(1'b1), .out(rx_locked)", "stale_ack"),
    ("ninth_stream_number", "packet_builder.sv", "stream_number_of(VARIANT, fetch_client, state.stream);",
     "stream_number_of(VARIANT, fetch_client, state.stream & 4'd7);", "packets"),
    ("start_stream_past_last", "packet_builder.sv", "tx_start_stream     <= decide_choice_number;",
     "tx_start_stream     <= decide_choice_number + 8'd16;", "packets"),
    ("settings_address_wraps", "builder_settings.sv", "ADDRESS_BITS'(SETTINGS_BASE + 32'(stream_index));",
     "ADDRESS_BITS'(SETTINGS_BASE + 32'(stream_index[6:0]));", "registers"),
]


def run(command, log):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode


def build(root, work):
    rtl = [root / "rtl/lane_pkg.sv"]
    rtl += [work / "common" / name for name in ("sync_bit.sv", "lvt_bank.sv", "lvt_ram.sv")]
    rtl += [work / "role" / name for name in
            ("oh_cross.sv", "tx_calendar.sv", "builder_settings.sv", "packet_builder.sv", "tx_builders.sv",
             "error_injector.sv")]
    model = root / "sim/model"
    command = ["verilator", "--cc", "--exe", "--build", "-j", "1", "-O3", "--quiet-stats", "-Wno-fatal",
               "--top-module", "tx_harness", "-GVARIANT=0", "--Mdir", str(work / "obj"), "-o", "tx_bench",
               "-CFLAGS", f"-O2 -std=c++17 -I{model} -DTX_VARIANT=0", str(HERE / "lint.vlt")]
    command += [str(path) for path in rtl]
    command += [str(HERE / "tx_harness.sv"), str(HERE / "tx_bench.cpp"), str(model / "packet.cpp"),
                str(model / "line_format.cpp")]
    return run(command, work / "build.log") == 0


def plant(root, build_dir, fault):
    name, file, find, replace, test = fault
    work = build_dir / name
    if work.exists():
        shutil.rmtree(work)
    for folder in ("role", "common"):
        (work / folder).mkdir(parents=True)
        for source in (root / "rtl" / folder).glob("*.sv"):
            shutil.copy(source, work / folder / source.name)
    target = work / (file if "/" in file else "role/" + file)
    text = target.read_text()
    if text.count(find) != 1:
        return name, test, "missing", [], []
    target.write_text(text.replace(find, replace))
    if not build(root, work):
        return name, test, "build", [], []
    code = run([str(work / "obj" / "tx_bench"), test], work / "run.log")
    log = (work / "run.log").read_text()
    checks = sorted(set(re.findall(r"^error ([a-z ]+):", log, re.M)))
    verdicts = re.findall(r"^FAIL (.+)$", log, re.M)
    return name, test, "caught" if code != 0 and (checks or verdicts) else "missed", checks, verdicts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=pathlib.Path, required=True)
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    args.build.mkdir(parents=True, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda fault: plant(args.root, args.build, fault), FAULTS))

    caught_checks, caught_verdicts = set(), set()
    bad = 0
    for name, test, outcome, checks, verdicts in results:
        good = outcome == "caught"
        bad += not good
        caught_checks.update(checks)
        caught_verdicts.update(verdicts)
        shown = ", ".join(checks + [f'"{v}"' for v in verdicts[:3]])
        print(f"{'PASS' if good else 'FAIL'} fault {name} in {test}: {outcome} ({shown})")

    # checks that exist in the bench but no fault made fail
    bench = (HERE / "tx_bench.cpp").read_text()
    all_checks = set(re.findall(r'fail\("([a-z ]+)"', bench))
    all_verdicts = set(re.findall(r'verdict\("([^"]+)"', bench))
    for check in sorted(all_checks - caught_checks):
        print(f"note check never failed: {check}")
    for verdict in sorted(all_verdicts):
        if not any(v.startswith(verdict) for v in caught_verdicts):
            print(f"note verdict never failed: {verdict}")
    print(f"{len(results) - bad} passed, {bad} failed")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
