import argparse
import collections
import json
import re

# An ECP5 logic tile holds four slices of two flops. The eight flops of a tile
# share one clock and one LSR net, and the two flops of a slice share one clock
# enable, so the flops of a synthesized netlist need at least this many tiles.
parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="flattened yosys JSON netlist (lane.json)")
parser.add_argument("--top", default="lane_top")
parser.add_argument("--small", type=int, default=4, help="flops in a group counted as small")
parser.add_argument("--list", type=int, default=15, help="small groups to list, by LSR name")
arguments = parser.parse_args()

TILES = 10455
design = json.load(open(arguments.netlist))
module = design["modules"][arguments.top]

names = {}
for name, net in module["netnames"].items():
    for bit in net["bits"]:
        if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
            names[bit] = name


def net(cell, port):
    bits = cell["connections"].get(port)
    return bits[0] if bits else None


# GROUPS
groups = collections.defaultdict(collections.Counter)
for cell in module["cells"].values():
    if cell["type"] != "TRELLIS_FF":
        continue
    parameters = cell["parameters"]
    clock = (net(cell, "CLK"), parameters.get("CLKMUX"))
    lsr = (net(cell, "LSR"), parameters.get("LSRMUX"), parameters.get("SRMODE"))
    enable = (net(cell, "CE"), parameters.get("CEMUX"))
    groups[(clock, lsr)][enable] += 1
if not groups:
    raise SystemExit(f"no TRELLIS_FF in module {arguments.top}")

# TILES
flops = slices = tiles = small_groups = small_tiles = 0
small_names = collections.Counter()
for (clock, lsr), enables in groups.items():
    group_flops = sum(enables.values())
    group_slices = sum((count + 1) // 2 for count in enables.values())
    group_tiles = (group_slices + 3) // 4
    flops += group_flops
    slices += group_slices
    tiles += group_tiles
    if group_flops <= arguments.small:
        small_groups += 1
        small_tiles += group_tiles
        name = names.get(lsr[0], str(lsr[0]))
        small_names[re.sub(r"\[\d+\]", "[]", name)] += 1

print(f"flops {flops}, clock and LSR groups {len(groups)}")
print(f"least slices {slices}, least tiles {tiles} of {TILES} ({100 * tiles / TILES:.1f}%)")
print(f"groups of at most {arguments.small} flops: {small_groups}, taking {small_tiles} tiles")
for name, count in small_names.most_common(arguments.list):
    print(f"  {count:5d}  {name}")
