#!/usr/bin/env python3
import argparse
import json
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from hold_sdf import SdfError, split_pin, unescape  # noqa: E402

# PORTS
TRANSMIT = ["tx_clk"] + [f"tx_data[{k}]" for k in range(19)]
RECEIVE = [f"rx_data[{k}]" for k in range(19)]
HOST_INPUTS = [f"usb_data[{k}]" for k in range(8)] + ["usb_rxf_n", "usb_txe_n"]
HOST_OUTPUTS = [f"usb_data[{k}]" for k in range(8)] + ["usb_rd_n", "usb_wr_n", "usb_oe_n"]
STATUS = [f"status_led[{k}]" for k in range(4)]
PORTS = (["ref_clk", "rx_clk", "usb_clk", "pps_in", "usb_siwu_n"] + TRANSMIT + RECEIVE
         + [f"usb_data[{k}]" for k in range(8)] + ["usb_rxf_n", "usb_txe_n", "usb_rd_n", "usb_wr_n", "usb_oe_n"]
         + STATUS)
HOST_HALF_PERIOD = 8333.0

# Clock cells a clock passes through, output port to input port. nextpnr
# writes none of them with an IOPATH except the DCCA, whose arc is zero.
CLOCK_THROUGH = {
    "DCCA": {"CLKO": "CLKI"},
    "TRELLIS_ECLKBUF": {"ECLKO": "ECLKI"},
    "ECLKSYNCB": {"ECLKO": "ECLKI"},
    "ECLKBRIDGECS": {"ECSOUT": "CLK0"},
    "CLKDIVF": {"CDIVX": "CLKI"},
    "EHXPLLL": {"CLKOP": "CLKI"},
}
CLOCK_SOURCES = {"TRELLIS_IO", "OSCG"}

NOT_IN_SDF = {
    "transmit": [
        "ODDR71B edge clock to pad (no ECLK to IOLDO arc in the IOLOGIC)",
        "PLL, edge clock bridge, ECLKSYNCB and edge clock buffers (written without IOPATH)",
        "edge clock tree from each bank's buffer to its IOLOGIC (0 ps in the SDF)",
        "LVDS output buffers (TRELLIS_IO has no IOPATH)",
        "package and board",
    ],
    "receive": [
        "LVDS input buffers and the DELAYF steps (no IOPATH, no step delay)",
        "IDDR71B sampling window on the pad data (no setup or hold on PADDI or DI)",
        "PLL, edge clock bridge, ECLKSYNCB and edge clock buffers (written without IOPATH)",
        "edge clock tree from each bank's buffer to its IOLOGIC (0 ps in the SDF)",
        "package and board",
    ],
    "host": [
        "LVCMOS33 input and output buffers (TRELLIS_IO has no IOPATH)",
        "primary clock tree from the DCCA to the I/O cells (0 ps in the SDF)",
        "output register clock to pad (no CLK to IOLDO arc in the SIOLOGIC)",
        "input register setup and hold on the pad data (no check on PADDI)",
        "package and board",
    ],
}


class RunError(Exception):
    pass


# NETLIST
def load_netlist(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise RunError(f"cannot read {path}: {error}")
    modules = design.get("modules", {})
    if len(modules) != 1:
        raise RunError(f"{path}: expected one module, found {len(modules)}")
    module = next(iter(modules.values()))
    return design.get("creator", "unknown"), module.get("cells", {})


def io_cells(cells):
    registers = {port: ("IOLOGIC",) for port in TRANSMIT + RECEIVE}
    registers.update({port: ("SIOLOGIC", "IOLOGIC") for port in HOST_INPUTS + HOST_OUTPUTS})
    found = {}
    for port in PORTS:
        name = f"{port}$tr_io"
        cell = cells.get(name)
        if cell is None or cell.get("type") != "TRELLIS_IO":
            raise RunError(f"I/O cell {name} of port {port} not found in the routed netlist")
        iol = cells.get(f"{name}$IOL")
        if port in registers and (iol is None or iol.get("type") not in registers[port]):
            raise RunError(f"I/O register cell {name}$IOL of port {port} not found in the routed netlist "
                           f"(its gearing or flop was not packed into the I/O cell)")
        found[port] = (name, cell, f"{name}$IOL" if iol is not None else None, iol)
    return found


def wanted_cells(cells):
    wanted = {name for name, cell in cells.items() if cell.get("type") in CLOCK_THROUGH or cell.get("type") == "OSCG"}
    users = defaultdict(set)
    for name, cell in cells.items():
        for bits in cell.get("connections", {}).values():
            for bit in bits:
                if isinstance(bit, int):
                    users[bit].add(name)

    # I/O cells, their registers and tristate inverters, and the fabric cells
    # next to them. Clock nets and wide nets are left out.
    seeds = {name for name in cells if "$tr_io" in name}
    wanted |= seeds
    for name in seeds:
        for port, bits in cells[name].get("connections", {}).items():
            if port in ("CLK", "ECLK"):
                continue
            for bit in bits:
                neighbours = users.get(bit, ()) if isinstance(bit, int) else ()
                if len(neighbours) <= 32:
                    wanted.update(neighbours)
    return wanted


# SDF
def delay_value(text):
    text = text.strip("()")
    if not text:
        return None
    parts = [float(part) for part in text.split(":") if part]
    return min(parts), max(parts)


def delay_pair(first, second):
    values = [value for value in (delay_value(first), delay_value(second) if second else None) if value]
    if not values:
        return None
    return min(value[0] for value in values), max(value[1] for value in values)


class Sdf:
    def __init__(self):
        self.into = {}                     # (cell, port) -> (driver, driver port, min, max)
        self.out = defaultdict(list)       # (cell, port) -> [(sink, sink port, min, max)]
        self.arcs = {}                     # (cell, from, to) -> (min, max)
        self.setup = {}                    # (cell, data port) -> (setup, hold)
        self.types = {}


def read_sdf(path, wanted):
    sdf = Sdf()
    scale = None
    current = None
    celltype = None
    try:
        handle = open(path)
    except OSError as error:
        raise RunError(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            try:
                if text.startswith("(INTERCONNECT"):
                    parts = text.split()
                    driver, driver_port = split_pin(parts[1])
                    sink, sink_port = split_pin(parts[2])
                    if driver in wanted or sink in wanted:
                        low, high = delay_pair(parts[3], parts[4] if len(parts) > 4 else None)
                        entry = (driver, driver_port, low * scale, high * scale)
                        sdf.into[(sink, sink_port)] = entry
                        sdf.out[(driver, driver_port)].append((sink, sink_port, low * scale, high * scale))
                elif current is not None and text.startswith("(IOPATH"):
                    parts = text.split()
                    low, high = delay_pair(parts[3], parts[4] if len(parts) > 4 else None)
                    sdf.arcs[(current, unescape(parts[1]), unescape(parts[2]))] = (low * scale, high * scale)
                elif current is not None and text.startswith("(SETUPHOLD"):
                    parts = text.replace("(", " ").replace(")", " ").split()
                    setup = delay_value(parts[5])[1] * scale
                    hold = delay_value(parts[6])[0] * scale
                    key = (current, unescape(parts[2]))
                    old = sdf.setup.get(key, (setup, hold))
                    sdf.setup[key] = (max(old[0], setup), max(old[1], hold))
                elif text.startswith("(CELLTYPE"):
                    celltype = text.split('"')[1]
                elif text.startswith("(INSTANCE"):
                    name = unescape(text[len("(INSTANCE"):].rstrip(")").strip())
                    current = name if name in wanted else None
                    if current is not None:
                        sdf.types[current] = celltype
                elif text.startswith("(TIMESCALE"):
                    value = text[len("(TIMESCALE"):].rstrip(")").strip()
                    unit = value.lstrip("0123456789.")
                    scale = float(value[:len(value) - len(unit)]) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3}[unit.strip()]
            except (IndexError, ValueError, KeyError, TypeError, SdfError) as error:
                raise RunError(f"{path}:{number}: cannot read line ({error}): {text[:120]}")
    if scale is None:
        raise RunError(f"{path}: not an SDF file (no TIMESCALE)")
    return sdf


# PATHS
def connection(sdf, cell, port):
    entry = sdf.into.get((cell, port))
    if entry is None:
        raise RunError(f"the SDF has no interconnect into {cell}/{port}")
    return entry


class ClockPath:
    def __init__(self):
        self.source = None
        self.hops = []          # (text, min, max), from the clock pin back to the source
        self.unmodelled = []    # clock cells that the SDF gives no arc
        self.after_pll = None   # hops downstream of the PLL output

    def total(self, hops=None):
        hops = self.hops if hops is None else hops
        return sum(hop[1] for hop in hops), sum(hop[2] for hop in hops)

    def from_pll(self):
        return self.total(self.after_pll if self.after_pll is not None else self.hops)


def trace_clock(sdf, cells, cell, port):
    path = ClockPath()
    while True:
        driver, driver_port, low, high = connection(sdf, cell, port)
        path.hops.append((f"{driver}/{driver_port} -> {cell}/{port}", low, high))
        kind = cells.get(driver, {}).get("type")
        if kind in CLOCK_SOURCES:
            path.source = driver
            return path
        if kind == "EHXPLLL":
            path.after_pll = list(path.hops)
        through = CLOCK_THROUGH.get(kind, {}).get(driver_port)
        if through is None:
            raise RunError(f"clock of {cell}/{port} comes from {driver}/{driver_port} ({kind}), not a known clock cell")
        arc = sdf.arcs.get((driver, through, driver_port))
        if arc is None:
            path.unmodelled.append(kind)
        else:
            path.hops.append((f"{driver} {through} -> {driver_port}", arc[0], arc[1]))
        cell, port = driver, through


def ns(value):
    return f"{value / 1000:.3f}"


def clock_line(label, path):
    low, high = path.total()
    text = f"  {label}: {path.source} to clock pin {ns(low)} to {ns(high)} ns in {len(path.hops)} SDF entries"
    if path.after_pll is not None:
        text += f", {ns(path.total(path.after_pll)[1])} ns of it after the PLL output"
    if path.unmodelled:
        text += f"; no arc for {', '.join(sorted(set(path.unmodelled)))}"
    return text


def fanout_worst(sdf, cell, port):
    sinks = sdf.out.get((cell, port), [])
    if not sinks:
        return None
    return max(sinks, key=lambda sink: sink[3])


# INTERFACES
def report_transmit(sdf, cells, found, problems):
    print("TRANSMIT LINK (tx_clk and tx_data[0:18], ODDR71B)")
    print(f"  {'port':<12} {'ball':<5} {'bel':<17} {'mode':<7} {'edge clock buffer':<30} "
          f"{'eclk ns':>8} {'clk ns':>8} {'pad ns':>7} {'data in ns':>10}")
    eclk_arrivals, sclk_arrivals, pad_delays, paths = [], [], [], {}
    for port in TRANSMIT:
        io_name, io_cell, iol_name, iol = found[port]
        mode = iol.get("parameters", {}).get("ODDRXN.MODE", "NONE")
        if mode != "ODDR71":
            problems.append(f"{port}: IOLOGIC mode {mode}, expected ODDR71")
        eclk = trace_clock(sdf, cells, iol_name, "ECLK")
        sclk = trace_clock(sdf, cells, iol_name, "CLK")
        buffer = eclk.hops[0][0].split("/")[0]
        paths.setdefault(buffer, eclk)
        paths.setdefault("clk_lane", sclk)
        pad = connection(sdf, io_name, "IOLDO")
        data = [sdf.into[(iol_name, f"TXDATA{bit}")] for bit in range(7) if (iol_name, f"TXDATA{bit}") in sdf.into]
        data = [entry[3] for entry in data if not entry[0].startswith("$PACKER_")]
        eclk_arrivals.append(eclk.from_pll()[1])
        sclk_arrivals.append(sclk.from_pll()[1])
        pad_delays.append(pad[3])
        print(f"  {port:<12} {io_cell['attributes'].get('LOC', '?'):<5} {iol['attributes'].get('NEXTPNR_BEL', '?'):<17} "
              f"{mode:<7} {buffer:<30} {ns(eclk_arrivals[-1]):>8} {ns(sclk_arrivals[-1]):>8} "
              f"{ns(pad[3]):>7} {ns(max(data)) if data else '-':>10}")
    for name, path in sorted(paths.items()):
        print(clock_line(name, path))
    pad_times = [eclk + pad for eclk, pad in zip(eclk_arrivals, pad_delays)]
    print("  eclk and clk are the clock arrivals at the IOLOGIC after the PLL output")
    print(f"  edge clock arrival over the 20 IOLOGIC: {ns(min(eclk_arrivals))} to {ns(max(eclk_arrivals))} ns, "
          f"spread {ns(max(eclk_arrivals) - min(eclk_arrivals))} ns")
    print(f"  edge clock plus IOLOGIC to pad over the 20 pairs: spread {ns(max(pad_times) - min(pad_times))} ns "
          f"(pair-to-pair skew as far as the SDF has it)")
    print(f"  SDF setup of TXDATA at the IOLOGIC: {ns(max_setup(sdf, [found[p][2] for p in TRANSMIT], 'TXDATA'))} ns")
    not_in_sdf("transmit")


def max_setup(sdf, cells, prefix):
    values = [setup for (cell, port), (setup, _) in sdf.setup.items() if cell in cells and port.startswith(prefix)]
    return max(values) if values else 0.0


def report_receive(sdf, cells, found, problems):
    print("RECEIVE LINK (rx_clk and rx_data[0:18], DELAYF and IDDR71B)")
    rx_clk = found["rx_clk"][0]
    pll = fanout_worst(sdf, rx_clk, "O")
    if pll is None:
        raise RunError("the SDF has no interconnect from rx_clk$tr_io/O")
    print(f"  rx_clk pin to {pll[0]}/{pll[1]}: {ns(pll[2])} to {ns(pll[3])} ns")
    print(f"  {'port':<12} {'ball':<5} {'bel':<17} {'mode':<7} {'edge clock buffer':<30} "
          f"{'eclk ns':>8} {'pad ns':>7} {'delay ns':>8} {'clk>q ns':>8} {'to fabric ns':>12}")
    arrivals, paths, skews = [], {}, []
    for port in RECEIVE:
        io_name, io_cell, iol_name, iol = found[port]
        mode = iol.get("parameters", {}).get("IDDRXN.MODE", "NONE")
        if mode != "IDDR71":
            problems.append(f"{port}: IOLOGIC mode {mode}, expected IDDR71")
        eclk = trace_clock(sdf, cells, iol_name, "ECLK")
        sclk = trace_clock(sdf, cells, iol_name, "CLK")
        buffer = eclk.hops[0][0].split("/")[0]
        paths.setdefault(buffer, eclk)
        paths.setdefault("clk_rx", sclk)
        pad = connection(sdf, iol_name, "PADDI")
        delay = sdf.into.get((iol_name, "DI"))
        clock_to_q = max((high for (cell, _, to), (_, high) in sdf.arcs.items()
                          if cell == iol_name and to.startswith("RXDATA")), default=None)
        fabric = [fanout_worst(sdf, iol_name, f"RXDATA{bit}") for bit in range(7)]
        fabric = [sink[3] for sink in fabric if sink]
        arrivals.append(eclk.from_pll()[1])
        skews.append(pad[3] + (delay[3] if delay else 0) - arrivals[-1])
        print(f"  {port:<12} {io_cell['attributes'].get('LOC', '?'):<5} {iol['attributes'].get('NEXTPNR_BEL', '?'):<17} "
              f"{mode:<7} {buffer:<30} {ns(arrivals[-1]):>8} {ns(pad[3]):>7} "
              f"{ns(delay[3]) if delay else '-':>8} {ns(clock_to_q) if clock_to_q is not None else '-':>8} "
              f"{ns(max(fabric)) if fabric else '-':>12}")
    for name, path in sorted(paths.items()):
        print(clock_line(name, path))
    print(f"  pad to sampling point less edge clock arrival over the 19 pairs: spread {ns(max(skews) - min(skews))} ns "
          f"(pair-to-pair skew inside the FPGA as far as the SDF has it)")
    # A control pin tied to a constant has a routed wire in the SDF but no
    # timing, so it is listed apart and never taken as the worst route.
    controls = [found[p][2] for p in RECEIVE]
    routes, constants = defaultdict(list), defaultdict(list)
    for cell in controls:
        for port in ("SLIP", "MOVE", "DIRECTION", "LOADN"):
            if (cell, port) not in sdf.into:
                continue
            driver, _, _, high = connection(sdf, cell, port)
            level = constant_level(cells, driver)
            if level is None:
                routes[port].append(high)
            else:
                constants[port].append(f"{driver} ({level})")
    if routes:
        print("  control routes into the IOLOGIC, worst per pin: "
              + ", ".join(f"{port} {ns(max(delays))} ns" for port, delays in sorted(routes.items())))
        worst = max((max(delays), port) for port, delays in routes.items())
        print(f"  worst control route into the IOLOGIC ({worst[1]}): {ns(worst[0])} ns, "
              f"SDF setup {ns(max_setup(sdf, controls, worst[1]))} ns, timed by nextpnr on clk_rx")
    for port, drivers in sorted(constants.items()):
        print(f"  constant control pin {port} of {len(drivers)} pairs, driven by {', '.join(sorted(set(drivers)))}: "
              f"not a timed route, left out of the worst")
    not_in_sdf("receive")


def constant_level(cells, name):
    """0 or 1 when the cell drives a constant (nextpnr's $PACKER_GND and
    $PACKER_VCC, or any LUT whose table is all zeros or all ones), else None."""
    cell = cells.get(name, {})
    kind = cell.get("type")
    if kind in ("GND", "VCC"):
        return int(kind == "VCC")
    if kind in ("TRELLIS_COMB", "LUT4"):
        table = cell.get("parameters", {}).get("INITVAL", cell.get("parameters", {}).get("INIT"))
        if isinstance(table, int):
            table = format(table, "016b")
        if isinstance(table, str) and table and set(table) <= {"0"}:
            return 0
        if isinstance(table, str) and table and set(table) <= {"1"}:
            return 1
    if name.startswith("$PACKER_GND"):
        return 0
    if name.startswith("$PACKER_VCC"):
        return 1
    return None


def report_host(sdf, cells, found, problems):
    print("HOST USB FIFO (usb_clk 60 MHz, registers in the I/O cells)")
    clock_paths = {}
    for port in sorted(set(HOST_INPUTS + HOST_OUTPUTS)):
        iol_name = found[port][2]
        clock_paths[port] = trace_clock(sdf, cells, iol_name, "CLK")
    sources = {path.source for path in clock_paths.values()}
    if sources != {"usb_clk$tr_io"}:
        problems.append(f"host I/O registers are clocked from {', '.join(sorted(sources))}, expected the usb_clk pin")
    arrivals = [path.total() for path in clock_paths.values()]
    clock_min, clock_max = min(low for low, _ in arrivals), max(high for _, high in arrivals)
    print(clock_line("usb_clk", next(iter(clock_paths.values()))))
    print(f"  usb_clk pin to I/O register clock over {len(arrivals)} pins: {ns(clock_min)} to {ns(clock_max)} ns")

    print(f"  {'port':<12} {'ball':<5} {'bel':<17} {'edge':<8} {'pad>reg ns':>10} {'clk>q ns':>8} "
          f"{'to fabric ns':>12} {'fabric setup':>12} {'half-cycle margin ns':>20}")
    input_pad = []
    for port in HOST_INPUTS:
        io_name, io_cell, iol_name, iol = found[port]
        parameters = iol.get("parameters", {})
        edge = "falling" if parameters.get("CLKIMUX") == "INV" else "rising"
        if parameters.get("FF.INREGMODE") != "FF":
            problems.append(f"{port}: no input register in the I/O cell")
        if edge != "falling":
            problems.append(f"{port}: input register on the {edge} edge, the budget samples on the falling edge")
        pad = connection(sdf, iol_name, "PADDI")
        input_pad.append(pad[3])
        clock_to_q = sdf.arcs.get((iol_name, "CLK", "INFF"))
        sink = fanout_worst(sdf, iol_name, "INFF")
        setup = sdf.setup.get((sink[0], sink[1]), (0.0, 0.0))[0] if sink else 0.0
        margin = HOST_HALF_PERIOD - (clock_to_q[1] if clock_to_q else 0) - (sink[3] if sink else 0) - setup
        print(f"  {port:<12} {io_cell['attributes'].get('LOC', '?'):<5} {iol['attributes'].get('NEXTPNR_BEL', '?'):<17} "
              f"{edge:<8} {ns(pad[3]):>10} {ns(clock_to_q[1]) if clock_to_q else '-':>8} "
              f"{ns(sink[3]) if sink else '-':>12} {ns(setup):>12} {ns(margin):>20}")

    print(f"  {'port':<12} {'ball':<5} {'bel':<17} {'into reg ns':>11} {'reg setup':>9} {'reg>pad ns':>10} "
          f"{'enable to T ns':>14}")
    output_pad = []
    for port in HOST_OUTPUTS:
        io_name, io_cell, iol_name, iol = found[port]
        if iol.get("parameters", {}).get("OUTREG.OUTREGMODE") != "FF":
            problems.append(f"{port}: no output register in the I/O cell")
        data = connection(sdf, iol_name, "TXDATA0")
        setup = sdf.setup.get((iol_name, "TXDATA0"), (0.0, 0.0))[0]
        pad = connection(sdf, io_name, "IOLDO")
        output_pad.append(pad[3])
        enable = enable_path(sdf, io_name)
        print(f"  {port:<12} {io_cell['attributes'].get('LOC', '?'):<5} {iol['attributes'].get('NEXTPNR_BEL', '?'):<17} "
              f"{ns(data[3]):>11} {ns(setup):>9} {ns(pad[3]):>10} {ns(enable) if enable is not None else '-':>14}")

    siwu = sdf.into.get((found["usb_siwu_n"][0], "I"))
    if siwu:
        print(f"  usb_siwu_n: from {siwu[0]}/{siwu[1]}, held high, not timed")
    print(f"  clock pin to output pin as far as the SDF has it: {ns(clock_min + min(output_pad))} to "
          f"{ns(clock_max + max(output_pad))} ns (clock path and register to pad connection only)")
    print(f"  input setup before the clock pin as far as the SDF has it: {ns(max(input_pad) - clock_min)} ns, "
          f"hold after it: {ns(clock_max - min(input_pad))} ns (no register check on the pad data)")
    not_in_sdf("host")


def enable_path(sdf, io_name):
    """Worst delay from the drive flop's clock pin through the inverter that
    nextpnr inserts to the tristate control of a pad."""
    if (io_name, "T") not in sdf.into:
        return None
    inverter, output, _, to_pad = connection(sdf, io_name, "T")
    worst = 0.0
    for (cell, port), (flop, flop_port, _, route) in sdf.into.items():
        if cell != inverter:
            continue
        arc = sdf.arcs.get((inverter, port, output), (0.0, 0.0))[1]
        clock_to_q = max((high for (arc_cell, _, to), (_, high) in sdf.arcs.items()
                          if arc_cell == flop and to == flop_port), default=0.0)
        worst = max(worst, clock_to_q + route + arc)
    return worst + to_pad


def report_clocks_and_time(sdf, cells, found, problems):
    print("REFERENCE CLOCK AND PPS")
    for port in ("ref_clk",):
        sink = fanout_worst(sdf, found[port][0], "O")
        if sink is None:
            raise RunError(f"the SDF has no interconnect from {port}$tr_io/O")
        print(f"  {port} pin to {sink[0]}/{sink[1]}: {ns(sink[3])} ns; the PLL has no arc in the SDF")
    pps = sdf.out.get((found["pps_in"][0], "O"), [])
    if len(pps) != 1:
        problems.append(f"pps_in drives {len(pps)} loads, expected one synchronizer flop")
    for sink, port, low, high in pps:
        setup, hold = sdf.setup.get((sink, port), (0.0, 0.0))
        print(f"  pps_in pin to {sink}/{port}: {ns(low)} to {ns(high)} ns, flop setup {ns(setup)} ns, hold {ns(hold)} ns; "
              f"asynchronous, its pulse width is budgeted against clk_lane")
    print("  not in the SDF: input buffers, PLL input jitter and duty cycle limits, oscillator and board")
    print("STATUS OUTPUTS")
    for port in STATUS:
        entry = sdf.into.get((found[port][0], "I"))
        if entry:
            print(f"  {port}: from {entry[0]}/{entry[1]}, {ns(entry[3])} ns; not timed, an LED")


def not_in_sdf(kind):
    print("  not in the SDF: " + "; ".join(NOT_IN_SDF[kind]))


def main():
    parser = argparse.ArgumentParser(description="Routed delays of the I/O cells, their gearing and their clocks.")
    parser.add_argument("run", help="run folder with routed.json and lane.sdf (build/full/<run>)")
    parser.add_argument("--netlist", help="routed netlist, default <run>/routed.json")
    parser.add_argument("--sdf", help="SDF of the same run, default <run>/lane.sdf")
    arguments = parser.parse_args()

    run = Path(arguments.run)
    netlist_path = Path(arguments.netlist) if arguments.netlist else run / "routed.json"
    sdf_path = Path(arguments.sdf) if arguments.sdf else run / "lane.sdf"
    problems = []
    try:
        for path in (netlist_path, sdf_path):
            if not path.is_file():
                raise RunError(f"missing file {path}")
        creator, cells = load_netlist(netlist_path)
        found = io_cells(cells)
        sdf = read_sdf(sdf_path, wanted_cells(cells))
        for name, _, iol_name, _ in found.values():
            if name not in sdf.types:
                raise RunError(f"I/O cell {name} not found in {sdf_path}")
            if iol_name is not None and iol_name not in sdf.types:
                raise RunError(f"I/O register cell {iol_name} not found in {sdf_path}")
        print(f"run {run.name}: {netlist_path} and {sdf_path} ({creator})")
        print("Delays in ns are the SDF's minimum to maximum. Every figure below is routed, from this run.")
        report_transmit(sdf, cells, found, problems)
        report_receive(sdf, cells, found, problems)
        report_host(sdf, cells, found, problems)
        report_clocks_and_time(sdf, cells, found, problems)
    except RunError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"RESULT: {'FAIL' if problems else 'PASS'} {len(PORTS)} ports found")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
