# Shell units out of context

`make shell-ooc` (`flow/shell_ooc.sh`) synthesizes every unit of the shell alone (`synth_ecp5 -nowidelut`) and places and routes it with nextpnr-ecp5 0.11.1 `--out-of-context` on the LFE5U-85F, CABGA554, grade 8, with the default placer. Each clock is set a third above its fastest rate: `clk_lane` and `clk_rx` at 104.17 MHz, `usb_clk` at 80 MHz and `clk_seq` at 43.72 MHz (32.79 MHz being the fastest the oscillator can run). `lane_clocking` is placed whole, with its PLLs, oscillator, edge clock cells and dividers, and its clocks are set on the oscillator and divider outputs. `tx_serdes` and `rx_serdes` are I/O cells and were not run. A clock fails if its routed Fmax is below its target or nextpnr stops.

The figures are routed Fmax in MHz at the merge of main with the new receive training (e2dbae3), on seeds 1, 2 and 3, with LUT4 from the yosys statistics. Every run passed, `18 passed, 0 failed` on each seed.

| Unit | Clock | Target | Seed 1 | Seed 2 | Seed 3 | LUT4 |
|---|---|---|---|---|---|---|
| reg_master | clk_lane | 104.17 | 191.2 | 190.1 | 178.2 | 468 |
| host_bridge | clk_lane | 104.17 | 183.6 | 205.0 | 194.8 | 424 |
| host_bridge | usb_clk | 80 | 103.4 | 107.5 | 112.1 | 424 |
| link_status | clk_lane | 104.17 | 208.2 | 218.2 | 206.8 | 450 |
| link_status | clk_rx | 104.17 | 1154.7 | 1154.7 | 1154.7 | 450 |
| rx_link | clk_rx | 104.17 | 146.9 | 151.9 | 149.3 | 1,663 |
| rx_link_frame | clk_rx | 104.17 | 214.2 | 217.1 | 225.7 | 530 |
| tx_link | clk_lane | 104.17 | 242.2 | 238.2 | 240.0 | 395 |
| time_base | clk_lane | 104.17 | 246.7 | 246.6 | 241.0 | 171 |
| time_base | clk_rx | 104.17 | 254.5 | 267.9 | 265.3 | 171 |
| reset_ctrl | clk_lane | 104.17 | 324.0 | 338.9 | 337.5 | 36 |
| reset_ctrl | clk_rx | 104.17 | 684.5 | 618.8 | 682.6 | 36 |
| reset_ctrl | usb_clk | 80 | 1154.7 | 1154.7 | 1154.7 | 36 |
| rx_clock_monitor | clk_lane | 104.17 | 299.9 | 296.5 | 293.0 | 21 |
| rx_clock_monitor | clk_rx | 104.17 | 816.3 | 851.8 | 851.8 | 21 |
| lane_clocking | clk_seq | 43.72 | 197.5 | 191.1 | 187.8 | 72 |
| lane_clocking | clk_lane | 104.17 | 1282.0 | 1406.5 | 913.2 | 72 |
| lane_clocking | clk_rx | 104.17 | 1282.0 | 1412.4 | 1230.0 | 72 |

A figure above 1 GHz is a single flop-to-flop wire, such as a synchronizer's second stage.

The smallest margin is `host_bridge` on `usb_clk`, 29% above its target on seed 1. Its worst path is the response word store read, unchanged since `runs/host_ooc.md` (4.26 ns clock to output of the block RAM, then the byte select and the CRC-8 step). Before the new receive training, `rx_link` routed at 175.5, 169.3 and 157.6 MHz. The new training (1,663 LUT4 against 1,182) is limited by the run records, from `train.pair_index` through `record_next` into the write data of the LUT RAM that holds them (6.70 ns, 1.97 ns of logic and 4.73 ns of routing).

## Bus master path

In `make full` at 188a047 (`runs/make_full_router1.md`) the worst `clk_lane` path of variant B seed 3 was in the bus master, from its result status to its address register, 11.03 ns with 7 LUT levels and 9.38 ns of routing. Apart from the two register answers of shell revision 2, `reg_master` is the RTL of that run. Alone it routes at 178 to 191 MHz. Its worst path there is 5.23 ns, from a state flop through `result_ready` to the clock enables of the local read data. `scripts/lut_levels.py` counts at most five LUT levels in front of any of its flops, and the deepest cone ends at `address`, the register of the full-device path. The seven levels and most of the delay of the full-device path therefore come from the wires between the bus master and its neighbours as the shell lock placed them. Out of context the unit is well over a third above its clock, so we did not add a pipeline stage to it, and nothing else in the shell changed for timing.

## Not checked

- The full-device route with the new shell was not run. The release 2.0 lock no longer fits the shell netlist (`flow/preplace.py`: "shell lock names 3677 cells that are not in the netlist, first reg_ack_TRELLIS_FF_DI_Q_LUT4_C"), so the bus master path has to be read again after `make shell-lock`.
- Out of context, paths from and to ports are not timed, and neither are the crossings between clocks. Those are bounded in the full-device runs.
- nextpnr reported no hold figures for these runs.
