# Release 3.2 sign-off runs

Release 3.2 is commit 29e58bc, on shell revision 2. It changes one line of the role: `rx_calendar` no longer demaps a data cycle from the gain of the lock until a good overhead has named the calendar (`frame_data` gated by `take_first`). In release 3.1 the frames between the gain and the first good overhead went to the clients of whatever calendar `in_use` still held (A after a receive or lane reset, the previous calendar after a loss of lock), so overheads damaged over a relock showed as order, FCS and foreign errors on clean traffic. They now cost lost packets and `OH_CRC_ERRORS` only. The shell's RTL, lock and digests are those of release 3.0. No ECO was made, so no ECO script or patch belongs to this layout.

`make release` ran once from a clean clone of 29e58bc with an empty build folder, from 13:34 to 15:44 UTC on 2026-12-25 (130 min), and the disk did not fill. Its tool check printed `space: 121276 MB free on the file system of build, 17500 MB needed`. A top-level case run and the relock tests ran beside it in the working tree, so the machine was loaded above its 15 cores for much of the run (load average up to 28), which lengthened every step.

```
ok    cases        46 passed    0 failed   3925s  14:39  peak    507 MB
ok    ci          680 passed    0 failed   1118s  15:07  peak   6244 MB
ok    coverage     46 passed    0 failed   3376s  15:36  peak    329 MB
ok    full          8 passed    0 failed   6109s  15:16  peak   5466 MB
ok    model         5 passed    0 failed     74s  14:49  peak      4 MB
ok    netlist       2 passed    0 failed   4413s  14:47  peak   1414 MB
ok    rate          5 passed    0 failed   2946s  14:23  peak    511 MB
ok    xcheck        6 passed    0 failed    507s  15:44  peak    227 MB
build folder peak 12427 MB, sampled every 30 s
798 passed, 0 failed
```

| Step | Result | Wall time |
|---|---|---|
| ci (`.ci/run` on a fresh clone of HEAD, empty HOME) | 680 passed, 0 failed, planted faults 8 of 8 caught | 18 min 38 s |
| cases (`make -C tests/top all`) | 46 of 46, both variants | 3,925 s |
| coverage | 98.0% of RTL lines (3,420 of 3,491; 94.8% with the elaboration-time functions), goal 90% | 3,376 s |
| netlist (smoke on both synthesized netlists) | 2 of 2, worst deviation 0.975 (A) and 0.976 (B) | 4,413 s |
| xcheck (four-state, Icarus) | 6 of 6, no unknown control output after reset | 507 s |
| model (`make model`) | 5 of 5 | 74 s |
| rate (full-length cases) | 5 of 5, worst deviations as in release 3.1 | 2,946 s |
| full (`make full`) | 8 of 8, shells equal, crossings and the reset rule PASS | 6,109 s |

The relock case and the unit test of the mend were merged after 29e58bc, so the release run did not include them. They ran on the same RTL as described in `runs/relock_calendar.md` and below.

## Full-size runs

```
8 passed, 0 failed
lock of A-seed3: PASS locks equal: 9699 shell cells on the same bels   (and the same for all eight)
shell of A-seed3: 1 passed, 0 failed   (and A-seed2, B-seed2, A-seed5, B-seed5, A-seed6, B-seed6)
crossings of A: Reset-domain rule: 5 domain resets, 916 flop pairs hit, 916 of them listed, 0 unlisted hits, RESULT: PASS
crossings of B: Reset-domain rule: 5 domain resets, 916 flop pairs hit, 916 of them listed, 0 unlisted hits, RESULT: PASS
```

Every placement's shell equals the lock, every routed shell equals that of B seed 3, and the digests written by the run equal `runs/shell_digest.json` of revision 2 (netlist 454a1a1984f0a636, placement e1544ae166a513e1, pins d1ea1e0784de6210, clocks 301d037ed7934c42). Every run wrote its bitstream with ecppack.

| Run | clk_lane | clk_rx | usb_clk | clk_seq | worst hold (ns) |
|---|---|---|---|---|---|
| A seed 3 | 96.53 | 100.63 | 103.25 | 199.84 | +0.202 |
| A seed 2 | 87.04 | 103.94 | 106.85 | 191.98 | +0.202 |
| A seed 5 | 78.33 | 114.68 | 108.73 | 172.62 | +0.202 |
| A seed 6 | 91.85 | 104.55 | 103.03 | 195.54 | +0.258 |
| B seed 3 | 102.57 | 115.04 | 106.44 | 195.12 | +0.202 |
| B seed 2 | 106.18 | 108.45 | 101.45 | 199.92 | +0.268 |
| B seed 5 | 103.61 | 100.43 | 104.87 | 195.01 | +0.202 |
| B seed 6 | 99.62 | 99.54 | 106.52 | 195.81 | +0.258 |
| constraint | 78.13 | 78.14 | 60.00 | 32.79 | 0 |

Every run meets every clock, but A seed 5 meets `clk_lane` by only 0.25%. Its worst path is the statistics loop between the start skid and the store, the eight-level loop of known issue 7, spread over the die:

```
A-seed5 path posedge clk_lane -> posedge clk_lane: 12.77 ns, 8 logic levels, 10.93 ns routing,
        role.statistics.start_skid.entry_TRELLIS_FF_Q_5 -> role.statistics.start_skid.take_..._TRELLIS_FF_Q
routing 3.57 ns (86,19) -> (56,33), routing 3.39 ns (56,33) -> (18,51)
```

Two nets of that path cross half the die, so the margin was lost in placement, not in logic. The same loop meets 96.53 MHz on the committed seed 3. In release 3.1 the worst `clk_lane` was 90.52 MHz (A seed 6) and the worst `clk_rx` 78.72 MHz (A seed 2). The one-gate change to `rx_calendar` moves every placement, so the seeds are not comparable one by one.

## Resources

From the stitched netlists of the release run (sha256 2a09a20a90550226... for A and 464ac67e44e61385... for B) and the routed seed 3:

| Resource | Estimate | A, 3.2 | A, 3.1 | B, 3.2 | B, 3.1 |
|---|---|---|---|---|---|
| LUT4 equivalents | 50,000 | 56,742 (+13.5%) | 56,760 | 52,100 (+4.2%) | 52,164 |
| LUT4 sites after packing | 50,000 | 62,052 | 62,070 | 55,530 | 55,594 |
| flip-flops (placed) | none | 58,328 | 58,328 | 55,667 | 55,667 |
| DP16KD | 120 | 61 | 61 | 95 | 95 |

A has 37,436 LUT4, 7,697 CCU2C and 978 DPR16X4, B 37,702, 6,607 and 296. The gate itself is one LUT input, and the small drop in LUT4 comes from synthesis mapping the changed receive calendar differently.

## Full-length rate runs

```
  imix A: worst deviation 0.999 packets over 170 streams, 2000219 cycles, 2841 s of wall time
  limit_a A: worst deviation 0.994 packets over 142 streams, 2006471 cycles, 2864 s of wall time
  limit_b B: worst deviation 0.997 packets over 144 streams, 2003198 cycles, 2760 s of wall time
  rate A: worst deviation 0.999 packets over 176 streams, 2000217 cycles, 2822 s of wall time
  rate B: worst deviation 0.998 packets over 160 streams, 2000221 cycles, 2791 s of wall time
5 passed, 0 failed
```

## After the release run

The relock tests merged after 29e58bc change the bench, not the RTL (new far-end rules, `wait_frame_lock damaged`, `check_outage clean` and `cleared`, `time_burst`). Every top-level case therefore ran again at 4211495, whose bench and cases are those of HEAD, from the working tree with `make -C tests/top all JOBS=4` beside the end of the release run:

```
48 passed, 0 failed        (25 cases, imix and nine_switch in A only; 42,459 checks; 2,575 s)
PASS relock_calendar.case A: 2081 checks, 0 failed, 11060.0 us simulated
PASS relock_calendar.case B: 2489 checks, 0 failed, 11763.1 us simulated
    2001.650 us  burst of 256 words from 0x00038000 answered in 89.8 us, limit 100 us   (registers, A and B)
```

With a limit of 80 us the `registers` case failed in A on that check alone (267 checks, 1 failed). `make -C tests/top relock-old` and `make -C tests/unit/rx relock-old` both exited 0 at HEAD, so the case and the unit test fail on release 3.1's `rx_calendar.sv` in both variants (the unit test found a client block in 1,000 of 1,006 cycles of the window in A and 16,000 of 16,006 in B). The receive unit bench passed 79 of 79 at 9691673.

## Not run or not checked

- `make reproduce`, `make shell-ooc` and the link bench's own planted faults were not run again, because the shell and its lock are unchanged.
- The relock case runs about 390 s per variant and is not in CI. CI runs the unit test of the mend (`relock_calendar` in `unit-rx`).
- The relock case was run with frames of 200 data cycles, seed 23 and block phase 0 only.
- The edge clocks remain untimed, and every data sheet figure of the budgets is assumed.
