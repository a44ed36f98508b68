import collections
import json
import sys

# Every flop of an ECP5 logic tile shares one clock and one LSR net. A
# synchronous reset made from logic that reaches only a few flops would take a
# tile of its own, so those flops are marked here and synth_role.sh moves their
# reset into the data path. Resets driven by a flop (the reset copies) or by a
# module port stay on LSR.
in_path, out_path, limit = sys.argv[1], sys.argv[2], int(sys.argv[3])
design = json.load(open(in_path))
SYNC_RESET_FLOPS = ("$_SDFF_", "$_SDFFE_", "$_SDFFCE_")

marked = 0
for module in design["modules"].values():
    cells = module.get("cells", {})

    # DRIVERS
    driver = {}
    for cell in cells.values():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    driver[bit] = cell["type"]

    # SMALL RESET GROUPS
    groups = collections.defaultdict(list)
    for name, cell in cells.items():
        if cell["type"].startswith(SYNC_RESET_FLOPS):
            groups[cell["connections"]["R"][0]].append(name)
    for reset, flops in groups.items():
        source = driver.get(reset)
        if source is None or "DFF" in source or len(flops) > limit:
            continue
        for name in flops:
            cells[name].setdefault("attributes", {})["small_reset"] = "1"
            marked += 1

print(f"small resets: {marked} flops marked")
json.dump(design, open(out_path, "w"))
