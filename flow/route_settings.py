#!/usr/bin/env python3
import argparse
import json

# nextpnr keeps its settings in the design it writes, and a design read back
# runs with those settings, not with the command line's. The route stage sets
# its router options here, in the placed design.
parser = argparse.ArgumentParser()
parser.add_argument("placed")
parser.add_argument("output")
parser.add_argument("--router", required=True)
parser.add_argument("--timing-driven", type=int, choices=(0, 1), required=True)
parser.add_argument("--alt-weights", type=int, choices=(0, 1), default=0)
parser.add_argument("--set", action="append", default=[], metavar="KEY=VALUE",
                    help="another router2 setting, such as router2/bbMargin/x=6")
arguments = parser.parse_args()

design = json.load(open(arguments.placed))
top = [module for module in design["modules"].values() if "settings" in module]
if len(top) != 1:
    raise SystemExit(f"{arguments.placed}: expected one module with settings, found {len(top)}")
settings = top[0]["settings"]
for key in ("place", "pack"):
    if key not in settings:
        raise SystemExit(f"{arguments.placed}: the design has no '{key}' step recorded")

settings["router"] = arguments.router
settings["timing_driven"] = format(arguments.timing_driven, "032b")
settings["router2/alt-weights"] = format(arguments.alt_weights, "032b")
for item in arguments.set:
    key, separator, value = item.partition("=")
    if not separator or not key.startswith("router2/") or not value:
        raise SystemExit(f"--set {item}: expected router2/NAME=VALUE")
    # A value made only of 0 and 1 is read back as a bit vector (10 as 2),
    # so it gets the trailing space that nextpnr itself writes after one.
    if set(value) <= set("01"):
        value += " "
    settings[key] = value
with open(arguments.output, "w") as handle:
    json.dump(design, handle)
