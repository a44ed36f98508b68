#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys

FILES = ("routed.json", "lane.config", "lane.sdf", "report.json")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def clock_figures(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        return {}
    fmax = json.load(open(path)).get("fmax", {})
    return {clock: round(entry["achieved"], 2) for clock, entry in fmax.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    failed = 0
    for name in FILES:
        paths = [os.path.join(folder, name) for folder in (args.first, args.second)]
        missing = [path for path in paths if not os.path.exists(path)]
        if missing:
            print(f"FAIL {name}: missing {', '.join(missing)}")
            failed += 1
            continue
        first, second = (digest(path) for path in paths)
        if first == second:
            print(f"PASS {name} {first[:16]}")
        else:
            print(f"FAIL {name} {first[:16]} against {second[:16]}")
            failed += 1

    first, second = clock_figures(args.first), clock_figures(args.second)
    for clock in sorted(set(first) | set(second)):
        mark = "same" if first.get(clock) == second.get(clock) else "differs"
        print(f"     {clock}: {first.get(clock)} and {second.get(clock)} MHz, {mark}")

    print(f"{len(FILES) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
