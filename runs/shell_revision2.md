# Lock and first full-size runs of shell revision 2

Shell revision 2 changes the receive training (`rtl/shell/rx_link_train.sv`, `rx_link.sv`), adds SHELL_REVISION and LINK_RUN_MIN, makes a RESET_CONTROL read answer a unit error and sets `PLL_RESET_CYCLES` to 32,800. The shell lock of release 2.0 no longer fits its netlist (`flow/preplace.py` stops on 3,677 lock cells that the netlist lacks), so the lock was made again by the steps of `doc/floorplan.rst`, section "Making a new lock".

## Shell out of context

Before locking, `make shell-ooc` placed and routed every shell unit alone a third above its clocks: 18 of 18 clocks passed on seeds 1 to 3, `rx_link` at 146.9 to 151.9 MHz against 104.17 MHz, the smallest margin `host_bridge` on `usb_clk` at 103.4 MHz against 80 (`runs/shell_ooc.md`). Nothing was pipelined.

## Lock

`make shell-lock` at f4f0e1b (RTL as released since) placed variant B on seed 3 without a lock, with the block RAM rows and sites, in 14 minutes. Its shell became `flow/shell_placement.json`: 9,699 cells from shell netlist `08118be535e7ccb9` (5,304 logic cells, 4,138 flip-flops, 126 LUT RAM write ports against 4,610, 3,865 and 72 in shell 1).

A trial of variant A with a lock made the same way from b4dd1d8's netlist stopped at once in `flow/preplace.py`:

```
    ctx.bindBel(bel, block_rams[name], STRENGTH_FIXED)
AssertionError: Assertion failure: slot == nullptr (/.in/nextpnr/ecp5/arch.h:585)
```

The shell's one DP16KD (the bridge's word store) had been placed on a site that A's list in `flow/bram_sites.json` held for one of A's own block RAMs, which B lacks. `make bram-sites` took the sites again from the new reference placement, where every B block RAM keeps its site and A's own take the nearest free site of their row. Five of A's builder-settings block RAMs moved within their rows, and B's 94 sites are unchanged.

## Full-size runs

`make full` at f0556e6 (the RTL of f4f0e1b with the new lock and sites, 07:50 to 08:46 beside CI and `make reproduce`) placed and routed both variants on seeds 3, 2, 5 and 6. All eight met every clock and hold (`8 passed, 0 failed`), every placement printed `shell lock: 9570 cells bound, 129 already in place`, and every routed shell equals B seed 3 (7 of 7). That run's digests are now `runs/shell_digest.json`; shell 1's are kept as `runs/shell_digest_revision1.json`. Crossings gave `RESULT: PASS` in both variants.

| Run | clk_lane | clk_rx | usb_clk | clk_seq |
|---|---|---|---|---|
| A seed 3 | 90.44 | 112.18 | 106.17 | 186.85 |
| A seed 2 | 96.14 | 110.61 | 101.04 | 200.64 |
| A seed 5 | 96.60 | 101.49 | 101.86 | 190.95 |
| A seed 6 | 94.09 | 107.11 | 101.34 | 199.92 |
| B seed 3 | 106.35 | 107.37 | 102.27 | 188.04 |
| B seed 2 | 103.53 | 100.10 | 104.87 | 188.04 |
| B seed 5 | 100.84 | 100.87 | 103.68 | 200.80 |
| B seed 6 | 101.55 | 111.67 | 107.23 | 201.29 |
| constraint | 78.13 | 78.14 | 60.00 | 32.79 |

Figures in MHz. The worst hold slack is +0.202 ns (`clk_rx`). A's worst `clk_lane` path on seed 3 is the statistics start skid (11.06 ns, 8 LUT levels), a role path. After packing A takes 62,150 LUT sites and 58,328 flip-flops (61,456 and 58,055 in release 2.0), B 56,265 and 55,823 (55,571 and 55,550).

| Run | Shell 1, release 2.0 (0b56efd) | Shell revision 2 |
|---|---|---|
| A seed 3 `clk_lane` | 96.04 MHz | 90.44 MHz |
| B seed 3 `clk_lane` | 106.28 MHz | 106.35 MHz |
| `clk_lane`, all eight | 88.79 to 106.28 MHz | 90.44 to 106.35 MHz |
| worst hold | +0.258 ns | +0.202 ns |

## Reproducibility

`make reproduce` placed B seed 3 twice from the same netlist with the committed lock and routed the first placement twice: `6 passed, 0 failed`, both placements on the same BELs (`4426b56c243a4ddc`, 112,609 cells) and the two routes identical in routed netlist, configuration, SDF and report. The placement and route of B seed 3 in `make full` above are the same again by `scripts/placement_compare.py` and `scripts/route_compare.py`.

## Not checked here

The edge clocks are still untimed. The I/O budgets are taken from these routes in `runs/io_budgets.md`.
