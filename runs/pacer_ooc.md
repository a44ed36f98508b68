# Pacer out-of-context timing

The 160 pacers with their choosers (`pacer_array`) were synthesized and placed alone by `flow/pacer_ooc.sh 1`: yosys `synth_ecp5 -nowidelut`, then nextpnr-ecp5 0.11.1 `--85k --package CABGA554 --speed 8 --out-of-context --placer static --seed 1 --freq 104.17`. The target is a third above `clk_lane` (78.125 MHz), to leave room for what the full device takes back. Three shapes were placed: variant A (20 clients of 8), variant B (80 of 2) and variant A after the 16 added streams (22 of 8). One client of each variant was synthesized for the per-stream figures. The machine ran at a load of 20 to 35 on 15 cores, which does not change the results.

## First run: 103.7 MHz in variant A

At commit 76c9a05 variant A missed the target by 0.5 MHz. The critical path was the check that flags a take that does not land:

```
Info:   clk-to-q  0.40  0.40 Source take_landed_TRELLIS_FF_Q_291.Q
Info:      logic  0.18  7.34 Source take_error_TRELLIS_FF_Q_CE_LUT4_Z.F
Info:      setup  0.00  9.64 Source take_error_TRELLIS_FF_Q.CE
Info: 1.48 ns logic, 8.17 ns routing
ERROR: Max frequency for clock 'clk_lane': 103.70 MHz (FAIL at 104.17 MHz)
```

The sticky `TAKE_ERROR` bit was set from an OR over all 160 registered take bits of a position, whose flip-flops sit beside their streams across the whole array. Six LUT levels were cheap, but 8.2 ns went to routing.

## Fix

Commit ebefdd1 registers one OR per client first and checks the 20 (or 80) client bits a cycle later. `TAKE_ERROR` is now set one cycle later than before, which the host cannot tell apart, because it reads the bit through the register bus. The pacer bench (`make -C tests/unit/pacer`, including `take_error`) passed in all three shapes before the commit.

## Results

| Build | Before (76c9a05) | After (ebefdd1) | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|
| A, 160 streams | 103.70 MHz, fail | 118.33 MHz | 22,819 | 31,377 | 2 |
| B, 160 streams | 122.01 MHz | 120.67 MHz | 20,655 | 30,697 | 2 |
| A, 176 streams | 112.37 MHz | 116.27 MHz | 24,968 | 34,453 | 2 |

After the fix the critical path of every build is the register read of the rate copy, block RAM output to `reg_rdata` (8.3 to 8.6 ns, 5.0 ns of it logic including the 4.1 ns block RAM clock-to-out). The accumulator and chooser loops are not among the worst paths.

## Size per stream

| Build | LUT4 | CCU2C | LUT4 equivalents per stream | FF per stream |
|---|---|---|---|---|
| A, 160 streams | 8,723 | 5,799 | 127 | 196 |
| B, 160 streams | 7,759 | 5,319 | 115 | 192 |
| A, 176 streams | 9,470 | 6,376 | 126 | 196 |
| one client of A (8 streams) | 989 | 330 | 206 | 269 |
| one client of B (2 streams) | 615 | 110 | 418 | 497 |

A CCU2C counts as two LUT4. The plan budgets 190 LUT4 per stream. In the whole array a stream costs 115 to 127, because the register window, the divider and the rate copy are shared, and the one-client builds carry all of that shared logic on a few streams. Flip-flops are the pacers' largest resource (about 37% of the device in variant A), which the plan's LUT figure does not show.

## Not checked

- Only seed 1 was run. The full device's placement of the pacers among the other units is reported in the full-size run records, not here.
- The 176-stream build is the pacer array alone. The rest of the role at 176 streams has not been synthesized.

## Group copies for the full die

The first placement of the whole lane at d9ca29b put the pacer array over about two thirds of the die, and the pacers then led the lane's list of worst endpoints. One `apply` flop drove the load enable of all 160 streams (886 of the 3000 worst endpoints in variant A, 1049 in B), the reset and the clear and run pulses did the same, and a take from the builders crossed the die and then passed about five LUT levels before the chooser's `choice_valid` flop (15.0 ns estimated in A):

```
15.04 ns  role.pacers.g_client[6].u_chooser.choice_valid_TRELLIS_FF_Q.DI (63,7)
    0.52 role.builders.position[0].builder.write_stream_number_TRELLIS_FF_Q_5.Q (27,31)
    9.99 role.pacers.take_lands_LUT4_Z_111.F (64,11)
14.10 ns  role.pacers.g_stream[6].u_stream.enabled_TRELLIS_FF_Q.CE (87,29)
    0.52 role.pacers.apply_TRELLIS_FF_Q.Q (25,38)
    9.66 role.pacers.g_stream[6].u_stream.load_LUT4_Z.F (118,6)
```

Commit 3495ed0 gives every group of eight streams its own copies of the reset, the two takes and the commit, clear, refuse and run pulses, each a flop that drives only its own group. The takes are registered before any compare, so a take now lands one cycle after the builder raises it, and the pacing notes show that the chooser's hold-off still prevents a second take of one credit. Takes that do not land are checked through registered ORs per group and per span of four groups, and each stream keeps `holding` as a flop. Commit 5ca1cf6 registers the rate copy's block RAM output once more in the fabric, which was the critical path of every build out of context. Neither changes an access time.

Synthesis keeps every copy. In the netlists of A and B each of the 13 replicated signals has one `TRELLIS_FF` per group (20 in A and B, 22 at 176 streams), for example 280 flops for `take_client_group` in A.

### Results

Both runs used `flow/pacer_ooc.sh 1` as above, with nextpnr-ecp5 0.11.1. The first row is the last recorded run (ebefdd1, unchanged up to d9ca29b) and was not run again.

| Build | ebefdd1 | 3495ed0 | 5ca1cf6 | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|
| A, 160 streams | 118.33 MHz | 113.75 MHz | 142.80 MHz | 23,222 | 32,235 |
| B, 160 streams | 120.67 MHz | 117.29 MHz | 135.48 MHz | 20,880 | 31,435 |
| A, 176 streams | 116.27 MHz | 117.12 MHz | 124.92 MHz | 25,526 | 35,391 |

At 3495ed0 the critical path was still the rate copy read (8.5 to 8.8 ns, 4.1 ns of it block RAM clock-to-out). With the fabric register it is gone, and the worst paths are now these:

```
A     req_addr -> clear_next, run_start_next (5 LUT) -> run_start_group flop   7.00 ns, 5.71 ns routing
B     credit_late -> count chain -> holding (3 LUT) -> holding flop           7.38 ns, 5.80 ns routing
A176  req_addr -> run_start_next (5 LUT) -> run_start_group flop              8.01 ns, 6.71 ns routing
```

The copies, the take check and the `holding` flops add 858 flip-flops to variant A (32,235 against 31,377 at ebefdd1) and 403 LUT4 (9,126 against 8,723).

### Logic levels on the listed paths

Out of context the cross-die wires are short, so the levels below were counted from the RTL and the netlist names, not measured on the whole die.

| Path | d9ca29b | after |
|---|---|---|
| `apply` to a stream's load | flop, wire across the array, 1 LUT, clock enable | 1 LUT, wire to 21 flops (0 LUT after it), then 1 LUT inside the group |
| take to `choice_valid` | builder flop, wire across the die, about 5 LUT | builder flop, wire, group flop (0 LUT), then about 4 LUT inside the group |
| take to `take_landed` | builder flop, wire, 3 LUT | group flop, 2 LUT |
| `client_landed` to `take_error` | 80 flops across the array (B), 4 LUT | per group 2 LUT, per span 1 LUT, then 2 LUT |
| `rst_lane` to a stream's LSR | wire across the die, 1 LUT | wire to 21 reset copies (0 LUT), then 1 LUT inside the group |
| `load_active` to `running` | flop, wire across the array, 2 LUT | group copy, 2 LUT |
| `running` to the deadline chain | 1 LUT and a 16-bit carry | unchanged |

### Unit bench

At 5ca1cf6 `make -C tests/unit/pacer` passed lint and all 16 checks in A, B and A at 176 streams with the CCU2C models. The bench now expects a take to land a cycle after it is raised and the unit to leave reset a cycle after `rst` falls. On the RTL of d9ca29b it fails `edf_order`, `take_drop` and `drain` (B, 20,000 cycles), so the new take timing is what it checks. With `PACER_TAKE_DELAY=4`, the builders' own delay from sample to take, variant A passed all 16 checks over 50,000 cycles. Seven planted faults that touch the changed lines (`short_holdoff`, `take_without_credit`, `take_of_offer`, `take_error_lost`, `take_ignored`, `rate_off_by_one`, `rate_kept_over_reset`) were all caught by `tests/unit/pacer/mutants.py`. The other thirteen were not run again.

### Not checked

- The bench does not check that a request in the cycle after `rst` falls is dropped.
- The whole lane was not synthesized or placed again, so the new full-die path lists do not exist yet.
- The decode of the single-cycle pulses now drives a wire to every group flop after up to five LUT levels. Out of context this is 7 to 8 ns. On the whole die the wire is long, and the next step would be to decode the address flags a cycle earlier, which adds one cycle to every access.
- The path from `running` through `credit` to the deadline chain (22 endpoints in B) is split by placement, not by logic, and was left alone.
- Only seed 1 was run.


## Register stages for the placed lane

In the first placement of the whole lane at 839afaa (variant A, placed without timing weights, so the figures only rank the paths) the pacer array still held the two worst `clk_lane` paths of the die and four other groups near the top of the list:

```
17.37 ns  role.pacers.req_addr_TRELLIS_FF_Q_ -> role.pacers.g_stream  (19 endpoints)
    0.52  role.pacers.req_addr_TRELLIS_FF_Q_10.Q (29,32)
    8.40  role.pacers.run_start_next_LUT4_Z.F (33,37)
   17.37  role.pacers.g_stream[64].u_stream.run_restart_TRELLIS_FF_Q.M (114,83)
15.23 ns  role.pacers.take_valid_group_TRELLIS_FF_Q_ -> role.pacers.g_client  (5 endpoints)
12.82 ns  role.pacers.g_client -> role.pacers.g_client  (125 endpoints)
12.24 ns  role.pacers.g_client -> role.pacers.g_stream  (711 endpoints)
    0.52  role.pacers.g_client[3].u_chooser.rst_TRELLIS_FF_Q.Q (101,38)
    6.07  role.pacers.g_stream[26].u_stream.refused_TRELLIS_FF_Q_LSR_LUT4_Z.F (75,79)
   12.24  role.pacers.g_stream[26].u_stream.overflow_TRELLIS_FF_Q.LSR (17,55)
10.72 ns  role.pacers.target_TRELLIS_FF_Q_ -> role.pacers.select_TRELLIS_FF_Q_  (91 endpoints)
10.64 ns  role.pacers.req_addr_TRELLIS_FF_Q_ -> role.pacers.reg_rdata_TRELLIS_FF_Q_  (21 endpoints)
```

The group copies of 3495ed0 had moved the long wires behind flops for the loads and the takes, but three kinds of path were left. The address decode still ran through about seven LUTs in the same cycle as the wire to the far groups' pulse copies. A take still passed about six LUTs from its group copy to the chooser, and the chooser's `choice_valid` fed back into the same landing logic. The reset copy of a group reached flops of eight streams that the placer had spread over most of the die.

### Fix

- The request is decoded into registered flags in a new `FLAGS` state, including the read kind, so `DECODE` and the read multiplexer start from flops and `reg_rdata` is an AND-OR of flops (commits 4e2c1f7 and 18a7564).
- The single-cycle pulses (run start and stop, clear, refuse, apply) are registered once beside the control, and every group copies the registered pulse. A new `HOLD` state covers the extra cycle before `ACT`.
- The stream select is decoded per group from a copy of the group match and the low three bits of `target`, which leaves one LUT in front of each `select` flop.
- Every stream takes its own copy of `rst` beside its flops instead of the group's.
- Every stream registers whether the group's copy of a take names it (`take_named`). The take then lands two cycles after it is raised instead of one, and the chooser's hit is formed from `take_named` and `holding` with `choice_valid` applied last. The pacing notes argue that no credit is taken twice, and the new bench check `take_once` shows it.

The register accesses take one cycle more (local registers and decode errors, 3 cycles) or two (stream writes, `RUN` writes and refused commits 5, stream reads 8, commits 40, `PERIOD` 43). The pacing notes give the new table, and every access stays far inside the bus time-out of 256 cycles.

### Logic levels on the listed paths

The LUT levels after the launching flop were counted with `scripts/lut_levels.py paths NETLIST START END --max N` on the out-of-context netlists of variant A (`build/pacer/pacer_a.json` of `flow/pacer_ooc.sh`). The counter was then a script of the pacer unit, and the merged one prints the same on the pacer netlists of both variants. A carry chain counts as one level. The column "placed" counts the LUT cells of the worst placed path above, which comes from the whole-lane synthesis and can differ from the unit netlist. With `--max 4` the script fails on the path into `reg_rdata` at c01ed04 (6 levels) and passes at 18a7564.

| Path | placed at 839afaa | c01ed04 | 18a7564 |
|---|---|---|---|
| `req_addr` to a group's run, clear, refuse or apply copy | 7, then a 9 ns wire | 5 | flags 4, pulse 2, group copy 0 |
| `take_valid_group`, `take_client_group` to `choice_valid` | 6 and 7 | 6 | 4 to `take_named`, then 4 to `choice_valid` |
| `choice_valid` to `choice_valid` | 6 | 6 | 2 |
| group reset copy to a stream's LSR | 1, wires of 6 ns on each side | 1 | 1 from the stream's own copy |
| `target` to `select` | 2 | 2 | 2 to the group copy, then 1 |
| `req_addr` to `reg_rdata` | 8 | 6 | 4 (from `status_read`) |

In variant B at 4e2c1f7 the loop from `choice_valid` to itself is 3 levels and `take_named` to `choice_valid` 5, because the hit of a client there ORs only four terms and synthesis merged the gating differently. The deepest path of the whole array netlist went from 6 to 5 levels (in variant A a held-credit count step to the peak's enable, which is inside one stream and was not changed).

Synthesis keeps every new copy. The netlist of variant A at 4e2c1f7 has 160 `rst_stream` flops, 20 `target_in_group`, 60 `target_low_group`, 320 `take_named` and 5 pulse flops, and the 120 group copies of the pulses and run flags.

### Results

`flow/pacer_ooc.sh 1` was run at c01ed04 and at 4e2c1f7, with yosys 0.69 and nextpnr-ecp5 0.11.1, the whole flow limited to two cores. 18a7564 changes only the read multiplexer. Its variant A was synthesized and placed alone with the flow's own yosys and nextpnr commands (9,327 LUT4 and 34,397 flip-flops against 9,329 and 34,385 at 4e2c1f7) and reached 155.06 MHz, with a stream's `running` through `credit` into the deadline chain as the critical path (6.45 ns, 4.83 ns routing). Variants B and A at 176 streams were not placed at 18a7564.

| Build | c01ed04 | 4e2c1f7 | LUT4 | TRELLIS_FF | TRELLIS_COMB |
|---|---|---|---|---|---|
| A, 160 streams | 135.69 MHz | 144.38 MHz | 9,162 to 9,329 | 33,803 to 34,385 | 23,258 to 23,425 |
| B, 160 streams | 134.12 MHz | 159.01 MHz | 7,967 to 8,418 | 33,003 to 33,585 | 20,863 to 21,314 |
| A, 176 streams | 137.78 MHz | 144.89 MHz | 9,943 to 10,211 | 37,119 to 37,757 | 25,441 to 25,709 |

Out of context the array is placed compactly, so none of the listed paths was critical before or after. At c01ed04 the critical path of every build was the held-credit count of one stream (`credit_late` through the count chain to `holding`, 7.3 to 7.5 ns, 5.6 to 5.9 ns of it routing). At 4e2c1f7 it is the same count in variant A (6.9 ns, 5.9 ns routing), in variant B a stream's `select` through its load LUT to a flag's clock enable (6.3 ns, 5.7 ns routing), and at 176 streams a stream's accumulator sign through `credit` into the deadline chain (6.9 ns, 5.3 ns routing):

```
A   Info: 1.04 ns logic, 5.88 ns routing   credit_late -> count chain -> count flop
B   Info: 0.57 ns logic, 5.71 ns routing   select[147] -> load LUT -> rated CE
```

The change adds 582 flip-flops in variant A (1.7%), 582 in B and 638 at 176 streams, and 167, 451 and 268 LUT4.

### Unit bench and planted faults

At 4e2c1f7, at 18a7564 and with the builder model fix below, `make -C tests/unit/pacer` passed lint and all 17 checks in A, B and A at 176 streams with the CCU2C models. The bench now expects the new access times and a take that lands two cycles after it is raised. The new check `take_once` takes a stream holding one credit and names it again 1 to `LEVELS` + 6 cycles later, and requires the count to stay at 0 and `TAKE_ERROR` to be set. Two new planted faults, a landing not gated by `choice_valid` and a hold-off started from the registered landing, are both caught by `take_once` at a gap of one cycle, where the count wraps to 255. The 16 other planted faults of `tests/unit/pacer/mutants.py` and the four with moved anchors (`start_late`, `commit_keeps_phase`, `take_without_credit`, `take_of_offer`) were run at 18a7564, and all were caught except `take_at_once`. That fault sets the builder model's delay from sample to take to 0, but the model kept its pending takes in a ring of four cycles, so a delay of 0 acted as 4 and the offer still moved. It was missed at c01ed04 as well. The ring now has eight cycles and new takes are chosen before the cycle's takes are raised, so a delay of 0 takes in the cycle of the sample, `take_named` sees no moved offer and fails as it must, and every other check passes with such immediate takes.

### Not checked

- The whole lane was not synthesized or placed with these changes, so the placed path figures above are the only whole-die evidence, and they are from before the fix.
- At 18a7564 only variant A was placed out of context. Only seed 1 was run, and the spread between 144.38 and 155.06 MHz for nearly the same netlist is most likely placement noise, because both critical paths lie inside one stream, which 18a7564 did not touch.
- The compare from a group's take copy to `take_named` is 4 LUT levels in the netlist, although 11 inputs need only 2. The copy and the 16 `take_named` flops of a group drive only their own group, so the wire should stay short.

## 176 streams in variant A

At eefb0c1 variant A carries 176 streams in its 20 clients: streams 160 to 175 are the ninth stream of clients 0 to 15, and `pacer_array` takes `VARIANT` instead of `CLIENTS` and `PER_CLIENT`. `flow/pacer_ooc.sh` now builds only the two variants. The 22 x 8 shape is gone, because it placed 22 clients where the lane has 20 slots, and the one-client shapes are gone, because the array can no longer be sized below a variant.

### Results

`flow/pacer_ooc.sh 1` was run on the RTL of eefb0c1, with yosys 0.69 and nextpnr-ecp5 0.11.1. For the figures before the change, the release commit's pacer RTL (0b55c8f) was synthesized and placed in the same session with that commit's own commands for variants A (20 x 8) and B (80 x 2). Seed 1 only, except where noted.

| Build | RTL | Fmax clk_lane | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_COMB |
|---|---|---|---|---|---|---|
| A, 160 streams | 0b55c8f | 159.64 MHz | 9,359 | 5,799 | 34,776 | 23,455 |
| A, 176 streams | eefb0c1 | 158.45 MHz | 10,373 | 6,392 | 38,868 | 25,911 |
| B, 160 streams | 0b55c8f | 157.04 MHz | 8,406 | 5,319 | 33,976 | 21,302 |
| B, 160 streams | eefb0c1 | 161.84 MHz | 8,510 | 5,319 | 34,096 | 21,406 |

Both variants meet the 104.17 MHz target with room, so no RTL was changed. The 16 streams cost 1,014 LUT4, 593 CCU2C and 4,092 flip-flops out of context, or about 138 LUT4 equivalents (a CCU2C counts as two) and 256 flip-flops per added stream. The flip-flops per added stream are above the array's average (217 at 160 streams), because a nine-stream chooser has a fourth level and holds 190 flip-flops against 118 for eight streams (counted by `g_client` in the netlist), 1,152 in all. Variant B grows by 104 LUT4 and 120 flip-flops (the four-bit stream index).

The critical path of variant A lies inside one stream and is split by placement, not by logic, as in earlier runs:

```
Info:   clk-to-q  0.40  0.40 Source g_stream[126].u_stream.acc_TRELLIS_FF_Q_32.Q
Info:    routing  3.12  5.15 Net g_stream[126].u_stream.credit (82,33) -> (17,33)
Info:      setup  0.00  6.31 Source g_stream[126].u_stream.deadline_TRELLIS_FF_Q_15.DI
Info: 1.62 ns logic, 4.70 ns routing
```

Seed 2 of variant A, placed from the same netlist with the script's nextpnr command, reached 142.65 MHz on the same kind of path (stream 115, 7.01 ns, 5.39 ns routing). In variant B the critical path is the status OR tree from `client_status` to `status_read` (6.18 ns, 5.06 ns routing), which was also the critical path of B at 0b55c8f (6.37 ns). At 0b55c8f variant A was limited by a held-credit count (6.26 ns). nextpnr reports one critical path per clock, so the worst paths through the nine-way choosers and the ninth streams' take check were not listed. They can be no longer than the 6.31 ns reported in seed 1.

### Unit bench

The bench now takes `VARIANT`, and its reference model uses the membership map of `lane_pkg` for takes, choices, status reads and commits. `make -C tests/unit/pacer` lints both variants and runs variant A at 176 streams with the behavioural carries and with the CCU2C models, and variant B, each for 200,000 run cycles. The new checks are these:

| Check | Requirement |
|---|---|
| `ninth_stream` | Every ninth stream is taken, starts every credit it gets, and keeps its own rate and closed-form credit count, including stream 174, committed in mid-run. |
| `edf_nine` | Whenever a nine-stream client's ninth stream and another of its streams hold credits, the choice is the earliest deadline, and the ninth stream both wins and loses such choices. |
| `membership` | Every register of stream 176 and a commit to it answer an error, while stream 175 is served. A take naming index 8 of a client 16 to 19, or index 15, is flagged and lands on no stream, even while the stream that its low three bits would name holds a credit. |
| `set_wins` | A credit lost in the cycle of a `STATUS` clear keeps `OVERFLOW`, a take error in the cycle of a `GLOBAL_STATUS` clear keeps `TAKE_ERROR`, and a refusal in the cycle of a clear keeps `REFUSED`. |
| `take_error` (added case) | `TAKE_ERROR` stays clear after the builders' own takes. |

The set-wins cases for `OVERFLOW` and `TAKE_ERROR` take no latency from the documents. For each delay from the event's cause (a commit of rate 1/40 on a stream that holds 255 credits, or a stray take) to the access, the bench first reads, which shows whether the event came before the access, and then writes and reads, which must show the opposite. At the last delay at which the read shows nothing yet, the event and the clear meet. The window serves one request at a time, so a refusal and a clear never meet in a stream of the array, and `REFUSED` is checked on a `pacer_stream` of the bench's own.

### Set wins over clear against release 1.0

The bench of 9f38d3f was run on the pacer RTL of the release commit 0b55c8f, in variant B, because that array has no ninth streams. Its array was changed only in its header and take copy, to the new ports: `VARIANT` in place of `CLIENTS` and `PER_CLIENT` (taken from `slots_of` and `base_per_client_of`), four-bit `choice_stream` and `take_stream`, and a four-bit group copy of `take_stream` compared with `INDEX_BITS'(s % PER_CLIENT)`. Its stream, chooser, divider and carry files were used as they are. The result, against the RTL of eefb0c1:

| Check | 0b55c8f | eefb0c1 |
|---|---|---|
| `set_wins` | 3 of 44 failed | 44 passed |
| `peak_credits` | 1 of 103 failed | 103 passed |
| other 20 checks | passed | passed |

```
FAIL detail set_wins at cycle 192: REFUSED cleared by a clear in the cycle of a refusal
FAIL detail set_wins at cycle 8887: take error 2 cycles before a clear: read 0 after the clear, 0 before
FAIL detail set_wins at cycle 220979: OVERFLOW 37 cycles after a commit: read 0 after the clear, 0 before
FAIL detail peak_credits at cycle 220979: addr 0000 read 0001ffff, expected 0005ffff
```

The `peak_credits` failure is the model's `STATUS` word after that same clear, which expects `OVERFLOW` set. A first attempt that kept the release's three-bit group copy of `take_stream` failed `edf_order`, `take_drop` and `drain` as well, because a four-bit port assigned to a packed three-bit copy shifts the second take's index. That attempt is not counted.

### Planted faults

`tests/unit/pacer/mutants.py` now plants its faults in variant A at 176 streams (20,000 run cycles), because the array can no longer be built as four clients. Five anchors moved with the rewrite and carry the same fault: `short_holdoff` (`3'(LEVELS)`), `take_without_credit` and `landing_ungated` (the offer is now indexed through `client_of_stream`), `take_of_offer` (the take compare through `group_of` and `index_of_stream`) and `holdoff_from_landed` (the landings of the client's members, ninth included). Nine faults were added for the new logic. Row M01 of `tests/mutants.tsv` already follows its line (`holdoff != 3'd0`).

| Fault | Check that must fail | Result |
|---|---|---|
| `ninth_takes_flagged`: the take check ignores ninth-stream landings | `take_error` | caught ("TAKE_ERROR set by the builders' takes") |
| `ninth_commit_shifted`: the ninth-stream select matches the next client's ninth stream | `ninth_stream` | caught (stream 160 issued 71 credits in its schedule against 1) |
| `ninth_never_chosen`: the ninth leaf never wins | `edf_nine` | caught (client 4 chose 2 of nine, expected 8) |
| `index_three_bits`: the take compare uses three bits of the index | `membership` | caught (a take of index 8 of client 17 took a credit of stream 136) |
| `window_of_160`: the window ends at stream 160 | `membership` | caught (STATUS of stream 175 refused) |
| `commit_past_last`: a commit to stream 176 is accepted | `membership` | caught |
| `clear_wins_overflow`, `clear_wins_refused`, `clear_wins_take_error`: the release's clear-wins flags | `set_wins` | all caught |

All 32 faults of `tests/unit/pacer/mutants.py` were run and every one was caught by the check named for it, so none is listed as equivalent. Two runs of the script printed `15 passed, 0 failed` each. `start_late` and `credit_on_positive` ran in a first run that was stopped before its tally, and were judged from their logs, where the named check fails and the bench exits non-zero. Row M01 was run with `scripts/mutants.py run --clean "make -C tests/unit/pacer" M01` and caught in 407 s (variant A, variant B and the CCU2C run failed, lint passed). The clean run of `make -C tests/unit/pacer` on 831b216 printed `4 passed, 0 failed` in 5 min 36 s on two cores. Six faults (`start_late`, `credit_on_positive`, `short_holdoff`, `take_without_credit`, `take_of_offer`, `take_at_once`) ran on the bench of 9f38d3f, which differs from 831b216 only in a longer bound on the drain waits.

### Not checked

- Seeds 1 (A and B) and 2 (A only) were placed, not the four seeds of a release, and the whole lane at 176 streams was not synthesized or placed here.
- The interface notes still say that a clear wins over an event in the same cycle. The bench follows the RTL of eefb0c1.
- `REFUSED` is checked only on the bench's own stream, because no sequence of window accesses can make a refusal meet a clear.

## Status readback without per-stream registers

The full lane at 176 streams did not legalise with a 20-bit status register per stream held in reset (`runs/placement_176.md`), so the readback now gates the selected stream into the per-client register and adds one register after the OR across clients, which keeps the cycle in which a read samples the stream. The bench's first run of the version without that register failed `set_wins` and `peak_credits`, because reads then sampled a cycle later. `make -C tests/unit/pacer` then passed 4 of 4 (every check of A at 176 streams, B and the CCU2C run), and `flow/pacer_ooc.sh 1` gave:

| Build | Fmax `clk_lane`, seed 1 | LUT4 | CCU2C | FF |
|---|---|---|---|---|
| A, 176 streams, per-stream status registers (above) | 158.45 MHz | 10,373 | 6,392 | 38,868 |
| A, 176 streams, gated readback | 145.37 MHz | 11,626 | 6,392 | 35,368 |
| B, per-stream status registers (above) | 161.84 MHz | 8,510 | 5,319 | 34,096 |
| B, gated readback | 153.49 MHz | 8,356 | 5,319 | 30,916 |

Both stay above the 104.17 MHz target. The readback costs 1,253 LUT4 and saves 3,500 flip-flops in A.

