#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hold_check  # noqa: E402
from hold_sdf import SdfError, read_sdf  # noqa: E402
from pnr_report import clock_of  # noqa: E402


def unit(name, depth):
    name = re.sub(r"(_TRELLIS|_LUT4|_CCU2C|\$).*", "", name)
    return ".".join(name.split(".")[:depth])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="run folder with routed.json and lane.sdf")
    parser.add_argument("--margin", type=float, default=1000.0,
                        help="ps of positive slack still listed by unit")
    parser.add_argument("--depth", type=int, default=3, help="name levels that make a unit")
    parser.add_argument("--paths", type=int, default=3, help="paths printed in full")
    options = parser.parse_args()

    class Settings:
        database = hold_check.DEFAULT_DATABASE
        speed = "8"
        iologic_clock_to_q = 0.0
        margin = 0.0

    run = Path(options.run)
    try:
        netlist = hold_check.Netlist(run / "routed.json")
        sdf = read_sdf(run / "lane.sdf")
        graph = hold_check.Graph(netlist, sdf, Settings)
    except (hold_check.CheckError, SdfError, OSError, ValueError) as error:
        print(f"setup_endpoints: {error}", file=sys.stderr)
        return 2
    clocks = hold_check.Clocks(graph)
    state, launch_clock, _, looped = hold_check.propagate(graph, clocks)

    # ENDPOINTS
    # Late arrivals from the routed SDF against each clock's period, launched
    # on the same edge of the same clock, as nextpnr times them. nextpnr
    # prints one path per clock, and this lists every endpoint under the
    # margin by unit.
    results = defaultdict(list)
    unknown = set()
    for (data_pin, clock_pin), (edge, setup, _, _) in graph.checks.items():
        capture, early, _ = clocks.domain(clock_pin)
        if capture is None or not state[data_pin]:
            continue
        name, mhz = clock_of(capture)
        if mhz is None:
            unknown.add(capture)
            continue
        period = 1e6 / mhz
        for key, (_, _, arrival, _) in state[data_pin].items():
            if key[0] != capture or key[1] != edge:
                continue
            results[name].append((period - (arrival - early) - setup, data_pin, key))

    # REPORT
    for name in sorted(results):
        endpoints = sorted(results[name], key=lambda item: item[0])
        failing = [item for item in endpoints if item[0] < 0]
        print(f"{name}: {len(endpoints)} endpoints, {len(failing)} with negative slack, "
              f"worst {endpoints[0][0] / 1000:.2f} ns")
        ends = defaultdict(lambda: [0, 0, None])
        pairs = defaultdict(int)
        for slack, data_pin, key in endpoints:
            if slack >= options.margin:
                break
            entry = ends[unit(graph.name(data_pin), options.depth)]
            entry[0 if slack < 0 else 1] += 1
            entry[2] = slack if entry[2] is None else min(entry[2], slack)
            _, steps = hold_check.trace(graph, state, launch_clock, data_pin, key, "max")
            pairs[(unit(graph.name(steps[0][0]), options.depth), unit(graph.name(data_pin), options.depth))] += 1
        for end, (negative, near, worst) in sorted(ends.items(), key=lambda item: item[1][2]):
            print(f"  {end}: {negative} failing, {near} within {options.margin / 1000:.1f} ns, "
                  f"worst {worst / 1000:.2f} ns")
        for (start, end), number in sorted(pairs.items(), key=lambda item: -item[1]):
            print(f"    from {start} to {end}: {number}")
        for slack, data_pin, key in failing[:options.paths]:
            _, steps = hold_check.trace(graph, state, launch_clock, data_pin, key, "max")
            print(f"  path with slack {slack / 1000:.2f} ns")
            previous = 0.0
            for pin, value in steps:
                cell = graph.pins[pin][0]
                bel = netlist.cells[cell].get("attributes", {}).get("NEXTPNR_BEL", "")
                print(f"    {value / 1000:7.2f} +{(value - previous) / 1000:5.2f}  {graph.name(pin)}  {bel}")
                previous = value
    if unknown:
        print("clocks without a period here: " + ", ".join(sorted(unknown)))
    if looped:
        print(f"{looped} pins on combinational loops were not timed")
    return 2 if looped or not results else 0


if __name__ == "__main__":
    sys.exit(main())
