#!/usr/bin/env python3
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CASES = ROOT / "tests" / "cases" / "cdc"
BUILD = Path(os.environ.get("CDC_BUILD", ROOT / "build" / "cdc" / "unit"))
PROBES = Path(os.environ.get("CDC_PROBES", BUILD))
TOOL = Path(os.environ.get("CDC_CHECK", ROOT / "scripts" / "cdc_check.py"))
sys.path.insert(0, str(TOOL.parent))

from cdc_check import KINDS  # noqa: E402
from cdc_rtl import SourceMap  # noqa: E402

VARIANTS = {"clean": "", "unsync": "UNSYNC", "slow": "SLOW"}


# PROBE BUILDS
def build_probe(name):
    routed = PROBES / f"{name}.routed.json"
    if routed.exists():
        return
    define = f"-D{VARIANTS[name]} " if VARIANTS[name] else ""
    synthesized = PROBES / f"{name}.json"
    subprocess.run(["yosys", "-q", "-l", str(PROBES / f"{name}.synth.log"), "-p",
                    f"read_verilog {define}-lib +/ecp5/cells_bb.v; read_verilog {define}{CASES / 'probe.v'}; "
                    f"synth_ecp5 -top cdc_probe -json {synthesized}"],
                   check=True, cwd=ROOT, env=dict(os.environ, TMPDIR="/tmp"))
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--json", str(synthesized),
                    "--lpf", str(CASES / "probe.lpf"), "--placer", "static", "--seed", "1",
                    "--sdf", str(PROBES / f"{name}.sdf"), "--write", str(routed),
                    "--report", str(PROBES / f"{name}.report.json"), "--log", str(PROBES / f"{name}.pnr.log"),
                    "--quiet"], check=True)


def build_reset_probe():
    netlist = PROBES / "resets.json"
    if not netlist.exists():
        subprocess.run(["yosys", "-q", "-l", str(PROBES / "resets.synth.log"), "-p",
                        f"read_verilog -lib +/ecp5/cells_bb.v; read_verilog {CASES / 'resets.v'}; "
                        f"synth_ecp5 -top reset_probe -json {netlist}"],
                       check=True, cwd=ROOT, env=dict(os.environ, TMPDIR="/tmp"))
    return netlist


def probe(name):
    return PROBES / f"{name}.routed.json", PROBES / f"{name}.sdf"


def run_check(netlist, sdf, listing, *extra, name, build="probe"):
    summary = BUILD / f"{name}.summary.json"
    summary.unlink(missing_ok=True)
    timing = [] if sdf is None else [str(sdf)]
    result = subprocess.run([sys.executable, str(TOOL), str(netlist), *timing, "--list", str(listing),
                             "--build", build, "--summary", str(summary), *extra],
                            capture_output=True, text=True, cwd=ROOT)
    output = result.stdout + result.stderr
    (BUILD / f"{name}.out").write_text(output)
    figures = json.loads(summary.read_text()) if summary.exists() else None
    return result.returncode, figures, output


def edited_list(name, change):
    text = (CASES / "probe.toml").read_text()
    path = BUILD / f"{name}.toml"
    path.write_text(change(text))
    return path


# PROBES
def test_clean_probe_passes():
    code, figures, output = run_check(*probe("clean"), CASES / "probe.toml", name="clean")
    assert code == 0, f"exit {code}\n{output}"
    crossings = figures["crossings"]
    assert all(entry["paths"] > 0 for entry in crossings.values()), crossings
    assert crossings["gray_count"]["endpoints"] == 4, crossings["gray_count"]
    assert crossings["reset"]["endpoints"] == 2, crossings["reset"]
    assert crossings["pin"]["endpoints"] == 1, crossings["pin"]
    for entry in crossings.values():
        assert 300 < entry["worst_ps"] < entry["bound_ps"], entry


def test_unsynchronized_register_fails():
    code, figures, output = run_check(*probe("unsync"), CASES / "probe.toml", name="unsync")
    assert code == 1, f"exit {code}\n{output}"
    unlisted = [problem for problem in figures["problems"] if problem.startswith("unlisted crossing")]
    assert len(unlisted) == 2 and all("direct_b" in problem for problem in unlisted), figures["problems"]
    assert len(figures["problems"]) == 2, figures["problems"]


def test_slow_gray_path_fails_its_bound():
    code, figures, output = run_check(*probe("slow"), CASES / "probe.toml", name="slow")
    assert code == 1, f"exit {code}\n{output}"
    gray = figures["crossings"]["gray_count"]
    assert gray["worst_ps"] > 15000, gray
    assert figures["problems"] == [problem for problem in figures["problems"]
                                   if problem.startswith("gray_count:") and "exceeds the bound of 9.500 ns" in problem]
    assert len(figures["problems"]) == 1, figures["problems"]


def test_bound_is_inclusive_of_measured_delay():
    # The clean Gray figure passes a bound just above it and fails one just below.
    _, figures, _ = run_check(*probe("clean"), CASES / "probe.toml", name="clean_figure")
    worst = figures["crossings"]["gray_count"]["worst_ps"] / 1000.0
    for offset, expected in ((0.002, 0), (-0.002, 1)):
        listing = edited_list(f"bound_{expected}", lambda text: text.replace(
            "bound_ns = 9.5", f"bound_ns = {worst + offset:.4f}"))
        code, _, output = run_check(*probe("clean"), listing, name=f"bound_{expected}")
        assert code == expected, f"bound {worst + offset:.4f}: exit {code}\n{output}"


# LIST AGAINST NETLIST
def test_stale_entry_fails():
    listing = edited_list("stale", lambda text: text + '''
[[crossing]]
name = "removed_long_ago"
kind = "level"
from = "clk_a"
to = "clk_b"
source = 'reg:tests/cases/cdc/probe\\.v:level_a'
capture = 'reg:tests/cases/cdc/probe\\.v:no_such_register'
bound_ns = 13.0
builds = ["probe"]
''')
    code, figures, output = run_check(*probe("clean"), listing, name="stale")
    assert code == 1, f"exit {code}\n{output}"
    assert figures["problems"] == ["listed crossing not found: removed_long_ago"], figures["problems"]


def test_wrong_source_fails():
    listing = edited_list("wrong_source", lambda text: text.replace(
        "source = 'reg:tests/cases/cdc/probe\\.v:level_a'", "source = 'reg:tests/cases/cdc/probe\\.v:count_a'"))
    code, figures, output = run_check(*probe("clean"), listing, name="wrong_source")
    assert code == 1, f"exit {code}\n{output}"
    assert any(problem.startswith("source not listed for level:") for problem in figures["problems"]), output


def test_single_source_kinds_refuse_two_sources():
    entry = '''
[[crossing]]
name = "direct"
kind = "{kind}"
from = "clk_a"
to = "clk_b"
source = ['reg:tests/cases/cdc/probe\\.v:count_a', 'reg:tests/cases/cdc/probe\\.v:level_a']
capture = 'reg:tests/cases/cdc/probe\\.v:direct_b'
bound_ns = 13.0
builds = ["probe"]
'''
    code, figures, output = run_check(*probe("unsync"), edited_list("two_level", lambda text: text + entry.format(
        kind="level")), name="two_level")
    assert code == 1, f"exit {code}\n{output}"
    assert all("a level crossing allows one" in problem for problem in figures["problems"]), figures["problems"]
    assert len(figures["problems"]) == 2, figures["problems"]
    code, figures, output = run_check(*probe("unsync"), edited_list("two_handshake", lambda text: text + entry.format(
        kind="handshake")), name="two_handshake")
    assert code == 0, f"exit {code}\n{output}"
    assert figures["crossings"]["direct"]["paths"] == 2, figures["crossings"]["direct"]


def test_unknown_clock_fails():
    listing = edited_list("unknown_clock", lambda text: text.replace("pattern = 'clk_b(\\$TRELLIS_IO_IN)?'",
                                                                    "pattern = 'clk_c'"))
    code, figures, output = run_check(*probe("clean"), listing, name="unknown_clock")
    assert code == 1, f"exit {code}\n{output}"
    assert any("matches no clock" in problem for problem in figures["problems"]), figures["problems"]


def test_other_build_entries_are_left_out():
    listing = edited_list("other_build", lambda text: text.replace('builds = ["probe"]', 'builds = ["probe", "x"]', 4))
    code, figures, output = run_check(*probe("clean"), listing, name="other_build", build="x")
    assert code == 1, f"exit {code}\n{output}"
    assert any(problem.startswith("unlisted crossing") and "pin_sync" in problem for problem in figures["problems"]), \
        figures["problems"]


# CANNOT RUN
def test_cannot_run_exits_2():
    clean_netlist, clean_sdf = probe("clean")
    unsync_netlist, _ = probe("unsync")
    cases = {
        "missing_sdf": (clean_netlist, BUILD / "absent.sdf", CASES / "probe.toml"),
        "mixed_runs": (unsync_netlist, clean_sdf, CASES / "probe.toml"),
        "missing_list": (clean_netlist, clean_sdf, BUILD / "absent.toml"),
        "bad_kind": (clean_netlist, clean_sdf, edited_list("bad_kind", lambda text: text.replace(
            'kind = "gray"', 'kind = "grey"'))),
        "bad_pattern": (clean_netlist, clean_sdf, edited_list("bad_pattern", lambda text: text.replace(
            "capture = 'reg:tests/cases/cdc/probe\\.v:gray_meta'", "capture = 'reg:(gray_meta'"))),
        "no_bound": (clean_netlist, clean_sdf, edited_list("no_bound", lambda text: text.replace(
            "bound_ns = 9.5\n", ""))),
        "no_reason": (clean_netlist, clean_sdf, edited_list("no_reason", lambda text: text.replace(
            'kind = "reset"', 'kind = "quiet_reset"'))),
    }
    for name, (netlist, sdf, listing) in cases.items():
        code, _, output = run_check(netlist, sdf, listing, name=f"cannot_{name}")
        assert code == 2, f"{name}: exit {code}\n{output}"
        assert output.startswith("cdc_check: "), f"{name}: {output}"
    code, _, output = run_check(clean_netlist, clean_sdf, CASES / "probe.toml", name="cannot_build", build="lane")
    assert code == 2 and "no crossing is listed for build lane" in output, f"exit {code}\n{output}"


def test_netlist_from_other_sources_exits_2():
    # Two inserted lines move every always block away from the netlist's source lines.
    root = BUILD / "moved"
    shutil.rmtree(root, ignore_errors=True)
    (root / "tests" / "cases" / "cdc").mkdir(parents=True)
    text = (CASES / "probe.v").read_text().replace("  // SOURCE DOMAIN\n", "  // SOURCE DOMAIN\n\n\n")
    (root / "tests" / "cases" / "cdc" / "probe.v").write_text(text)
    code, _, output = run_check(*probe("clean"), CASES / "probe.toml", "--root", str(root), name="moved")
    assert code == 2 and "write no register" in output, f"exit {code}\n{output}"


# SOURCE MAP
def test_source_map_reads_blocks_and_declarations():
    folder = BUILD / "source_map"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "blocks.sv").write_text("\n".join([
        "module blocks;",                                         # 1
        "  logic [3:0] memory [16];",                             # 2
        "  logic a, b;",                                          # 3
        "  always_ff @(posedge clk) begin",                       # 4
        "    memory[pointer[3:0]] <= data;",                      # 5
        "    {a, b[1]} <= 2'b00;",                                # 6
        "    if (count <= limit) hold.field <= 1'b1;",            # 7
        "  end",                                                  # 8
        "  assign c = d <= e;",                                   # 9
        "  (* keep *) always_ff @(posedge clk) q <= d;",          # 10
        "endmodule",                                              # 11
    ]) + "\n")
    sources = SourceMap(folder)
    labels = sources.labels("blocks.sv:4.3-8.6")
    assert labels == {"file:blocks.sv", "reg:blocks.sv:memory", "reg:blocks.sv:a", "reg:blocks.sv:b",
                      "reg:blocks.sv:hold"}, labels
    assert sources.labels("blocks.sv:4.3", ["top.a_TRELLIS_FF_Q"]) == {"file:blocks.sv", "reg:blocks.sv:a"}
    assert sources.labels("blocks.sv:2.15") == {"file:blocks.sv", "reg:blocks.sv:memory"}
    assert sources.labels("blocks.sv:3.9") == {"file:blocks.sv", "reg:blocks.sv:a", "reg:blocks.sv:b"}
    assert sources.labels("blocks.sv:9.3") == {"file:blocks.sv"}
    assert sources.labels("blocks.sv:10.14|/usr/share/yosys/lattice/cells_map_trellis.v:16.1") == \
        {"file:blocks.sv", "reg:blocks.sv:q"}
    assert sources.labels("../../../blocks.sv:10.14") == {"file:../../../blocks.sv"}


def test_source_map_agrees_with_yosys_on_the_rtl():
    # Every register that yosys infers from the lane's RTL must be found at
    # its source line, under its own name.
    cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    common = ["rtl/lane_pkg.sv", *sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl" / "common").glob("*.sv"))]
    units = {
        "shell": ([f"{cells}/ecp5/cells_bb.v", *common,
                   *sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl" / "shell").glob("*.sv"))],
                  ["shell_top", "gearing_bringup_top"]),
        "role": ([*common, *sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl" / "role").glob("*.sv"))],
                 ["tx_builders", "tx_calendar", "pacer_array", "rx_calendar", "rx_checkers", "rx_event_merge",
                  "rx_calendar_regs", "oh_cross", "role_regs"]),
    }
    sources = SourceMap(ROOT)
    checked = 0
    missed = []
    for name, (files, tops) in units.items():
        netlist = BUILD / f"rtl_{name}.json"
        tops_text = " ".join(f"--top {top}" for top in tops)
        subprocess.run(["yosys", "-q", "-l", str(BUILD / f"rtl_{name}.log"), "-p",
                        f"read_slang {' '.join(files)} {tops_text}", "-p", "proc; opt_clean", "-p",
                        f"write_json {netlist}"], check=True, cwd=ROOT, env=dict(os.environ, TMPDIR="/tmp"))
        for module in json.loads(netlist.read_text())["modules"].values():
            wires = {}
            for wire, net in module["netnames"].items():
                for bit in net["bits"]:
                    wires.setdefault(bit, set()).add(wire.rsplit(".", 1)[-1])
            for cell_name, cell in module["cells"].items():
                if not re.match(r"\$(a|s|al)?dff", cell["type"]) or not cell["attributes"].get("src"):
                    continue
                checked += 1
                registers = {label.split(":")[-1] for label in sources.labels(cell["attributes"]["src"])
                             if label.startswith("reg:")}
                names = set().union(*(wires.get(bit, set()) for bit in cell["connections"]["Q"]))
                if not registers & names:
                    missed.append(f"{cell['attributes']['src']} ({', '.join(sorted(names)[:2])})")
    assert checked > 1000, checked
    assert not missed, f"{len(missed)} of {checked} registers not found, first {missed[:3]}"


# RESET-DOMAIN RULE
def run_resets(listing, name):
    code, figures, output = run_check(PROBES / "resets.json", None, listing, name=name, build="resets")
    return code, figures, output


def edited_resets(name, change):
    path = BUILD / f"{name}.toml"
    path.write_text(change((CASES / "resets.toml").read_text()))
    return path


def test_unit_reset_into_other_reset_fails():
    code, figures, output = run_resets(CASES / "resets.toml", "resets")
    assert code == 1, f"exit {code}\n{output}"
    assert figures["reset_hits"] == 1 and figures["reset_pairs"] == 2, figures
    assert len(figures["problems"]) == 1, figures["problems"]
    problem = figures["problems"][0]
    assert problem.startswith("unlisted reset-domain crossing: tests/cases/cdc/resets.v:flagged_source -> "
                              "tests/cases/cdc/resets.v:flagged_capture (CE), reset tests/cases/cdc/resets.v:unit_reset"), \
        problem
    assert figures["reset_crossings"]["listed_take"] == {"captures": 1, "pairs": 1}, figures["reset_crossings"]
    assert "1 unlisted hits" in output and "RESULT: FAIL" in output, output


def test_listed_hit_passes():
    listing = edited_resets("resets_listed", lambda text: text + '''
[[reset_crossing]]
name = "flagged_take"
source = 'reg:tests/cases/cdc/resets\\.v:flagged_source'
capture = 'reg:tests/cases/cdc/resets\\.v:flagged_capture'
reset = 'reg:tests/cases/cdc/resets\\.v:unit_reset'
builds = ["resets"]
reason = "for the test"
''')
    code, figures, output = run_resets(listing, "resets_listed")
    assert code == 0, f"exit {code}\n{output}"
    assert figures["reset_hits"] == 0 and figures["reset_crossings"]["flagged_take"]["pairs"] == 1, figures


def test_reset_entry_for_another_reset_does_not_match():
    listing = edited_resets("resets_other", lambda text: text + '''
[[reset_crossing]]
name = "flagged_take"
source = 'reg:tests/cases/cdc/resets\\.v:flagged_source'
capture = 'reg:tests/cases/cdc/resets\\.v:flagged_capture'
reset = 'reg:tests/cases/cdc/resets\\.v:copy_reset'
builds = ["resets"]
reason = "for the test"
''')
    code, figures, output = run_resets(listing, "resets_other")
    assert code == 1, f"exit {code}\n{output}"
    assert sorted(problem.split(":")[0] for problem in figures["problems"]) == \
        ["listed reset-domain crossing not found", "unlisted reset-domain crossing"], figures["problems"]


def test_same_reset_and_domain_copy_pass():
    # Without its domain reset the copy's hit shows, so the domain entry is what excuses it.
    listing = edited_resets("resets_no_domain", lambda text: text.replace(
        "source = 'reg:tests/cases/cdc/resets\\.v:domain_reset'", "source = 'reg:tests/cases/cdc/resets\\.v:none'"))
    code, figures, output = run_resets(listing, "resets_no_domain")
    assert code == 1, f"exit {code}\n{output}"
    assert "domain reset not found: domain" in figures["problems"], figures["problems"]
    assert any("copy_source -> tests/cases/cdc/resets.v:copy_capture" in problem for problem in figures["problems"]), \
        figures["problems"]
    _, figures, _ = run_resets(CASES / "resets.toml", "resets_again")
    assert not any("same_" in problem or "copy_" in problem for problem in figures["problems"]), figures["problems"]


def test_reset_entry_needs_reason():
    listing = edited_resets("resets_no_reason", lambda text: text.replace(
        'reason = "listed_capture is loaded in every cycle and nothing reads it during the unit reset"\n', ""))
    code, _, output = run_resets(listing, "resets_no_reason")
    assert code == 2 and "missing reason" in output, f"exit {code}\n{output}"


# LANE LIST AND ITS DOCUMENT
def test_lane_list_loads_and_matches_document():
    listing = tomllib.loads((ROOT / "flow" / "crossings.toml").read_text())
    document = (ROOT / "doc" / "crossings.rst").read_text()
    names = [entry["name"] for key in ("crossing", "domain_reset", "reset_crossing") for entry in listing.get(key, [])]
    assert len(names) == len(set(names)), names
    for name in names:
        assert f"``{name}``" in document, f"{name} is not in doc/crossings.rst"
    for name in re.findall(r"^   \* - ``([a-z_]+)``$", document, re.MULTILINE):
        if name not in listing["clocks"] and name not in KINDS:
            assert name in names, f"doc/crossings.rst lists {name}, which flow/crossings.toml does not"
    for build in ("lane", "bringup"):
        code, _, output = run_check(BUILD / "absent.json", BUILD / "absent.sdf", ROOT / "flow" / "crossings.toml",
                                    name=f"lane_list_{build}", build=build)
        assert code == 2 and "absent.json" in output, f"{build}: exit {code}\n{output}"


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    PROBES.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=len(VARIANTS)) as pool:
        list(pool.map(build_probe, VARIANTS))
    build_reset_probe()
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:  # every failure is reported, the run goes on
            failed += 1
            first = str(error).splitlines()[0] if str(error) else type(error).__name__
            print(f"FAIL {name}: {first}")
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
