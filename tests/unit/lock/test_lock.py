#!/usr/bin/env python3
"""Checks scripts/shell_lock.py and scripts/lock_compare.py on a hand-written
placed netlist (tests/cases/lock/placed.json): a lock compared with the lock
of the same shell passes, and one of a moved or changed shell fails."""
import copy
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
BASE = json.loads((ROOT / "tests" / "cases" / "lock" / "placed.json").read_text())
BUILD = Path(os.environ.get("LOCK_BUILD", ROOT / "build" / "lock" / "unit"))


def lock_of(name, design):
    placed = BUILD / f"{name}.placed.json"
    placed.write_text(json.dumps(design))
    lock = BUILD / f"{name}.lock.json"
    subprocess.run([sys.executable, str(ROOT / "scripts" / "shell_lock.py"), str(placed), str(lock), "--run", name],
                   check=True, capture_output=True)
    return lock


def compare(first, second):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "lock_compare.py"), str(first), str(second)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout.strip()


def edited(edit):
    design = copy.deepcopy(BASE)
    edit(design["modules"]["lane_top"]["cells"])
    return design


def move_shell_cell(cells):
    cells["shell.hold_q"]["attributes"]["NEXTPNR_BEL"] = "X12/Y10/SLICEB.FF1"


def change_shell_lut(cells):
    cells["shell.sum"]["parameters"]["INITVAL"] = "0110011001100111"


def move_role_cell(cells):
    cells["role.use"]["attributes"]["NEXTPNR_BEL"] = "X70/Y41/SLICEA.K0"


def drop_digest(lock):
    content = json.loads(lock.read_text())
    del content["shell_netlist_digest"]
    stripped = lock.with_suffix(".stripped.json")
    stripped.write_text(json.dumps(content))
    return stripped


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    reference = lock_of("reference", BASE)
    cases = [
        ("same shell", lock_of("same", copy.deepcopy(BASE)), 0, "PASS locks equal: 3 shell cells"),
        ("role cell moved", lock_of("role_moved", edited(move_role_cell)), 0, "PASS locks equal: 3 shell cells"),
        ("shell cell moved", lock_of("shell_moved", edited(move_shell_cell)), 1, "1 on other bels"),
        ("shell LUT changed", lock_of("lut_changed", edited(change_shell_lut)), 1, "different shell netlists"),
        ("no netlist digest", drop_digest(lock_of("no_digest", copy.deepcopy(BASE))), 1, "no shell netlist digest"),
    ]
    passed = failed = 0
    for name, lock, code, text in cases:
        got_code, output = compare(reference, lock)
        if got_code == code and text in output:
            passed += 1
            print(f"ok   {name}: {output}")
        else:
            failed += 1
            print(f"FAIL {name}: exit {got_code} (expected {code}), output {output!r}, expected to contain {text!r}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
