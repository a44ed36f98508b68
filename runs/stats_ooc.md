# Statistics out of context at 176 streams

From eefb0c1 the lane instantiates `stats` with `STREAMS = streams_of(VARIANT)`, so variant A keeps 176 stream rows and variant B keeps 160. `make -C tests/unit/stats ooc` now sizes each variant that way (it had fixed 160 for both). Each run is yosys `read_slang` and `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed 1 --freq 104.17`. The 104.17 MHz target is `clk_lane` (78.125 MHz) plus a third.

We ran the commands of that target at eefb0c1 for A at 176 streams and B at 160, and at 0b55c8f for A at 160 streams. The target itself, run afterwards on the same RTL, gave the same routed figures and cell counts. The statistics RTL is the same in both commits, so the A run at 160 streams is the baseline. It reproduces the figures recorded for 6b9d438 in the statistics store record (121.71 MHz, 3,138 LUT4, 6,426 FF), and B reproduces its 127.73 MHz.

## Results

Fmax is nextpnr's routed figure for each clock. Cell counts are yosys's after synthesis.

| Variant | Commit | Streams | `clk_lane` | `clk_rx` | LUT4 | CCU2C | FF | DP16KD | DPR16X4 |
|---|---|---|---|---|---|---|---|---|---|
| A | 0b55c8f | 160 | 121.71 MHz | 150.29 MHz | 3,138 | 402 | 6,426 | 18 | 56 |
| A | eefb0c1 | 176 | 119.05 MHz | 176.27 MHz | 3,191 | 404 | 6,459 | 18 | 56 |
| B | eefb0c1 | 160 | 127.73 MHz | 140.15 MHz | 3,292 | 398 | 6,488 | 18 | 56 |

The 16 rows cost 53 LUT4, 2 CCU2C and 33 FF, most of it the pending clear and flush marks of the new rows and the eleventh group of the mark lookup. The store keeps its 18 DP16KD, since its 512 rows already held 256 stream rows and the client rows. The crossings between the clocks stay at about 4 ns (4.05 ns lane to receive and 4.11 ns receive to lane at 176 streams).

The `clk_lane` limit in every run is the sequence check, from the stage 2 registers into stage 3, which the change did not touch:

```
A 176: Info:   clk-to-q  0.40  0.40 Source store.s2_TRELLIS_FF_Q_75.Q
       Info:      setup  0.29  8.40 Source store.sequence_check.s3_skipped_TRELLIS_FF_Q_2.LSR
       Info: 3.22 ns logic, 5.18 ns routing
A 160: Info:   clk-to-q  0.40  0.40 Source store.s2_TRELLIS_FF_Q_70.Q
       Info:      setup  0.29  8.22 Source store.sequence_check.s3_step_TRELLIS_FF_Q.LSR
B 160: Info:   clk-to-q  0.40  0.40 Source store.s2_row_TRELLIS_FF_Q_518.Q
       Info:      setup  0.29  7.83 Source store.sequence_check.s3_step_TRELLIS_FF_Q_6.LSR
```

The 0.18 ns lost in A is placement of the same path. On `clk_rx` the limit is the write side of the receive event FIFO (5.67 ns in A at 176 streams, 6.65 ns at 160), which does not depend on the stream count.

## Checks

- `make -C tests/unit/stats` with the testbench at 176 streams in A: 14 passed, 0 failed.
- `tests/unit/stats/planted.sh` caught 32 of 32.

## Not checked

- Only seed 1 was run.
- The statistics were not placed in the full lane at 176 streams.
