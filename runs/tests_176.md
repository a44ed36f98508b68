# Top-level tests at 176 streams

Variant A now carries 176 streams, the ninth stream of client c being stream 160 + c. We ported the reference model and the top-level bench to the membership map of `lane::Variant` and ran the model self-tests, every top-level case in both variants and the five full-length rate runs on the RTL of eefb0c1. The bench was at 7bbacf2 to 09bfcb6 for these runs, and at 67b3fce for the reruns after the transmit checker fix below. The machine was shared, with a load average of 13 to 26 on 15 cores throughout.

## Bench changes

- Every per-stream table is sized by `streams()` of the variant, and a signature naming a stream from `streams()` on is foreign (176 in A, 160 in B).
- The reference transmitter, the transmit checker, the `load` share of `rates` and the stream lists of the case language derive client and index from the map only. Stream lists take commas and `client:C`, so `client:3` is 24 to 31 and 163 in A.
- `bring_up` expects `BUILD` = 0x0209_140A in A and 0x0202_500B in B (format 2, the most streams of one client from the map).
- New case verbs: `only A|B COMMAND`, `dut signed CLIENT STREAM COUNT` (frames with a valid signature naming any number) and `expect_client C foreign|header|order|fcs N`.

## Results

| Run | Command | Result | Wall time |
|---|---|---|---|
| model and bench self-tests | `make -C tests/top selftest` | 187 passed, 0 failed (174 before) | 20 s |
| every case, both variants | `make -C tests/top all JOBS=4` | 41 passed, 1 failed (`nine_switch` A) | 37 min 45 s |
| reruns after the checker fix | `run_cases.sh` on `nine_switch`, `lane_reset` | 3 passed, 0 failed | 3 min 37 s |
| full-length rate runs | `nice -n 5 make -C tests/top full JOBS=5` | 5 passed, 0 failed | 62 min 11 s |

The case set is now 22 cases, or 42 runs, because `imix` and `nine_switch` run in A only. The full-length runs printed:

| Case | Variant | Worst deviation (packets) | Streams | Cycles | Wall time |
|---|---|---|---|---|---|
| `rate` | A | 0.998 | 176 | 2,000,224 | 3,695 s |
| `limit_a` | A | 0.994 | 142 | 2,006,479 | 3,731 s |
| `imix` | A | 0.998 | 170 | 2,000,229 | 3,730 s |
| `rate` | B | 0.999 | 160 | 2,000,206 | 3,607 s |
| `limit_b` | B | 0.997 | 144 | 2,003,199 | 3,631 s |

Variant B repeats the figures of release 1.0 to the packet. In `limit_a` the nine 64-byte streams of client 0 and the nine 9,216-byte streams of client 1 kept the instantaneous bound at exactly their slot, and streams 0, 8, 160 and 161 read a peak of one credit. Its commit moved clients 14, 15, 18 and 19 (ninth streams 174 and 175 included) from half their slot to all of it, and `check_commit` passed on all 34 streams.

## New cases

| Case | Variants | Checks |
|---|---|---|
| `nine_streams` | A, B | rotated calendar, ninth streams on their client's slots; stream 159 late 1, stream 160 lost 1, stream 165 FCS 1 with client 5 FCS 1 and header errors 2, stream 175 duplicate 1; frames naming 176 (and 160, 175 in B) foreign in client 0 or 1, one naming 256 foreign in client 2 |
| `nine_rate` | A, B | client 0 at exactly its slot with 64-byte packets (`check_bound`, peak credits 1 for streams 0 and 160), commit of client 3 from half to all of its slot, exact credits for clients 0, 1, 2 and 4 |
| `nine_switch` | A | switch with acknowledge to a reversed calendar and a lane reset while all 176 streams run at 95%, statistics and rates after each |
| `full/limit_a` | A | as above, replaces `full/limit` in A |

`full/limit` became `full/limit_b` (B only, unchanged), and `full/rate` and `full/imix` give the ninth streams of clients 0 to 2 their client's packet length, so `check_bound` still covers clients whose streams cannot block each other. CI's case list is unchanged. A new case costs 85 to 230 s of wall time per run here, above the minute allowed, and CI's A runs already carry all 176 streams and check `BUILD`.

## Failure and fix

The first `nine_switch` A failed at its lane reset with `non-idle block in an empty slot` and, after a first fix, `idle inside a packet`:

```
  tx: tx word 227101: idle inside a packet, client 9
  FAIL transmit stream matches the reference model (8 errors) (at 8760.450 us)
```

The transmit checker emptied calendar A as the `RESET_CONTROL` write left the host, while the lane kept sending on calendar A until the reset landed. `lane_reset` resets with calendar B in use, where each overhead put B back in use, so it never showed. The checker now empties calendar A where the break shows on the pins: frames stopping, frames restarting, or the first packet cut short while a reset is pending. `nine_switch` A and `lane_reset` A and B pass at 67b3fce. The other cases have no lane reset and were not rerun.

## Checks seen to fail

| Check | Bad input | Result |
|---|---|---|
| map self-tests at 159, 160, 175, 176 | in-suite bad maps (runs of nine, 160 or 177 streams in A, 176 in B) and five edits of the model | each self-test failed at least once |
| `BUILD`, stream in its client's slot | bench built with the ninth stream of c placed in c + 1 and format 1 | `BUILD reads 0x0209140a, expected 0x0109140a`, `stream 160 sent in the slot of client 0` |
| `expect_stream`, `expect_client` | `nine_streams` with FCS on 166, headers on client 6, frames naming 175 | 5 checks failed |
| `check_rate`, `check_bound` on a ninth stream | `nine_rate` with stream 160's rate committed behind the bench's back | worst deviation 21.048, 3 checks failed |

## Not run or not checked

- Set-wins-over-clear of pacer `STATUS` and `GLOBAL_STATUS` has no top-level case. It cannot be timed to the cycle through the host bridge.
- Coverage, the four-state run and the netlist smoke were not run at 176 streams.
- `doc/interface.rst` still gives `BUILD` as format 1 with streams 0 to 159, and the old clear-wins outcomes. The bench follows the new behaviour.
