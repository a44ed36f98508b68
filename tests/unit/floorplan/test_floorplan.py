#!/usr/bin/env python3
import contextlib
import copy
import io
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CASES = ROOT / "tests" / "cases" / "floorplan"
BASE = json.loads((CASES / "placed.json").read_text())
FLOORPLAN = json.loads((CASES / "floorplan.json").read_text())
BUILD = Path(os.environ.get("FLOORPLAN_BUILD", ROOT / "build" / "floorplan" / "unit"))
PREPLACE = Path(os.environ.get("PREPLACE", ROOT / "flow" / "preplace.py"))


# REGION UTILIZATION
def utilization(name, design=BASE, floorplan=FLOORPLAN):
    placed = BUILD / f"{name}.placed.json"
    placed.write_text(json.dumps(design))
    plan = BUILD / f"{name}.floorplan.json"
    plan.write_text(json.dumps(floorplan))
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "region_utilization.py"), str(placed),
                             "--floorplan", str(plan)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def counts(output, row):
    match = re.search(rf"^{re.escape(row)}\s+(\d+)\s+(\d+)\s+(\d+)", output, re.MULTILINE)
    return tuple(int(value) for value in match.groups()) if match else None


def moved(name, bel):
    design = copy.deepcopy(BASE)
    design["modules"]["lane_top"]["cells"][name]["attributes"]["NEXTPNR_BEL"] = bel
    return design


def test_counts_by_region_and_unit():
    code, output = utilization("clean")
    assert code == 0, output
    assert counts(output, "block_ram_row_22") == (0, 0, 2), output
    assert counts(output, "block_ram_row_82") == (0, 0, 2), output
    assert counts(output, "outside every region") == (3, 4, 1), output
    assert counts(output, "role.pacers") == (1, 1, 1), output
    assert counts(output, "shell side") == (1, 1, 1), output
    assert counts(output, "total") == (3, 4, 5), output
    assert "RESULT: PASS" in output, output


def test_block_ram_off_its_row_fails():
    # The signature bank matches both regions, and the first one holds it.
    code, output = utilization("off_row", moved("role.builders.signatures.bank.memory.0.0", "X10/Y82/EBR0"))
    assert code == 1, output
    assert "block_ram_row_22: 0 of 1 constrained cells inside" in output, output
    assert "outside block_ram_row_22" in output and "RESULT: FAIL" in output, output


def test_unnamed_block_ram_is_free():
    code, output = utilization("free", moved("role.pacers.rate_copy.0.0", "X30/Y82/EBR2"))
    assert code == 0, output
    assert counts(output, "block_ram_row_82") == (0, 0, 3), output


def test_unplaced_cell_exits_2():
    design = copy.deepcopy(BASE)
    del design["modules"]["lane_top"]["cells"]["role.pacers.sum"]["attributes"]["NEXTPNR_BEL"]
    code, output = utilization("unplaced", design)
    assert code == 2 and "have no bel" in output, output


def test_missing_floorplan_exits_2():
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "region_utilization.py"),
                             str(CASES / "placed.json"), "--floorplan", str(BUILD / "absent.json")],
                            capture_output=True, text=True)
    assert result.returncode == 2 and "absent.json" in result.stderr, result.stdout + result.stderr


# PREPLACE WITHOUT NEXTPNR
# flow/preplace.py runs inside nextpnr and reaches the design only through
# ctx, so a stand-in ctx built from the hand-written netlist records the
# regions it makes and the cells it constrains.
class Pair:
    def __init__(self, first, second):
        self.first = first
        self.second = second


class Cell:
    def __init__(self, name, raw, bel):
        self.name = name
        self.type = raw["type"]
        self.bel = bel
        self.attrs = {}
        self.ports = []


class Context:
    def __init__(self, design, placed):
        cells = design["modules"]["lane_top"]["cells"]
        self.cells_by_name = {name: Cell(name, raw, placed.get(name)) for name, raw in cells.items()}
        self.regions = {}
        self.constrained = {}

    @property
    def cells(self):
        return [Pair(name, cell) for name, cell in self.cells_by_name.items()]

    def createRectangularRegion(self, name, *box):
        self.regions[name] = list(box)

    def constrainCellToRegion(self, cell, region):
        self.constrained[cell] = region

    def bindBel(self, bel, cell, strength):
        cell.bel = bel
        self.bound = getattr(self, "bound", {})
        self.bound[cell.name] = (bel, strength)


def preplace(floorplan, placed=None, sites=None):
    plan = BUILD / "preplace.floorplan.json"
    plan.write_text(json.dumps(floorplan))
    sites_path = ""
    if sites is not None:
        sites_path = str(BUILD / "preplace.bram_sites.json")
        Path(sites_path).write_text(json.dumps(sites))
    context = Context(BASE, placed or {})
    printed = io.StringIO()
    saved = dict(os.environ), os.getcwd()
    os.environ.update(SHELL_LOCK="", FLOORPLAN=str(plan), BRAM_SITES=sites_path)
    os.chdir(ROOT)
    try:
        with contextlib.redirect_stdout(printed):
            exec(compile(PREPLACE.read_text(), str(PREPLACE), "exec"), {"ctx": context, "STRENGTH_FIXED": 4})
    finally:
        os.environ.clear()
        os.environ.update(saved[0])
        os.chdir(saved[1])
    return context, printed.getvalue()


def test_preplace_constrains_named_block_ram_to_first_region():
    context, printed = preplace(FLOORPLAN)
    assert context.regions == {"block_ram_row_22": [0, 22, 126, 22], "block_ram_row_82": [0, 82, 126, 82]}
    assert context.constrained == {
        "role.builders.signatures.bank.memory.0.0": "block_ram_row_22",
        "role.builders.states.bank.memory.0.0": "block_ram_row_82",
        "role.checkers.slice[0].bank.memory.0.0": "block_ram_row_82",
    }, context.constrained
    assert "floorplan: 1 cells in block_ram_row_22, 2 cells in block_ram_row_82" in printed, printed


def test_preplace_leaves_placed_cells_alone():
    context, _ = preplace(FLOORPLAN, {"role.checkers.slice[0].bank.memory.0.0": "X20/Y70/EBR1"})
    assert "role.checkers.slice[0].bank.memory.0.0" not in context.constrained, context.constrained
    assert len(context.constrained) == 2, context.constrained


# BLOCK RAM SITES
FIXTURE_BLOCK_RAMS = sorted(name for name, cell in BASE["modules"]["lane_top"]["cells"].items()
                            if cell["type"] == "DP16KD" and name.startswith("role."))


def test_preplace_binds_block_rams_of_matching_variant():
    sites = {"A": {name: f"X{10 + 4 * k}/Y22/EBR0" for k, name in enumerate(FIXTURE_BLOCK_RAMS)},
             "B": {FIXTURE_BLOCK_RAMS[0]: "X10/Y82/EBR0"}}
    context, printed = preplace(FLOORPLAN, sites=sites)
    assert context.bound == {name: (bel, 4) for name, bel in sites["A"].items()}, context.bound
    assert context.constrained == {}, context.constrained
    assert f"{len(FIXTURE_BLOCK_RAMS)} block RAMs of variant A bound" in printed, printed


def test_preplace_refuses_sites_of_neither_variant():
    sites = {"A": {FIXTURE_BLOCK_RAMS[0]: "X10/Y22/EBR0"}, "B": {}}
    try:
        preplace(FLOORPLAN, sites=sites)
    except RuntimeError as error:
        assert "neither variant" in str(error), error
    else:
        raise AssertionError("block RAM sites that match no variant were accepted")


def test_committed_block_ram_sites_lie_in_their_rows():
    committed = json.loads((ROOT / "flow" / "bram_sites.json").read_text())
    floorplan = json.loads((ROOT / "flow" / "floorplan.json").read_text())
    for variant in ("A", "B"):
        sites = committed[variant]
        assert len(set(sites.values())) == len(sites), f"variant {variant}: a site is used twice"
        for name, site in sites.items():
            region = next((region for region in floorplan["regions"]
                           if any(name.startswith(prefix) for prefix in region["prefixes"])), None)
            if region is None:
                continue
            x, y = (int(part[1:]) for part in site.split("/")[:2])
            box = region["box"]
            assert box[0] <= x <= box[2] and box[1] <= y <= box[3], f"{variant} {name} at {site} is outside {region['name']}"


def test_preplace_refuses_unknown_region_key():
    floorplan = copy.deepcopy(FLOORPLAN)
    floorplan["regions"][1]["variants"] = ["B"]
    try:
        preplace(floorplan)
    except RuntimeError as error:
        assert "key other than" in str(error), error
    else:
        raise AssertionError("a region with the key variants was accepted")


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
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
