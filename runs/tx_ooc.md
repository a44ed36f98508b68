# Transmit units out of context

`make -C tests/unit/tx ooc` synthesizes `tx_builders` and `tx_calendar` alone in each variant (yosys `synth_ecp5 -nowidelut`) and places and routes them with nextpnr-ecp5 `--out-of-context --freq 104 --seed 1` on the LFE5U-85F, grade 8, CABGA554. The 104 MHz target is `clk_lane` (78.125 MHz) plus a third, which the full device takes back.

The builders of variant A are placed with `--placer heap`, everything else with `--placer static`. On the builders of variant A the static placer does not converge, because the 136 DPR16X4 of the client state cluster. On main before this work it was still at a RAM overlap of 20% after 12,000 iterations, and on the new design we stopped it after 25 minutes and 8,682 iterations, again at 20%. The full-lane flow places with the heap placer too.

## Results

Fmax is the routed maximum frequency of `clk` on seed 1. The cell counts are yosys's after synthesis.

| Unit | Variant | Commit | Placer | Fmax | LUT4 | CCU2C | FF | DP16KD | DPR16X4 |
|---|---|---|---|---|---|---|---|---|---|
| tx_builders | A | 4b26c23 | heap | 84.37 MHz | 8,030 | 446 | 3,544 | 40 | 136 |
| tx_builders | A | 8dd8696 | heap | 119.33 MHz | 8,108 | 369 | 3,624 | 40 | 136 |
| tx_builders | B | 4b26c23 | static | 82.25 MHz | 8,641 | 420 | 3,587 | 40 | 0 |
| tx_builders | B | 8dd8696 | static | 122.55 MHz | 9,073 | 353 | 3,797 | 40 | 0 |
| tx_calendar | A | 8dd8696 | static | 142.21 MHz | 1,170 | 34 | 735 | 0 | 0 |
| tx_calendar | B | 8dd8696 | static | 110.17 MHz | 3,854 | 39 | 1,699 | 0 | 0 |
| tx_builders | A | 97e34da | heap | 122.62 MHz | 8,134 | 366 | 3,679 | 40 | 136 |
| tx_builders | B | 97e34da | static | 120.13 MHz | 9,130 | 353 | 3,860 | 40 | 0 |
| tx_builders | A | 4c6aa1f | heap | 121.48 MHz | 8,138 | 363 | 3,719 | 40 | 136 |
| tx_builders | B | 4c6aa1f | static | 118.91 MHz | 9,111 | 353 | 3,900 | 40 | 0 |
| tx_calendar | A | 4e135fa | static | 183.76 MHz | 1,231 | 37 | 936 | 0 | 0 |
| tx_calendar | B | 4e135fa | static | 135.46 MHz | 3,826 | 42 | 2,062 | 0 | 0 |

The calendar was not changed. Its figures match the ones taken on main before this work (142 MHz and 110 MHz).

With the heap placer the builders of variant B reach 108.44 MHz. Their critical path then runs from the CRC table's block RAM, whose output register is not used, through the table's select and the CRC forwarding into the write stage (4.26 ns clock to output, 9.22 ns in all). It is the path to watch in the full lane, which uses the heap placer.

## Cause

In variant B the loop state came out of a DP16KD without its output register, went through the live-value table select and the address forwarding, and addressed the template and settings block RAM in the same cycle. The forwarding included the start decision of the stage ahead, and with it the settings-written check of `builder_settings`:

```
Info:   clk-to-q  4.26  4.26 Source states.write_port[1].read_port[1].bank.block_ram.memory.0.1.DOB9
Info:    routing  1.59  5.86 Net states.write_port[1].read_port[1].bank.block_ram.memory.0.1_DOB17[27] (28,46) -> (47,49)
...
Info:    routing  1.81  11.98 Net memory_address[13] (46,47) -> (69,46)
Info:      setup  0.17  12.16 Source settings.copy_memory[1].lane_memory[3].memory.0.0.ADB5
Info: 5.70 ns logic, 6.46 ns routing
```

Variant A keeps the loop state in LUT RAM, so its first limit was the FCS insertion in the output stage. The byte lanes were found there with signed compares that yosys builds as carry chains:

```
Info:   clk-to-q  0.40  0.40 Source position[0].builder.output_remaining_TRELLIS_FF_Q_11.Q
...
Info:      setup  0.00  11.85 Source tx_blocks_TRELLIS_FF_Q_58.DI
Info: 3.40 ns logic, 8.45 ns routing
```

## Fix

- The template or settings word is addressed in the fetch stage from the forwarded state, which is all registers, and the address forwarding of the read stage is gone. The word feeds the start state in the decide stage directly and reaches the CRC step through a register.
- The CRC step moved to the write stage, so the CRC is no longer part of the loop state. It has its own live-value table, read in the fetch stage and written a cycle after the loop state, with one forwarding path for a client that returns two cycles after its last block. Its pipeline was added to `model/client_state.m`.
- A settings write now blocks the starts of the next cycle only, since the settings word is read one cycle before the decide stage.
- The byte classes moved from the fetch stage to the decide stage, and the FCS byte lanes are found from a table in the write stage, two stages ahead of the insertion.
- The host port of `builder_settings` registers the block RAM word before the settings check, which adds one cycle to every access of the builder window.

The ports keep their cycle behaviour. The pipeline depth from schedule to block output is unchanged, and `take_valid`, `take_client`, `take_stream` and `tx_start_valid` still follow the schedule by four cycles.

Three pairs of runs on uncommitted trees came before the final one, and each exposed the next limit: 84.47 and 88.04 MHz (A and B) with the address moved, limited by the FCS insertion, 93.56 and 89.43 MHz with the insertion split, limited by the host settings check (A) and by the byte classes behind the forwarding (B), then 100.39 and 99.57 MHz, limited by the FCS lane compares that had moved into the FCS 1 stage.

The critical paths now are the zero-byte removal in FCS 1, which leaves 1.2 ns of slack in both variants:

```
tx_builders A: Info:   clk-to-q  0.40  0.40 Source position[1].builder.fcs_crc_TRELLIS_FF_Q_7.Q
               Info:      setup  0.00  8.38 Source position[1].builder.output_crc_TRELLIS_FF_Q_5.DI
               Info: 2.02 ns logic, 6.36 ns routing
tx_builders B: Info:   clk-to-q  0.40  0.40 Source position[0].builder.fcs_crc_TRELLIS_FF_Q_19.Q
               Info:      setup  0.00  8.16 Source position[0].builder.output_crc_TRELLIS_FF_Q.DI
               Info: 2.02 ns logic, 6.14 ns routing
```

## Cost

Variant B grows by 432 LUT4 and 210 FF. Part of it is the CRC's own live-value table, whose 80 live flags need a write decode and two read multiplexers, and part the registers of the byte classes and the host read stage. We have not broken the figure down further. Counted as LUT4 equivalents (CCU2C as two), A shrinks by 76 and B grows by 298. The DP16KD count is unchanged at 40 in both variants, since the 33-bit loop state and the 32-bit CRC each fit one 36-bit block RAM per bank where the 65-bit state took two.

## Not checked

- Only seed 1 was run, and nextpnr reported no hold figures.
- The 108.44 MHz of variant B with the heap placer and the stopped static run of variant A are single runs outside `make ooc`.
- These are out-of-context runs. The builders have not yet been timed in the full lane.

## Full-die paths

After placement of the whole lane at d9ca29b, nextpnr estimated `clk_lane` at 51.2 MHz (A) and 62.6 MHz (B), although every transmit unit had passed 104 MHz out of context. The transmit paths that failed were long wires into deep cones. The calendar's `sched_client` flops sit at one end of the die and fed about five LUT levels of choice multiplexer and state-table lookup in the builders at the other (14.90 ns in A, 17.74 ns in B). The calendar's register lookups ran a 160-entry multiplexer, the used-flag lookup and the legality compare in one cycle (13.92 ns in A), and its write enables came straight from that check. The shell's `rst_lane` drove every calendar flop across the die (282 endpoints in A). Inside the builders, the state write flag was decoded from the write kind before it crossed to the live-value table (83 endpoints in B), and a builder block reached the injector's 32-bit `INJECTED` enable in the cycle it arrived (32 endpoints in A). These estimates use fixed cell delays, so they rank the paths and are not sign-off figures.

```
14.90 ns  role.builders.position[0].builder.read_choice_stream_TRELLIS_FF_Q.DI (60,29)
    0.52 role.transmit_calendar.sched_client_TRELLIS_FF_Q.Q (11,68)
    9.17 role.builders.position[0].builder.read_choice_stream_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1.F (88,28)
```

We fixed them as follows:

- `tx_builders` registers `sched_*` before any decode. Each position keeps three kept copies of its client, one each for the builder, the state read and the signature read. The transmit path grows by one cycle. The builders' own stages and the four cycles from the sampled choice to `take_*` are unchanged.
- The calendar looks up the schedule in two stages (four pairs, then the group), so `sched_*` follow the frame counter by two cycles. Register slot and used-flag lookups also take two stages, the legality check a third, and a calendar write lands from registers a cycle after the answer. Every calendar access is now answered six cycles after its request instead of four.
- The overhead-cycle and boundary flags and the next frame's index are registers, and the received overhead, frame lock and alignment are registered at the calendar's input.
- The builders register the state, CRC and signature write flags and the settings register the `SEQ` access flag one stage ahead.
- The injector registers `inject_kind` and `inject_client`, and its count, arm bit and `INJECTED` see an injection a cycle late. Its block path stays one register, because the sideband `tx_block_client` leads `tx_blocks` by exactly that register.
- Every unit registers `rst` once more (the calendar once per calendar and once for the rest, the builders once per builder, once for the settings and once for the state flags, the injector once) and uses only the copies. The synthesized netlists hold every copy: 2 + 1 reset flops in the calendar, 2 + 1 + 1 in the builders, and 10 (A) or 14 (B) flops for each of the two read-client copies.

Out of context, each unit was run on seed 1 before (d9ca29b, rerun for this record) and after:

| Unit | Variant | Placer | d9ca29b | After | Commit |
|---|---|---|---|---|---|
| tx_builders | A | heap | 119.33 MHz | 121.48 MHz | 4c6aa1f |
| tx_builders | B | static | 122.55 MHz | 118.91 MHz | 4c6aa1f |
| tx_calendar | A | static | 142.21 MHz | 183.76 MHz | 4e135fa |
| tx_calendar | B | static | 109.94 MHz | 135.46 MHz | 4e135fa |
| error_injector | | static | 189.86 MHz | 223.61 MHz | 9930d14 |

The injector has no `make ooc` target. It was synthesized alone with the same yosys and nextpnr options. The builders of variant B lose 3.6 MHz (120.13 MHz at 97e34da), which lies within the spread of single-seed runs, and their limit is still the CRC table's block RAM output into the CRC forwarding:

```
tx_builders B: Info:   clk-to-q  4.26  4.26 Source crcs.write_port[1].read_port[1].bank.block_ram.memory.0.0.DOB5
               Info:      setup  0.00  8.41 Source position[1].builder.write_crc_TRELLIS_FF_Q_19.DI
tx_calendar B: Info:      setup  0.00  7.38 Source entry_a0_TRELLIS_FF_Q_4.DI
               Info: 1.65 ns logic, 5.73 ns routing
```

The calendar grows by 61 LUT4 and 201 FF in A and by 363 FF in B, where it loses 28 LUT4. The builders grow by 95 FF and 30 LUT4 in A and by 103 FF and 38 LUT4 in B.

Out-of-context runs do not show the wires across the die, so we counted the LUT levels of the listed paths from the RTL:

| Path | Before | After |
|---|---|---|
| `sched_client` to the builders' choice and state lookups | long wire, then 5 levels | long wire into a register, which drives the lookup locally (about 3 levels in A and 5 in B) |
| `lookup_cal` to `entry_legal` and `slot_entry` | 7 to 9 levels | three stages of at most 4 levels each |
| `entry_legal` to the calendar write enables | 5 levels over 70 tiles | registered write, then a 3-level decode |
| calendar to `sched_client` | 7 levels | 3 levels, then 4 (B) or 2 (A) |
| frame counter carry to the overhead fields | 8 levels | cycle compare into a register, then 4 levels |
| `rx_aligned_lane` to the switch state | long wire, then 5 levels | long wire into a register |
| builder write kind to the live-value table | 1 level, long wire, 2 levels | long wire from a register, then 2 levels |
| `SEQ` access to the sequence table | 2 levels, then the 160-entry live lookup | 1 level, then the live lookup |
| builder blocks to `INJECTED` and the arm bit | long wire, then 5 levels | long wire, then 4 levels into one flop |
| shell reset to the calendar and builder flops | die-wide net | one flop a unit or sub-block, local net from there |

## Full-lane placement of variant B

We synthesized the lane of variant B at 9930d14 (before the next-frame register and the settings copies) and placed it with nextpnr-ecp5 `--placer static --threads 1 --seed 1 --timing-allow-fail`, stopping at the start of routing once the net dump was written. Its 3000 worst `clk_lane` endpoints were grouped as before. After placement nextpnr estimates `clk_lane` at 46.33 MHz, against 62.6 MHz at d9ca29b. The worst paths are now in the statistics store (23.65 ns) and the pacers (9,869 of the endpoints over 10 ns), which this work did not touch, and one placement is not enough to compare the two runs as a whole.

```
Info: Max frequency for clock              '$glbnet$clk_lane': 46.33 MHz (FAIL at 78.13 MHz)
endpoints 85281, worst 23.65 ns
```

The transmit groups of the earlier list compare as follows. A group shown as gone has no endpoint among the 3000 worst, which end at 11.77 ns.

| Group (source to end) | d9ca29b | 9930d14 |
|---|---|---|
| calendar `sched_client` to the builders' choice registers | 17.74 ns, 4 | gone |
| calendar `sched_client` to the state table | 15.76 ns, 38 | gone |
| calendar lookups to `entry_legal`, `slot_entry` and the schedule | 14.85 ns, 15 | gone |
| `entry_legal` to the calendar write enables | 11.55 ns, 45 | gone |
| shell reset to the calendar flops | 11.84 ns, 212 | gone (the reset copies themselves, 11.90 ns, 2) |
| builders to the injector through `tx_blocks` | 12.96 ns, 50 | gone |
| builder write flag to the state table | 12.86 ns, 83 | gone |
| `rx_aligned_lane` to the switch state | 11.95 ns, 1 | gone |
| builders' schedule copy to the choice registers | | 13.06 ns, 3 |
| builder stream number to the sequence table | not listed (12.80 ns, 2 in A) | 14.70 ns, 90 |
| builder CRC write to the CRC table | | 13.45 ns, 3 |

The sequence table group grew because synthesis merged the settings' copies of the started stream with the builders' identical stream-number flops, so the table's write address came from a flop in a builder:

```
14.56 ns  role.builders.settings.sequences.live_TRELLIS_FF_Q_...CE
    0.52 role.builders.position[1].builder.fcs_stream_number_TRELLIS_FF_Q_6.Q
```

At 4c6aa1f those copies load only at a start, which keeps them apart (32 flops of their own in the synthesized builders of variant B). This has not been placed again. The schedule copy is now the start of the choice multiplexer, whose inputs come from the pacers.

## Left open

- Only variant B was placed as a full lane, once, and at 9930d14. Variant A and the last two commits have not been placed on the full die.
- The builders' template and settings block RAM paths (settings word into the start state, and the forwarded state into the block RAM address, 10 and 15 endpoints in B) and the CRC step in A (5 endpoints) are unchanged.
- The 160-entry lookups that remain (choice multiplexer, live-value tables of `lvt_ram`) are deep by construction, and the choice inputs come from the pacers.
- Only seed 1 was run, with no hold figures.

## Paths of the variant A placement at 839afaa

The placement of variant A at 839afaa without timing weights (`runs/make_full.md`) put most of the transmit role's worst `clk_lane` paths into a few structures. Its distances are larger than a timing-driven run would give, so we read it as a ranking:

```
15.35 ns  role.builders.position -> role.builders.settings  (236 endpoints)
    0.52  role.builders.position[1].builder.decide_choice_number_TRELLIS_FF_Q_1.Q (34,43)
    4.52  role.builders.settings.sequences.write_port[0].read_port[1].bank.read_address_LUT4_Z.F (19,16)
   15.35  role.builders.settings.sequences.read_live_TRELLIS_FF_Q.M (12,17)
14.65 ns  role.builders.position -> role.builders.crcs  (11 endpoints)
   14.65  role.builders.crcs.live_TRELLIS_FF_Q_19.CE (94,4)
12.69 ns  role.builders.position -> role.builders.position  (180 endpoints)
11.07 ns  role.builders.position -> role.injector.done_LUT  (56 endpoints)
12.63 ns  role.transmit_calendar.addr_TRELLIS_FF_Q_ -> role.transmit_calendar.reg_ack_LUT  (20 endpoints)
```

- The sequence table's read address was a builder's `decide_choice_number`, so a long wire was followed by the 160-to-1 select of the live flag, seven LUT levels in all.
- Each live-value table decoded its write ports straight into the live flags, and its read select (20 to 160 entries) ran from the flags into one register. The CRC table's flags were placed 90 tiles from both ends.
- The calendar compared its 16-bit register address in the cycle that answers, writes the settings and starts a switch.
- The injector joined the block and overhead hits with the packet injection and the host write into `done` in one cycle, and the builders' block register sat behind the FCS byte select and the block kind multiplexer.

We changed the following:

- `lvt_ram` writes its live flags a cycle after the banks, from its own registered copy of the write ports. A read compares that late write and takes it over the flag. The flag select is split over two cycles, first within spans of 4 (up to 16 entries), 8 (up to 64) or 16 clients, masked to the addressed span, and then an OR of the spans in the cycle that returns the data. Reads return the same data in the same cycle as before. The new `lvt_ram` testbench in `tests/unit/bram` compares four shapes with a plain two-write, two-read array, catches three planted faults, and the `lvt_ram` of c01ed04 passes it as well.
- `builder_settings` registers the window's request once more, and loads the sequence table's read addresses into registers at the table, from the builders' fetch stage (a new `next_start_stream` between the two) or from a SEQ access. The write ports' enables and addresses are registers too. A window access is now answered six cycles after its request instead of five. The start rules around a SEQ access are unchanged.
- The calendar decodes `CAL_CONTROL`, `CAL_STATUS`, `RX_CAL_READY` and `OH_STATUS` in its check stage into one-bit flags.
- The injector registers the two block hits, the overhead hit and the packet injection, and joins them a cycle later. Its count, arm bit and `INJECTED` change in the same cycle as before.
- The builders lay out each block in the FCS 1 stage with the FCS lanes empty and a one-hot choice of FCS byte per block lane, so the output stage only ORs the FCS in.

Synthesis merged three of the new copies back into the builders' flops of the same input, although their blocks carry `(* keep *)`. The merged flop survives, but the builders' own flops disappear into it. The states' and CRC tables' address copies became the builders' `fcs_client` and `output_client`, and port 0 of the sequence table became `decide_choice_number`. The address copies now load only with a write, and the sequence read addresses have a reset, and no new copy shares a net with a builder flop in the synthesized netlists of either variant.

### Out of context

`make -C tests/unit/tx ooc` on seed 1, before at c01ed04 and after at 7f7376f:

| Unit | Variant | Placer | c01ed04 | 7f7376f |
|---|---|---|---|---|
| tx_builders | A | heap | 119.83 MHz | 127.65 MHz |
| tx_builders | B | static | 119.85 MHz | 118.12 MHz |
| tx_calendar | A | static | 163.19 MHz | 158.35 MHz |
| tx_calendar | B | static | 152.56 MHz | 150.22 MHz |

| Unit | Variant | LUT4 | CCU2C | FF | DP16KD | DPR16X4 |
|---|---|---|---|---|---|---|
| tx_builders | A | 8,127 to 8,742 | 366 to 364 | 3,755 to 4,033 | 40 | 136 |
| tx_builders | B | 9,064 to 9,747 | 350 to 342 | 3,936 to 4,266 | 40 | 0 |
| tx_calendar | A | 1,225 to 1,233 | 37 | 936 to 929 | 0 | 0 |
| tx_calendar | B | 3,812 to 3,886 | 42 | 2,062 to 2,056 | 0 | 0 |

The builders of variant A now end at the settings block RAM, whose output register is not used, and those of B at the CRC table's block RAM through the live-value select into `write_crc`. Both calendars are limited by the overhead fields, which this work did not touch, and their small losses lie within the spread of single-seed runs.

```
tx_builders A: Info:   clk-to-q  4.26  4.26 Source settings.copy_memory[1].lane_memory[0].memory.0.0.DOB10
               Info:      setup  0.00  7.83 Source position[1].builder.write_state_TRELLIS_FF_Q_12.DI
tx_builders B: Info:   clk-to-q  4.26  4.26 Source crcs.write_port[0].read_port[0].bank.block_ram.memory.0.0.DOB2
               Info:      setup  0.00  8.47 Source position[0].builder.write_crc_TRELLIS_FF_Q_20.DI
               Info: 5.16 ns logic, 3.30 ns routing
tx_calendar A: Info:      setup  0.00  6.32 Source oh_blocks_TRELLIS_FF_Q_36.DI
tx_calendar B: Info:      setup  0.00  6.66 Source entry_a1_TRELLIS_FF_Q_5.DI
```

### LUT levels

`make -C tests/unit/tx levels` synthesizes each unit as the role flow does (`synth_ecp5 -nowidelut -noflatten`), flattens it and counts, with `scripts/lut_levels.py endpoints --limit 25`, the LUT levels from the nearest register or block RAM output to every register and memory input. A carry chain counts as one level and an asynchronous LUT RAM read as one. The figures are the deepest endpoint of each group, with the launching register:

| Path | Variant | c01ed04 | 7f7376f |
|---|---|---|---|
| builder stream to the sequence table's live flag | A, B | 7 (`read_live` from `live`, behind a builder flop) | 4 (`span_live` from the table's own address register), then 5 into `held_sequence` |
| builder CRC write to the CRC table's live flags | A, B | 3, 3 | 2, 3 (from the table's own write copy) |
| CRC table flags to its read select | A, B | 5, 7 | 3, 5, then 6 into `write_crc` |
| builder state write to the state table's live flags | A, B | 3, 4 | 2, 3 |
| state table flags to its read select | A, B | 5, 6 | 4, 4, then 4 into `fetch_state` |
| sequence writes to the sequence table's live flags | A, B | 4, 4 | 3, 3 |
| sequence writes to the table's forwarding compare | A, B | 7, 6 | 6, 6 |
| signature table select into `fetch_signature` | A, B | 2, 2 | 4, 4 |
| forwarded state to `decide_next` (position to position) | A, B | 8, 8 | 6, 7 |
| output CRC to the block register (position to the injector) | A, B | 8, 8 | 7, 7 |
| block to the injector's count and arm flags | | 6 | 5 into the registered hits, then the join |
| calendar register address to the answer, `reg_err` and the switch | A, B | 6, 7 | 4 into the address flags, then 5 to 6 |

The counter used for this table looked for the LUT RAM's ports bit by bit (`RAD0`), while yosys names them as buses (`RAD`, `WAD`, `DI`). A read therefore counted as one level with no source, and the write address and data of the LUT RAM were not endpoints. With the ports read as buses, the netlists of 9d8b6c4 give the same depth for every group of both variants. Only the sources of two groups in variant A change, `crcs.bank_data` and `states.bank_data` (2 levels, from `crc_read_client` and `read_address` where the old count showed none).

These counts are ABC's mapping and not a bound that the RTL sets. yosys maps with `abc9 -W 300`, and some 8-bit equalities came out as linear chains of six LUTs. With `abc9 -D 1` on the builders of variant A the deepest groups did not change, so a delay target in the flow would not help these paths.

### Checks

At 7f7376f `make -C tests/unit/tx` passed 106 of 106, `make -C tests/unit/bram` 12 of 12 and `make lint` was clean in both variants. `make -C tests/unit/rx`, run with two build jobs instead of twelve, passed 28 of 28.

The injection scenario had restored the bench's failure count after its verdict, so a failed injection verdict printed `FAIL` but left the exit code at 0, and the planted-fault check took such a fault as missed. The count is now restored before the verdict. Of the planted faults, only the twelve that are new, whose anchor moved or that touch the changed logic were run. Eleven were caught. `live_write_ignored` (the late live-table write ignored) is missed, because no transmit scenario brings a client back at the other position exactly one cycle after its last write reached the table's own copy. The `lvt_ram` testbench catches the same fault. The full `make faults` was not run.

### Not fixed or not checked

- The forwarded state into the fetch stage's next state and kind (180 endpoints) and the zero-byte removal into the block register are still 6 to 7 levels. Both are arithmetic inside a pipeline whose depth from schedule to block the specification fixes.
- The live-value select now spends its second stage in the consumer's cycle, so the CRC table's read reaches `write_crc` through 6 levels (before 4 or 5 behind the registered flag). In variant B this is the critical path out of context (block RAM output to `write_crc`).
- The sequence table's forwarding compares are still 6 levels, from the registered write address through the read address compare.
- The settings block RAM into the start state (59 endpoints) and the signature block RAM into `fetch_signature` (39 endpoints) are unchanged. Both start at a block RAM output without its register and have two LUT levels after the long wire.
- None of this has been placed on the full die. The integrator runs the full-size placements. Only seed 1 was run out of context, with no hold figures, and the injector has no `make ooc` target.
- The builders grow by 615 LUT4 and 278 FF in variant A and by 683 LUT4 and 330 FF in B. We have not broken this down. The split selects with their copies per 16 data bits, the block layout and the FCS lane choices are the new logic.

## Late live-value write in the transmit bench

The planted fault `live_write_ignored` makes `lvt_ram` ignore a write that is still held in the live-value table's own copy, so a read in that cycle takes the bank named by the old live flag. The `lvt_ram` bench catches it, but no transmit scenario did, and none could through the client state. The loop state and CRC tables are written by the builder that serves the client, so a late write disagrees with the flag only when the client's previous write came from the other position. That is the first visit after a calendar switch, and the visit after it comes a whole calendar round later (10 cycles in A, 40 in B). The short returns after a switch (two to four cycles) follow the last visit at the old position, whose flag already names that position.

The sequence table can show the fault, because every SEQ write and every SEQ read of the host goes through its port 1. The timing below follows the stream settings and per-client state sections of the transmit notes, with the request registered twice before it addresses the table:

| Cycle | Start by a builder | SEQ read by the host |
|---|---|---|
| x | start decided, stream's number read | |
| x + 1 | `tx_start_valid` | request on the register port |
| x + 2 | next number written to the banks | request registered at `builder_settings` |
| x + 3 | write held in the table's own copy | table read |
| x + 4 | live flag written | |

### Fix

The new scenario `seq_after_start` configures every stream, so that every SEQ was last written through port 1, and installs the identity calendar. It watches `tx_start_valid`, and in the cycle it shows a start at the other position from the stream's last write, it requests a SEQ read of that stream and expects the number after the one the start took. Six such reads follow starts at position 0. It then installs the reversed calendar, which moves every client to the other position, and makes six reads after starts at each position, so the flag is read wrong in both directions when the fault is planted.

### Results

At 484224a `make -C tests/unit/tx` passed 112 of 112 (the new scenario adds three checks in each variant).

| Fault `live_write_ignored` | Scenario | Result |
|---|---|---|
| as planted before | `switch_ack` | missed, every check passed |
| now | `seq_after_start` | caught, 18 of 18 reads wrong |
| SEQ read requested one cycle later (bench edited for this trial only) | `seq_after_start` | missed |

```
error sequence read: stream 70 started at position 0, SEQ read 3200854185, expected 3200854186
error sequence read: stream 3 started at position 0, SEQ read 381205371, expected 381205372
FAIL SEQ read in the cycle of the live-value table's late write returns the next number (6 reads with the first calendar, then 6 and 6 at positions 0 and 1)
```

The whole planted set of `plant_faults.py` (the command of `make faults`, with three jobs instead of four) was run at 484224a and took 7 min 44 s. 61 of 62 faults were caught. `length_check_off` was not planted, because its text in `builder_settings` had been renamed from `reg_wdata` to `request_wdata` in 257ad1a, so that row had not been planted since. At 7294af7 the row follows the renamed line, and the fault is caught by `registers` (a `LENGTH` of 63 is answered done and 63-byte packets go out). The whole set run again at 7294af7 caught 62 of 62 in 2 min 35 s, most of the compilations then coming from the compiler cache.

### Not checked

- The planted faults build variant A only, so the fault was not planted in variant B, where the scenario passes clean.
- The scenario reaches the late write through the sequence table only. The late write into the loop state and CRC tables stays covered by the `lvt_ram` bench alone, for the reason above.
- No planted fault makes the checks `control` and `header` or the verdict on the injector's registers fail.
- The transmit unit's planted faults are not part of CI.

## Choice select split over two stages (5be3fc7)

On four full-size placements of variant B on the netlist of ac997d9 (seeds 1 and 2, locked and unlocked) the builders' schedule copy into `position[1].builder.read_choice` was among the worst placed `clk_lane` paths, at 14.02 to 17.00 ns by `scripts/placed_paths.py`: an 80-to-1 select of the pacers' `choice_valid` and `choice_stream`, about seven LUT levels, between a flop placed near the calendar and logic placed near the pacers. The select is now split: the read stage registers, for every group of eight clients, the choice picked by the low three bits of the scheduled client, and the fetch stage picks the group by the rest. The fetch stage had only delayed the read stage's choice, so both halves sample the same cycle's choices and every result is the one the single select gave.

- `make -C tests/unit/tx all`: 112 of 112 at 5be3fc7. With the fetch stage reading the neighbouring group (`read_group ^ 1`) the bench fails in `packets` and `registers` of both variants and in `switch_ack` of A; that change is now the planted fault `choice_wrong_group`, and the planted set caught 63 of 63 (three jobs).
- Out of context, seed 1, static placer: `tx_builders` of variant B routed at 121.51 MHz (118.12 MHz at 7f7376f).
- In `make synth` the lane of variant B went from 37,944 to 37,663 LUT4 and from 57,633 to 57,581 flip-flops; variant A from 34,494 to 34,484 LUT4 and from 56,481 to 56,497 flip-flops.
- On the placements of the new netlists (seeds 1 to 3 of B with the block RAM rows, `runs/lock_from_seeds.md`) no group of the schedule copy is among the 30 worst placed `clk_lane` groups; the worst are now inside the shared client state (`role.builders.states`, up to 16.10 ns) and the shell where it was placed across the die.

## Byte classes and zero-byte removal in the routed lane

The first full-size routes (B seed 3 of 5be3fc7, A seed 1 of ac997d9) missed `clk_lane` by up to 2.06 ns. A static timing pass over their routed delays left about 20 to 30 failing endpoints per variant, most of them in the two builders. The builders are spread along the block RAM rows there, so one wire between stages often costs 3 to 5 ns, which out-of-context runs never show:

```
B  -1.86 ns  position[1].builder.decide_remaining (57,41) -> 3.06 ns -> LUT (34,41) -> 4.73 ns -> CCU2C (96,41)
             -> 4.62 ns -> LUT (53,41) -> nontemplate_word -> write_nontemplate[40]   14.81 ns, 15 endpoints
B  -1.12 ns  fcs_crc of position[0] (32,41) -> 5.47 ns -> unzero_two, 7 LUTs (26..18) -> output_crc   14.07 ns, 6 endpoints
A  -1.77 ns  position[1].builder.fcs_crc (18,49) -> 4.53 ns -> unzero_two, 7 LUTs (hops of 1.25, 3.19, 2.22 ns) -> output_crc   14.72 ns, 14 endpoints
A  -0.43 ns  position[0].builder.decide_remaining -> two CCU2C chains -> nontemplate_word -> write_nontemplate   13.38 ns
B  -0.31 ns  states read address copy (59,44) -> 7.70 ns -> write-first compare, 5 LUTs -> states.forward_data   13.26 ns
```

In B the first source is named `crc_current` of position 1, which is the same net as `fcs_crc` of position 0.

### Cause

- The decide stage classed each byte lane from `remaining - b` with signed compares, and chose the signature byte by `22 - (remaining - b)`. yosys built the subtraction and the compares as carry chains. The chains were placed 40 to 60 tiles from the registers and the byte multiplexer, so each path crossed the builder twice more than its logic needed.
- The zero-byte removal started at `fcs_crc`, which also drives the CRC table's four banks and the CRC forwarding of both builders. Placement put it between those loads and away from the removal logic.

### Fix

- Each lane's class and signature byte are now selected by the low five bits of `remaining` from tables built at elaboration, so the decide stage has no subtraction, compare or carry chain. The near-end flag (`remaining` below 32) is registered in the fetch stage. The builders of both variants lose about 150 CCU2C.
- The removal takes its own copy of the CRC (`fcs_unzero_crc`), which loads only in data and terminate blocks. The enable keeps synthesis from merging it back into `fcs_crc`, and a block with FCS bytes is always one of those two kinds. Its zero-byte count is registered in the write stage from `write_remaining`, so the removal's selects are flops too.

Port behaviour and latency are unchanged.

### Before and after

Depth is ABC's mapping of `tx_builders`, synthesized and flattened as `make -C tests/unit/tx levels` does, with a carry chain counted as one level. The routed saving is our estimate, counting about 1 ns for a wire that stays inside the builder:

| Path | Levels before | Levels after | Long wires before | After | Estimated saving |
|---|---|---|---|---|---|
| `decide_remaining` to `write_nontemplate` (B, A) | 7 with two carry chains | 7 LUTs, no carry chain | 3 (12.41 ns in B) | 1, into the first LUT | about 6 ns in B, 3 ns in A |
| `fcs_crc` to `output_crc` (B, A) | 7 | 7 from the copy | 1 (5.47 ns in B, 4.53 ns in A), then the chain | the copy's local wire, then the chain | about 4 ns in B, 3.5 ns in A |
| states read address to `forward_data` (B) | 5 | 5 | 1 (7.70 ns) | unchanged | none |

| Unit | Variant | LUT4 | CCU2C | FF |
|---|---|---|---|---|
| tx_builders | A | 8,740 to 8,853 | 364 to 209 | 4,049 to 4,149 |
| tx_builders | B | 9,723 to 9,859 | 345 to 193 | 4,338 to 4,438 |

Counted as LUT4 equivalents (CCU2C as two), A loses 197 and B 168.

We tried three other forms of the removal, and none is kept. One matrix for 0, 2, 4 or 6 bytes under a two-bit count mapped to 7 levels as well, because ABC shared terms between the output bits, and it added about 1,200 LUT4 with the first form of the byte tables. Kept pair terms came to 6 levels for 300 more LUT4 per builder, and one submodule per output bit to 6 levels for 240 more. Registering the template lanes in the fetch stage as well made that stage 7 levels deep, so it was dropped.

### Checks

- `make -C tests/unit/tx` passed 112 of 112, lint included.
- The planted set of `plant_faults.py` (the command of `make faults`, two jobs) caught 65 of 65 in 28 min 39 s. Two faults are new. `signature_lane_short` drops the last signature byte from the lane table and `unzero_copy_data_only` stops the CRC copy from loading in terminate blocks, and the `packets` scenario fails on each. `fcs_unzero_count` now follows the zero-byte count into the write stage.
- `make top-smoke` passed in both variants (95 s and 111 s, one model job).
- Out of context, seed 1, static placer, `tx_builders` of variant B routed at 124.60 MHz (121.51 MHz at 5be3fc7). Its limit is still the CRC table's block RAM into `write_crc`, which this change does not touch:

```
Info: Max frequency for clock 'clk': 124.60 MHz (PASS at 104.00 MHz)
Info:   clk-to-q  4.10  4.10 Source crcs.write_port[0].read_port[0].bank.block_ram.memory.0.0.DOA17
Info:      setup  0.00  8.03 Source position[0].builder.write_crc_TRELLIS_FF_Q_18.DI
Info: 5.00 ns logic, 3.03 ns routing
```

- With the heap placer, `tx_builders` of variant A routed at 124.95 MHz. Its last figure was 127.65 MHz at 7f7376f, and no run of A came between. The limit is the settings block RAM into `write_state`, which this change does not touch either (4.26 ns clock to output, 8.00 ns in all).

### Not checked

- Nothing was placed or routed on the full die, so the savings above are estimates from the old routes and the new netlists, not timing figures.
- The states table's write-first compare (B, -0.31 ns) is unchanged. It needs the read address and both builders' write registers in one cycle, and a shorter path needs a copy of the read address for the table's selects, which is a port change on `lvt_ram`. Letting port 0's data through whenever port 1 does not match gave the same 5 levels, because synthesis had already dropped the unknown case.
- ABC's depth did not fall on either builder path. The gain is in the carry chains and the shared CRC register that the routes crossed, and the placer may still spread the LUTs of the byte multiplexer.

## 176 streams in variant A (eefb0c1)

At eefb0c1 variant A carries 176 streams, and the builders take a four-bit stream index, name streams through the membership map and size templates, settings and sequence numbers from `streams_of`. We placed and routed `tx_builders` of both variants at eefb0c1 and at its parent 0b55c8f (160 streams) with the `make -C tests/unit/tx ooc` rules for the builders only, seed 1. The target of those rules is now 104.17 MHz (78.125 MHz plus a third) instead of 104 MHz, as in the statistics runs. The parent was built from an export of its own tree with the same rules.

| Unit | Variant | Commit | Streams | Fmax `clk` | LUT4 | CCU2C | FF | DP16KD | DPR16X4 |
|---|---|---|---|---|---|---|---|---|---|
| tx_builders | A | 0b55c8f | 160 | 119.43 MHz | 8,839 | 209 | 4,167 | 40 | 136 |
| tx_builders | A | eefb0c1 | 176 | 121.08 MHz | 8,956 | 209 | 4,281 | 40 | 136 |
| tx_builders | B | 0b55c8f | 160 | 122.67 MHz | 9,862 | 193 | 4,498 | 40 | 0 |
| tx_builders | B | eefb0c1 | 160 | 118.82 MHz | 10,004 | 193 | 4,536 | 40 | 0 |

Both variants pass 104.17 MHz, with 1.34 ns of slack in A and 1.18 ns in B. Variant A grows by 117 LUT4 and 114 FF. We did not break that down. The stream index is one bit wider in the choice groups and in the client state (34 bits), and the stream number passes the map's select. The DP16KD count stays at 40, because the template and settings memory already had a 12-bit address (2,720 words at 160 streams, 2,992 at 176). Variant B gains 142 LUT4 and 38 FF although its function is unchanged. Out of context the three upper index bits of every `choice_stream` input are ports, so synthesis cannot drop them. In the lane they come from the pacers, and whether they are constant there in B has not been checked.

The critical paths are block RAM outputs without their output register, as in the last records:

```
A 176: Info:   clk-to-q  4.26  4.26 Source settings.copy_memory[1].lane_memory[1].memory.0.1.DOB0
       Info:      setup  0.00  8.26 Source position[1].builder.write_state_TRELLIS_FF_Q_1.DI
A 160: Info:   clk-to-q  0.40  0.40 Source position[0].builder.fetch_from_current_TRELLIS_FF_Q.Q
       Info:      setup  0.17  8.37 Source settings.copy_memory[0].lane_memory[3].memory.0.2.ADB6
B 176: Info:   clk-to-q  4.26  4.26 Source crcs.write_port[1].read_port[1].bank.block_ram.memory.0.0.DOB7
       Info:      setup  0.00  8.42 Source position[1].builder.write_crc_TRELLIS_FF_Q_10.DI
B 160: Info:   clk-to-q  4.26  4.26 Source crcs.write_port[0].read_port[0].bank.block_ram.memory.0.0.DOB6
       Info:      setup  0.00  8.15 Source position[0].builder.write_crc_TRELLIS_FF_Q_24.DI
```

The 3.85 MHz that B loses is 0.27 ns on the same CRC path, within the spread of single-seed runs. Nothing in the RTL was changed for timing.

### Checks

- `make -C tests/unit/tx` with the bench at 176 streams: 116 passed, 2 failed. The two failures are the lint of `packet_builder` on its own in both variants. Its `STATE_BITS` default is still 33 while the client state is now 34 bits, so the module's own `$error` fires (`tx_builders` passes 34). With the default set to 34 in a copy of the RTL both lint runs pass. The RTL is left as it is here, so this stays a listed failure.
- `plant_faults.py` (one job, 40 min) caught 67 of 68. The missed row, `signature_lane_short`, no longer found its line, which 294ac3c had rewritten with `SIGNATURE_BYTES`. The row now follows the line and is caught in `packets`.

### Not checked

- Only seed 1 was run, and `tx_calendar` was not rerun (eefb0c1 does not touch it).
- The builders were not placed in the full lane at 176 streams.
