# Variant B within 5% of the estimate

The requirements hold variant B to 52,500 LUT4 equivalents (LUT4 = 1, CCU2C = 2, DPR16X4 = 4 on the stitched lane netlist) and 126 block RAMs. Release 3.0 (e85fb04) gave 52,835. The shell of revision 2 is frozen, so the 335 had to come out of B's role without changing a function, register field or rate. All figures below are yosys 0.69 on one thread and nextpnr-ecp5 0.11.1 `--pack-only`, taken by `make synth` and `make pack-A pack-B` (or the same nextpnr command on the stitched netlist of 7c8349d), with units alone from `scripts/unit_sizes.py`.

## Where B stands above its rows

The per-unit rows of e85fb04 are in the specification, section "Resources". B's transmit calendar alone is 4,115 LUT4 equivalents against A's 1,301, and the whole calendar engine 4,929 against an estimate of 3,500. Its two 80-slot calendars and their 160 slot flags are flip-flops, and five lookups read them every cycle: the register slot lookup, the flag lookup of the new client, the schedule and the overhead entries of both calendars. Taking one lookup out at a time in the unit alone gave its share:

| Lookup removed (B, unit alone) | LUT4 eq. | Saved |
|---|---:|---:|
| none | 4,115 | |
| overhead entries of both calendars | 2,949 | 1,166 |
| schedule of the calendar in use | 3,017 | 1,098 |
| register slot lookup | 2,858 | 1,257 |
| flag of the new client, with the flag updates | 3,652 | 463 |

So almost all of B's excess in this unit is read multiplexers in front of flip-flop state. The slot lookup and the schedule both selected the calendar first (560 2:1 multiplexers each) and then the slot inside a group of eight.

The pacer array is below its row in B, but its 80 two-stream choosers each kept the 3-bit hold-off count that a nine-stream chooser needs. In B the count only ever holds 0 or 1, and yosys does not find that the upper bits stay zero. A chooser alone with two streams was 24 LUT4 equivalents and 5 flops, 18 and 3 with a 1-bit count.

## Changes

- 7c8349d, transmit calendar. The first stage of the slot lookup and of the schedule is an AND-OR of one-hot picks over the calendar and the low index bits, decoded once for all groups, in place of a calendar select followed by an indexed select. The flops and stages are the same. Slots past the last one of a group still read as empty.
- 828f2be, pacer chooser. The hold-off count has `$clog2(LEVELS + 1)` bits (1 in B, 2 for eight streams, 3 for nine). It counts the same values as before.

| Commit | B, LUT4 eq. | B, LUT sites | B, flip-flops | B, DP16KD | A, LUT4 eq. | A, LUT sites | A, flip-flops | A, DP16KD |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| e85fb04 | 52,835 | 56,265 | 55,844 | 95 | 56,840 | 62,150 | 58,349 | 61 |
| 7c8349d | 52,581 | 56,011 | 55,844 | 95 | 56,719 | 62,029 | 58,349 | 61 |
| 828f2be | 52,102 | 55,532 | 55,684 | 95 | 56,783 | 62,093 | 58,345 | 61 |

LUT sites are `TRELLIS_COMB` after packing and flip-flops are the netlists' `TRELLIS_FF` (the packer places 21 of them in I/O cells in both variants). B ends 4.2% over 50,000 LUT4 equivalents and within the band. A is 13.6% over, as before, and stays a known issue.

| Unit alone | A before | A after | B before | B after |
|---|---:|---:|---:|---:|
| `tx_calendar` | 1,301 | 1,247 | 4,115 | 3,722 |
| `pacer_array` | 24,410 | 24,416 | 18,994 | 18,528 |

The calendar change saved 393 in B's unit alone and 254 in B's stitched netlist, because the role flow already simplified part of those multiplexers. The chooser change saved 466 alone and 479 stitched. A's role changes by 4 flops in the chooser, so its rise of 64 LUT4 equivalents at 828f2be is synthesis spread over the whole role, as are the +6 of the pacer array alone.

## Attempts not kept

These were tried on B's transmit calendar alone, on top of the kept change unless noted:

| Attempt | B, LUT4 eq. | Against the kept change |
|---|---:|---:|
| one-hot pick for the flag of the new client as well | 3,726 | +4 |
| one-hot pick in the first stage of the overhead lookup | 3,709 | -14 |
| one-hot pick of the group in the second stage of the slot lookup | 3,733 | +11 |
| overhead lookup with eight pairs a group in the first stage | 3,888 (A 1,270) | +166 |

The flag pick alone, on the schedule change only, had saved 119, but nothing once the slot pick was in. The first-stage overhead pick is within the spread of the synthesis and adds a decode, and the eight-pair split is larger as well as one LUT level deeper. A one-hot select is not cheaper by itself: an 8-bit 8:1 select with a registered index maps to 48 LUT4 indexed and 81 as an AND-OR, and a 40:1 to 280 and 421. It pays in the calendar only where it takes in the calendar select too.

Two other causes were checked and found not to hold. In `lvt_ram` each 16-bit group of data bits keeps its own copy of the live-value select flops. Computing the select once and registering the copies gave 1,217 instead of 1,225 LUT4 for the 96-bit signature table and 712 instead of 725 for the 34-bit state table, so yosys already shares the logic behind the kept copies. The data select behind them (forwarding, then the live bank) costs two LUT4 a bit and port. In `rx_checkers`, tying the live-value lookup of the read copies to an address bit saved 179, all of it the live table and one shared 80-to-1 lookup per port.

## Checks

- `make unit-tx`: 118 of 118 at 7c8349d. With the slot pick of the register lookup offset by one slot (in a copy), 8 cases failed in both variants (standby entry readback, calendar in use, the registers exit code and the stream decode). With the schedule pick taken from the calendar not in use, 60 failed.
- `make unit-pacer`: 4 of 4 runs passed at 828f2be. `tests/unit/pacer/mutants.py short_holdoff` was moved onto the rewritten hold-off line and is caught by `take_drop`. Row M01 of `tests/mutants.tsv` follows the rewritten line `else if (holdoff != '0)`, and every active anchor of the table is still found.
- `make lint` passed at both commits.
- Equivalence with yosys: the transmit calendar of e85fb04 against 7c8349d, each read with `read_slang`, `proc` and `flatten`, then `async2sync`, `equiv_make`, `equiv_simple -seq 2`, `equiv_induct -seq 2` and `equiv_status -assert`. All 1,568 compared cells in A and 3,852 in B are proven. The same check on the copy with the schedule pick taken from the calendar not in use leaves 140 unproven and fails. The chooser of e85fb04 against 828f2be is proven with `-seq 4` for two, eight and nine streams.
- `flow/pacer_ooc.sh 1` at 828f2be: A 156.62 MHz, B 167.39 MHz against the target of 104.17 MHz. The transmit calendar has no out-of-context script.
- `make -C tests/top cases JOBS=4` at 828f2be: 14 of 14 (seven CI cases in both variants), worst rate deviation 0.994 packets in `full_load` in both.

Not run: placement and routing of the full lane (`make full`), the block RAM sites and the shell digests. No block RAM was added or removed, and the shell netlist is the one of e85fb04 (same stage digest), so neither `flow/bram_sites.json` nor the lock needed a new placement. The shell's share of the stitched netlists is 4,832 LUT4 equivalents in these runs (3,664 LUT4, 332 CCU2C and 126 DPR16X4), not the 4,808 that the README gives, and the stitched totals above are the ones that count.
