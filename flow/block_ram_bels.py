import json
import os

# BLOCK RAM SITES OF THE DEVICE
# Run inside nextpnr (--run) to list every DP16KD bel for scripts/bram_sites.py.
sites = []
iterator = ctx.getBels().__iter__()
while True:
    try:
        bel = iterator.__next__()
    except StopIteration:
        break
    if str(ctx.getBelType(bel)) == "DP16KD":
        sites.append(str(bel))
json.dump(sorted(sites), open(os.environ["BLOCK_RAM_BELS"], "w"))
print(f"{len(sites)} DP16KD bels")
