# Reset-domain rule of the crossing check

The crossing check (`scripts/cdc_check.py`, rule in `scripts/cdc_reset.py`) now lists every reset-domain crossing as well as every clock crossing. A flop cleared or set asynchronously by a reset R that feeds the data or enable of a running flop which R does not clear, where R is not the reset of that flop's whole domain, must be listed in `flow/crossings.toml` with its reason. The method and the list are in `doc/crossings.rst`, section "Reset-domain crossings". The rule needs no SDF, so `make resets` runs it on both synthesized netlists and `make full` runs it again on the routed ones.

All runs below are of the RTL of e85fb04, which main's HEAD e760548 leaves unchanged (`git diff e85fb04 e760548 -- rtl` is empty), with the list and check of this branch.

## The receive calendar status take

On both variants the rule flags `rx_calendar_regs` and nothing else is left unlisted. The check exits with 1.

```
make -s resets
reset-domain rule of build/lane/A-b8697225f86c62410961/lane.json: 5 domain resets, 1109 flop pairs hit, 825 of them listed, 6 unlisted hits, RESULT: FAIL
reset-domain rule of build/lane/B-b8697225f86c62414ad6/lane.json: 5 domain resets, 1109 flop pairs hit, 825 of them listed, 6 unlisted hits, RESULT: FAIL
```

The six hits, the same in A and B (the cell named after each is the first pair, shortened here):

```
  unlisted reset-domain crossing: rtl/common/pulse_cross.sv:target_last -> rtl/role/rx_calendar_regs.sv:crc_errors/rtl/role/rx_calendar_regs.sv:lock_losses (CE, DI), reset rtl/common/sync_bit.sv:out, 128 flop pairs, first role.receive_calendar_regs.crc_error_cross.target_toggle_LUT4_D_C_TRELLIS_FF_Q -> ...
  unlisted reset-domain crossing: rtl/common/sync_bit.sv:out -> rtl/role/rx_calendar_regs.sv:crc_errors/rtl/role/rx_calendar_regs.sv:lock_losses (CE, DI), reset rtl/common/sync_bit.sv:out, 128 flop pairs, first role.receive_calendar_regs.crc_error_cross.target_toggle_TRELLIS_FF_Q -> ...
  unlisted reset-domain crossing: rtl/common/sync_bit.sv:out -> rtl/role/rx_calendar_regs.sv:in_use/rtl/role/rx_calendar_regs.sv:in_use_known/rtl/role/rx_calendar_regs.sv:index/... (CE), reset rtl/common/sync_bit.sv:out, 9 flop pairs, first role.receive_calendar_regs.status_request_lane_TRELLIS_FF_Q -> ...
  unlisted reset-domain crossing: rtl/role/rx_calendar_regs.sv:status_acknowledge -> rtl/role/rx_calendar_regs.sv:in_use/rtl/role/rx_calendar_regs.sv:in_use_known/rtl/role/rx_calendar_regs.sv:index/... (CE), reset rtl/common/sync_bit.sv:out, 9 flop pairs, first role.receive_calendar_regs.status_acknowledge_TRELLIS_FF_Q -> ...
  unlisted reset-domain crossing: rtl/role/rx_calendar_regs.sv:status_hold -> rtl/role/rx_calendar_regs.sv:in_use/rtl/role/rx_calendar_regs.sv:in_use_known/rtl/role/rx_calendar_regs.sv:index/... (DI), reset rtl/role/rx_calendar_regs.sv:receive_reset, 8 flop pairs, first role.receive_calendar_regs.status_hold_TRELLIS_FF_Q_1 -> ...
  unlisted reset-domain crossing: rtl/role/rx_calendar_regs.sv:status_hold/rtl/role/rx_calendar_regs.sv:status_request -> rtl/role/rx_calendar_regs.sv:in_use/rtl/role/rx_calendar_regs.sv:in_use_known/rtl/role/rx_calendar_regs.sv:index/... (CE), reset rtl/role/rx_calendar_regs.sv:receive_reset, 2 flop pairs, first role.calendar_known_TRELLIS_FF_DI -> ...
```

`reset rtl/common/sync_bit.sv:out` is `rx_reset_sync`, the lane copy of the receive reset. The first two are the event counts: the pulse crossings' `target_toggle` and `target_last` are cleared by that copy and feed the enable and data of `crc_errors` and `lock_losses`, which only the lane reset clears. The 128 pairs of each are the two counters' 64 flops, which yosys names after either crossing. The other four are the take: `status_request_lane` and `status_acknowledge` (the take's enable, cleared by the lane copy) and `status_hold` (cleared by the unit's receive reset) into `phase`, `index`, `in_use` and `in_use_known`, which only the lane reset clears. The names joined by a slash are the registers of one always block, which the netlist does not tell apart. These hits are left unlisted, so the check fails until the RTL changes.

## Routed netlists

`make full SEEDS=3` (16:35 to 17:28, both variants side by side) placed and routed A and B on seed 3 with the committed lock: both met every clock and hold (`2 passed, 0 failed`, `clk_lane` 90.44 and 106.35 MHz, as in release 3.0), both locks equal, and the routed shell of A equals B's. The crossing check of each routed netlist found and bounded every clock crossing and failed on the same six reset-domain hits, so `make full` ended with exit 1.

```
crossings of A: Reset-domain rule: 5 domain resets, 1169 flop pairs hit, 885 of them listed, 6 unlisted hits, RESULT: FAIL
crossings of B: Reset-domain rule: 5 domain resets, 1169 flop pairs hit, 885 of them listed, 6 unlisted hits, RESULT: FAIL
```

The 60 pairs more than in the synthesized netlists are all in `lane_reset_to_host_side`: nextpnr splits each of the command FIFO's 20 LUT RAM cells into four slices, each with its own write enable (80 write enables against 20). Every other entry has the same count, and the six unlisted hits name the same registers and pair counts. The routed run checks the rule's reading of nextpnr's cells (`TRELLIS_COMB` truth tables, `M` and `DI` inputs, LUT RAM slices), which the unit probe does not.

## Every other hit

| Hit | Part | What it is | Outcome | Pairs, synthesized (routed) |
|---|---|---|---|---|
| `calendar_status_read` | role | `locked` and `armed` (lane copy of the receive reset) into `reg_rdata` | right, reloaded every lane cycle, a read that meets the reset returns each bit old or cleared | 2 |
| `calendar_acknowledge_reset` | role | `status_acknowledge` into `acknowledge_sync` on `clk_rx` | right, the acknowledge only falls and crosses through two flops; after a lane reset alone one snapshot is loaded early and taken whole | 1 |
| `overhead_handshake_reset` | role | `oh_cross` request and acknowledge into the other side's synchronizer | right, a reset only drops a level, fields are taken on the rising request only | 2 |
| `frame_lock_reset` | role | `rx_frame_locked` of `rx_calendar` into `overhead_cross.lock_sync` | right, seen as a loss of lock | 1 |
| `injector_to_transmit_link` | role into shell | `blocks_out` of `error_injector` into `tx_link.blocks` | right, `tx_link` takes idle blocks while `link_role_reset` is set, from the lane cycle in which `rst_lane` rises | 132 |
| `role_response_reset` | role into shell | `role_regs` response into the held role response of `reg_master` | right, role accesses are answered with a reset status while `role_in_reset` is set | 34 |
| `link_status_reset` | shell | link and training fields into `status_sync` and `not_aligned_sync` | right bit by bit as level crossings; the multi-bit fields are the existing finding of `receive_link_status` | 280 |
| `gearing_reset_data` | shell | gearing reset, `rx_serdes` words into `receive_link` | right, `clk_rx` is stopped while it changes | 152 |
| `receive_restart_held_reset` | shell | `restart_held` into `restart_sync` | right, the set is the listed held request | 1 |
| `lane_reset_to_host_side` | shell | `lane_reset_host`, set at once by `rst_shell`, into the bridge's step, status, tag and word count and the command FIFO write side | not safe in every case: a response in flight can go out with a mixed status or tag | 49 (109) |
| `host_reset_to_bus_master` | shell | `host_reset_lane`, set at once by `rst_host`, into the command FIFO read side and the bus master's command registers | not safe in every case: a command popped in that cycle can be taken in part, and its access is made although the response is abandoned | 171 |

The counts are the same in A and B. All eleven are in `flow/crossings.toml` with their reason. The two shell hits that are not safe in every case are listed with that outcome, because the shell is frozen at revision 2, and they wait for another shell revision. The role has no hit with a wrong outcome besides `rx_calendar_regs`.

## Unit test

`make unit-cdc` gives `19 passed, 0 failed`. The probe `tests/cases/cdc/resets.v` is synthesized only. Its unit reset clears `flagged_source`, which feeds the enable of `flagged_capture`, cleared by the domain reset only. The check fails on it with exit 1 and exactly one problem:

```
  unlisted reset-domain crossing: tests/cases/cdc/resets.v:flagged_source -> tests/cases/cdc/resets.v:flagged_capture (CE), reset tests/cases/cdc/resets.v:unit_reset, 1 flop pairs, first flagged_source_TRELLIS_FF_Q -> flagged_source_TRELLIS_FF_CE.CE
```

`same_capture`, cleared by the same unit reset, and `copy_capture`, fed from a copy of the domain reset, pass. `listed_capture`, which has no reset, is listed with a reason and found. The probe passes once the flagged pair is listed, an entry naming another reset does not excuse it, and without its domain reset entry the copy's hit appears.

The planted faults (`tests/unit/cdc/planted.py`, outside CI) give `16 passed, 0 failed`. Four are new and each is caught by the reset tests: an unlisted reset hit accepted, reset copies taken as unit resets, cleared receivers not excused and a stale reset entry accepted. The first run reported the old stale-entry fault as not planted, because its line had changed with the optional SDF, and its planted line was updated.

## Not checked

- `make -C tests/unit/cdc builds` (bring-up, shell with a stand-in role, out-of-context units) was not run. Those builds name no domain reset, so the rule is not run on them, and their clock-crossing path through the check is unchanged.

- The unit probe is not placed and routed, so the rule's reading of nextpnr's cells rests on the two routed lane runs of seed 3. Seeds 2, 5 and 6 were not run.
- The outcomes in the table come from reading the RTL. No testbench case drives a reset at every cycle offset of these paths.
- A synchronous reset that synthesis moved into the data logic (`flow/small_resets.py`) is not seen as a clear, and a stopped clock is not seen at all. Both would only add hits.

## After the fix of the receive calendar registers

The RTL of 018a00a clears the status handshake and the event toggles with the lane reset only. The synthesized netlists of that commit (from a `make full` in a clean clone) were checked with the rule:

```
A: Reset-domain rule: 5 domain resets, 856 flop pairs hit, 822 of them listed, 4 unlisted hits
B: Reset-domain rule: 5 domain resets, 856 flop pairs hit, 822 of them listed, 4 unlisted hits
```

The six hits of release 3.0 were gone. The four new ones are the receive side's cycle, cleared by `lane_reset_sync`, into the enable of `status_hold`, which has no reset (three groups, 33 pairs), and `receive_reset` into `rx_reset_sync`, the synchronizer of the reset level itself. Both are safe for the reasons in `doc/crossings.rst`, section "Resets of the receive calendar registers", and were listed as `calendar_hold_after_lane_reset` and `receive_reset_level`. The two entries of the old take, `calendar_status_read` and `calendar_acknowledge_reset`, matched nothing any more and were removed. Then:

```
A: Reset-domain rule: 5 domain resets, 856 flop pairs hit, 856 of them listed, 0 unlisted hits
   RESULT: PASS
B: Reset-domain rule: 5 domain resets, 856 flop pairs hit, 856 of them listed, 0 unlisted hits
   RESULT: PASS
```
