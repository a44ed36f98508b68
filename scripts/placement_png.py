#!/usr/bin/env python3
import argparse
import json
import re
import struct
import sys
import zlib

from shell_cells import routed_names, top_module

COLUMNS, ROWS, SCALE = 127, 96, 4
GROUPS = [
    ("transmit role", ("role.pacers.", "role.transmit_calendar.", "role.builders.", "role.injector"), (220, 90, 40)),
    ("receive role", ("role.receive_calendar.", "role.checkers.", "role.event_merge.", "role.statistics."),
     (40, 110, 220)),
    ("other role", ("role.",), (150, 150, 150)),
    ("shell", ("",), (40, 170, 60)),
]


def group_of(name):
    for index, (_, prefixes, _) in enumerate(GROUPS):
        if any(name.startswith(prefix) for prefix in prefixes):
            return index
    return len(GROUPS) - 1


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("output")
    args = parser.parse_args()

    counts = {}
    totals = [0] * len(GROUPS)
    design = json.load(open(args.routed))

    # A run that stopped while routing has only its net dump, whose cells
    # carry nextpnr's own names; carry cells named after a shell net then count
    # as shell.
    if "modules" in design:
        module = top_module(design)
        names = routed_names(module)
        placed = []
        for name, cell in module["cells"].items():
            match = re.match(r"X(\d+)/Y(\d+)/", cell["attributes"].get("NEXTPNR_BEL", ""))
            if match:
                placed.append((names[name], (int(match.group(1)), int(match.group(2)))))
    else:
        placed = [(name, (location[0], location[1])) for name, (_, location) in design["cells"].items() if location]

    for name, tile in placed:
        group = group_of(name)
        counts.setdefault(tile, [0] * len(GROUPS))[group] += 1
        totals[group] += 1

    width, height = COLUMNS * SCALE, ROWS * SCALE
    pixels = bytearray([255] * width * height * 3)
    for (column, row), tally in counts.items():
        group = max(range(len(GROUPS)), key=lambda index: tally[index])
        density = min(1.0, 0.35 + sum(tally) / 16.0)
        colour = [int(255 - (255 - channel) * density) for channel in GROUPS[group][2]]
        for dy in range(SCALE):
            for dx in range(SCALE):
                offset = ((row * SCALE + dy) * width + column * SCALE + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)
    write_png(args.output, width, height, pixels)
    print(", ".join(f"{GROUPS[index][0]}: {totals[index]} cells" for index in range(len(GROUPS))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
