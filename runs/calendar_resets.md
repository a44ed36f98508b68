# Receive calendar registers under resets

We wrote `tests/unit/rx/tb_rx_resets.sv`, a unit bench of `rx_calendar_regs` alone, from `doc/receive.rst` section "Registers", the receive calendar table of `doc/interface.rst` and `doc/crossings.rst` section "Resets of the receive calendar registers". It runs in Verilator (5.046) with `--timing`, and `make unit-rx` runs it with the receive bench and counts its results.

```
make unit-rx BUILD_JOBS=2                      # 77 passed, 0 failed (28 receive, 49 reset runs)
make -C tests/unit/rx reset-old BUILD_JOBS=2   # 0 passed, 35 failed: "reset bench fails on e85fb04"
make -C tests/unit/rx reset-plant BUILD_JOBS=2 # 6 caught, 0 missed
```

## What the bench drives and checks

The receive inputs change on every `clk_rx` edge. A third of the points draw them at random, and the others pick one of two values that differ in lock, phase, calendar in use and armed, with the index at 31 or 32 (or 63 or 0, with known flipping too), so a copy taken in parts from two receive cycles is never a value the receiver held. Single-cycle `oh_crc_error` and `lock_lost` pulses come at least six receive cycles apart. Near a receive reset one of each is placed in the receive cycle of the assertion or one to three cycles before it.

Each of the seven cases sweeps its reset edge in 1,024 steps of 100 ps (eight lane cycles) from a toggle of the status request, at 0, +200, -200, +10,000 and -10,000 ppm on `clk_rx` in variant A, and at 0 and -10,000 ppm in variant B, where only `RX_CAL_B` moves (to 0x0300). Clock edges are kept in whole femtoseconds, so at 0 ppm every 128th step lands exactly on a receive edge (11 resets on a receive edge and 8 on a lane edge in `rx_reset`).

| Case | Reset driven at the swept time |
|---|---|
| `rx_reset` | `rst_rx` asserts, held 2 to 12 receive cycles |
| `rx_short` | `rst_rx` asserts for one receive cycle (falls at the `clk_rx` fall after its first rise) |
| `lane_reset` | `rst_lane` asserts, held 2 to 8 lane cycles |
| `both` | both assert together and end apart |
| `rx_ends` | `rst_rx` ends while `rst_lane` is held |
| `lane_ends` | `rst_lane` ends while `rst_rx` is held |
| `rx_stop` | `clk_rx` stops, `rst_rx` follows within 30 ns, a lane reset in every third outage, the clock returns before the reset ends |

Accesses run back to back. Two in three read `RX_STATUS`, and the others read `OH_CRC_ERRORS` or `FRAME_LOCK_LOSSES` or write 0x7F to slot 0 of `RX_CAL_A` or `RX_CAL_B`. The checks are:

- `RX_STATUS` equals the copy model in some lane cycle from the request to the answer, with bits 0 and 3 cleared where the mask may apply. The mask must apply from four lane cycles after `rst_rx` rises until a take of a hold whose request toggled after the reset ended.
- `RX_STATUS` read alone gives phase and index, with lock and armed or both 0, of one receive edge outside the receive reset, no older than the previous read's, or 0 after a lane reset. This check uses no hierarchical reference.
- A write to the calendar in use is refused, and a write to the other or before any calendar is known is accepted, as the copy stood in some cycle of the access.
- Each count lies between the events surely counted before the request (older than 12 lane cycles) and every event up to the answer. An event in the receive cycle of a receive reset assertion may be counted once or not, and events near a lane reset may be cleared. A read after a quiet stretch settles the count.
- Through hierarchical references, sampled 1 fs after every clock edge: the hold changes only on a receive edge, to exactly the inputs at that edge, and never while the receive reset is in effect. A hold loaded on the very edge where the reset rises must not be offered. The request toggles only on a receive edge, and the request synchronizer, the acknowledge and the lane copies change only on a lane edge or in the lane reset. A take needs a hold that has not changed since the lane edge before it. `receive_reset` and `lane_reset` follow their inputs without a clock.
- At every lane clock fall, the lane copies of phase, index, calendar in use and known equal the model, which follows every take by the rules of `doc/receive.rst`. The calendar in use changes only with a hold in which the receiver knows its calendar. Outside resets the copy is at most 16 lane cycles old.

The references are the names that `doc/crossings.rst` gives (`status_hold`, `status_request`, `status_acknowledge`, `locked`, `phase`, `index`, `in_use`, `in_use_known`, `armed`, `receive_reset`, `lane_reset`) and three that it does not, taken from the RTL: the fields of `status_hold`, `status_request_lane` and `status_fresh`. Both files carry them, so one bench builds against either.

## Results

| RTL | Runs | Result |
|---|---|---|
| current (67e4d62), bench of 4dfce9b | 35 in variant A, seeds 1 to 35, in `make unit-rx` | 35 passed, 13.9 s run one after another |
| current | 14 more in variant B, seeds 36 to 49, in `make unit-rx` | 14 passed |
| current, bench of 4dfce9b | 686, seeds 11 to 16 and 21 to 28, seven cases at 0, +200, -200, -500, +3,000, +10,000 and -10,000 ppm | 686 passed, 2 min 9 s on two cores |
| `e85fb04:rtl/role/rx_calendar_regs.sv` | 35 in variant A, `make reset-old` | 35 failed |

Failures on the file of release 3.0, counted over the five clock offsets with every report printed (`+REPORTS=1000000`):

| Case | Interface checks | Structural checks |
|---|---|---|
| `rx_reset` | 6,869 count reads below the events surely counted | 5,113 hold changes without a receive edge, 2,550 request changes without a receive edge, 1,937 request synchronizer and 1,938 acknowledge changes between lane edges, 2,524 lane copy changes between lane edges |
| `rx_short` | 7,052 count reads low | alike |
| `lane_reset` | 4,912 count reads above every event driven | none |
| `both`, `rx_ends`, `lane_ends` | none | hold, request, synchronizer, acknowledge and copy changes off their edges |
| `rx_stop` | 944 count reads low | alike |

```
ERROR 1235400000: FRAME_LOCK_LOSSES reads 2, expected 3 to 3
ERROR 1878600001: lane copy changed 3.200 ns after a lane edge
ERROR 1878600001: request synchronizer changed 3.200 ns after a lane edge
ERROR 1878600001: hold changed to {lock 0 phase 0 index 0 use 0 known 0 armed 0} without a receive edge
ERROR 2912000000:     OH_CRC_ERRORS reads 3, expected 1 to 2
```

The low counts are events one to three receive cycles before the assertion, which the old pulse crossings lose because the receive reset clears both of their sides. The high counts come from the lane reset alone, which clears the lane side of the old crossings but not the receive toggle, so a toggle left at 1 is counted again. The structural reports are the asynchronous clears by the receive reset of the hold, of the lane side request synchronizer and acknowledge, and of the lane copies, each landing 3.2 ns after a lane edge in the report above.

Planted faults in a copy of the current file (`plant_resets.sh`, `rx_reset` at +200 ppm, 256 points):

| Fault | Report |
|---|---|
| calendar in use taken without known | `lane copy phase 0 index 26 use 0 known 1, expected ...known 0` |
| write guard removed | `write to RX_CAL_B answered error 0, copy {... use 1 known 1 ...}` |
| hold loads during the receive reset | `hold loaded during the receive reset` |
| outage never set | `RX_STATUS 00003f08, expected 00003f00 (mask 1/1)` |
| take from the unsynchronized request | `take of a hold that changed 12.542 ns before the lane edge` |
| CRC toggle also cleared by the receive reset | `OH_CRC_ERRORS reads 20, expected 19 to 19` |

## Bench faults found on the way

Three failures of early runs were the bench's own. A count base passed to a function as `inout` kept a stale value after the lane reset process had cleared it, so the events and bases are now kept in fixed arrays indexed by counter. While the monitor waited on the reset signals, and later whenever a reset was driven in the time slot in which the monitor woke from its 1 fs settling delay, the DUT's asynchronous reset flop missed the rising reset (`receive_reset` stayed 0 with `rst_rx` at 1 and the receive clock stopped, so lock was not masked). The monitor now wakes on an event of its own, the reset drivers step 2 fs around its slots, and a check that both reset flops follow their inputs found no miss in the 686 seeded runs of the table below. Loads of an unchanged value are invisible to a change monitor, so the end of the mask is taken from the request toggle instead.

## What the bench can and cannot show

The simulation has no delays, so a take is never cut inside a cycle and no flop goes metastable. On the file of release 3.0 the register interface shows the count faults, and `RX_STATUS` and the write guard stayed whole in every run. The mixed copy of that release needs the falling enable to reach the copy flops at different times, which no zero-delay run gives. The bench stands in for it with the structural checks, which fail wherever the old file changes a handshake flop or a copy between edges. Those checks read internal names, so a rewrite of the unit needs them mapped again.

Not checked:

- Variant B at +-200 and +10,000 ppm in `make unit-rx`, and on the file of release 3.0 (`reset-old` runs variant A).
- The calendar memories and the demapper's read port, which are out of scope.
- Events while the receive reset is held, which the receiver never produces and the specification does not cover.
- Events within 12 lane cycles before a lane reset and for four receive and two lane cycles after it. The bench places none there, and those that happen are allowed either way.
- A receive reset shorter than a lane cycle as the lane side sees it. At -10,000 ppm two `rx_short` points of 1,024 (one at +10,000 ppm, none at 0) give `receive_reset` high for less than a lane cycle (12.29 ns in one), and `rx_reset_seen` never rises (seen in a copy of the bench that reads `rx_reset_seen`). `doc/interface.rst` then still requires bits 0 and 3 to read 0 from four lane cycles after the assertion until the first snapshot after the reset, about two lane cycles here, while `doc/crossings.rst` allows the status to lag one snapshot unmasked. No read fits inside that window, so the `RX_STATUS` check cannot decide between the two.
