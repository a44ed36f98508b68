# Failing endpoints of the first routes

The two trial routes of `runs/lock_from_seeds.md` miss `clk_lane` by about 2 ns. nextpnr prints one critical path per clock, so we timed every endpoint again from the routed SDF with `scripts/setup_endpoints.py`, which propagates the late arrivals of `scripts/hold_check.py`'s timing graph against each clock's period. Its worst slack equals nextpnr's figure in every domain of both runs (B: `clk_lane` -2.06 ns against 67.29 MHz, `clk_rx` +0.12 ns against 78.88 MHz, `usb_clk` +4.84 ns against 84.55 MHz; A: -1.89 ns against 68.06 MHz).

Few endpoints fail, and they sit in a handful of units:

| Run | Endpoints of `clk_lane` | Failing | Units with failing endpoints (count, worst slack) |
|---|---|---|---|
| B, seed 3, 5be3fc7, unlocked | 101,047 | 33 | pacer group copies of N (10, -2.06 ns) and the load enable (1, -1.96 ns), builder 1 (15, -1.86 ns), builder 0 (6, -1.12 ns), builders' state memory (1, -0.31 ns) |
| A, seed 1, ac997d9, unlocked | 103,859 | 18 | statistics store (3, -1.89 ns), builder 1 (14, -1.77 ns), builder 0 (1, -0.43 ns) |

Within 1 ns of failing there are 60 more endpoints in B and 78 in A, mostly in the same units, plus the builders' settings and signatures, the transmit calendar's entries and the statistics start queue. `clk_rx` meets its clock in both runs with little to spare: +0.12 ns in B (a checker's client match in the live-value select of the state memory, six LUT levels after a 5.65 ns wire) and +0.08 ns in A (a checker's `shift_in` into the distributed RAM of a state bank).

## Causes

- **Pacers (B).** One flop of `shadow_n` drove the copies of all 20 groups, and the router took 14.47 ns to reach a group 89 tiles away, where the placer had estimated 6.51 ns. `load_active` compared all 32 bits of `shadow_n` with zero at the far end of a 12.14 ns wire.
- **Builders (both).** The builders spread along the block RAM rows, so the FCS and non-template write paths cross 20 to 60 columns between their LUT levels (3 to 5 ns a hop) on top of seven to nine levels of logic.
- **Statistics store (A).** The block RAM address leaves the row select two LUT levels after `start_skid.give` and crosses 35 rows to the store banks (10.11 ns).

## Fixes

Each change keeps its unit's bench passing. None has been placed and routed at full size yet, so the gains below are estimates from the LUT levels and long hops of the routed paths, not measured.

| Unit | Change | Bench and planted faults | Record |
|---|---|---|---|
| Pacers | span copies (one per four groups) of N, N - D, the period and both enable bits, and `shadow_nonzero` registered beside the shadows, so no flop drives all 20 groups (a9a333a) | 4 of 4 runs; new check `load_copies` fails on a span copy taken at the commit | `doc/pacing.rst` |
| Builders | byte class and signature byte chosen by the low five bits of `remaining` from tables, which removes two carry chains and their long hops, and a CRC copy of its own for the zero-byte removal (7fa1a86) | tx bench 112 of 112; 65 of 65 planted faults, two new | `runs/tx_ooc.md` |
| Statistics store | every block RAM address and write enable pin driven straight from a flop, one copy per slice of three block RAMs, behind a new issue stage (6b9d438) | 14 of 14; 29 of 29 planted faults, two new; a host access that meets an update of its own row can take one cycle longer, within the specification's limit | `runs/stats_store_address.md` |
| Receive checkers | order decisions made in the read cycle and the client flags looked up a cycle early from their own address copy, with same-edge writes merged (d7205ec) | 28 of 28; a new planted fault on the merge is caught | `runs/rx_ooc.md` |
| Builders' choice select | one copy of the scheduled client's low bits per group of eight clients, made beside `schedule_client` in `tx_builders` (342cec1), after the route of `runs/make_full_reference_b.md` failed by 2.27 ns on a 12.22 ns wire from `schedule_client` to a group select placed among the choosers | tx bench 112 of 112 | `doc/transmit.rst` |
| Transmit calendar | the overhead's calendar entries looked up in two stages, four pairs and then the group, like the schedule (aa2afd3), after the same route failed by 1.06 ns on the one-stage lookup | tx bench 112 of 112, and it fails with two entries swapped | `doc/transmit.rst` |

Not fixed: the builders' state memory compare (B, -0.31 ns), which needs a second read address for the table's selects. In B the receive state read now passes four LUT levels after the block RAM's clock-to-output instead of two, which the next routed run must check.
