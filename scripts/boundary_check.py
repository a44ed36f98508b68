#!/usr/bin/env python3
import argparse
import collections
import json
import sys

# Every bit that crosses between shell and role must leave a flop. A LUT on
# one side feeding a flop on the other can be packed into one slice, and then
# the shell's placement lock cannot hold. Clocks are the only exception.
CLOCKS = {"clk_lane", "clk_rx"}


def drivers(module):
    table = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) != "output":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    table[bit] = (name, cell["type"])
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("shell")
    parser.add_argument("roles", nargs="+", help="role netlists of the variants")
    args = parser.parse_args()

    shell = json.load(open(args.shell))["modules"]["lane_top"]
    instances = [cell for cell in shell["cells"].values() if cell["type"] == "lane_role"]
    if len(instances) != 1:
        sys.exit(f"expected one lane_role instance in the shell netlist, found {len(instances)}")
    instance = instances[0]
    shell_drivers = drivers(shell)

    passed = failed = 0
    for role_path in args.roles:
        role = json.load(open(role_path))["modules"]["lane_role"]
        role_drivers = drivers(role)
        for port, bits in sorted(instance["connections"].items()):
            if port in CLOCKS:
                continue
            direction = instance["port_directions"][port]
            side, table = ("shell", shell_drivers) if direction == "input" else ("role", role_drivers)
            port_bits = bits if direction == "input" else role["ports"][port]["bits"]
            kinds = collections.Counter()
            for bit in port_bits:
                if isinstance(bit, str):
                    kinds["constant"] += 1
                else:
                    kinds[table.get(bit, (None, "undriven"))[1]] += 1
            bad = {kind: count for kind, count in kinds.items() if kind not in ("TRELLIS_FF", "constant")}
            if bad:
                failed += 1
                print(f"FAIL {port} ({direction} of the role, {role_path}): {side} drives {len(port_bits)} bits, "
                      f"not from a flop: {bad}")
            else:
                passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
