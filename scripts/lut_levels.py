#!/usr/bin/env python3
import argparse
import json
import re
import sys

# CELL MODEL
# A LUT and an asynchronous LUT RAM read count as one level each. yosys names
# the LUT RAM's address and data ports as buses (RAD, WAD, DI). A carry chain
# counts as one level in all, entered through a LUT input of any of its cells,
# and its carry input adds nothing.
LEVEL_INPUTS = {
    "LUT4": {"A", "B", "C", "D"},
    "CCU2C": {"A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1"},
    "TRELLIS_DPR16X4": {"RAD"},
}
CARRY_INPUTS = {"CCU2C": {"CIN"}}
REGISTERS = {"TRELLIS_FF", "DP16KD"}
IGNORED = {"$scopeinfo"}

# Register and memory inputs that end a path, None for every input.
CAPTURE_INPUTS = {
    "TRELLIS_FF": {"DI", "M", "CE", "LSR"},
    "DP16KD": None,
    "TRELLIS_DPR16X4": {"WAD", "DI", "WRE"},
}
FLOP_INPUTS = ("DI", "M", "CE", "LSR")


class Netlist:
    def __init__(self, path, top=None):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        if top is None:
            tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
            if len(tops) != 1:
                sys.exit(f"lut_levels.py: {path} has no single top module")
            top = tops[0]
        if top not in modules:
            sys.exit(f"lut_levels.py: {path} has no module {top}")
        self.module = modules[top]
        self.cells = self.module["cells"]

        unknown = sorted({cell["type"] for cell in self.cells.values()}
                         - set(LEVEL_INPUTS) - REGISTERS - IGNORED)
        if unknown:
            sys.exit(f"lut_levels.py: cell types not modelled: {', '.join(unknown)}")

        self.names = {}
        for name, net in self.module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append((name, index, len(net["bits"]), net.get("hide_name", 0)))

        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, cell)

        self.depth = {}
        self.previous = {}  # bit -> (bit it was reached from, through a carry input)
        self.is_start = None

    # NAMES
    def net_name(self, bit):
        """Shortest name of the net, without the bit, preferring names without $."""
        names = sorted((entry[0] for entry in self.names.get(bit, [])), key=lambda n: ("$" in n, len(n)))
        return names[0] if names else "?"

    def bit_name(self, bit):
        """Shortest visible name of the bit, with its index in a wider net."""
        best = None
        for name, index, width, hidden in self.names.get(bit, []):
            label = name if width == 1 else f"{name}[{index}]"
            if best is None or (best[1] and not hidden) or (best[1] == hidden and len(label) < len(best[0])):
                best = (label, hidden)
        return best[0] if best else "?"

    def matches(self, bit, pattern):
        return any(pattern.search(entry[0]) for entry in self.names.get(bit, []))

    # GRAPH WALK
    def fanin(self, cell):
        kind = cell["type"]
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input":
                continue
            if port in LEVEL_INPUTS[kind]:
                step = 1
            elif port in CARRY_INPUTS.get(kind, ()):
                step = 0
            else:
                continue
            for bit in bits:
                if isinstance(bit, int):
                    yield bit, step

    def start_depth(self, bit):
        """0 at a start, None where a path stops, or False for a LUT or carry output."""
        found = self.driver.get(bit)
        if found is None or found[1]["type"] in REGISTERS:
            return 0 if self.is_start(bit, found) else None
        return False

    def level(self, bit):
        """Most LUT levels from a start to this bit, or None if no start reaches it."""
        if bit in self.depth:
            return self.depth[bit]
        opened = set()
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.depth:
                stack.pop()
                continue
            start = self.start_depth(current)
            if start is not False:
                self.depth[current] = start
                stack.pop()
                continue
            feeding = list(self.fanin(self.driver[current][1]))
            pending = [b for b, _ in feeding if b not in self.depth]
            if pending:
                if current in opened:
                    sys.exit(f"lut_levels.py: combinational loop through {self.bit_name(current)}")
                opened.add(current)
                stack.extend(pending)
                continue
            best = via = None
            for source, step in feeding:
                if self.depth[source] is not None and (best is None or self.depth[source] + step > best):
                    best, via = self.depth[source] + step, (source, step == 0)
            self.depth[current] = best
            if via is not None:
                self.previous[current] = via
            stack.pop()
        return self.depth[bit]

    def chain(self, bit):
        """Bits of the deepest path into bit, from its start on, each with whether a carry reached it."""
        bits = [(bit, False)]
        while bits[-1][0] in self.previous:
            source, carry = self.previous[bits[-1][0]]
            bits[-1] = (bits[-1][0], carry)
            bits.append((source, False))
        return bits[::-1]


# PATHS BETWEEN NAMED FLOPS
def paths(netlist, args):
    starts = re.compile(args.start)
    ends = re.compile(args.end)
    netlist.is_start = lambda bit, found: found is not None and netlist.matches(bit, starts)

    worst = None
    endpoints = 0
    for cell in netlist.cells.values():
        if cell["type"] != "TRELLIS_FF":
            continue
        q = cell["connections"]["Q"][0]
        if not netlist.matches(q, ends):
            continue
        endpoints += 1
        for pin in FLOP_INPUTS:
            for bit in cell["connections"].get(pin, []):
                if not isinstance(bit, int):
                    continue
                levels = netlist.level(bit)
                if levels is not None and (worst is None or levels > worst[0]):
                    worst = (levels, bit, f"{netlist.net_name(q)}.{pin}")

    if endpoints == 0:
        print(f"FAIL {args.start} -> {args.end}: no capturing flop matches")
        return 1
    if worst is None:
        print(f"FAIL {args.start} -> {args.end}: no path from a matching flop")
        return 1
    levels, bit, capture = worst
    # A cell reached through its carry input adds neither a level nor a name.
    labels = [netlist.net_name(b) for index, (b, carry) in enumerate(netlist.chain(bit)) if index == 0 or not carry]
    verdict = "PASS" if args.max is None or levels <= args.max else "FAIL"
    print(f"{verdict} {args.start} -> {args.end}: {levels} LUT levels ({endpoints} capturing flops)")
    print("    " + " -> ".join(labels + [capture]))
    return 0 if verdict == "PASS" else 1


# DEEPEST INPUT OF EVERY REGISTER GROUP
def group_of(label):
    return re.sub(r"\[\d+\]", "", label).lstrip("\\")


def endpoints(netlist, args):
    # Module inputs start paths as well as registers, because a unit is counted alone.
    netlist.is_start = lambda bit, found: True

    worst = {}
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind not in CAPTURE_INPUTS:
            continue
        if kind == "TRELLIS_FF":
            q = cell["connections"]["Q"][0]
            group = group_of(netlist.bit_name(q) if q in netlist.names else name)
        else:
            group = group_of(name)
        ports = CAPTURE_INPUTS[kind]
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input" or (ports is not None and port not in ports):
                continue
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                levels = netlist.level(bit)
                if levels is not None and (group not in worst or levels > worst[group][0]):
                    worst[group] = (levels, bit)

    rows = []
    for group, (levels, bit) in worst.items():
        if not re.search(args.match, group):
            continue
        start = netlist.chain(bit)[0][0]
        found = netlist.driver.get(start)
        source = found[0] if found and found[1]["type"] == "DP16KD" else netlist.bit_name(start)
        rows.append((levels, group, group_of(source)))
    rows.sort(key=lambda row: (-row[0], row[1]))

    for levels, group, source in rows[:args.limit]:
        print(f"{levels:3d}  {group}  <-  {source}")
        if args.path:
            for bit, _ in reversed(netlist.chain(worst[group][1])):
                found = netlist.driver.get(bit)
                kind = found[1]["type"] if found else "input"
                print(f"       {netlist.depth[bit]:3d} {kind:16s} {netlist.bit_name(bit)}")

    if args.max is not None and rows and rows[0][0] > args.max:
        print(f"FAIL {rows[0][1]}: {rows[0][0]} LUT levels, above {args.max}")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description="LUT levels between the registers of a synthesized ECP5 netlist")
    modes = parser.add_subparsers(dest="mode", required=True)

    between = modes.add_parser("paths", help="deepest path from named launching flops to named capturing flops")
    between.add_argument("netlist", help="yosys JSON netlist")
    between.add_argument("start", help="regular expression on the output net of the launching flops")
    between.add_argument("end", help="regular expression on the Q net of the capturing flops")
    between.add_argument("--max", type=int, help="fail above this many levels")

    every = modes.add_parser("endpoints", help="deepest input of every register and memory, by group")
    every.add_argument("netlist", help="yosys JSON netlist")
    every.add_argument("--top", help="module name, the one marked top by default")
    every.add_argument("--match", default="", help="report only groups matching this regular expression")
    every.add_argument("--limit", type=int, default=40, help="groups to print")
    every.add_argument("--path", action="store_true", help="print the nets of each worst path")
    every.add_argument("--max", type=int, help="fail if a reported group is deeper than this")

    args = parser.parse_args()
    netlist = Netlist(args.netlist, getattr(args, "top", None))
    return paths(netlist, args) if args.mode == "paths" else endpoints(netlist, args)


if __name__ == "__main__":
    sys.exit(main())
