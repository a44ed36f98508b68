# One lock for every netlist, and what makes a placement route

Runs started by hand with the options of `flow/pnr.sh` (static placer, router2 with its alternate weights and a box margin of 8, `--timing-allow-fail`, two threads each), seven to twelve side by side on the 15 cores. None is a release run.

## The flow change

`make full` took a new shell lock from each netlist's reference placement, so the shell moved whenever the role changed. Since 39367a9 every run of `make full` is placed with the committed lock `flow/shell_placement.json`, and `make shell-lock` (`scripts/shell_lock_run.sh`) makes a new one only when the shell changes. A lock now records the digest of the shell netlist it was taken from, and `scripts/lock_compare.py` fails when two locks come from different shell netlists. `tests/unit/lock` checks this on a hand-written netlist: 5 of 5 pass, and with the digest comparison removed from `lock_compare.py` the two cases of a changed shell and a lock without a digest fail.

The committed lock was made again from the same reference placement (B, seed 3, no lock, netlist of 5be3fc7). Its 8,678 cells and bels are unchanged; it gains the digest `0436a01bdd6f563b`.

The netlists of `make synth` at 39c1368 (the RTL of the current HEAD) give the same shell netlist: the shells of the locked placements of both variants, read back with `scripts/shell_lock.py`, pass `lock_compare.py` against the committed lock (`PASS locks equal: 8678 shell cells on the same bels`, same digest). The role's timing fixes since 5be3fc7 did not change the shell.

## Placements of 39c1368 with the committed lock

`clk_lane` and `clk_rx` after placement (nextpnr's estimate, MHz), the wire demand of `scripts/congestion.py` (peak and the value the hottest 2% of tiles exceed), and router2's overused wires.

| Run | Variant, seed, floorplan | clk_lane | clk_rx | peak demand | hottest 2% | overused at iteration 100 / 200 | best (iteration) | last (iteration) |
|---|---|---|---|---|---|---|---|---|
| hA3 | A, 3, none | 79.11 | 84.22 | 244.7 | 118.1 | 7663 / 6217 | 6,048 (183) | 6,310 (203) |
| hA4 | A, 4, none | 74.06 | 93.94 | 228.9 | 123.8 | - / - | 10,315 (68) | 10,315 (68) |
| hA1 | A, 1, none | 77.59 | 97.99 | 292.0 | 129.3 | - / - | 11,600 (30) | 11,600 (30) |
| hA2 | A, 2, none | 79.11 | 76.88 | 165.1 | 113.0 | 5590 / 3820 | 3,820 (200) | 3,968 (283) |
| hA5 | A, 5, none | 74.06 | 88.82 | 200.2 | 116.7 | - / - | 17,150 (8) | 17,150 (8) |
| eA3r | A, 3, rows | 79.11 | 88.77 | 157.9 | 107.7 | 5096 / 3591 | 2,559 (409) | 2,811 (441) |
| eA2r | A, 2, rows | 79.11 | 95.56 | 176.2 | 114.8 | - / - | 8,924 (63) | 9,158 (67) |
| eA5r | A, 5, rows | 67.21 | 106.96 | 151.2 | 106.3 | 3410 / 2626 | 2,400 (226) | 2,400 (226) |
| eA6r | A, 6, rows | 79.11 | 89.36 | 159.1 | 105.0 | 3551 / - | 2,956 (167) | 3,025 (168) |
| eA7r | A, 7, rows | 79.11 | 100.18 | 162.6 | 113.6 | - / - | 5,822 (75) | 5,822 (75) |
| hB3 | B, 3, rows | 79.11 | 75.55 | 173.6 | 118.8 | 5960 / - | 4,859 (172) | 5,086 (196) |
| hB1 | B, 1, rows | 79.11 | 95.56 | 172.9 | 108.9 | 3108 / 2142 | 990 (664) | 1,152 (805) |

Runs marked `-` at an iteration were stopped before it: placements whose demand or early overuse was far above the others' were stopped to give their cores to new placements. For comparison, on the netlists of 5be3fc7 the routed reference of B (seed 3, no lock) had a peak demand of 143.9 and a hottest 2% of 104.5 and stood at 2,480 and 1,344 overused wires at iterations 100 and 200; A seed 4 (locked, no floorplan) 183.9 and 106.9, at 3,299 and 2,335, best 457 after 3.5 hours; A seed 3 315.8 and 122.9, best 6,764 after 3.5 hours (135 iterations).

Every placement gives `clk_lane` at or below 79.11 MHz, the same figure in both variants and in nine of the twelve, so it is most likely a path that all of them share, in the locked shell. `scripts/placed_paths.py` on A seed 3 puts a shell path first (the bus master's result status through the host reset logic to the bridge's response FIFO, from column 124 to column 35). In the routed reference of 5be3fc7, which has the same shell placement, the endpoints of that path had +2.17 ns of slack or more (`scripts/setup_endpoints.py --margin 3000`), so this figure is nextpnr's estimate before routing, not a limit seen after it.

## Block RAM rows for A

The placements without a floorplan for A put the builders' settings and signature block RAMs in a line along row 22 and their loads in a few columns at the left, so hundreds of single-load read-data nets run side by side along rows 19 to 25. `scripts/congestion.py` puts 28 to 53% of the demand in the hottest tiles on the builders' settings and signatures in the four of them it was run on.

Three ways of placing those block RAMs were tried:

- **Boxes near the builders** (`[0, 22, 64, 22]` for the first settings copy and the signatures, `[0, 46, 48, 46]` for the second copy and the sequences) on seeds 3 and 4: the static placer did not converge. Its overlap penalty grew by one every iteration (553 at iteration 1,108, 2,025 at 2,580), and both runs were stopped after 30 minutes.
- **B's rows** (`flow/floorplan.json`'s regions applied to A too) on seeds 1 to 7: seeds 1 and 4 stalled the same way and were stopped; seeds 2, 3, 5, 6 and 7 placed.
- **No floorplan**, as before, on seeds 1 to 5.

With the rows, A's peak demand fell from 165 to 292 (no floorplan) to 151 to 176, and the hottest 2% from 113 to 129 to 105 to 114. On the netlists of 5be3fc7 the rows had lowered A's placed `clk_lane` (58.24 and 58.03 against 63.18 and 69.91 MHz, `runs/make_full_reference_b.md`); on 39c1368 four of the five placements with rows reach the 79.11 MHz of every other run.

## Demand and routing

Ranked by the demand of their hottest 2% of tiles, the placements come down in router2 in nearly the same order. At 104.5 to 108.9 (the routed B reference of 5be3fc7, A seed 4 of 5be3fc7, A seeds 3, 5 and 6 with rows, B seed 1) they stood at 1,344 to 3,591 overused wires at iteration 200, or about 3,000 by iteration 150; at 113.0 and above every placement stood at 3,820 or more at iteration 200, or was still above 5,000 when it was stopped. The order is not exact: B seed 1 (108.9) came down faster than A seed 3 with rows (107.7), and the peak alone orders them less well (A seed 2 without a floorplan peaks at 165.1 but came down slowly). The demand is known 25 minutes after a run starts, where router2 takes one to two hours to show the same ranking, so `make full` now writes it for every run (`congestion.txt`).

What followed:

- `flow/floorplan.json` applies the block RAM rows to both variants. On 39c1368 they lowered A's hottest 2% from 113.0 to 129.3 to 105.0 to 114.8, and A's routes with rows came down faster than those without, though none had routed when this record was written.
- `make full` runs seeds 3, 2, 5 and 6. Seed 3 stays the committed seed; A with the rows did not place on seeds 1 and 4. B with the rows placed on seeds 1 to 4 in earlier runs; seeds 5 and 6 of B were started with this change.

## Routes of the earlier placements

The placements of A seeds 4 and 2 from `make full` at e56e334 (netlists of 5be3fc7, the committed lock) were routed again, twice each with other router seeds, because a routed locked A of that netlist would pair with the routed reference of B on it.

None routed. A seed 4 (router seed 4) and A seed 2 (router seed 5) were stopped by their 5-hour timeout at best 297 overused wires (iteration 2,080; 424 at the last, 2,305) and 516 (1,885; 828 at 2,128). The two started an hour later (router seeds 7 and 8) were stopped at 11:28 at best 616 and 770.

## How the locked routes of 39c1368 ended

Every run was stopped at 11:28 without a route: B seed 1 (no floorplan change, rows) best 310 overused wires at iteration 2,684 (904 at 2,744); A with the rows seed 5 best 360 (1,967; 536 at 2,106), seed 6 best 1,120, seed 3 best 1,795. The two placements with the lowest hottest-2% demand among those of 39c1368 that were routed longest (B seed 1 and A seed 5) came closest, but neither converged, so there is still no routed locked pair and no routed shell comparison.

## Pictures

`runs/placement-A.png` now shows A seed 3 with the block RAM rows (run eA3r above: netlist of 39c1368, committed lock, drawn from its placement because it had not routed), from `scripts/placement_png.py`. Orange is the transmit role, blue the receive role and statistics, green the shell; the builders' block RAMs sit on rows 22 and 46. `runs/placement-B.png` is still the routed reference of `runs/make_full_reference_b.md`.
