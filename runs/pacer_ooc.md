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

