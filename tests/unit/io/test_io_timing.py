#!/usr/bin/env python3
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "tests" / "cases" / "io_timing"))
import small_run  # noqa: E402

BUILD = Path(os.environ.get("IO_BUILD", ROOT / "build" / "io" / "unit"))
SCRIPT = Path(os.environ.get("IO_SCRIPT", ROOT / "scripts" / "io_timing.py"))


def run(folder, *extra):
    result = subprocess.run([sys.executable, str(SCRIPT), str(folder), *extra], capture_output=True, text=True)
    return result.returncode, result.stdout, result.stderr


def figure(pattern, text):
    match = re.search(pattern, text)
    return float(match.group(1)) if match else None


def check_clean(results):
    status, out, err = run(small_run.build(BUILD / "clean"))
    results.append(("clean run passes", status == 0 and "RESULT: PASS 61 ports found" in out, err or out[-300:]))
    results.append(("edge clock after the PLL is 0.400 ns",
                    figure(r"edge clock arrival over the 20 IOLOGIC: ([0-9.]+) to 0\.400", out) == 0.4, out[:0]))
    results.append(("no transmit pad spread", figure(r"over the 20 pairs: spread ([0-9.]+)", out) == 0.0, ""))
    results.append(("usb_clk pin to register 0.250 ns",
                    figure(r"usb_clk pin to I/O register clock over 13 pins: ([0-9.]+) to", out) == 0.25, ""))
    results.append(("clock pin to output pin 0.350 ns",
                    figure(r"clock pin to output pin as far as the SDF has it: ([0-9.]+) to", out) == 0.35, ""))
    # 8.333 less 0.500 clock to INFF, 1.500 route and 0 setup
    results.append(("half-cycle margin of usb_rxf_n",
                    figure(r"usb_rxf_n .* falling .* ([0-9.]+)\n", out) == 6.333, ""))
    # 0.395 clock to Q, 0.600 route, 0.170 inverter, 0.700 route
    results.append(("enable path of usb_data[0]", figure(r"usb_data\[0\] +P\d+ +\S+ +[0-9.]+ +[0-9.]+ +[0-9.]+ +([0-9.]+)",
                                                           out) == 1.865, ""))
    results.append(("pps route", figure(r"pps_in pin to \S+: ([0-9.]+) to", out) == 2.6, ""))


def check_receive_controls(results):
    # LOADN of pair 18 is the slowest timed control (1.100 + 0.180 ns). The
    # grounded DIRECTION routes are longer (4.000 to 5.800 ns) and must not count.
    status, out, _ = run(small_run.build(BUILD / "controls"))
    results.append(("grounded DIRECTION is not the worst control route",
                    status == 0 and "worst control route into the IOLOGIC (LOADN): 1.280 ns" in out, out[-600:]))
    results.append(("grounded DIRECTION is reported as constant",
                    "constant control pin DIRECTION of 19 pairs, driven by $PACKER_GND (0)" in out, ""))
    results.append(("timed control routes per pin",
                    "worst per pin: LOADN 1.280 ns, MOVE 0.800 ns" in out, ""))
    status, out, _ = run(small_run.build(BUILD / "driven", direction_driven=True))
    results.append(("a driven DIRECTION stays a timed route",
                    status == 0 and "worst control route into the IOLOGIC (DIRECTION): 5.800 ns" in out
                    and "constant control pin" not in out, out[-600:]))


def check_skewed_pair(results):
    status, out, _ = run(small_run.build(BUILD / "skewed", pad_delays={"tx_data[4]": 130}))
    results.append(("a slower pad shows as transmit spread",
                    status == 0 and figure(r"over the 20 pairs: spread ([0-9.]+)", out) == 0.03, out[-300:]))


def check_rising_input(results):
    status, out, _ = run(small_run.build(BUILD / "rising", rising_inputs=("usb_txe_n",)))
    results.append(("a rising-edge input register fails", status == 1
                    and "FAIL usb_txe_n: input register on the rising edge" in out, out[-300:]))


def check_missing_cells(results):
    for name in ("rx_data[5]$tr_io", "usb_wr_n$tr_io$IOL", "tx_data[18]$tr_io$IOL"):
        status, out, err = run(small_run.build(BUILD / "missing", drop=(name,)))
        results.append((f"missing {name} stops the run", status == 2 and name in err and not out, err))


def check_missing_file(results):
    folder = small_run.build(BUILD / "no_sdf")
    (folder / "lane.sdf").unlink()
    status, out, err = run(folder)
    results.append(("missing SDF stops the run", status == 2 and "missing file" in err and not out, err))


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    results = []
    for check in (check_clean, check_receive_controls, check_skewed_pair, check_rising_input, check_missing_cells, check_missing_file):
        check(results)
    for name, good, detail in results:
        print(f"{'PASS' if good else 'FAIL'} {name}")
        if not good and detail:
            print(f"  {detail.strip()}")
    failed = sum(1 for _, good, _ in results if not good)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
