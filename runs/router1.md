# router1 routes the locked placements that router2 could not

Runs started by hand with the options of `flow/pnr.sh` at 038f3c7 and `ROUTER=router1`, each routing a placement kept from the runs of `runs/fixed_lock.md` (`PLACED=`, so nothing was placed again): netlists of `make synth` at 39c1368, the committed shell lock, the block RAM rows of `flow/floorplan.json`, `--timing-allow-fail`, router1 without timing weights (`timing_driven` 0 in the design's settings). They ran beside five to nine other nextpnr runs on the 15 cores. They are trial runs, not release runs.

## Why router1

router2 had brought no locked placement below 297 overused wires in up to five hours (`runs/fixed_lock.md`), and its best figures oscillated rather than fell. router1 had not been tried on the full-size lane; it rips up and reroutes arcs one at a time and never accepts an overused wire, so it either finishes legal or keeps a count of arcs left to route.

## Results

| Run | Placement | router2 best on the same placement | router1 time | `clk_lane` | `clk_rx` | `usb_clk` | hold, worst | bitstream |
|---|---|---|---|---|---|---|---|---|
| R1B1 | B seed 1 (hB1) | 310 overused wires after 4.5 h | 1,458 s | 88.28 MHz | 98.64 MHz | 90.30 MHz | +0.258 ns (clk_rx) | ecppack packs |
| R1A5 | A seed 5 with rows (eA5r) | 360 overused wires after 4 h | 2,161 s | 83.53 MHz | 117.91 MHz | 91.11 MHz | +0.317 ns (clk_lane) | ecppack packs |
| R1B3 | B seed 3 (hB3) | 4,859, stopped after 196 iterations | 2,842 s | 90.41 MHz | 86.70 MHz | 95.61 MHz | +0.268 ns (clk_rx) | ecppack packs |
| R1B5 | B seed 5 (hB5) | stopped early for its high wire demand | 3,139 s | 97.69 MHz | 102.50 MHz | 94.12 MHz | +0.268 ns (clk_rx) | ecppack packs |
| R1A3 | A seed 3 with rows (eA3r) | 1,795 after about 4 h | 4,232 s | 89.17 MHz | 88.44 MHz | 91.61 MHz | +0.258 ns (clk_rx) | ecppack packs |
| R1A6 | A seed 6 with rows (eA6r) | 1,120 after about 4 h | 4,267 s | 92.52 MHz | 98.43 MHz | 90.08 MHz | +0.268 ns (clk_rx) | ecppack packs |

All six routed with every clock met (nextpnr's `Max frequency` lines, all `PASS`), including the placements whose wire demand had left router2 furthest behind (hottest 2% of tiles at 118.8 in B seed 3, `runs/fixed_lock.md`); router1 took longer on those. `clk_seq` reached 195.96 to 211.86 MHz against its 19.4 MHz constraint. Hold, from `scripts/hold_check.py` on the routed netlist and SDF (minimum delays for data, maximum for capture, no added margin), is met in every domain of every run: 102,131 (B) and 104,731 (A) `clk_lane` endpoints, worst +0.258 ns over all. The first two rows finished first and were analysed in full below; the other four were read for their timing, hold and bitstream only. The edge clocks have no timed path in nextpnr (README, known issues).

Worst paths within a clock (`scripts/pnr_report.py`):

- R1B1 `clk_lane`: 11.33 ns, 8 logic levels, 9.49 ns of routing, the builder's FCS (`fcs_unzero_crc` to `output_crc`).
- R1A5 `clk_lane`: 11.97 ns, 8 logic levels, 10.14 ns of routing, the builders' state read address to the state forwarding compare, the path that a second read address in the state memory would shorten.
- `clk_rx` in both: the receive calendar's `paired_found` to `calendar_in_use`, 10.14 ns (B) and 8.48 ns (A).

Utilization after packing (`scripts/pnr_report.py`):

| | LUT4 | flip-flops | LUT RAM write ports | DP16KD | I/O |
|---|---|---|---|---|---|
| A (R1A5) | 57,665 (68.9%) | 57,312 (68.5%) | 924 | 61 | 61 |
| B (R1B1) | 55,545 (66.4%) | 58,638 (70.1%) | 242 | 95 | 61 |

The LUT4 figure here counts LUT sites after packing, including carry-chain halves and route-throughs; the 52,645 and 52,267 LUT4 equivalents of the synthesized netlists are the figures compared with the 50,000 estimate.

## Shell and crossings

- `scripts/shell_compare.py` on the two routed designs, B seed 1 against A seed 5: `1 passed, 0 failed`, 8,678 shell cells placed alike, 61 pins, 17 clock cells, netlist digest `907a283265d255a0`, placement `38c791cc99a40d7c`. This is the first comparison of the shell between two routed variants.
- The same comparison with one LUT bit of one shell cell flipped in a copy of A's routed design (`shell.transmit_link.last_sent_..._LUT4_Z_1`) fails: `FAIL shell netlist differs: ... 1 changed`.
- `scripts/cdc_check.py` on each routed design with its SDF: `RESULT: PASS` in both.

## What followed

`flow/pnr.sh` routes with router1 by default since 188a047; `ROUTER=router2` keeps the old route. `make full` was started on that commit without `TIMING_ALLOW_FAIL` (`runs/make_full_router1.md`).
