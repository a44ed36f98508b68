# Offer check at the builders' input

`stream_number_of` in `rtl/lane_pkg.sv` gives every 4-bit stream index a number. In variant A it maps index 8 of clients 16 to 19 onto streams 160 to 163, which belong to clients 0 to 3, and indices 9 to 15 like 8. In variant B it reads only bit 0 of the index. The choosers never offer such an index and the pacers refuse and flag a take of one, but the builders took whatever they were offered and built the packet under the aliased number.

`tx_builders` now checks every offer at its input in simulation. While its reset is low, a client `c` with `choice_valid[c]` high and `choice_stream[c]` at or above `streams_in_client(VARIANT, c)` (9 for clients 0 to 15 and 8 for clients 16 to 19 in A, 2 in B) raises `$error`. Verilator stops the model on it, so a top-level case exits with status 1 and no PASS line, and `run_cases.sh` counts it failed and prints the `%Error` line in its summary. The check sits under `ifndef SYNTHESIS`, which `read_slang` defines, so the synthesis flow, the four-state run and the netlist model do not contain it (`proc` on `tx_builders` of A leaves 0 `$check` or `$print` cells).

## Planted take

`make -C tests/top plant-take` builds the top-level models with `PLANT_TAKE`, which makes `tb_top` force one client's `choice_stream` in `lane_role` to a fixed index, and runs the smoke case. It passes only if every variant stops on the check. Run at 4a65b5a:

```
caught A: exit 1, [3318352467000] %Error: tx_builders.sv:236: Assertion failed in tb.tb_top.lane.role.builders.unnamedblk2: client 16 offers stream index 8, which names no stream of the client (8 streams)
caught B: exit 1, [3402243667000] %Error: tx_builders.sv:236: Assertion failed in tb.tb_top.lane.role.builders.unnamedblk2: client 79 offers stream index 2, which names no stream of the client (2 streams)
```

`make -C tests/top plant-take VARIANTS=A PLANT_TAKE_A="15 9"` checks the other edge of A's rule:

```
caught A: exit 1, [3318365267000] %Error: tx_builders.sv:236: Assertion failed in tb.tb_top.lane.role.builders.unnamedblk2: client 15 offers stream index 9, which names no stream of the client (9 streams)
```

Through the normal runner, with the planted model of A standing in for `build/tb/A` (`VARIANTS=A tests/top/run_cases.sh DIR 1 rtl tests/cases/smoke.case`):

```
FAIL smoke A (exit 1, .../logs/smoke-A-rtl.log)
[3318352467000] %Error: tx_builders.sv:236: Assertion failed in tb.tb_top.lane.role.builders.unnamedblk2: client 16 offers stream index 8, which names no stream of the client (8 streams)
0 passed, 1 failed
```

The same planted take on the builders of 67e4d62, which have no check, also fails the smoke case, but only at its end and through the symptoms:

| Planted client 16, index 8, smoke A | 67e4d62 | 4a65b5a |
|---|---|---|
| Stops at | end of case, 7,601.7 us | 3,318.4 us, 0.6 us after `run on` |
| Result | FAIL, 6 of 756 checks | FAIL, exit 1 from `$error` |
| First message | `FAIL device under test drains`, then `stream 160 sent in the slot of client 16` (836 transmit errors), statistics, rate and latency | client 16 offers stream index 8 |

## Legal traffic

All at 4a65b5a, with the models built from that tree (`make -C tests/top cases JOBS=3`, 15 min 17 s beside other jobs):

| Run | Result |
|---|---|
| CI cases, both variants | 14 passed, 0 failed; worst rate deviation 0.975 (smoke A), 0.994 (full_load A and B) |
| `nine_rate`, `nine_streams` (A and B), `nine_switch` (A) | 5 passed, 0 failed |
| `make -C tests/unit/tx JOBS=3` | 118 passed, 0 failed, lint of `tx_builders` clean in both variants |
| `make lint-0 lint-1` | clean |

`full_load` and the ninth-stream cases carry index 8 of clients 0 to 15 and index 7 of clients 16 to 19 in A, so both legal edges of the rule ran without a stop.

Not run: the other top-level cases of `make -C tests/top all`, line coverage (the `$error` call is never reached, so its lines will count as missed), the full-length cases and CI's `make test`. The check is a simulation check only. The built lane still has no guard of its own at the builders.
