# Release 2.0 at 0b56efd

Release 2.0 is commit 0b56efd: variant A with 176 streams, the ninth stream of clients 0 to 15 being stream 160 + c, and variant B unchanged in function, both closed in the shell of release 1.0. Every sign-off run below was made from a clean clone of 0b56efd with an empty build folder, in two processes side by side on the same machine (15 cores, 48 GB), both started from `env -i` with an empty HOME:

- `make release` (`scripts/release_runs.sh`), from 02:45 to 04:18 UTC, 92 min 22 s;
- `bash .ci/run`, from 02:45 to 02:59 UTC, 13 min 29 s (`runs/ci.md`).

One step of `make release` failed at first: `make model` answered `rumur error` for all five models in 0 s, because rumur was not installed on this machine. After `apt-get install rumur`, `make model` in the same clone passed 5 of 5 (59 s). Everything else passed in the release run itself.

## Summary

```
ok    cases        42 passed    0 failed   3057s  03:36
ok    coverage     42 passed    0 failed   1955s  04:09
ok    full          8 passed    0 failed   4254s  03:56
FAIL  model         0 passed    5 failed      0s  03:55
ok    netlist       2 passed    0 failed   4202s  03:55
ok    rate          5 passed    0 failed   2338s  03:24
ok    xcheck        6 passed    0 failed    529s  04:18
105 passed, 5 failed
```

CI: `529 passed, 0 failed` in 13 min 29 s, with the planted faults (6 of 6 caught, 679 s), synthesis and pack of both variants, lint, every unit bench, the boundary check and the CI cases of both variants.

`make model` in the release clone after installing rumur:

```
ok    client_state: pass as expected (402615 states, 2697147 rules fired)
ok    no_switch_number: fail as expected (4509192 states, 21443795 rules fired): Assertion failed: ... switch to a calendar the far end has not accepted
ok    no_announce: fail as expected (15562 states, 51089 rules fired): Assertion failed: ... frame demapped with the wrong calendar
ok    return_one_cycle: fail as expected (78 states, 78 rules fired): Assertion failed: ... stale client state
5 passed, 0 failed
```

## Full-size place and route

`make full`: both variants on seeds 3, 2, 5 and 6, static placer, router1 in its fixed process (`runs/route_determinism.md`), the committed shell lock, the fixed block RAM sites of `flow/bram_sites.json` (`runs/placement_176.md`), the clocks constrained at their fastest as in release 1.0, no `--timing-allow-fail`. Every run met every clock and hold, and ecppack packed all eight. 4,254 s (71 min) with synthesis.

| Run | `clk_lane` | `clk_rx` | `usb_clk` | `clk_seq` | worst hold |
|---|---|---|---|---|---|
| A seed 3 | 96.04 | 96.48 | 92.39 | 210.66 | +0.263 |
| A seed 2 | 88.79 | 95.94 | 90.22 | 212.63 | +0.258 |
| A seed 5 | 92.25 | 106.44 | 87.63 | 211.86 | +0.268 |
| A seed 6 | 92.95 | 103.15 | 93.08 | 199.00 | +0.258 |
| B seed 3 | 106.28 | 100.57 | 97.33 | 211.86 | +0.268 |
| B seed 2 | 99.89 | 95.89 | 93.30 | 204.08 | +0.258 |
| B seed 5 | 103.39 | 104.28 | 96.78 | 216.03 | +0.268 |
| B seed 6 | 99.60 | 109.66 | 91.15 | 210.66 | +0.268 |

Constraints are 78.13, 78.14, 60 and 32.79 MHz. The smallest margin is `clk_lane` of A seed 2, 13.6% above its constraint.

```
Info: Max frequency for clock              '$glbnet$clk_lane': 96.04 MHz (PASS at 78.13 MHz)
Info: Max frequency for clock                '$glbnet$clk_rx': 96.48 MHz (PASS at 78.14 MHz)
```

Utilization is the same on every seed of a variant:

| | LUT4 sites | FF | DP16KD | I/O |
|---|---|---|---|---|
| A | 61,456 of 83,640 (73.5%) | 58,055 (69.4%) | 61 of 208 | 61 |
| B | 55,571 (66.4%) | 55,550 (66.4%) | 95 of 208 | 61 |

### Reproducible routes

The placement of A seed 3 was routed a second time while the release ran, from a copy of its `placed.json` in another folder (`PLACED=... flow/pnr.sh`). The route inputs had the same digest (672c61ba...), and `scripts/route_compare.py` found the two routes identical:

```
PASS routed.json db0dec57215b8294
PASS lane.config 9503b34b9d14fd59
PASS lane.sdf aeea49a95e725839
PASS report.json 1eec57af3e02d1b2
     $glbnet$clk_lane: 96.04 and 96.04 MHz, same
4 passed, 0 failed
```

The two bitstreams are identical too. A rerun of `make full` at 0b56efd on this machine with these tools therefore gives the figures above.

## Shell, lock and crossings

- Every placement's shell read back equal to the committed lock (8 of 8, `PASS locks equal: 8678 shell cells on the same bels`).
- Every routed shell equals that of B seed 3 and the digests of `runs/shell_digest.json` as committed at release 1.0 (7 of 7 compared, `1 passed, 0 failed` each; netlist 907a2832, placement 38c791cc, pins affefd66, clocks 301d037e). `runs/shell_digest.json`, `flow/shell_placement.json`, the shell's RTL, pins and constraints are those of release 1.0.
- `scripts/cdc_check.py` passed in both variants on seed 3 (`RESULT: PASS`, 53 crossings), each crossing with its routed delay against its bound, for example `time_count_gray` 1.635 ns and `link_event_resets` 6.457 ns of 12.5 ns in A.
- `scripts/setup_endpoints.py` found no endpoint with negative slack (A seed 3: `clk_lane` worst 2.39 ns, `clk_rx` 2.43 ns).
- `runs/placement-A.png` and `runs/placement-B.png` are drawn from the routed seed 3 of this run.

## Full-length rate runs

`make -C tests/top full`, frames of 10,240 data cycles, five runs at a time beside the place and route:

```
  imix A: worst deviation 0.998 packets over 170 streams, 2000229 cycles, 2107 s of wall time
  limit_a A: worst deviation 0.994 packets over 142 streams, 2006479 cycles, 2124 s of wall time
  limit_b B: worst deviation 0.997 packets over 144 streams, 2003199 cycles, 2073 s of wall time
  rate A: worst deviation 0.998 packets over 176 streams, 2000224 cycles, 2098 s of wall time
  rate B: worst deviation 0.999 packets over 160 streams, 2000206 cycles, 1981 s of wall time
5 passed, 0 failed
```

`rate` A carries all 176 streams with every slot filled. In `limit_a` clients 0 and 1 run nine streams each at exactly their slot (64 and 9,216 bytes) and keep the instantaneous bound with a peak of one credit on streams 0, 8, 160 and 161, and clients 14, 15, 18 and 19 are committed from half to all of their slot in mid-run (checked by `check_commit`, so 142 streams are under the run rule). Every stream under the run rule started exactly the credits it was issued.

## Testbench

- Every case in both variants: 42 of 42 (22 cases, `imix` and `nine_switch` in A only), 32,784 checks, 3,057 s at three at a time. The new cases `nine_streams`, `nine_rate` and `nine_switch` cover streams 159, 160, 175 and a foreign 176, a nine-stream client at exactly its slot, takes and a commit on a ninth stream, a calendar switch and a lane reset with nine-stream clients carrying traffic.
- Coverage models: 42 of 42 (1,955 s), then `RTL line coverage 97.6% (3294 of 3374 lines, 94.5% with the elaboration-time functions counted), goal 90%`. The lowest files are `rx_link_frame.sv` (87.7%) and `clocking.sv` (88.4%), as in release 1.0.
- Smoke case on the stitched netlists: `PASS smoke.case A: 689 checks, 0 failed` and `PASS smoke.case B: 827 checks, 0 failed` (4,202 s with their synthesis).
- Four-state run (Icarus): `3 passed, 0 failed` in each variant, 529 s with its builds. It had failed to build in the release 1.0 run; the rule fixed at f31615f now builds and runs in the release commit's own run.

## Not run or not checked

- `make shell-lock` was not run; the committed lock of release 1.0 was used.
- Seeds 1 and 4 were not tried with the fixed block RAM sites.
- The edge clocks are not timed by nextpnr (README known issue 8), and the receive centring and the PLL reset width still do not close on assumed figures (known issues 11 and 12); both need a shell change and are left for after this release.
- The full-length cases were not run on the synthesized netlist.
- Set-over-clear of pacer `STATUS` and `GLOBAL_STATUS` is checked in the pacer unit bench only; the host bridge cannot place a write in the exact cycle of an event at the top level.
