# Full-size runs

We placed both variants of the full lane with `flow/pnr.sh` and tried to route them (nextpnr-ecp5 0.11.1, LFE5U-85F, CABGA554, grade 8, seed 1). The netlists come from `make synth` at commit f359f50. Commits made since then change the role (ebefdd1, 0d22e0c, 8dd8696) and the shell (b610dfb, which registers the role's read data in the shell). The lock and the digests below describe the shell of f359f50, so with the current shell `flow/preplace.py` stops on the missing cell names and the digest check fails, as they should, until a new reference run qualifies the new shell. The machine was shared and ran at a load of 20 to 56 on 15 cores, so every time below is long.

Neither variant routed. The shell lock was made from the placement of the reference run, but the one run with the lock stopped in the placer, and no second seed and none of the checks on a routed netlist (hold, crossings, shell comparison of routed variants) could be run. `make full` has therefore not been run end to end.

## Utilization

Figures after packing, from the nextpnr log. The estimates are the requirements' totals for variant A, which variant B must meet within 5 %. A LUT4 here is a LUT site, so each carry cell counts twice and each LUT RAM counts its two RAM-mode LUTs.

| Resource | Device | Variant A | Variant B | Estimate |
|---|---|---|---|---|
| LUT4 (`TRELLIS_COMB`) | 83,640 | 56,565 (67.6 %) | 54,496 (65.2 %) | 50,000 |
| LUT RAM write ports (`TRELLIS_RAMW`) | 10,455 | 908 | 242 | |
| FF (`TRELLIS_FF`) | 83,640 | 50,963 (60.9 %) | 51,624 (61.7 %) | none given |
| DP16KD | 208 | 61 | 95 | 120 |
| I/O | 365 | 61 | 61 | 61 |

Variant A is 13 % and variant B 9 % over the LUT estimate, and block RAM is inside it. Part of the overrun is the one recorded for the receive checkers in `runs/rx_ooc.md`. Nothing was trimmed.

## Place and route

Each run took about 75 minutes to place: 60 to 63 minutes in the analytic placer, most of it in strict legalisation (3,328 of 3,785 s in variant A), and 14 minutes of annealing refinement. Routing then failed to converge. router2 brought the overused wires down for 14 iterations and then lost ground on every iteration after that, while each iteration grew from under a minute to more than four.

| Router iteration | 1 | 4 | 8 | 14 | 18 | 22 |
|---|---|---|---|---|---|---|
| Variant A, overused wires | 85,634 | 22,413 | 9,558 | 7,753 | 9,706 | 13,285 |
| Variant B, overused wires | 92,913 | 25,790 | 11,260 | 9,289 | 11,500 | 15,204 |

```
Info:     iter=14 wires=1312545 overused=7753 overuse=7832 archfail=NA
Info:     iter=22 wires=1339569 overused=13285 overuse=13529 archfail=NA
```

We read this as routing congestion, not as a router fault, because both variants behave alike. The placement pictures of that time (since replaced, see `runs/block_ram_rows.md`) showed the role spread over the whole die at an even, high density, with the transmit role on the left two thirds as intended. The analytic placer has a density setting (`--placer-heap-beta`), but a run with 0.7 in place of the default repeated the default run figure for figure (`legal = 1816895` and `1178531` in the first two iterations of variant B in both), so the setting does not reach the ECP5 placer and was dropped. We stopped that run after two iterations.

We stopped both routers after 64 minutes, at iteration 24 (variant A, 15,370 overused wires) and 23 (variant B, 16,503).

## Timing after placement

nextpnr's estimate after placement, before routing. Routing normally lowers these figures.

| Clock | Required | Variant A | Variant B |
|---|---|---|---|
| `clk_lane` | 78.125 MHz | 60.27 MHz, fails | 53.11 MHz, fails |
| `clk_rx` | 78.125 MHz | 94.89 MHz | 95.10 MHz |
| `usb_clk` | 60 MHz | 52.09 MHz, fails | 72.78 MHz |
| `clk_seq` | 32.79 MHz (30.5 ns, the fastest assumed) | 232.02 MHz | 232.02 MHz |
| `eclk_tx`, `eclk_rx` | 273.4375 MHz | not timed | not timed |

`clk_lane` fails in both variants and `usb_clk` in variant A. No worst-path list exists for these figures. nextpnr prints its critical paths only after routing, and a run with `--no-route` writes an empty `critical_paths` section, so the paths, their logic levels and their units are unknown, and no unit was timed out of context for them. `usb_clk` serves only the host bridge in the shell, which reached 112.7 to 114.7 MHz out of context (`runs/host_ooc.md`), so its figure here comes from where the placer put the bridge.

## Shell lock and comparison

The two routing runs were stopped before they wrote a netlist. We repeated both placements with `--no-route --write`. nextpnr is deterministic for a given netlist, seed and settings, and both repeats gave the placement checksums of the first runs (`0xae5db126` for A, `0x346525df` for B). `scripts/shell_lock.py` turned the variant A placement into `flow/shell_placement.json` (8,299 cells, none of them in the role), and `scripts/shell_compare.py` wrote the digests of that shell to `runs/shell_digest.json`.

Comparing the placed variant A with the placed variant B, which had no lock, fails as it must:

```
shell: 8299 cells, 8299 placed, 61 pins, 17 clock cells
FAIL shell netlist differs: 0 only in the first, 0 only in the second, 33 changed (first: shell.bus_master.result_data_LUT4_Z_14_D_LUT4_Z_D_LUT4_Z)
FAIL shell placement differs: 0 only in the first, 0 only in the second, 8159 changed (first: $PACKER_GND)
0 passed, 1 failed
```

The placement failure is expected, and so are 28 of the 33 netlist differences. Those are flops of the transmit link CRC that take their data on `DI` from a LUT in the same slice in one placement and on `M` in the other (`SD` 1 against 0), which follows from the placement and should agree once the lock holds. The other 5 are a finding. Five LUTs of the register bus read path (`shell.bus_master.result_data...`) have a different `INITVAL` in the two variants. The role drives some bits of its register read data with constants that depend on the variant, and nextpnr's packer folds those constants into the shell LUTs across the boundary. The shell netlist that yosys writes alone is the same for both variants, and the comparison names constant nets alike, so only the folding shows. The shell is therefore not yet identical in both images. A fix must stop the folding at the boundary. b610dfb registers the role's read data, acknowledge, error and build word in the shell for this reason, but no placement of the new shell has been compared yet.

The same comparison of variant A with itself against the committed digests passes (1 passed, 0 failed).

We then started variant B with the lock, from a netlist that adds ebefdd1 to f359f50 and has the same shell. The lock applied to every shell cell, and the analytic placer stopped at once:

```
shell lock: 8170 cells bound, 129 already in place
Info: Placed 125 cells based on constraints.
terminate called after throwing an instance of 'std::out_of_range'
  what():  dict::at()
```

The same lock works with the analytic placer on a small test design whose every cell is locked. Two more runs narrowed the cause without finding it:

- Locking every shell cell except carry and LUT RAM cells (6,834 bound) stopped the same way, so those clusters are not the cause.
- Setting each shell cell's `BEL` attribute instead of binding it lets the placer take them as its own constraints (`Placed 8295 cells based on constraints`, against 125 without the lock), and it still stops with the same exception.

No carry chain of the lane mixes shell and role cells, but 50 flops take their data on `DI` from a LUT on the other side of the boundary in the reference placement (for example `role.checkers.time_now` from the shell's `time_count_rx` decoder), which nextpnr packs into one slice. A pair of which only one cell is fixed is our best candidate. It was not tested, and `make full` cannot pass until the lock is accepted.

| Check | Before | After |
|---|---|---|
| Shell cells named by nextpnr's counters | 3,408 generated carry cells counted as shell | 244 counted as shell, every one named after its chain |
| Shell netlist, synthesized A against B | 21 cells differ by boundary net names and role tie-offs | equal (7,215 cells) |
| Shell netlist, placed A against B | not compared | 33 cells differ, 5 of them LUTs folded with role constants, open |

## Router1 at b610dfb

After the router2 runs we placed both variants again from the netlists of `make synth` at b610dfb (the registered role outputs in the shell, the builder and pacer timing fixes), with nextpnr's default router1 in place of router2, `--threads 4`, seed 1 and no lock, on a lightly loaded machine. The runs were started by hand with the options of `flow/pnr.sh` except the router and thread count.

| Figure | Variant A | Variant B |
|---|---|---|
| `TRELLIS_COMB` | 56,405 (67 %) | 54,747 (65 %) |
| `TRELLIS_FF` | 51,135 (61 %) | 52,074 (62 %) |
| DP16KD | 61 | 95 |
| analytic placer, then annealing | 3,035 s, 620 s | 3,227 s, 484 s |
| `clk_lane` after placement | 57.28 MHz, fails | 56.89 MHz, fails |
| `clk_rx` after placement | 85.84 MHz | 87.70 MHz |
| `usb_clk` after placement | 74.46 MHz | 60.95 MHz |

The shell's registered role outputs brought `usb_clk` of variant A from 52.1 to 74.5 MHz after placement. `clk_lane` stays about 20 MHz short in both.

router1 had 281,822 arcs to route in variant A. It was still routing when the session's work had to be handed in, and the runs were stopped there:

| Variant | Router time | Arcs remaining | Seconds per 1,000 iterations at the end |
|---|---|---|---|
| A | 1,969 s | 95,813 | 10 |
| B | 1,888 s | 218,495 | 99 |

```
A: Info:     368000 |    63648     301900 |  265   703 |     95813|      10.35    1968.72|
B: Info:     117000 |    21854      95145 |  309   691 |    218495|      98.68    1888.40|
```

Variant A was clearing about 75 arcs a second and might have finished in another half hour. Variant B had slowed tenfold, which points to the same congestion as the router2 runs, and worse in B. Neither run gives routed timing, and `flow/pnr.sh` still names router2.

## Not run

- No run routed (router2 diverged, router1 was stopped unfinished), so there is no routed Fmax, no hold result (`scripts/hold_check.py`), no crossing check (`scripts/cdc_check.py`) and no bitstream of the full lane.
- No run used the shell lock to the end (see the crash above). `make full`, which runs both variants on seeds 1 to 4 with the lock and then the report, the shell comparison, the crossing check and the pictures, was not run.
- Seeds 2, 3 and 4 were not run.
- The edge clocks are not timed by nextpnr in any run.
