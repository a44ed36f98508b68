# I/O timing budgets from the routed runs of shell revision 2

We ran `scripts/io_timing.py` on the eight routed runs of the first `make full` of shell revision 2, at f0556e6 (`runs/shell_revision2.md`, the RTL of f4f0e1b with the new lock and block RAM sites, nextpnr 0.11.1), reading each run's `routed.json` and `lane.sdf` in place. The runs were made two at a time beside a release run and took 8 to 12 s each, with 0.75 to 0.81 GB. All eight ended `RESULT: PASS 61 ports found`: every port has its I/O cell, every link pair its ODDR71B or IDDR71B in the IOLOGIC, every host pin its register in the I/O cell, and every host input register runs on the falling edge.

```
python3 scripts/io_timing.py build/full/A-seed3
```

The budgets were last taken from the eight runs of 188a047 (shell 1, release 1.0). The SDF still holds only a small part of the I/O timing. nextpnr writes no IOPATH for the I/O buffers, the PLLs, the edge clock bridges, the ECLKSYNCB, the edge clock buffers or the dividers, no clock-to-pad arc for an output register or serializer, and no setup or hold check on pad data. Global and edge clock nets have 0 ps from their buffer to every load. What is left are the fixed connection figures (0.25 ns from a clock pin to its PLL or DCCA, 0.15, 0.05 and 0.20 ns along the PLL, bridge, ECLKSYNCB and edge clock buffer, 0.10 ns from an IOLOGIC to its pad and 0.05 ns back) and the routed fabric connections into and out of the I/O registers. The fixed figures are the same as at 188a047 in every run. Every budget below therefore takes the pin-to-pin figures from data sheets, marked as assumed, and uses the routed figures for what the SDF has.

## What the script printed

Transmit, A seed 3 (the other seven identical except the data routes):

```
  tx_clk       H3    X0/Y47/IOLOGICA   ODDR71  shell.eclk_tx$eclk6_1$buffer      0.400    0.550   0.100          -
  tx_data[11]  P4    X0/Y71/IOLOGICA   ODDR71  shell.eclk_tx$eclk6_1$buffer      0.400    0.550   0.100      3.682
  shell.eclk_tx$eclk6_1$buffer: ref_clk$tr_io to clock pin 0.650 to 0.650 ns in 5 SDF entries, 0.400 ns of it after the PLL output; no arc for ECLKBRIDGECS, ECLKSYNCB, EHXPLLL, TRELLIS_ECLKBUF
  edge clock arrival over the 20 IOLOGIC: 0.400 to 0.400 ns, spread 0.000 ns
  edge clock plus IOLOGIC to pad over the 20 pairs: spread 0.000 ns (pair-to-pair skew as far as the SDF has it)
```

Receive, A seed 2:

```
  rx_clk pin to shell.clocks.rx_pll/CLKI: 0.250 to 0.250 ns
  rx_data[15]  W23   X126/Y80/IOLOGICA IDDR71  shell.eclk_rx$eclk3_0$buffer      0.400   0.050    0.100    0.500        2.028
  pad to sampling point less edge clock arrival over the 19 pairs: spread 0.000 ns (pair-to-pair skew inside the FPGA as far as the SDF has it)
  worst control route into the IOLOGIC (DIRECTION): 9.585 ns, SDF setup 0.100 ns, timed by nextpnr on clk_rx
```

Host, A seed 6:

```
  usb_clk pin to I/O register clock over 13 pins: 0.250 to 0.250 ns
  usb_data[6]  C10   X56/Y0/SIOLOGICA  falling       0.050    0.500        2.533        0.000                5.300
  clock pin to output pin as far as the SDF has it: 0.350 to 0.350 ns (clock path and register to pad connection only)
  input setup before the clock pin as far as the SDF has it: -0.200 ns, hold after it: 0.200 ns (no register check on the pad data)
```

PPS, A seed 3 and B seed 5:

```
  pps_in pin to shell.time_keeper.pps_meta_TRELLIS_FF_Q/M: 0.771 to 0.895 ns, flop setup 0.000 ns, hold 0.196 ns; asynchronous, its pulse width is budgeted against clk_lane
  pps_in pin to shell.time_keeper.pps_meta_TRELLIS_FF_Q/M: 0.900 to 1.039 ns, flop setup 0.000 ns, hold 0.196 ns; asynchronous, its pulse width is budgeted against clk_lane
```

The receive control line names a pin that is tied low. In shell revision 2 every pair steps its delay only upwards, so the DELAYF `DIRECTION` pins of all 19 pairs are driven by `$PACKER_GND`, whose route is long and carries no timing. The script takes the worst of `SLIP`, `MOVE`, `DIRECTION` and `LOADN` without looking at the driver. We read the routed control connections from the SDF instead (`INTERCONNECT` lines into the receive IOLOGIC):

| Control, eight runs | Driver | Worst route |
|---|---|---|
| `LOADN`, all 19 pairs | one flop, `pair_gear[2].load_n` | 3.361 to 3.716 ns |
| `MOVE` | one flop per pair | 1.426 to 1.677 ns |
| `SLIP` | one flop per pair | 1.239 to 1.856 ns |
| `DIRECTION` | `$PACKER_GND` | 4.515 to 9.585 ns, constant |

Over all eight runs, against the runs of 188a047:

| Figure (routed, SDF) | A seed 3 | B seed 3 | eight runs | eight runs of 188a047 |
|---|---|---|---|---|
| transmit edge clock after the PLL, every pair | 0.400 ns | 0.400 ns | 0.400 ns | 0.400 ns |
| transmit pad spread over 20 pairs | 0.000 ns | 0.000 ns | 0.000 ns | 0.000 ns |
| worst word register route into an ODDR71B | 3.682 ns | 3.553 ns | 3.133 to 3.709 ns | 2.452 to 3.149 ns |
| receive sampling spread over 19 pairs | 0.000 ns | 0.000 ns | 0.000 ns | 0.000 ns |
| worst IDDR71B route to its word register | 1.986 ns | 1.550 ns | 1.550 to 2.028 ns | 2.488 to 2.642 ns |
| worst `LOADN` route into a receive IOLOGIC | 3.716 ns | 3.361 ns | 3.361 to 3.716 ns | 3.05 to 3.58 ns |
| `usb_clk` pin to host I/O register clock | 0.250 ns | 0.250 ns | 0.250 ns | 0.250 ns |
| worst falling-edge input register to fabric route | 2.330 ns | 2.098 ns | 2.098 to 2.533 ns | 1.806 to 2.041 ns |
| least half-cycle margin, host input register to fabric | 5.503 ns | 5.735 ns | 5.300 ns (A seed 6) | 5.792 ns (B seed 5) |
| drive flop clock to tristate control (`usb_data`) | 2.562 to 3.550 ns | 2.313 to 2.990 ns | 2.313 to 3.615 ns | 1.676 to 2.713 ns |
| `pps_in` pin to its first flop | 0.771 to 0.895 ns | 0.771 to 0.895 ns | 0.771 to 1.039 ns | 2.158 to 2.806 ns |

Every fixed figure is unchanged, so the routed share of every pair-to-pair skew is still zero. The routed fabric figures moved because the new lock puts the shell's flops elsewhere. The transmit word registers sit further from the left edge (up to 0.56 ns longer), the receive word registers closer to the right edge (about 0.6 ns shorter), the host input registers feed flops up to 0.5 ns further away, and the PPS first flop is 1.4 to 1.8 ns closer to its pin. The shell's placement is the same in every run, but its routing is not locked, so these routes still differ by up to 0.6 ns between runs. Every one of them but the PPS route is timed by nextpnr on its clock, and every clock met in every run.

## Budgets

Figures marked assumed are from data sheets we have not read, from the line device that has no data sheet yet, or from the board. Routed figures name the runs above. The budgets are written into `doc/link.rst`, `doc/host.rst` and `doc/clocks.rst`. Their margins:

| Interface | Budget | Margin | Closes | At 188a047 |
|---|---|---|---|---|
| transmit pair-to-pair skew | 0.67 ns against an assumed 0.914 ns (0.5 UI) window | 0.244 ns | yes, on assumed figures | same |
| receive skew between pairs | 0.67 ns against 4 words (51.2 ns) | 50.5 ns | yes | same |
| receive sampling point after centring, 25 ps step | 0.415 ns from each edge against 0.25 ns of drift | 0.165 ns | yes, on assumed figures, every board phase | 0.215 ns at the eye's centre, negative for about half of the phases |
| the same, 20 ps step | 0.37 ns against 0.25 ns | 0.12 ns | yes, on assumed figures | not budgeted |
| USB output setup at the chip | unchanged | 0.67 ns | yes, on assumed figures | same |
| USB input setup at our falling edge | unchanged | 0.68 ns | yes, on assumed figures and a 50% CLKOUT duty cycle | same |
| host input register to fabric, half cycle | 8.33 ns | 5.30 ns | yes, routed | 5.79 ns |
| PLL inputs (frequency, VCO, phase detector) | constrained frequencies | VCO 546.77 to 546.98 MHz inside 400 to 800 MHz | yes | same |
| PPS pulse width | 1 us (assumed) against 25.6 ns | 974 ns | yes | same |
| PLL reset width at the fastest oscillator | 32,801 cycles of 30.497 ns = 1.0003 ms against 1 ms (assumed) | 0.3 us | yes, on an assumed minimum | -0.6 us with 32,769 cycles |

### USB FIFO

The budget of `doc/host.rst` still closes with 0.67 ns (output setup) and 0.68 ns (input setup) on assumed figures. Its three FPGA figures were checked against the new routes as before, and the SDF gives the same share as at 188a047:

| FPGA figure | Assumed | Routed (SDF, every run) | ECP5 data sheet, primary clock without PLL, grade 8 (assumed) |
|---|---|---|---|
| clock pin to output pin through the output register | 2.5 to 6.0 ns | 0.35 ns as far as the SDF has it (0.25 pin to DCCA, 0 on the clock net, 0.10 register to pad) | 5.4 ns max |
| input setup before the clock pin | 0 ns | -0.20 ns (0.05 pad to register less 0.25 clock), no check on pad data | 0 ns |
| input hold after the clock pin | 3.0 ns | 0.20 ns | 2.7 ns |

The routed share lies inside every assumed figure, and the rest of each path is not in the SDF, so the routed design neither confirms nor breaks the budget. The data sheet column still comes from a secondary summary, without the LVCMOS33 output adder for the default drive strength and slew rate, so 6.0 ns stays.

The fabric side of the input registers has half a period (8.33 ns). Its worst margin fell from 5.79 to 5.30 ns (A seed 6, `usb_data[6]`, 0.5 ns of register clock to output and 2.53 ns of route). The drive flop to tristate control path grew from at least 1.68 ns to at least 2.31 ns, which only adds to the time the chip has to release the bus after OE# rises. Synthesis still merges the eight drive enables into one flop (`shell.bridge.drive_q_TRELLIS_FF_Q`).

### Transmit link

No transmit figure that matters is in the SDF. In every run it puts the same 0.400 ns from the PLL output to the edge clock pin of all 20 IOLOGIC cells, in both banks, and the same 0.100 ns from each IOLOGIC to its pad, so the routed spread is zero and the budget is the sum of the assumed spreads, as at 188a047:

| Contributor, spread over 19 data pairs and `tx_clk` | Spread | Source |
|---|---|---|
| FPGA routing of the edge clock and the IOLOGIC to pad connection | 0.000 ns | routed, eight runs of f0556e6 |
| ODDR71B and LVDS driver, data against the forwarded clock, +-0.16 ns | 0.32 ns | assumed (ECP5 high-speed I/O technical note, aligned transmit example) |
| edge clock bridge, bank 6 against bank 7 | 0.20 ns | assumed |
| package, ball to ball | 0.10 ns | assumed |
| board, pairs matched in length | 0.05 ns | assumed |
| total | 0.67 ns (0.37 UI) | |

Against the assumed window of 0.5 UI (0.914 ns) the margin stays 0.244 ns. The longer word register routes (up to 3.709 ns) lie inside `clk_lane`, which met in every run, and do not reach the pads.

### Receive link

The word alignment must remove the same 0.67 ns of assumed spread between pairs, against four words (51.2 ns). The SDF gives no spread inside the FPGA in any run.

Within a bit, revision 2 sweeps the whole delay range and settles in the middle of the longest run of good steps. The budget of `doc/link.rst` for it rests only on assumed figures (eye 0.93 ns, drift 0.25 ns, a step of 25 ps) and closes with 0.165 ns at every board phase, 0.12 ns at a 20 ps step and -0.03 ns at 15 ps, the step below which the method fails. None of these figures comes from the routes, and the routed pad to sampling point is the same for all 19 pairs, as at 188a047. The routed IDDR71B outputs reach their word registers in at most 2.03 ns and the `LOADN`, `MOVE` and `SLIP` controls in at most 3.72 ns, all timed on `clk_rx`, which met in every run.

### Reference clock, receive clock and PPS

Both clock inputs reach their PLL in 0.25 ns in every run, and the PLL has no arc. The PLL figures of `doc/clocks.rst` are unchanged (VCO 546.77 to 546.98 MHz, 146 MHz above its minimum).

The PPS must be high, and low, for more than one `clk_lane` period plus the first flop's setup and hold (12.80 + 0.23 ns). We ask for two periods (25.6 ns), and the assumed pulse of 1 us leaves 974 ns. The pin-to-flop route is now 0.771 to 1.039 ns, against 2.158 to 2.806 ns at 188a047, and it still varies by 0.27 ns between runs. It only adds to the fixed latch delay of three cycles.

`PLL_RESET_CYCLES` is 32,800 in revision 2, so the reset lasts 32,801 cycles, 1.0003 ms at the fastest sequencer clock (32.79 MHz). The shortfall of 0.6 us found at 188a047 is gone, with 0.3 us over the assumed 1 ms minimum.

## Failures seen

None of the eight runs failed. The script has not changed since the runs of 188a047, and `make -C tests/unit/io` gave `14 passed, 0 failed` on its stand-in run in 0.9 s. Its planted faults (transmit spread forced to 0, falling-edge check removed) and the two stopping cases (missing SDF, missing I/O cell) are those recorded when the script was written and were not planted again here.

The receive control line printed by the script was misleading for this shell, as described above. It named the grounded `DIRECTION` route (up to 9.585 ns in A seed 2) and called it timed on `clk_rx`, so the control figures in this record were read from the SDF. The script has since been changed (below).

## Constant control pins

`scripts/io_timing.py` now looks at the driver of each receive control pin before it takes the worst route. A pin driven by a constant (`$PACKER_GND`, `$PACKER_VCC`, or a LUT whose table is all zeros or all ones) is listed on a line of its own as constant and left out of the worst. The timed routes are printed per pin. We ran the new script on A seed 3 and B seed 3 of release 3.0's `make full` (e85fb04, whose routes equal those of f0556e6), copied out of the build folder. A seed 2, the run with the 9.585 ns line above, could not be run again because its `routed.json` in that folder is empty.

Before, A seed 3 and B seed 3:

```
  worst control route into the IOLOGIC (DIRECTION): 5.842 ns, SDF setup 0.100 ns, timed by nextpnr on clk_rx
  worst control route into the IOLOGIC (DIRECTION): 8.209 ns, SDF setup 0.100 ns, timed by nextpnr on clk_rx
```

After:

```
  control routes into the IOLOGIC, worst per pin: LOADN 3.716 ns, MOVE 1.662 ns, SLIP 1.733 ns
  worst control route into the IOLOGIC (LOADN): 3.716 ns, SDF setup 0.100 ns, timed by nextpnr on clk_rx
  constant control pin DIRECTION of 19 pairs, driven by $PACKER_GND (0): not a timed route, left out of the worst
  control routes into the IOLOGIC, worst per pin: LOADN 3.361 ns, MOVE 1.523 ns, SLIP 1.370 ns
  worst control route into the IOLOGIC (LOADN): 3.361 ns, SDF setup 0.100 ns, timed by nextpnr on clk_rx
  constant control pin DIRECTION of 19 pairs, driven by $PACKER_GND (0): not a timed route, left out of the worst
```

The `LOADN` figures equal those read from the SDF in the tables above (3.716 and 3.361 ns). Every other line of both reports is unchanged, and both still end `RESULT: PASS 61 ports found`. The stand-in run of `tests/unit/io` now ties every `DIRECTION` to a `$PACKER_GND` cell with routes of 4.0 to 5.8 ns and drives `LOADN` from one flop (1.10 to 1.28 ns). Four checks were added: the worst control route is `LOADN` at 1.280 ns, `DIRECTION` is listed as constant on 19 pairs, the per-pin line, and a `DIRECTION` driven by logic stays a timed route (5.800 ns). `make -C tests/unit/io` gives `18 passed, 0 failed`. The script before the change, run by the same checks (`IO_SCRIPT`), gives `15 passed, 3 failed`, failing the first three.

## Not checked

- Every data sheet figure above is assumed. We read none of the ECP5 data sheet, the line device has no data sheet, and the USB chip's figures are those of the existing budget.
- The transmit window has no number in the specification. The one we assume is written once in `doc/link.rst`.
- The DELAYF step of 25 ps is assumed, and the receive centring closes only for a step of at least 15 ps.
- The crossing bounds of `doc/host.rst` and `doc/crossings.rst` were not taken again from these runs here.
