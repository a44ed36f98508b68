# Host units out of context

`flow/host_ooc.sh SEED` synthesizes `reg_master`, `time_base` and `host_bridge` alone and places and routes each with nextpnr-ecp5 `--out-of-context` (LFE5U-85F, grade 8). Lane-side clocks are constrained to 104.17 MHz and `usb_clk` to 80 MHz, a third above their real rates. The I/O register attribute is removed in these runs because they have no pins.

Seeds 1, 2 and 3 all pass. Figures are the routed maximum frequencies.

| Unit | Clock | Seed 1 | Seed 2 | Seed 3 | Target |
|---|---|---|---|---|---|
| reg_master | clk_lane | 173.9 MHz | 171.2 MHz | 158.1 MHz | 104.17 MHz |
| time_base | clk_lane | 249.9 MHz | 248.9 MHz | 244.9 MHz | 104.17 MHz |
| host_bridge | clk_lane | 199.1 MHz | 205.5 MHz | 202.4 MHz | 104.17 MHz |
| host_bridge | usb_clk | 114.7 MHz | 112.7 MHz | 113.1 MHz | 80 MHz |

| Unit | LUT4 | CCU2C | DPR16X4 | FF | DP16KD |
|---|---|---|---|---|---|
| reg_master | 666 | 36 | 0 | 235 | 0 |
| time_base | 173 | 40 | 0 | 275 | 0 |
| host_bridge | 449 | 64 | 34 | 541 | 1 |

The `usb_clk` limit is the response store read. The block RAM output is not registered (4.26 ns clock to output), and the byte select and CRC-8 step follow it:

```
Info:   clk-to-q  4.26  4.26 Source word_store.0.0.DOB9
...
Info: 5.33 ns logic, 3.39 ns routing
```

Cross-domain delays, which bound the crossings listed in doc/host.rst:

```
host_bridge  Max delay posedge clk_lane -> posedge usb_clk : 4.19 ns
host_bridge  Max delay posedge usb_clk  -> posedge clk_lane: 4.16 ns
time_base    Max delay posedge clk -> posedge clk_rx: 1.39 ns
```

An earlier run, before the bridge's inputs moved to the falling edge and the strobes got their I/O copies, gave 113.65 MHz on `usb_clk` and 4.66 ns and 4.56 ns across the crossings. The change cost nothing measurable.

Not covered here:

- The `clk_rx` figure of `time_base` is only the two synchronizer flops. The Gray-to-binary tree ends at an output port and is timed in the full design, in front of the role's first register.
- nextpnr reported no hold figures for these runs.
- Pin timing is not analysed by nextpnr. The 245 budget in doc/host.rst rests on assumed figures.

## Registered bus decode

In the first full-lane placement the worst shell paths on `clk_lane` all started at the bus master's `address` flops. The offset compares, the `for_role` and `for_link` tests, the local read mux and `link_status`'s own decode shared one cone, and nextpnr spread it between the bus master and the link registers beside the receive gearing. The worst of them (estimated 14.9 ns, ending in the guard counter) went through eight LUTs and two wires of about 40 tiles. About 160 endpoints in `result_data`, `read_data` and `status` and 114 in the link counter enables were in this group.

We moved the decode into a cycle of its own. The compares and the local read mux are registered in a new `DECODE` state after the address is loaded, and the time-out compare is registered a cycle ahead. `link_status` now registers its port on arrival and decodes it in a second stage, and its answer is registered in `reg_master` like the role's. The read mux is indexed by offset bits 8 and 4:2, because a mux built from the full compares doubled the unit (916 LUT4 against 445).

Logic levels after a register, counted in the RTL and the out-of-context netlist:

| Path | Before | After |
|---|---|---|
| `address` to `read_data` and `status` | 7 LUTs and a PFUMX | about 4 in `DECODE` (compare and indexed mux, by reasoning), 5 from `state` in the issue cycle (netlist) |
| `address` to link counter enables and `train_cross` | 6 to 7, shared with the bus master | wire ends at a `link_status` flop, then 3 |
| link answer to `read_data` | wire from the link unit, then 3 | wire ends at a `reg_master` flop |

The routed figures of the default placer hardly move, because out of context the address flops and the link unit sit next to each other:

| Unit | Clock | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| reg_master before | clk_lane | 165.7 MHz | 170.8 MHz | 179.4 MHz |
| reg_master after | clk_lane | 173.9 MHz | 164.7 MHz | 184.5 MHz |
| time_base after | clk_lane | 252.5 MHz | 252.8 MHz | 253.2 MHz |
| host_bridge after | clk_lane | 218.3 MHz | 222.6 MHz | 220.9 MHz |
| host_bridge after | usb_clk | 112.8 MHz | 111.3 MHz | 110.2 MHz |

`time_base` and `host_bridge` did not change and give the same figures on seed 1 as before. With the static placer (seed 1, routed):

| Unit | Before | After |
|---|---|---|
| reg_master | 168.1 MHz | 183.8 MHz |
| link_status | 257.3 MHz | 211.7 MHz |
| role_regs | no register-to-register path | 265.7 MHz |

The `link_status` figure drops because its decode used to start at input ports, which an out-of-context run does not time. Its worst path is now the counters' own saturation compare into their clock enable (4.72 ns, five LUTs). `role_regs` grew from 91 to 774 flops with the per-window request copies, and all copies survive synthesis. `reg_master` has 462 LUT4 and 442 flops, against 445 and 302.

The critical path of `reg_master` after the change:

```
Info:   clk-to-q  0.40  0.40 Source command_valid_LUT4_C_Z_TRELLIS_FF_Q.Q
...
Info:      setup  0.00  5.75 Source local_data_next_LUT4_Z_31_C_LUT4_Z_D_LUT4_Z_B_TRELLIS_FF_Q.CE
Info: 1.29 ns logic, 4.46 ns routing
```

Not checked here: the wires across the die, which only a full-lane placement shows. The static-placer runs are seed 1 only.

## Staged response FIFO write side

A placement of the full lane (variant A) after the bus decode change left two shell paths on `clk_lane` in the response FIFO's write side, both over the 12.8 ns period:

- 13.97 ns in the reset handshake. The token compare, the phase decode with the synchronized read phase and the pointer clear and enable formed one cone, four LUTs deep in the netlist.
- 12.6 ns from the synchronized read pointer into the bus master's state. The Gray decode and the full compare in `cdc_fifo` made `response_ready`, which crossed to `reg_master` and went through two more LUTs to the state, `remaining` and `address` enables.

We added a `WRITE_STAGED` parameter to `cdc_fifo` and set it on the response FIFO only. The write side registers each handshake decision and applies token, phase, stop and pointer clear together in the next cycle. It takes no new decision while one is pending. `write_ready` is a flop, set only while at least two entries are free (counted against a registered copy of the decoded read pointer), so the one write it can still allow after it goes stale never overruns the memory. The command FIFO and the statistics FIFO keep the unstaged logic. `reg_master` did not change. In its netlist `response_ready` reaches its flops through at most two LUTs, all on clock enables.

Logic levels into the response FIFO's write-side flops, counted in the out-of-context netlist (LUT4 and CCU2C cells, from a flop or port):

| Endpoint | Before | After |
|---|---|---|
| `write_pointer`, `write_gray`, `write_phase` enables | 4 | 1 |
| `write_pointer`, `write_phase` data and set/reset | 3 | 3 (`write_pointer`), 0 (`write_phase`, from the staged flops) |
| `response_ready` | 4, then the wire to `reg_master` and 2 more | a flop (`response_ready_TRELLIS_FF_Q`), then the wire and 2 |
| staged decision flops | none | 3 at most, all inside the FIFO |

Routed maximum frequencies of `host_bridge` (flow/host_ooc.sh settings), before at 0257d9c and after:

| Clock | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| clk_lane before | 218.3 MHz | 222.6 MHz | 220.9 MHz |
| clk_lane after | 245.2 MHz | 221.3 MHz | 242.5 MHz |
| usb_clk before | 112.8 MHz | 111.3 MHz | 110.2 MHz |
| usb_clk after | 110.3 MHz | 110.0 MHz | 107.0 MHz |
| clk_lane to usb_clk before | 3.41 ns | 3.87 ns | 3.61 ns |
| clk_lane to usb_clk after | 2.99 ns | 3.78 ns | 3.30 ns |
| usb_clk to clk_lane before | 3.81 ns | 3.61 ns | 4.00 ns |
| usb_clk to clk_lane after | 3.89 ns | 4.16 ns | 3.82 ns |

Out of context the response FIFO was never the worst `clk_lane` path. Both before and after, the limit is the command FIFO's read side (`command_fifo.read_pointer` into the `read_data` or `command_valid` enables, 4.08 ns on seed 1 after). The `usb_clk` path is the word store read, which did not change, and its spread is placement. The unit went from 450 to 447 LUT4 and from 541 to 553 flops.

The crossing check of the out-of-context build (static placer, seed 1, `--ignore-ports`) first reported the read phase into the new decision flops as unlisted crossings. The capture of `response_read_phase` now names them, and the check passes with 5 endpoints at 2.80 ns against 12.5 ns.

Not checked here: the full-lane placement itself, which is the only run that shows the two failing paths. The figures above are out of context, and the claim that the long wires now start at a flop rests on the netlist, not on a routed full-lane report.
