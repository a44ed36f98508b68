import re
from collections import defaultdict

# CELL CLASSES
# Inputs of a combinational cell reach each of its outputs. LUT RAM reads are
# combinational from the read address, so they are traced as well.
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "DCCA", "TRELLIS_RAMW", "$_TBUF_"}
FLOP_DATA = ("DI", "M", "CE")
MEMORY_WRITE = {
    "TRELLIS_DPR16X4": ("WCK", ("DI", "WAD", "WRE")),
}
BLOCK_RAM_SKIP = {"CLKA", "CLKB", "RSTA", "RSTB"}


class ResetListError(Exception):
    pass


def as_list(value):
    return [value] if isinstance(value, str) else list(value)


def compile_patterns(raw, key, where):
    try:
        return [re.compile(text) for text in as_list(raw.get(key, []))]
    except re.error as error:
        raise ResetListError(f"{where}: bad pattern, {error}")


def matches(patterns, labels):
    return any(pattern.fullmatch(label) for pattern in patterns for label in labels)


def named(pattern, labels):
    return any(pattern.search(label.split(":", 1)[1]) for label in labels
               if label.startswith(("name:", "net:", "via:")))


# LIST ENTRIES
class DomainReset:
    def __init__(self, raw, clocks, where):
        missing = [key for key in ("name", "clock", "source") if key not in raw]
        if missing:
            raise ResetListError(f"{where}: missing {', '.join(missing)}")
        self.name = raw["name"]
        self.clock = raw["clock"]
        if self.clock not in clocks:
            raise ResetListError(f"{where} ({self.name}): clock {self.clock} is not in the clock table")
        self.sources = compile_patterns(raw, "source", where)
        try:
            self.instance = re.compile(raw["instance"]) if raw.get("instance") else None
            self.flops = re.compile(raw.get("flops", ".*"))
        except re.error as error:
            raise ResetListError(f"{where} ({self.name}): bad pattern, {error}")
        self.builds = set(as_list(raw.get("builds", [])))
        self.cells = set()


class ResetCrossing:
    def __init__(self, raw, where):
        missing = [key for key in ("name", "source", "capture", "reason") if key not in raw or not raw[key]]
        if missing:
            raise ResetListError(f"{where}: missing {', '.join(missing)}")
        self.name = raw["name"]
        self.reason = raw["reason"]
        self.sources = compile_patterns(raw, "source", where)
        self.captures = compile_patterns(raw, "capture", where)
        self.resets = compile_patterns(raw, "reset", where)
        try:
            self.instance = re.compile(raw["instance"]) if raw.get("instance") else None
        except re.error as error:
            raise ResetListError(f"{where} ({self.name}): bad pattern, {error}")
        self.builds = set(as_list(raw.get("builds", [])))
        self.pairs = 0
        self.captured = set()


def list_entries(items, make, kind, path, build, names, error):
    """The entries of one table of the crossing list that apply to the build."""
    kept = []
    for number, item in enumerate(items, start=1):
        entry = make(item, f"{path} {kind} {number}")
        if entry.name in names:
            raise error(f"{path}: {kind} {entry.name} is listed twice")
        names.add(entry.name)
        if not entry.builds:
            raise error(f"{path}: {kind} {entry.name} names no build")
        if build in entry.builds:
            kept.append(entry)
    return kept


def load_resets(raw, clocks, build, path):
    names = set()
    domains = list_entries(raw.get("domain_reset", []), lambda item, where: DomainReset(item, clocks, where),
                           "domain reset", path, build, names, ResetListError)
    crossings = list_entries(raw.get("reset_crossing", []), ResetCrossing, "reset crossing", path, build,
                             names, ResetListError)
    return domains, crossings


# NETLIST VIEW
def parameter(cell, name, default):
    value = cell.get("parameters", {}).get(name, default)
    return value.strip() if isinstance(value, str) else value


def truth_table(value):
    if isinstance(value, int):
        return value
    text = str(value).strip()
    if text.startswith("0x"):
        return int(text, 16)
    if set(text) <= {"0", "1"}:
        return int(text, 2)
    return None


class ResetView:
    """Flops, their reset pins and the combinational cones of a yosys or nextpnr netlist."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.cells = netlist.cells
        self.fanout = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                if directions.get(port) == "output":
                    continue
                for bit in bits:
                    if isinstance(bit, int):
                        self.fanout[bit].append((name, port))
        self.flops = {}
        for name, cell in self.cells.items():
            if cell["type"] != "TRELLIS_FF":
                continue
            lsr = netlist.net_of(name, "LSR")
            self.flops[name] = {
                "lsr": lsr,
                "async": lsr is not None and parameter(cell, "SRMODE", "LSR_OVER_CE") == "ASYNC",
                "assert": 0 if parameter(cell, "LSRMUX", "LSR") == "INV" else 1,
                "value": 1 if parameter(cell, "REGSET", "RESET") == "SET" else 0,
                "q": netlist.net_of(name, "Q"),
                "clock": netlist.net_of(name, "CLK"),
            }
        self.constants = {}
        self._constants()

    def kind(self, name):
        cell = self.cells[name]
        celltype = cell["type"]
        if celltype == "TRELLIS_COMB":
            return "memory" if parameter(cell, "MODE", "LOGIC") == "DPRAM" else "comb"
        if celltype in COMBINATIONAL:
            return "comb"
        if celltype in MEMORY_WRITE or celltype == "DP16KD":
            return "memory"
        if celltype == "TRELLIS_FF":
            return "flop"
        return "other"

    def outputs(self, name):
        cell = self.cells[name]
        directions = cell.get("port_directions", {})
        return [bit for port, bits in cell.get("connections", {}).items() if directions.get(port) == "output"
                for bit in bits if isinstance(bit, int)]

    def inputs(self, name):
        cell = self.cells[name]
        directions = cell.get("port_directions", {})
        return [(port, bit) for port, bits in cell.get("connections", {}).items()
                if directions.get(port) == "input" for bit in bits]

    def value(self, bit, values):
        if isinstance(bit, str):
            return int(bit) if bit in ("0", "1") else None
        if bit in values:
            return values[bit]
        return self.constants.get(bit)

    # TERNARY EVALUATION
    def evaluate(self, name, values):
        """Output bits of a cell that the known input values force, as {bit: value}."""
        cell = self.cells[name]
        celltype = cell["type"]
        connections = cell.get("connections", {})

        def pin(port):
            bits = connections.get(port, [])
            return self.value(bits[0], values) if bits else None

        def lut(table, ports):
            if table is None:
                return None
            known = [pin(port) for port in ports]
            results = set()
            for index in range(16):
                if any(value is not None and (index >> position) & 1 != value
                       for position, value in enumerate(known)):
                    continue
                results.add((table >> index) & 1)
            return results.pop() if len(results) == 1 else None

        forced = {}
        if celltype == "LUT4":
            result = lut(truth_table(parameter(cell, "INIT", None)), ("A", "B", "C", "D"))
            if result is not None and connections.get("Z"):
                forced[connections["Z"][0]] = result
        elif celltype == "TRELLIS_COMB" and parameter(cell, "MODE", "LOGIC") == "LOGIC":
            result = lut(truth_table(parameter(cell, "INITVAL", None)), ("A", "B", "C", "D"))
            if result is not None and connections.get("F"):
                forced[connections["F"][0]] = result
        elif celltype in ("PFUMX", "L6MUX21"):
            select, one, zero = ("C0", "ALUT", "BLUT") if celltype == "PFUMX" else ("SD", "D1", "D0")
            chosen = pin(select)
            if chosen is None:
                result = pin(one) if pin(one) is not None and pin(one) == pin(zero) else None
            else:
                result = pin(one) if chosen else pin(zero)
            output = "Z"
            if result is not None and connections.get(output):
                forced[connections[output][0]] = result
        elif celltype == "DCCA":
            result = pin("CLKI")
            if result is not None and connections.get("CLKO"):
                forced[connections["CLKO"][0]] = result
        return {bit: value for bit, value in forced.items() if isinstance(bit, int)}

    def _constants(self):
        pending = [name for name in self.cells if self.kind(name) == "comb"]
        while pending:
            following = set()
            for name in pending:
                for bit, value in self.evaluate(name, {}).items():
                    if bit not in self.constants:
                        self.constants[bit] = value
                        following.update(cell for cell, _ in self.fanout[bit] if self.kind(cell) == "comb")
            pending = list(following)

    # RESET ASSERTION
    def assert_reset(self, bit, level):
        """Flops whose reset pin the level on bit forces, asynchronous and synchronous."""
        values = {bit: level}
        cleared = set()
        synchronous = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            for name, port in self.fanout[current]:
                kind = self.kind(name)
                if kind == "comb":
                    for out, value in self.evaluate(name, values).items():
                        if out not in values and self.constants.get(out) is None:
                            values[out] = value
                            stack.append(out)
                elif kind == "flop" and port == "LSR":
                    flop = self.flops[name]
                    if values[current] != flop["assert"]:
                        continue
                    if not flop["async"]:
                        synchronous.add(name)
                        continue
                    cleared.add(name)
                    q = flop["q"]
                    if q is not None and q not in values:
                        values[q] = flop["value"]
                        stack.append(q)
        return cleared, synchronous

    def cone_leaves(self, bit):
        """Non-combinational drivers of a net, through combinational cells."""
        leaves = set()
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in seen or not isinstance(current, int) or current in self.constants:
                continue
            seen.add(current)
            driver = self.netlist.driver.get(current)
            if driver is None:
                leaves.add(("pin", current))
                continue
            name, port = driver
            if self.kind(name) == "comb":
                stack.extend(source for _, source in self.inputs(name))
            elif self.kind(name) == "memory" and self.cells[name]["type"] != "DP16KD":
                # a LUT RAM read is combinational from its read address
                stack.extend(source for input_port, source in self.inputs(name)
                             if input_port.startswith(("RAD", "A", "B", "C", "D")))
            else:
                leaves.add((name, port))
        return leaves

    def receivers(self, bit):
        """Flop and memory write pins that a net reaches through combinational cells."""
        found = set()
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, port in self.fanout[current]:
                kind = self.kind(name)
                if kind == "comb":
                    stack.extend(self.outputs(name))
                elif kind == "flop":
                    flop = self.flops[name]
                    if port in FLOP_DATA or (port == "LSR" and not flop["async"]):
                        found.add((name, port))
                elif kind == "memory":
                    celltype = self.cells[name]["type"]
                    if celltype == "DP16KD":
                        if port not in BLOCK_RAM_SKIP:
                            found.add((name, port))
                    elif celltype in MEMORY_WRITE:
                        if port in MEMORY_WRITE[celltype][1]:
                            found.add((name, port))
                        else:
                            stack.extend(self.outputs(name))
                    elif port.startswith(("WD", "WAD", "WRE")):
                        found.add((name, port))
                    elif port != "WCK":
                        stack.extend(self.outputs(name))
        return found

    def clock_of(self, name, port):
        cell = self.cells[name]
        celltype = cell["type"]
        if celltype == "TRELLIS_FF":
            clock_port = "CLK"
        elif celltype == "DP16KD":
            clock_port = "CLKB" if port.endswith("B") or re.match(r"^(AD|DI|CS)B", port) else "CLKA"
        elif celltype in MEMORY_WRITE:
            clock_port = MEMORY_WRITE[celltype][0]
        else:
            clock_port = "WCK"
        bit = self.netlist.net_of(name, clock_port)
        for _ in range(8):
            driver = self.netlist.driver.get(bit)
            if driver is None or self.cells[driver[0]]["type"] != "DCCA":
                break
            bit = self.netlist.net_of(driver[0], "CLKI")
        return None if bit is None else self.netlist.bit_name.get(bit)


# THE RULE
class ResetRule:
    def __init__(self, view, labels, clock_table, domains):
        self.view = view
        self.labels = labels
        self.clock_table = clock_table
        self.domains = domains
        self.clock_memo = {}
        self.reach_memo = {}
        self.cause_memo = {}
        self.stage_memo = {}
        for domain in domains:
            for name in view.flops:
                found = labels.of_cell(name)
                if matches(domain.sources, found) and (domain.instance is None or named(domain.instance, found)):
                    domain.cells.add(name)
        self.domain_of_cell = defaultdict(set)
        for domain in domains:
            for name in domain.cells:
                self.domain_of_cell[name].add(domain.name)

    def clock_name(self, name, port):
        key = (name, port) if self.view.cells[name]["type"] == "DP16KD" else name
        if key not in self.clock_memo:
            net = self.view.clock_of(name, port)
            found = [clock for clock, (pattern, _) in self.clock_table.items()
                     if net is not None and pattern.fullmatch(net)]
            self.clock_memo[key] = found[0] if len(found) == 1 else None
        return self.clock_memo[key]

    def domain_resets(self, name, port):
        clock = self.clock_name(name, port)
        return frozenset(domain.name for domain in self.domains
                         if domain.clock == clock and domain.flops.fullmatch(name))

    def is_stage(self, name, depth=0):
        # A reset stage only passes its own reset on: no enable, and its data
        # is a constant or the output of another stage on the same reset net.
        if name in self.stage_memo:
            return self.stage_memo[name]
        self.stage_memo[name] = False
        flop = self.view.flops[name]
        result = flop["async"] and depth < 8
        cell = self.view.cells[name]
        if result and self.view.netlist.net_of(name, "CE") is not None and parameter(cell, "CEMUX", "1") != "1":
            result = False
        for port in ("DI", "M"):
            bit = self.view.netlist.net_of(name, port)
            if not result or bit is None or self.view.value(bit, {}) is not None:
                continue
            driver = self.view.netlist.driver.get(bit)
            result = (driver is not None and driver[0] in self.view.flops and driver[1] == "Q"
                      and self.view.flops[driver[0]]["lsr"] == flop["lsr"] and self.is_stage(driver[0], depth + 1))
        self.stage_memo[name] = result
        return result

    def causes(self, leaf):
        """Resets that can assert a root, traced back through reset stages to the listed domain resets."""
        if leaf in self.cause_memo:
            return self.cause_memo[leaf]
        self.cause_memo[leaf] = frozenset()
        name, _ = leaf
        if name == "pin" or name not in self.view.flops:
            result = frozenset({leaf})
        elif self.domain_of_cell.get(name):
            result = frozenset(self.domain_of_cell[name])
        elif self.is_stage(name):
            result = frozenset()
            for upstream in self.view.cone_leaves(self.view.flops[name]["lsr"]):
                result |= self.causes(upstream)
        else:
            result = frozenset({leaf})
        self.cause_memo[leaf] = result
        return result

    def reach(self, name):
        if name not in self.reach_memo:
            q = self.view.flops[name]["q"]
            self.reach_memo[name] = sorted(self.view.receivers(q)) if q is not None else []
        return self.reach_memo[name]

    def roots(self):
        found = set()
        for name, flop in self.view.flops.items():
            if flop["async"]:
                found |= self.view.cone_leaves(flop["lsr"])
        return sorted(found, key=lambda leaf: (str(leaf[0]), str(leaf[1])))

    def root_bit(self, leaf):
        name, port = leaf
        return port if name == "pin" else self.view.netlist.net_of(name, port)

    def run(self):
        """Pairs (source flop, receiving pin) with the resets that make each a hit."""
        hits = defaultdict(set)
        resets = {}
        for leaf in self.roots():
            bit = self.root_bit(leaf)
            for level in (0, 1):
                cleared, synchronous = self.view.assert_reset(bit, level)
                if not cleared:
                    continue
                implied = {domain.name for domain in self.domains if domain.cells & cleared}
                if leaf[0] != "pin":
                    implied |= self.domain_of_cell.get(leaf[0], set())
                causes = self.causes(leaf)
                resets[(leaf, level)] = len(cleared)
                excused = {}
                for source in cleared:
                    for receiver, port in self.reach(source):
                        if receiver in cleared or receiver in synchronous:
                            continue
                        key = (receiver, port) if self.view.cells[receiver]["type"] == "DP16KD" else receiver
                        if key not in excused:
                            own = self.domain_resets(receiver, port)
                            excused[key] = bool(own & implied) or bool(causes and causes <= own)
                        if not excused[key]:
                            hits[(source, receiver, port)].add((leaf, level))
        return hits, resets
