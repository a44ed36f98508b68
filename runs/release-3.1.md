# Release 3.1 sign-off runs

Release 3.1 is commit 3bed753, on shell revision 2. It changes the role only: the receive calendar status and event counts are whole under any timing of either reset, the crossing check has a reset-domain rule, variant B is back within 5% of the LUT estimate, the builders' input is checked in simulation, and `make release` measures its disk use, refuses to start without room, and runs CI itself. The shell's RTL, lock and digests are those of release 3.0.

`make release` ran once from a clean clone of 3bed753 with an empty build folder, from 18:31 to 20:14 UTC on 2026-12-24 (103 min 12 s), and the disk did not fill. Its tool check printed `space: 106429 MB free on the file system of build, 17500 MB needed`.

```
ok    cases        46 passed    0 failed   3091s  19:22  peak    506 MB
ok    ci          680 passed    0 failed    860s  19:44  peak   6245 MB
ok    coverage     46 passed    0 failed   2709s  20:07  peak    294 MB
ok    full          8 passed    0 failed   5373s  20:00  peak   5472 MB
ok    model         5 passed    0 failed     59s  19:29  peak      4 MB
ok    netlist       2 passed    0 failed   3460s  19:28  peak   1414 MB
ok    rate          5 passed    0 failed   2087s  19:06  peak    510 MB
ok    xcheck        6 passed    0 failed    388s  20:14  peak    227 MB
build folder peak 12157 MB, sampled every 30 s
798 passed, 0 failed
```

| Step | Result | Wall time |
|---|---|---|
| ci (`.ci/run` on a fresh clone of HEAD, empty HOME) | 680 passed, 0 failed, planted faults 8 of 8 caught | 14 min 20 s |
| cases (`make -C tests/top all`) | 46 of 46, both variants | 3,091 s |
| coverage | 98.0% of RTL lines (3,420 of 3,491; 94.8% with the elaboration-time functions), goal 90% | 2,709 s |
| netlist (smoke on both synthesized netlists) | 2 of 2, worst deviation 0.975 (A) and 0.976 (B) | 3,460 s |
| xcheck (four-state, Icarus) | 6 of 6, no unknown control output after reset | 388 s |
| model (`make model`) | 5 of 5 | 59 s |
| rate (full-length cases) | 5 of 5 | 2,087 s |
| full (`make full`) | 8 of 8, shells equal, crossings and the reset rule PASS | 5,373 s |

The lanes' sampled peaks stayed under the figures the tool check assumes (`runs/release_disk.md`): 5,472 MB for the full-size runs against 5,625 MB estimated, and 6,245 MB for CI. The build folder as a whole peaked at 12,157 MB against the need of 14,000 MB.

## Full-size runs

```
8 passed, 0 failed
lock of A-seed3: PASS locks equal: 9699 shell cells on the same bels   (and the same for all eight)
shell of A-seed3: 1 passed, 0 failed   (and A-seed2, B-seed2, A-seed5, B-seed5, A-seed6, B-seed6)
crossings of A: Reset-domain rule: 5 domain resets, 916 flop pairs hit, 916 of them listed, 0 unlisted hits, RESULT: PASS
crossings of B: Reset-domain rule: 5 domain resets, 916 flop pairs hit, 916 of them listed, 0 unlisted hits, RESULT: PASS
```

Every placement's shell equals the lock, every routed shell equals that of B seed 3, and B seed 3's digests written by the run equal `runs/shell_digest.json` of revision 2 (netlist 454a1a1984f0a636, placement e1544ae166a513e1, pins d1ea1e0784de6210, clocks 301d037ed7934c42). Every run wrote its bitstream with ecppack.

| Run | clk_lane | clk_rx | usb_clk | clk_seq |
|---|---|---|---|---|
| A seed 3 | 93.43 | 105.10 | 106.10 | 195.31 |
| A seed 2 | 97.52 | 78.72 | 93.51 | 190.19 |
| A seed 5 | 95.31 | 95.33 | 105.46 | 195.20 |
| A seed 6 | 90.52 | 108.62 | 102.29 | 194.63 |
| B seed 3 | 103.34 | 110.30 | 102.27 | 179.31 |
| B seed 2 | 97.32 | 107.69 | 101.44 | 188.93 |
| B seed 5 | 99.37 | 98.19 | 106.78 | 192.79 |
| B seed 6 | 104.83 | 111.53 | 106.46 | 188.54 |
| constraint | 78.13 | 78.14 | 60.00 | 32.79 |

Worst hold +0.202 ns (`clk_rx`), `clk_lane` +0.317 ns. A seed 2 meets `clk_rx` by only 0.7%. Its worst path is a 12.70 ns route in the receive checkers (`position_checker.block` to `read_kept`, 6 logic levels, 10.94 ns of it routing), so the margin is lost in the wires of that seed and not in the logic, which meets 105.10 MHz on the committed seed.

A make full of the RTL of 018a00a (the same RTL, before the flow's file removals and the reset rule) ran from 17:27 in another clean clone and was stopped when the release run began. Seven of its routes had finished, with the same `clk_lane` figures as above (A seeds 3, 5 and 6, B seeds 2, 3, 5 and 6), so the removals did not change a route.

## Resources

From the stitched netlists of the release run (sha256 d7a963407f9dc27d... for A and 9080c073eb586ce4... for B) and the routed seed 3:

| Resource | Estimate | A, 3.1 | A, 3.0 | B, 3.1 | B, 3.0 |
|---|---|---|---|---|---|
| LUT4 equivalents | 50,000 | 56,760 (+13.5%) | 56,840 | 52,164 (+4.3%) | 52,835 |
| LUT4 sites after packing | 50,000 | 62,070 | 62,150 | 55,594 | 56,265 |
| flip-flops (placed) | none | 58,328 | 58,328 | 55,667 | 55,823 |
| DP16KD | 120 | 61 | 61 | 95 | 95 |

A has 37,454 LUT4, 7,697 CCU2C and 978 DPR16X4, B 37,766, 6,607 and 296. B lost 671 LUT4 equivalents to the transmit calendar's one-hot lookups and the choosers' sized hold-off counts (`runs/size_b.md`), and the new receive calendar handshake adds a few flops. No block RAM was added or removed, so the block RAM sites stand.

## Full-length rate runs

```
  imix A: worst deviation 0.999 packets over 170 streams, 2000219 cycles, 1968 s of wall time
  limit_a A: worst deviation 0.994 packets over 142 streams, 2006471 cycles, 2010 s of wall time
  limit_b B: worst deviation 0.997 packets over 144 streams, 2003198 cycles, 1925 s of wall time
  rate A: worst deviation 0.999 packets over 176 streams, 2000217 cycles, 1993 s of wall time
  rate B: worst deviation 0.998 packets over 160 streams, 2000221 cycles, 1870 s of wall time
5 passed, 0 failed
```

## Not run or not checked

- `make reproduce`, `make shell-ooc` and the link bench's own planted faults were not run again, because the shell and its lock are unchanged.
- The reset bench of the receive calendar registers runs without delays, so it shows release 3.0's fault only in its counts and hierarchical checks (`runs/calendar_resets.md`).
- The edge clocks remain untimed, and every data sheet figure of the budgets is assumed.
