#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import json
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# UNITS AND THEIR ESTIMATE ROWS
# Each unit is the top of one synthesis with the parameters lane_role gives it.
UNITS = [
    ("role_regs", "register windows and overhead crossing", lambda v: {"UNITS": 8}),
    ("oh_cross", "register windows and overhead crossing", lambda v: {}),
    ("tx_calendar", "calendar engine, transmit and receive", lambda v: {"VARIANT": v, "DATA_CYCLES": 10240}),
    ("rx_calendar", "calendar engine, transmit and receive", lambda v: {"VARIANT": v, "DATA_CYCLES": 10240}),
    ("rx_calendar_regs", "calendar engine, transmit and receive", lambda v: {"VARIANT": v}),
    ("pacer_array", "pacers and choosers", lambda v: {"VARIANT": v}),
    ("tx_builders", "packet builders", lambda v: {"VARIANT": v}),
    ("error_injector", "error injector", lambda v: {}),
    ("rx_checkers", "receive checkers and event merge", lambda v: {"VARIANT": v}),
    ("rx_event_merge", "receive checkers and event merge", lambda v: {"VARIANT": v}),
    ("stats", "statistics", lambda v: {"VARIANT": v, "STREAMS": 176 if v == 0 else 160}),
]

ESTIMATES = {
    "shell (gearing, link, host bridge, register bus, time base)": (5500, 8),
    "calendar engine, transmit and receive": (3500, 8),
    "pacers and choosers": (24000, 0),
    "packet builders": (5600, 40),
    "error injector": (1800, 4),
    "receive checkers and event merge": (7000, 36),
    "statistics": (2600, 24),
}


def sources():
    rtl = ["rtl/lane_pkg.sv"]
    rtl += sorted(glob.glob("rtl/common/*.sv") + glob.glob("rtl/role/*.sv"))
    return [str(ROOT / name) for name in rtl]


def counts(cells):
    lut4 = cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0) + 4 * cells.get("TRELLIS_DPR16X4", 0)
    flops = cells.get("TRELLIS_FF", 0)
    return {"lut4_eq": lut4, "lut4": cells.get("LUT4", 0), "ccu2c": cells.get("CCU2C", 0),
            "dpr16x4": cells.get("TRELLIS_DPR16X4", 0), "flops": flops, "dp16kd": cells.get("DP16KD", 0)}


def synthesize(work, unit, variant, parameters):
    out = work / f"{unit}-{variant}"
    out.mkdir(parents=True, exist_ok=True)
    bb = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    settings = " ".join(f"-G {name}={value}" for name, value in parameters.items())
    script = (f"read_slang {settings} --top {unit} {bb}/ecp5/cells_bb.v {' '.join(sources())}\n"
              f"hierarchy -top {unit}\n"
              f"synth_ecp5 -nowidelut -top {unit}\n"
              f"tee -q -o {out}/stat.json stat -json\n")
    environment = dict(os.environ, YOSYS_MAX_THREADS="1", TMPDIR="/tmp")
    subprocess.run(["yosys", "-q", "-l", str(out / "synth.log"), "-p", script],
                   check=True, env=environment, stdout=subprocess.DEVNULL)
    stat = json.loads((out / "stat.json").read_text())
    return unit, variant, counts(stat["design"]["num_cells_by_type"])


def lane_counts(path):
    # yosys stat of a stitched netlist, as written by flow/stitch.sh
    cells = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0].isdigit() and not fields[1].startswith("$"):
            cells[fields[1]] = int(fields[0])
        elif len(fields) == 2 and fields[1].isdigit():
            cells[fields[0]] = int(fields[1])
    return counts(cells)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/units")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--units", nargs="*", default=[unit for unit, _, _ in UNITS])
    parser.add_argument("--variants", nargs="*", type=int, default=[0, 1])
    parser.add_argument("--shell", help="stat.txt of the shell synthesis")
    parser.add_argument("--json", help="write every count to this file")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    jobs = [(unit, variant, parameters(variant)) for unit, _, parameters in UNITS
            for variant in args.variants if unit in args.units]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for unit, variant, figures in pool.map(lambda job: synthesize(work, *job), jobs):
            results[(unit, variant)] = figures

    # UNIT ROWS
    print("| Unit | Variant | LUT4 | CCU2C | DPR16X4 | LUT4 eq. | Flip-flops | DP16KD |")
    print("|---|---|---:|---:|---:|---:|---:|---:|")
    for (unit, variant), f in results.items():
        print(f"| {unit} | {'AB'[variant]} | {f['lut4']} | {f['ccu2c']} | {f['dpr16x4']} | "
              f"{f['lut4_eq']} | {f['flops']} | {f['dp16kd']} |")

    # ESTIMATE ROWS
    rows = {}
    if args.shell:
        shell = lane_counts(args.shell)
        for variant in args.variants:
            rows[("shell (gearing, link, host bridge, register bus, time base)", variant)] = shell
    for unit, row, _ in UNITS:
        for variant in args.variants:
            if (unit, variant) in results:
                total = rows.setdefault((row, variant), {"lut4_eq": 0, "dp16kd": 0})
                total["lut4_eq"] += results[(unit, variant)]["lut4_eq"]
                total["dp16kd"] += results[(unit, variant)]["dp16kd"]
    print()
    print("| Row | Estimate, LUT4 | " + " | ".join(f"{'AB'[v]}, LUT4 eq." for v in args.variants)
          + " | Estimate, block RAM | " + " | ".join(f"{'AB'[v]}, DP16KD" for v in args.variants) + " |")
    print("|---|---:|" + "---:|" * (2 * len(args.variants) + 1))
    names = list(dict.fromkeys(row for row, _ in rows))
    for name in names:
        estimate = ESTIMATES.get(name, ("-", "-"))
        luts = " | ".join(str(rows[(name, v)]["lut4_eq"]) for v in args.variants)
        rams = " | ".join(str(rows[(name, v)]["dp16kd"]) for v in args.variants)
        print(f"| {name} | {estimate[0]} | {luts} | {estimate[1]} | {rams} |")

    if args.json:
        pathlib.Path(args.json).write_text(json.dumps(
            {f"{unit}-{'AB'[variant]}": figures for (unit, variant), figures in results.items()}, indent=1))


if __name__ == "__main__":
    sys.exit(main())
