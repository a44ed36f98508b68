# Seeds, shell islands, router weights and a lock taken from the best seed

These runs followed `runs/router_bbox.md` on a newly set-up machine, where every earlier placement had been lost. They are trial runs: nextpnr-ecp5 0.11.1, LFE5U-85F, CABGA554, grade 8, static placer, router2 with its alternate weights, without timing weights and with a search box of 8 tiles (the defaults of `flow/pnr.sh`), `--threads 2`, `--timing-allow-fail`. Between nine and twelve runs went side by side on 15 cores (load about 11). Two runs routed (B seed 3 and A seed 1, both unlocked; see below); every other routing figure is an overused-wire count from router2's log. The `clk_*` figures are nextpnr's estimates after placement.

Two netlists were used:

- **ac997d9**: `make synth` of the RTL of ac997d9 (the netlists of `runs/router_bbox.md`; the same placements came back, as the placer is deterministic).
- **5be3fc7**: `make synth` after the builders' choice select was split over two stages (`runs/tx_ooc.md`). The shell netlist is the same in both.

## Seeds without a lock

Variant A without lock or floorplan, variant B without lock and with the block RAM rows only.

| Run | `clk_lane` | `clk_rx` | `usb_clk` | Iteration 56 | Iteration 200 | Later |
|---|---|---|---|---|---|---|
| A seed 1, ac997d9 | 84.05 | 95.39 | 105.43 | 3,382 | 1,374 | 134 at 1,420; between about 30 and 550 after; routed at 6,290 |
| A seed 2, ac997d9 | 68.96 | 92.81 | 110.49 | 4,326 | | 3,987 at 71, stopped |
| A seed 3, ac997d9 | 72.04 | 88.28 | 104.74 | 7,171 | | 6,405 at 67, stopped |
| B seed 1, ac997d9 | 77.58 | 93.89 | 100.69 | 4,304 | 1,809 | 240 at best (2,211), 344 at 3,019 by 22:52 |
| B seed 2, ac997d9 | 68.40 | 85.48 | 90.34 | 5,096 | 2,578 | 2,696 at 203, stopped |
| A seed 1, 5be3fc7 | 70.97 | 87.71 | 106.69 | | | 8,971 at 47, stopped |
| A seed 2, 5be3fc7 | 69.44 | 96.70 | 104.07 | | | 13,995 at 35, stopped |
| A seed 3, 5be3fc7 | **84.82** | 98.47 | 98.58 | 6,360 | | 2,270 at best (313), 2,562 at 499 by 22:52 |
| A seed 4, 5be3fc7 | 72.02 | 94.94 | 99.57 | | | stopped at 7 |
| B seed 1, 5be3fc7 | 70.53 | 89.21 | 76.22 | 8,884 | | 8,403 at 78, stopped |
| B seed 2, 5be3fc7 | 68.70 | 95.61 | 87.84 | | | stopped at 12 |
| B seed 3, 5be3fc7 | 78.51 | 76.99 | 94.48 | 3,453 | 1,288 | routed at 1,778 |

The seed decides `clk_lane` after placement more than anything else tried: 68.96 to 84.05 MHz in A and 68.40 to 78.51 MHz in B on one netlist. In the unlocked runs the shell spreads over the die, and shell paths lead several of them, such as the bridge's command FIFO reset into the receive clock monitor (14.66 ns from (19,7) to (118,89) in A seed 2 of ac997d9) and the bus master's result into the response FIFO (14.33 ns in B seed 3 of 5be3fc7), by `scripts/placed_paths.py`.

The stopped runs were ended to free cores for the runs below.

## A lock taken from the best seed

A seed 3 of 5be3fc7 placed best. `scripts/shell_lock.py` took its 8,678 shell cells as a lock, and variant B was placed with that lock and the block RAM rows (8,549 cells bound, 129 already in place, 58 flop data inputs moved between `DI` and `M`). The other way round, variant A was placed with a lock from B seed 3.

| Run, 5be3fc7 | `clk_lane` | `clk_rx` | `usb_clk` | Iteration 56 | Iteration 200 | Best by 22:52 (iteration), last iteration |
|---|---|---|---|---|---|---|
| B seed 1, lock of A seed 3 | **79.97** | 92.81 | 98.58 | 6,358 | | 2,656 (439), 440 |
| B seed 2, lock of A seed 3 | **79.57** | 96.87 | 98.58 | 4,612 | 2,594 | 823 (1,016), 1,219 |
| B seed 3, lock of A seed 3 | 67.75 | 105.05 | 98.58 | 4,655 | 2,447 | 1,047 (757), 997 |
| A seed 1, lock of B seed 3 | 76.91 | 94.60 | 94.48 | 6,500 | | 2,797 (295), 298 |
| A seed 2, lock of B seed 3 | 69.91 | 91.60 | 94.48 | 5,276 | | 814 (832), 981 |

Every locked run has the `usb_clk` figure of its reference, as its host logic sits on the same bels. With the lock of A seed 3, two of three B seeds place above 78.125 MHz, where the lock of ac997d9 with the shell regions had placed B at 65.65 MHz. The flow now works this way (a98754f): `make full` places variant A on the first seed (now 3) without lock or shell regions, routes that placement as A's own run, takes the lock from it for every other run, keeps the block RAM rows for variant B alone, and reports a committed lock (`flow/shell_placement.json`, now the lock of A seed 3 of 5be3fc7) that differs from the build's (`scripts/lock_compare.py`, which fails on a copy with one shell flop moved). Placing A again with its own lock would move its role: in `runs/router_bbox.md` that cost 84.05 against 71.08 MHz. `make full` itself was not run on this flow.

## Shell islands and tight shell regions

Two ways of keeping the shell compact were tried on variant A, seed 1, and neither placed:

- **Exclusive islands.** Three boxes near the pins (host 48..84 by 1..10, receive 112..124 by 6..44, transmit 1..9 by 22..34), with the shell's logic cells kept inside them and every role cell kept outside by a region of all other bels (`ctx.addBelToRegion`, as the Python interface makes only rectangular regions). The boxes held 14,533 bels for 8,548 shell cells. The static placer spread in about 20 minutes and then stayed in `Strict legalising 191 cells...` for about 20 minutes, and was stopped.
- **Tight rectangles.** The same shell groups in rectangles sized for about 80% fill (host 52..81 by 2..9, receive 113..124 by 11..37, transmit 2..7 by 23..33), without keeping the role out. It was found at the same step, `Strict legalising 191 cells...`, 18 minutes after it started and was stopped then, so how long it would have stayed there is not known.

So the stall seems to come with the tight shell boxes rather than with the region outside them, though the second run was not given as long. Which 191 cells the legaliser could not place was not found. The island code was not committed.

## router2 weights on one placement

The placement of A seed 1 of ac997d9 was routed again with other router2 weights (`ROUTE_SET`). With the default present-congestion multiplier (2.0) the overuse falls slowly and steadily (6,515 at iteration 20, 3,382 at 56, 1,374 at 200). With a smaller multiplier or a fixed weight it falls much faster at first and then climbs:

| Setting | Iteration 20 | Lowest | Then |
|---|---|---|---|
| default | 6,515 | see above | |
| `currCongWeightMult=1.1` | 1,400 | 1,263 at 26 | 8,170 at 60, stopped |
| `currCongWeightMult=1.3` | 1,275 | 1,178 at 24 | 6,926 at 51, stopped |
| `currCongWeightMult=1.03` | 1,538 | 1,311 at 26 | 2,104 at 37, stopped |
| `currCongWeightMult=1.0`, `initCurrCongWeight=4.0` | 1,458 | 1,025 at 29 | 1,714 at 40, stopped |
| `histCongWeight=0.3` | 7,318 | 2,295 at 109 | 2,644 at 100 against 2,210 by default; 2,395 at 119, stopped |

With the present weight held at 4 the rise still came, so it follows the history cost building up on the wires that stay contested rather than the present weight. No setting beat the default past about 60 iterations, and the default stays. A heavier history weight had already made routing worse (`runs/router_bbox.md`).

## The analytic placer at lower density

Both variants were started with the analytic placer at a maximum density of 0.75 (`--placer heap --placer-heap-beta 0.75`, ac997d9) to spread the logic. After about 90 minutes variant A had only reached its main analytic stage and B its ninth spreading iteration; both were stopped to free cores.

## What follows

- Two runs routed, B seed 3 of 5be3fc7 and A seed 1 of ac997d9, both unlocked, and both miss `clk_lane` (67.29 and 68.06 MHz). No locked pair has routed, so there is no routed shell comparison and no release run.
- The pair that the flow now builds, A seed 3 and B locked to it, had not routed by 22:52: A at best 2,270 overused wires, B at best 823 and 1,047 (seeds 2 and 3). A locked to B seed 3 stood at best 814 (seed 2). These runs were still going when this record was written and end with the session.

## The first full-size route: variant B, seed 3, unlocked

B seed 3 of 5be3fc7 (block RAM rows, no lock, no shell regions) reached zero overused wires at iteration 1,778 after 4,985 s in router2; router1's check then routed 0 arcs and nextpnr finished normally. It is the first full-size run of the lane to route. It is a trial run: it was routed with `--timing-allow-fail` and without the lock, so it is not a release run and there is no locked variant A beside it to compare the shell with.

router2's overused wires along the way: 3,453 at iteration 56, 1,288 at 200, 844 at 500, 279 at 1,000, 604 at 1,250, 373 at 1,500, 18 at 1,750, 0 at 1,778.

`scripts/pnr_report.py build/s7/nB3` (the run folder of this session):

```
  Fmax clk_lane: 67.29 MHz against 78.125 MHz (-13.9%)
  Fmax clk_rx: 78.88 MHz against 78.125 MHz (+1.0%)
  Fmax usb_clk: 84.55 MHz against 60.0 MHz (+40.9%)
  Fmax clk_seq: 193.76 MHz against 32.79 MHz (+490.9%)
  LUT4: 55761 of 83640 (66.7%), estimate 50000 (112% of it)
  LUT RAM write ports: 242 of 10455 (2.3%)
  FF: 57560 of 83640 (68.8%)
  DP16KD: 95 of 208 (45.7%), estimate 120 (79% of it)
  I/O: 61 of 365 (16.7%), estimate 61 (100% of it)
  hold clk_lane: 101047 endpoints, worst +0.359 ns
  hold clk_rx: 16493 endpoints, worst +0.268 ns
  hold shell.clocks.clk_seq: 104 endpoints, worst +0.359 ns
  hold usb_clk$TRELLIS_IO_IN: 1576 endpoints, worst +0.359 ns
  NOT CHECKED eclk_tx has no timed path in nextpnr
  NOT CHECKED eclk_rx has no timed path in nextpnr
  FAIL run used --timing-allow-fail
  FAIL clk_lane at 67.29 MHz, needs 78.125
0 passed, 1 failed
```

- **Setup.** `clk_lane` misses: 67.29 MHz routed against 78.51 MHz after placement. The worst path is one wire, `role.pacers.shadow_n[14]` from (26,23) to a `load_n_group` flop at (55,83): 0.40 ns clock-to-output and 14.47 ns of routing, where the placer's estimate for that connection was 6.51 ns. The router ran without timing weights, so a congested area is passed around however long the detour. `clk_rx` meets its clock by 1%.
- **Hold.** `scripts/hold_check.py` on the routed netlist and SDF (minimum delays for data, maximum for capture): every domain holds, worst +0.268 ns on `clk_rx`; 1,124 cross-domain arrivals are left to the crossing check.
- **Crossings.** `scripts/cdc_check.py` first failed with 200 unlisted crossings, all in the statistics events FIFO (`role.statistics.events.fifo`, `clk_rx` to `clk_lane`), which the list had left out. With its seven entries added to `flow/crossings.toml` and `doc/crossings.rst`, the check passes: all 53 listed crossings found and within their bounds, the new ones at 4.43 ns at most against 12.5 ns.
- **Bitstream.** `ecppack --compress` packed the routed configuration (1,554,010 bytes, not committed).
- **Shell comparison.** Not run: no locked variant A has routed.

## The second full-size route: variant A, seed 1, unlocked, netlist of ac997d9

A seed 1 of ac997d9 (no lock, no floorplan; the placement that came to 4 overused wires in `runs/router_bbox.md`) reached zero overused wires at iteration 6,290 after 11,392 s in router2, and finished normally. It is the same kind of trial run as the one above, on the older netlist (before the choice select was split).

```
  Fmax clk_lane: 68.06 MHz against 78.125 MHz (-12.9%)
  Fmax clk_rx: 78.59 MHz against 78.125 MHz (+0.6%)
  Fmax usb_clk: 92.43 MHz against 60.0 MHz (+54.0%)
  Fmax clk_seq: 181.42 MHz against 32.79 MHz (+453.3%)
  LUT4: 57910 of 83640 (69.2%), estimate 50000 (116% of it)
  LUT RAM write ports: 924 of 10455 (8.8%)
  FF: 56460 of 83640 (67.5%)
  DP16KD: 61 of 208 (29.3%), estimate 120 (51% of it)
  I/O: 61 of 365 (16.7%), estimate 61 (100% of it)
  hold clk_lane: 103859 endpoints, worst +0.359 ns
  hold clk_rx: 26245 endpoints, worst +0.258 ns
  hold shell.clocks.clk_seq: 104 endpoints, worst +0.359 ns
  hold usb_clk$TRELLIS_IO_IN: 1576 endpoints, worst +0.359 ns
  FAIL run used --timing-allow-fail
  FAIL clk_lane at 68.06 MHz, needs 78.125
```

- `clk_lane` placed at 84.05 MHz and routed at 68.06 MHz. The worst path, 14.69 ns, runs from the statistics unit's `start_skid.give` through two LUTs into a statistics store block RAM, with 13.76 ns of routing.
- The crossing check passes with the list of this commit, run from a checkout of ac997d9 because the check refuses a netlist built from other sources than the checkout's; the statistics events FIFO crossings are within 5.10 ns.
- `ecppack` packed the configuration (not committed).
- The two routed runs are of different netlists and neither is locked, so comparing their shells would only show that they differ, and it was not run.

In both routed runs `clk_lane` lost 14 to 19% between placement and routing, because router2 runs without timing weights and takes long detours around congestion. Meeting 78.125 MHz with this router needs a placement that estimates well above 90 MHz, or routing that weighs timing without stalling.

## Pictures

Until b3bd292, `runs/placement-A.png` showed the reference placement (A seed 3 of 5be3fc7, without lock or shell regions) and `runs/placement-B.png` showed variant B seed 2 placed with its lock and the block RAM rows, both drawn by `scripts/placement_png.py` from the placed designs before routing. Orange is the transmit role, blue the receive role and statistics, green the shell; the shell's host logic and receive link sit near their pins at the top and right in both.
