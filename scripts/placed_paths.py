#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

# CELL DELAYS
# Fixed figures for grade 8, near nextpnr's own. They rank paths after
# placement, when nextpnr prints only the clock figures; sign-off stays with
# the routed report.
LUT, CARRY_THROUGH, CARRY_OUT, CARRY_SUM = 0.40, 0.06, 0.40, 0.30
CLOCK_TO_OUT, BRAM_CLOCK_TO_OUT, SETUP = 0.52, 4.50, 0.10
SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "EHXPLLL", "CLKDIVF", "ECLKSYNCB"}
CLOCK_PINS = {"CLK", "CLKA", "CLKB", "WCK"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("--clock", default="clk_lane")
    parser.add_argument("--paths", type=int, default=3000)
    parser.add_argument("--show", type=int, default=40)
    args = parser.parse_args()

    dump = json.load(open(args.dump))
    cells, nets = dump["cells"], dump["nets"]
    if not cells or not nets:
        sys.exit("empty net dump")

    # GRAPH
    pin_net = {}
    inputs = collections.defaultdict(list)
    for net, (_, _, loads) in nets.items():
        for cell, port, delay in loads:
            pin_net[(cell, port)] = (net, delay)
            inputs[cell].append((port, net, delay))

    def clock_of(cell):
        for port in ("CLK", "CLKA", "CLKB"):
            if (cell, port) in pin_net:
                return pin_net[(cell, port)][0]
        return None

    def through(kind, port_in, port_out):
        if kind == "TRELLIS_COMB" and port_in == "FCI":
            return CARRY_THROUGH if port_out == "FCO" else CARRY_SUM
        if kind == "TRELLIS_COMB" and port_out == "FCO":
            return CARRY_OUT
        return LUT

    # ARRIVAL
    # Arrival at a net's driver, the input net it came through and the clock
    # that launched it. The walk is iterative because carry chains are deep.
    arrival = {}
    visiting = set()

    def sources(cell, kind):
        for port_in, source, delay in inputs[cell]:
            if port_in in CLOCK_PINS or source not in nets:
                continue
            if kind == "TRELLIS_COMB" and port_in.startswith(("WAD", "WD", "WRE")):
                continue
            yield port_in, source, delay

    def arrive(root):
        stack = [(root, False)]
        while stack:
            net, expanded = stack.pop()
            if net in arrival:
                continue
            cell, port = nets[net][0], nets[net][1]
            kind = cells[cell][0]
            if kind in SEQUENTIAL or port == "Q":
                launch = BRAM_CLOCK_TO_OUT if kind == "DP16KD" else CLOCK_TO_OUT
                arrival[net] = (launch, None, clock_of(cell))
                continue
            if not expanded:
                visiting.add(net)
                stack.append((net, True))
                stack.extend((source, False) for _, source, _ in sources(cell, kind)
                             if source not in arrival and source not in visiting)
                continue
            best = (0.0, None, None)
            for port_in, source, delay in sources(cell, kind):
                if source not in arrival:
                    continue
                time = arrival[source][0] + delay + through(kind, port_in, port)
                if time > best[0]:
                    best = (time, source, arrival[source][2])
            arrival[net] = best
            visiting.discard(net)

    # ENDPOINTS
    ends = []
    for (cell, port), (net, delay) in pin_net.items():
        if cells[cell][0] not in ("TRELLIS_FF", "DP16KD") or port in CLOCK_PINS or net not in nets:
            continue
        capture = clock_of(cell)
        if capture is None or args.clock not in capture:
            continue
        arrive(net)
        time, _, launch = arrival[net]
        if launch is None or args.clock not in launch:
            continue
        ends.append((time + delay + SETUP, cell, port, net))
    if not ends:
        sys.exit(f"no endpoint on {args.clock}")
    ends.sort(reverse=True)

    def chain(net):
        steps = []
        while net is not None:
            steps.append((arrival[net][0], nets[net][0], nets[net][1]))
            net = arrival[net][1]
        return steps[::-1]

    def unit(cell):
        match = re.match(r"(shell|role)\.[A-Za-z_]+(\.[A-Za-z_]+)?", cell)
        return match.group(0) if match else cell[:40]

    def place(cell):
        location = cells[cell][1]
        return f"({location[0]},{location[1]})" if location else "(unplaced)"

    # REPORT
    print(f"{args.clock}: {len(ends)} endpoints, worst {ends[0][0]:.2f} ns ({1000.0 / ends[0][0]:.1f} MHz)")
    histogram = collections.Counter(int(end[0]) for end in ends)
    print("endpoints per ns: " + ", ".join(f"{ns}: {count}" for ns, count in sorted(histogram.items(), reverse=True)[:10]))
    groups = {}
    for end in ends[:args.paths]:
        steps = chain(end[3])
        key = (unit(steps[0][1]), unit(end[1]))
        groups.setdefault(key, [0, end, steps])[0] += 1
    print(f"\ngroups among the {min(args.paths, len(ends))} worst endpoints, worst first:")
    for (source, sink), (count, end, steps) in list(groups.items())[:args.show]:
        print(f"\n{end[0]:.2f} ns  {source} -> {sink}  ({count} endpoints)")
        for time, cell, port in steps:
            print(f"  {time:6.2f}  {cell}.{port} {place(cell)}")
        print(f"  {end[0]:6.2f}  {end[1]}.{end[2]} {place(end[1])}")


if __name__ == "__main__":
    main()
