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

| Unit | Change | Bench |
|---|---|---|
| Pacers | span copies (one per four groups) of N, N - D, the period and both enable bits, and `shadow_nonzero` registered beside the shadows (a9a333a) | pacer bench 4 of 4 runs, new check `load_copies` fails on a span copy taken at the commit |

These changes have not yet been placed and routed at full size, so their effect on the routed figures is not measured.
