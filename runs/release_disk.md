# Disk space of make release

The `make release` run of release 3.0 filled the machine's disk about 50 minutes in (`runs/release-3.0.md`). `scripts/release_runs.sh` starts four lanes at once (place and route, the full-length rate runs, the checks chain of cases, coverage and the four-state run, and the netlist chain of the netlist smoke and the protocol models), and no step removed anything. We measured how much of the build folder each step writes, made each step remove what no later step reads, and made the tool check refuse to start a release without room for it.

## How the figures were taken

Every step except `make full` was run from a clean clone, with the commands of `scripts/release_runs.sh`, while a sampler wrote `du -sk` of every folder under `build/` and `build/tb/` every 20 s. The figures below are du's, in MB of 1,024 kB.

- Before the removals, at e760548 (main, the RTL and flows of e85fb04 with newer records): cases, coverage and xcheck in series in one clone, as in the release, and model then rate in a second clone. The netlist step was not run again here. Its figure comes from a smoke run of e85fb04 from a clean clone beside these runs, whose whole build folder was sampled every 20 s.
- With the removals, at 470ed45 on this branch: rate, then netlist, then the two RTL models of the cases step (`make -C tests/top -j 2 models DROP_OBJECTS=1`), the two coverage models one after the other as the coverage target builds them, and xcheck, in series in a third clone.
- `make full` was not run (eight place-and-route runs of about an hour). Its peak is taken from the finished folders of release 3.0's `make full` (the synthesis folders of e85fb04 and the eight run folders), not sampled. In that folder A seed 2's `routed.json` is empty, so A seed 3's (231 MB) stands in for it.

The steps ran on four cores shared with the machine's other work, so their wall times are not those of a release.

## Each step

| Step | Folders it writes | Peak at e760548 | Peak with the removals | Left at its end |
|---|---|---|---|---|
| full | `build/shell`, `role`, `lane`, `full` | 6,610 MB (finished folders) | 5,625 MB (estimated) | 3,665 MB (estimated) |
| rate | `build/tb/full` | 534 MB | 509 MB | 11 MB |
| cases | `build/tb/A`, `B`, the `-rtl` logs | 534 MB | 507 MB (models only) | 11 MB |
| coverage | `build/tb/A-coverage`, `B-coverage`, `coverage` | 671 MB | 295 MB | 49 MB |
| xcheck | `build/tb/xcheck-A`, `xcheck-B`, `xcheck-cells` | 259 MB | 226 MB | 226 MB |
| netlist | `build/tb/synth`, `netlist-A`, `netlist-B` | 2,487 MB | 1,347 MB | 659 MB |
| model | `build/model` | 3 MB | 3 MB | 3 MB |

Each Verilator object folder takes 257 to 724 MB and is read only to link its model: 266 and 257 MB for the RTL models of A and B, 317 and 305 MB for the coverage models, and 724 and 717 MB for the netlist models. With `DROP_OBJECTS=1`, which `make release` now passes to the rate, cases, coverage and netlist steps, `tests/top/Makefile` removes a model's object folder as soon as the model is linked. The rate and cases steps build their two models side by side, so their peak (both object folders just before linking) is barely lower, but 11 MB are left behind instead of 534. The coverage target builds its two models one after the other, so one object folder exists at a time. The netlist step no longer keeps the first netlist model's 724 MB while the second is built, and its synthesis folder loses the two `merged.json` files (137 MB). The four-state and netlist builds remove yosys's raw netlist (17 MB for the four-state run) once it is trimmed.

In the full-size runs, `flow/stitch.sh` removes `merged.json` (69 and 68 MB) once `lane.json` is written, and `flow/pnr.sh` removes `route_input.json` (126 MB in A, 117 MB in B) after a successful route, because every route makes it again from `placed.json`. After its reports, `scripts/full_runs.sh` removes each routed run's `netdump.json` (67 and 61 MB), and on every seed but the first also `placed.json` (191 and 175 MB, repeated in `routed.json`) and `lane.config` (39 and 36 MB, whose `lane.bit` stays). The first seed keeps both, because `make reproduce` and `scripts/route_compare.py` compare against them. The estimated peak of 5,625 MB is the synthesis folders without `merged.json` (449 MB) and the eight run folders at the moment the last route ends, with every other run's route input gone (5,176 MB).

We read every script that a later step or a release record reads. `routed.json`, `lane.sdf`, `report.json`, `hold.json`, `lane.bit`, every report text and `summary.json` stay in every run. The scripts that read the removed files are `scripts/full_runs.sh` itself (lock check on `placed.json`, placed paths and wire demand on `netdump.json`, before the removals), `make bram-sites` and `make reproduce`, which read a placement of the first seed, and `scripts/route_compare.py`.

## Lanes and the need

| Lane | Peak at e760548 | Peak with the removals |
|---|---|---|
| place and route | 6,610 MB | 5,625 MB |
| rate | 534 MB | 509 MB |
| checks (cases, coverage, xcheck) | 1,465 MB (sampled in one clone) | 507 MB |
| netlist, model | 2,490 MB | 1,347 MB |
| all four at once | 11,099 MB | 7,988 MB |

Before the removals each step of the checks chain left its models in place for the next, so the chain's peak was the three steps' sizes added (1,465 MB at the end of xcheck). With them, the chain's peak is the cases step's model build (507 MB), and coverage and xcheck stay below it (306 and 286 MB with what the earlier steps leave). The netlist step leaves 659 MB, which with the models' 3 MB stays under its own peak. The lanes' peaks fall at different times (the model builds of rate and cases in the first minutes, the netlist models at about half an hour, the last routes after about an hour), so their sum is an upper bound.

The tool check (`scripts/release_tools.sh`) takes the need as 14,000 MB and asks for a quarter more as margin, 17,500 MB free on the file system of the build folder and, when `BUILD` points elsewhere, also on that of `build/`, where the top-level benches always write. The margin covers the 20 s sampling, which can miss a short peak, yosys's temporary files in `/tmp`, and growth of the design. The check does not subtract what the build folder already holds. `RELEASE_DISK_NEED_MB` can raise the need and never lower it.

## The refusal

We ran `make release` on this branch with `BUILD` on a 2 GB tmpfs, then with an override above the real disk's free space, and with a malformed override. Each stopped before any step started and wrote no `build/release` folder:

```
$ BUILD=/var/cache/dibbler-flexe/build-tools/small make release
FAIL 2048 MB free on the file system of /var/cache/dibbler-flexe/build-tools/small, a release needs 8000 MB and a quarter more (10000 MB)
space: 104063 MB free on the file system of build, 10000 MB needed
tools or space missing, no run started
0 passed, 1 failed

$ BUILD=/var/cache/dibbler-flexe/build-tools/small RELEASE_DISK_NEED_MB=1 make release
FAIL 2048 MB free on the file system of /var/cache/dibbler-flexe/build-tools/small, a release needs 8000 MB and a quarter more (10000 MB)

$ RELEASE_DISK_NEED_MB=200000 make release
FAIL 104063 MB free on the file system of build, a release needs 200000 MB and a quarter more (250000 MB)

$ RELEASE_DISK_NEED_MB=8k make release
FAIL RELEASE_DISK_NEED_MB is not a whole number of MB: 8k
```

Without an override on the real disk the check passes (`space: 104063 MB free on the file system of build, 10000 MB needed`).

## The sampler

`scripts/release_runs.sh` now samples each step's own folders with `du -sck` every `DISK_INTERVAL` seconds (30 by default) and once after the step ends, into `build/release/<step>.disk`, and the peak goes into the step's result line. A sampler on the whole build folder writes `build/release/build.disk` and the summary line `build folder peak N MB`. A trial of the script with a stand-in `make` that writes 3 MB into each step's folder and leaves 1 MB (`DISK_INTERVAL=1`) gave `peak 4 MB` on every step and `7 passed, 0 failed`. A full release has not been run with the sampler.

## Results of the runs

The runs also checked the steps themselves: cases 46 of 46, coverage 97.9% (3,389 of 3,460 lines), xcheck 6 of 6 at e760548, and with the removals the netlist smoke 2 of 2 (smoke A and B on the netlist models, 1,316 s each) and xcheck 6 of 6. The models step at e760548 was run with `MODEL_THREADS=1` to stay within four cores, and `switch_handshake` then ran past its five minutes (4 of 5). Its disk figure does not depend on that.

## Not checked

- `make full` was not run with the removals, so its peak and what it leaves are estimates from file sizes, and the removals in `flow/pnr.sh`, `flow/stitch.sh` and `scripts/full_runs.sh` have run only in the netlist step (`stitch.sh`) and on a copied folder layout (`full_runs.sh`).
- Both rate runs were stopped once their models were linked and the first case had started (4 min into the case at e760548, 30 s with the removals). The case log held 196 bytes after 4 minutes. Their cases run in the models that were measured, so nothing larger is expected, but no finished rate log was measured.
- The cases and coverage steps were not run through their cases with the removals, only their model builds; their logs (0.2 MB) and coverage data (21 MB) are taken from the run at e760548.
- The netlist figure before the removals is from a run of e85fb04, not e760548; the two differ only in records.

## CI added to the release run

`make release` now also runs `.ci/run` on a fresh clone of HEAD with an empty HOME (`scripts/release_ci.sh`), last in the netlist lane, and removes the clone afterwards. A clean-clone CI run of e506c2d left 6.3 GB in its build folder (du at its end, not sampled). With the 662 MB that the netlist and model steps leave, the netlist lane's peak is taken as 7,000 MB, so the four lanes add up to 13,641 MB and the need was raised to 14,000 MB (17,500 MB free with the margin). The refusals above were seen with the need of 8,000 MB.
