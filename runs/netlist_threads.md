# Netlist smoke case of variant A and threaded opt_clean

The smoke case failed on the synthesized netlist of variant A at c5c6c7e while its RTL passed. The cause is yosys 0.69 (git sha1 v0.69), not the RTL, the cell models or the small-reset step. Its `opt_clean` runs on a thread pool, and on the same input it sometimes removes the write ports of live memories, crashes or hangs. Since 2930f28 every synthesis run of the flow uses one thread, and synthesis fails if a memory is removed as never written.

## Cause

The three netlists of the RTL of c5c6c7e use the same cell types with the same parameter values, except that the committed two-pass netlist has none of the 242 flops with a synchronous set and an enable (mostly the builders' live-value tables), whose resets the small-reset step moved into the data path. No cell type or parameter value appears in a failing netlist alone, so the cell models are not where the netlists part. The netlists differ in their memories:

| Role synthesis | Smoke case | Memories missing from the netlist |
|---|---|---|
| two passes, as committed | 2 of 641 checks failed, every statistics counter 0 | the statistics store (`statistics.store.rows`, 18 DP16KD) |
| one pass, script of c01ed04 | 2 of 641 checks failed, every RX_PACKETS 0 | the receive calendar's two LUT RAMs (16 DPR16X4); the checkers' banks hold 136 DPR16X4 instead of 568 |
| two passes, no flop marked | passed, 641 checks | none (60 DP16KD, 852 DPR16X4) |

In each failing log, `opt_mem` removes every bit of the lost memory as a lane that is never written:

```
lane_role.statistics.store.rows: removing const-x lane 0
...
lane_role.statistics.store.rows: removing const-x lane 614
```

With no write port left, every read of the store is 0, which is what the host read back for all 320 counters and the latency figures.

The first pass of the two-pass flow does not depend on the small-reset limit, so the failing and the passing two-pass runs ran the same commands on the same RTL. Their logs are the same byte for byte up to one `opt_clean` call, where they part:

```
3.23.7. Executing OPT_CLEAN pass (remove unused cells and wires).
Removed 317 unused cells and 589 unused wires.    (failing run)
Removed 264 unused cells and 544 unused wires.    (passing run)
```

The one-pass run parts from them at `opt_clean` 3.23.21 (78 cells against 0). The small-reset step was therefore a bystander, and the limit-0 run passed because its first pass happened to come out right.

## Reproduction

We ran the first pass of the role synthesis to the end of the coarse stage (`synth_ecp5 -nowidelut -noflatten -run begin:map_ram`) on the RTL of 9d8b6c4, three runs at a time beside other builds:

| yosys threads | Runs | Log as the clean run (hash 82a36d40b9) | Memories lost | Crashed |
|---|---|---|---|---|
| default (15) | 9 | 7 | 1 run, 10 checker banks, at `opt_clean` 3.10.14 | 1 run, segmentation fault in `opt_clean` 3.23.28 |
| 1 | 6 | 6 | none | none |

The coarse stage took 80 to 84 s of wall time on the thread pool and 100 to 146 s on one thread.

`tests/cases/opt_clean_threads/repeat.sh` shows the same fault on twelve small memories. It sets `YOSYS_WORK_UNITS_PER_THREAD=1` so that every `opt_clean` call takes the pool, and fails unless every run is clean:

| `YOSYS_MAX_THREADS` | Runs | Clean | Memory lost | Crashed or hung |
|---|---|---|---|---|
| 4 | 100 | 67 | 9 | 24 (segmentation faults, `dict::at()`, `malloc(): unaligned tcache chunk detected`, one hang stopped after 20 s) |
| 1 | 200 | 200 | 0 | 0 |

## Fix

- `flow/synth_shell.sh`, `flow/synth_role.sh` and `tests/top/Makefile` (for the netlist and four-state builds) export `YOSYS_MAX_THREADS=1` (2930f28), and so does `scripts/ci_checks.sh` for every CI step (4a07904).
- `flow/memory_check.sh` fails the shell and role synthesis when a log holds `removing const-x lane`, because no memory of the lane is meant to be unwritten. It fails on the logs of both failing netlists and of the lost-memory reproduction run, and passes on the log of the passing netlist and on both variants at 2930f28. The role stage's digest covers it.

## Results

| Netlist | Smoke case |
|---|---|
| A, RTL of c5c6c7e, threaded, two passes | failed, 2 of 641 checks, 1,205 s |
| A, RTL of c5c6c7e, threaded, one pass | failed, 2 of 641 checks, 1,207 s |
| A, RTL of c5c6c7e, threaded, two passes, no flop marked | passed, 641 checks, 1,312 s |
| A, 2930f28 (RTL of 9d8b6c4), one thread | passed, 641 checks, 0 failures, 1,298 s |
| B, 2930f28 (RTL of 9d8b6c4), one thread | passed, 827 checks, 0 failures, 1,718 s |

## Not checked

- Where in `opt_clean` the threads collide was not traced, because the installed yosys is stripped. The crashes in `dict::at()` and the allocator point at shared state, but that is not shown.
- Netlists made before 2930f28 (packing, place and route, the lock's reference placement) were synthesized on the thread pool. Of the synthesis logs kept in the build cache, only the two failing ones hold a removed memory, but a run that went wrong after memory mapping would not show in that search.
- Out-of-context and bring-up synthesis run by hand (`flow/pacer_ooc.sh`, `flow/host_ooc.sh`, `flow/bringup.mk`, the unit `ooc.sh` scripts) still use the thread pool unless the caller sets the variable.
- The fault was not reported to yosys from here.
- The four-state build on one thread was not run through. `make -C tests/top xcheck VARIANTS=A` at 4a07904 stops before simulation because Icarus finds DP16KD declared both in `sim/ecp5/DP16KD.sv` and in yosys's `cells_sim.v`, which has nothing to do with the thread setting. It was left as it is.
