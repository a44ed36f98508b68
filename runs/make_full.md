# make full at 839afaa

The first run of `make full` from end to end. Both netlists come from `make synth` at 839afaa (the RTL of d2af3f6, which holds the timing work of every unit). The target was started with `TIMING_ALLOW_FAIL=1`, because the placements before it estimated `clk_lane` far below 78.125 MHz and the runs had to write their results to be read, and with `PNR_TIMEOUT=6600`. No run of this kind may stand as a release run, and `scripts/pnr_report.py` marks every one of them.

## What ran

1. The reference placement of variant A on seed 1 (static placer, no lock, not routed) took about 25 minutes. `scripts/shell_lock.py` turned it into a lock of 8,664 shell cells.
2. Variants A and B on seeds 1 to 4, eight runs side by side with the lock. Every run bound the lock (`shell lock: 8535 cells bound, 129 already in place`), passed the static placer's spreading in about 15 minutes and then stayed in its strict legalisation (`Strict legalising 62143 cells...` in A, `67057` in B) for over 60 minutes. We stopped all eight at 22:05, 75 minutes after they started.
3. The script then ran its report, shell comparison, crossing check and pictures on what was there. Every one of them failed, as it must with no routed netlist:

```
## A-seed1
  FAIL nextpnr did not finish normally
  FAIL run used --timing-allow-fail
  FAIL no report.json
cdc_check: [Errno 2] No such file or directory: 'build/full/A-seed1/routed.json'
make: *** [Makefile:92: full] Error 1
```

The packer's figures, from the logs of these runs:

| Resource | Device | Variant A | Variant B | Estimate |
|---|---|---|---|---|
| LUT4 (`TRELLIS_COMB`) | 83,640 | 56,856 (68%) | 55,122 (66%) | 50,000 |
| FF (`TRELLIS_FF`) | 83,640 | 55,512 (66%) | 56,573 (68%) | none given |
| LUT RAM write ports | 10,455 | 908 | 242 | |
| DP16KD | 208 | 61 | 95 | 120 |
| I/O | 365 | 61 | 61 | 61 |

## Runs beside it

Two more placements of the same netlists used the flow's commands with `--no-tmdriv` added by hand, because every timing-driven router2 run so far had come within a few hundred overused wires and then diverged (497 in variant A at d9ca29b, 200 in the preview merge 3eef724, `runs/full_routing.md`).

| Run | Lock | Result |
|---|---|---|
| A, seed 1, `--no-tmdriv` | yes | placed (`clk_lane` 49.83 MHz, `clk_rx` 65.33 MHz after placement), then stopped in routing on `Assertion failure: bel != BelId() (ecp5/arch.cc:282)` |
| B, seed 1, `--no-tmdriv` | yes | strict legalisation unfinished after 37 minutes, stopped |
| A, seed 1, `--no-tmdriv` | no | placed (`clk_lane` 63.23 MHz, `clk_rx` 64.18 MHz after placement), router2 down to 4,691 overused wires by iteration 16, then rising (6,233 at iteration 19), stopped |
| B, seed 1, `--no-tmdriv` | no | strict legalisation unfinished after 26 minutes, stopped |

The net dump of the locked run without timing weights named the two cells that the placer had left without a bel, both role flops: `role.regs.rst_copy_TRELLIS_FF_Q` and `role.pacers.g_stream[32].u_stream.overflow_TRELLIS_FF_Q`. In the reference placement they sit in the slices of `$PACKER_GND` and `$PACKER_VCC`, the packer's constant drivers, which the packer pairs with a flop whose data input is constant. The lock named the constant drivers as shell cells and fixed them, so their role flops could only go where the reference had put them, next to them, and the legaliser could not find them a bel. That is the likely cause of the endless legalisation too, but it was shown only for the run without timing weights. `scripts/shell_cells.py` now leaves the packer's constant drivers out of the shell, and no flop of the new lock (38007ef, 8,662 cells) takes its data from a cell on the other side of the lock.

The legaliser also stayed in variant B without the lock and without timing weights, which this does not explain. Between d9ca29b, where every placement finished, and 839afaa the flops grew from 51,205 to 55,533 in variant A (61% to 66% of the device) and from 52,144 to 56,594 in B, while the distinct clock, reset and enable sets grew only from 2,053 to 2,187 (A) and 2,691 to 2,805 (B), counted on the synthesized netlists. So control sets are not an obvious cause either.

Routing without timing weights did worse than with them (4,691 overused wires at best against 200), so `--no-tmdriv` is not taken into the flow.

The placement pictures in `runs/` showed, until 5676889, the locked placement of variant A at 839afaa (`--no-tmdriv`, seed 1) and the placement of variant B at d9ca29b (seed 1, `runs/full_routing.md`), because no placement of variant B at 839afaa finished. Orange is the transmit role, blue the receive role and statistics, green the shell. The static placer does not keep the transmit role on the left and the receive role on the right, as the pins would suggest, so many paths between them cross the die.

## Not run or not met

- No run of `make full` routed, so there is still no routed Fmax, no hold result, no crossing check of the full lane, no shell comparison of routed variants and no bitstream of the full lane.
- The shell lock made from this reference stops the placer (legalisation or, with `--no-tmdriv`, a placement that routing rejects).
- Seeds 2 to 4 never got past legalisation.

## Next

- Find what the strict legaliser waits on, starting from the control sets of the copied flops, and try the lock with the analytic placer now that no shell LUT is packed with a role flop.
- Constrain the transmit and receive roles to their halves with regions, which the static placer has not been tried with.
- Split the two eight-level lookups named in `runs/full_routing.md` over two cycles.


## make full at 38007ef

With the constant drivers out of the lock, `make full` was run again from the committed lock (no reference placement), with `TIMING_ALLOW_FAIL=1` and `PNR_TIMEOUT=4200`. All eight runs bound the lock and again stayed in strict legalisation (`Strict legalising 62145 cells...` in A, `67059` in B). They had reached it by 22:21, ten minutes after the start, and were still in it at 22:59, when we stopped them. The script's report, comparison, crossing check and pictures then failed on the missing results, as at 839afaa. Two unlocked, timing-driven runs on seed 2 beside them (the flow's commands without the lock, started at 22:09) stayed there from about 22:20 until we stopped them at 22:59, so at 839afaa the static placer's strict legalisation stops on most seeds with or without the lock. Only the reference placement (seed 1, no lock) got through it. Whether the fixed lock lets a locked placement finish is therefore still open.
