import json
from pathlib import Path

TRANSMIT = ["tx_clk"] + [f"tx_data[{k}]" for k in range(19)]
RECEIVE = [f"rx_data[{k}]" for k in range(19)]
HOST_DATA = [f"usb_data[{k}]" for k in range(8)]
HOST_INPUTS = ["usb_rxf_n", "usb_txe_n"]
HOST_OUTPUTS = ["usb_rd_n", "usb_wr_n", "usb_oe_n"]
PLAIN = ["ref_clk", "rx_clk", "usb_clk", "pps_in", "usb_siwu_n"] + [f"status_led[{k}]" for k in range(4)]


class Design:
    def __init__(self):
        self.cells = {}
        self.lines = []
        self.cell_blocks = []
        self.nets = 10

    def cell(self, name, kind, parameters=None, attributes=None):
        self.cells[name] = {"type": kind, "parameters": parameters or {}, "attributes": attributes or {},
                            "connections": {}}

    def connect(self, driver, driver_port, sink, sink_port, delay):
        # Shared net bits let the script find the fabric cells beside each I/O cell.
        bit = self.nets
        self.nets += 1
        for name, port in ((driver, driver_port), (sink, sink_port)):
            if name in self.cells:
                self.cells[name]["connections"].setdefault(port, []).append(bit)
        self.lines.append(f"        (INTERCONNECT {escape(driver)}/{driver_port} {escape(sink)}/{sink_port} "
                          f"({delay}:{delay}:{delay}) ({delay}:{delay}:{delay}))")

    def arcs(self, name, kind, paths=(), checks=()):
        block = ["  (CELL", f'    (CELLTYPE "{kind}")', f"    (INSTANCE {escape(name)})"]
        if paths:
            block += ["    (DELAY", "      (ABSOLUTE"]
            block += [f"        (IOPATH {a} {b} ({d}:{d}:{d}) ({d}:{d}:{d}))" for a, b, d in paths]
            block += ["      )", "    )"]
        if checks:
            block += ["    (TIMINGCHECK"]
            block += [f"      (SETUPHOLD (posedge {port}) (posedge CLK) ({s}:{s}:{s}) ({h}:{h}:{h}))"
                      for port, s, h in checks]
            block += ["    )"]
        block.append("    )")
        self.cell_blocks.append("\n".join(block))


def escape(name):
    return name.replace("$", "\\$").replace("[", "\\[").replace("]", "\\]")


def clock_side(design, prefix, pin, banks, domain):
    pll, bridge, sync, divider = (f"shell.clocks.{prefix}_{part}" for part in ("pll", "bridge", "eclk_sync", "divider"))
    design.cell(pll, "EHXPLLL")
    design.cell(bridge, "ECLKBRIDGECS")
    design.cell(sync, "ECLKSYNCB")
    design.cell(divider, "CLKDIVF")
    design.cell(f"$gbuf${domain}", "DCCA")
    design.connect(f"{pin}$tr_io", "O", pll, "CLKI", 250)
    design.connect(pll, "CLKOP", bridge, "CLK0", 150)
    design.connect(bridge, "ECSOUT", sync, "ECLKI", 50)
    buffers = []
    for bank in banks:
        buffer = f"shell.eclk_{prefix}$eclk{bank}$buffer"
        design.cell(buffer, "TRELLIS_ECLKBUF")
        design.connect(sync, "ECLKO", buffer, "ECLKI", 200)
        buffers.append(buffer)
    design.connect(buffers[0], "ECLKO", divider, "CLKI", 0)
    design.connect(divider, "CDIVX", f"$gbuf${domain}", "CLKI", 150)
    design.arcs(f"$gbuf${domain}", "DCCA", [("CLKI", "CLKO", 0)])
    return buffers


def build(folder, pad_delays=None, rising_inputs=(), drop=(), direction_driven=False):
    """Writes routed.json and lane.sdf of a small stand-in for a routed lane.
    pad_delays overrides the IOLOGIC to pad delay of a transmit port in ps,
    rising_inputs puts host input registers on the rising edge, drop
    leaves cells out of the netlist and direction_driven drives the receive
    DELAYF direction from logic instead of the constant $PACKER_GND."""
    pad_delays = pad_delays or {}
    design = Design()
    for index, port in enumerate(TRANSMIT + RECEIVE + HOST_DATA + HOST_INPUTS + HOST_OUTPUTS + PLAIN):
        design.cell(f"{port}$tr_io", "TRELLIS_IO", attributes={"LOC": f"P{index}", "NEXTPNR_BEL": f"X0/Y{index}/PIOA"})
        design.arcs(f"{port}$tr_io", "TRELLIS_IO")

    # TRANSMIT
    buffers = clock_side(design, "tx", "ref_clk", ["7_1", "6_1"], "clk_lane")
    for index, port in enumerate(TRANSMIT):
        iol = f"{port}$tr_io$IOL"
        design.cell(iol, "IOLOGIC", {"ODDRXN.MODE": "ODDR71"}, {"NEXTPNR_BEL": f"X0/Y{index}/IOLOGICA"})
        design.connect(buffers[index < 9], "ECLKO", iol, "ECLK", 0)
        design.connect("$gbuf$clk_lane", "CLKO", iol, "CLK", 0)
        design.connect(iol, "IOLDO", f"{port}$tr_io", "IOLDO", pad_delays.get(port, 100))
        design.connect(f"shell.transmit_gearing.word_{index}", "Q", iol, "TXDATA0", 900 + 10 * index)
        design.arcs(iol, "IOLOGIC", checks=[("TXDATA0", 100, 0)])

    # RECEIVE
    buffers = clock_side(design, "rx", "rx_clk", ["2_0", "3_0"], "clk_rx")
    direction = "shell.receive_gearing.direction" if direction_driven else "$PACKER_GND"
    design.cell(direction, "TRELLIS_COMB", {"INITVAL": "0110100110010110" if direction_driven else "0" * 16})
    for index, port in enumerate(RECEIVE):
        iol = f"{port}$tr_io$IOL"
        design.cell(iol, "IOLOGIC", {"IDDRXN.MODE": "IDDR71"}, {"NEXTPNR_BEL": f"X126/Y{index}/IOLOGICA"})
        design.connect(buffers[index >= 8], "ECLKO", iol, "ECLK", 0)
        design.connect("$gbuf$clk_rx", "CLKO", iol, "CLK", 0)
        design.connect(f"{port}$tr_io", "O", iol, "PADDI", 50)
        design.connect(iol, "INDD", iol, "DI", 100)
        design.connect(iol, "RXDATA0", f"shell.receive_gearing.bits_{index}", "M", 1200)
        design.connect(f"shell.receive_gearing.move_{index}", "Q", iol, "MOVE", 800)
        design.connect("shell.receive_gearing.load_n", "Q", iol, "LOADN", 1100 + 10 * index)
        design.connect(direction, "F", iol, "DIRECTION", 4000 + 100 * index)
        design.arcs(iol, "IOLOGIC", [("CLK", "RXDATA0", 500)], [("MOVE", 100, 0)])

    # HOST
    design.cell("$gbuf$usb_clk$TRELLIS_IO_IN", "DCCA")
    design.connect("usb_clk$tr_io", "O", "$gbuf$usb_clk$TRELLIS_IO_IN", "CLKI", 250)
    design.arcs("$gbuf$usb_clk$TRELLIS_IO_IN", "DCCA", [("CLKI", "CLKO", 0)])
    design.cell("shell.bridge.drive_q", "TRELLIS_FF")
    design.arcs("shell.bridge.drive_q", "TRELLIS_FF", [("CLK", "Q", 395)])
    for index, port in enumerate(HOST_DATA + HOST_INPUTS + HOST_OUTPUTS):
        iol = f"{port}$tr_io$IOL"
        parameters = {}
        if port not in HOST_OUTPUTS:
            parameters.update({"FF.INREGMODE": "FF", "CLKIMUX": "CLK" if port in rising_inputs else "INV"})
        if port not in HOST_INPUTS:
            parameters["OUTREG.OUTREGMODE"] = "FF"
        design.cell(iol, "SIOLOGIC", parameters, {"NEXTPNR_BEL": f"X{60 - index}/Y0/SIOLOGICA"})
        design.connect("$gbuf$usb_clk$TRELLIS_IO_IN", "CLKO", iol, "CLK", 0)
        paths, checks = [], []
        if port not in HOST_OUTPUTS:
            sink = f"shell.bridge.in_{index}"
            design.cell(sink, "TRELLIS_FF")
            design.connect(f"{port}$tr_io", "O", iol, "PADDI", 50)
            design.connect(iol, "INFF", sink, "M", 1500)
            design.arcs(sink, "TRELLIS_FF", checks=[("M", 0, 196)])
            paths.append(("CLK", "INFF", 500))
        if port not in HOST_INPUTS:
            design.connect(f"shell.bridge.next_{index}", "F", iol, "TXDATA0", 700)
            design.connect(iol, "IOLDO", f"{port}$tr_io", "IOLDO", 100)
            checks.append(("TXDATA0", 100, 0))
        if port in HOST_DATA:
            inverter = f"{port}$tr_io$invert_T"
            design.cell(inverter, "TRELLIS_COMB")
            design.connect("shell.bridge.drive_q", "Q", inverter, "A", 600)
            design.connect(inverter, "F", f"{port}$tr_io", "T", 700)
            design.arcs(inverter, "TRELLIS_COMB", [("A", "F", 170)])
        design.arcs(iol, "SIOLOGIC", paths, checks)

    # TIME AND STATUS
    design.cell("shell.time_keeper.pps_meta", "TRELLIS_FF")
    design.connect("pps_in$tr_io", "O", "shell.time_keeper.pps_meta", "M", 2600)
    design.arcs("shell.time_keeper.pps_meta", "TRELLIS_FF", checks=[("M", 0, 196)])
    for k in range(4):
        design.connect(f"status_{k}", "Q", f"status_led[{k}]$tr_io", "I", 1000)

    for name in drop:
        del design.cells[name]
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    netlist = {"creator": "small_run.py", "modules": {"top": {"cells": design.cells}}}
    (folder / "routed.json").write_text(json.dumps(netlist))
    header = ['(DELAYFILE', '  (SDFVERSION "3.0")', '  (DESIGN "top")', '  (DIVIDER /)', '  (TIMESCALE 1ps)',
              '  (CELL', '    (CELLTYPE "top")', '    (INSTANCE )', '    (DELAY', '      (ABSOLUTE']
    text = header + design.lines + ['      )', '    )', '  )'] + design.cell_blocks + [')']
    (folder / "lane.sdf").write_text("\n".join(text) + "\n")
    return folder
