# Full-size routing: placer, router and the congested nets

These runs chose the placer and router of `flow/pnr.sh` and found what keeps the full lane from routing and from meeting `clk_lane`. All are nextpnr-ecp5 0.11.1 on the LFE5U-85F, CABGA554, grade 8, seed 1, `--threads 2` and `--timing-allow-fail`, because they were diagnostic runs that had to write their results whatever the timing. The netlists come from `make synth` at 7b7d42a and at d9ca29b (which registers the decoded receive time count and the role write flag in the shell). The machine ran at a load of 5 to 30 on 15 cores.

## Static placer

The static placer had been dropped when a stand-in statistics unit kept its LUT RAM overlap from falling. On the real lane it converges. Overlap reached 10% after about 580 iterations in ten minutes, the LUT RAM overlap fell to 0%, and the annealing refinement took another 11 to 14 minutes. The whole placement takes about 22 minutes, against 75 minutes for the analytic placer. The analytic placer's final wirelength was not recorded, so the two are compared by time and timing only. The 714,750 quoted for it in the message of f4bbd19 was its legal wirelength after four spreading iterations, not a final figure.

| Figure, variant A | Analytic placer (b610dfb) | Static placer (7b7d42a) | Static placer (d9ca29b) |
|---|---|---|---|
| Placement time | 3,035 s + 620 s | about 600 s + 671 s | about 600 s + 836 s |
| Wirelength at the end of placement | not recorded | 421,546 | 410,144 |
| `clk_lane` after placement | 57.28 MHz | 51.20 MHz | 49.92 MHz |
| `clk_rx` after placement | 85.84 MHz | 72.96 MHz | 86.68 MHz |
| `usb_clk` after placement | 74.46 MHz | 110.14 MHz | 117.50 MHz |

Variant B placed the same way at 7b7d42a (`clk_lane` 62.59 MHz, `clk_rx` 73.44 MHz, `usb_clk` 114.32 MHz) and at d9ca29b (38.85, 89.80 and 100.99 MHz). The spread of `clk_lane` between runs of one design is large because the worst paths cross the die, so where a unit lands decides them. `flow/pnr.sh` now uses the static placer.

## Router

| Run (d9ca29b) | Result |
|---|---|
| A, router1 | 121,390 of 281,793 arcs left after 1,130 s, and 123,200 left after 2,391 s. Stopped. |
| A, router2 | Overused wires 48,298 (iteration 2), 6,134 (7), 1,629 (12), 513 (27), 497 (32), then rising to 1,489 (62). Stopped. |
| B, router2 | Overused wires 96,817 (1), 31,824 (4), 20,578 (8), 20,971 (11). Stopped. |

```
A router2: Info:     iter=32 wires=1290950 overused=497 overuse=498 archfail=NA
A router2: Info:     iter=62 wires=1304930 overused=1489 overuse=1504 archfail=NA
```

router2 came within 500 wires of a legal route in variant A before it lost ground, while router1 stopped making progress at about 122,000 arcs. `flow/pnr.sh` now names router2 (`ROUTER` overrides it). Neither variant routed, so there is still no routed timing.

## Congested nets

router2 writes its congestion by net and by tile with `--router2-heatmap`. In variant B after three iterations the worst nets were:

| Net | Loads | Spread (tiles) | Congestion count |
|---|---|---|---|
| The shell's `rst_lane` flop | 10,676 | 2 to 118 by 2 to 93 | 349 |
| `$PACKER_GND_NET` (constant inputs of carries and flops) | 2,338 | whole die | 258 |
| Receive checkers, live-value select of the state memory | 548 | 72 to 122 by 56 to 87 | 264 |
| Transmit calendar, `entry_legal` and the lookup address | 447 to 638 | 2 to 29 by 45 to 93 | 163 to 212 |
| Pacers, `load_m` and `shadow_n` bits | 160 each | 11 to 116 by 2 to 92 | 66 to 125 |

In variant A at iteration 25, when router2 was closest, what was left sat in one area of the transmit builders (columns 16 to 48, rows 10 to 40). The worst nets were the live-value selects of the builders' signature and sequence memories, `take_client` and a sequence memory write enable.

The fixes that followed are the reset tree of the role (each unit has its own reset flop and copies inside), one live-value and forwarding select per 16 bits in the two-port memory (f70a4ff), and registered, copied schedule and take inputs in the builders and pacers.

## Paths after placement

nextpnr prints its critical paths only after routing. `flow/net_dump.py` now writes every net with nextpnr's delay estimate before routing, and `scripts/placed_paths.py` ranks the paths of one clock with fixed cell delays. On the 7b7d42a placement of variant A it gives 21.88 ns for `clk_lane` where nextpnr gives 19.53 ns (51.20 MHz), and 14.59 ns for `clk_rx` where nextpnr gives 13.71 ns, so it is pessimistic by about 10% and only good for ranking.

| Group (variant A, 7b7d42a) | Worst | Endpoints among the worst 3,000 |
|---|---|---|
| Statistics store: row clear through ten LUT levels to the LSR of 615 row flops | 21.88 ns | 635 |
| Shell `rst_lane` into the receive calendar window's read path | 15.91 ns | 52 |
| Role register window address into the statistics decode | 15.79 ns | 29 |
| Builder take into the pacers' chooser | 15.04 ns | 92 |
| Shell bus master address into the link and reset registers | 14.92 ns | about 300 |
| Transmit calendar schedule into the builders | 14.90 ns | 9 |
| Pacers `apply` into all 160 streams | about 12 ns | 886 |
| Shell `rst_lane` into the pacer streams | about 12 ns | 434 |

On `clk_rx` the worst groups were the receive calendar's client number into the checkers' state memories (978 endpoints) and the checkers' own state loop.

## Shell lock

With every shell output to the role driven by a flop (d9ca29b), the lock no longer stops the placer. A placement of variant A at d9ca29b without the lock gave a lock of 8,397 shell cells, and variant B placed with it:

```
shell lock: 8268 cells bound, 129 already in place
```

The placed variant B then matched variant A in every shell cell's bel, in its pins and in its clock cells, but 18 flops of the transmit link CRC took their data on `DI` in A and on `M` in B (`SD` 1 against 0), with the same LUT on the same bel driving them. Which LUT a flop is packed with is the packer's choice, so `scripts/shell_cells.py` now compares a flop's data net whichever of the two pins carries it. After that change the comparison of the two placements passes, and it still fails on a copy of variant B with one shell LUT's `INITVAL` cleared and on a copy with one shell flop moved to the next slice:

```
1 passed, 0 failed
FAIL shell netlist differs: 0 only in the first, 0 only in the second, 1 changed (first: shell.resets.usb_toggle_sync.out_LUT4_C_1_Z_LUT4_Z_D_CCU2C_S0$CCU2_COMB1)
FAIL shell placement differs: 0 only in the first, 0 only in the second, 1 changed (first: shell.bus_master.write_data_TRELLIS_FF_Q_9)
```

## Timing fixes from the placed paths

Each unit was then pipelined where the placed paths of the 7b7d42a and d9ca29b placements showed a long wire into a deep cone, a register feeding hundreds of far loads, or the shell reset inside logic. The units' own records hold the figures out of context (`runs/pacer_ooc.md`, `runs/tx_ooc.md`, `runs/rx_ooc.md`, `runs/host_ooc.md`, and `make -C tests/unit/stats ooc` for the statistics unit).

| Unit | Change | Out of context before, after (MHz, A / B) |
|---|---|---|
| Role reset | one reset flop per unit and clock, and one more inside each unit, so every role flop leaves reset two cycles after the shell's reset | none |
| Register bus | a decode cycle in the bus master, registered link port, one registered request copy per role window, registered answers | `reg_master` 168.1, 183.8 |
| Statistics | pending clear applied from ten registered copies, request registered before decode, rows decoded before the skid buffers | 82.6 / 85.7, 116.0 / 114.0 |
| Pacers | takes registered at the array input per group of eight streams, commit, clear and run pulses, rate words and reset copied per group | 118.3 / 120.7, 142.8 / 135.5 |
| Transmit calendar and builders | schedule registered at the builders with copies per position, calendar lookups over three stages, injector sideband registered | calendar 142.2 / 109.9, 183.8 / 135.5 |
| Receive calendar and checkers | inputs registered with one client number copy per bank, forwarding compare a cycle early | checkers 120.9 / 117.9, 126.8 / 134.5 |
| Host bridge | response FIFO's write side staged and its ready flag a flop | 218.3, 245.2 |

Every copy is a flop of its own in the synthesized netlists. yosys merges equal flops unless the `keep` attribute is on the `always_ff` block, not on the signal, and several copies had been merged before that was found. A take now lands one cycle after the builder raises it, register accesses take up to five cycles longer, and the documents say so.

A placement of variant A from a preview merge of the unit branches (3eef724, not on main, without the last statistics and host bridge commits) gave these figures after placement:

| Figure, variant A | d9ca29b | Preview 3eef724 |
|---|---|---|
| `clk_lane` | 49.92 MHz | 56.67 MHz |
| `clk_rx` | 86.68 MHz | 87.55 MHz |
| `usb_clk` | 117.50 MHz | 98.46 MHz |
| Placed `clk_lane` endpoints above 12 ns | 1,422 | 401 |
| Worst placed `clk_lane` path | 21.95 ns | 19.63 ns |
| `TRELLIS_FF` | 51,135 (b610dfb) | 53,868 |

```
clk_lane: 85015 endpoints, worst 19.63 ns (50.9 MHz)
endpoints per ns: 19: 6, 18: 3, 16: 1, 15: 1, 14: 5, 13: 49, 12: 336, 11: 348, 10: 716, 9: 1736
```

The few paths left above 14 ns are two lookups of about eight LUT levels whose inputs are spread over the die: the statistics store's pending-clear and flush lookup of a 160-bit mark register by row, and the live-value table lookup of the builders' sequence memory (a 160-to-1 multiplexer of flops). Neither can take an extra cycle without moving its address a cycle earlier, which was not done.

## Not run

- No run routed, so there is no routed Fmax, hold result, crossing check or bitstream from these runs, and the shell comparison was run on placements, not on routed variants.
- The rough delays of `scripts/placed_paths.py` were compared with nextpnr's figure on one placement only.
