#!/usr/bin/env python3
"""Plant one fault at a time in a copy of the pacer RTL and require that the
testbench check named for it fails."""

import concurrent.futures
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
RTL = ROOT / "rtl" / "role"
BUILD = ROOT / "build" / "pacer" / "mutants"
RUN = ROOT / "tests" / "unit" / "pacer" / "run.sh"

# name, check that must fail, file, text, replacement; a mutant without a file
# changes the builder model through the environment instead
MUTANTS = [
    ("start_late", "first_credit", "pacer_stream.sv",
     "    if (rst_stream || load || run_restart)\n      acc <= '0;",
     "    if (rst_stream || load || run_restart)\n      acc <= '1;"),
    ("credit_on_positive", "credit_schedule", "pacer_stream.sv",
     "assign credit = running & ~acc[32];",
     "assign credit = running & ~acc[32] & (acc != '0);"),
    ("carry_generate", "credit_schedule", "pacer_stream.sv",
     "pacer_carry #(.WIDTH(32), .INIT(16'h665A)",
     "pacer_carry #(.WIDTH(32), .INIT(16'h665B)"),
    ("rate_off_by_one", "credit_count", "pacer_array.sv",
     "load_m         <= shadow_n - shadow_d;",
     "load_m         <= shadow_n - shadow_d + 32'd1;"),
    ("commit_keeps_phase", "commit_restart", "pacer_stream.sv",
     "if (rst_stream || load || run_restart)",
     "if (rst_stream || run_restart)"),
    ("span_copy_late", "load_copies", "pacer_array.sv",
     "load_n_span[p]      <= shadow_n;",
     "if (apply_pulse) load_n_span[p] <= shadow_n;"),
    ("accept_n_equal_d", "refused_commit", "pacer_array.sv",
     "shadow_n >= shadow_d",
     "shadow_n > shadow_d"),
    ("latest_deadline", "edf_order", "pacer_chooser.sv",
     "assign pick_upper = key[level][2*node+1] < key[level][2*node];",
     "assign pick_upper = key[level][2*node+1] > key[level][2*node];"),
    ("tie_to_upper", "edf_ties", "pacer_chooser.sv",
     "assign pick_upper = key[LEVELS-1][1] < key[LEVELS-1][0];",
     "assign pick_upper = key[LEVELS-1][1] <= key[LEVELS-1][0];"),
    ("short_holdoff", "take_drop", "pacer_chooser.sv",
     "holdoff <= HOLDOFF_BITS'(LEVELS);",
     "holdoff <= HOLDOFF_BITS'(LEVELS - 1);"),
    ("take_error_lost", "take_error", "pacer_array.sv",
     "take_error <= 1'b1;",
     "take_error <= 1'b0;"),
    ("take_without_credit", "take_error", "pacer_array.sv",
     "take_lands[p][s] = take_named[p][s] && holding[s] && choice_valid[client_of_stream(VARIANT, s)];",
     "take_lands[p][s] = take_named[p][s] && choice_valid[client_of_stream(VARIANT, s)];"),
    ("take_of_offer", "drain", "pacer_array.sv",
     "&& take_stream_group[group_of(s)][p] == INDEX_BITS'(index_of_stream(VARIANT, s));",
     "&& choice_stream[client_of_stream(VARIANT, s)] == INDEX_BITS'(index_of_stream(VARIANT, s));"),
    ("take_at_once", "take_named", None, "PACER_TAKE_DELAY", "0"),
    ("landing_ungated", "take_once", "pacer_array.sv",
     "take_lands[p][s] = take_named[p][s] && holding[s] && choice_valid[client_of_stream(VARIANT, s)];",
     "take_lands[p][s] = take_named[p][s] && holding[s];"),
    ("holdoff_from_landed", "take_once", "pacer_array.sv",
     ".take          (take_hit[c]),",
     ".take          (|take[stream_of(VARIANT, c, 0) +: base_per_client_of(VARIANT)]\n"
     "                    || (COUNT > base_per_client_of(VARIANT) && take[stream_of(VARIANT, c, COUNT - 1)])),"),
    ("take_ignored", "drain", "pacer_stream.sv",
     "    .c   ({8{take}}),",
     "    .c   ('0),"),
    ("clear_keeps_peak", "peak_credits", "pacer_stream.sv",
     "else if (clear || (step_up && !lost && count == peak))",
     "else if (step_up && !lost && count == peak)"),
    ("count_wraps", "overflow", "pacer_stream.sv",
     "assign lost    = step_up & count_sum[8];",
     "assign lost    = 1'b0;"),
    ("clear_drops_peak", "overflow", "pacer_stream.sv",
     "    else if (clear && lost)\n      peak <= '1;\n",
     ""),
    ("period_wraps", "period", "pacer_divider.sv",
     "period <= quotient[31:16] != 16'd0 ? 16'hFFFF : quotient[15:0];",
     "period <= quotient[15:0];"),
    ("start_high_word", "registers", "pacer_array.sv",
     "run_start_high <= run_start_time[47:32];",
     "run_start_high <= run_start_time[31:16];"),
    ("rate_kept_over_reset", "reset", "pacer_stream.sv",
     "      active  <= 1'b0;\n      rated   <= 1'b0;",
     "      active  <= 1'b0;"),
    ("ninth_takes_flagged", "take_error", "pacer_array.sv",
     "          if (BASE_STREAMS + g < STREAMS && take_landed[p][(BASE_STREAMS + g) % STREAMS])\n"
     "            group_landed[p][g] <= 1'b1;\n",
     ""),
    ("ninth_commit_shifted", "ninth_stream", "pacer_array.sv",
     "target_ninth_group[g] <= target == 8'(BASE_STREAMS + g);",
     "target_ninth_group[g] <= target == 8'(BASE_STREAMS + (g + 1) % 16);"),
    ("ninth_never_chosen", "edf_nine", "pacer_chooser.sv",
     "assign key[0][s] = {~holding[s], deadline[s]};",
     "assign key[0][s] = {~holding[s] | (s == 8), deadline[s]};"),
    ("index_three_bits", "membership", "pacer_array.sv",
     "&& take_stream_group[group_of(s)][p] == INDEX_BITS'(index_of_stream(VARIANT, s));",
     "&& take_stream_group[group_of(s)][p][2:0] == 3'(index_of_stream(VARIANT, s));"),
    ("window_of_160", "membership", "pacer_array.sv",
     "stream_ok       <= req_addr[15:4] < 12'(STREAMS);",
     "stream_ok       <= req_addr[15:4] < 12'(BASE_STREAMS);"),
    ("commit_past_last", "membership", "pacer_array.sv",
     "commit_ok       <= req_wdata[7:0] < 8'(STREAMS);",
     "commit_ok       <= req_wdata[7:0] <= 8'(STREAMS);"),
    ("clear_wins_overflow", "set_wins", "pacer_stream.sv",
     "    if (rst_stream)\n      overflow <= 1'b0;\n    else if (lost)\n      overflow <= 1'b1;\n"
     "    else if (clear)\n      overflow <= 1'b0;",
     "    if (rst_stream || clear)\n      overflow <= 1'b0;\n    else if (lost)\n      overflow <= 1'b1;"),
    ("clear_wins_refused", "set_wins", "pacer_stream.sv",
     "    if (rst_stream)\n      refused <= 1'b0;\n    else if (refuse)\n      refused <= 1'b1;\n"
     "    else if (clear)\n      refused <= 1'b0;",
     "    if (rst_stream || clear)\n      refused <= 1'b0;\n    else if (refuse)\n      refused <= 1'b1;"),
    ("clear_wins_take_error", "set_wins", "pacer_array.sv",
     "    if (rst_control)\n      take_error <= 1'b0;\n    else if",
     "    if (rst_control || (state == DECODE && req_write && hit_global))\n      take_error <= 1'b0;\n    else if"),
]


def run_mutant(mutant):
    name, check, filename, text, replacement = mutant
    rtl = BUILD / name / "rtl"
    shutil.rmtree(BUILD / name, ignore_errors=True)
    shutil.copytree(RTL, rtl)
    env = dict(os.environ, PACER_RTL=str(rtl), PACER_BUILD=str(BUILD / name))
    if filename is None:
        env[text] = replacement
    else:
        target = rtl / filename
        source = target.read_text()
        if source.count(text) != 1:
            return name, check, "not applied (text found %d times)" % source.count(text)
        target.write_text(source.replace(text, replacement))

    result = subprocess.run([str(RUN), "0", "20000"], env=env, capture_output=True, text=True)
    (BUILD / name / "run.log").write_text(result.stdout + result.stderr)
    caught = any(line.startswith("FAIL " + check + " ") for line in result.stdout.splitlines())
    if caught and result.returncode != 0:
        return name, check, "caught"
    return name, check, "MISSED (exit %d)" % result.returncode


def main():
    # Mutant names on the command line run only those. PACER_MUTANT_JOBS sets
    # how many run side by side.
    chosen = [m for m in MUTANTS if not sys.argv[1:] or m[0] in sys.argv[1:]]
    BUILD.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=int(os.environ.get("PACER_MUTANT_JOBS", "8"))) as pool:
        results = list(pool.map(run_mutant, chosen))
    missed = 0
    for name, check, verdict in results:
        print("%-22s %-16s %s" % (name, check, verdict))
        if verdict != "caught":
            missed += 1
    print("%d passed, %d failed" % (len(results) - missed, missed))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
