import json
import os

# NET DUMP
# Written by nextpnr's pre-route hook. Each net lists its driver and every
# load with the router's delay estimate, which is all that is known of a wire
# before routing.
cells = {}
for name, cell in ctx.cells:
    location = None
    if cell.bel is not None:
        loc = ctx.getBelLocation(cell.bel)
        location = [loc.x, loc.y, loc.z]
    cells[name] = [str(cell.type), location]

nets = {}
for name, net in ctx.nets:
    if net.driver.cell is None:
        continue
    loads = []
    for user in net.users:
        delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        loads.append([user.cell.name, str(user.port), round(delay, 3)])
    nets[name] = [net.driver.cell.name, str(net.driver.port), loads]

with open(os.environ["NET_DUMP"], "w") as out:
    json.dump({"cells": cells, "nets": nets}, out)
