import json
import os
import sys

sys.path.insert(0, "scripts")
from shell_cells import stable_names

# CELLS
def all_cells():
    iterator = ctx.cells.__iter__()
    while True:
        try:
            pair = iterator.__next__()
        except StopIteration:
            return
        yield str(pair.first), pair.second


def carry_nets(cell):
    nets = {}
    for port, info in cell.ports:
        if port in ("FCI", "FCO") and info.net is not None:
            nets[port] = info.net.name
    return nets


cells = dict(all_cells())
names = stable_names({name: carry_nets(cell) for name, cell in cells.items()})
by_stable_name = {stable: cells[name] for name, stable in names.items()}

# SHELL LOCK
# Every shell cell goes to its bel of the reference run. Binding only some
# cells of a cluster does not hold, so the lock covers every cell it names.
# Global buffers are bound by the packer and pins are bound later from their
# BEL attribute, so those are only checked here.
def placed_bel(cell):
    if cell.bel:
        return cell.bel
    if "BEL" in cell.attrs:
        return str(cell.attrs["BEL"])
    return None


lock_path = os.environ.get("SHELL_LOCK", "")
if lock_path:
    lock = json.load(open(lock_path))["cells"]
    missing = sorted(name for name in lock if name not in by_stable_name)
    if missing:
        raise RuntimeError(f"shell lock names {len(missing)} cells that are not in the netlist, first {missing[0]}")
    bound = checked = 0
    for name, bel in sorted(lock.items()):
        cell = by_stable_name[name]
        placed = placed_bel(cell)
        if placed:
            if placed != bel:
                raise RuntimeError(f"shell cell {name} is placed on {placed}, the lock puts it on {bel}")
            checked += 1
            continue
        ctx.bindBel(bel, cell, STRENGTH_FIXED)
        bound += 1
    print(f"shell lock: {bound} cells bound, {checked} already in place")

    # FLOP DATA INPUTS
    # The packer gives a LUT's output to one of the flops it drives on DI,
    # which reaches only the flop of the LUT's own logic cell, and which flop
    # that is depends on the order of the whole netlist. So every locked flop
    # takes DI exactly when the lock puts its driving LUT in its own logic
    # cell, and M otherwise, the same in every run.
    def has_port(cell, port):
        try:
            cell.ports[port]
        except (KeyError, IndexError, RuntimeError):
            return False
        return True

    def port_net(cell, port):
        return cell.ports[port].net if has_port(cell, port) else None

    def logic_cell(bel):
        site, slot = bel.rsplit(".", 1)
        return site, slot[-1]

    rewired = 0
    for name, bel in lock.items():
        flop = by_stable_name[name]
        if str(flop.type) != "TRELLIS_FF":
            continue
        nets = {port: port_net(flop, port) for port in ("DI", "M")}
        current = next((port for port, net in nets.items() if net is not None), None)
        if current is None:
            continue
        net = nets[current]
        driver = net.driver.cell
        paired = (driver is not None and str(driver.type) == "TRELLIS_COMB" and str(net.driver.port) == "F"
                  and placed_bel(driver) is not None and logic_cell(placed_bel(driver)) == logic_cell(bel))
        wanted = "DI" if paired else "M"
        if current != wanted:
            if not has_port(flop, wanted):
                flop.addInput(wanted)
            ctx.disconnectPort(str(flop.name), current)
            ctx.connectPort(str(net.name), str(flop.name), wanted)
            rewired += 1
        flop.setParam("SD", "1" if paired else "0")
    print(f"shell lock: {rewired} flop data inputs moved between DI and M")

# BLOCK RAM SITES
# Every role block RAM is bound to the site that flow/bram_sites.json gives
# it. With the block RAMs of variant A left to the static placer, a ninth of
# them stayed overlapped, exactly at the placer's threshold for legalising
# them, on every seed tried, so placement never ended (runs/placement_176.md).
# The variant is the one whose list matches the netlist's block RAMs.
sites_path = os.environ.get("BRAM_SITES", "flow/bram_sites.json")
if sites_path:
    site_lists = json.load(open(sites_path))
    block_rams = {names[name]: cell for name, cell in cells.items()
                  if str(cell.type) == "DP16KD" and names[name].startswith("role.")}
    matching = [variant for variant in ("A", "B") if set(site_lists[variant]) == set(block_rams)]
    if len(matching) != 1:
        raise RuntimeError(f"{sites_path} lists the block RAMs of neither variant ({len(block_rams)} in the netlist)")
    for name, bel in sorted(site_lists[matching[0]].items()):
        ctx.bindBel(bel, block_rams[name], STRENGTH_FIXED)
    print(f"block RAM sites: {len(block_rams)} block RAMs of variant {matching[0]} bound")

# FLOORPLAN
# The same regions hold in both variants.
floorplan = json.load(open(os.environ.get("FLOORPLAN", "flow/floorplan.json")))
if any(set(region) - {"name", "box", "types", "prefixes"} for region in floorplan["regions"]):
    raise RuntimeError("a floorplan region has a key other than name, box, types and prefixes")
for region in floorplan["regions"]:
    ctx.createRectangularRegion(region["name"], *region["box"])
constrained = {region["name"]: 0 for region in floorplan["regions"]}
for name, cell in cells.items():
    if placed_bel(cell):
        continue
    for region in floorplan["regions"]:
        if "types" in region and str(cell.type) not in region["types"]:
            continue
        if any(names[name].startswith(prefix) for prefix in region["prefixes"]):
            ctx.constrainCellToRegion(name, region["name"])
            constrained[region["name"]] += 1
            break
print("floorplan:", ", ".join(f"{count} cells in {name}" for name, count in constrained.items()) or "no regions")
