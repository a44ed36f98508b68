# Receive calendar after a relock

The receiver takes the calendar in use from the first good-CRC overhead after frame lock is gained. Until then no block may reach a client. In release 3.1 (3bed753) `rx_calendar.sv` demapped every locked data cycle with `in_use`, which the unit reset sets to A and a loss of lock leaves at the calendar of the previous lock. When the far end's overheads had bad CRCs over a relock, the frames between the gain of the lock and the first good overhead went to the clients of the wrong map. Main since 6483aac gates `frame_data` with `!take_first`, so those frames are dropped and cost lost packets and overhead CRC errors only.

We wrote one top-level case and one unit test for the rule and ran both on the RTL of main (6483aac) and with `rtl/role/rx_calendar.sv` of 3bed753 in its place. Everything else was built from the branch.

```
make -C tests/top models selftest                         # selftest 193 passed, 0 failed
build/tb/A/Vtb_top tests/cases/relock_calendar.case       # and B, side by side
make -C tests/top relock-old                              # builds A and B with 3bed753's rx_calendar.sv
make -C tests/unit/rx BUILD_JOBS=3 ../../../build/rx/a/Vtb_rx ../../../build/rx/b/Vtb_rx
build/rx/{a,b}/Vtb_rx +TEST=... +verilator+seed+1         # the 15 tests of TESTS_A and TESTS_B, four at a time
make -C tests/unit/rx relock-old BUILD_JOBS=3
BUILD_JOBS=2 JOBS=1 tests/unit/rx/plant.py build/rx/plant demap_before_first_take demap_before_first_take_b
```

## The top-level case

`tests/cases/relock_calendar.case` writes receive calendar A as the identity and B reversed, and the far end sends on B. Streams run at half of every slot with lengths spread from 64 to 200 bytes. Three relocks follow, each with `dut relock_crc 6`, so the overhead that gains the lock and the four after it have a bad CRC:

- a receive reset (`RESET_CONTROL` = 1) and the training that follows it;
- a lane reset (`RESET_CONTROL` = 2), with transmit set up again while receive trains;
- three overheads without markers (`dut spoil_markers 3 switch`), which lose the lock without a reset while the far end comes back on calendar A.

After each relock the case reads `OH_CRC_ERRORS` (exactly 5), `FRAME_LOCK_LOSSES` (0, 0 and 1) and the calendar in use (B, B and A), runs 10,000 cycles of traffic, drains and flushes, and runs `check_outage clean`. `wait_frame_lock damaged` must read the lock in RX_STATUS before the far end has sent its last damaged overhead.

| Relock | main, A | main, B | 3bed753, A | 3bed753, B |
|---|---|---|---|---|
| receive reset | pass, 8,223 of 9,536 packets lost, every client row 0 | pass, 8,268 of 9,530 lost, rows 0 | stream check failed, 16 client rows not 0 (foreign 8, order 6, FCS 12) | stream check failed, 56 rows not 0 (foreign 2, order 202, FCS 4) |
| lane reset | pass, 529 of 4,329 received, rows 0 | pass, 567 of 4,352 received, rows 0 | stream check failed, 18 rows (foreign 5, order 7, FCS 14) | stream check failed, 48 rows (order 208, FCS 6) |
| loss without reset | pass, 93 of 1,415 lost, rows 0 | pass, 126 of 1,410 lost, rows 0 | stream check failed, 14 rows (order 54, FCS 6) | stream check failed, 68 rows (foreign 1, order 318, FCS 18) |
| whole case | PASS, 2,081 checks, 392 s | PASS, 2,489 checks, 394 s | FAIL, 8 of 2,081 checks | FAIL, 8 of 2,489 checks |

Every relock on both RTLs gave `OH_CRC_ERRORS` = 5 and read the lock with four damaged overheads still to come, after 5 to 14 reads of RX_STATUS. The wall times are for four runs side by side beside other work (load average about 11 on 15 cores). `make relock-old` took 6 min 45 s with the models built and ended with exit 0:

```
relock_calendar fails on 3bed753 in A:
  FAIL every stream: received + lost = sent, nothing late, repeated or damaged (at 6268.883 us)
  FAIL no foreign frames from an outage (at 6336.817 us)
  FAIL every client row reads 0 (16 do not) (at 6336.817 us)
  ...
relock_calendar fails on 3bed753 in B:
  FAIL every client row reads 0 (68 do not) (at 11763.133 us)
```

Earlier runs of the case showed each new check failing once. Markers spoiled by inverting them turned OH0 into OH1, the bench counted those overheads as found, and `OH_CRC_ERRORS` read 2 instead of 5. With `dut relock_crc 2` the lock was read with no damaged overhead to come and `wait_frame_lock damaged` failed. A run of 2,000 cycles before each outage left streams without a received packet, and their losses were never counted. With 128-byte packets on every stream the streams stayed in step, every client was idle when 3bed753 took the calendar after the lane reset in variant B, and that relock passed there. The lengths are now spread from 64 to 200 bytes, and every relock fails on 3bed753. A case that loses the lock right after `run on` and damages the next 1,000 overheads failed "every stream that sent received packets" (107 of 176 streams in A received nothing).

That last run also shows a side of the mend. RX_STATUS read locked 12,000 cycles after the relock, while no block had reached a client since the gain of the lock, and nothing but `OH_CRC_ERRORS` and the lost packets showed it. The receiver drops every client block for as long as the far end's overheads have bad CRCs, and after a loss of lock without a reset RX_STATUS keeps showing the calendar of the previous lock meanwhile.

## The unit test

`relock_calendar` in `tests/unit/rx/tb_rx.sv` drops three overheads while locked on calendar A, switches the far end to calendar B from the frame of the third, and damages the CRC of every overhead until four frames after the regain. A monitor opens a window when `rx_frame_locked` rises and closes it at the first `oh_rx_valid`, and counts the cycles with any `client_valid` inside it.

| Run | Variant A | Variant B (3,200 data cycles) |
|---|---|---|
| main | PASS, window 1,006 cycles, 5 bad overheads in it, 0 cycles with a client block | PASS, window 16,006 cycles, 5 bad overheads, 0 cycles with a client block |
| 3bed753 `rx_calendar.sv` (`make relock-old`) | FAIL, 31 errors: client blocks in 1,000 cycles of the window, latency errors of misrouted packets, FCS and order errors of clients 0 to 8 | FAIL, 141 errors: client blocks in 16,000 cycles of the window and alike |
| planted fault, `take_first` removed from `frame_data` (`plant.py`) | caught | caught |

The new test also showed that the `registers` test failed on 6483aac in both variants (36 errors in A). It starts the line with three bad overheads, and its packet model expected blocks one frame after the lock, which the mend now drops until the first good overhead. The model now waits for that overhead (`wait_lock` with `named` set), and all 30 tests of both variants pass.

## Not covered

- The case takes about 390 s per variant, so it is not in `CI_CASES`. The unit test runs in CI with `make unit-rx`.
- After the lane reset the statistics are cleared during the outage, and the sequence check tracks a stream only from the first packet received after a clear. There the case checks received + lost <= sent and every stream receiving, not the losses.
- The count of overheads that the lane can find assumes that the receive link passes blocks on from word 40 of a data run. The exact `OH_CRC_ERRORS` of 5 after each training confirms it for this seed only.
- Frames with the full length of 10,240 data cycles, other seeds and odd block phase were not run.
