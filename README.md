# dibbler-flexe

The 66b generator lane of our FlexE network tester. It builds a calendar-slotted stream of 66b blocks for the card's line-interface device, two blocks per 78.125 MHz cycle over 19 LVDS data pairs and a forwarded clock geared 7:1, and checks the stream that comes back through the device under test on 20 more pairs. Each stream, 176 in variant A and 160 in B, has an exact rational packet rate, a header template, a sequence number and a transmit timestamp. The receive side checks every client for order, loss, FCS and latency. The host reaches the registers and statistics through a 60 MHz USB FIFO.

One SystemVerilog source builds two variants for the LFE5U-85F, grade 8, CABGA554, chosen by the parameter `VARIANT`:

| Variant | Clients | Streams | Streams per client | Template bytes per stream |
|---|---|---|---|---|
| A (`VARIANT=0`) | 20 | 176 | 9 in clients 0 to 15, 8 in 16 to 19 | 128 |
| B (`VARIANT=1`) | 80 | 160 | 2 | 64 |

Streams 0 to 159 are stream s mod 8 of client s / 8 in A (s mod 2 of client s / 2 in B), as in release 1.0, and stream 160 + c is the ninth stream of client c in A (`doc/specification.rst`, "Streams").

Both share one shell (link gearing and deskew, clocking, host bridge, register bus, time base) with the same pins, clocks and placement. Only the role behind it changes.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | line format, overhead, calendar switch, packet format, sequence check, link framing, training, time base, resets, resources |
| `doc/interface.rst` | ports with pins and I/O standards, host protocol, register map, statistics rows, outcomes of meeting requests |
| `doc/pacing.rst` | rate accumulators, chooser, rate target and the IMIX arithmetic |
| `doc/transmit.rst`, `doc/receive.rst`, `doc/statistics.rst` | the role's units |
| `doc/link.rst`, `doc/host.rst`, `doc/clocks.rst`, `doc/pins.rst` | the shell, the clock and reset plan, the pin and bank plan |
| `doc/floorplan.rst` | the floorplan: block RAM rows, the shell lock and how a new one is made, seeds, utilization by region and unit, resources against the estimate |
| `doc/crossings.rst`, `doc/hold.rst` | every clock crossing with its bound, and the independent hold check |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `doc/models.rst` | the two Murphi models |
| `doc/verification.rst` | the top-level testbench, its cases and what has been run |
| `runs/` | records of the runs that decided something, with report excerpts |

## Build and test

The tools are yosys (with `read_slang`), nextpnr-ecp5, ecppack with the Trellis database, Verilator, Icarus Verilog, g++ and Python 3. Make `build/` a link to a scratch folder first, or let the Makefile create it. yosys runs on one thread in the synthesis flow and in CI, because its threaded `opt_clean` is unreliable (known issue 6).

```
make test          # CI: constraints, lint, unit benches, top-level cases of both variants, synthesis, pack, planted faults
make full          # full-size place and route of both variants on seeds 3, 2, 5 and 6 (static placer, router1), every run placed with the committed shell lock and its routed shell compared with runs/shell_digest.json (outside CI; 117 min in the release run of 3b1422b, synthesis included, beside the other release runs); TIMING_ALLOW_FAIL=1 marks a trial run, PNR_TIMEOUT stops a run after that many seconds
make full-rate     # the full-length rate cases of both variants in Verilator, frames of 10,240 data cycles, two million cycles each (outside CI, about 35 min five at a time)
make release       # every sign-off run of a release at once: make full, make full-rate, every top-level case, line coverage, the four-state run, the smoke case on the netlists and make model, each with its log and wall time in build/release (outside CI)
make shell-lock    # places variant B on seed 3 without a lock and writes its shell as a new lock, to be committed when the shell changes (outside CI)
make model         # the Murphi models with rumur (outside CI)
make -C tests/top coverage   # line coverage of the top-level cases
```

`.ci/run` installs what CI needs and runs `make test`, which ends with a line `N passed, N failed`. Every stage folder under `build/` is named by a digest of its inputs, so a stage reruns only when what it reads changes.

## Status

Release 1.0 is commit 3b1422b. Every figure in the table below comes from the runs of that commit, made from a clean clone with an empty build folder (`make release` and `.ci/run`, `runs/release-1.0.md`), unless the row names another commit. One sign-off check failed in the release run: the four-state run did not build, because of its own make rule, and passes on the same RTL at f31615f (known issue 10).

| Requirement | State at 3b1422b | Evidence |
|---|---|---|
| CI from a clean checkout | 507 of 507 in 16 min 11 s beside `make release` | `runs/ci.md` |
| One source, two variants, full width | both variants lint clean, simulate, synthesize and pack | CI |
| Top-level bench against the reference model | every case in both variants, 37 of 37 (27,288 checks); the reference model and bench self-tests 174 of 174; injector kinds 1 to 7 checked on the pins and in the statistics at full load | `doc/verification.rst` |
| Full-length rate runs in Verilator | `rate`, `limit` (clients at exactly their slot, 64 and 9,216 bytes, a commit in mid-run) and `imix` (A) at frames of 10,240 data cycles, 2,000,206 to 2,003,199 cycles each, all 5 pass; worst deviation 0.996 (`rate` A), 0.999 (`rate` B), 0.998 and 0.997 (`limit`), 0.998 packets (`imix`); exact credits in every stream; 2,205 to 2,301 s each | `runs/release-1.0.md`, `runs/full_rate.md` |
| Line coverage of the RTL by the testbench | 97.7% (94.5% with the elaboration-only functions) over 37 runs | `doc/verification.rst` |
| Smoke case on the synthesized netlist | A 641 checks and B 827 checks, 0 failed | `doc/verification.rst` |
| Four-state run | failed to build at 3b1422b (two `DP16KD` models in Icarus); 3 of 3 in each variant at f31615f from a clean clone, same RTL | `runs/release-1.0.md` |
| Protocol models | both pass, three planted model faults caught | `runs/release-1.0.md`, `runs/models.md` |
| Planted faults | 6 of 6 rows caught in CI, M03 and M04 shown equivalent earlier | `runs/mutants.md`, `runs/ci.md` |
| Full-size place and route, timing, hold | `make full`: A and B on seeds 3, 2, 5 and 6, clocks constrained at their fastest, no `--timing-allow-fail`, 8 of 8 met every clock; committed seed 3 `clk_lane` 99.66 (A) and 98.31 MHz (B), `clk_rx` 93.20 and 87.97, `usb_clk` 87.42 and 94.96, `clk_seq` 192.98 and 211.42 against 78.13, 78.14, 60 and 32.79 MHz; over all eight `clk_lane` 87.54 to 100.72 MHz; hold met in every domain (worst +0.258 ns); ecppack packs all eight; edge clocks not timed (known issue 8) | `runs/release-1.0.md` |
| Clock constraints at the worst case | `ref_clk` 100 ppm and `rx_clk` 200 ppm fast, `clk_lane` and `clk_rx` named as nets, `clk_seq` 32.79 MHz; `scripts/pnr_report.py` fails a run constrained slower | `runs/constraints_worst_case.md` |
| Fixed shell, lock and comparison | every placement's shell equals the committed lock (8 of 8), every routed shell equals `runs/shell_digest.json` (7 of 7 compared with B seed 3; the clocks digest was written once before the release for the new constraints, netlist, placement and pin digests unchanged) | `runs/release-1.0.md`, `doc/floorplan.rst` |
| Clock crossings | listed in `flow/crossings.toml`, every one synchronized and within its bound in the routed delays of both variants (53 crossings, `RESULT: PASS`) | `doc/crossings.rst`, `runs/release-1.0.md` |
| Pin and bank plan, clock and reset plan, floorplan | every port has a pin and I/O standard (61 checked in CI); one PLL and one SCLK per side; regions, lock and seeds documented | `doc/pins.rst`, `doc/clocks.rst`, `doc/floorplan.rst` |
| Interface timing budgets | written for the transmit and receive links, the USB FIFO, the reference and forwarded clocks and PPS, with assumed figures marked; the USB FIFO closes by 0.67 ns on assumed figures that the routed delays do not contradict; the receive centring and the PLL reset width do not close on assumed figures (known issues 11 and 12) | `doc/link.rst`, `doc/host.rst`, `doc/clocks.rst`, `runs/io_budgets.md` |
| Interface document | read line by line against the RTL of both variants; seven differences, all in the document, fixed | `doc/interface.rst`, `runs/interface_audit.md` |
| Size against the estimates | see Resources below | `doc/floorplan.rst` |

Design records from before the release, not repeated in its runs:

| Record | State | Evidence |
|---|---|---|
| Units out of context, a third above their clock | pacers 144.4, 159.0 and 144.9 MHz (A, B, 176 streams, 4e2c1f7), calendar 158.4 and 150.2 MHz, builders 124.95 and 124.60 MHz (A, B, 7fa1a86), checkers 154.5 and 136.7 MHz (a17ef19), statistics 121.7 and 127.7 MHz (6b9d438), host units above 160 MHz | `runs/pacer_ooc.md`, `runs/tx_ooc.md`, `runs/rx_ooc.md`, `runs/host_ooc.md`, `runs/stats_store_address.md` |
| Gearing bring-up | one PLL and one SCLK per side | `runs/gearing_bringup.md` |

## Resources

Netlists of release 1.0 (the same as those of 188a047 byte for byte). LUT4 equivalents count a LUT4 as one, a CCU2C as two and a DPR16X4 as four. The other rows are from the routed seed 3. The derivation per unit is in `doc/floorplan.rst`, section "Resources against the estimate".

| Resource | Estimate | A | B | B against A |
|---|---|---|---|---|
| LUT4 equivalents | 50,000 | 52,683 (+5.4%) | 52,183 (+4.4%) | -0.9% |
| LUT4 sites after packing | 50,000 | 57,665 (+15.3%) | 55,545 (+11.1%) | -3.7% |
| flip-flops | none | 57,312 | 58,638 | +2.3% |
| DP16KD | 120 | 61 | 95 | +55.7% |

Block RAM per unit:

| Unit | Estimate | A | B | Memories |
|---|---|---|---|---|
| link shell | 4 | 0 | 0 | none |
| host units | 4 | 1 | 1 | bridge word store, 256 x 32 |
| calendar engine | 8 | 0 | 2 | receive calendars: 32 deep in LUT RAM (A), 128 deep in one DP16KD each (B) |
| pacers | 0 | 2 | 2 | rate copy, 256 x 64 |
| builders | 40 | 40 | 40 | A: settings 24, signatures 12, sequences 4. B: settings 16, signatures 12, sequences 4, loop state 4, CRC 4 |
| injectors | 4 | 0 | 0 | none |
| checkers | 36 | 0 | 32 | LUT RAM in A; in B four banks of four 80 x 69 slices, two 512 x 36 each |
| statistics | 24 | 18 | 18 | 512 rows of 615 bits in six slices of 108, three 512 x 36 each |

B uses A's 61 plus the checkers' 32 and the two receive calendar memories. Both stay below 120 because A keeps the checkers' state in LUT RAM, and the calendars, injectors, link shell and host units use 1 (A) and 3 (B) of the 20 estimated for them. B is within 5% of A in LUT4 equivalents, LUT sites and flip-flops, but not in block RAM. Against the estimate, B is within 5% of 50,000 LUT4 equivalents and A is 5.4% over (known issue 4). Nothing was padded or cut.

## Known issues

Each item has its reason and the record that shows it.

1. **Full-size routing needs router1.** router2 routed only unlocked placements and left every locked placement at 297 overused wires or more after up to five hours (`runs/fixed_lock.md`, `runs/make_full_reference_b.md`). router1, the default since 188a047, routed every locked placement it was given, in 27 to 68 min each in the release run. The worst `clk_lane` margin of the release is 12.0% (A seed 5, 87.54 MHz). The builders' state compare, the worst `clk_lane` path of a trial route (11.97 ns, 8 LUT levels), still waits for a second read address in the state memory.
2. **Routed figures are not reproducible, and the placed estimate does not predict them.** router1 on two threads gave different routes of identical inputs: B seed 3 routed at 95.98 MHz (`clk_lane`) in a trial and 98.31 MHz in the release, A seed 3 at 89.69 and 99.66 MHz (`runs/constraints_worst_case.md`, `runs/release-1.0.md`). Every locked placement gives `clk_lane` at or below 79.11 MHz after placement, yet every route met it with 12% or more. A routed figure therefore belongs to its run.
3. **Lock and floorplan.** Every run of both variants is placed with the one committed lock, the shell of variant B placed on seed 3 without a lock (netlist of 5be3fc7). The block RAM rows of `flow/floorplan.json` hold in both variants; with them the static placer did not converge on A seeds 1 and 4, so `make full` runs seeds 3, 2, 5 and 6 (`doc/floorplan.rst`, `runs/lock_from_seeds.md`, `runs/fixed_lock.md`). `make shell-lock` has not been run since the lock was made, so its steps for a changed shell are untested.
4. **LUT4 above the estimate.** Variant A counts 52,683 LUT4 equivalents, 5.4% over 50,000, and B 52,183, 4.4% over; after packing they take 57,665 and 55,545 LUT sites. The timing work added copied control flops, registered boundaries, staged lookups and the shell's reset copies. Nothing was trimmed to meet the estimate.
5. **CI time.** Clean clones passed in 16 min 11 s (3b1422b, 507 checks, beside `make release`) to 23 min 15 s (be21468, beside twelve place-and-route runs); the time depends on the machine's load (`runs/ci.md`).
6. **yosys's threaded `opt_clean` is unreliable.** In yosys 0.69 `opt_clean` on its thread pool sometimes removes the write ports of live memories, crashes or hangs (`runs/netlist_threads.md`, `tests/cases/opt_clean_threads/repeat.sh`). The synthesis flow, the netlist and four-state builds and every CI step run yosys on one thread, and synthesis stops when a memory is removed as never written. The out-of-context scripts still use the pool when run by hand.
7. **Not run or not caught.** An access in the first cycle after a `RESET_CONTROL` lane reset cannot be placed by the bridge and is covered by the unit benches only. The full-length cases were not run on the synthesized netlist, and the instantaneous bound is not checked in clients of mixed lengths, where it cannot hold. The transmit unit's own planted faults are not run in CI. The statistics events loop still has eight LUT levels. The four-state run's planted fault was not run again at the release.
8. **Edge clocks are not timed.** nextpnr puts no path on the 273.4 MHz edge clocks, and the SDF has no delay for the I/O buffers, PLLs, edge-clock bridge or dividers (`scripts/io_timing.py`). The transmit pair-to-pair skew budget (0.67 ns against 0.914 ns) therefore rests on data sheet figures marked as assumed, and the line device's deskew window, which the specification does not give, is taken as 0.5 UI (`doc/link.rst`).
9. **The 176-stream release** has only been built as the pacer array alone (144.9 MHz out of context at 4e2c1f7, `runs/pacer_ooc.md`).
10. **Four-state run at the release commit.** `make -C tests/top xcheck` did not build at 3b1422b, because Icarus met the `DP16KD` black box of yosys's cell models beside `sim/ecp5/DP16KD.sv`. f31615f changes only that rule, and a clean clone of it passes 3 of 3 in each variant. The sign-off's four-state check is met on the release RTL, but not in the release commit's own run (`runs/release-1.0.md`).
11. **Receive centring does not centre.** The training steps each pair's delay up from 0 to the first edge and back by half, so it ends halfway between its starting point and the eye's opening edge. On the assumed eye of 0.93 ns and 0.25 ns of drift, about half of the board phases leave a pair too close to an edge, and a pair that starts within one step of the edge stays there and retrains to the same delay. The remedy is to load the delay to mid-range and find both edges. It changes the shell, so it needs a new lock and new shell digests, and it is not built (`doc/link.rst`, "Receive budget", `runs/io_budgets.md`).
12. **PLL reset width at the fastest oscillator.** At the assumed fastest sequencer clock of 32.79 MHz the PLL reset lasts 0.9994 ms, 0.6 us under the 1 ms minimum we assume. A `PLL_RESET_CYCLES` of 32,800 would cover it. It changes the shell and waits for the data sheet's figures (`doc/clocks.rst`).
13. **Left as they are.** Five role units each register the register request once more; their stages differ in reset, load enable and data width, so one shared module would need three parameters for a four-line stage, and they stay. A read of `RESET_CONTROL` answers 0 with status 0, where every other write-only register answers an error; it is in the shell and documented. Clearing `GLOBAL_STATUS` or a pacer `STATUS` in the cycle of a new event loses that event (`doc/interface.rst`).
