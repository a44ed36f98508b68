import argparse
import collections
import json
import re

# Rough routing demand of a placement from the pre-route net dump. Each net
# spreads its half-perimeter wire evenly over its bounding box (the RUDY
# estimate), so the figures rank tiles and nets and are not track counts.
parser = argparse.ArgumentParser()
parser.add_argument("netdump", help="netdump.json written by flow/net_dump.py")
parser.add_argument("--hot", type=float, default=0.02, help="share of tiles counted as hot")
parser.add_argument("--nets", type=int, default=25, help="nets to list")
parser.add_argument("--depth", type=int, default=3, help="name levels used to group nets by unit")
arguments = parser.parse_args()

dump = json.load(open(arguments.netdump))
cells, nets = dump["cells"], dump["nets"]
located = {name: cell[1] for name, cell in cells.items() if cell[1] is not None}
if not located:
    raise SystemExit("no placed cells in the net dump")
width = max(loc[0] for loc in located.values()) + 1
height = max(loc[1] for loc in located.values()) + 1

# BOUNDING BOXES
boxes = {}
for name, (driver, _, loads) in nets.items():
    if cells.get(driver, [""])[0] == "DCCA" or driver not in located:
        continue
    points = [located[driver]] + [located[load[0]] for load in loads if load[0] in located]
    if len(points) < 2:
        continue
    x0, x1 = min(p[0] for p in points), max(p[0] for p in points)
    y0, y1 = min(p[1] for p in points), max(p[1] for p in points)
    if x0 == x1 and y0 == y1:
        continue
    w, h = x1 - x0 + 1, y1 - y0 + 1
    boxes[name] = (x0, y0, x1, y1, (w + h) / (w * h))

# DEMAND
step = [[0.0] * (width + 1) for _ in range(height + 1)]
for x0, y0, x1, y1, density in boxes.values():
    step[y0][x0] += density
    step[y0][x1 + 1] -= density
    step[y1 + 1][x0] -= density
    step[y1 + 1][x1 + 1] += density
demand = [[0.0] * width for _ in range(height)]
for y in range(height):
    running = 0.0
    for x in range(width):
        running += step[y][x]
        demand[y][x] = running + (demand[y - 1][x] if y else 0.0)

# HOT TILES
values = sorted((demand[y][x] for y in range(height) for x in range(width)), reverse=True)
threshold = values[max(0, int(len(values) * arguments.hot) - 1)]
hot = [[1 if demand[y][x] >= threshold else 0 for x in range(width)] for y in range(height)]
prefix = [[0] * (width + 1) for _ in range(height + 1)]
for y in range(height):
    for x in range(width):
        prefix[y + 1][x + 1] = hot[y][x] + prefix[y][x + 1] + prefix[y + 1][x] - prefix[y][x]
hot_tiles = [(x, y) for y in range(height) for x in range(width) if hot[y][x]]
print(f"{len(boxes)} nets, die {width} by {height} tiles")
print(f"demand: peak {values[0]:.1f}, top {100 * arguments.hot:.0f}% above {threshold:.1f}, median {values[len(values) // 2]:.1f}")
xs = sorted(x for x, _ in hot_tiles)
ys = sorted(y for _, y in hot_tiles)
print(f"hot tiles: {len(hot_tiles)}, x {xs[0]} to {xs[-1]} (median {xs[len(xs) // 2]}), "
      f"y {ys[0]} to {ys[-1]} (median {ys[len(ys) // 2]})")

# NETS IN HOT TILES
share = {}
for name, (x0, y0, x1, y1, density) in boxes.items():
    count = prefix[y1 + 1][x1 + 1] - prefix[y0][x1 + 1] - prefix[y1 + 1][x0] + prefix[y0][x0]
    if count:
        share[name] = count * density
total = sum(share.values())


def unit(name):
    parts = re.sub(r"\[\d+\]", "[]", name).split(".")
    return ".".join(parts[:arguments.depth])


by_unit = collections.Counter()
for name, value in share.items():
    by_unit[unit(name)] += value
print(f"\ndemand in hot tiles by unit (depth {arguments.depth}):")
for name, value in by_unit.most_common(20):
    print(f"  {100 * value / total:5.1f}%  {name}")
print("\nnets with the most demand in hot tiles:")
for name, value in sorted(share.items(), key=lambda item: -item[1])[: arguments.nets]:
    x0, y0, x1, y1, _ = boxes[name]
    print(f"  {100 * value / total:5.2f}%  {len(nets[name][2]):5d} loads  box ({x0},{y0})-({x1},{y1})  {name}")
