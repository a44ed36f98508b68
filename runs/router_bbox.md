# Search box, congestion history and floorplan on the netlists of ac997d9

These runs followed `runs/router_weights.md` on a newly set-up machine, where every earlier placement had been lost. Both variants were synthesized again at ac997d9 (yosys on one thread; 52,736 and 52,472 LUT4 equivalents) and placed with the static placer on seed 1. All routing is router2 with its alternate weights and without timing weights, `--threads 2`, `--timing-allow-fail` (trial runs, not release runs), up to nine runs side by side on 15 cores (load about 7). No run had routed when this record was written, and every run was ended with the session, so each row gives the best overuse read from its log and where it stood.

The locked placements came out as in the previous record (`clk_lane` 82.19 MHz in A and 65.65 MHz in B after placement, `clk_rx` 86.35 and 90.31 MHz), as the placer is deterministic.

## router2 settings on the locked placements

nextpnr 0.11.1 reads `router2/bbMargin/x` and `/y` (default 3 tiles around each arc's box), `router2/histCongWeight` and the other router2 weights from the design's settings. `flow/route_settings.py --set` now writes them into the placed design, and `flow/pnr.sh` takes them from `ROUTE_SET`.

| Run (lock of ac997d9, block RAM rows) | Iteration 56 | Iteration 200 | Best (iteration) |
|---|---|---|---|
| A, search box 3 | 7,894 | 4,484 | 4,446 (183), ended at 254 |
| A, search box 8 | 7,107 | 4,867 | 3,189 (416) |
| A, search box 8, history weight 2.0 | 17,143 at 20 | not reached | 13,740 (44), stopped |
| B, search box 3 | 5,422 | 3,700 | 1,717 (858) |
| B, search box 8 | 6,023 | 2,792 | 1,693 (731), 1,891 at 1,011 |
| B, search box 8, history weight 2.0 | 10,851 | not reached | 8,510 (86), stopped |

The wider box gave a small gain in the best figure after about an hour in both variants (4,446 against 3,705 in A, 1,944 against 1,703 in B), but at equal iteration counts the two boxes are within each other's swings, and after about two and a half hours the runs of B stood at 1,717 and 1,693, so it is no cure. `flow/pnr.sh` now routes with a box of 8 by default. A heavier history weight made every iteration several times slower and the overuse far higher, and those two runs were stopped after about an hour.

## Without the floorplan

The floorplan of `flow/floorplan.json` puts the shell in regions near its pins and the role's block RAM banks in rows. To see what it costs, variant A was placed with neither the lock nor the floorplan, and a lock was taken from that placement (`scripts/shell_lock.py`, 8,678 shell cells, not committed) and applied to both variants without the floorplan.

| Run (search box 8) | `clk_lane` placed | `clk_rx` placed | Iteration 56 | Iteration 200 | Best (iteration) |
|---|---|---|---|---|---|
| A, unlocked, no floorplan | 84.05 MHz | 95.39 MHz | 3,499 | 1,552 | 4 (6,536) |
| B, unlocked, no floorplan | 81.96 MHz | 97.29 MHz | 8,179 | | 4,551 (185) |
| A, lock from the unlocked A, no floorplan | 71.08 MHz | 90.72 MHz | 5,750 | 2,891 | 2,429 (239) |
| B, lock from the unlocked A, no floorplan | 75.09 MHz | 87.14 MHz | 7,764 | | 4,828 (170) |

The unlocked placement of variant A without the floorplan comes closest of any run so far: 53 overused wires at iteration 2,871 and 4 at iteration 6,536, between about 4 and 500 in between; it had not reached zero when it was ended at iteration 6,658 (74). Variant B goes the other way: without the block RAM rows it is well behind the locked placement with them at the same iteration (8,179 against 5,422 to 6,023), which may follow from its 95 block RAMs against A's 61; this was not tested further. Without the lock B places at 81.96 MHz for `clk_lane` against 65.65 MHz with it, so the builders' schedule path that leads B (below) follows the role placement around the locked shell, not the logic alone.

Locking the shell where the unlocked A had put it did not give A its unlocked placement back: the role was placed again around the fixed shell and came out at 71.08 MHz and 5,750 overused wires at iteration 56, though at iteration 200 it was ahead of the locked A with the floorplan (2,891 against 4,484 and 4,867). So the lock itself, not only the regions, moves the role placement away from the placer's own best.

## Placed paths

`scripts/placed_paths.py` on the net dumps before routing (about 10% pessimistic against nextpnr's figures):

```
B locked:   17.00 ns  role.builders.schedule_client -> role.builders.position  (4 endpoints)
            schedule_client flop at (26,30), read_choice logic of position[1] at (93,30) to (77,50)
A locked:   13.48 ns  role.builders.position -> role.builders.position  (136 endpoints)
A unlocked: 12.63 ns  role.statistics.store -> role.statistics.store  (474 endpoints)
```

In B the schedule copy for a builder is placed beside the calendar, 67 columns from the builder's choice logic it feeds. A further register stage at the builder, or a copy placed with it, would take this path out; it was not made in this session.

## Congestion

`scripts/congestion.py` on the two placements of A (hottest 2% of tiles): locked with the floorplan, 26.4% of the hot demand is on the pacer streams, 9.8% on the builders' settings and 9.4% on the statistics store; unlocked without the floorplan, 18.7% on the pacer streams, 12.6% on the builders' signatures and 11.1% on the settings. The peak tile demand is about the same (153 and 155), and the median tile demand is 62.3 against 58.1.

## What follows

- A lock and floorplan that cost variant A less: shell regions wider than now, or a lock taken from the unlocked placement with the block RAM rows kept for B only (the rows are role cells, so they may differ by variant while the shell stays identical).
- B's builder schedule copy placed at the builder.
- None of this was run to the end, so there is still no routed Fmax, hold result, crossing check of the full lane, routed shell comparison or bitstream.
