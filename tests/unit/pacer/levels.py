#!/usr/bin/env python3
"""Count LUT levels between flip-flops of a synthesized ECP5 netlist."""

import argparse
import json
import re
import sys

# A carry chain counts as one level, entered through a LUT input of any of
# its cells. Its carry input adds nothing.
LUT_INPUTS = {"LUT4": ("A", "B", "C", "D")}
CARRY_INPUTS = ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1")
FLOP_INPUTS = ("DI", "M", "CE", "LSR")


def load(path):
    with open(path) as handle:
        design = json.load(handle)
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit("levels.py: %s has no single top module" % path)
    return tops[0]


class Netlist:
    def __init__(self, module):
        self.names = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append(name)
        self.driver = {}
        self.flops = []
        self.memory_inputs = []
        for name, cell in module["cells"].items():
            kind = cell["type"]
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, kind, cell)
            if kind == "TRELLIS_FF":
                self.flops.append(cell)
            elif kind == "DP16KD":
                self.memory_inputs.append(cell)
        self.depth = {}

    def label(self, bit):
        names = sorted(self.names.get(bit, ["?"]), key=lambda n: ("$" in n, len(n)))
        return names[0]

    def level(self, bit, starts):
        """Most LUT levels from a start flop to bit, and the path, or None."""
        if not isinstance(bit, int):
            return None
        if bit in self.depth:
            return self.depth[bit]
        self.depth[bit] = None
        found = self.driver.get(bit)
        result = None
        if found is not None:
            name, kind, cell = found
            connections = cell["connections"]
            if kind == "TRELLIS_FF":
                if any(starts.search(n) for n in self.names.get(bit, [])):
                    result = (0, [self.label(bit)])
            elif kind in LUT_INPUTS or kind == "CCU2C":
                pins = LUT_INPUTS.get(kind, CARRY_INPUTS)
                for pin in pins:
                    for source in connections.get(pin, []):
                        below = self.level(source, starts)
                        if below is not None and (result is None or below[0] + 1 > result[0]):
                            result = (below[0] + 1, below[1] + [self.label(bit)])
                if kind == "CCU2C":
                    below = self.level(connections["CIN"][0], starts)
                    if below is not None and (result is None or below[0] > result[0]):
                        result = below
        self.depth[bit] = result
        return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("start", help="regular expression on the Q net of the launching flops")
    parser.add_argument("end", help="regular expression on the Q net of the capturing flops")
    parser.add_argument("--max", type=int, help="fail above this many levels")
    args = parser.parse_args()

    netlist = Netlist(load(args.netlist))
    starts = re.compile(args.start)
    ends = re.compile(args.end)
    sys.setrecursionlimit(100000)

    worst = None
    endpoints = 0
    for cell in netlist.flops:
        q = cell["connections"]["Q"][0]
        if not any(ends.search(n) for n in netlist.names.get(q, [])):
            continue
        endpoints += 1
        for pin in FLOP_INPUTS:
            for bit in cell["connections"].get(pin, []):
                found = netlist.level(bit, starts)
                if found is not None and (worst is None or found[0] > worst[0]):
                    worst = (found[0], found[1] + ["%s.%s" % (netlist.label(q), pin)])

    if endpoints == 0:
        print("FAIL %s -> %s: no capturing flop matches" % (args.start, args.end))
        return 1
    if worst is None:
        print("FAIL %s -> %s: no path from a matching flop" % (args.start, args.end))
        return 1
    verdict = "PASS" if args.max is None or worst[0] <= args.max else "FAIL"
    print("%s %s -> %s: %d LUT levels (%d capturing flops)" % (verdict, args.start, args.end, worst[0], endpoints))
    print("    " + " -> ".join(worst[1]))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
