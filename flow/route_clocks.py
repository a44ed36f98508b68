import os
import re

# CLOCK CONSTRAINTS
# A placed design read back loses its clock constraints, because the packer
# derives them from the constraint file and the PLLs. They are taken from the
# placement log and set again on each clock net and its global copy.
pattern = re.compile(r"constraining clock net '([^']+)' to ([\d.]+) MHz"
                     r"|Derived frequency constraint of ([\d.]+) MHz for net (\S+)")
nets = set()
for name, _ in ctx.nets:
    nets.add(name)
found = 0
for line in open(os.environ["PLACE_LOG"]):
    match = pattern.search(line)
    if match is None:
        continue
    net = match.group(1) or match.group(4)
    mhz = float(match.group(2) or match.group(3))
    found += 1
    for name in (net, "$glbnet$" + net, "$glbnet$" + net + "$TRELLIS_IO_IN"):
        if name in nets:
            ctx.addClock(name, mhz)
            print(f"clock constraint {mhz} MHz on {name}")
if found == 0:
    raise SystemExit("no clock constraint found in " + os.environ["PLACE_LOG"])
