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
make resets        # the reset-domain rule of the crossing check on both synthesized netlists (in CI after synthesis; fails on the receive calendar status take of release 3.0)
make full          # full-size place and route of both variants on seeds 3, 2, 5 and 6 (static placer, router1), every run placed with the committed shell lock and block RAM sites and its routed shell compared with runs/shell_digest.json (outside CI; 56 min at f0556e6 with synthesis cached, beside CI and `make reproduce`); TIMING_ALLOW_FAIL=1 marks a trial run, PNR_TIMEOUT stops a run after that many seconds
make full-rate     # the full-length rate cases of both variants in Verilator, frames of 10,240 data cycles, two million cycles each (outside CI, about 35 min five at a time)
make release       # every sign-off run of a release at once: make full, make full-rate, every top-level case, line coverage, the four-state run, the smoke case on the netlists, make model and .ci/run on a fresh clone, each with its log, wall time and disk peak in build/release; refuses to start without 17,500 MB free (outside CI)
make shell-lock    # places variant B on seed 3 without a lock and writes its shell as a new lock, to be committed when the shell changes (outside CI)
make shell-ooc     # every shell unit placed and routed out of context a third above its clocks (outside CI)
make reproduce     # one seed of one variant placed twice and routed twice, compared file by file (outside CI, about as long as make full)
make model         # the Murphi models with rumur, from Debian's package rumur (outside CI)
make -C tests/top coverage   # line coverage of the top-level cases
```

`.ci/run` installs what CI needs and runs `make test`, which ends with a line `N passed, N failed`. Every stage folder under `build/` is named by a digest of its inputs, so a stage reruns only when what it reads changes.

### Disk space of a release

`make release` runs four lanes at once, and each step removes what no later step reads (Verilator object folders once a model is linked, intermediate netlists, and the route inputs, net dumps, placements and text configurations of the place-and-route runs that no report reads). The peaks of the lanes, from an empty build folder, are:

| Lane | Steps, in order | Peak | Peak before the removals |
|---|---|---|---|
| place and route | full | 5,625 MB (estimated) | 6,610 MB |
| rate | rate | 509 MB | 534 MB |
| checks | cases, coverage, xcheck | 507 MB | 1,465 MB |
| netlist | netlist, model, CI on a fresh clone | 7,000 MB (CI's folder at its end) | 2,490 MB (without CI) |
| all four | | 13,641 MB | 11,099 MB (without CI) |

The tool check at the start of `make release` takes the need as 14,000 MB and refuses to start unless the build folder's file system has a quarter more free (17,500 MB). `RELEASE_DISK_NEED_MB` can only raise the need. The full-size runs were not sampled, and their figure comes from the finished runs of release 3.0. The CI step, which `make release` runs last in the netlist lane on a fresh clone of HEAD, is counted with the 6.3 GB that the build folder of a clean-clone CI run of e506c2d held at its end, not sampled. Every other figure was sampled with `du` every 20 s in clean clones of e760548 (the RTL of e85fb04) and of the commit with the removals (`runs/release_disk.md`). Each release run now writes every step's sampled peak into its result line and the whole build folder's peak into the summary.

## Status

Release 3.0 is commit e85fb04, on shell revision 2: the receive training sweeps every pair's delay over its whole range and centres on the longest run, the PLL reset covers 1 ms at the fastest sequencer clock, and the shell has SHELL_REVISION and LINK_RUN_MIN. Both variants are closed on the new shell lock. Cards programmed with shell 1 keep the images of release 2.0 (commit 0b56efd), which that commit rebuilds (known issue 14). The figures below come from runs of e85fb04 from a clean clone with an empty build folder (`runs/release-3.0.md`) unless the row names another commit. The `make release` run of e85fb04 filled the machine's disk: its rate and model steps completed, and the other steps were run again in the same clone once space was freed (`runs/release-3.0.md`).

| Requirement | State at e85fb04 | Evidence |
|---|---|---|
| CI from a clean checkout | 621 of 621 in 14 min 11 s beside `make release` | `runs/ci.md` |
| One source, two variants, full width | both variants lint clean, simulate, synthesize and pack | CI |
| Receive centring over the whole delay range | the link unit bench's phase sweep passes every pair and phase in eleven configurations (assumed eye 0.93 ns and 1.5 ns, 25 and 20 ps steps, rise and fall edges two steps apart, duty-cycle error, clean links, one crossing in range); worst margin to the model's eye 432 ps at 25 ps and 422 ps at 20 ps against 410 ps; release 2.0's training fails 15 of 16 phases of the assumed eye at 25 ps; stuck pairs restart without end and transmit carries on | `runs/link_sweep.md`, `doc/link.rst` |
| Retrain with no host action, top level | sync loss, a CRC run, forwarded clock loss and receive PLL lock loss in mid-traffic and in mid-sweep, in both variants, each back to data with the outage's losses counted; SHELL_REVISION 2, a RESET_CONTROL read a unit error, LINK_RUN_MIN and every pair's delay against the bench's eye | `tests/cases/retrain_traffic.case`, `retrain_sweep.case`, `registers.case`, `doc/verification.rst` |
| PLL reset width | 1.0003 ms at 32.79 MHz, 1.6930 ms at 19.375 MHz, 2.8647 ms at 11.45 MHz, measured at the build's 32,800 cycles; a build with release 2.0's 32,768 fails | `tests/unit/clocking`, `doc/clocks.rst` |
| Shell out of context, a third above its clocks | 18 of 18 clocks on seeds 1 to 3, `rx_link` 146.9 to 151.9 MHz against 104.17 MHz, smallest margin `host_bridge` on `usb_clk` 103.4 MHz against 80 | `runs/shell_ooc.md` |
| Top-level bench against the reference model | every case in both variants, 46 of 46 (24 cases, `imix` in A only), with `retrain_traffic`, `retrain_sweep` and the changed `registers` | `runs/release-3.0.md` |
| Full-length rate runs in Verilator | `rate` A (176 streams) and B, `limit_a`, `limit_b`, `imix` A, 2,000,217 to 2,006,471 cycles each, 5 of 5 pass; worst deviation 0.999 (`rate` A), 0.998 (`rate` B), 0.994 (`limit_a`), 0.997 (`limit_b`), 0.999 packets (`imix`); 2,241 to 2,332 s each | `runs/release-3.0.md` |
| Line coverage of the RTL by the testbench | 97.9% (3,389 of 3,460 lines; 94.8% with the elaboration-time functions) | `runs/release-3.0.md` |
| Smoke case on the synthesized netlist | 2 of 2 (A and B) from a clean clone of e85fb04 with an empty build folder, run after the release run, whose netlist model of B had failed to build on the full disk (known issue 16) | `runs/release-3.0.md` |
| Four-state run | 3 of 3 in each variant, no unknown control output after reset | `runs/release-3.0.md` |
| Protocol models | 5 of 5, rumur installed by `make release` itself | `runs/release-3.0.md` |
| Planted faults | 8 of 8 active rows caught in CI, two of them (M09, M10) drawn in the new centring; the link bench's own faults 43 of 44 caught, the miss taken as equivalent (known issue 15) | `runs/ci.md`, `runs/link_sweep.md` |
| Full-size place and route, timing, hold | `make full`: A and B on seeds 3, 2, 5 and 6, clocks at their fastest, no `--timing-allow-fail`, 8 of 8 met every clock and hold; seed 3 `clk_lane` 90.44 (A) and 106.35 MHz (B), `clk_rx` 112.18 and 107.37, `usb_clk` 106.17 and 102.27, `clk_seq` 186.85 and 188.04; over all eight `clk_lane` 90.44 to 106.35 MHz; worst hold +0.202 ns; every routed shell equal to the new digests (7 of 7 with B seed 3); every figure equal to the first run of the new shell at f0556e6 | `runs/release-3.0.md` |
| Reproducible placement and route | `make reproduce` at f0556e6: B seed 3 placed twice to the same BELs and routed twice to identical files | `runs/shell_revision2.md` |
| Shell lock of revision 2 | made by `make shell-lock` from B seed 3 unlocked (9,699 cells); shell 1's lock and digests stay with release 2.0 (`runs/shell_digest_revision1.json`) | `runs/shell_revision2.md`, `doc/floorplan.rst` |
| Clock crossings | listed in `flow/crossings.toml`, every one synchronized and within its bound in the routed delays of both variants (`RESULT: PASS`) | `doc/crossings.rst`, `runs/release-3.0.md` |
| Pin and bank plan, clock and reset plan, floorplan | pins, clocks and I/O standards unchanged; the PLL reset width changed; role block RAMs on sites taken again from the new reference placement | `doc/pins.rst`, `doc/clocks.rst`, `doc/floorplan.rst` |
| Interface timing budgets | taken again from the eight routes of f0556e6: transmit skew 0.244 ns of margin to the assumed 0.914 ns window, receive 0.165 ns over the drift at 25 ps and 0.12 ns at 20 ps (assumed), USB 0.67 and 0.68 ns, PPS 974 ns | `runs/io_budgets.md`, `doc/link.rst`, `doc/host.rst`, `doc/clocks.rst` |
| Size against the estimates and release 2.0 | see Resources below | `doc/floorplan.rst` |

## Resources

Netlists of release 3.0 on shell revision 2 (sha256 90ff48c2... for A and f2bd6c56... for B) against release 2.0 (0b56efd, shell 1). LUT4 equivalents count a LUT4 as one, a CCU2C as two and a DPR16X4 as four. The other rows are from the routed seed 3. The derivation per unit is in `doc/floorplan.rst`, section "Resources against the estimate"; its unit table is still that of release 2.0.

| Resource | Estimate | A, 3.0 | A, 2.0 | B, 3.0 | B, 2.0 | B against A, 3.0 |
|---|---|---|---|---|---|---|
| LUT4 equivalents | 50,000 | 56,840 (+13.7%) | 56,214 (+12.4%) | 52,835 (+5.7%) | 52,209 (+4.4%) | -7.0% |
| LUT4 sites after packing | 50,000 | 62,150 (+24.3%) | 61,456 (+22.9%) | 56,265 (+12.5%) | 55,571 (+11.1%) | -9.5% |
| flip-flops | none | 58,328 | 58,055 | 55,823 | 55,550 | -4.3% |
| DP16KD | 120 | 61 | 61 | 95 | 95 | +55.7% |

A's netlist has 37,534 LUT4, 7,697 CCU2C and 978 DPR16X4, B's 38,437, 6,607 and 296. The role is unchanged since release 2.0. The whole difference is the shell, which both variants share: 4,808 LUT4 equivalents against 4,206 in shell 1 (3,636 LUT4, 334 CCU2C and 126 DPR16X4 against 3,196, 361 and 72), almost all of it the new training's per-pair word history, stored words, run records and chosen delays (`rtl/shell/rx_link_train.sv`). The run records and the chosen delays were moved into one LUT RAM and set one pair a cycle, which took `rx_link` out of context from 3,744 to 2,332 logic cells before the release. With the shell's growth B is 5.7% over the estimate, outside the 5% that the requirements give it (known issue 4).

Block RAM per unit:

| Unit | Estimate | A | B | Memories |
|---|---|---|---|---|
| link shell | 4 | 0 | 0 | none |
| host units | 4 | 1 | 1 | bridge word store, 256 x 32 |
| calendar engine | 8 | 0 | 2 | receive calendars: 32 deep in LUT RAM (A), 128 deep in one DP16KD each (B) |
| pacers | 0 | 2 | 2 | rate copy, 256 x 64 |
| builders | 40 | 40 | 40 | A: settings 24 (2,992 words), signatures 12, sequences 4 (176 words). B: settings 16, signatures 12, sequences 4, loop state 4, CRC 4 |
| injectors | 4 | 0 | 0 | none |
| checkers | 36 | 0 | 32 | LUT RAM in A; in B four banks of four 80 x 69 slices, two 512 x 36 each |
| statistics | 24 | 18 | 18 | 512 rows of 615 bits in six slices of 108, three 512 x 36 each |

B uses A's 61 plus the checkers' 32 and the two receive calendar memories. Both stay below 120 because A keeps the checkers' state in LUT RAM, and the calendars, injectors, link shell and host units use 1 (A) and 3 (B) of the 20 estimated for them. Against the estimate, B is 5.7% and A 13.7% over 50,000 LUT4 equivalents (known issue 4). B is within 5% of A in flip-flops, but not in LUT4 equivalents or LUT sites, because A grew by a tenth of its streams. Nothing was padded or cut.

## Known issues

Each item has its reason and the record that shows it.

1. **Full-size routing needs router1.** router2 routed only unlocked placements and left every locked placement at 297 overused wires or more after up to five hours (`runs/fixed_lock.md`, `runs/make_full_reference_b.md`). router1 routed every locked placement it was given. The worst `clk_lane` margin of release 2.0 is 13.6% (A seed 2, 88.79 MHz). The builders' state compare, the worst `clk_lane` path of a trial route of release 1.0 (11.97 ns, 8 LUT levels), still waits for a second read address in the state memory.
2. **Routes are reproducible only on the same tools and machine, and release 1.0's are not at all.** nextpnr-ecp5 0.11.1 reads heap memory it never wrote while routing, so router1's route followed the caller's environment, file names and pre-route hooks; B seed 3 of release 1.0 routed at 95.98 and 98.31 MHz from one route input. `flow/pnr.sh` now routes in a fixed process (`env -i`, relative names in the run folder), and A seed 3 of release 2.0 routed twice from one placement to identical files (`runs/route_determinism.md`, `runs/release-2.0.md`). Another build of nextpnr, glibc or Python may still route differently, and the placement step still runs in the caller's environment. For shell revision 2, `make reproduce` placed B seed 3 twice from one netlist to the same BELs and routed the first placement twice to identical files, equal to the same run of `make full` (`runs/shell_revision2.md`); A was not tried. Every locked placement gives `clk_lane` at or below 79.11 MHz after placement, yet every route met it with 13% or more, so the placed estimate does not predict the route.
3. **Lock and floorplan.** Every run of both variants is placed with the one committed lock of shell revision 2, the shell of variant B placed on seed 3 without a lock by `make shell-lock` (RTL of f4f0e1b, `runs/shell_revision2.md`). Every role block RAM is bound to a fixed site (`flow/bram_sites.json`), taken from that reference placement, because the static placer otherwise left nine of A's block RAMs overlapped at exactly its legalisation threshold (`runs/placement_176.md`). A's sites are therefore B's, not A's own choice, except for its own block RAMs, which took the nearest free site of their row. Seeds 1 and 4, on which A did not converge before the sites were fixed, have not been tried again, so `make full` still runs seeds 3, 2, 5 and 6 (`doc/floorplan.rst`).
4. **LUT4 above the estimate.** Variant A counts 56,840 LUT4 equivalents, 13.7% over 50,000, and B 52,835, 5.7% over and so outside the 5% band the requirements give B; after packing they take 62,150 and 56,265 LUT sites. A grew by its 16 streams and by the pacers' status readback in release 2.0, which had to leave the flip-flops to make A placeable (`runs/placement_176.md`), and both grew by about 600 LUT4 equivalents in shell revision 2, whose centring keeps a word history and a run record per pair. B is 7.0% below A in LUT4 equivalents. After the release, commits 7c8349d and 828f2be bring B to 52,102 LUT4 equivalents (4.2% over, inside its band) and 55,532 LUT sites, and A to 56,783 and 62,093, with every function and rate unchanged (`runs/size_b.md`). A remains over. The timing work of release 1.0 added copied control flops, registered boundaries, staged lookups and the shell's reset copies. Nothing was trimmed to meet the estimate.
5. **CI time.** Clean clones passed in 13 min 29 s (0b56efd, 529 checks, beside `make release`), 14 min 11 s (e85fb04, 621 checks, beside `make release`) and up to 23 min 15 s (be21468, beside twelve place-and-route runs); the time depends on the machine's load (`runs/ci.md`). The two retrain cases are the longest top-level cases (about 330 s each under load), and the top-level steps took 839 and 803 s at e85fb04. The three ninth-stream cases take 85 to 230 s each and run only in `make -C tests/top all`, not in CI; CI's cases of A carry all 176 streams and check BUILD.
6. **yosys's threaded `opt_clean` is unreliable.** In yosys 0.69 `opt_clean` on its thread pool sometimes removes the write ports of live memories, crashes or hangs (`runs/netlist_threads.md`, `tests/cases/opt_clean_threads/repeat.sh`). The synthesis flow, the netlist and four-state builds and every CI step run yosys on one thread, and synthesis stops when a memory is removed as never written. The out-of-context scripts still use the pool when run by hand.
7. **Not run or not caught.** An access in the first cycle after a `RESET_CONTROL` lane reset cannot be placed by the bridge and is covered by the unit benches only. Likewise a pacer `STATUS` or `GLOBAL_STATUS` write in the cycle of its event, whose set-over-clear outcome is checked in the pacer unit bench only (`set_wins`, which fails on the RTL of release 1.0). The full-length cases were not run on the synthesized netlist, and the instantaneous bound is not checked in clients of mixed lengths, where it cannot hold. The transmit unit's own planted faults are not run in CI. The statistics events loop still has eight LUT levels. The four-state run's planted fault was not run again at the release.
8. **Edge clocks are not timed.** nextpnr puts no path on the 273.4 MHz edge clocks, and the SDF has no delay for the I/O buffers, PLLs, edge-clock bridge or dividers (`scripts/io_timing.py`). The transmit pair-to-pair skew budget (0.67 ns against 0.914 ns) therefore rests on data sheet figures marked as assumed, and the line device's deskew window, which the specification does not give, is taken as 0.5 UI (`doc/link.rst`).
9. **Unreachable map entries are guarded in simulation only.** In variant A, `stream_number_of` in `rtl/lane_pkg.sv` maps index 8 of clients 16 to 19 onto streams 160 to 163, and indices 9 to 15 like 8, and in variant B it reads only bit 0 of the index. No chooser offers such an index, and the pacers refuse and flag a take of one (`membership` in `tests/unit/pacer`). `tx_builders` stops a simulation on any offer of an index at or past its client's stream count (`doc/transmit.rst`). Every top-level case and the transmit unit bench carry the check, and `make -C tests/top plant-take` shows it stopping the smoke case in both variants (`runs/take_guard.md`). The check is not synthesized, so the built lane has no guard of its own at the builders.
10. **Release tools.** `make release` now installs what `.ci/run` installs and rumur, and checks every tool of every step before a run starts (`scripts/release_tools.sh`); on a PATH without rumur it stopped at once with `FAIL missing tool: rumur`. The check was seen to fail only on a PATH with rumur removed, not with another tool missing.
11. **Receive centring rests on assumed figures.** Shell revision 2 sweeps every pair over its whole delay range and centres on the longest run of good positions (`doc/link.rst`, "Training"). The phase sweep of the link unit bench passes every pair and phase in eleven configurations, at least 422 ps from the model's eye edges at 20 ps and 432 ps at 25 ps, and the same sweep fails 15 of 16 phases on release 2.0's training (`runs/link_sweep.md`). The eye of 0.93 ns, the drift of 0.25 ns, the 25 ps step and the 15 ps shortest step that the method tolerates are assumed until the line device and FPGA data sheets are read. The sweep does not model clock drift, jitter with a distribution, or the DELAYF and IDDR71B models, and at the top level LINK_RUN_MIN is predictable only to within one position, because a run's first position can match a random word by chance. Cards on shell 1 keep release 2.0 and its centring (known issue 14).
12. **PLL reset width rests on assumed figures.** `PLL_RESET_CYCLES` is 32,800 in shell revision 2, so the reset lasts 1.0003 ms at the assumed fastest sequencer clock of 32.79 MHz and 2.8647 ms at the assumed slowest of 11.45 MHz, measured in `tests/unit/clocking`. The 1 ms minimum and both oscillator limits are assumed until the data sheet is read (`doc/clocks.rst`).
13. **Left as they are.** Five role units each register the register request once more; their stages differ in reset, load enable and data width, so one shared module would need three parameters for a four-line stage, and they stay. `scripts/release_runs.sh` repeats the count parsing of CI's step runner.
14. **Shell 1 stays in the field.** Cards programmed with shell 1 keep the images of release 2.0 (commit 0b56efd, which rebuilds them), because a field update must not change a card's shell; a role change for them is built on that commit's shell 1 lock. They keep its receive centring and PLL reset width. Shell revision 2 goes only into images for cards programmed with it from the start (`doc/specification.rst`, "Shell revisions").
15. **A planted fault the link bench cannot see.** `ack_after_lock` in `tests/unit/link/mutants.txt` acknowledges link registers only while the transmit PLL is locked; the bench holds that lock high, and in the shell a lost lock resets the lane, so it is taken as equivalent and stays listed (`runs/link_sweep.md`).
16. **Netlist smoke of release 3.0 run apart from the release run.** The release run of e85fb04 filled the machine's disk, and the netlist model of variant B then failed to build. The smoke case on both netlists passed afterwards, 2 of 2, in a clean clone of e85fb04 with an empty build folder (43 min 27 s), but not inside the run of `make release` (`runs/release-3.0.md`).
17. **Crossings that are listed but not safe in every case.** The reset-domain rule of the crossing check finds two places in the frozen shell where a reset can cut a transfer: `lane_reset_to_host_side` (a lane reset while the host bridge sends a response can send it with a mixed status or tag) and `host_reset_to_bus_master` (a host reset in the cycle a command is popped can take it in part, and the access is still made on the bus). They are listed with that outcome and wait for another shell revision (`doc/crossings.rst`, `runs/reset_rule.md`). The clock crossings' findings keep their outcomes: `calendar_memory` (a host write to the standby receive calendar in the cycles after the far end switches to it can reach an entry the demapper reads, because the write guard lags the receiver), `receive_link_status` (multi-bit link status fields cross bit by bit, so a read during a change can return a value that never existed) and the receive-link reset LUT of `reset_ctrl` (a glitch can only restart receive). The rule does not see a synchronous reset that synthesis moved into the data logic, nor a stopped clock.
18. **Resets of the receive calendar registers shown in simulation without delays.** The reset bench of `rx_calendar_regs` (`tests/unit/rx`, 49 reset runs at every 100 ps of eight lane cycles, clocks up to 1% apart) passes on the fixed RTL and fails all 35 runs on release 3.0's, but on release 3.0's RTL only its counts and its hierarchical checks fail; RX_STATUS and the write guard never read a mixed value, because a zero-delay simulation has no mid-cycle skew or metastability (`runs/calendar_resets.md`). The safety of the new handshake under metastability rests on the reasoning in `doc/crossings.rst`, section "Resets of the receive calendar registers". A receive reset shorter than two lane cycles may not be seen on `clk_lane`, and the status then only lags by one snapshot.
