# Strict legalisation, control sets and the lock's flop inputs

At 839afaa the static placer stayed in strict legalisation on most seeds, with or without the lock (`runs/make_full.md`). These runs found the cause, fixed it in the role synthesis, and then found and fixed why a locked placement could not be routed. All runs are nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 8`, router2, `--timing-allow-fail`, on a machine shared with unit builds (load 6 to 70 on 15 cores).

## Cause

An ECP5 logic tile holds four slices of two flops. nextpnr accepts a tile only if all eight flops share one clock net and one LSR net, and the two flops of a slice share one clock enable. The static placer spreads cells by area and then legalises them greedily, so a flop whose clock and LSR pair has no tile nearby makes it rip up its neighbours over a growing radius. `scripts/control_sets.py` counts the clock and LSR groups of a netlist and the least number of tiles its flops need:

| Netlist | Flops | Clock and LSR groups | Groups of at most 4 flops | Least tiles (of 10,455) |
|---|---|---|---|---|
| A, d9ca29b (placement finished) | 51,205 | 880 | 507 | 7,085 |
| A, c01ed04 | 55,533 | 945 | 511 | 7,648 (73.2%) |
| B, c01ed04 | 56,594 | 1,225 | 791 | 8,074 (77.2%) |

Most small groups are synchronous resets that yosys built from logic: the pacer streams' `refused` flag (160 groups), the choosers' hold-off (79 in B), the live-value table writes of the builders and the checkers' write-valid flags. Each holds a tile's LSR for one to four flops.

## Analytic placer

The analytic placer is control-set aware, so it was tried first (`PLACER=heap`, committed lock, c01ed04):

| Run | Result |
|---|---|
| A, `--placer-heap-beta` 0.9, 0.75 and 0.6 | identical wirelength through iteration 5 (the option made no difference), 0.75 and 0.6 stopped |
| A, beta 0.9 | placed after 5,672 s of analytic placement and 692 s of annealing, `clk_lane` 61.52 MHz after placement, legal wirelength 869,222 at iteration 10 against about 560,000 for the static placer; router2 rose from 37,752 to 39,366 overused wires in iterations 6 to 8, stopped |
| B, beta 0.9, and A and B with the transmit and receive roles in two regions | still in the first iteration's legalisation after 100 minutes, stopped |

The analytic placer is therefore no way out at this size.

## Fix

`flow/synth_role.sh` now stops the role synthesis before flop mapping, and `flow/small_resets.py` marks every flop whose synchronous reset comes from logic (not from a flop or a module port) and reaches at most four flops. `dffunmap -srst-only` moves those resets into the data path before mapping continues (125b1fd). A first trial that moved every logic-made reset cost 5,622 LUT4 in variant B, so the limit of four was chosen.

| Netlist | Clock and LSR groups | Small groups | Least tiles | Role LUT4 |
|---|---|---|---|---|
| B, c01ed04 | 1,225 | 791 | 8,074 | 33,785 |
| B, every logic reset moved (trial) | 287 | 37 | 7,292 | 39,407 |
| B, resets of at most 4 flops moved | 471 | 37 | 7,436 | 33,832 |
| A, 125b1fd | 477 | 39 | 7,300 | 30,921 |
| B, 125b1fd | 481 | 41 | 7,494 | 34,254 |

The last two rows also hold the transmit and receive timing work merged before 125b1fd. With it, strict legalisation finished in every static run at 125b1fd: A and B with the lock on seeds 1 and 2, and B without it on seeds 1 and 2. Before, an unlocked variant B on seed 1 at c01ed04 had been in it for about 28 minutes when it was stopped, while variant A on seed 1 finished it in about 5.

## Locked flops that could not be routed

All four locked runs at 125b1fd then stopped at the start of routing:

```
ERROR: Failed to route arc 0.0 of net 'shell.receive_link.frame.frame_crc.next[5]', from X114/Y40/F0_SLICE to X114/Y40/DI3_SLICE.
ERROR: Failed to route arc 0.0 of net 'shell.transmit_link.frame_crc.next[5]', from X2/Y51/F2_SLICE ...
```

A flop's `DI` input reaches only the LUT of its own logic cell. The packer gives a LUT's output on `DI` to one of the flops it drives, the first it meets, and the order depends on the whole netlist, so it changes with the role. Here the LUT drives two shell flops: in the reference placement one of them sat in the LUT's logic cell and took `DI`, while in these runs the packer gave `DI` to the other one, which the lock puts in another slice. `flow/preplace.py` now sets every locked flop's data input from the lock itself: `DI` when the lock puts the driving LUT in the flop's own logic cell, `M` otherwise (2502156). On variant A at 125b1fd it moved 8 flops, and a probe over the bound lock found 1,501 flops on `DI`, all beside their LUT.

## Not checked

- With the fix, locked runs of both variants reach router2 and iterate, but none has converged (`runs/block_ram_rows.md`), so no locked route has been checked end to end.
- The analytic placer was not tried with the small-reset netlists.
