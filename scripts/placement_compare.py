#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys


def placement(path):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    tops = [module for module in modules.values() if module.get("attributes", {}).get("top")]
    top = tops[0] if len(tops) == 1 else modules.get("top")
    if top is None:
        sys.exit(f"placement_compare.py: {path} has no single top module")
    return {name: cell["attributes"].get("NEXTPNR_BEL") for name, cell in top["cells"].items()}


def digest(bels):
    text = "\n".join(f"{name} {bel}" for name, bel in sorted(bels.items()))
    return hashlib.sha256(text.encode()).hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser(description="compare the cell BELs of two placed.json files")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--show", type=int, default=10, help="differing cells to list")
    args = parser.parse_args()

    first, second = placement(args.first), placement(args.second)
    failed = 0

    # CELLS
    only = sorted(set(first) ^ set(second))
    if only:
        print(f"FAIL cells: {len(only)} in one placement only, first {only[0]}")
        failed += 1
    else:
        print(f"PASS cells: {len(first)} in both")

    # BELS
    # A cell without a BEL in both files is unplaced in both and counts as equal.
    unplaced = [name for name in first if first[name] is None]
    moved = sorted(name for name in set(first) & set(second) if first[name] != second[name])
    if moved:
        print(f"FAIL bels: {len(moved)} cells on other BELs")
        for name in moved[:args.show]:
            print(f"     {name}: {first[name]} and {second[name]}")
        failed += 1
    else:
        print(f"PASS bels: {digest(first)}, {len(unplaced)} cells without a BEL")

    print(f"{2 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
