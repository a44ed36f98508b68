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
| Unit benches | every unit bench passes (clean-clone CI at 5713826) | `runs/ci.md` |
| Top-level bench against the reference model, both variants | 33 of 33 runs pass at dc008a7; the CI set of 10 passes at ac997d9 | `doc/verification.rst`, `runs/ci.md` |
| Line coverage of the RTL by the testbench | 96.7% (93.1% with elaboration-only functions) at dc008a7 | `doc/verification.rst` |
| Four-state run | 3 passed in each variant | `doc/verification.rst` |
| Smoke case on the synthesized netlist | passes in variant A at 2930f28 (641 checks, 1,298 s) and in variant B (827 checks, 1,718 s), with yosys on one thread; it failed in variant A at c5c6c7e because threaded `opt_clean` dropped the statistics store | `doc/verification.rst`, `runs/netlist_threads.md` |
| Planted faults | every active row caught at 2502156 (M01, M02, M05 to M08), M03 and M04 shown equivalent | `runs/mutants.md`, `runs/ci.md` |
| Pin and bank plan, gearing bring-up | every port has a pin and I/O standard; one PLL and one SCLK per side | `doc/pins.rst`, `runs/gearing_bringup.md` |
| Units out of context, a third above their clock | pacers 144.4, 159.0 and 144.9 MHz (A, B, 176 streams, 4e2c1f7), calendar 158.4 and 150.2 MHz, builders 124.95 and 124.60 MHz (A, B, 7fa1a86), checkers 154.5 and 136.7 MHz (a17ef19), statistics 121.7 and 127.7 MHz (6b9d438), host units above 160 MHz | `runs/pacer_ooc.md`, `runs/tx_ooc.md`, `runs/rx_ooc.md`, `runs/host_ooc.md`, `runs/stats_store_address.md` |
| Every bit between shell and role leaves a flop | checked in CI, 32 passed at ac997d9 | `scripts/boundary_check.py` |
| Size against the estimates | LUT4 equivalents 52,679 (A) and 52,158 (B) at edef574, 5.4% and 4.3% over 50,000 (52,736 and 52,199 at 5be3fc7, whose LUT sites after packing were 57,918 and 55,761); 61 and 95 block RAMs | `doc/specification.rst`, `runs/lock_from_seeds.md` |
| Full-size place and route, timing, hold | not met; two trial runs have routed, both without the lock and with `--timing-allow-fail`: variant B seed 3 of 5be3fc7 (`clk_lane` 67.29 MHz, `clk_rx` 78.88, `usb_clk` 84.55) and variant A seed 1 of ac997d9 (68.06, 78.59, 92.43 MHz); in both, hold is met in every domain (worst +0.268 and +0.258 ns), the crossing check passes and ecppack packs the bitstream, and `clk_lane` misses by 13 to 14% because routing without timing weights detours around congestion; with the lock of a98754f both variants place above 78.125 MHz (A 84.82, B 79.97 and 79.57 MHz) but the locked pair had not routed (best 2,270 and 823 overused wires) | `runs/lock_from_seeds.md` |
| Fixed shell, lock and comparison | the lock of a98754f is the shell of variant A placed on seed 3 without lock or shell regions (netlist of 5be3fc7); that placement is A's own run and variant B is placed with the lock and the block RAM rows, every locked flop's data input set from the lock; `make full` reports a committed lock that is not the netlist's; the routed comparison cannot run without a route; no digests are committed | `runs/lock_from_seeds.md`, `runs/legalisation.md` |
| CI from a clean checkout | clean clones of a98754f and 5713826 passed 306 of 306 in 17 min 8 s and 19 min 2 s beside seven to nine place-and-route runs | `runs/ci.md` |

## Known issues

Each item has its reason and the record that shows it.

1. **Full-size routing converges rarely and misses `clk_lane`.** Two trial runs have routed, both unlocked: variant B seed 3 of 5be3fc7 after 1,778 iterations (83 minutes of router2) and variant A seed 1 of ac997d9 after 6,290 (3 h 10 min). They reach `clk_lane` 67.29 (B) and 68.06 MHz (A) against 78.51 and 84.05 MHz after placement; the worst path of B is a single wire routed around congestion in 14.47 ns where the placer estimated 6.51 ns. Both meet `clk_rx`, `usb_clk`, hold and the crossing check (`runs/lock_from_seeds.md`). Every full-size run places and reaches router2. With its timing weights it came down for 12 to 18 iterations and then lost ground (best 4,332 overused wires in A, 2,934 in B); router2 scales an arc's congestion cost down by up to twenty times as its criticality nears 1, and the lane has thousands of near-critical arcs. Without them (the default since ac997d9) and with a search box of 8 tiles (since fd105ff), runs keep coming down for hundreds or thousands of iterations but end in a tail that swings between a few dozen and a few hundred overused wires: on the netlists of ac997d9, A unlocked on seed 1 reached 4 in an earlier session and routed in this one, B unlocked with the block RAM rows 240 at best; on the netlists of 5be3fc7, B unlocked on seed 3 routed at iteration 1,778, while A seed 3 and B locked to it stood at best at 2,270 and 823 overused wires after 313 and 1,016 iterations (`runs/lock_from_seeds.md`). A smaller or fixed present-congestion weight falls faster for 20 to 30 iterations and then climbs, and a lighter or heavier history weight does worse, so router2's defaults stay. No locked pair has routed, so there is no routed shell comparison and no release run. The LUT and flip-flop use (69% and 67% of the device's) is the likely limit; nothing was cut to lower it.
2. **`clk_lane` after placement depends on the seed.** On one netlist the unlocked seeds placed between 68.96 and 84.05 MHz in A and between 68.40 and 78.51 MHz in B; where they miss, shell paths spread across the die, the builders' client state and the pacers' status and rate load lead. With the lock of a98754f, A places at 84.82 MHz and B at 79.97, 79.57 and 67.75 MHz on seeds 1 to 3 (5be3fc7). The builders' schedule copy that led B at 17.00 ns with the old lock no longer appears among the 30 worst placed groups since the choice select was split (5be3fc7). `clk_rx` meets its clock in every run but B seed 3 unlocked (76.99 MHz). These are nextpnr's estimates before routing.
3. **Lock and floorplan.** Locking a variant's own shell and placing it again moves its role (84.05 against 71.08 MHz in A, `runs/router_bbox.md`), and the shell regions of the old floorplan cost A routing, so since a98754f the reference placement of A without lock or shell regions is A's own run, and only the other runs take the lock; variant B keeps the block RAM rows, without which it routed worse. Tighter shell regions, with or without keeping the role out of them, stalled the static placer's strict legalisation (`runs/lock_from_seeds.md`). The packer's pairing of LUTs with flops depends on the whole netlist, so the lock sets each locked flop's data input (`DI` or `M`) from the lock (2502156). `make full` was not run on this flow.
4. **LUT sites above the estimate.** At edef574 the variants count 52,679 and 52,158 LUT4 equivalents, 5.4% and 4.3% over 50,000 (at 5be3fc7 52,736 and 52,199, with 57,918 and 55,761 LUT sites after packing, `runs/lock_from_seeds.md`). The timing work added copied control flops, registered boundaries, staged lookups and the shell's reset copies. Nothing was trimmed to meet the estimate.
5. **CI time.** A clean clone of ac997d9 passed in 8 min 42 s beside the synthesis runs, and clones of 2502156, a98754f and 5713826 in 18 min 38 s, 17 min 8 s and 19 min 2 s beside seven to nine place-and-route runs; the time depends on the machine's load (`runs/ci.md`).
6. **yosys's threaded `opt_clean` is unreliable.** In yosys 0.69, `opt_clean` runs on a thread pool and on the same input it sometimes removes the write ports of live memories, crashes or hangs. It removed the statistics store from the netlist of variant A at c5c6c7e, so every counter read 0 in the smoke case, and in repeated runs of the role's first pass it lost ten checker banks once and crashed once in nine runs (`tests/cases/opt_clean_threads/repeat.sh` shows it on twelve small memories). The synthesis flow, the top-level netlist and four-state builds and every CI step now run yosys on one thread (`YOSYS_MAX_THREADS=1`), which lengthened the coarse stage of the role's first pass from 80 to 84 s to 100 to 146 s in our runs, and synthesis stops when a memory is removed as never written. The smoke case passes on both netlists at 2930f28. Netlists made before 2930f28, including those of the place-and-route runs, were synthesized on the pool, and the out-of-context scripts still use it when run by hand (`runs/netlist_threads.md`).
7. **Not yet run or not caught.** The full-length rate case (`tests/cases/full/rate.case`, frames of 10,240 data cycles) needs a model of its own. Injector kinds 3 to 6 are not checked at the top level, because the transmit checker has no allowance for them yet. An access in the first cycle after a `RESET_CONTROL` lane reset cannot be placed by the bridge and is covered by the unit benches only. The transmit unit's own planted faults are not run in CI. The statistics events loop still has eight LUT levels. The receive unit's planted fault `locked_kept_in_rx_reset` is caught again since a17ef19.
8. **Edge clocks are not timed.** nextpnr puts no path on the 273.4 MHz edge clocks, so the transmit pair-to-pair skew budget rests on the data sheet, and its figures are marked as assumed (`doc/clocks.rst`).
9. **The 176-stream release** has only been built as the pacer array alone (144.9 MHz out of context at 4e2c1f7, `runs/pacer_ooc.md`).
