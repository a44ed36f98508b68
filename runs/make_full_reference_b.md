# make full with variant B as the reference

`make full` at e56e334, started at 23:20 with `TIMING_ALLOW_FAIL=1` and `PNR_TIMEOUT=12600` on seeds 3, 1, 2 and 4. The netlists are those of `make synth` at 5be3fc7, whose RTL e56e334 keeps. No run of this kind is a release run, and `scripts/pnr_report.py` marks every one of them.

## Why B is the reference

In the previous flow the lock came from variant A placed on seed 3 without a lock. That placement stood at 2,270 overused wires after 520 router2 iterations, while variant B placed on seed 3 without a lock had routed in 1,778 iterations (`runs/lock_from_seeds.md`). A locked pair needs the reference route too, so e56e334 takes the lock from B on the first seed instead, with B's block RAM rows, and routes that placement as B's own run. The committed lock `flow/shell_placement.json` is that placement's shell (8,678 cells).

The reference placement of this run was the same placement, byte for byte (same MD5 of `placed.json` as the earlier run), and `scripts/lock_compare.py` passed against the committed lock:

```
8678 shell cells written to build/full/shell_placement.json
PASS locks equal: 8678 shell cells on the same bels
```

## Placement

`clk_lane` and `clk_rx` after placement (nextpnr's estimate):

| Seed | A `clk_lane` | A `clk_rx` | B `clk_lane` | B `clk_rx` |
|---|---|---|---|---|
| 3 | 67.41 | 93.99 | 78.51 (reference, no lock) | 76.99 |
| 1 | 76.91 | 94.60 | 66.41 | 88.38 |
| 2 | 69.91 | 91.60 | 72.35 | 93.89 |
| 4 | 63.18 | 88.87 | 65.65 | 97.88 |

## Routing

Every run started router2 within minutes of its placement, side by side with CI and the unit work on the machine (load 10 to 37 on 15 cores). `PNR_TIMEOUT` stopped every run but one after 3.5 hours of routing.

| Run | Result | Best overused wires (iteration) | Last (iteration) |
|---|---|---|---|
| B seed 3, reference | routed at iteration 3,254 in 7,240 s | 0 | 0 |
| A seed 4 | stopped | 457 (1,292) | 881 (1,485) |
| A seed 2 | stopped | 784 (1,267) | 903 (1,345) |
| A seed 1 | stopped | 2,599 (352) | 2,740 (363) |
| A seed 3 | stopped | 6,764 (131) | 6,892 (135) |
| B seed 1 | stopped | 3,343 (387) | 3,436 (392) |
| B seed 4 | stopped | 4,112 (288) | 4,290 (290) |
| B seed 2 | stopped | 4,587 (256) | 4,878 (270) |

The locked runs iterate slowly while thousands of wires are overused (A seed 3 made 135 iterations in 3.5 hours), and the two best A runs were still swinging between 450 and 1,100 when they were stopped. No locked run routed, so the shell comparison of `make full` had no second routed netlist and failed for all seven.

## The routed reference

`scripts/pnr_report.py` on B seed 3 (trial run, `--timing-allow-fail`):

```
  Fmax clk_lane: 66.33 MHz against 78.125 MHz (-15.1%)
  Fmax clk_rx: 76.50 MHz against 78.125 MHz (-2.1%)
  Fmax usb_clk: 89.47 MHz against 60.0 MHz (+49.1%)
  Fmax clk_seq: 185.36 MHz against 32.79 MHz (+465.3%)
  LUT4: 55761 of 83640 (66.7%), estimate 50000 (112% of it)
  FF: 57560 of 83640 (68.8%)
  DP16KD: 95 of 208 (45.7%), estimate 120 (79% of it)
  hold clk_lane: 101047 endpoints, worst +0.359 ns
  hold clk_rx: 16493 endpoints, worst +0.268 ns
  NOT CHECKED eclk_tx has no timed path in nextpnr
  FAIL clk_lane at 66.33 MHz, needs 78.125
  FAIL clk_rx at 76.50 MHz, needs 78.125
```

- The same placement routed at 67.29 and 78.88 MHz in the earlier run, so the router's detours alone move `clk_lane` by 1 MHz and `clk_rx` by 2 MHz.
- Hold is met in every domain. The crossing check passes with all 53 listed crossings inside their bounds, and ecppack packed the bitstream (not committed).
- `scripts/setup_endpoints.py` finds 30 failing `clk_lane` endpoints. The worst (-2.27 ns) runs from the builders' `schedule_client` through 12.22 ns of wire to the group select of the builders' choice, which the placer had put among the pacers' choosers. Then come the pacer group copies of N and the load enable (-1.62 and -1.59 ns, fixed in a9a333a), the builders' FCS and write paths (fixed in 7fa1a86), and one transmit calendar entry (-1.06 ns, six LUT levels with 3 ns hops, looked up in two stages since aa2afd3). The one failing `clk_rx` endpoint (-0.27 ns) is the checker's client match that d7205ec takes off the path. After this run, 342cec1 gives every group of the choice select its own copy of the client's low bits (`runs/routed_endpoints.md`).

## Shell comparison on the placements

With no second routed netlist, `scripts/shell_compare.py` was run by hand on the placed designs, which carry the same netlist, bels and pins. All seven locked placements match the reference (`1 passed, 0 failed` each, netlist digest `0436a01bdd6f563b`, placement `38c791cc99a40d7c`). The check was seen to fail on two changed shells: the unlocked placement of A seed 3 from the same netlist (`FAIL shell placement differs: ... 8546 changed`) and a copy of A seed 4 with one bit of one shell LUT flipped (`FAIL shell netlist differs: ... 1 changed (first: shell.receive_link.train.up_steps_TRELLIS_FF_Q_DI_LUT4_Z_7)`). The comparison between two routed variants, which the flow asks for, has not run.

## Runs beside it

- **Router seeds.** Routing is not repeatable with two threads: B seed 3 routed the reference placement at iteration 3,254, where the same placement had routed at iteration 1,778 in the earlier run, and the overused wires already differed after the first iteration (53,266 against 53,371). Placement is repeatable. So two more routes of locked A placements were started by hand with other router seeds: A seed 2 (router seed 11, on the same placement as `make full`'s A seed 2) and A seed 4 (router seed 21, on `make full`'s placement). Neither had routed when the work was handed in: A seed 2 was at best 678 overused wires (iteration 1,614 of 1,739) and A seed 4 at best 745 (iteration 713 of 758).
- **Block RAM rows for A.** Variant A on seeds 4 and 2, locked, with B's block RAM rows applied to A too (24, 25 and 9 of A's block RAMs on rows 22, 46 and 70), placed at 58.24 and 58.03 MHz against 63.18 and 69.91 MHz without the rows, with 7% more wire (581,221 against 540,201 on seed 4). The rows stay B's alone.
- **Where A's wires run out.** router2's heatmap on A seed 4's placement (`--router2-heatmap`) at iteration 26 puts the overuse at rows 19 to 25 between columns 20 and 27, around the builders' settings and signature block RAMs on row 22, and in the checkers' area (columns 73 to 91, rows 79 to 94). By net it is the pacer streams, the builders, their settings and signatures, and the checkers. By wire type it is the length-2 wires (`V02`, `H02`) and the slices' own inputs. By iteration 160 (4,741 overuses on the heatmap's count) it has moved to the left columns (3 to 27), at rows 19 to 27 and 48 to 51, still led by the builders, the pacer streams and the builders' settings. The unlocked A placements of earlier sessions showed the same area (`runs/block_ram_rows.md`).
- **The fixes of `runs/routed_endpoints.md`.** The netlists of edef574 were placed without routing: B on seed 3 without a lock (76.52 MHz), and A on seeds 2 and 4 locked to it (76.52 MHz both). All three give the same figure because the reference places a shell path at it and the lock carries that path into A. On A seed 4, `scripts/placed_paths.py` names it: the bus master's result status through the host reset logic and the bridge FIFO flags to the bus master's address enable, spread from column 116 to column 42 along the top rows. A lock taken from that reference would cap every locked run at 76.52 MHz, so it was not committed.
- **The committed lock on a new role.** The shell is synthesized alone, so its cells keep their names when the role changes. The committed lock (taken from the netlist of 5be3fc7) binds on the netlist of edef574 without a missing cell (`shell lock: 8549 cells bound, 129 already in place`). Placed with it, the new role gave 79.11 MHz (`clk_lane`) and 103.59 MHz (`clk_rx`) in B on seed 3, and 72.33 and 94.72 MHz (seed 4) and 69.80 and 64.06 MHz (seed 1) in A, against 76.52 MHz for every run with the lock of the new reference. A lock could therefore stay fixed across role changes, which the requirement of an unchanged shell across releases asks for, instead of being taken anew from each netlist's reference. `make full` still takes it anew, and was not changed in this run.


## Pictures

`runs/placement-A.png` showed A seed 3 of this run (locked, drawn from its placement, since it did not route) until `runs/fixed_lock.md` replaced it, and `runs/placement-B.png` the routed reference, B seed 3, both from `scripts/placement_png.py` in `make full`. Orange is the transmit role, blue the receive role and statistics, green the shell.

## Not run or not met

- No locked run routed, in `make full` or beside it, so there is no routed shell comparison and no locked pair.
- Every run used `--timing-allow-fail`, and the routed reference misses `clk_lane` by 15% and `clk_rx` by 2%. None is a release run.
- The fixes of `runs/routed_endpoints.md` (a9a333a to aa2afd3) have not been routed, and only those up to edef574 have been placed.
- The edge clocks have no timed path in nextpnr, as before.
