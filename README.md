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

The tools are yosys (with `read_slang`), nextpnr-ecp5, ecppack with the Trellis database, Verilator, Icarus Verilog, g++ and Python 3. Make `build/` a link to a scratch folder first, or let the Makefile create it.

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
| Unit benches | every unit bench passes (local CI run at 839afaa) | `runs/ci.md` |
| Top-level bench against the reference model, both variants | 33 of 33 runs pass at dc008a7; the CI set of 10 passes at 839afaa | `doc/verification.rst`, `runs/ci.md` |
| Line coverage of the RTL by the testbench | 96.7% (93.1% with elaboration-only functions) at dc008a7 | `doc/verification.rst` |
| Four-state run | 3 passed in each variant | `doc/verification.rst` |
| Smoke case on the synthesized netlist | variant A passes at 839afaa (641 checks, 1,380 s); variant B passed before the timing work (830 checks) and was not rerun | `doc/verification.rst` |
| Planted faults | every active row caught at 839afaa (M01, M02, M05 to M08), M03 and M04 shown equivalent | `runs/mutants.md`, `runs/ci.md` |
| Pin and bank plan, gearing bring-up | every port has a pin and I/O standard; one PLL and one SCLK per side | `doc/pins.rst`, `runs/gearing_bringup.md` |
| Units out of context, a third above their clock | pacers 142.8, 135.5 and 124.9 MHz (A, B, 176 streams), calendar 183.8 and 135.5 MHz, builders 121.5 and 118.9 MHz, checkers 126.8 and 134.5 MHz, statistics 116.0 and 114.0 MHz, host units above 160 MHz | `runs/pacer_ooc.md`, `runs/tx_ooc.md`, `runs/rx_ooc.md`, `runs/host_ooc.md`, `runs/full_routing.md` |
| Every bit between shell and role leaves a flop | checked in CI, 32 passed at 839afaa | `scripts/boundary_check.py` |
| Size against the estimates | LUT4 equivalents 51,714 (A) and 51,568 (B) at 839afaa; 56,856 and 55,122 LUT sites after packing | `doc/specification.rst`, `runs/make_full.md` |
| Full-size place and route, timing, hold | not met; `make full` runs end to end but no run routes, see known issues | `runs/make_full.md`, `runs/full_routing.md` |
| Fixed shell, lock and comparison | the lock applies and a locked variant B matches variant A's shell placement at d9ca29b; the lock of 839afaa is committed, but placement at 839afaa stalls with or without it; no digests are committed | `runs/full_routing.md`, `runs/make_full.md` |
| CI from a clean checkout | the last landing's CI passed in 1,413 s; a clean clone of f85586b passed 293 of 293 in 25 min 40 s on six cores of a loaded machine, above the twenty-minute aim | `runs/ci.md` |

## Known issues

Each item has its reason and the record that shows it.

1. **Full-size routing does not converge.** With the static placer, router2 brings the overused wires of variant A down to 497 (d9ca29b) and to 200 (a preview merge of the timing work, 3eef724) and then loses ground on every iteration, while router1 stalls at about 122,000 unrouted arcs. Routing without timing weights did worse (4,691 at best). So there is no routed Fmax, no hold result, no crossing check of the full lane and no bitstream of it (`runs/full_routing.md`, `runs/make_full.md`). The routing heatmaps named the shell's reset net (10,676 loads), the live-value selects of the two-port memories, the calendar lookups and the pacers' rate words as the most congested nets; all of these were split or copied at 839afaa, and no run after that reached routing without the problem of item 3.
2. **`clk_lane` misses 78.125 MHz after placement.** nextpnr estimates 49.9 MHz (variant A at d9ca29b), 56.7 MHz (preview 3eef724), and 49.8 MHz (locked) and 63.2 MHz (unlocked) for variant A at 839afaa placed without timing weights. The timing work cut the placed endpoints above 12 ns from 1,422 to 401 in variant A. What is left is led by two lookups of about eight LUT levels (the statistics store's pending-clear marks and the live-value table of the builders' sequence memory), and by the placer mixing the transmit and receive roles over the whole die (`runs/placement-A.png`). `clk_rx` meets its clock after the timing-driven placements (86.7 and 87.6 MHz) but not after those without timing weights (64.2 and 65.3 MHz).
3. **The static placer's strict legalisation stalls at 839afaa.** Both runs of `make full` (839afaa and 38007ef) stayed in strict legalisation in all eight locked runs until they were stopped, and so did two unlocked runs on seed 2 and an unlocked run of variant B without timing weights. Only the unlocked reference placement of variant A on seed 1 got through. The cause is not known (`runs/make_full.md`). One cause of failing locked placements was found and fixed: the lock had fixed the packer's constant drivers, whose paired role flops then had no legal bel (38007ef). The lock committed in `flow/shell_placement.json` comes from the reference placement at 839afaa. At d9ca29b, where placement finished, a locked variant B matched variant A's shell placement, pins, clocks and netlist, and the comparison still fails on a changed LUT or a moved flop. No shell digests are committed, because no routed shell has been qualified.
4. **LUT sites above the estimate.** After packing, variant A uses 56,856 LUT sites and B 55,122. At synthesis the same designs count 51,714 and 51,568 LUT4 equivalents, 3.4% and 3.1% over 50,000, after the timing work added copied control flops and registered boundaries. Nothing was trimmed to meet the estimate.
5. **CI time.** The last landing's CI passed in 1,413 s, and a clean clone of f85586b passed in 25 min 40 s pinned to six cores of a machine shared with place-and-route runs, against an aim of twenty minutes (`runs/ci.md`). Each variant's top-level step now takes under nine minutes there. Synthesis is the critical path, because each role is synthesized on one thread.
6. **Not yet run.** The full-length rate case (`tests/cases/full/rate.case`, frames of 10,240 data cycles) needs a model of its own. Injector kinds 3 to 6 are not checked at the top level, because the transmit checker has no allowance for them yet. An access in the first cycle after a `RESET_CONTROL` lane reset cannot be placed by the bridge and is covered by the unit benches only. The netlist smoke case of variant B was not rerun after the timing work (variant A passes at 839afaa). The receive unit's planted fault `locked_kept_in_rx_reset` is no longer caught after the receive units took their own reset copies (39 of 40, `runs/rx_ooc.md`; that table is not part of CI).
7. **Edge clocks are not timed.** nextpnr puts no path on the 273.4 MHz edge clocks, so the transmit pair-to-pair skew budget rests on the data sheet, and its figures are marked as assumed (`doc/clocks.rst`).
8. **The 176-stream release** has only been built as the pacer array alone (124.9 MHz out of context, `runs/pacer_ooc.md`).
