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
- The planted faults run four at a time and wait only for the unit and constraint steps, whose results serve as their clean runs. The smoke case gets a clean run of its own in a copy unless the top-level step has already passed it in both variants.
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
