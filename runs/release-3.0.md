# Release 3.0 sign-off runs

Release 3.0 is commit e85fb04, on shell revision 2. `make release` ran from a clean clone of it with an empty build folder (09:16 UTC). At about 10:05 the machine's disk filled, and every step that was still writing failed with `No space left on device`. Two steps had completed: the full-length rate runs and the protocol models. Once space was freed (10:44), the other steps were run again in the same clone, with the same commands as `scripts/release_runs.sh`, three chains side by side. `.ci/run` ran from another clean clone beside the release run.

| Step | Result | Wall time | Run |
|---|---|---|---|
| `.ci/run` | 621 passed, 0 failed | 14 min 11 s | clean clone, beside `make release` |
| rate (`make -C tests/top full`) | 5 passed, 0 failed | 2,494 s | `make release` |
| model (`make model`, rumur installed by the tool check) | 5 passed, 0 failed | 66 s | `make release` |
| full (`make full`) | 8 passed, 0 failed; 7 of 7 shells equal; crossings PASS in both | 3,578 s | rerun |
| cases (`make -C tests/top all JOBS=4`) | 46 passed, 0 failed | 1,819 s | rerun |
| coverage | 97.9% of RTL lines (3,389 of 3,460), goal 90% | 2,011 s | rerun |
| xcheck (four-state, Icarus) | 6 passed, 0 failed | 317 s | rerun |
| netlist (smoke on both netlists) | failed: the netlist model of B did not build (`make ... Vtb_top.mk` exited 2), its objects written while the disk was full | 0 s | rerun, not repeated |
| netlist (smoke on both netlists), completed afterwards | 2 passed, 0 failed | 43 min 27 s | clean clone of e85fb04, empty build folder |

In the failed first pass, the cases step gave 42 passed and 4 failed, the four being the last cases to start (`smoke` and `switch` in both variants) with `echo: write error: No space left on device`, and `full` stopped in `scripts/shell_lock.py` with `OSError: [Errno 28]`. Neither is a result of the design.

## Full-size runs

```
8 passed, 0 failed
shell of A-seed3: 1 passed, 0 failed
crossings of A: RESULT: PASS
crossings of B: RESULT: PASS
```

| Run | clk_lane | clk_rx | usb_clk | clk_seq |
|---|---|---|---|---|
| A seed 3 | 90.44 | 112.18 | 106.17 | 186.85 |
| B seed 3 | 106.35 | 107.37 | 102.27 | 188.04 |
| all eight, clk_lane | 90.44 to 106.35 | | | |
| constraint | 78.13 | 78.14 | 60.00 | 32.79 |

Worst hold +0.202 ns. Every figure equals the first run of the new shell at f0556e6 (`runs/shell_revision2.md`), the same netlists, lock and sites. A takes 62,150 LUT sites and 58,328 flip-flops, B 56,265 and 55,823.

## Full-length rate runs

```
  imix A: worst deviation 0.999 packets over 170 streams, 2000219 cycles, 2311 s of wall time
  limit_a A: worst deviation 0.994 packets over 142 streams, 2006471 cycles, 2332 s of wall time
  limit_b B: worst deviation 0.997 packets over 144 streams, 2003198 cycles, 2262 s of wall time
  rate A: worst deviation 0.999 packets over 176 streams, 2000217 cycles, 2316 s of wall time
  rate B: worst deviation 0.998 packets over 160 streams, 2000221 cycles, 2241 s of wall time
5 passed, 0 failed
```

## Netlist smoke, completed afterwards

The smoke case on both synthesized netlists was run once more from a clean clone of e85fb04 with an empty build folder, alone on the machine beside other builds, with `make -C tests/top netlist JOBS=2` (16:10 to 16:54 UTC on 2026-12-24). It synthesized both variants at the bench's 200 data cycles (netlists sha256 a1e9f710b8398d72... for A and 1a3d285afc282425... for B), built their Verilator models and passed in both. The build folder reached 2.55 GB at its peak, sampled every 20 s.

```
PASS smoke A
PASS smoke B
  smoke A: worst deviation 0.975 packets over 176 streams, 12224 cycles, 1018 s of wall time
  smoke B: worst deviation 0.976 packets over 160 streams, 12221 cycles, 1017 s of wall time
2 passed, 0 failed
```

## Not run or not checked

- The smoke case on the synthesized netlists did not run inside the release run. It passed afterwards in a clean clone of the same commit (above).
- The link unit bench's own planted faults (43 of 44 at 6ef5a1a) and `make reproduce` (6 of 6 at f0556e6) were not run again at e85fb04, whose RTL and lock are the same.
- The edge clocks remain untimed, and every data sheet figure of the budgets is assumed.
