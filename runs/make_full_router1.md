# make full with router1: all eight runs meet every clock without allow-fail

`PNR_TIMEOUT=9000 make full` at 188a047, started at 13:04 and run beside four trial routes and a CI clone: the netlists of `make synth` (RTL of 39c1368, `build/lane/A-830351cedd1144c90961` and `B-830351cedd1144c94ad6`), every run placed with the committed shell lock and the block RAM rows, static placer, router1 without timing weights, seeds 3 (the committed seed), 2, 5 and 6. `TIMING_ALLOW_FAIL` was not set, so no run used `--timing-allow-fail`, and nextpnr would have stopped any run that missed a clock after routing. It ran in the working checkout with the netlists already in the build cache, not from a clean checkout, so it is not the release run that the sign-off asks for; the other release checks (full-length rate runs in Verilator among them) were not part of it.

## Timing, hold and bitstream

From `build/full/summary.txt` (`scripts/pnr_report.py`) and the nextpnr logs. Fmax is nextpnr's figure after routing; hold is `scripts/hold_check.py` on the routed netlist and SDF (minimum delays for data, maximum for capture, no added margin).

| Run | placed `clk_lane` | hottest 2% of wire demand | router1 time | `clk_lane` | `clk_rx` | `usb_clk` | `clk_seq` | hold, worst | bitstream |
|---|---|---|---|---|---|---|---|---|---|
| A seed 3 | 79.11 MHz | 107.7 | 3,735 s | 98.66 MHz | 90.07 MHz | 98.68 MHz | 198.02 MHz | +0.258 ns | packed |
| A seed 2 | 79.11 MHz | 114.8 | 6,145 s | 89.88 MHz | 92.16 MHz | 90.45 MHz | 192.38 MHz | +0.258 ns | packed |
| A seed 5 | 67.21 MHz | 106.3 | 2,856 s | 85.60 MHz | 105.94 MHz | 96.15 MHz | 201.49 MHz | +0.268 ns | packed |
| A seed 6 | 79.11 MHz | 105.0 | 3,342 s | 90.84 MHz | 108.78 MHz | 95.44 MHz | 200.68 MHz | +0.258 ns | packed |
| B seed 3 | 79.11 MHz | 118.8 | 3,089 s | 90.65 MHz | 85.64 MHz | 92.40 MHz | 210.35 MHz | +0.268 ns | packed |
| B seed 2 | 79.11 MHz | 118.6 | 3,138 s | 97.68 MHz | 101.76 MHz | 93.93 MHz | 217.20 MHz | +0.258 ns | packed |
| B seed 5 | 79.11 MHz | 115.0 | 3,214 s | 94.79 MHz | 95.86 MHz | 95.39 MHz | 217.01 MHz | +0.258 ns | packed |
| B seed 6 | 79.11 MHz | 119.2 | 2,585 s | 96.91 MHz | 100.73 MHz | 96.57 MHz | 207.60 MHz | +0.268 ns | packed |

The clocks' targets are 78.125 MHz (`clk_lane`, `clk_rx`), 60 MHz (`usb_clk`) and 32.79 MHz for `clk_seq`, the oscillator's assumed fastest (`doc/crossings.rst`); nextpnr constrains `clk_seq` at 19.4 MHz. Hold endpoints: 104,731 (`clk_lane`) and 26,327 (`clk_rx`) in A, 102,131 and 16,579 in B, 104 on `clk_seq` and 1,576 on `usb_clk` in both. The edge clocks `eclk_tx` and `eclk_rx` have no timed path in nextpnr (README, known issues); `pnr_report.py` lists them as not checked.

The placements are those of the trial runs of `runs/fixed_lock.md` again (same wire demand to the digit): the static placer is deterministic for a netlist, seed and lock. nextpnr's placed estimate of 67.21 MHz for A seed 5 did not stop the run without `--timing-allow-fail`, and its route reached 85.60 MHz.

Excerpts of the committed seed's reports (`nextpnr.log`, `hold.txt`):

```
A seed 3:
Max frequency for clock  '$glbnet$shell.clocks.clk_seq': 198.02 MHz (PASS at 19.40 MHz)
Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 98.68 MHz (PASS at 60.00 MHz)
Max frequency for clock                '$glbnet$clk_rx': 90.07 MHz (PASS at 78.10 MHz)
Max frequency for clock              '$glbnet$clk_lane': 98.66 MHz (PASS at 78.10 MHz)
Clock domain                             endpoints clock min clock max   credit  worst ns     fast     slow
clk_lane                                    104731    0.150     0.150    0.000    0.359    0.394    0.474
clk_rx                                       26327    0.150     0.150    0.000    0.258    0.293    0.474
shell.clocks.clk_seq                           104    0.150     0.150    0.000    0.359    0.394    0.474
usb_clk$TRELLIS_IO_IN                         1576    0.250     0.250    0.000    0.359    0.394    0.474
Checked endpoints by cell type: DP16KD 2856, IOLOGIC 209, SIOLOGIC 30, TRELLIS_COMB 21400, TRELLIS_FF 108243
B seed 3:
Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 92.40 MHz (PASS at 60.00 MHz)
Max frequency for clock  '$glbnet$shell.clocks.clk_seq': 210.35 MHz (PASS at 19.40 MHz)
Max frequency for clock                '$glbnet$clk_rx': 85.64 MHz (PASS at 78.10 MHz)
Max frequency for clock              '$glbnet$clk_lane': 90.65 MHz (PASS at 78.10 MHz)
Clock domain                             endpoints clock min clock max   credit  worst ns     fast     slow
clk_lane                                    102131    0.150     0.150    0.000    0.317    0.317    0.393
clk_rx                                       16579    0.150     0.150    0.000    0.268    0.303    0.393
shell.clocks.clk_seq                           104    0.150     0.150    0.000    0.359    0.394    0.474
usb_clk$TRELLIS_IO_IN                         1576    0.250     0.250    0.000    0.359    0.394    0.474
Checked endpoints by cell type: DP16KD 4584, IOLOGIC 209, SIOLOGIC 30, TRELLIS_COMB 5142, TRELLIS_FF 110425
```

Worst paths within a clock on the committed seed (`scripts/pnr_report.py`):

- A `clk_lane`: 10.14 ns, 7 LUT levels, 8.48 ns of routing, in the shell: the bus master's error flag to the host reset synchronizer's input logic.
- B `clk_lane`: 11.03 ns, 7 LUT levels, 9.38 ns of routing, in the shell: the bus master's result status to its address register.
- `clk_rx`: the receive calendar's `paired_found` to `calendar_in_use` (A, 11.10 ns) and to `mismatch_next` (B, 11.68 ns), 8 LUT levels.
- `usb_clk`: the bridge's word store read to its response register, 10.13 ns (A) and 10.82 ns (B).

## Utilization after packing

| | LUT4 sites | flip-flops | LUT RAM write ports | DP16KD | I/O |
|---|---|---|---|---|---|
| A | 57,665 of 83,640 (68.9%) | 57,312 (68.5%) | 924 | 61 of 208 | 61 |
| B | 55,545 of 83,640 (66.4%) | 58,638 (70.1%) | 242 | 95 of 208 | 61 |

The LUT4 sites count carry-chain halves and route-throughs after packing. The synthesized netlists count 52,645 (A) and 52,267 (B) LUT4 equivalents against the estimate of 50,000 (README, known issues); nothing was cut or padded.

## Shell

`scripts/shell_compare.py` compares every routed run's shell with that of B seed 3. A seed 3 against B seed 3: `1 passed, 0 failed`, 8,678 shell cells on the same bels, 61 pins, 17 clock cells; digests netlist `907a283265d255a0`, placement `38c791cc99a40d7c`, pins `affefd668ecbd95e`, clocks `9c8df6378b9533aa`. The same check fails on one flipped LUT bit in a routed design (`runs/router1.md`). The digests written by this run are committed as `runs/shell_digest.json` (generated by `scripts/shell_compare.py`), so that a later `make full` also fails when its shell differs from this one; the first release from a clean checkout is to confirm them.

In `make full` every other routed run (A seeds 3, 2, 5, 6 and B seeds 2, 5, 6) was compared with B seed 3 this way and each gave `1 passed, 0 failed`; every placement's shell, read back with `scripts/shell_lock.py`, also equals the committed lock (`PASS locks equal: 8678 shell cells on the same bels`, eight of eight). `make full` ended without an error: eight of eight runs pass in `summary.txt`, seven of seven shell comparisons and both crossing checks pass.

## Crossings

`scripts/cdc_check.py` on the routed netlist and SDF of seed 3, RTL of the checkout (39c1368's RTL): `RESULT: PASS` in both variants, 53 listed crossings each. Worst routed delay per crossing against its bound:

| Crossing | kind | from | to | worst A (ns) | worst B (ns) | bound (ns) |
|---|---|---|---|---|---|---|
| `pll_lock_sequencer` | async_input | async | clk_seq | 3.539 | 3.382 | 30.000 |
| `receive_restart_request` | held_request | clk_lane | clk_seq | 3.052 | 3.052 | 30.000 |
| `transmit_gearing_reset` | quiet_reset | clk_seq | clk_lane | 4.136 | 4.228 | 30.000 |
| `receive_gearing_reset` | quiet_reset | clk_seq | clk_rx | 3.650 | 3.469 | 30.000 |
| `lane_reset_release` | reset | clk_seq | clk_lane | 4.151 | 4.084 | 12.500 |
| `receive_reset_release` | reset | clk_seq | clk_rx | 1.892 | 1.892 | 12.500 |
| `receive_link_reset_hold` | reset | clk_lane | clk_rx | 2.065 | 2.229 | 12.500 |
| `receive_link_reset_lock` | reset | async | clk_rx | 4.944 | 5.149 | 12.500 |
| `usb_clock_watch` | level | usb_clk | clk_lane | 0.775 | 0.775 | 12.500 |
| `host_reset_on_clock_loss` | reset | clk_lane | usb_clk | 2.786 | 2.786 | 16.000 |
| `host_reset_to_lane` | reset | usb_clk | clk_lane | 3.251 | 3.223 | 12.500 |
| `lane_reset_to_host` | reset | clk_lane | usb_clk | 3.697 | 3.300 | 16.000 |
| `pps_input` | async_input | async | clk_lane | 2.806 | 2.426 | 12.500 |
| `time_count_gray` | gray | clk_lane | clk_rx | 1.766 | 1.992 | 12.500 |
| `pll_lock_link_status` | async_input | async | clk_lane | 5.919 | 6.201 | 12.500 |
| `receive_link_status` | level | clk_rx | clk_lane | 2.061 | 2.144 | 12.500 |
| `receive_link_events` | toggle | clk_rx | clk_lane | 0.937 | 0.937 | 12.500 |
| `training_request` | toggle | clk_lane | clk_rx | 1.237 | 1.384 | 12.500 |
| `link_event_resets` | quiet_reset | clk_lane | clk_rx | 6.671 | 6.034 | 12.500 |
| `pll_lock_receive_link` | async_input | async | clk_rx | 3.958 | 4.645 | 12.500 |
| `not_aligned_to_lane` | level | clk_rx | clk_lane | 1.195 | 1.133 | 12.500 |
| `receive_clock_watch` | level | clk_rx | clk_lane | 1.833 | 1.833 | 12.500 |
| `command_write_pointer` | gray | usb_clk | clk_lane | 2.079 | 1.990 | 12.500 |
| `command_read_pointer` | gray | clk_lane | usb_clk | 1.801 | 1.805 | 12.500 |
| `command_write_turn` | level | usb_clk | clk_lane | 1.018 | 1.018 | 12.500 |
| `command_read_turn` | level | clk_lane | usb_clk | 1.115 | 1.115 | 16.000 |
| `command_write_phase` | handshake | usb_clk | clk_lane | 7.383 | 7.247 | 12.500 |
| `command_read_phase` | handshake | clk_lane | usb_clk | 7.325 | 6.863 | 12.500 |
| `command_entries` | memory | usb_clk | clk_lane | 0.835 | 0.835 | 12.500 |
| `response_write_pointer` | gray | clk_lane | usb_clk | 1.478 | 1.540 | 12.500 |
| `response_read_pointer` | gray | usb_clk | clk_lane | 1.228 | 1.351 | 12.500 |
| `response_write_turn` | level | clk_lane | usb_clk | 1.196 | 1.323 | 16.000 |
| `response_read_turn` | level | usb_clk | clk_lane | 1.197 | 1.315 | 12.500 |
| `response_write_phase` | handshake | clk_lane | usb_clk | 5.886 | 6.237 | 12.500 |
| `response_read_phase` | handshake | usb_clk | clk_lane | 5.034 | 4.969 | 12.500 |
| `response_entries` | memory | clk_lane | usb_clk | 0.835 | 0.835 | 12.500 |
| `overhead_request` | level | clk_rx | clk_lane | 0.778 | 1.896 | 12.500 |
| `overhead_acknowledge` | level | clk_lane | clk_rx | 0.920 | 1.543 | 12.500 |
| `overhead_fields` | handshake | clk_rx | clk_lane | 2.027 | 2.324 | 12.500 |
| `frame_lock` | level | clk_rx | clk_lane | 2.003 | 3.082 | 12.500 |
| `receive_reset_to_lane` | reset | clk_rx | clk_lane | 2.959 | 2.046 | 12.500 |
| `calendar_status_request` | level | clk_rx | clk_lane | 0.958 | 0.764 | 12.500 |
| `calendar_status_acknowledge` | level | clk_lane | clk_rx | 1.120 | 0.913 | 12.500 |
| `calendar_status_snapshot` | handshake | clk_rx | clk_lane | 1.693 | 1.534 | 12.500 |
| `calendar_events` | toggle | clk_rx | clk_lane | 1.158 | 1.196 | 12.500 |
| `calendar_memory` | memory | clk_lane | clk_rx | 2.135 | -- | 12.500 |
| `event_write_pointer` | gray | clk_rx | clk_lane | 1.591 | 1.764 | 12.500 |
| `event_read_pointer` | gray | clk_lane | clk_rx | 1.786 | 1.395 | 12.500 |
| `event_write_turn` | level | clk_rx | clk_lane | 1.186 | 1.151 | 12.500 |
| `event_read_turn` | level | clk_lane | clk_rx | 1.120 | 1.613 | 12.500 |
| `event_write_phase` | handshake | clk_rx | clk_lane | 4.109 | 3.734 | 12.500 |
| `event_read_phase` | handshake | clk_lane | clk_rx | 3.834 | 4.158 | 12.500 |
| `event_entries` | memory | clk_rx | clk_lane | 2.260 | 2.442 | 12.500 |

`calendar_memory` is a LUT RAM in A, timed from its write port to the capture flops, and a dual-clock block RAM in B, where the transfer happens inside the RAM and there is no routed path to time; the check finds that RAM and accepts it by its listing.

## Placement pictures

`runs/placement-A.png` and `runs/placement-B.png` are drawn from the routed designs of seed 3 with `scripts/placement_png.py`: orange the transmit role, blue the receive role and statistics, green the shell, grey the rest of the role, one block per tile coloured by the group with the most cells in it and paler where the tile holds fewer cells; tiles without placed cells, among them the rows of block RAM and DSP tiles, stay white.

## From a clean checkout at acd8ff5

`PNR_TIMEOUT=9000 make full` in a fresh clone of acd8ff5 with an empty build folder and an empty HOME, started at 15:32. Synthesis made the same netlist digests as the working checkout (`build/lane/A-830351cedd1144c90961`, `B-830351cedd1144c94ad6`). No run used `--timing-allow-fail`. Figures from `scripts/pnr_report.py` on each run folder:

| Run | router1 time | `clk_lane` | `clk_rx` | `usb_clk` | hold, worst | bitstream |
|---|---|---|---|---|---|---|
| A seed 3 | 3,318 s | 99.66 MHz | 93.20 MHz | 87.42 MHz | +0.258 ns | packed |
| A seed 2 | 4,437 s | 94.09 MHz | 95.62 MHz | 92.63 MHz | +0.258 ns | packed |
| A seed 5 | 2,441 s | 87.54 MHz | 112.11 MHz | 91.52 MHz | +0.268 ns | packed |
| A seed 6 | 2,893 s | 89.37 MHz | 98.36 MHz | 93.70 MHz | +0.268 ns | packed |
| B seed 3 | 2,334 s | 98.31 MHz | 87.97 MHz | 94.96 MHz | +0.268 ns | packed |
| B seed 2 | 2,280 s | 92.10 MHz | 94.47 MHz | 94.18 MHz | +0.268 ns | packed |
| B seed 5 | 2,223 s | 96.86 MHz | 95.27 MHz | 90.85 MHz | +0.258 ns | packed |
| B seed 6 | 1,901 s | 100.72 MHz | 95.46 MHz | 94.63 MHz | +0.258 ns | packed |

All eight runs met every clock, hold included. `make full` ended without an error after 126 min 29 s: `summary.txt` 8 passed, 0 failed; every placement's shell equal to the committed lock; all seven shell comparisons with B seed 3 pass, each also against the committed `runs/shell_digest.json`, so this clone's shell matches the digests of the run at 188a047; crossings `RESULT: PASS` in both variants. The figures differ from those at 188a047 (A seed 3 99.66 against 98.66 MHz); whether the placements are identical to those of 188a047 was not checked. This is the full-size part of a release; the rest of the sign-off (full-length rate runs in Verilator among them) was not part of it.
