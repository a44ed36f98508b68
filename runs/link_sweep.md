# Phase sweep of the receive training

The phase sweep of the link unit bench trains all 19 pairs through the bit-level channel model in eleven configurations and checks where each pair ends against the model's own error-free eye (doc/link.rst, section "Verification"). It ran on the training of shell revision 2 (`make -C tests/unit/link`, run `link_sweep`), in two versions of it, and on the training of release 2.0, commit 0b56efd (`make -C tests/unit/link sweep_2_0`). Both runs use the same configurations and phases. In revision 2 the pairs take 19 different phases in each training. In release 2.0 every pair takes the same phase, because one pair that cannot train stops the whole training there.

## Shell revision 2

The sweep first ran on the training of commit 06e953d, which set each pair to start + (length - 1) / 2 of its longest run. It failed at 20 ps. The training of f4f0e1b takes a run to begin one position before its first good position and sets a run cut by the range half its length, rounded up, from its real edge (doc/link.rst, section "Training"). On that training every pair reached data mode at every phase of every configuration, and every check passed (128 of 128 with the loop test). The margin is the distance from the final sampling point to the nearer edge of the model's eye.

| Configuration | Step | Pair phases | Worst margin, 06e953d | Worst margin, f4f0e1b | Shortest LINK_RUN_MIN |
|---|---|---|---|---|---|
| eye 0.93 ns | 25 ps | 304 | 450 ps | 432 ps | 36 |
| eye 0.93 ns | 20 ps | 304 | 413 ps | 433 ps | 41 |
| eye 0.93 ns, no whole eye in range (1,162 to 1,398 ps) | 20 ps | 608 | 402 ps, 24 pair phases under 0.41 ns | 422 ps | 41 |
| eye 1.5 ns | 25 ps | 304 | 710 ps | 725 ps | 57 |
| eye 1.5 ns | 20 ps | 304 | 558 ps | 578 ps | 55 |
| eye 0.93 ns, rise 50 ps after fall | 25 ps | 304 | 450 ps | 432 ps | 36 |
| eye 0.93 ns, duty-cycle error 100 ps | 25 ps | 304 | 450 ps | 432 ps | 36 |
| clean, rise two steps after fall | 25 ps | 304 | 775 ps | 800 ps | 63 |
| clean, rise two steps after fall | 20 ps | 304 | 643 ps | 643 ps | 63 |
| clean, duty-cycle error 50 ps | 25 ps | 304 | 800 ps | 814 ps | 64 |
| clean, one crossing in range (1,360 to 1,782 ps) | 25 ps | 304 | 785 ps | 788 ps | 62 |

With the assumed eye at 25 ps every pair ended within two steps of the eye's middle. LINK_RUN_MIN agreed with the model's runs in every training, and on the clean links every pair ended at the delay that the first of its longest runs gives. Every training passed states 2, 1, 3, 4 and 5 in that order and ended word alignment 8,095 to 8,285 cycles after `retrain_start`. The line device's last data word left it at least 123 cycles before the first `delay_move`, with its turnaround at the 256 words that the specification allows.

On 06e953d, phases of about 1,261 to 1,279 ps at 20 ps and the assumed eye left the training 402 to 405 ps from an eye edge, under the 0.41 ns that the receive budget states for 20 ps:

```
note: sweep eye 0.93 ns, 20 ps, no whole eye in range: pair 15 phase 1272 ps: delay 21, eye 450 to 1379 ps, point 852 ps, margin 402 ps
FAIL sweep eye 0.93 ns, 20 ps, no whole eye in range: every pair at every phase samples at least 410 ps inside its eye (worst 402 ps)
```

At 1,272 ps the eye that the range cuts at delay 0 covers positions 0 to 41, and the one cut at the top covers 87 to 127. Position 0 is never good, so the first run is positions 1 to 41, and the second loses its first position to the word stored in the closed region before it. The first of the two runs of 41 was kept, the chosen delay was 21, and the eye's edge lay 20.1 steps from it. The budget's arithmetic takes a cut run of 0.82 ns and half of it as margin, but a run of 41 positions spans only 40 steps between its ends. The 16 evenly spaced phases of the plain 20 ps configuration step over this window (1,257 ps gave 413 ps), which is why the phases without a whole eye are swept again at 32 phases. On f4f0e1b the same pair phase ends at delay 20, 422 ps from the edge.

## Release 2.0

| Configuration | Step | Phases without data mode | Phases below 0.41 ns (margin) |
|---|---|---|---|
| eye 0.93 ns | 25 ps | 0, 114, 228, 342, 1,486, 1,600, 1,714 | 457 (7 ps), 571, 685, 800, 914, 1,028, 1,143, 1,257 (407 ps) |
| eye 0.93 ns | 20 ps | 0, 114, 228, 342, 1,486, 1,600, 1,714 | 457 (7 ps) to 1,257 (407 ps), 8 phases |
| eye 0.93 ns, no whole eye in range | 20 ps | 1,383, 1,390 | 1,162 (352 ps) to 1,257, and 1,272, 15 of 32 phases |
| eye 1.5 ns | 25 ps | 0, 114, 1,714 | 228 (38 ps) to 914 (374 ps), 7 phases |
| eye 1.5 ns | 20 ps | 0, 114, 1,714 | 228 (23 ps) to 914 (369 ps), 7 phases |
| eye 0.93 ns, rise 50 ps after fall | 25 ps | 0, 114, 228, 342, 1,486, 1,600, 1,714 | 457 (7 ps) to 1,257, 8 phases |
| eye 0.93 ns, duty-cycle error 100 ps | 25 ps | 0, 114, 228, 342, 1,371, 1,486, 1,600, 1,714 | 457 (32 ps) to 1,143, 7 phases |
| clean, rise two steps after fall | 25 ps | 0 | 114 (39 ps) to 800 (375 ps), 7 phases |
| clean, rise two steps after fall | 20 ps | 0 | 114 (54 ps) to 800 (380 ps), 7 phases |
| clean, duty-cycle error 50 ps | 25 ps | none | 0 (0 ps) to 800 (400 ps), 8 phases |
| clean, one crossing in range | 25 ps | none | none (worst 660 ps) |

With the assumed eye at 25 ps the old training fails 15 of the 16 phases: 7 never reach data mode, because delay 0 lies in the closed region and bit alignment never sees T, and 8 end closer than 0.41 ns to the opening edge, down to 7 ps. Only the phase of 1,371 ps passes. The run gave 16 passed and 20 failed checks. The clean link with one crossing in range passes, because stepping up from delay 0 to the first crossing and back by half leaves a wide margin when that crossing lies more than 50 steps away.

## Run figures

| Run | Wall time |
|---|---|
| `make -C tests/unit/link` (lint, build, loop test, sweep) from an empty build folder | 52 s |
| the same with the build up to date | 24 s |
| `make -C tests/unit/link sweep_2_0`, sweep alone after its build | 9 s |

The sweep is deterministic, with the simulator's default seed. It does not cover drift between the clocks, jitter with a distribution rather than a closed region of fixed width, or the DELAYF and IDDR71B models.

## Planted faults

`tests/unit/link/mutants.sh` ran every row of `mutants.txt` at commit 6ef5a1a with seven copies at a time (7 min 42 s). The unchanged copy failed no check, and 43 of the 44 rows were caught. Eleven rows are new and aim at the new training: the chosen delay (`centre_quarter`, `delay_steps_shown`), the comparison with the stored word (`no_stored_compare`), the rule that the first of equal runs is kept (`equal_run_replaces`), the shortest run and its pair (`scan_min_from_reset`, `scan_min_last_pair`), the turnaround wait (`turnaround_short`), a failed training that does not start again or loses its cause (`failure_ignored`, `failure_cause_lost`), the return (`return_slow`) and the delay range (`step_limit`).

```
caught no_stored_compare: FAIL pair stuck at 0: the link reaches data mode with no host action once the pair recovers
caught equal_run_replaces: FAIL sweep clean, one crossing in range, 25 ps: every pair ends at the delay that the first of its longest runs gives
caught scan_min_last_pair: FAIL sweep clean, duty-cycle error 50 ps, 25 ps: LINK_RUN_MIN gives a run and pair that the channel predicts
caught turnaround_short: FAIL the line device sends training at least 50 cycles before the first move
MISSED ack_after_lock
```

Six rows in `link_status` had not applied since its register port gained a decode stage, and they now follow their lines into that stage (`pair_last`, `double_ack`, `ack_after_lock`, `id_offset_read`, `control_read`, `status_write`). The six rows of the new centring were written against 06e953d and follow their lines into f4f0e1b. `back_rounding` left the table, because the step back by half that it planted in no longer exists.

`ack_after_lock` lets `reg_ack` follow only while the transmit PLL is locked. The testbench holds `tx_pll_locked` high, and the three-cycle request pipeline acknowledges the access in the first cycle after the lane reset only after the lock has passed its synchronizer, so no check can see the fault. In the shell a lost transmit lock resets the lane, which holds `link_status` in reset, so we take the fault as equivalent. The row stays in the table.
