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
make -C tests/top relock-old # the relock case on release 3.1's receive calendar, which must fail there (outside CI)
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

Release 3.2 is commit 29e58bc, on shell revision 2. It changes one line of the role: the receiver demaps no data cycle from the gain of the frame lock until a good overhead has named the calendar, so overheads damaged over a relock cost lost packets and overhead CRC errors only, not client errors (`doc/receive.rst`, "Calendar in use"). The shell's RTL, lock and digests are those of release 3.0 (e85fb04). Cards programmed with shell 1 keep the images of release 2.0 (commit 0b56efd, known issue 14). The figures below come from the one `make release` run of 29e58bc from a clean clone with an empty build folder (`runs/release-3.2.md`) unless the row names another commit. The commits after 29e58bc change no RTL: they add the relock case and its bench rules, the unit test of the mend, a timed burst in the `registers` case, the release's records and corrections to the documents. No ECO was made.

| Requirement | State at 29e58bc | Evidence |
|---|---|---|
| CI from a clean checkout | 680 of 680 in 18 min 38 s, run by `make release` on a fresh clone of 29e58bc under a load of up to 28 on 15 cores; 682 of 682 in 19 min 7 s on a clean clone of b2c0cc2 and 18 min 31 s on one of cbae9cf (the bench's row reads shared), each with nothing else running | `runs/release-3.2.md`, `runs/ci.md` |
| One source, two variants, full width | both variants lint clean, simulate, synthesize and pack | CI |
| Receive calendar after a relock | no block reaches a client from the gain of the lock until a good overhead has named the calendar, after a receive reset, a lane reset and a loss of lock; the `relock_calendar` case passes in both variants at HEAD (2,081 and 2,489 checks) and fails every relock on release 3.1's `rx_calendar.sv` (14 to 68 client rows not 0); the unit test `relock_calendar` finds no client block in the window and fails on release 3.1's file (`make relock-old` at both levels); the case is not in CI (known issue 5) | `runs/relock_calendar.md`, `tests/cases/relock_calendar.case` |
| Receive status and counts under resets | the status handshake and event toggles are cleared only by the lane reset, the hold loads one cycle and offers the next, never in a receive reset; the reset bench drives both resets at every 100 ps of eight lane cycles with clocks up to 1% apart, 49 of 49 pass, and it fails 35 of 35 on release 3.0's file (known issue 18) | `tests/unit/rx`, `runs/calendar_resets.md`, `doc/crossings.rst` |
| Reset-domain rule of the crossing check | flags the six groups of `rx_calendar_regs` on release 3.0's netlists; at 29e58bc 916 of 916 flop pairs listed in both routed variants, `RESULT: PASS`; two listed shell hits are not safe in every case (known issue 17) | `runs/reset_rule.md`, `doc/crossings.rst` |
| Receive centring over the whole delay range | unchanged since release 3.0: the link bench's phase sweep passes every pair and phase in eleven configurations, worst margin 422 ps at 20 ps | `runs/link_sweep.md`, `doc/link.rst` |
| Top-level bench against the reference model | every case in both variants, 46 of 46 at 29e58bc; 48 of 48 at 4211495, whose bench and cases are those of HEAD, with the relock case; the builders' input check active in each | `runs/release-3.2.md`, `runs/take_guard.md` |
| Full-length rate runs in Verilator | `rate` A (176 streams) and B, `limit_a`, `limit_b`, `imix` A, 5 of 5 pass; worst deviation 0.999 (`rate` A), 0.998 (`rate` B), 0.994 (`limit_a`), 0.997 (`limit_b`), 0.999 packets (`imix`) | `runs/release-3.2.md` |
| Line coverage of the RTL by the testbench | 98.0% (3,420 of 3,491 lines; 94.8% with the elaboration-time functions) | `runs/release-3.2.md` |
| Smoke case on the synthesized netlist | 2 of 2 (A and B) in the release run | `runs/release-3.2.md` |
| Four-state run | 3 of 3 in each variant, no unknown control output after reset | `runs/release-3.2.md` |
| Protocol models | 5 of 5 | `runs/release-3.2.md` |
| Planted faults | 8 of 8 active rows caught in CI; the reset rule's four and the receive calendar bench's six planted faults caught; the builders' input check stops a planted take in both variants; the receive unit bench's two new faults (the demap gate removed, in A and B) caught by `relock_calendar` | `runs/reset_rule.md`, `runs/calendar_resets.md`, `runs/take_guard.md`, `runs/relock_calendar.md` |
| Full-size place and route, timing, hold | `make full`: A and B on seeds 3, 2, 5 and 6, clocks at their fastest, no `--timing-allow-fail`, 8 of 8 met every clock and hold; seed 3 `clk_lane` 96.53 (A) and 102.57 MHz (B), `clk_rx` 100.63 and 115.04, `usb_clk` 103.25 and 106.44, `clk_seq` 199.84 and 195.12; over all eight `clk_lane` 78.33 (A seed 5, 0.25% margin, known issue 1) to 106.18 MHz and `clk_rx` 99.54 to 115.04 MHz; worst hold +0.202 ns; every placement's shell equal to the lock and every routed shell equal to the digests of revision 2; ecppack packs every run | `runs/release-3.2.md` |
| Disk space of `make release` | build folder peak 12,427 MB against a need of 14,000 MB; the tool check refuses to start below 17,500 MB free, seen to refuse on a 2 GB tmpfs and with a raised need | `runs/release_disk.md`, `runs/release-3.2.md` |
| Shell lock of revision 2 | unchanged, made by `make shell-lock` from B seed 3 unlocked (9,699 cells) | `runs/shell_revision2.md`, `doc/floorplan.rst` |
| Clock crossings | listed in `flow/crossings.toml` and within their bounds in the routed delays of both variants (`RESULT: PASS`); the findings `calendar_memory`, `receive_link_status` and the receive-link reset LUT keep the outcomes given in `doc/crossings.rst`, section "Findings" (known issue 17) | `doc/crossings.rst`, `runs/release-3.2.md` |
| Pin and bank plan, clock and reset plan, floorplan | pins, clocks, I/O standards, lock and block RAM sites unchanged | `doc/pins.rst`, `doc/clocks.rst`, `doc/floorplan.rst` |
| Interface timing budgets | unchanged since the routes of f0556e6; the receive control line now leaves out the grounded DIRECTION pin (worst LOADN 3.716 ns on A seed 3 of release 3.0) | `runs/io_budgets.md` |
| Size against the estimates | B within 5%, A 13.5% over; see Resources below | `doc/specification.rst`, `runs/size_b.md` |

## Resources

Netlists of release 3.2 (sha256 2a09a20a90550226... for A and 464ac67e44e61385... for B) against release 3.1 (3bed753). LUT4 equivalents count a LUT4 as one, a CCU2C as two and a DPR16X4 as four. The other rows are from the routed seed 3. The rows per unit are in `doc/specification.rst`, section "Resources", and the attempts that brought B down in `runs/size_b.md`.

| Resource | Estimate | A, 3.2 | A, 3.1 | B, 3.2 | B, 3.1 | B against A, 3.2 |
|---|---|---|---|---|---|---|
| LUT4 equivalents | 50,000 | 56,742 (+13.5%) | 56,760 (+13.5%) | 52,100 (+4.2%) | 52,164 (+4.3%) | -8.2% |
| LUT4 sites after packing | 50,000 | 62,052 (+24.1%) | 62,070 (+24.1%) | 55,530 (+11.1%) | 55,594 (+11.2%) | -10.5% |
| flip-flops | none | 58,328 | 58,328 | 55,667 | 55,667 | -4.6% |
| DP16KD | 120 | 61 | 61 | 95 | 95 | +55.7% |

A's netlist has 37,436 LUT4, 7,697 CCU2C and 978 DPR16X4, B's 37,702, 6,607 and 296. The change of release 3.2 is one more input on the demapper's data enable, and the few LUT4 fewer come from synthesis mapping the changed receive calendar differently. B is 4.2% over the estimate, within the 5% the requirements give it (at most 52,500 LUT4 equivalents and 126 block RAMs). A stays 13.5% over (known issue 4). Nothing was padded or cut.

## Known issues

Each item has its reason and the record that shows it.

1. **Full-size routing needs router1.** router2 routed only unlocked placements and left every locked placement at 297 overused wires or more after up to five hours (`runs/fixed_lock.md`, `runs/make_full_reference_b.md`). router1 routed every locked placement it was given. In release 3.2 A seed 5 met `clk_lane` by only 0.25% (78.33 MHz, a 12.77 ns path of the statistics loop between the start skid and the store, 10.93 ns of it wire, two of its nets crossing half the die), while the same loop meets 96.53 MHz on the committed seed 3. Release 3.1 met `clk_rx` on A seed 2 by 0.7%. A seed's margin therefore rests on where the placer spreads the statistics and receive checkers, and the eight-level statistics loop (known issue 7) has not been shortened. The builders' state compare, the worst `clk_lane` path of a trial route of release 1.0 (11.97 ns, 8 LUT levels), still waits for a second read address in the state memory.
2. **Routes are reproducible only on the same tools and machine, and release 1.0's are not at all.** nextpnr-ecp5 0.11.1 reads heap memory it never wrote while routing, so router1's route followed the caller's environment, file names and pre-route hooks; B seed 3 of release 1.0 routed at 95.98 and 98.31 MHz from one route input. `flow/pnr.sh` now routes in a fixed process (`env -i`, relative names in the run folder), and A seed 3 of release 2.0 routed twice from one placement to identical files (`runs/route_determinism.md`, `runs/release-2.0.md`). Another build of nextpnr, glibc or Python may still route differently, and the placement step still runs in the caller's environment. For shell revision 2, `make reproduce` placed B seed 3 twice from one netlist to the same BELs and routed the first placement twice to identical files, equal to the same run of `make full` (`runs/shell_revision2.md`); A was not tried. Every locked placement gives `clk_lane` at or below 79.11 MHz after placement, yet every route met it with 13% or more, so the placed estimate does not predict the route.
3. **Lock and floorplan.** Every run of both variants is placed with the one committed lock of shell revision 2, the shell of variant B placed on seed 3 without a lock by `make shell-lock` (RTL of f4f0e1b, `runs/shell_revision2.md`). Every role block RAM is bound to a fixed site (`flow/bram_sites.json`), taken from that reference placement, because the static placer otherwise left nine of A's block RAMs overlapped at exactly its legalisation threshold (`runs/placement_176.md`). A's sites are therefore B's, not A's own choice, except for its own block RAMs, which took the nearest free site of their row. Seeds 1 and 4, on which A did not converge before the sites were fixed, have not been tried again, so `make full` still runs seeds 3, 2, 5 and 6 (`doc/floorplan.rst`).
4. **LUT4 above the estimate in variant A.** Variant A counts 56,742 LUT4 equivalents at release 3.2, 13.5% over 50,000, and takes 62,052 LUT sites after packing. A grew by its 16 streams and by the pacers' status readback in release 2.0, which had to leave the flip-flops to make A placeable (`runs/placement_176.md`), and by about 600 LUT4 equivalents in shell revision 2, whose centring keeps a word history and a run record per pair. The requirements hold only B to the 5% band, and B counts 52,100 (4.2% over) at release 3.2 after the two reductions of release 3.1 (`runs/size_b.md`), which changed A by -80. The timing work of release 1.0 added copied control flops, registered boundaries, staged lookups and the shell's reset copies. Nothing was trimmed to meet the estimate.
5. **CI time.** Clean clones passed in 13 min 29 s (0b56efd, 529 checks, beside `make release`), 14 min 11 s (e85fb04, 621 checks, beside `make release`), 14 min 30 s (e506c2d, 676 checks, beside a `make full`), 14 min 20 s (3bed753, 680 checks, inside `make release`), 18 min 38 s (29e58bc, 680 checks, inside `make release` with a case run beside it), 19 min 7 s (b2c0cc2, 682 checks, alone, on a machine that ran the same smoke case a third slower than earlier that day) and up to 23 min 15 s (be21468, beside twelve place-and-route runs); the time depends on the machine's load (`runs/ci.md`). The two retrain cases are the longest top-level cases (about 330 s each under load), and the top-level steps took 839 and 803 s at e85fb04. The three ninth-stream cases take 85 to 230 s each, and the relock case about 390 s, and they run only in `make -C tests/top all`, not in CI, where the unit test `relock_calendar` covers the relock; CI's cases of A carry all 176 streams and check BUILD.
6. **yosys's threaded `opt_clean` is unreliable.** In yosys 0.69 `opt_clean` on its thread pool sometimes removes the write ports of live memories, crashes or hangs (`runs/netlist_threads.md`, `tests/cases/opt_clean_threads/repeat.sh`). The synthesis flow, the netlist and four-state builds and every CI step run yosys on one thread, and synthesis stops when a memory is removed as never written. The out-of-context scripts still use the pool when run by hand.
7. **Not run or not caught.** An access in the first cycle after a `RESET_CONTROL` lane reset cannot be placed by the bridge and is covered by the unit benches only. Likewise a pacer `STATUS` or `GLOBAL_STATUS` write in the cycle of its event, whose set-over-clear outcome is checked in the pacer unit bench only (`set_wins`, which fails on the RTL of release 1.0). The full-length cases were not run on the synthesized netlist, and the instantaneous bound is not checked in clients of mixed lengths, where it cannot hold. The transmit unit's own planted faults are not run in CI. The statistics events loop still has eight LUT levels. The four-state run's planted fault was not run again at the release.
8. **Edge clocks are not timed.** nextpnr puts no path on the 273.4 MHz edge clocks, and the SDF has no delay for the I/O buffers, PLLs, edge-clock bridge or dividers (`scripts/io_timing.py`). The transmit pair-to-pair skew budget (0.67 ns against 0.914 ns) therefore rests on data sheet figures marked as assumed, and the line device's deskew window, which the specification does not give, is taken as 0.5 UI (`doc/link.rst`).
9. **Unreachable map entries are guarded in simulation only.** In variant A, `stream_number_of` in `rtl/lane_pkg.sv` maps index 8 of clients 16 to 19 onto streams 160 to 163, and indices 9 to 15 like 8, and in variant B it reads only bit 0 of the index. No chooser offers such an index, and the pacers refuse and flag a take of one (`membership` in `tests/unit/pacer`). `tx_builders` stops a simulation on any offer of an index at or past its client's stream count (`doc/transmit.rst`). Every top-level case and the transmit unit bench carry the check, and `make -C tests/top plant-take` shows it stopping the smoke case in both variants (`runs/take_guard.md`). The check is not synthesized, so the built lane has no guard of its own at the builders.
10. **Release tools.** `make release` now installs what `.ci/run` installs and rumur, and checks every tool of every step before a run starts (`scripts/release_tools.sh`); on a PATH without rumur it stopped at once with `FAIL missing tool: rumur`. The check was seen to fail only on a PATH with rumur removed, not with another tool missing. It also refuses to start a release with less than 17,500 MB free on the build folder's file system, seen on a 2 GB tmpfs and with a raised `RELEASE_DISK_NEED_MB` (`runs/release_disk.md`). The need rests on the sampled peaks of each step except `make full` and CI, which were taken from finished folders; the release run of 3bed753 then sampled 5,472 MB for `make full`, 6,245 MB for CI and 12,157 MB for the whole build folder.
11. **Receive centring rests on assumed figures.** Shell revision 2 sweeps every pair over its whole delay range and centres on the longest run of good positions (`doc/link.rst`, "Training"). The phase sweep of the link unit bench passes every pair and phase in eleven configurations, at least 422 ps from the model's eye edges at 20 ps and 432 ps at 25 ps, and the same sweep fails 15 of 16 phases on release 2.0's training (`runs/link_sweep.md`). The eye of 0.93 ns, the drift of 0.25 ns, the 25 ps step and the 15 ps shortest step that the method tolerates are assumed until the line device and FPGA data sheets are read. The sweep does not model clock drift, jitter with a distribution, or the DELAYF and IDDR71B models, and at the top level LINK_RUN_MIN is predictable only to within one position, because a run's first position can match a random word by chance. Cards on shell 1 keep release 2.0 and its centring (known issue 14).
12. **PLL reset width rests on assumed figures.** `PLL_RESET_CYCLES` is 32,800 in shell revision 2, so the reset lasts 1.0003 ms at the assumed fastest sequencer clock of 32.79 MHz and 2.8647 ms at the assumed slowest of 11.45 MHz, measured in `tests/unit/clocking`. The 1 ms minimum and both oscillator limits are assumed until the data sheet is read (`doc/clocks.rst`).
13. **Left as they are.** Five role units each register the register request once more; their stages differ in reset, load enable and data width, so one shared module would need three parameters for a four-line stage, and they stay. `scripts/release_runs.sh` repeats the count parsing of CI's step runner.
14. **Shell 1 stays in the field.** Cards programmed with shell 1 keep the images of release 2.0 (commit 0b56efd, which rebuilds them), because a field update must not change a card's shell; a role change for them is built on that commit's shell 1 lock. They keep its receive centring and PLL reset width. Shell revision 2 goes only into images for cards programmed with it from the start (`doc/specification.rst`, "Shell revisions").
15. **A planted fault the link bench cannot see.** `ack_after_lock` in `tests/unit/link/mutants.txt` acknowledges link registers only while the transmit PLL is locked; the bench holds that lock high, and in the shell a lost lock resets the lane, so it is taken as equivalent and stays listed (`runs/link_sweep.md`).
16. **Netlist smoke of release 3.0 run apart from the release run.** The release run of e85fb04 filled the machine's disk, and the netlist model of variant B then failed to build. The smoke case on both netlists passed afterwards, 2 of 2, in a clean clone of e85fb04 with an empty build folder (43 min 27 s), but not inside the run of `make release` (`runs/release-3.0.md`).
17. **Crossings that are listed but not safe in every case.** The reset-domain rule of the crossing check finds two places in the frozen shell where a reset can cut a transfer: `lane_reset_to_host_side` (a lane reset while the host bridge sends a response can send it with a mixed status or tag) and `host_reset_to_bus_master` (a host reset in the cycle a command is popped can take it in part, and the access is still made on the bus). They are listed with that outcome and wait for another shell revision (`doc/crossings.rst`, `runs/reset_rule.md`). The clock crossings' findings keep their outcomes: `calendar_memory` (a host write to the standby receive calendar in the cycles after the far end switches to it can reach an entry the demapper reads, because the write guard lags the receiver), `receive_link_status` (multi-bit link status fields cross bit by bit, so a read during a change can return a value that never existed) and the receive-link reset LUT of `reset_ctrl` (a glitch can only restart receive). The rule does not see a synchronous reset that synthesis moved into the data logic, nor a stopped clock.
18. **Resets of the receive calendar registers shown in simulation without delays.** The reset bench of `rx_calendar_regs` (`tests/unit/rx`, 49 reset runs at every 100 ps of eight lane cycles, clocks up to 1% apart) passes on the fixed RTL and fails all 35 runs on release 3.0's, but on release 3.0's RTL only its counts and its hierarchical checks fail; RX_STATUS and the write guard never read a mixed value, because a zero-delay simulation has no mid-cycle skew or metastability (`runs/calendar_resets.md`). The safety of the new handshake under metastability rests on the reasoning in `doc/crossings.rst`, section "Resets of the receive calendar registers". A receive reset shorter than two lane cycles may not be seen on `clk_lane`, and the status then only lags by one snapshot.
19. **A receiver that takes no calendar shows it only in counters.** From the gain of a lock until a good overhead names the calendar, every client block is dropped. If the far end's overheads keep a bad CRC, RX_STATUS reads locked, with the calendar of the previous lock after a loss without reset, and only `OH_CRC_ERRORS` and the lost packets show that nothing is delivered (a bench run with 1,000 damaged overheads, `runs/relock_calendar.md`). The relock case checks the lane-reset relock only for received + lost <= sent, because the lane reset clears the statistics during the outage, and its count of exactly five CRC errors rests on the bench's rule that the receive link passes blocks on from word 40 of a data run, confirmed for seed 23 only. The case runs with frames of 200 data cycles in block phase 0.
