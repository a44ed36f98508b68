#!/usr/bin/env python3
"""Compares two shell locks (scripts/shell_lock.py): their shell netlist digests, then cell by cell.

Exits 0 when both come from the same shell netlist and name the same shell cells
on the same bels, 1 otherwise."""
import argparse
import json
import sys

from shell_compare import differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    first_lock = json.load(open(args.first))
    second_lock = json.load(open(args.second))
    netlists = [lock.get("shell_netlist_digest") for lock in (first_lock, second_lock)]
    if None in netlists:
        print("FAIL a lock carries no shell netlist digest")
        return 1
    if netlists[0] != netlists[1]:
        print(f"FAIL the locks come from different shell netlists ({netlists[0][:16]} and {netlists[1][:16]})")
        return 1
    first = first_lock["cells"]
    second = second_lock["cells"]
    only_first, only_second, moved = differences(first, second)
    if not (only_first or only_second or moved):
        print(f"PASS locks equal: {len(first)} shell cells on the same bels")
        return 0
    example = (only_first or only_second or moved)[0]
    print(f"FAIL locks differ: {len(only_first)} cells only in the first, {len(only_second)} only in the second,"
          f" {len(moved)} on other bels (first: {example})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
