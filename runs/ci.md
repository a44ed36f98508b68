# CI runs

`.ci/run` installs what it needs with apt, checks that every tool is on the path and runs `make test`, which is `scripts/ci_checks.sh`. Every run below was made in a fresh clone under /tmp with its own build folder, as `env -i HOME=$(mktemp -d) PATH=$PATH bash .ci/run`. Other builds shared the machine throughout, with a load average between 15 and 67 on 15 cores, so the times are upper bounds and only the comparison within one run means much.

## Sequential start

The script ran its steps one after another. We stopped the first run after 28 minutes, during the synthesis of variant B.

- The top-level step failed at once with 31 cases "model not built". The bench Makefile set `VARIANTS` below the rule that lists the models, so `models` had no prerequisites. With the variable set, variant B did not elaborate at 200 data cycles (`rx_calendar.sv:393`, a size-changing cast to zero). Both were fixed in 0d22e0c and fbfe541.
- The unit and lint steps all passed. Synthesis ran the shell and the two roles one after another on one thread, and the role of variant B had run for about 19 minutes when the run was stopped.

## Changes

- The steps run side by side on a scheduler. The run is pinned to ten cores with `taskset`, so tools that start one thread per core stay inside them, and each step asks for a number of cores. Twice as many cores are handed out as the run is pinned to, because synthesis, packing and linking spend most of their time on one thread.
- Long steps start first: the top-level cases, synthesis of the shell and both roles (`make -j 3 synth`), and the pacer unit. Lint runs both variants at once, the transmit, receive and statistics units run their independent targets with `make -j`, and the two packs run at once after synthesis.
- Verilated models are compiled through ccache with paths relative to the checkout, so a planted fault's copy can take unchanged files from the compilations of the clean steps. The copy of M02 took 13 of the 14 compilations of a transmit bench from the cache. In the third run below ccache served 120 of 492 compilations (24%). The top-level models gain less, because the bench compiles each of them as a few large groups of files, and a change anywhere in a group recompiles all of it.
- The planted faults run four at a time, and the results of the unit, constraint and top-level steps serve as their clean runs (see "Model build and step order" below).
- A step that exits non-zero, runs past 75 minutes, is stopped or reports "0 passed, 0 failed" counts as failed. A stopped run passes its signal on to every step's process group.

## Results

Step times in seconds. The first column is the old sequential script, the second the first parallel version (all 16 top-level cases, mutants after every other step), the third the current scheduler with the four-case CI set of the bench.

| Step | Sequential, f359f50 | Parallel, 76c9a05 | Parallel, 7acc2db |
|---|---|---|---|
| constraints | 1 | 2 | 2 |
| lint | 66 | 98 | 291 |
| unit-cdc | 67 | 126 | 280 |
| unit-hold | 45 | 115 | 214 |
| unit-host | 83 | 306 | 776 |
| unit-link | 26 | 101 | 302 |
| unit-pacer | 355 | 808 | 1403 |
| unit-rx | 128 | 157 | 513 |
| unit-stats | 144 | 498 | 860 |
| unit-tx | 110 | 301 | 285 |
| top | 0, failed (no model built) | 1, failed (no model built) | 2700, cut while compiling variant A |
| synth | stopped after 1100 in role B | 1407 | 2700, cut in role B |
| pack | not reached | 458 | redid the synthesis, stopped with the run |
| mutants | not reached | 1387, 2 caught and 4 failed | 2700, cut |
| whole run | stopped at about 1700 | 2791, 239 passed and 35 failed | 4353, 235 passed and 4 failed |

The load average was 15 to 45 in the first run, 25 to 57 in the second and 39 to 67 in the third, against 15 cores. The unit steps of the third run each took two to three times as long as alone, while the whole unit set finished in 23 minutes against 16 minutes of unit time in the sequential run. Apart from the top-level step and the planted faults (runs/mutants.md), every check that finished passed.

The long poles are the top-level models and the role synthesis. The bench compiles each Verilated model as three or four large translation units (`Vtb_top_vm_classes_*.cpp`), and one of them took over ten minutes on a loaded core. The role synthesis takes about 300 s of CPU per variant on one thread. On an idle machine we expect about 5 to 8 minutes for each model and 6 minutes for each role, with the planted faults as the last step, which is still above the twenty-minute aim. This has not been measured.

In the third run the pack step redid the synthesis that had just been cut, which is why pack is now skipped after a failed synthesis. The step limit was 45 minutes in these runs and is now 75.

## Failure handling

We ran the checks once without Verilator on the path (a folder of links to every tool but `verilator*`).

```
$ env -i HOME=$(mktemp -d) PATH=/tmp/noverilator/bin bash .ci/run
FAIL missing tool: verilator
0 passed, 1 failed

$ env -i ... PATH=/tmp/noverilator/bin CI_STEPS="constraints lint unit-link unit-host" bash scripts/ci_checks.sh
FAIL  unit-link                       0 passed    5 failed     0s
FAIL  unit-host                       0 passed    5 failed     1s
FAIL  lint                            0 passed    1 failed     1s
ok    constraints                     1 passed    0 failed     3s
1 passed, 11 failed
```

A time limit of five seconds on lint (`CI_STEP_TIMEOUT=5 CI_STEPS=lint`) gave `FAIL lint 0 passed 1 failed 5s` with "step timed out after 5s" in its log, and no Verilator process was left behind.

## Not done

- The last run (53d6e4b, load average 22 to 51) was stopped after 37 minutes, before its `mutants` step ended, so it printed no closing line. By then every other step had passed: constraints, lint, the eight units (pacer the longest at 605 s), synthesis (1227 s), pack of both variants (183 s) and the top-level step with 10 of 10 cases in both variants (2006 s). The twenty-minute aim is not shown.
- A separate run of all 16 cases in variant A at eac2879, before the bench fixes of fbfe541, passed 13 and failed `counter_carry`, `injectors` and `link_errors`. The full case set has not been run since.
- Of the planted faults, M02 and M07 are missed and M08 has not been judged, see runs/mutants.md.

## First complete run

A fresh clone of f600060 under /tmp, run as `env -i HOME=$(mktemp -d) PATH=$PATH bash .ci/run`, finished every step and passed, in 28 min 41 s from the start of the apt step to the last line. Two place-and-route runs of four threads each and a netlist model build shared the machine (load average 15 to 20).

```
ok    top                            10 passed    0 failed  1539s
ok    synth                           1 passed    0 failed  1128s
ok    unit-pacer                      4 passed    0 failed   342s
ok    constraints                     1 passed    0 failed     3s
ok    unit-bram                       5 passed    0 failed   257s
ok    unit-cdc                       14 passed    0 failed   126s
ok    unit-hold                      10 passed    0 failed    96s
ok    unit-host                       5 passed    0 failed   175s
ok    unit-link                      54 passed    0 failed    59s
ok    unit-rx                        28 passed    0 failed   118s
ok    unit-stats                     14 passed    0 failed   140s
ok    unit-tx                       106 passed    0 failed    85s
ok    lint                            1 passed    0 failed    34s
ok    pack                            1 passed    0 failed   146s
ok    mutants                         6 passed    0 failed  1293s
260 passed, 0 failed
```

The run is still above the twenty-minute aim. The top-level step (model builds and the ten runs) is the critical path at 26 minutes, with the planted faults after the unit steps in parallel with it.

## Local run at 839afaa

After the timing work on every unit we ran `make test` with `CI_JOBS=8` in the working checkout, while the eight full-size runs of `make full` placed beside it. Synthesis and the bram unit came from the build cache, so this is not a clean-clone run. The boundary step is new (every bit between shell and role leaves a flop).

```
ok    boundary                       32 passed    0 failed    15s
ok    unit-host                       6 passed    0 failed   112s
ok    unit-rx                        28 passed    0 failed   149s
ok    unit-tx                       106 passed    0 failed    98s
ok    unit-stats                     14 passed    0 failed   199s
ok    top                            10 passed    0 failed  1608s
ok    mutants                         6 passed    0 failed  1548s
293 passed, 0 failed

real	31m34.202s
```

The top-level step is still the critical path (27 minutes on the loaded machine), so the twenty-minute aim is still missed.

## Model build and step order

The top-level step was the critical path of both clean-clone runs above. We timed its parts in the work tree at c01ed04 on six cores (`taskset -c 0-5`), with both models built side by side as the bench Makefile did (`make -j 2 models`, each with `verilator -j 3` and `make -j 3`), then the ten CI runs six at a time. The machine was shared with place-and-route runs throughout (load average 22 to 31), so the figures are upper bounds.

| Part | Variant A | Variant B |
|---|---|---|
| Verilator | 35 s | 35 s |
| C++ build of the model | 506 s | 384 s |
| smoke | 134 s | 161 s |
| full_load | 214 s | 213 s |
| dut_faults | 139 s | 162 s |
| resets | 191 s | 192 s |
| lane_reset | 208 s | 224 s |

The two models were ready after 541 s and the ten runs took another 386 s. Nearly all of the build time is gcc. The bench passed `-O2` in `-CFLAGS`, which comes after Verilator's own levels on the command line, so the initial-value code (`*__Slow.cpp`, run once) was optimized like the rest. The tail was one output group of variant A, which holds `Vtb_top___024root___nba_sequent__TOP__11`, a single function of 12,915 lines with the sequential logic of the pacers. Compiled on its own, the file that holds it took:

| gcc level | Seconds |
|---|---|
| -O2 | 239 |
| -Os (Verilator's default) | 321 |
| -O1 | 20 |
| -O0 | 5 |

In its group of 14 files it kept one core busy for about eight minutes.

We changed the following:

- The models are compiled with `OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1` and no level in `-CFLAGS`. With the same six cores and load, both models were ready after 143 s (A 33 s and 111 s, B 34 s and 108 s), and the ten runs took 394 s. Every run stayed within 9% of its time at -O2, about as many faster as slower, which is inside the noise of the loaded machine (smoke 131 s and 158 s, full_load 210 s and 196 s, lane_reset 212 s and 221 s). The user time of the whole measurement fell from 3,192 s to 2,054 s.
- The top-level step is split into `top-A` and `top-B`. Each builds its own model and then runs its five cases at once, so one variant's cases no longer wait for the other model.
- The planted faults no longer wait for the unit steps, and no longer make a clean run of their own for a check that another step runs on the unchanged tree. `scripts/mutants.py run --clean-from CHECK TEST` takes the clean result of CHECK from TEST, which waits for that step's result file and passes only if the step passed (for `make top-smoke`, only if both top-level logs show `PASS smoke A` and `PASS smoke B`). The rows are run first and judged once those steps have ended. This saves two model builds and two smoke runs per CI run. A check whose step is not part of the run (`CI_STEPS`) still gets a clean run in a copy.
- While the planted faults only wait, they write an idle file and the scheduler takes their cores back, so a step they wait for can always start. The scheduler wakes every ten seconds to look for the file.
- Rows judged by the smoke case are started ahead of the unit rows, because each of them builds two models.

## Clean-clone runs after the change

Each run was a fresh clone of the branch under /tmp, run as `taskset -c 0-5 env -i HOME=$(mktemp -d) PATH=$PATH bash .ci/run`, so the run was pinned to six cores (`CI_JOBS` stays at ten, and the script takes the six it is given). The machine was shared with place-and-route runs and other builds throughout, with a load average of 11 to 64 on 15 cores, so every figure is an upper bound. The first column is the last clean-clone run before the change, which had ten cores.

| Step | f600060, ten cores | 6a2a49c, six cores | f85586b, six cores |
|---|---|---|---|
| top (both variants) | 1539 | | |
| top-A | | 578 | 500 |
| top-B | | 628 | 521 |
| synth | 1128 | 1301 | 1283 |
| pack | 146 | 47 | 41 |
| boundary | not in CI yet | 12 | 14 |
| mutants | 1293 | 1146 | 1033 |
| unit-pacer | 342 | 839 | 832 |
| unit-bram | 257 | 143 | 66 |
| unit-cdc | 126 | 61 | 51 |
| unit-hold | 96 | 83 | 43 |
| unit-host | 175 | 105 | 71 |
| unit-link | 59 | 30 | 28 |
| unit-rx | 118 | 97 | 91 |
| unit-stats | 140 | 150 | 125 |
| unit-tx | 85 | 82 | 70 |
| lint | 34 | 31 | 25 |
| constraints | 3 | 1 | 1 |
| whole run | 1721 (28 min 41 s) | 1729 (28 min 49 s) | 1540 (25 min 40 s) |
| checks | 260 passed, 0 failed | 293 passed, 0 failed | 293 passed, 0 failed |

The run at f85586b printed:

```
ok    top-A                           5 passed    0 failed   500s
ok    top-B                           5 passed    0 failed   521s
ok    synth                           1 passed    0 failed  1283s
ok    mutants                         6 passed    0 failed  1033s
ok    unit-pacer                      4 passed    0 failed   832s
...
293 passed, 0 failed
```

In that run the top-level step of variant A took 35 s in Verilator, 127 s to build the model and 342 s for its five cases, which ran at once (the longest was `lane_reset`, 340 s). Variant B took 37 s, 121 s and 367 s. Every planted fault was caught, and the planted faults took their clean results from the other steps:

```
clean   'make -C tests/unit/tx' passed in its own CI step, waited 80s after the rows
clean   'make top-smoke' passed in its own CI step, waited 0s after the rows
caught  M01 rtl/role/pacer_chooser.sv negate-condition [aef968c8] by 'make -C tests/unit/pacer' in 953s
caught  M05 rtl/role/role_regs.sv negate-condition [1e80e7ea] by 'make top-smoke' in 630s
```

The top-level steps are no longer the critical path. Synthesis is, because the two role syntheses run on one thread each and got about a third of a core on the loaded machine (role B took 1,218 s of wall time for 392 s of user time). The unit steps then started only when synthesis freed its cores, and the run ended with them and the pacer row of the planted faults.

We also ran 4cd0105, which started the planted faults at once beside both top-level steps and synthesis. Their eight model builds then ran at the same time as the two of the top-level steps, which took 1,117 s and 1,127 s, and by the time their rows had finished no unit step had started, because they still held four cores while they waited. We stopped that run after 21 minutes, and f85586b returns to starting them after the first top-level step and gives their cores back while they wait.

## A failing case after the change

To check that the split top-level step still fails on a bad result, we ran `CI_STEPS=top-A scripts/ci_checks.sh` in a scratch copy of 6a2a49c with one expected value of the smoke case changed (`expect 0x0018 2` instead of 1, not committed):

```
FAIL  top-A                           4 passed    1 failed   324s
    | FAIL smoke A (exit 1, /tmp/ci-demo/build/tb/logs/smoke-A-rtl.log)
    |   FAIL read 0x0018 gives 0x00000001, expected 2 under 0xffffffff (at 1983.233 us)
    | FAIL smoke.case A: 641 checks, 1 failed, 4279.9 us simulated
4 passed, 1 failed
```

## Not done

- The twenty-minute aim is not shown. Every run after the change was pinned to six cores on a loaded machine, where it is bound by CPU: both top-level models and their ten cases took 2,054 s of user time in the measurement above, the two role syntheses 745 s, and the planted faults build six more models and run six smoke cases and a pacer bench on top of that. We have not measured a run on the ten cores that CI is given, nor on an idle machine.
- The unit benches and the synthesis flow were not changed. The pacer unit (832 s here) and the pacer row of the planted faults (953 s) are now among the longest steps.
- Line coverage (`make -C tests/top coverage`) builds its models with the same new levels and has not been rerun.

## Clean clone of 2502156

A clean clone of 2502156 (the merged timing work of every unit, the small-reset synthesis step and the lock's flop inputs) was run as `env -i HOME=$(mktemp -d) PATH=$PATH bash .ci/run` without a core limit, beside seven full-size place-and-route runs (load average 20 to 58 on 15 cores). It passed in 18 min 38 s from the apt step to the last line:

```
ok    top-A                           5 passed    0 failed   971s
ok    top-B                           5 passed    0 failed   977s
ok    synth                           1 passed    0 failed  1053s
ok    mutants                         6 passed    0 failed  1054s
ok    unit-pacer                      4 passed    0 failed   720s
ok    unit-tx                       106 passed    0 failed    82s
ok    unit-rx                        28 passed    0 failed   102s
ok    unit-stats                     14 passed    0 failed   190s
ok    boundary                       32 passed    0 failed    11s
ok    pack                            1 passed    0 failed    59s
300 passed, 0 failed
```

The other steps (constraints, lint, the bram, cdc, hold, host and link units) passed as well. Synthesis and the planted faults are now the longest steps. The role synthesis runs in two yosys passes since 125b1fd, which did not make the step longer than before (1,053 s against 1,128 s at f600060).

## Clean clone of ac997d9

A clean clone of ac997d9 (routing without timing weights, the new lock, the shell reset flop, yosys on one thread in every CI step) was run on a newly set-up machine as `env -i PATH=... HOME=$(mktemp -d) CI=true bash .ci/run`, beside the synthesis of both variants (three yosys processes on one thread each) and nothing else. It passed in 8 min 42 s from the apt step to the last line:

```
ok    top-A                           5 passed    0 failed   431s
ok    top-B                           5 passed    0 failed   441s
ok    synth                           1 passed    0 failed   500s
ok    mutants                         6 passed    0 failed   485s
ok    unit-pacer                      4 passed    0 failed   335s
ok    unit-tx                       112 passed    0 failed    36s
ok    unit-rx                        28 passed    0 failed    45s
ok    unit-stats                     14 passed    0 failed    69s
ok    boundary                       32 passed    0 failed     3s
ok    pack                            1 passed    0 failed    18s
306 passed, 0 failed
```

The other steps (constraints, lint, the bram, cdc, hold, host and link units) passed as well. Synthesis is the longest step, on one yosys thread: 500 s here against 1,053 s with the thread pool at 2502156 on a machine at load 20 to 58.

## Clean clone of 2d5be28

A clean clone of 2d5be28 (the router2 search-box setting and the routing records on top of ac997d9) ran the same way beside two routing runs. It passed 306 of 306 in 10 min 59 s, with top-A in 530 s, top-B in 545 s, synthesis in 632 s and the planted faults in 586 s.

## Clean clone of a98754f

A clean clone of a98754f (the split choice select of 5be3fc7, the planted fault `choice_wrong_group`, and the lock and floorplan flow) ran `.ci/run` with an empty HOME beside nine place-and-route runs (load about 11 on 15 cores). It passed 306 of 306 in 17 min 8 s. The longest steps were synthesis (988 s), the planted faults (885 s), top-B (814 s), top-A (802 s) and the pacer unit (599 s), about 1.6 to 2 times their times beside two runs.

## Clean clone of 5713826

A clean clone of 5713826 (the statistics events FIFO's crossings added to the list, and the records) ran the same way beside seven routing runs. It passed 306 of 306 in 19 min 2 s.

## Clean clones of edef574 and 342cec1

A clean clone of edef574 (the span copies in the pacers, the builders' byte tables, the statistics store's address flops and the checkers' early decisions) ran `.ci/run` with an empty HOME beside nine place-and-route runs. It passed 305 of 306 in 21 min 38 s. The one failure was lint: the builders' byte tables had left `SIGNATURE_BYTES` unused, and Verilator's `-Wall` stops on an unused parameter.

```
FAIL  lint                            0 passed    1 failed    45s
    | %Warning-UNUSEDPARAM: rtl/lane_pkg.sv:37:27: Parameter is not used: 'SIGNATURE_BYTES'
```

294ac3c derives the signature lanes from `SIGNATURE_BYTES` again. A clean clone of 342cec1, which also holds the choice index copies, passed 306 of 306 in 18 min 19 s beside three routing runs, with synthesis in 1,056 s, the planted faults in 984 s and top-A and top-B in 887 s and 891 s.

## Clean clone of aa2afd3

A clean clone of aa2afd3 (the two-stage calendar entry lookup on top of 342cec1) ran the same way with no other run on the machine. It passed 306 of 306 in 17 min 37 s, with synthesis in 1,030 s, the planted faults in 953 s and top-A and top-B in 848 s and 860 s.

A clean clone of 39c1368 (the calendar's shared group lookup and the choice group size in `lane_pkg`, both without a change of behaviour) passed 306 of 306 in 17 min 1 s with no other run on the machine.

## 1944a7b

A clean clone of 1944a7b (`.ci/run`, empty HOME) passed 311 of 311 in 16 min 52 s, beside eight place-and-route runs; the five new checks are `tests/unit/lock`.

## be21468

A clean clone of be21468 (router1 as the default router, records) passed 311 of 311 in 23 min 15 s, beside twelve place-and-route runs (the eight of `make full` and four trial routes).

## acd8ff5

A clean clone of acd8ff5 (the records of the `make full` run at 188a047) passed 311 of 311 in 20 min 23 s, beside the synthesis of a clean-checkout `make full`.

## 3b1422b, the release commit

A clean clone of 3b1422b (`env -i`, empty HOME, `CI=true bash .ci/run`) passed 507 of 507 in 16 min 11 s, beside `make release` of the same commit (eight place-and-route runs with their synthesis, five full-length Verilator runs and three more check lanes), at a load average of 18 to 34 on 15 cores. The count grew from 311 by the reference model and bench self-tests (174, a CI step since 3b1422b), `tests/unit/io` (14) and `tests/unit/floorplan` (8).

| Step | Checks | Seconds |
|---|---|---|
| synth | 1 | 934 |
| mutants | 6 | 838 |
| top-B | 5 | 752 |
| top-A | 5 | 736 |
| unit-pacer | 4 | 538 |
| unit-stats | 14 | 229 |
| selftest | 174 | 171 |
| unit-bram | 12 | 151 |
| unit-tx | 112 | 93 |
| unit-link | 54 | 29 |
| boundary | 32 | 5 |

A clean clone of 60bc575 (the release records, the README and the four-state rule fix on top of 3b1422b) passed 507 of 507 in 18 min 17 s with no other run on the machine.

## 0b56efd, the release 2.0 commit

A clean clone of 0b56efd (`env -i`, empty HOME, `CI=true bash .ci/run`) passed 529 of 529 in 13 min 29 s, from 02:45 to 02:59 UTC, beside `make release` of the same commit and one trial route. The count grew from 507 by the bench self-tests at 176 streams (187), the transmit bench (118), the receive bench (28), the floorplan tests of the block RAM sites (11) and the pacer's new checks, which run inside its four runs.

| Step | Checks | Seconds |
|---|---|---|
| synth | 1 | 756 |
| mutants | 6 | 679 |
| top-A | 5 | 632 |
| top-B | 5 | 616 |
| unit-pacer | 4 | 582 |
| selftest | 187 | 120 |
| unit-stats | 14 | 119 |
| unit-bram | 12 | 109 |
| unit-rx | 28 | 80 |
| unit-tx | 118 | 60 |

A clean clone of f5e474e, before the pacer readback kept its sampling cycle, failed 4 of 529 (`unit-pacer` 1 of 4, and the planted-fault step, whose clean run of that bench failed), which is how the readback's changed sampling cycle was found.

A clean clone of 831eed1 (the release 2.0 records and the missing-rumur message on top of 0b56efd) passed 529 of 529 in 13 min 27 s with no other run on the machine.

## Shell revision 2

A clean clone of b57faff, the first with every bench of shell revision 2 merged, failed 9 of 621 in 11 min 56 s beside `make full` and `make reproduce`. The top-level bench still predicted each pair's delay as start + (length - 1) / 2 of its run, the rule before f4f0e1b, so `smoke` and both retrain cases failed in both variants (`every pair's delay is the middle of a longest run that the channel allows (5 differ)`), and the three planted faults judged by `make top-smoke` failed with them, their clean copy failing first. The bench now predicts the delay by the rules of `doc/link.rst`, "Training" (1959bc6), and `smoke` and both retrain cases then passed in both variants.

A clean clone of e85fb04, the release candidate of 3.0, passed 621 of 621 in 14 min 11 s, started beside `make release` with an empty build folder. The two retrain cases, now in CI in both variants, and the `unit-clocking` bench are new; the planted-fault table gained M09 and M10 in the new centring, and all eight active rows were caught.

| Step | Checks | Seconds |
|---|---|---|
| mutants | 8 | 848 |
| top-A | 7 | 839 |
| top-B | 7 | 803 |
| synth | 1 | 724 |
| unit-pacer | 4 | 579 |
| unit-stats | 14 | 126 |
| selftest | 193 | 119 |
| unit-bram | 12 | 110 |
| unit-rx | 28 | 86 |
| unit-link | 128 | 72 |
| unit-host | 6 | 69 |
| unit-clocking | 6 | 36 |

## Release 3.1

A clean clone of e506c2d passed 676 of 676 in 14 min 30 s, beside a `make full`. It adds the reset bench of the receive calendar registers to `unit-rx` (77 checks), the reset-domain rule as the step `resets` after synthesis, and the rule's probes in `unit-cdc` (19). `make release` of 3bed753 ran `.ci/run` itself on a fresh clone of HEAD with an empty HOME, last in its netlist lane, and it passed 680 of 680 in 14 min 20 s (the four new checks are those of `tests/unit/io`). All eight active rows of the planted-fault table were caught in both runs. A clean clone of d6b69c3, which shares the crossing list's loader between the two checks, passed 680 of 680 in 14 min 7 s.

## Release 3.2

`make release` of 29e58bc ran `.ci/run` on a fresh clone of HEAD, and it passed 680 of 680 in 18 min 38 s while a run of every top-level case shared the machine (load average up to 28 on 15 cores). A clean clone of b2c0cc2, which adds the relock unit test to `unit-rx` (79 checks), passed 682 of 682 in 19 min 7 s with nothing else running. A clean clone of cbae9cf, which shares the bench's reading of a statistics counter and the rx unit bench's Verilator recipe, passed 682 of 682 in 18 min 31 s, also alone. All eight active rows of the planted-fault table were caught in every run.

| Step | Checks | Seconds |
|---|---|---|
| mutants | 8 | 1,144 |
| top-A | 7 | 1,136 |
| top-B | 7 | 1,114 |
| synth | 1 | 1,071 |
| unit-pacer | 4 | 859 |
| unit-stats | 14 | 260 |
| unit-rx | 79 | 190 |
| unit-bram | 12 | 175 |

The top-level steps are about a third slower than at e85fb04, and the bench is not the cause: the smoke case of A ran 172 s on the model of 29e58bc and 168 s on that of HEAD side by side, and 124 s earlier in the same session with four cases at a time. The machine's speed varied over the session, and CI time follows it (known issue 5).

Two earlier clean clones were stopped before they ended and gave no result. The first, of 0731068, was stopped when b2c0cc2 changed a test. The second reused its folder and log while processes of the first were still running, so it was stopped too, and the clone of b2c0cc2 above ran in a folder of its own.
