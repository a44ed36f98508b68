# Routing without timing weights, the shell reset flops and the new lock

Every full-size run so far had stalled in router2 at thousands of overused wires (`runs/block_ram_rows.md`). These runs looked at why, changed the router setting and the shell, and made a new lock. All are nextpnr-ecp5 0.11.1, static placer, router2 with its alternate weights, seed 1, `--threads 2` and `--timing-allow-fail` (trial runs, not release runs), on a machine shared with other runs (load 6 to 17 on 15 cores). A run marked "still running" was still going when its machine was replaced; its later iterations are lost, so its best figure is the last one read from its log.

## Cause

router2 weighs each arc by its criticality `c`. It multiplies the arc's present and historical congestion costs by `max(0.05, 1 - c²)`, so an arc at a criticality near 1 pays a twentieth of the congestion that other arcs pay. Criticality is taken relative to the worst path of the clock, not to the constraint. That is why setting `clk_lane` to 40 MHz in the pre-route hook changed nothing. The lane has thousands of `clk_lane` endpoints within a nanosecond or two of the worst (the 160 pacer streams, the builders, the statistics store). So a large share of the arcs ignore most of the congestion, and the negotiation stalls or turns back once those arcs hold the contested wires.

nextpnr reads `timing_driven` for the router from the design's settings when routing starts, and `--no-tmdriv` would also take the timing weights from the placer. So `flow/pnr.sh` now places in one run that writes `placed.json`, and routes in a second run that reads it back (`--no-pack --no-place`). nextpnr takes a design's settings from the design, not from the command line, so `flow/route_settings.py` sets the router, its alternate weights and `timing_driven` in the placed design. A design read back has also lost its clock constraints, which the packer derived from the constraint file and the PLLs, so `flow/route_clocks.py` sets them again from the placement log in the pre-route hook:

```
clock constraint 78.1 MHz on $glbnet$clk_lane
clock constraint 78.1 MHz on $glbnet$clk_rx
clock constraint 60.0 MHz on $glbnet$usb_clk$TRELLIS_IO_IN
```

A trial on a small design showed a read-back placement routing and reporting against a constraint set this way. The derived constraints are logged to one decimal (78.1 MHz), so nextpnr's own pass or fail line is a little loose there. `scripts/pnr_report.py` checks against the exact clock periods.

## Routing the same placements again

The placements of the last record were made again from the same netlists and came out the same (`clk_lane` 81.09, 74.43, 65.50 and 74.43 MHz, as before). Each was then routed without timing weights and compared with the best figure recorded with them:

| Placement (netlist of 2502156) | Best with timing weights | Without timing weights, best (iteration) | Last (iteration) |
|---|---|---|---|
| A, unlocked, no floorplan | 4,332 (default weights) | 578 (1,376) | 803 (1,523), still running, lost |
| A, same, default weights | 4,332 | 641 (1,159) | 1,301 (1,211), stopped |
| B, old lock, block RAM rows | 2,934 | 1,697 (628) | 2,071 (665), stopped |
| B, unlocked, no floorplan | 7,415 (default weights) | 3,522 (142) | 3,724 (146), stopped |
| A, old lock, block RAM rows | 11,864 (default weights) | 11,188 (23) | stopped, about 80 s an iteration |

Without the weights the overuse keeps falling for hundreds of iterations instead of turning back after 12 to 18, and an iteration takes 8 to 30 s once the overuse is below a few thousand wires. It has not reached zero in any run. In the unlocked run of variant A it fell from 1,397 at iteration 367 to 578 at iteration 1,376, and has wandered between 580 and 1,100 since iteration 1,000, so it may still not converge. The alternate weights did a little better than the default weights with timing off (578 against 641 best at comparable times).

```
R0-A-N1: iter=985 wires=1369983 overused=766
R0-A-N1: iter=1376 overused=578
R0-A-N1: iter=1523 wires=1375399 overused=803
```

## Shell reset flops and the new lock

Every locked run had been held at 74.43 MHz by the shell's `rst_lane` flop, which the reference placed beside the receive role, reaching the bus master and the transmit link across the die. `reset_ctrl` now makes `role_in_reset` a flop of its own, set from the same pulse as `rst_lane` and cycle for cycle the same as before, and gives the transmit link its own copy of `rst_lane` (9d8b6c4). The `reset_ctrl` testbench checks the copy against `rst_lane` at every edge, and fails with either flop changed.

The synthesis flow then moved to one yosys thread (`runs/netlist_threads.md`), so the lock was made again from a reference placement of variant A on the netlist of b187574 with the shell regions and the block RAM rows of `flow/floorplan.json` (8,678 shell cells, `clk_lane` 76.25 MHz at the reference). Placements with the new lock:

| Run (netlist of b187574) | `clk_lane` after placement | `clk_rx` | Best overused (iteration) | Last (iteration) |
|---|---|---|---|---|
| A, locked, block RAM rows | 82.19 MHz | 86.35 MHz | 4,569 (203) | 5,084 (216), still running, lost |
| B, locked, block RAM rows | 65.65 MHz | 90.31 MHz | 2,404 (414) | 2,983 (474), still running, lost |
| A, locked, no block RAM rows | 71.57 MHz | 83.54 MHz | 13,212 (41) | stopped |
| A, unlocked, shell regions only | 82.84 MHz | 92.65 MHz | 6,261 (126) | stopped |

The shell path is gone from the top of both locked placements. Variant A now places above 78.125 MHz with the lock, and its worst placed path is the builders' position logic (13.48 ns by `scripts/placed_paths.py`, which reads about 10% pessimistic). Variant B is still led by the builders' schedule into the positions (17.00 ns placed). With the block RAM rows variant A now routes better than without them (4,569 against 13,212), the reverse of what the old netlist showed, and the two unlocked runs with the old netlist and the new placement of A with the lock are still far apart (578 against 4,569), so the shell lock or the shell regions still cost variant A wire.

Utilization after packing, both runs with the new lock:

| | A | B | Device |
|---|---|---|---|
| LUT sites (`TRELLIS_COMB`) | 57,910 | 56,026 | 83,640 |
| Flops | 56,460 | 57,612 | 83,640 |
| LUT RAM write ports | 924 | 242 | 10,455 |
| Block RAM | 61 | 95 | 208 |
| I/O | 61 | 61 | 365 |

## Where the demand sits

`scripts/congestion.py` on the net dump of the unlocked placement of variant A puts 28% of the demand in the hottest 2% of tiles on the pacer streams, 12% on the statistics store and 7% on the builders' settings. The locked placement of the old lock put 35% on the pacer streams and 13% on the builders' signature banks. The constant nets are large as well: `$PACKER_GND_NET` has 2,075 loads over the whole die (713 LUT `A` inputs, 472 `C`, 320 `D`, 255 flop `M`) and `$PACKER_VCC_NET` 634 (152 of them LUT RAM write enables), because nextpnr routes every constant the packer could not fold from one LUT.

## Not run or not met

- No run has routed, so there is still no routed Fmax, hold result, crossing check, routed shell comparison or bitstream of the full lane.
- The analytic placer with a lower density target (`--placer-heap-beta 0.75`, variant A, unlocked) was started and had not finished its global placement after two hours when the machine was replaced.
- `make full` was not run on the new flow. Its seed 1 placements are the locked runs above, and seeds 2 to 4 were not placed.
