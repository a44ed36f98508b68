#!/usr/bin/env python3
import argparse
import json
import sys

from shell_cells import digest, shell_netlist, shell_placement


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    parser.add_argument("output")
    parser.add_argument("--run", required=True, help="name of the reference run, recorded in the file")
    args = parser.parse_args()

    placed = json.load(open(args.placed))
    placement = shell_placement(placed)
    lock = {
        "generated_by": "scripts/shell_lock.py",
        "reference_run": args.run,
        # The digest of the shell netlist the lock was made from: a lock binds
        # only on the same shell, which scripts/lock_compare.py checks.
        "shell_netlist_digest": digest(shell_netlist(placed)),
        "cells": dict(sorted(placement.items())),
    }
    with open(args.output, "w") as handle:
        json.dump(lock, handle, indent=1, sort_keys=False)
        handle.write("\n")
    print(f"{len(placement)} shell cells written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
