# dibbler-flexe

The 66b generator lane of our FlexE network tester. It builds a calendar-slotted stream of 66b blocks for the card's line-interface device, two blocks per 78.125 MHz cycle over 19 LVDS data pairs and a forwarded clock geared 7:1, and checks the stream that comes back through the device under test on 20 more pairs. Each of 160 streams has an exact rational packet rate, a header template, a sequence number and a transmit timestamp. The receive side checks every client for order, loss, FCS and latency. The host reaches the registers and statistics through a 60 MHz USB FIFO.

One SystemVerilog source builds two variants for the LFE5U-85F, grade 8, CABGA554, chosen by the parameter `VARIANT`:

| Variant | Clients | Streams per client | Template bytes per stream |
|---|---|---|---|
| A (`VARIANT=0`) | 20 | 8 | 128 |
| B (`VARIANT=1`) | 80 | 2 | 64 |

Both share one shell (link gearing and deskew, clocking, host bridge, register bus, time base) with the same pins, clocks and placement. Only the role behind it changes.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | line format, overhead, calendar switch, packet format, sequence check, link framing, training, time base, resets, resources |
| `doc/interface.rst` | ports with pins and I/O standards, host protocol, register map, statistics rows, outcomes of meeting requests |
| `doc/pacing.rst` | rate accumulators, chooser, rate target and the IMIX arithmetic |
| `doc/transmit.rst`, `doc/receive.rst`, `doc/statistics.rst` | the role's units |
| `doc/link.rst`, `doc/host.rst`, `doc/clocks.rst`, `doc/pins.rst` | the shell, the clock and reset plan, the pin and bank plan |
| `doc/crossings.rst`, `doc/hold.rst` | every clock crossing with its bound, and the independent hold check |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `doc/models.rst` | the two Murphi models |
| `doc/verification.rst` | the top-level testbench, its cases and what has been run |
| `runs/` | records of the runs that decided something, with report excerpts |

## Build and test

The tools are yosys (with `read_slang`), nextpnr-ecp5, ecppack with the Trellis database, Verilator, Icarus Verilog, g++ and Python 3. Make `build/` a link to a scratch folder first, or let the Makefile create it. yosys runs on one thread in the synthesis flow and in CI, because its threaded `opt_clean` is unreliable (known issue 6).

```
make test          # CI: constraints, lint, unit benches, top-level cases of both variants, synthesis, pack, planted faults
make full          # full-size place and route of both variants on seeds 1 to 4 (outside CI); TIMING_ALLOW_FAIL=1 marks a trial run, PNR_TIMEOUT stops a run after that many seconds
make model         # the Murphi models with rumur (outside CI)
make -C tests/top coverage   # line coverage of the top-level cases
```

`.ci/run` installs what CI needs and runs `make test`, which ends with a line `N passed, N failed`. Every stage folder under `build/` is named by a digest of its inputs, so a stage reruns only when what it reads changes.

## Status

Figures below name the commit or run record they come from. The current state of every check is in `doc/verification.rst` (testbench) and the records under `runs/`.

| Requirement | State | Evidence |
|---|---|---|
| One source, two variants, full width | built; both variants lint clean, simulate and synthesize | `make lint`, `make synth` |
| Specification, interface, review table | written | `doc/specification.rst`, `doc/interface.rst`, `doc/design_review.rst` |
| Protocol models | both pass, three planted model faults caught | `runs/models.md` |
| Unit benches | every unit bench passes (clean-clone CI at 2502156) | `runs/ci.md` |
| Top-level bench against the reference model, both variants | 33 of 33 runs pass at dc008a7; the CI set of 10 passes at 2502156 | `doc/verification.rst`, `runs/ci.md` |
| Line coverage of the RTL by the testbench | 96.7% (93.1% with elaboration-only functions) at dc008a7 | `doc/verification.rst` |
| Four-state run | 3 passed in each variant | `doc/verification.rst` |
| Smoke case on the synthesized netlist | passes in variant A at 2930f28 (641 checks, 1,298 s) and in variant B (827 checks, 1,718 s), with yosys on one thread; it failed in variant A at c5c6c7e because threaded `opt_clean` dropped the statistics store | `doc/verification.rst`, `runs/netlist_threads.md` |
| Planted faults | every active row caught at 2502156 (M01, M02, M05 to M08), M03 and M04 shown equivalent | `runs/mutants.md`, `runs/ci.md` |
| Pin and bank plan, gearing bring-up | every port has a pin and I/O standard; one PLL and one SCLK per side | `doc/pins.rst`, `runs/gearing_bringup.md` |
| Units out of context, a third above their clock | pacers 144.4, 159.0 and 144.9 MHz (A, B, 176 streams, 4e2c1f7), calendar 158.4 and 150.2 MHz, builders 127.7 and 118.1 MHz (7f7376f), checkers 154.5 and 136.7 MHz (a17ef19), statistics 127.3 and 126.5 MHz (a227fbc), host units above 160 MHz | `runs/pacer_ooc.md`, `runs/tx_ooc.md`, `runs/rx_ooc.md`, `runs/host_ooc.md` |
| Every bit between shell and role leaves a flop | checked in CI, 32 passed at 2502156 | `scripts/boundary_check.py` |
| Size against the estimates | LUT4 equivalents 52,720 (A) and 52,456 (B) at 2502156, 5.4% and 4.9% over 50,000; 57,894 and 56,010 LUT sites after packing; 61 and 95 block RAMs | `doc/specification.rst`, `runs/block_ram_rows.md` |
| Full-size place and route, timing, hold | not met; both variants place with and without the lock since 125b1fd, but router2 does not converge (best 4,332 overused wires in A, 2,934 in B), so there is no routed timing or hold, see known issues | `runs/legalisation.md`, `runs/block_ram_rows.md` |
| Fixed shell, lock and comparison | the lock of 5676889 (shell regions, variant A reference) places both variants, with every locked flop's data input set from the lock; the routed comparison cannot run without a route; no digests are committed | `runs/legalisation.md`, `runs/block_ram_rows.md` |
| CI from a clean checkout | a clean clone of 2502156 passed 300 of 300 in 18 min 38 s on the shared machine; the last landing's CI (c01ed04) passed in 1,734 s | `runs/ci.md` |

## Known issues

Each item has its reason and the record that shows it.

1. **Full-size routing does not converge.** Every full-size run since 125b1fd places and reaches router2, which brings the overused wires down for 12 to 18 iterations and then loses ground on every iteration. The best so far are 4,332 in variant A (unlocked, 2502156) and 2,934 in variant B (locked, block RAM rows, router2's alternate weights, 5676889). The heatmaps put the overuse on general routing around the block RAM rows, where the placer had filled a row with the banks of the multi-port memories. Spreading the banks over the four rows (5676889) and the alternate router weights, now in `flow/pnr.sh`, helped variant B but did not make it route, and did not help variant A. So there is no routed Fmax, no hold result, no crossing check of the full lane, no routed shell comparison and no bitstream of it (`runs/block_ram_rows.md`).
2. **`clk_lane` after placement.** The unlocked placement of variant A at 2502156 estimates 81.09 MHz, above 78.125 MHz, after the timing work of every unit. Variant B unlocked estimates 65.50 MHz, led by the builders' schedule into the positions and the statistics store. Every locked run is held at 74.43 MHz by one shell path: the shell's `rst_lane` flop drives the bus master's result status logic and the host reset synchronizer across the die, and fixing it needs a reset copy at the bus master and a new lock. `clk_rx` meets its clock in every run (88.7 to 107.5 MHz). These are nextpnr's estimates before routing.
3. **The lock costs variant A routing.** Variant A routes worse with either lock (best 10,719 with the old one, 11,864 with the new one) than without it (4,332), while variant B routes about as well with the new lock as without it once the block RAM rows are in (5,490 against 5,261). The packer's pairing of LUTs with flops depends on the whole netlist, so the lock now sets each locked flop's data input (`DI` or `M`) from the lock; before that fix (2502156) no locked run could be routed (`runs/legalisation.md`). The strict legalisation stalls of 839afaa were caused by synchronous resets from logic holding a tile's LSR for one to four flops, and are gone since 125b1fd.
4. **LUT sites above the estimate.** At 2502156 the variants count 52,720 and 52,456 LUT4 equivalents, 5.4% and 4.9% over 50,000, and use 57,894 and 56,010 LUT sites after packing. The timing work added copied control flops, registered boundaries and staged lookups. Nothing was trimmed to meet the estimate.
5. **CI time.** A clean clone of 2502156 passed in 18 min 38 s on the shared machine, within the twenty-minute aim, but the time depends on the load: the last landing's CI (c01ed04) took 1,734 s (`runs/ci.md`).
6. **yosys's threaded `opt_clean` is unreliable.** In yosys 0.69, `opt_clean` runs on a thread pool and on the same input it sometimes removes the write ports of live memories, crashes or hangs. It removed the statistics store from the netlist of variant A at c5c6c7e, so every counter read 0 in the smoke case, and in repeated runs of the role's first pass it lost ten checker banks once and crashed once in nine runs (`tests/cases/opt_clean_threads/repeat.sh` shows it on twelve small memories). The synthesis flow, the top-level netlist and four-state builds and every CI step now run yosys on one thread (`YOSYS_MAX_THREADS=1`), which lengthened the coarse stage of the role's first pass from 80 to 84 s to 100 to 146 s in our runs, and synthesis stops when a memory is removed as never written. The smoke case passes on both netlists at 2930f28. Netlists made before 2930f28, including those of the place-and-route runs, were synthesized on the pool, and the out-of-context scripts still use it when run by hand (`runs/netlist_threads.md`).
7. **Not yet run or not caught.** The full-length rate case (`tests/cases/full/rate.case`, frames of 10,240 data cycles) needs a model of its own. Injector kinds 3 to 6 are not checked at the top level, because the transmit checker has no allowance for them yet. An access in the first cycle after a `RESET_CONTROL` lane reset cannot be placed by the bridge and is covered by the unit benches only. The transmit unit's own planted faults are not run in CI. The statistics events loop still has eight LUT levels. The receive unit's planted fault `locked_kept_in_rx_reset` is caught again since a17ef19.
8. **Edge clocks are not timed.** nextpnr puts no path on the 273.4 MHz edge clocks, so the transmit pair-to-pair skew budget rests on the data sheet, and its figures are marked as assumed (`doc/clocks.rst`).
9. **The 176-stream release** has only been built as the pacer array alone (144.9 MHz out of context at 4e2c1f7, `runs/pacer_ooc.md`).
