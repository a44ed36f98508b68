#!/usr/bin/env python3
"""Counts the LUT levels in front of every register and memory input of a
synthesized ECP5 netlist (yosys JSON) and prints the deepest ones by group."""

import argparse
import json
import re
import sys
from collections import defaultdict

# Register and memory outputs start a path. An asynchronous LUT RAM read
# counts as a level, and a carry chain counts as one level in all.
SOURCES = {"TRELLIS_FF": {"Q"}, "DP16KD": None}
ENDPOINTS = {
    "TRELLIS_FF": {"DI", "M", "CE", "LSR"},
    "DP16KD": None,
    "TRELLIS_DPR16X4": {"WAD0", "WAD1", "WAD2", "WAD3", "DI0", "DI1", "DI2", "DI3", "WRE"},
}


def signal_names(module):
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
            better = bit not in names or (names[bit][1] and not net.get("hide_name", 0)) \
                or (names[bit][1] == net.get("hide_name", 0) and len(label) < len(names[bit][0]))
            if better:
                names[bit] = (label, net.get("hide_name", 0))
    return {bit: label for bit, (label, _) in names.items()}


def group_of(label):
    return re.sub(r"\[\d+\]", "", label).lstrip("\\")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", help="module name, the only one by default")
    parser.add_argument("--match", default="", help="report only endpoint groups matching this regex")
    parser.add_argument("--limit", type=int, default=40)
    parser.add_argument("--path", action="store_true", help="print the nets of each worst path")
    args = parser.parse_args()

    modules = json.load(open(args.netlist))["modules"]
    top = args.top or next(name for name, m in modules.items() if m.get("attributes", {}).get("top"))
    module = modules[top]
    names = signal_names(module)

    driver = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (name, cell, port)

    known = {"LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4"}
    unknown = sorted({cell["type"] for cell in module["cells"].values()} - known - {"$scopeinfo"})
    if unknown:
        print(f"error: cell types not modelled: {', '.join(unknown)}", file=sys.stderr)
        return 1

    depth = {}
    previous = {}

    def inputs(cell, ports=None):
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and (ports is None or port in ports):
                for bit in bits:
                    if isinstance(bit, int):
                        yield port, bit

    def level(bit):
        stack = [bit]
        while stack:
            top_bit = stack[-1]
            if top_bit in depth:
                stack.pop()
                continue
            if top_bit not in driver:
                depth[top_bit] = 0
                stack.pop()
                continue
            _, cell, port = driver[top_bit]
            kind = cell["type"]
            if kind in SOURCES:
                depth[top_bit] = 0
                stack.pop()
                continue
            ports = {"RAD0", "RAD1", "RAD2", "RAD3"} if kind == "TRELLIS_DPR16X4" else None
            feeding = list(inputs(cell, ports))
            pending = [b for _, b in feeding if b not in depth]
            if pending:
                stack.extend(pending)
                continue
            best, via = 0, None
            for feeding_port, b in feeding:
                step = depth[b] if feeding_port == "CIN" else depth[b] + 1
                if step > best or via is None:
                    best, via = step, b
            depth[top_bit] = max(best, 1)
            previous[top_bit] = via
            stack.pop()
        return depth[bit]

    worst = {}
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind not in ENDPOINTS:
            continue
        if kind == "TRELLIS_FF":
            endpoint = group_of(names.get(cell["connections"]["Q"][0], name))
        else:
            endpoint = group_of(name)
        for _, bit in inputs(cell, ENDPOINTS[kind]):
            levels = level(bit)
            if endpoint not in worst or levels > worst[endpoint][0]:
                worst[endpoint] = (levels, bit)

    rows = []
    for endpoint, (levels, bit) in worst.items():
        if not re.search(args.match, endpoint):
            continue
        start = bit
        while start in previous:
            start = previous[start]
        source = driver[start][0] if start in driver and driver[start][1]["type"] == "DP16KD" else names.get(start, "?")
        rows.append((levels, endpoint, group_of(source)))
    rows.sort(key=lambda row: (-row[0], row[1]))
    for levels, endpoint, source in rows[:args.limit]:
        print(f"{levels:3d}  {endpoint}  <-  {source}")
        if args.path:
            bit = worst[endpoint][1]
            while bit is not None:
                cell = driver[bit][1]["type"] if bit in driver else "input"
                print(f"       {depth.get(bit, 0):3d} {cell:16s} {names.get(bit, '?')}")
                bit = previous.get(bit)
    return 0


if __name__ == "__main__":
    sys.exit(main())
