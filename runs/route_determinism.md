# Reproducible routes

`flow/pnr.sh` places the lane in one nextpnr-ecp5 run and routes the written placement in a second. The placement is the same for the same netlist, but the route was not. B seed 3 routed at 95.98 MHz (`clk_lane`) in a trial and at 98.31 MHz in the release run of 3b1422b from route input files of one digest (`runs/constraints_worst_case.md`, `runs/release-1.0.md`). The cause is in nextpnr-ecp5 0.11.1, which reads heap memory that it never wrote while it routes, so that router1 follows whatever earlier allocations left there. What they left depends on the process's environment, on the file names on its command line and on the pre-route Python hooks. The route stage now runs in a fixed process, and four routes of one placement from different callers and folders gave the same files byte for byte.

## Cause

We first ruled out the candidates in router1's public source (YosysHQ/nextpnr, `common/route/router1.cc`), which we read but could not match to the installed build line by line. Its only random choices come from the generator seeded by `--seed`, every container it walks is ordered by insertion or sorted before it is shuffled, and the wall clock only goes to the progress table of the log. router1 runs on one thread whatever `--threads` says.

A small design showed the fault in seconds. The pacer array alone (24 clients of 2 streams, 2,907 LUT4 and 10,694 flip-flops) was placed once out of context on seed 3, and that placement was routed over and over with the route stage's command (`--no-pack --no-place --threads 2 --seed 3`, both pre-route hooks, router1, `timing_driven` 0). Each route takes about 20 s, and nextpnr prints a checksum of the routed design.

| Routes of one placement | Checksum | `clk_lane` |
|---|---|---|
| caller's environment, twice | 0x3ef37f27 | 173.10 MHz |
| `--threads 1` or `--threads 8`, each set through one more variable, or one more variable (`FOO=1`, `PYTHONHASHSEED=0` or `12345`) | 0x01dbcbc1 | 174.86 MHz |
| two more variables, or one of 80 characters | 0x3ef37f27 | 173.10 MHz |
| `env -i` with `PATH` and `HOME` only | 0xe37341d2 | 167.11 MHz |
| one more command-line argument (`--textcfg`), three times | 0x9e4d3279 | 174.34 MHz |
| no pre-route hook, three environments | 0x973a0e11 | 170.10 MHz |
| either hook alone, three environments each | 0xabbbaf34 | 177.46 MHz |
| `MALLOC_PERTURB_=85` or `17`, four environments | 0x666128a0 | 165.98 MHz |
| `XALLOC_PERTURB_=85` (same length, no effect on glibc) | 0x01dbcbc1 | 174.86 MHz |

The same command in the same environment always gave the same route, and the thread count and Python's hash seed changed nothing. The environment and the command line did, but only when both hooks ran. `MALLOC_PERTURB_` makes glibc fill blocks with a fixed byte, whatever its value. It moved the route, and with it set four different environments gave one route. So the route depends on the contents of heap memory that nextpnr reads before writing.

The small routes were run from the working tree like this, with the environment or the arguments changed per row:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json pacer.json --pre-pack clocks.py \
  --placer static --threads 2 --seed 3 --no-route --write placed.json --log place.log
python3 flow/route_settings.py placed.json route_input.json --router router1 --timing-driven 0 --alt-weights 0
PLACE_LOG=place.log NET_DUMP=netdump.json nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json route_input.json --no-pack --no-place --threads 2 --seed 3 \
  --pre-route flow/route_clocks.py --pre-route flow/net_dump.py \
  --report report.json --write routed.json --sdf lane.sdf --log nextpnr.log --quiet
```

valgrind's memcheck confirms it on a smaller route (2 clients of 2), with the route stage's command:

```
==11087== Conditional jump or move depends on uninitialised value(s)
==11087==    at 0x18EA39: ??? (in /usr/local/bin/nextpnr-ecp5)
==11087==  Uninitialised value was created by a heap allocation
==11087==    at 0x70FDF93: operator new(unsigned long) (vg_replace_malloc.c:487)
==11087== ERROR SUMMARY: 290196 errors from 6 contexts (suppressed: 0 from 0)
```

The six sites read memory from a single allocation site. A breakpoint on the site above (file offset 0x86a39) is first reached after `Info: Routing 6367 arcs.`, that is inside router1's loop. The binary carries no symbols, so we did not name the function.

## Fix

The route's nextpnr now starts in the run folder under `env -i`, with only these variables:

| Variable | Value | Reason |
|---|---|---|
| `PATH` | the folder that holds nextpnr-ecp5 | finds the tool, so the path is not on the command line |
| `HOME` | `/nonexistent` | Python's user site otherwise follows the user |
| `PYTHONHASHSEED` | 0 | no per-run hashing in the hooks |
| `PYTHONNOUSERSITE` | 1 | no user packages in the embedded interpreter |
| `PLACE_LOG` | `clocks.log` | only the placement log's clock lines, without its run times |
| `NET_DUMP` | `netdump.json` | |

Every file is named relative to the run folder, and the hooks are copied into it, so the command line is the same in any checkout and any build folder. The placement stage is unchanged.

We also tried making glibc fill every block that it hands out (`MALLOC_PERTURB_=85`, with the thread cache off through `GLIBC_TUNABLES=glibc.malloc.tcache_count=0`, because `MALLOC_PERTURB_` alone does not reach blocks that come back from that cache). In the fixed environment two folders then gave one route, but router1 took 21.3 and 22.8 s against 16.3 and 17.4 s without it on the same placement. We left it out.

## Full-lane runs

The netlist of variant B was synthesized at 0b55c8f (`make build/lane/B-830351cedd1144c94ad6/lane.json`). It is byte for byte the release's (sha256 9f11842e0d469b22). It was placed once on seed 3 with the committed lock (`PLACE_ONLY=1 flow/pnr.sh`, static placer, 15 min, placed.json sha256 604bae9031301fa2), and that placement was routed five times with `PLACED=` (old-3 started 20 minutes after the other four), then twice more from a clone of the branch in another folder. new-4 also prepared its route input with another Python (3.13 against 3.11). Every route input had the sha256 b0e4f135de3f0014 (first 16 digits, as in the tables below).

| Run | Flow | Caller | Folder |
|---|---|---|---|
| old-1 | before the fix (`pnr.sh` of 0b55c8f) | working shell | `build/full/B3-old-1` |
| old-2 | before the fix | `env -i PATH=... HOME=`, as in the release run | `/var/cache/dibbler-flexe/build-route/full/other/B-seed3-old-second` |
| old-3 | before the fix | working shell, variables of the same lengths as old-1 | `build/full/B3-old-3` |
| new-1 | fixed process | working shell | `build/full/B3-new-1` |
| new-2 | fixed process | `env -i PATH=... HOME=` | `/var/cache/dibbler-flexe/build-route/full/other/B-seed3-new-second` |
| new-3 | fixed process, from a clone of 983214e | working shell with `LANG=C.UTF-8 FOO=bar` | `/var/cache/dibbler-flexe/build-route/clone-runs/B3-new-3` |
| new-4 | fixed process, from the same clone | `env -i` with another `PATH`, `HOME=/tmp` and `LC_ALL=C` | `/var/cache/dibbler-flexe/build-route/clone-runs/a/b/B-seed3-new-fourth` |

The figures are nextpnr's `Max frequency` lines in MHz and the worst hold slack over all domains from `scripts/hold_check.py`.

| Run | routed.json | lane.config | `clk_lane` | `clk_rx` | `usb_clk` | `clk_seq` | hold | router1 | wall |
|---|---|---|---|---|---|---|---|---|---|
| old-1 | 6c5e71d1c3d14dd5 | e92d7c8289970e26 | 90.65 | 85.64 | 92.40 | 210.35 | +0.268 ns | 2,256 s | 2,374 s |
| old-2 | 198ab2a68ce6b1bd | 33937f769a1c0102 | 93.51 | 80.15 | 94.29 | 211.86 | +0.258 ns | 2,383 s | 2,470 s |
| old-3 | 6c5e71d1c3d14dd5 | e92d7c8289970e26 | 90.65 | 85.64 | 92.40 | 210.35 | +0.268 ns | 1,992 s | 2,106 s |
| new-1 | c605c1f16368f46d | a1957437a8ba325a | 92.85 | 85.57 | 93.98 | 210.66 | +0.268 ns | 2,278 s | 2,393 s |
| new-2 | c605c1f16368f46d | a1957437a8ba325a | 92.85 | 85.57 | 93.98 | 210.66 | +0.268 ns | 2,414 s | 2,505 s |
| new-3 | c605c1f16368f46d | a1957437a8ba325a | 92.85 | 85.57 | 93.98 | 210.66 | +0.268 ns | 1,287 s | 1,366 s |
| new-4 | c605c1f16368f46d | a1957437a8ba325a | 92.85 | 85.57 | 93.98 | 210.66 | +0.268 ns | 1,321 s | 1,395 s |

Every run met every clock. old-1 and old-2 parted within the first 1,000 arcs of the progress table and ended 2.9 MHz apart on `clk_lane` and 5.5 MHz on `clk_rx`. The four routes in the fixed process logged the same table line for line and ended on the same line (`489399 | 111391 369938`). Their routed.json, lane.config, lane.sdf, report.json and lane.bit are the same byte for byte. Their hold.json files differ only in the hold check's run time, and hold.txt only in the folder named on its first lines. The fix costs no route time. new-1 and new-2 took 2,278 and 2,414 s in router1 against 2,256 and 2,383 s for old-1 and old-2 beside them, and new-3 and new-4 ran faster only because the machine was less loaded.

old-1 gave the `clk_lane`, `clk_rx` and `usb_clk` figures of B seed 3 at 188a047 (90.65, 85.64 and 92.40 MHz, `runs/constraints_worst_case.md`). That run routed the same netlist and placement at the nominal clock constraints from a working shell, so the constraints do not seem to steer router1 here. We did not compare files with it.

`scripts/route_compare.py` compares two run folders. On old-1 and old-2 it fails (`0 passed, 4 failed`, exit 1), and on new-1 against each of new-2, new-3 and new-4 it passes:

```
PASS routed.json c605c1f16368f46d
PASS lane.config a1957437a8ba325a
PASS lane.sdf c0cc901c21e3eb0a
PASS report.json 9260206a0fba4f17
     $glbnet$clk_lane: 92.85 and 92.85 MHz, same
     $glbnet$clk_rx: 85.57 and 85.57 MHz, same
     $glbnet$shell.clocks.clk_seq: 210.66 and 210.66 MHz, same
     $glbnet$usb_clk$TRELLIS_IO_IN: 93.98 and 93.98 MHz, same
4 passed, 0 failed
```

old-3 ran in a caller whose variables had the lengths of old-1's, and `scripts/route_compare.py` passes on old-1 and old-3 (`4 passed, 0 failed`). So the route before the fix was not random from run to run. It followed the process's environment and command line, which differed between the trial and the release run. old-2 imitated the release's caller but not its folder, and did not give the release's 98.31 MHz.

## Not run or not checked

- Only variant B on seed 3 was routed at full size. The other seven runs of `make full` were not made with the fixed process.
- The route is now the same for the same inputs on this machine with these tools. Another nextpnr build, glibc or Python, or a tool installed in another folder, can still give another route, because the uninitialised read stays in nextpnr.
- The placement stage still runs nextpnr and its pre-place hook (`flow/preplace.py`) in the caller's environment. Its placements were the same in the trial and the release run (`runs/release-1.0.md`). We did not compare ours with theirs cell by cell, nor look for uninitialised reads in the placer.
- The release's figures came from routes in the old process and cannot be made again, since the fixed process routes the same placement another way. A release run of `make full` with this flow gives the figures that reruns will reproduce.
