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
     "holdoff <= 2'(LEVELS);",
     "holdoff <= 2'(LEVELS - 1);"),
    ("take_error_lost", "take_error", "pacer_array.sv",
     "take_error <= 1'b1;",
     "take_error <= 1'b0;"),
    ("take_without_credit", "take_error", "pacer_array.sv",
     "take_lands[p][s] = take_named[p][s] && holding[s] && choice_valid[s / PER_CLIENT];",
     "take_lands[p][s] = take_named[p][s] && choice_valid[s / PER_CLIENT];"),
    ("take_of_offer", "drain", "pacer_array.sv",
     "&& take_stream_group[s / GROUP][p] == 3'(s % PER_CLIENT);",
     "&& choice_stream[s / PER_CLIENT] == 3'(s % PER_CLIENT);"),
    ("take_at_once", "take_named", None, "PACER_TAKE_DELAY", "0"),
    ("landing_ungated", "take_once", "pacer_array.sv",
     "take_lands[p][s] = take_named[p][s] && holding[s] && choice_valid[s / PER_CLIENT];",
     "take_lands[p][s] = take_named[p][s] && holding[s];"),
    ("holdoff_from_landed", "take_once", "pacer_array.sv",
     ".take          (take_hit[c]),",
     ".take          (|take[c*PER_CLIENT +: PER_CLIENT]),"),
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

    result = subprocess.run([str(RUN), "4", "8", "20000"], env=env, capture_output=True, text=True)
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
