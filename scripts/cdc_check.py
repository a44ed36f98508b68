#!/usr/bin/env python3
import argparse
import json
import re
import sys
import time
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cdc_reset import ResetListError, ResetRule, ResetView, list_entries, load_resets  # noqa: E402
from cdc_rtl import SourceMap  # noqa: E402
from hold_check import DEFAULT_DATABASE, CheckError, Clocks, Graph, Netlist, propagate  # noqa: E402
from hold_sdf import SdfError, read_sdf  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
ASYNC = "async"
CLOCK_PORTS = {"CLK", "WCK", "CLKA", "CLKB", "ECLK", "SCLK"}

# Kinds whose capture register must see exactly one source from another domain.
SINGLE_SOURCE = {"level", "toggle", "gray", "async_input", "held_request"}
KINDS = SINGLE_SOURCE | {"handshake", "memory", "reset", "quiet_reset", "unsynchronized"}
NEEDS_REASON = {"quiet_reset", "unsynchronized"}


class ListError(Exception):
    pass


# CROSSING LIST
class Entry:
    def __init__(self, raw, clocks, where):
        missing = [key for key in ("name", "kind", "from", "to", "source", "capture") if key not in raw]
        if missing:
            raise ListError(f"{where}: missing {', '.join(missing)}")
        self.name = raw["name"]
        self.kind = raw["kind"]
        if self.kind not in KINDS:
            raise ListError(f"{where} ({self.name}): unknown kind {self.kind}")
        self.source_clock = raw["from"]
        self.capture_clock = raw["to"]
        for clock in (self.source_clock, self.capture_clock):
            if clock != ASYNC and clock not in clocks:
                raise ListError(f"{where} ({self.name}): clock {clock} is not in the clock table")
        if self.capture_clock == ASYNC or self.source_clock == self.capture_clock:
            raise ListError(f"{where} ({self.name}): {self.source_clock} to {self.capture_clock} is not a crossing")
        try:
            self.sources = [re.compile(text) for text in as_list(raw["source"])]
            self.captures = [re.compile(text) for text in as_list(raw["capture"])]
            self.instance = re.compile(raw["instance"]) if raw.get("instance") else None
        except re.error as error:
            raise ListError(f"{where} ({self.name}): bad pattern, {error}")
        self.bound = raw.get("bound_ns")
        if self.bound is None and self.kind != "memory":
            raise ListError(f"{where} ({self.name}): every kind but memory needs bound_ns")
        if self.kind in NEEDS_REASON and not raw.get("reason"):
            raise ListError(f"{where} ({self.name}): a {self.kind} entry must give its reason")
        self.builds = set(as_list(raw.get("builds", [])))
        self.paths = 0
        self.endpoints = set()
        self.worst = None
        self.worst_path = None


def as_list(value):
    return [value] if isinstance(value, str) else list(value)


def load_list(path, build):
    try:
        with open(path, "rb") as handle:
            raw = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ListError(f"{path}: {error}")
    clocks = {}
    for name, clock in raw.get("clocks", {}).items():
        try:
            clocks[name] = (re.compile(clock["pattern"]), float(clock["period_ns"]))
        except (KeyError, TypeError, ValueError, re.error) as error:
            raise ListError(f"{path}: clock {name}: {error}")
    if not clocks:
        raise ListError(f"{path}: no clocks")
    entries = list_entries(raw.get("crossing", []), lambda item, where: Entry(item, clocks, where),
                           "crossing", path, build, set(), ListError)
    try:
        domains, resets = load_resets(raw, clocks, build, path)
    except ResetListError as error:
        raise ListError(str(error))
    if not entries and not domains:
        raise ListError(f"{path}: no crossing is listed for build {build}")
    return clocks, entries, domains, resets


# NETLIST LABELS
class Labels:
    def __init__(self, netlist, sources):
        self.netlist = netlist
        self.sources = sources
        self.memo = {}

    def of_cell(self, cell_name):
        if cell_name in self.memo:
            return self.memo[cell_name]
        cell = self.netlist.cells[cell_name]
        labels = {f"name:{cell_name}"}
        for port, direction in cell.get("port_directions", {}).items():
            if self.netlist.net_of(cell_name, port) is None or port in CLOCK_PORTS:
                continue
            kind = "net" if direction == "output" else "via"
            labels.add(f"{kind}:{self.netlist.net_name(cell_name, port)}")
        names = [label.split(":", 1)[1] for label in labels if not label.startswith("via:")]
        labels |= self.sources.labels(cell.get("attributes", {}).get("src"), names)
        if cell["type"] == "TRELLIS_IO":
            labels.add("pin:" + cell_name.split("$")[0])
        labels = frozenset(labels)
        self.memo[cell_name] = labels
        return labels

    def of_pin(self, graph, pin):
        cell, port = graph.pins[pin]
        labels = set(self.of_cell(cell))
        labels.add(f"port:{self.netlist.cells[cell]['type']}.{port}")
        bit = self.netlist.net_of(cell, port)
        if bit is not None and bit not in self.netlist.driver:
            labels.add(f"pin:{self.netlist.bit_name.get(bit, port)}")
        return labels


def stray_registers(netlist, labels):
    strays = []
    for name, cell in netlist.cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        found = labels.of_cell(name)
        files = [label for label in found if label.startswith("file:")]
        readable = [label for label in files if labels.sources.readable(label[5:])]
        if readable and not any(label.startswith("reg:") for label in found):
            strays.append((name, cell.get("attributes", {}).get("src", "").split("|")[0]))
    return strays


def matches(patterns, labels):
    return any(pattern.fullmatch(label) for pattern in patterns for label in labels)


def named(pattern, labels):
    # The instance of a flop shows in its own name, its output net or, where
    # yosys named both after other nets, the nets at its inputs.
    return any(pattern.search(label.split(":", 1)[1]) for label in labels
               if label.startswith(("name:", "net:", "via:")))


# PRIMARY SOURCES
def primary_sources(graph, netlist, ports=True):
    # Pins that start data without a clock: input pins, PLL lock, and the ports
    # of an out-of-context netlist. A LUT without inputs is a constant.
    launched = {launch[1] for launch in graph.launch}
    sources = []
    for pin, (cell, port) in enumerate(graph.pins):
        if pin in launched or graph.comb_into.get(pin) or pin in graph.fanin:
            continue
        if not graph.fanout[pin] and not graph.comb[pin]:
            continue
        celltype = netlist.cells[cell]["type"]
        direction = netlist.cells[cell].get("port_directions", {}).get(port)
        if direction == "output":
            if celltype not in ("TRELLIS_COMB", "TRELLIS_RAMW"):
                sources.append(pin)
        elif ports:
            bit = netlist.net_of(cell, port)
            if bit is not None and bit not in netlist.driver and graph.comb[pin]:
                sources.append(pin)
    return sources


def reach(graph, starts):
    seen = set(starts)
    stack = list(starts)
    while stack:
        pin = stack.pop()
        for sink, _, _ in graph.fanout[pin] + graph.comb[pin]:
            if sink not in seen:
                seen.add(sink)
                stack.append(sink)
    return seen


# CROSSING PATHS
class Cones:
    """Latest arrival at a pin from each launch point outside one clock domain."""

    def __init__(self, graph, clocks, state, async_pins, async_sources):
        self.graph = graph
        self.clocks = clocks
        self.state = state
        self.async_pins = async_pins
        self.async_sources = set(async_sources)
        self.launches = defaultdict(list)
        for clock_pin, output, _, high in graph.launch:
            self.launches[output].append((clock_pin, high))
        self.memo = {}
        self.passed = {}

        # The write slice of a LUT RAM has no timing arcs in the SDF. Each of
        # its outputs is taken to depend on all of its inputs.
        for name, cell in graph.netlist.cells.items():
            if cell["type"] != "TRELLIS_RAMW":
                continue
            directions = cell.get("port_directions", {})
            inputs = [graph.pin_index[(name, port)] for port, direction in directions.items()
                      if direction == "input" and (name, port) in graph.pin_index]
            for port, direction in directions.items():
                if direction == "output" and (name, port) in graph.pin_index:
                    self.passed[graph.pin_index[(name, port)]] = inputs

    def foreign(self, pin, capture, depth=0):
        entry = self.state[pin]
        if (entry and any(key[0] != capture for key in entry)) or pin in self.async_pins:
            return True
        if pin in self.passed and depth < 2:
            return any(self.foreign(self.graph.fanin[source][0], capture, depth + 1)
                       for source in self.passed[pin] if source in self.graph.fanin)
        return False

    def upstream(self, pin, capture):
        # Iterative, since carry chains would exceed the recursion limit.
        memo = self.memo.setdefault(capture, {})
        stack = [(pin, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            inputs = self.inputs(current)
            if not expanded:
                stack.append((current, True))
                for source, _ in inputs:
                    if source not in memo and self.foreign(source, capture):
                        stack.append((source, False))
                continue
            result = {}
            if current in self.async_sources:
                result[(current, ASYNC)] = 0.0
            for clock_pin, high in self.launches.get(current, ()):
                domain = self.clocks.domain(clock_pin)[0]
                if domain is not None and domain != capture:
                    key = (current, domain)
                    result[key] = max(result.get(key, high), high)
            for source, high in inputs:
                for key, delay in memo.get(source, {}).items():
                    if key not in result or delay + high > result[key]:
                        result[key] = delay + high
            memo[current] = result
        return memo[pin]

    def inputs(self, pin):
        result = []
        if pin in self.graph.fanin:
            result.append((self.graph.fanin[pin][0], self.graph.fanin[pin][2]))
        result.extend((source, high) for source, _, high in self.graph.comb_into.get(pin, ()))
        result.extend((source, 0.0) for source in self.passed.get(pin, ()))
        return result


def clock_name(domain, clocks):
    if domain == ASYNC:
        return ASYNC
    found = [name for name, (pattern, _) in clocks.items() if pattern.fullmatch(domain)]
    return found[0] if len(found) == 1 else None


def ns(value):
    return f"{value / 1000.0:.3f}"


def leaf_labels(netlist, labels, leaf):
    name, port = leaf
    if name == "pin":
        return {f"pin:{netlist.bit_name.get(port, port)}"}
    return set(labels.of_cell(name)) | {f"port:{netlist.cells[name]['type']}.{port}"}


def describe(netlist, labels, item):
    # A register by its source name where the netlist tells it, else the cell.
    if isinstance(item, tuple):
        name, port = item
        if name == "pin":
            return f"pin:{netlist.bit_name.get(port, port)}"
        if netlist.cells[name]["type"] != "TRELLIS_FF":
            return f"{netlist.cells[name]['type']}.{port} of {name}"
        item = name
    registers = sorted(label[4:] for label in labels.of_cell(item) if label.startswith("reg:"))
    if not registers:
        # bits and RAM slices of one register by their common name
        return re.sub(r"([._]\d+)+$", "", re.sub(r"\$DPRAM_COMB\d$", "", item))
    shown = "/".join(registers[:3]) + ("/..." if len(registers) > 3 else "")
    return shown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_json")
    parser.add_argument("sdf", nargs="?", help="without it only the reset-domain rule runs, as on a synthesized netlist")
    parser.add_argument("--list", default=str(ROOT / "flow" / "crossings.toml"))
    parser.add_argument("--build", default="lane", help="build name that selects the crossings of the list")
    parser.add_argument("--root", default=str(ROOT), help="folder that the netlist's source paths are relative to")
    parser.add_argument("--summary", help="write the figures as JSON")
    parser.add_argument("--ignore-ports", action="store_true",
                        help="take the input ports of an out-of-context netlist as no source, since they name no clock")
    parser.add_argument("--database", default=DEFAULT_DATABASE)
    parser.add_argument("--speed", default="8")
    parser.add_argument("--iologic-clock-to-q", type=float, default=0.0)
    options = parser.parse_args()
    started = time.time()

    try:
        clock_table, entries, domain_resets, reset_entries = load_list(options.list, options.build)
        netlist = Netlist(options.routed_json)
        graph = Graph(netlist, read_sdf(options.sdf), options) if options.sdf else None
    except (ListError, CheckError, SdfError, OSError, json.JSONDecodeError) as error:
        print(f"cdc_check: {error}", file=sys.stderr)
        return 2

    labels = Labels(netlist, SourceMap(options.root))
    strays = stray_registers(netlist, labels)
    if strays:
        cell, place = strays[0]
        print(f"cdc_check: {len(strays)} registers point at source lines that write no register (first: {cell} "
              f"at {place}), so the netlist was built from other sources than {options.root}", file=sys.stderr)
        return 2
    problems = []
    crossings = []  # (capture pin, capture domain, launch pin, launch domain, delay incl. setup)
    memories = []
    sources = []
    same_domain = 0
    if graph is not None:
        clocks = Clocks(graph)
        state, _, _, looped = propagate(graph, clocks)
        if looped:
            print(f"cdc_check: {looped} pins lie on combinational loops", file=sys.stderr)
            return 2
        sources = primary_sources(graph, netlist, not options.ignore_ports)
        cones = Cones(graph, clocks, state, reach(graph, sources), sources)
        unknown_clocks = set()

        # PATHS INTO EVERY TIMING CHECK
        for (data_pin, clock_pin), (_, setup, _, _) in graph.checks.items():
            capture = clocks.domain(clock_pin)[0]
            if capture is None:
                continue
            if not cones.foreign(data_pin, capture):
                same_domain += 1
                continue
            for (launch_pin, domain), delay in cones.upstream(data_pin, capture).items():
                crossings.append((data_pin, capture, launch_pin, domain, delay + (setup or 0.0)))

        # DUAL-CLOCK BLOCK RAM
        # A DP16KD has no timing arc between its ports, so a crossing through it
        # shows only as two port clocks in different domains.
        for name, cell in netlist.cells.items():
            if cell["type"] != "DP16KD":
                continue
            domains = []
            for port in ("CLKA", "CLKB"):
                pin = graph.pin_index.get((name, port))
                if pin is not None and clocks.domain(pin)[0] is not None:
                    domains.append(clocks.domain(pin)[0])
            if len(set(domains)) == 2:
                memories.append((name, domains[0], domains[1]))

        # MATCH AGAINST THE LIST
        foreign_count = defaultdict(set)
        for data_pin, capture, launch_pin, domain, _ in crossings:
            foreign_count[data_pin].add(launch_pin)

        for data_pin, capture, launch_pin, domain, delay in crossings:
            capture_clock = clock_name(capture, clock_table)
            launch_clock = clock_name(domain, clock_table)
            for clock, raw in ((capture_clock, capture), (launch_clock, domain)):
                if clock is None and raw not in unknown_clocks:
                    unknown_clocks.add(raw)
                    problems.append(f"clock domain {raw} matches no clock of the list, or more than one")
            capture_labels = labels.of_pin(graph, data_pin)
            launch_labels = labels.of_pin(graph, launch_pin)
            candidates = [entry for entry in entries
                          if entry.capture_clock == capture_clock and entry.source_clock == launch_clock
                          and matches(entry.captures, capture_labels)
                          and (entry.instance is None or named(entry.instance, capture_labels))]
            chosen = [entry for entry in candidates if matches(entry.sources, launch_labels)]
            where = f"{graph.name(launch_pin)} ({domain}) -> {graph.name(data_pin)} ({capture})"
            if not candidates:
                problems.append(f"unlisted crossing: {where}")
                continue
            if not chosen:
                problems.append(f"source not listed for {', '.join(entry.name for entry in candidates)}: {where}")
                continue
            entry = chosen[0]
            entry.paths += 1
            entry.endpoints.add(data_pin)
            if entry.kind in SINGLE_SOURCE and len(foreign_count[data_pin]) > 1:
                problems.append(f"{entry.name}: {graph.name(data_pin)} is reached from {len(foreign_count[data_pin])} "
                                f"points outside {capture}, a {entry.kind} crossing allows one")
            if entry.worst is None or delay > entry.worst:
                entry.worst = delay
                entry.worst_path = where
            if entry.bound is not None and delay > entry.bound * 1000.0:
                problems.append(f"{entry.name}: {ns(delay)} ns exceeds the bound of {entry.bound:.3f} ns on {where}")

        for name, first, second in memories:
            cell_labels = labels.of_cell(name)
            clocks_pair = {clock_name(first, clock_table), clock_name(second, clock_table)}
            chosen = [entry for entry in entries if entry.kind == "memory"
                      and {entry.source_clock, entry.capture_clock} == clocks_pair
                      and (matches(entry.captures, cell_labels) or matches(entry.sources, cell_labels))]
            if not chosen:
                problems.append(f"unlisted dual-clock block RAM: {name} ({first}, {second})")
                continue
            chosen[0].paths += 1
            chosen[0].endpoints.add(name)

    for entry in entries:
        if graph is not None and entry.paths == 0:
            problems.append(f"listed crossing not found: {entry.name}")

    # RESET-DOMAIN CROSSINGS
    # A build whose list names no domain reset is not checked for them.
    reset_hits = []
    reset_pairs = 0
    if domain_resets:
        rule = ResetRule(ResetView(netlist), labels, clock_table, domain_resets)
        for domain in domain_resets:
            if not domain.cells:
                problems.append(f"domain reset not found: {domain.name}")
        hits, reset_sizes = rule.run()
        reset_pairs = len(hits)
        unlisted = defaultdict(lambda: [0, set(), None])
        for (source, receiver, port), found in sorted(hits.items()):
            reset_labels = set().union(*(leaf_labels(netlist, labels, leaf) for leaf, _ in found))
            source_labels = labels.of_cell(source)
            capture_labels = labels.of_cell(receiver)
            listed = [entry for entry in reset_entries
                      if matches(entry.sources, source_labels) and matches(entry.captures, capture_labels)
                      and (entry.instance is None or named(entry.instance, capture_labels))
                      and (not entry.resets or matches(entry.resets, reset_labels))]
            if listed:
                listed[0].pairs += 1
                listed[0].captured.add(receiver)
                continue
            nearest = min(found, key=lambda key: (reset_sizes[key], str(key)))[0]
            key = (describe(netlist, labels, nearest), describe(netlist, labels, source),
                   describe(netlist, labels, receiver))
            unlisted[key][0] += 1
            unlisted[key][1].add(port)
            unlisted[key][2] = unlisted[key][2] or f"{source} -> {receiver}.{port}"
        for (reset, source, capture), (count, ports, example) in sorted(unlisted.items()):
            reset_hits.append(f"{source} -> {capture} ({', '.join(sorted(ports))}), reset {reset}, "
                              f"{count} flop pairs, first {example}")
        problems.extend(f"unlisted reset-domain crossing: {hit}" for hit in reset_hits)
        for entry in reset_entries:
            if entry.pairs == 0:
                problems.append(f"listed reset-domain crossing not found: {entry.name}")
    elapsed = time.time() - started

    # REPORT
    print(f"Crossing check of {options.routed_json}")
    print(f"List {options.list}, build {options.build}: {len(entries)} crossings")
    if graph is not None:
        print(f"{len(graph.checks)} timing checks, {same_domain} reached from their own domain only, "
              f"{len(crossings)} paths from another domain, {len(sources)} unclocked sources, "
              f"{len(memories)} dual-clock block RAMs")
        print()
        print(f"{'Crossing':30} {'kind':14} {'from':>9} {'to':>9} {'endpoints':>9} {'paths':>6} {'worst ns':>9} "
              f"{'bound ns':>9}")
        for entry in entries:
            worst = ns(entry.worst) if entry.worst is not None else "--"
            bound = f"{entry.bound:.3f}" if entry.bound is not None else "--"
            print(f"{entry.name[:30]:30} {entry.kind:14} {entry.source_clock:>9} {entry.capture_clock:>9} "
                  f"{len(entry.endpoints):9d} {entry.paths:6d} {worst:>9} {bound:>9}")
    else:
        print("No SDF given: clock crossings not checked")
    print()
    if domain_resets:
        print(f"Reset-domain rule: {len(domain_resets)} domain resets, {reset_pairs} flop pairs hit, "
              f"{sum(entry.pairs for entry in reset_entries)} of them listed, {len(reset_hits)} unlisted hits")
        print()
        print(f"{'Reset-domain crossing':40} {'captures':>9} {'pairs':>6}")
        for entry in reset_entries:
            print(f"{entry.name[:40]:40} {len(entry.captured):9d} {entry.pairs:6d}")
    else:
        print(f"Reset-domain rule: not run, the list names no domain reset for build {options.build}")
    if problems:
        print()
        print(f"{len(problems)} problems:")
        for problem in problems[:200]:
            print(f"  {problem}")
        if len(problems) > 200:
            print(f"  ... and {len(problems) - 200} more")
    print()
    print(f"Runtime {elapsed:.1f} s")
    print("RESULT: " + ("FAIL" if problems else "PASS"))

    if options.summary:
        summary = {
            "build": options.build,
            "crossings": {entry.name: {"kind": entry.kind, "from": entry.source_clock, "to": entry.capture_clock,
                                       "endpoints": len(entry.endpoints), "paths": entry.paths,
                                       "worst_ps": entry.worst, "bound_ps": None if entry.bound is None
                                       else entry.bound * 1000.0, "worst_path": entry.worst_path}
                          for entry in entries},
            "reset_crossings": {entry.name: {"captures": len(entry.captured), "pairs": entry.pairs}
                                for entry in reset_entries},
            "reset_rule": bool(domain_resets),
            "reset_pairs": reset_pairs,
            "reset_hits": len(reset_hits),
            "clock_crossings_checked": graph is not None,
            "paths": len(crossings),
            "dual_clock_ram": len(memories),
            "problems": problems,
            "runtime_s": elapsed,
            "result": "FAIL" if problems else "PASS",
        }
        Path(options.summary).write_text(json.dumps(summary, indent=1) + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
