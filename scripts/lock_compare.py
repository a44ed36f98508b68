#!/usr/bin/env python3
"""Compares two shell locks (scripts/shell_lock.py) cell by cell.

Exits 0 when both name the same shell cells on the same bels, 1 otherwise."""
import argparse
import json
import sys

from shell_compare import differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    first = json.load(open(args.first))["cells"]
    second = json.load(open(args.second))["cells"]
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
