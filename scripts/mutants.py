#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutants.tsv"
RUNNING = set()
FIELDS = ["id", "file", "anchor", "occurrence", "operator", "check", "status", "note"]

# OPERATORS
# Each operator finds its target in one line and rewrites only the first match.
OPERATORS = {
    "negate-condition": (re.compile(r"\bif\s*\((.*)\)"), lambda m: f"if (!({m.group(1)}))"),
    "swap-plus-minus": (re.compile(r"(?<=[\w\)\]]) ([+-]) (?=[\w\(])"),
                        lambda m: " - " if m.group(1) == "+" else " + "),
    "flip-bit-constant": (re.compile(r"1'b([01])"), lambda m: "1'b0" if m.group(1) == "1" else "1'b1"),
    "off-by-one-compare": (re.compile(r"(?<=[\w\)\]] )(==|!=)(?= [\w\(])"),
                           lambda m: "!=" if m.group(1) == "==" else "=="),
    "lpf-io-type": (re.compile(r"IO_TYPE=LVDS\b"), lambda m: "IO_TYPE=LVCMOS25"),
    "lpf-site": (re.compile(r'SITE "([A-Z]+)(\d+)"'), lambda m: f'SITE "{m.group(1)}{int(m.group(2)) + 1}"'),
}

RTL_OPERATORS = ["negate-condition", "swap-plus-minus", "flip-bit-constant", "off-by-one-compare"]
LPF_OPERATORS = ["lpf-io-type", "lpf-site"]

# CHECKS
# The check that must catch a fault in each file, as a command run in the copy.
UNIT_CHECKS = [
    (re.compile(r"rtl/role/pacer_"), "make -C tests/unit/pacer"),
    (re.compile(r"rtl/role/(tx_|packet_builder|builder_settings|oh_cross|error_injector)"), "make -C tests/unit/tx"),
    (re.compile(r"rtl/role/rx_"), "make -C tests/unit/rx"),
    (re.compile(r"rtl/(role/stats|common/cdc_fifo)"), "make -C tests/unit/stats"),
    (re.compile(r"rtl/shell/(host_bridge|reg_master|time_base|reset_ctrl)"), "make -C tests/unit/host"),
    (re.compile(r"rtl/shell/(tx_link|rx_link|link_|rx_clock_monitor)"), "make -C tests/unit/link"),
    (re.compile(r"constr/"), "python3 scripts/check_constraints.py"),
]
TOP_CHECK = "make top-smoke"


def check_for(path, top):
    if top:
        return TOP_CHECK
    for pattern, command in UNIT_CHECKS:
        if pattern.search(path):
            return command
    return TOP_CHECK


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def write_table(rows):
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def is_code(line):
    stripped = line.strip()
    return stripped and not stripped.startswith("//") and not stripped.startswith("#")


def candidates(path, operators, between=None):
    lines = (ROOT / path).read_text().splitlines()
    inside = between is None
    seen = {}
    found = []
    for text in lines:
        anchor = text.strip()
        occurrence = seen.get(anchor, 0)
        seen[anchor] = occurrence + 1
        if between is not None:
            if between[0] in text:
                inside = True
            elif between[1] in text:
                inside = False
        if not inside or not is_code(text):
            continue
        for name in operators:
            if OPERATORS[name][0].search(text):
                found.append((anchor, occurrence, name))
    return found


def draw(args):
    rows = read_table()
    taken = {(row["file"], row["anchor"], row["occurrence"], row["operator"]) for row in rows}
    generator = random.Random(args.seed)
    files = sorted({str(p.relative_to(ROOT)) for pattern in args.files for p in ROOT.glob(pattern)})
    added = 0
    attempts = 0
    while added < args.count and attempts < 10000:
        attempts += 1
        path = generator.choice(files)
        operators = LPF_OPERATORS if path.endswith(".lpf") else RTL_OPERATORS
        pool = candidates(path, operators, args.between)
        if not pool:
            continue
        anchor, occurrence, operator = generator.choice(pool)
        key = (path, anchor, str(occurrence), operator)
        if key in taken:
            continue
        taken.add(key)
        number = len(rows) + 1
        rows.append({
            "id": f"M{number:02d}", "file": path, "anchor": anchor, "occurrence": str(occurrence),
            "operator": operator, "check": check_for(path, args.top), "status": "active", "note": "",
        })
        added += 1
    write_table(rows)
    print(f"drew {added} rows into {TABLE.relative_to(ROOT)}")


def copy_tree(destination):
    if destination.exists():
        shutil.rmtree(destination)
    tracked = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, capture_output=True, check=True).stdout
    for name in tracked.decode().split("\0"):
        if not name or name.startswith("build"):
            continue
        source = ROOT / name
        if source.is_file():
            target = destination / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target)


def apply_fault(row, destination):
    copy_tree(destination)
    path = destination / row["file"]
    if not path.is_file():
        raise LookupError(f"{row['file']} does not exist")
    lines = path.read_text().splitlines(keepends=True)
    wanted = int(row["occurrence"])
    seen = 0
    for index, text in enumerate(lines):
        if text.strip() != row["anchor"]:
            continue
        if seen == wanted:
            pattern, replace = OPERATORS[row["operator"]]
            changed = pattern.sub(replace, text, count=1)
            if changed == text:
                raise LookupError(f"operator {row['operator']} does not apply to '{text.strip()}'")
            lines[index] = changed
            path.write_text("".join(lines))
            return text.strip(), changed.strip()
        seen += 1
    raise LookupError(f"line not found in {row['file']}: {row['anchor']}")


def run_check(command, destination, timeout):
    # The check runs in a session of its own, so that a time-out ends its
    # tools and not only the shell that started them.
    start = time.monotonic()
    with (destination / "mutant.log").open("w") as handle:
        process = subprocess.Popen(command, shell=True, cwd=destination, stdout=handle,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        RUNNING.add(process.pid)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
        finally:
            if process.poll() is None:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            RUNNING.discard(process.pid)
    return status, time.monotonic() - start


def stop(number, frame):
    for pid in list(RUNNING):
        try:
            os.killpg(pid, signal.SIGKILL)
        except ProcessLookupError:
            pass
    os._exit(1)


def clean_run(command, work, timeout, clean):
    name = "clean-" + hashlib.sha256(command.encode()).hexdigest()[:8]
    destination = Path(work) / name
    copy_tree(destination)
    status, seconds = run_check(command, destination, timeout)
    clean[command] = status == 0
    return command, destination, status, seconds


def clean_elsewhere(command, test, work, timeout, clean):
    # The test waits for the step that ran the check on the unchanged tree and
    # exits 0 only if the check passed there.
    name = "clean-" + hashlib.sha256(command.encode()).hexdigest()[:8]
    destination = Path(work) / name
    destination.mkdir(parents=True, exist_ok=True)
    status, seconds = run_check(test, destination, timeout)
    clean[command] = status == 0
    return command, destination, status, seconds


def mutant_run(row, work, timeout, clean):
    destination = Path(work) / row["id"]
    try:
        before, after = apply_fault(row, destination)
    except LookupError as error:
        return row, None, str(error), None, 0.0
    if clean.get(row["check"]) is False:
        return row, (before, after), None, None, 0.0
    status, seconds = run_check(row["check"], destination, timeout)
    return row, (before, after), None, status, seconds


def run(args):
    rows = [row for row in read_table() if row["status"] == "active"]
    if args.only:
        rows = [row for row in rows if row["id"] in args.only]
    if not rows:
        print("no active mutants in the table")
        print("0 passed, 1 failed")
        return 1

    # CLEAN RUNS
    # A fault counts as caught only if its check passes on an unchanged copy,
    # because a check that fails anyway (a missing tool, a broken build) would
    # catch every fault.
    checks = {row["check"] for row in rows}
    elsewhere = {command: test for command, test in args.clean_from if command in checks}
    commands = sorted(checks - set(args.clean) - set(elsewhere))
    clean = {command: True for command in args.clean}

    # LONGEST FIRST
    # Clean runs go ahead of the rows, and rows judged by the top-level smoke
    # case, which builds two models, ahead of the unit rows.
    queue = sorted(rows, key=lambda row: row["check"] != TOP_CHECK)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        clean_jobs = [pool.submit(clean_run, command, args.work, args.timeout, clean) for command in commands]
        mutant_jobs = {row["id"]: pool.submit(mutant_run, row, args.work, args.timeout, clean) for row in queue}
        for job in clean_jobs:
            command, destination, status, seconds = job.result()
            verdict = "passes" if status == 0 else "timed out" if status is None else f"FAILS (exit {status})"
            print(f"clean   '{command}' {verdict} on the unchanged copy in {seconds:.0f}s, see {destination}/mutant.log")
        results = [mutant_jobs[row["id"]].result() for row in rows]

    for command, test in sorted(elsewhere.items()):
        command, destination, status, seconds = clean_elsewhere(command, test, args.work, args.timeout, clean)
        verdict = "passed" if status == 0 else "timed out" if status is None else "FAILED or did not run"
        print(f"clean   '{command}' {verdict} in its own CI step, waited {seconds:.0f}s after the rows")

    caught = 0
    failed = 0
    for row, change, error, status, seconds in results:
        name = f"{row['id']} {row['file']} {row['operator']}"
        if error:
            failed += 1
            print(f"BROKEN  {name}: {error}")
        elif not clean[row["check"]]:
            failed += 1
            print(f"UNJUDGED {name}: '{row['check']}' does not pass on the unchanged copy")
        elif status is None:
            failed += 1
            print(f"TIMEOUT {name}: '{row['check']}' ran past {args.timeout}s")
        elif status != 0:
            caught += 1
            digest = hashlib.sha256(change[1].encode()).hexdigest()[:8]
            print(f"caught  {name} [{digest}] by '{row['check']}' in {seconds:.0f}s")
        else:
            failed += 1
            print(f"MISSED  {name}: '{change[0]}' -> '{change[1]}' passed '{row['check']}' in {seconds:.0f}s")
    print(f"{caught} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    signal.signal(signal.SIGTERM, stop)
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--top", action="store_true", help="judge the rows by the top-level smoke test")
    draw_parser.add_argument("--between", nargs=2, metavar=("START", "END"),
                             help="draw only from the lines after one holding START and before one holding END")
    draw_parser.add_argument("files", nargs="+")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--work", default=str(ROOT / "build" / "mutants"))
    run_parser.add_argument("--timeout", type=int, default=1800)
    run_parser.add_argument("--jobs", type=int, default=4, help="rows checked side by side")
    run_parser.add_argument("--clean", action="append", default=[],
                            help="a check already seen to pass on the unchanged tree")
    run_parser.add_argument("--clean-from", nargs=2, action="append", default=[], metavar=("CHECK", "TEST"),
                            help="a check run on the unchanged tree by another step; TEST waits for that step "
                                 "and exits 0 only if the check passed there")
    run_parser.add_argument("only", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
