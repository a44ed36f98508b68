# Statistics store address from flops

The routed full lane of variant A (netlist of ac997d9) missed `clk_lane` on the statistics store. Its worst path ran from the start skid buffer through the two LUTs of the store's source choice (`candidate`) and then across the die into the read address of a store block RAM:

```
slack -1.89 -> role.statistics.store.rows.0.13.ADB11
      0.55 (+ 0.55) role.statistics.start_skid.give_TRELLIS_FF_CE.Q  X20/Y11/SLICEA.FF0
      2.20 (+ 0.18) role.statistics.store.candidate_LUT4_Z_39_D_LUT4_Z.F  X19/Y8/SLICEA.K1
      4.56 (+ 0.18) role.statistics.store.candidate_LUT4_Z_39.F  X19/Y19/SLICEA.K0
     14.67 (+10.11) role.statistics.store.rows.0.13.ADB11  X8/Y46/EBR2
slack -1.44 -> role.statistics.store.rows.0.1.ADB11
slack -0.47 -> role.statistics.store.s1_low_TRELLIS_FF_Q_10.M
     12.09 (+ 7.66) role.statistics.store.s1_low_TRELLIS_FF_Q_DI_LUT4_Z_7.B  X8/Y84/SLICEA.K0
```

The 18 block RAMs of the store are spread over the die in the full lane, and every one of them took its read address from the candidate row, two LUT levels after the skid buffers. The mark lookup's one-hot low bits (`s1_low`) were decoded from the same candidate, and their flops had been placed 65 rows away next to the marks. Out of context the RAMs sit together and neither path shows.

## Fix

- The store now issues into a new stage 0 and reads the row a cycle later, from flops. The memory is built as six slices of three DP16KD, and each slice has its own read address, write address and write enable flops. In the yosys netlist of the unit every address and byte enable pin of the 18 DP16KD is driven by one of these flops.
- The mark lookup decodes a copy of the stage 0 row kept for it alone, so the copy can sit next to the marks and the long wire lands on a flop input.
- Clear all and flush set their marks one cycle later, so an operation issued in the cycle the write is answered still counts before them.
- The register window offers a latching read or row clear to the store from its decode stage. An access that meets no update of its row therefore reads the row in the same cycle as before, and the longest access stays at 19 cycles in the testbench. Updates from events and starts reach the memory one cycle later than before, so an access that waits for an update of its own row can take one cycle more, within the 21 cycles of the specification.
- Variant B's block RAM rows now name the slices (slices 0 to 2 on row 46, 3 to 5 on row 70), which keeps the 9 and 9 split of the store.

The hazard still covers seven stages (0 to 6 in place of 1 to 6 and the write stage), so operations on one row still issue at least eight cycles apart. The testbench now checks that spacing on every issue, requires some operations at exactly eight cycles, and sweeps a packet start and a packet across a clear all and a flush so that one of each is issued in the cycle the write is answered.

## Results

| Check | e56e334 | After |
|---|---|---|
| `make -C tests/unit/stats` | 14 passed, 0 failed | 14 passed, 0 failed |
| `tests/unit/stats/planted.sh` | not run | 29 of 29 caught |
| `make top-smoke`, A and B | not run | 1 passed each |
| `stats` out of context, A | 127.28 MHz | 121.71 MHz |
| `stats` out of context, B | 126.47 MHz | 127.73 MHz |
| LUT4 / TRELLIS_FF / DP16KD, A | 3,126 / 6,245 / 18 | 3,138 / 6,426 / 18 |

The out-of-context runs are `make -C tests/unit/stats ooc` run one variant at a time (seed 1, 104.17 MHz target). The critical path of both is the sequence check's stage 2 carry chains into the stage 3 registers, before and after (7.86 ns and 8.22 ns in A), which this change did not touch. The loss in A is placement.

New planted faults, each caught: the hazard without stage 6 (the spacing check fires at 7 cycles), and clear all or flush setting its marks a cycle early (wrong counts in the swept rows). The new coverage checks were each seen to fail once: with the spacing set to 7 in a copy of the testbench no operation lands at exactly that spacing, a sweep that missed the answer cycle left no update with a clear all, and without the flush sweep no packet met a flush.

The role of variant B was synthesized with `flow/synth_role.sh` (6 min 25 s, memory check clean). It keeps all 18 store DP16KD, every one of their address and byte enable pins is driven by a flop, and the floorplan puts 9 of them on row 46 and 9 on row 70, with 29 and 25 block RAMs on those rows as before.

The new testbench also passes on the RTL of e56e334 (variant A, 160 streams, 4,000 packets), with the same longest access and the same spacing of eight cycles.

The full lane was not placed or routed with this change, so the gain on the routed path is not measured.
