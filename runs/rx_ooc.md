# Receive checkers and calendar out of context

We placed and routed `rx_checkers`, `rx_calendar` and `rx_calendar_regs` alone in both variants to see whether the per-client loop closes at 78.125 MHz with margin. The aim was about 104 MHz. Each run is `make -C tests/unit/rx ooc` (yosys `read_slang`, `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 104`, seed 1).

## First run: 57 to 80 MHz

The first build computed each client's new state in the cycle in which the state arrived from the live-value table, and wrote every CRC in its bit-serial or byte-serial form. Neither unit reached 104 MHz, and variant B's checkers missed even 78.125 MHz.

```
rx_calendar 0: ERROR: Max frequency for clock 'clk_rx': 79.22 MHz (FAIL at 104.00 MHz)
rx_checkers 1: ERROR: Max frequency for clock 'clk_rx': 56.71 MHz (FAIL at 104.00 MHz)
clk-to-q 4.26 4.26 state.write_port[1].read_port[0].bank.block_ram.memory.0.2.DOB10
setup    0.00 17.63 position[0].position_checker.written_TRELLIS_FF_Q_171.DI
```

In both units the critical path ran through about twelve LUTs of CRC logic: the overhead CRC-16 in the calendar and the frame CRC-32 in the checker loop. Synthesis keeps the serial form as a chain rather than one XOR tree per result bit. In variant B the path also started with the 4.26 ns clock-to-output of a DP16KD read without its output register.

## Fixes

- Every CRC is now written as one XOR per result bit over a mask computed at elaboration. The calendar went to 150 MHz and the checkers to 107 MHz (A) and 83 MHz (B).
- The data part of the frame CRC-32 is computed from the block before the loop, so only the 32-bit advance of the running CRC is inside it.
- The cycle in which the state arrives now only registers it, and all updates are made in the write cycle that follows. The loop keeps its read, compute and write stages, so the two-cycle return after a calendar switch is still covered by the table's write-first forwarding, and no bypass was added. The block RAM output then drives nothing but a register.
- The last change only reshaped code for Icarus (flat mask vectors). The 127 to 118 MHz step between the last two runs of variant B is placement noise from that rebuild.

## Results

| Run | `rx_calendar` A | `rx_calendar` B | `rx_checkers` A | `rx_checkers` B |
|---|---|---|---|---|
| serial CRCs, update in read cycle | 79.2 MHz | 80.5 MHz | 73.5 MHz | 56.7 MHz |
| CRC as XOR matrices | 150.0 MHz | 149.1 MHz | 106.9 MHz | 83.1 MHz |
| state read only registered | not run | not run | 127.0 MHz | 127.7 MHz |
| final at d9ca29b | 148.1 MHz | 136.0 MHz | 120.9 MHz | 117.9 MHz |
| copies and stages for the full die (7a243b7) | 149.9 MHz | 149.6 MHz | 140.8 MHz | 134.5 MHz |
| forwarding compare per bit pair (3ed4015) | 149.9 MHz | 149.6 MHz | 126.8 MHz (135.5 MHz on seed 2) | 134.5 MHz |

At d9ca29b the critical paths were ordinary logic. In B it was the per-client flag multiplexer of 80 entries feeding the hold stage (8.48 ns). In A it was the count increment feeding the report decision (8.27 ns).

```
rx_checkers 1: Info: Max frequency for clock 'clk_rx': 117.91 MHz (PASS at 104.00 MHz)
rx_checkers 0: Info: Max frequency for clock 'clk_rx': 120.90 MHz (PASS at 104.00 MHz)
rx_calendar 1: Info: Max frequency for clock 'clk_rx': 136.04 MHz (PASS at 104.00 MHz)
rx_calendar 0: Info: Max frequency for clock 'clk_rx': 148.10 MHz (PASS at 104.00 MHz)
```

We ran d9ca29b again before changing it and got the same four figures. `rx_calendar_regs` gave 176.5 MHz (A) and 171.6 MHz (B) on `clk_lane` there.

## Paths across the die

The placement of the whole lane at d9ca29b (static placer, nextpnr's estimate before routing) put `clk_rx` at 73 MHz in both variants, with a worst path of 14.6 ns (A) and 14.4 ns (B). The out-of-context runs above cannot show this, because the units then sit in a small area. On the full die the same cones spread out, and the worst paths were long wires into wide or deep logic:

- The calendar's `client_id` flop drove the read addresses of all four banks, the live-value lookup and the forwarding compare, and the compare then selected 274 forwarding multiplexers. This group held 978 of the 2,000 worst `clk_rx` endpoints in A (13.5 ns).
- Each checker's `hold_valid` and `hold_client` drove the write ports of two banks, the live-value table and the flag tables (269 endpoints in A).
- The report decision took the new counts, their increments and a 64-input OR in one cycle (123 endpoints, 14.2 ns).
- `client_block` went from the calendar straight into the terminate decode and the CRC-32 data term (11.4 ns).
- In the calendar, the overhead compare of `last_block1` fed the phase decision, which selected the 132 re-pairing multiplexers (132 endpoints, 11.0 ns).
- On `clk_lane`, `rst_lane` gated the register request, which cleared the 32-bit counts ahead of their saturating increment (15.9 ns, 50 endpoints in A).

We changed the following:

- `rx_checkers` registers its inputs. The client number gets one flop for each pair of banks of a write port, one for the live-value and flag lookups and one for the checker. The table is built from `lvt_bank` directly, so that each bank can take its own address copy.
- The forwarding compare is made one cycle early, from the address about to be registered and the read stage of each checker, and registered per pair of address bits (3ed4015). Its result and the live-value result are copied four times, one copy per 69 bits of state. Each checker keeps three copies of its write enable and address.
- The report decision tests the registered counts, so reports leave one cycle after the write. The CRC-32 data term is split over the input and read stages.
- The calendar marks OH0 and OH1 blocks in a register stage ahead of the search, keeps the count compare in a flop and pairs the blocks on the registered phase. The phase changes only in cycles that end unlocked, so nothing uses the blocks paired in those cycles.
- `rx_calendar_regs` registers the request, decodes it in the next cycle, and saturates its counts on the carry out. Answers come four cycles after the request instead of two.
- Every unit resets from a flop of its own, and `rx_checkers` keeps one per checker and one for the tables. The checkers delay the time count by one more stage than the blocks, so the latency figure is unchanged.

Yosys merged copies held in one register, and copies with a reset, into a single flop even under `keep`. We first saw one forwarding select and one live-value select per read port in the netlist. With one kept `always_ff` block per copy and no reset on the copies, the netlist holds all 8 forwarding and 8 live-value selects, all 16 compare copies, the 3 write copies of each checker and the 4 address copies of each position. The enable and compare copies have no reset. They are low from the first clock of a reset, because their sources are held low in reset.

The LUT levels below were counted on the yosys netlists of variant A (LUT4 cells between flops, a carry chain counted as one).

| Path | d9ca29b | This record |
|---|---|---|
| `client_id` to forwarding data | long wire, 9 levels | long wire into the address copies with no LUT, long wire and 1 level into the pair compares (4 levels at 7a243b7), then 2 levels |
| hold stage to `report_valid` | 9 | 5 into the registered counts, 4 or 5 into `report_valid` |
| `client_block` to the CRC-32 data term | long wire, 9 | no LUT at the input, 7 into the masked data, 5 or 6 into the term |
| `last_block1` to the paired blocks | 7 | 1 (the phase flop selects) |
| lock state (`state_next`, `paired_locked`, `frame_lost`) | 7 to 8 | 5 to 6 |
| `rst_lane` and the address to the counts of `rx_calendar_regs` | 5, then a 32-bit carry | 4 in the decode stage, at most 3 and a carry after it, `rst_lane` on flop resets only |

At 7a243b7 and, for the checkers, at 3ed4015 (seed 1 unless marked):

```
rx_checkers 0: Info: Max frequency for clock 'clk_rx': 140.81 MHz (PASS at 104.00 MHz)
rx_checkers 1: Info: Max frequency for clock 'clk_rx': 134.48 MHz (PASS at 104.00 MHz)
rx_checkers 0: Info: Max frequency for clock 'clk_rx': 126.82 MHz (PASS at 104.00 MHz)   3ed4015
rx_checkers 0: Info: Max frequency for clock 'clk_rx': 135.45 MHz (PASS at 104.00 MHz)   3ed4015, seed 2
rx_checkers 1: Info: Max frequency for clock 'clk_rx': 134.52 MHz (PASS at 104.00 MHz)   3ed4015
rx_calendar 0: Info: Max frequency for clock 'clk_rx': 149.86 MHz (PASS at 104.00 MHz)
rx_calendar 1: Info: Max frequency for clock 'clk_rx': 149.63 MHz (PASS at 104.00 MHz)
rx_calendar_regs 0: Info: Max frequency for clock 'clk_lane': 202.63 MHz (PASS at 104.00 MHz)
rx_calendar_regs 1: Info: Max frequency for clock 'clk_lane': 166.83 MHz (PASS at 104.00 MHz)
```

At 3ed4015 the checkers of A reached 126.8 MHz on seed 1 and 135.5 MHz on seed 2. The seed 1 critical path is the signature CRC-16 check after the frame end (`cut_signature` to `sum_signature_ok`, 7 levels, 7.89 ns), which neither commit changed, so we take the drop from 140.8 MHz for placement spread. The critical path of B is still the per-client flag multiplexer feeding the hold stage (7.43 ns). The loop's CRC-32 advance feeding the forwarding data (8 levels) is the deepest cone left in the checkers, and the terminate decode ahead of the CRC-32 data term still maps to 7 levels after the rewrite at 3ed4015. The overhead CRC check and the calendar-in-use update in `rx_calendar` keep 8 levels inside the unit. `rx_calendar_regs` B moved from 171.6 to 166.8 MHz on `clk_lane` with less logic, which we take for placement noise.

## Whole lane placed again

We synthesized the lane at 7a243b7 and placed variant A with the static placer (seed 1, one thread), stopping nextpnr when routing started. The figures are nextpnr's estimates after placement. The path figures add nextpnr's wire estimates before routing to fixed cell delays (LUT 0.4 ns, clock to output 0.52 ns, carry 0.06 ns a bit), so they rank paths and are not sign-off.

```
Info: Max frequency for clock                '$glbnet$clk_rx': 96.59 MHz (PASS at 78.13 MHz)
Info: Max frequency for clock              '$glbnet$clk_lane': 37.66 MHz (FAIL at 78.13 MHz)
```

| Variant A | d9ca29b | 7a243b7 (seed 1) |
|---|---|---|
| `clk_rx` after placement | 73 MHz | 96.6 MHz |
| worst estimated `clk_rx` path | 14.59 ns | 11.46 ns |
| `clk_lane` after placement | 51.2 MHz | 37.7 MHz |

The worst `clk_rx` paths left are the checkers' write stage. `hold_synced` of a checker fans out over the next-state logic of the loop, and the new state then reaches the bank write ports and the forwarding data (11.46 ns, 50 endpoints over 10 ns, all inside `rx_checkers`). The calendar's worst path is 9.29 ns. No receive unit is among the 3,000 worst `clk_lane` endpoints. The `clk_lane` loss sits in the pacers (7,709 of the endpoints over 10 ns run from pacer to pacer), statistics and the transmit calendar, which this work did not change, and we did not look into why it is worse than at d9ca29b. Variant B was not placed.

## Resources against the estimate

The estimate for the two receive checkers is 7,000 LUT4 and 36 block RAMs.

| Run at 3ed4015 | LUT sites (nextpnr) | of which RAM mode | LUT4 (yosys) | Carry cells | FF | DP16KD | RAM write ports |
|---|---|---|---|---|---|---|---|
| `rx_checkers` A | 10,832 | 2,208 | 7,050 | 202 | 4,848 | 0 | 552 |
| `rx_checkers` B | 8,507 | 0 | 8,037 | 202 | 5,368 | 32 | 0 |
| `rx_calendar` A | 599 | 0 | 521 | 24 | 1,027 | 0 | 0 |
| `rx_calendar` B | 581 | 0 | 519 | 20 | 1,025 | 0 | 0 |

Block RAM is inside the estimate: B uses 32 for the per-client state (four banks of eight 512 x 36 blocks) and the two calendar memories in `rx_calendar_regs` take one each. LUTs are not. Variant A is 55% over and B 22% over (59% and 25% at d9ca29b). About 2,800 LUT4 of each are the live-value table's read multiplexers and forwarding, and variant A adds 2,208 LUTs in RAM mode for its 552 LUT RAM cells. Each checker is about 1,900 LUT4. Removing one part at a time from an earlier build put the frame CRC-32 at about 350, the byte shift that cuts the signature out of the window at about 430 and the signature CRC-16 at about 190. At d9ca29b, the 960 LUT4 that B had over A came from its flag arrays and live-value table over 80 clients instead of 20. `rx_event_merge` (641 LUT4 and 114 LUT RAM cells in B at d9ca29b) and `rx_calendar_regs` (182 LUT4 in A, 151 in B) are not included in these figures.

## Planted faults

`make -C tests/unit/rx plant` caught 39 of its 40 faults (five rows at 7a243b7, the rest at 3ed4015). Nine rows had their text moved to the rewritten lines first. `locked_kept_in_rx_reset` was missed, while the same row was caught at d9ca29b:

```
MISSED locked_kept_in_rx_reset: - Verilator: cpu 0.118 s on 1 threads; allocated 11 MB
CAUGHT locked_kept_in_rx_reset: ERROR 44570163: not locked in receive reset: register 0000 reads 00001001, expected 00000000 under mask 00000001   (d9ca29b)
```

The fault replaces the reset term of the lane-side `locked` flop by `rst_lane` but leaves the block triggered by `rx_reset_lane`. Whether `locked` then reads 0 in the receive reset depends on the order of events at that edge, which the extra reset flop of the window changes. We did not find the cause in the time we had, and the row stays as a failing check. The cause was found later and the bench now catches the row (see the last section).

## Not checked

- Only seed 1 was run out of context (and seed 2 once for the checkers of A), with no placement constraints, so crossing the die to the shell is not in those figures. The whole lane was placed once, in variant A at 7a243b7, and not routed. The changes of 3ed4015 were judged by logic levels only.
- Hold was not checked. nextpnr reports setup only.
- Nothing was trimmed to meet the LUT estimate. The overrun stands as a known issue for the role budget.

## Placed paths of 839afaa: checkers and statistics

The placement of variant A at 839afaa (without timing weights) ranked these receive and statistics groups among the worst. All figures below are from nextpnr's estimate after placement, so they rank paths and are not sign-off.

| Clock | Group | Endpoints | Worst |
|---|---|---|---|
| `clk_rx` | checker hold stage to `forward_data` | 483 | 16.3 ns |
| `clk_rx` | checker hold stage to checker (`report_counts`, next state) | 382 | 13.9 ns |
| `clk_rx` | `in_block` to the checker's CRC data register | 128 | 10.6 ns |
| `clk_rx` | `bank_address` to the bank read registers | 894 | 9.7 ns |
| `clk_lane` | store stage 1 through the pending-clear lookup to `s2_clear` | 19 | 15.4 ns |
| `clk_lane` | events to registers (loss report into `overflow_seen`) | 1 | 12.1 ns |
| `clk_lane` | registers to registers (latched word select) | 18 | 11.4 ns |
| `clk_lane` | store stage 1 to the pending marks | 45 | 11.4 ns |
| `clk_lane` | events to events (skid buffer and issue decision) | 34 | 11.3 ns |

### Causes and fixes

- In the checkers, `hold_synced` sat at the far end of a long wire, and behind it the order-error decision fed the increment of a 16-bit saturating count, so a 17-cell carry chain ran after the decision, followed by the report clear and the forwarding multiplexer. Each count and its saturating increment are now formed from the held state and the fresh flag alone, and the decision only selects between them. The report clear is folded into the written values in the same way, so the count bits of the write data are one LUT behind the decision.
- The frame CRC-32 advance (up to 33 inputs per bit) was mapped five levels deep with terms shared between result bits. It is now built from kept partial XORs of eight bits, and the packet fields take one kept select (a data block inside a packet).
- The terminate decode before the CRC-32 data term came out of synthesis as a prefix OR chain seven LUTs deep, part of it on the flop's set input. The type is now decoded into eight kept matches and a kept byte count before the read register, and the bytes are selected after it.
- The signature check compared the CRC-16 of the cut signature with its check field in the same cycle. The compare now happens in the event stage, beside the stream-number test, so the latency of events is unchanged.
- Each bank read address flop drove a whole bank (up to 274 loads in variant A). Each bank is now four slices, one per group of state bits, with a read address copy each. The netlist keeps all 80 copies in A and 112 in B (up to 69 loads each in A and 4 in B). B still uses 32 DP16KD.
- In the statistics store the pending clear and flush marks were looked up by a 160-way multiplexer on the stage 1 row, and the stage 1 row also decoded into the mark updates. The row now reaches stage 1 as two registered one-hot codes (the low four bits and the group of 16 rows), the lookup is an AND-OR over each group, reduced to three parts in stage 1, and each of the ten clear copies keeps the three parts and ORs them where it is used.
- The latched word of the register window is picked by a one-hot select registered in the decode stage. The loss report is registered at the window, so `STATS_STATUS` bit 0 is set one cycle later (the statistics document says so). Answers still come in the fourth cycle after the request.

We first decoded the stage 1 row into a 180-bit one-hot (415d644). That removed the lookup from the critical path of A but gave B a 9.17 ns path from the skid buffers through the candidate row into the wide decode, so the two-code form followed (a227fbc). A skid buffer with its output in flops was also tried. It moved the issue decision onto the enable of every output flop and lost 7 to 9 MHz in both variants, so it was not kept.

### Results

Out of context, seed 1, `make -C tests/unit/rx ooc` for the checkers and `make -C tests/unit/stats ooc` for the statistics (routed figures):

| Run | `rx_checkers` A | `rx_checkers` B | `stats` A | `stats` B |
|---|---|---|---|---|
| c01ed04 | 126.8 MHz | 134.5 MHz | 125.1 MHz | 124.1 MHz |
| 180-bit one-hot row, output-register skid (not committed) | | | 118.2 MHz | 115.2 MHz |
| 180-bit one-hot row (415d644) | | | 125.0 MHz | 109.1 MHz |
| this record (a17ef19, a227fbc) | 154.5 MHz | 136.7 MHz | 127.3 MHz | 126.5 MHz |

```
rx_checkers 0: Info: Max frequency for clock 'clk_rx': 154.51 MHz (PASS at 104.00 MHz)
rx_checkers 1: Info: Max frequency for clock 'clk_rx': 136.72 MHz (PASS at 104.00 MHz)
stats 0:       Info: Max frequency for clock 'clk_lane': 127.28 MHz (PASS at 104.17 MHz)
stats 1:       Info: Max frequency for clock 'clk_lane': 126.47 MHz (PASS at 104.17 MHz)
```

The critical path of the checkers in A is now the held count through its own increment into the LUT RAM write data (6.47 ns), with no decision behind the carry chain. In B it is still the 80-entry flag multiplexer feeding `hold_synced` (7.31 ns), which this work did not touch. In the statistics the lookup left the critical path in both variants. It is now the carry chains of the sequence check's stage 2 (the number against the expected one, and the advance), which this work did not change. At c01ed04 it was the lookup (7.99 ns in A).

LUT levels after the launching register, counted on the yosys netlists of the out-of-context runs of variant A (LUT4 cells between flops, a carry chain and a LUT RAM read counted as one level each):

| Path | c01ed04 | After |
|---|---|---|
| hold stage to `forward_data` | 8 (CRC-32), 5 with a 16-bit carry chain after the decision | 6, no carry chain after the decision |
| hold stage to `report_counts` | 5 | 5 (decision), 3 (held counts) |
| `in_block` to the CRC data register | 7, 6 on the set input | 5 into the decoded type, 6 from `read_block` into the data term (was 6) |
| `bank_address` to the bank read registers | 1 and a 274-load address net | 1 and at most 69 loads |
| store stage 1 to `s2_clear` | 8 | 3 from `s1` to the marks, 6 from the one-hot codes into the copies |
| events to `overflow_seen` | 6 | 5 into the registered report, 1 after it |
| latch to `selected_word` | 4 | 3 |
| store stage 1 to the marks | 6 | 3 |
| skid buffer to skid buffer (events to events) | 8 | 8, not changed |

Yosys maps each unit against its own deepest path, so a cone that is not critical is stretched to that depth. The counts above therefore overstate the depth of short cones, and the role flow, which synthesizes with `-noflatten`, maps each module on its own.

### Planted fault `locked_kept_in_rx_reset`

With the fault, `locked` is updated only when a fresh status snapshot arrives, and during a receive reset no snapshot arrives, so `locked` keeps the value it had at the edge where `rx_reset_lane` rose. At that edge the faulty block runs its update branch. If a snapshot was fresh in that lane cycle (one cycle in each round trip of the handshake), it loads the snapshot that the receive-side reset has just cleared, and `locked` reads 0 as if the fault were absent. The single receive reset of the test must have fallen on such a cycle once the extra reset flop was added. The test now also asserts a receive reset at four successive `clk_rx` offsets, each after a fresh lock, and checks that RX_STATUS reads not locked during each, as the receive document requires. With the fault the check passes at offset 0 and fails at offset 1.

```
CAUGHT locked_kept_in_rx_reset: ERROR 97160779: not locked in receive reset at offset 1: register 0000 reads 00002401, expected 00000000 under mask 00000001
```

On the design itself `rx_reset` passes in both variants, and `make -C tests/unit/rx` gives 28 passed.

The row `header_not_counted` follows its line to the new increment vector (the header bit forced to 0) and the statistics row for the latched word follows `assign latched = latch;`. We planted, one at a time, that row, `locked_kept_in_rx_reset`, the other nine rows on `rx_checker.sv` and the three rows that use the `rx_reset` test, and every one was caught. The other rows of `plant.py` were not rerun. `tests/unit/stats/planted.sh` caught 26 of its 27 rows. The FIFO row "write port open while stopped" was not planted, because its text still had the spacing from before a3830ee. With the text brought to the current line it fails the FIFO bench (`write port open during its reset`), checked on its own.

### Not checked

- The full lane was not placed, so the figures of the 839afaa placement were not remeasured. The out-of-context runs use seed 1 only.
- The events-to-events loop (skid buffer, hazard compare, issue decision) is unchanged at 8 levels. Shortening it needs the hazard compare made a cycle early against the row about to leave the skid buffer, which we did not attempt. The receive event FIFO (`cdc_fifo`, shared with the host bridge) also has 8-level cones on its read side and was left alone.
- The level counts come from flattened netlists, while the role flow synthesizes with `-noflatten`.

## Routed margins of ac997d9 and 5be3fc7: checker decisions and flag lookup

The full lane routes `clk_rx` with little to spare, and the router is not timing-driven, so a new placement can push these paths over. Seed 1 of variant A at ac997d9 and seed 3 of variant B at 5be3fc7 had these as their worst `clk_rx` paths (cumulative, from the routed SDF):

```
A  slack +0.08  hold_synced (X97/Y32) 0.55 -> LUT (X97/Y50) 2.16 -> shift_in (X99/Y77) 4.16
                -> 5.33 ns wire -> two write data LUTs (X83/Y78) 10.63 -> LUT RAM WD (X78/Y80) 12.87
A  slack +0.16  hold_fresh (X109/Y26) 0.55 -> 8.25 ns wire -> LUT after the count carry 8.97 -> LUT RAM WD 12.79
B  slack +0.12  read_client (X57/Y90) 0.55 -> 5.65 ns wire -> 6 LUTs of the 80-way flag multiplexer (X27/Y81 to X25/Y87)
                -> LUT (X44/Y85) 11.92 -> hold_synced 12.83
```

Of the 143 `clk_rx` endpoints of A within 2 ns of failing, 106 ran from the decision flops of a checker's hold stage (`hold_synced`, `hold_fresh`, `hold_start`) into the LUT RAM write data and `forward_data`, and 20 from the held state itself. Each of these flops drove a decision that then fanned out over the whole state: `shift_in` selected about 190 field bits, and `hold_fresh` entered every count bit behind the carry chain. In B the worst paths were the flag multiplexers, looked up from the checker's read register in the read cycle and crossing back to the checker's hold flops.

We changed the following, without changing any latency:

- The order rules are decided in the read cycle and registered. The block type is decoded before the read register, and only the in-packet bit of the state is used in the read cycle. The hold stage now holds the packet select (four copies, one per field group), the new in-packet bit, the frame end and six count selects per count, in which the valid flag and the report clear are folded. The write cycle only selects fields.
- The flags are looked up a cycle earlier, from a copy of the client number of their own in `rx_checkers`, and registered there. The flag writes and verdicts that land at the end of that cycle are compared with the client in the same cycle and merged in the order in which the tables apply them, so the checker receives the same flags as before.
- The six pattern matches of the next state are kept nets, so the packet select stays out of their compare.

LUT levels counted on flattened yosys netlists of `rx_checkers` (`synth_ecp5 -nowidelut`, LUT4 cells between flops, a carry chain counted as one):

| Path | d37418e A | After A | d37418e B | After B |
|---|---|---|---|---|
| hold decisions to LUT RAM write data and `forward_data` | 6 | 3 | 7 | 3 |
| held state to LUT RAM write data and `forward_data` (CRC-32 advance) | 6 | 6 | 7 | 7 |
| client number to the flags, one flop to the next | 6, from the checker's read register | 6, inside `rx_checkers` | 7, from the checker's read register | 7, inside `rx_checkers` |
| registered flags to the checker's hold stage | none | 2 | none | 2 |
| state read (LUT RAM read register or DP16KD) to the hold stage | 2 | 4 | 2 | 4 |
| LUT4, FF | 7,053, 4,860 | 7,144, 4,934 | 8,027, 5,416 | 8,154, 5,494 |

Counted against the routed paths above, path A loses the segment from `hold_synced` to `shift_in` (3.6 ns with two LUTs and two long hops) and its one 190-load select net becomes four of at most 64 loads. The `hold_fresh` path loses its flop and the LUT behind the carry chain. Path B loses the 5.65 ns wire from the checker and the 2.2 ns return to it. Its multiplexer now starts at a flop that drives nothing else and ends at a flop in `rx_checkers`, and one more wire to the checker follows in the next cycle. We expect more than 3 ns of added slack on each of the three paths.

The price is in the read cycle. The in-packet bit passes the table's read multiplexer and then the decision logic, 4 LUT levels from the state read instead of 2. In variant B this follows the 4.26 ns clock-to-output of a DP16KD. None of these paths was among the routed B endpoints within 2.5 ns of failing, but the new depth there is the first thing to check after the next routed run. Keeping the in-packet bit in a flag of its own, looked up like the others, would take it off this path.

The receive testbench passes (28 tests), and the switch test now makes client 3, which comes back two cycles after its last block at the switch, take a foreign verdict in that last block. `plant.py` has a row for the merge of the flag writes (`flag_write_not_merged`), caught in the switch test as a foreign frame counted three times. The rows `header_not_counted` and `idle_in_packet_allowed` follow their lines into the read cycle. We also compared the checkers before and after cycle by cycle under random blocks, clients and resets, including clients that return after one cycle. That comparison found no difference in 2,000,000 cycles in either variant, and 210,941 differences with the flag write merge taken out. It is not part of the repository. `make top-smoke` passes in both variants.

### Not checked

- The lane was not placed or routed again, so the gains above are counted, not measured. No out-of-context run was made.
- Of the planted faults in `plant.py`, only the six rows on the checkers were rerun: the two moved rows, the new one, `runt_accepted`, `foreign_not_counted` and `fcs_not_counted`. All six were caught.
- The per-client state model does not include the flag tables or their merge.

## 176 streams in variant A (eefb0c1)

At eefb0c1 the checkers count a signature naming stream 176 or more as foreign in variant A (160 or more in B), and nothing else in `rx_checker` or `rx_checkers` changes. We placed and routed `rx_checkers` of both variants at eefb0c1 and at its parent 0b55c8f with `tests/unit/rx/ooc.sh`, seed 1. Its target is now 104.17 MHz (78.125 MHz plus a third) instead of 104 MHz. The parent was run from an export of its own tree. The cell counts are yosys's after synthesis.

| Variant | Commit | Streams | Fmax `clk_rx` | LUT4 | CCU2C | FF | DP16KD | DPR16X4 |
|---|---|---|---|---|---|---|---|---|
| A | 0b55c8f | 160 | 158.81 MHz | 7,144 | 202 | 4,934 | 0 | 568 |
| A | eefb0c1 | 176 | 157.04 MHz | 7,140 | 204 | 4,934 | 0 | 568 |
| B | 0b55c8f | 160 | 118.96 MHz | 8,154 | 202 | 5,494 | 32 | 0 |
| B | eefb0c1 | 160 | 112.02 MHz | 8,143 | 202 | 5,494 | 32 | 0 |

The stream limit is a constant compare, so the checkers keep their size in A. Variant B has the same logic in both commits. The 11 LUT4 between its netlists are a difference in yosys's mapping, which we did not trace. Both runs end on the same path, which `scripts/lut_levels.py` counts at 6 LUT levels into `hold_selects` in both netlists:

```
B eefb0c1: Info:   clk-to-q  4.26  4.26 Source write_port[1].read_port[1].slice[3].bank.block_ram.memory.0.1.DOB12
           Info:      setup  0.00  8.93 Source position[1].position_checker.hold_selects_TRELLIS_FF_Q_13.DI
B 0b55c8f: Info:   clk-to-q  4.26  4.26 Source write_port[0].read_port[1].slice[3].bank.block_ram.memory.0.1.DOB12
           Info:      setup  0.00  8.41 Source position[1].position_checker.hold_selects_TRELLIS_FF_Q_13.DI
A eefb0c1: Info:   clk-to-q  0.40  0.40 Source position[1].position_checker.end_count_TRELLIS_FF_Q_2.Q
           Info:      setup  0.00  6.37 Source position[1].position_checker.cut_fcs_ok_TRELLIS_FF_Q.DI
```

The path of B is the one the section on routed margins expected after moving the order decision into the read cycle: the DP16KD read without its output register, then the read cycle's decision logic into the hold stage's selects. It keeps 0.67 ns of slack at 104.17 MHz on eefb0c1. Both variants pass, and nothing in the RTL was changed for timing.

Variant B was also run on seed 2, where it routed at 114.64 MHz on eefb0c1 and 119.77 MHz on 0b55c8f, again on the block RAM read into the hold stage (`hold_in_packet` and `hold_selects`). The netlist of eefb0c1 is thus about 5 MHz slower on two seeds with the same logic depth. We take that as a placement effect of the different mapping, but have not shown it, and the margin of B's checkers is the one to watch when the lane is routed again.

### Checks

- `make -C tests/unit/rx` with the bench at 176 streams: 28 passed, 0 failed.
- `plant.py` (one job) caught 45 of 45, and the row `last_stream_foreign_b`, added afterwards, was caught on its own.

### Not checked

- Variant A was run on seed 1 only, and `rx_calendar` and `rx_calendar_regs` were not rerun (eefb0c1 does not touch them).
- The checkers were not placed in the full lane at 176 streams.
