# Routing with the block RAM rows

Once strict legalisation finished (`runs/legalisation.md`), every full-size run reached router2, and none converged. These runs looked for where the overused wires sit and tried the fixes that the heatmaps pointed to. All are nextpnr-ecp5 0.11.1, static placer, router2, `--threads 2`, `--timing-allow-fail` (so none is a release run), with the machine shared with CI and unit runs (load 6 to 58 on 15 cores). A run that stopped converging was stopped by hand.

## Where the wires run out

`scripts/congestion.py` spreads each placed net's half-perimeter over its bounding box (the RUDY estimate) from the pre-route net dump, and names the units and nets with the most demand in the hottest 2% of tiles. router2's own heatmap (`--router2-heatmap`) gives the overused wires by tile and by wire type per iteration.

| Run | Hottest tiles | Largest share of their demand |
|---|---|---|
| A, c01ed04, unlocked | rows 11 to 82, median row 23 | builders' settings 21%, signatures 15%, pacer streams 11% |
| B, 125b1fd, unlocked, seed 2 | median row 70 | receive checkers' state memory banks 46% |

Both hot spots sit on a block RAM row. The LFE5U-85F has four rows of 52 block RAMs (rows 22, 46, 70 and 82), and the placer fills one row with the banks of a multi-port memory. In variant B at 1f628fb with the old lock, row 22 held all 52 (29 of the checkers, 11 of the builders, 11 of the statistics store and the bridge's), and router2's heatmap at iteration 4 put the overused wires in rows 14 to 28. By type they were general routing (`V02`, `H02`, `H06`, `V06`) and the tiles' own input wires (`NONE`), not the block RAM pins.

## Fix

`flow/floorplan.json` now puts every role block RAM bank on a named row (5676889): the builders' first settings copy and the signature banks on row 22, the second settings copy, the sequence, CRC and state banks and half the statistics rows on row 46, the checkers' banks of read port 0 and the other statistics rows on row 70, and the checkers' banks of read port 1 on row 82. No row then holds more than 29 block RAMs (variant B: 21, 29, 25 and 16). The same commit puts the shell's host units, transmit link and receive link into regions near their pins for the reference placement, and the lock was remade from a reference placement of variant A with those regions. The old lock had put the command FIFO's read flag 70 rows from its logic (15.76 ns placed, `clk_lane` capped at 68.75 MHz in every locked run).

## Results

Overused wires after each router2 iteration, best and last, and nextpnr's `clk_lane` and `clk_rx` estimates after placement (seed 1 unless named):

| Run | Netlist | Lock | Block RAM rows | `clk_lane` | `clk_rx` | Best overused (iteration) | Last (iteration) |
|---|---|---|---|---|---|---|---|
| A | c01ed04 | no | no | 68.43 | 83.15 | 9,417 (13) | 13,252 (21) |
| B, seed 2 | 125b1fd | no | no | 70.16 | 100.43 | 8,435 (15) | 11,955 (24) |
| A | 2502156 | no | no | 81.09 | 96.53 | 4,332 (18) | 8,406 (26) |
| B | 2502156 | no | no | 65.50 | 99.14 | 7,415 (12) | 11,170 (21) |
| A | 2502156 | old | no | 68.75 | 93.34 | 10,719 (12) | 11,748 (16) |
| B | 2502156 | old | no | 68.75 | 90.72 | 26,625 (8) | 26,802 (10) |
| A | 5676889 | new | yes | 74.43 | 90.21 | 11,864 (12) | 14,873 (17) |
| B | 5676889 | new | yes | 74.43 | 104.20 | 5,490 (17) | 7,226 (24) |
| A, seed 2 | 5676889 | new | yes | 67.98 | 88.68 | 14,009 (10) | still falling when stopped |
| A | 5676889 | no | yes | 79.10 | 97.88 | 14,792 (11) | 17,570 (15) |
| B | 5676889 | no | yes | 71.60 | 94.44 | 5,261 (17) | 9,629 (26) |
| B, seed 2 | 5676889 | new | yes | 61.01 | 107.54 | 6,867 (15) | 8,566 (21) |

The netlists of 2502156 and 5676889 are the same (synthesized at 1f628fb). With the new lock and the block RAM rows, variant B's best fell from 7,415 (unlocked, no rows) to 5,490, which does not separate the two changes, and its overused wires spread its overused wires over the die: at iteration 8 the heatmap counted 20,455 overuses with at most 28 in one tile, against 53,881 and 48 with the old lock and no rows. Variant A routed worse with either lock than without one. Every run came down steadily for 12 to 18 iterations and then rose again on every iteration.

Without the lock the block RAM rows took variant B from 7,415 to 5,261 on the same seed, so the rows help B by themselves, and the lock adds a little on top (5,490). Variant A got worse with the rows (14,792 against 4,332), but that run also carries the shell regions, which the unlocked run without rows did not, so the two changes are not separated in A.

## Router settings

Placement is repeatable: a run with the same netlist, lock, floorplan and seed placed exactly as before and gave the same overuse on every iteration. Two more router settings were tried on the placements of the locked seed 1 runs:

| Run | Setting | Best overused (iteration) | Last (iteration) |
|---|---|---|---|
| B | `--router2-alt-weights` | 2,934 (260) | 3,298 (288), stopped |
| A | `--router2-alt-weights` | 12,056 (36) | 12,390 (39), stopped |
| B | `clk_lane` and `clk_rx` set to 40 MHz by `ctx.addClock` in the pre-route hook | the same figures as without it on every iteration | stopped |

With the alternate weights router2 runs many short iterations and does not turn back up: variant B hovered between 2,900 and 5,500 for 290 iterations, against a best of 5,490 with the default weights on the same placement. `flow/pnr.sh` now passes `--router2-alt-weights` whenever router2 is used. The clock change in the pre-route hook did not reach router2's criticalities, so whether the timing weights drive the turn-back is still open.

The new lock still limits `clk_lane` to 74.43 MHz in both variants. The placed path runs from the shell's `rst_lane` flop, which the reference placed at (108,71) beside the receive role, through the bus master's result status logic at (64,36) into the host reset synchronizer at (35,4) (15.2 ns placed). The unlocked placement of variant A at 2502156 estimates 81.09 MHz, so the role of variant A meets `clk_lane` after placement there. Variant B unlocked is led by the builders' schedule into the positions (16.5 ns placed) and the statistics store.

## Not run or not met

- No run routed, so there is still no routed Fmax, hold result, crossing check, shell comparison of routed variants or bitstream of the full lane.
- The shell's `rst_lane` path needs a reset copy at the bus master, which changes the shell and its lock and was not done.
- The analytic placer was not tried with the small-reset netlists.

The placement pictures in `runs/` are now the locked runs of 5676889 on seed 1 (`placement-A.png`, `placement-B.png`, from their net dumps before routing). Orange is the transmit role, blue the receive role and statistics, green the shell.
