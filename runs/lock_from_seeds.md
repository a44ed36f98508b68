# Seeds, shell islands, router weights and a lock taken from the best seed

These runs followed `runs/router_bbox.md` on a newly set-up machine, where every earlier placement had been lost. They are trial runs: nextpnr-ecp5 0.11.1, LFE5U-85F, CABGA554, grade 8, static placer, router2 with its alternate weights, without timing weights and with a search box of 8 tiles (the defaults of `flow/pnr.sh`), `--threads 2`, `--timing-allow-fail`. Between nine and twelve runs went side by side on 15 cores (load about 11). No run routed, so every routing figure below is an overused-wire count from router2's log. The `clk_*` figures are nextpnr's estimates after placement.

Two netlists were used:

- **ac997d9**: `make synth` of the RTL of ac997d9 (the netlists of `runs/router_bbox.md`; the same placements came back, as the placer is deterministic).
- **5be3fc7**: `make synth` after the builders' choice select was split over two stages (`runs/tx_ooc.md`). The shell netlist is the same in both.

## Seeds without a lock

Variant A without lock or floorplan, variant B without lock and with the block RAM rows only.

| Run | `clk_lane` | `clk_rx` | `usb_clk` | Iteration 56 | Iteration 200 | Later |
|---|---|---|---|---|---|---|
| A seed 1, ac997d9 | 84.05 | 95.39 | 105.43 | 3,382 | 1,374 | 134 at 1,420; 29 at best by 4,005; between about 30 and 550 after |
| A seed 2, ac997d9 | 68.96 | 92.81 | 110.49 | 4,326 | | 3,987 at 71, stopped |
| A seed 3, ac997d9 | 72.04 | 88.28 | 104.74 | 7,171 | | 6,405 at 67, stopped |
| B seed 1, ac997d9 | 77.58 | 93.89 | 100.69 | 4,304 | 1,809 | 339 at best by 1,627 |
| B seed 2, ac997d9 | 68.40 | 85.48 | 90.34 | 5,096 | 2,578 | 2,696 at 203, stopped |
| A seed 1, 5be3fc7 | 70.97 | 87.71 | 106.69 | | | 8,971 at 47, stopped |
| A seed 2, 5be3fc7 | 69.44 | 96.70 | 104.07 | | | 13,995 at 35, stopped |
| A seed 3, 5be3fc7 | **84.82** | 98.47 | 98.58 | 6,360 | | 3,385 at best by 193 |
| A seed 4, 5be3fc7 | 72.02 | 94.94 | 99.57 | | | stopped at 7 |
| B seed 1, 5be3fc7 | 70.53 | 89.21 | 76.22 | 8,884 | | 8,403 at 78, stopped |
| B seed 2, 5be3fc7 | 68.70 | 95.61 | 87.84 | | | stopped at 12 |
| B seed 3, 5be3fc7 | 78.51 | 76.99 | 94.48 | 3,453 | 1,288 | 112 at best by 1,148 |

The seed decides `clk_lane` after placement more than anything else tried: 68.96 to 84.05 MHz in A and 68.40 to 78.51 MHz in B on one netlist. In the unlocked runs the shell spreads over the die, and shell paths lead several of them, such as the bridge's command FIFO reset into the receive clock monitor (14.66 ns from (19,7) to (118,89) in A seed 2 of ac997d9) and the bus master's result into the response FIFO (14.33 ns in B seed 3 of 5be3fc7), by `scripts/placed_paths.py`.

The stopped runs were ended to free cores for the runs below.

## A lock taken from the best seed

A seed 3 of 5be3fc7 placed best. `scripts/shell_lock.py` took its 8,678 shell cells as a lock, and variant B was placed with that lock and the block RAM rows (8,549 cells bound, 129 already in place, 58 flop data inputs moved between `DI` and `M`). The other way round, variant A was placed with a lock from B seed 3.

| Run, 5be3fc7 | `clk_lane` | `clk_rx` | `usb_clk` | Iteration 56 | Iteration 200 | Best so far |
|---|---|---|---|---|---|---|
| B seed 1, lock of A seed 3 | **79.97** | 92.81 | 98.58 | 6,358 | | 5,195 by 103 |
| B seed 2, lock of A seed 3 | **79.57** | 96.87 | 98.58 | 4,612 | 2,594 | 2,323 by 212 |
| B seed 3, lock of A seed 3 | 67.75 | 105.05 | 98.58 | 4,655 | 2,447 | 2,204 by 216 |
| A seed 1, lock of B seed 3 | 76.91 | 94.60 | 94.48 | 6,500 | | 4,948 by 83 |
| A seed 2, lock of B seed 3 | 69.91 | 91.60 | 94.48 | 5,276 | | 3,172 by 132 |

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

- None of these runs routed, so there is still no routed Fmax, hold result, crossing check of the full lane, routed shell comparison or bitstream. The closest are A seed 1 of ac997d9 (29 overused wires at best) and B seed 3 of 5be3fc7 (112), both unlocked.
- The pair that the flow now builds, A seed 3 and B locked to it, was still above 2,000 overused wires after about 200 iterations.

## Pictures

`runs/placement-A.png` is now the reference placement (A seed 3 of 5be3fc7, without lock or shell regions) and `runs/placement-B.png` variant B seed 2 placed with its lock and the block RAM rows, both drawn by `scripts/placement_png.py` from the placed designs before routing. Orange is the transmit role, blue the receive role and statistics, green the shell; the shell's host logic and receive link sit near their pins at the top and right in both.
