#!/usr/bin/env python3
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
SCRIPTS = ROOT / "scripts"
BUILD = Path(os.environ.get("CDC_BUILD", ROOT / "build" / "cdc" / "planted"))
PROBES = Path(os.environ.get("CDC_PROBES", ROOT / "build" / "cdc" / "unit"))

# FAULTS
# Each is one edit of the check that the unit tests must catch.
FAULTS = [
    ("bound ignored", "cdc_check.py",
     "delay > entry.bound * 1000.0", "delay > entry.bound * 1000000.0"),
    ("unlisted crossing accepted", "cdc_check.py",
     'problems.append(f"unlisted crossing: {where}")', "pass"),
    ("stale entry accepted", "cdc_check.py",
     "graph is not None and entry.paths == 0:", "graph is not None and entry.paths < 0:"),
    ("second source accepted", "cdc_check.py",
     "len(foreign_count[data_pin]) > 1", "len(foreign_count[data_pin]) > 2"),
    ("data delay dropped", "cdc_check.py",
     "delay + (setup or 0.0)", "(setup or 0.0)"),
    ("input pins not traced", "cdc_check.py",
     "    return sources\n", "    return []\n"),
    ("list error passes", "cdc_check.py",
     'print(f"cdc_check: {error}", file=sys.stderr)\n        return 2',
     'print(f"cdc_check: {error}", file=sys.stderr)\n        return 0'),
    ("comparison taken as a register", "cdc_rtl.py",
     "flat = unindexed(unindexed(code), GROUP)", "flat = unindexed(code)"),
    ("source lines not compared", "cdc_check.py",
     "    if strays:\n", "    if strays and False:\n"),
    ("unknown clock accepted", "cdc_check.py",
     "if clock is None and raw not in unknown_clocks:", "if False:"),
    ("concatenated targets dropped", "cdc_rtl.py",
     "targets.update(IDENTIFIER.findall(group))", "pass"),
    ("declarations not read", "cdc_rtl.py",
     "table.setdefault(number, set()).update(names if", "table.setdefault(number, set()).difference_update(names if"),
    ("unlisted reset hit accepted", "cdc_check.py",
     'problems.extend(f"unlisted reset-domain crossing: {hit}" for hit in reset_hits)', "pass"),
    ("reset copies taken as unit resets", "cdc_reset.py",
     "elif self.is_stage(name):", "elif False:"),
    ("cleared receivers not excused", "cdc_reset.py",
     "if receiver in cleared or receiver in synchronous:", "if receiver in synchronous:"),
    ("stale reset entry accepted", "cdc_check.py",
     "            if entry.pairs == 0:", "            if entry.pairs < 0:"),
]


def main():
    caught = 0
    for number, (name, target, old, new) in enumerate(FAULTS, start=1):
        folder = BUILD / f"fault_{number}"
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        for script in ("cdc_check.py", "cdc_reset.py", "cdc_rtl.py", "hold_check.py", "hold_sdf.py"):
            shutil.copy(SCRIPTS / script, folder / script)
        text = (folder / target).read_text()
        if text.count(old) != 1:
            print(f"FAIL fault {number} ({name}): the planted line is not in {target} exactly once")
            continue
        (folder / target).write_text(text.replace(old, new))
        environment = dict(os.environ, CDC_CHECK=str(folder / "cdc_check.py"), CDC_BUILD=str(folder / "run"),
                           CDC_PROBES=str(PROBES))
        result = subprocess.run([sys.executable, str(Path(__file__).parent / "test_cdc.py")],
                                capture_output=True, text=True, env=environment)
        (folder / "tests.out").write_text(result.stdout + result.stderr)
        failing = [line.split(":")[0][5:] for line in result.stdout.splitlines() if line.startswith("FAIL ")]
        if result.returncode != 0 and failing:
            caught += 1
            print(f"ok   fault {number} ({name}) caught by {', '.join(failing)}")
        else:
            print(f"FAIL fault {number} ({name}) was not caught")
    print(f"{caught} passed, {len(FAULTS) - caught} failed")
    return 0 if caught == len(FAULTS) else 1


if __name__ == "__main__":
    sys.exit(main())
