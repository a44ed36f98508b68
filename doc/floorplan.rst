Floorplan
=========

The lane is placed in two layers. The shell is placed once and locked, so every run of both variants puts its 9,699 cells on the same bels of the LFE5U-85F. The role's block RAMs are bound to fixed sites in named rows of block RAM tiles. The rest of the role is placed freely by nextpnr's static placer around them. The pins follow the pin and bank plan (:doc:`pins`), with transmit on the left side of the die, receive on the right and the host and status pins on the top, so the shell's link logic sits at the two sides and its host logic near the top edge.

Both parts are applied by ``flow/preplace.py``, which nextpnr runs before placement (``--pre-place``) in every run of ``make full`` and ``make shell-lock``. It works on stable cell names from ``scripts/shell_cells.py``, in which the carry cells that nextpnr adds are renamed after the nearest named cell on their chain, so a name means the same cell in both variants.

Block RAM rows
--------------

The device has four rows of block RAM tiles, at rows 22, 46, 70 and 82 of nextpnr's grid, with 52 DP16KD each (208 in all). These rows hold no logic cells. ``flow/floorplan.json`` lists one region per row. Each region has a name, a box (first column, first row, last column, last row, inclusive) spanning columns 0 to 126, the cell types it holds and a list of name prefixes.

``flow/preplace.py`` first binds every role DP16KD to the site that ``flow/bram_sites.json`` gives it, from the list of the variant whose block RAM names match the netlist's, and stops a run that matches neither list. ``BRAM_SITES`` names another file, and an empty ``BRAM_SITES`` leaves the block RAMs unbound. It then makes each region with ``ctx.createRectangularRegion`` and constrains every unplaced cell whose type is listed and whose stable name starts with a listed prefix to the first region that fits. The same regions hold in both variants. A region with any key other than ``name``, ``box``, ``types`` and ``prefixes`` stops the run. ``FLOORPLAN`` names another file in place of ``flow/floorplan.json``.

With the sites bound, the regions constrain no cell in ``make full``. They stay as the rule that the sites follow: ``tests/unit/floorplan`` checks that every committed site lies in the row of the region its memory names, and ``scripts/region_utilization.py`` checks the routed designs the same way.

We fixed the sites because variant A's block RAMs did not legalise at 176 streams. The static placer legalises its block RAMs only once their overlap is below 15%, and on seeds 3 and 2 of A it stayed at exactly 15.0% (nine of 61 block RAMs) for over 900 iterations (``runs/placement_176.md``). ``scripts/bram_sites.py`` (``make bram-sites PLACED=...``) writes the file from one placement: each block RAM takes its site there, and one that the placement lacks takes the free site of its row nearest the first block RAM of its memory. B's sites were first taken from its placement on seed 3 of eefb0c1, where B placed without bound sites, and A's third block of each settings lane memory, which B lacks, took the nearest free site. The committed file was written again from the reference placement that made the lock of shell revision 2 (``build/shell-lock/reference/placed.json``, RTL of f4f0e1b), which placed B on those sites. B's 94 sites are unchanged, and five of A's own settings block RAMs moved within their rows because the shell's block RAM had taken a site of A's list (``runs/shell_revision2.md``).

.. list-table::
   :header-rows: 1

   * - Region
     - Memories
     - Sites, A
     - Sites, B
   * - ``block_ram_row_22``
     - builders' first settings copy, signature banks
     - 24
     - 20
   * - ``block_ram_row_46``
     - builders' second settings copy, sequence, CRC and state banks, statistics slices 0 to 2
     - 25
     - 29
   * - ``block_ram_row_70``
     - checkers' banks of read port 0, statistics slices 3 to 5
     - 9
     - 25
   * - ``block_ram_row_82``
     - checkers' banks of read port 1
     - 0
     - 16

The role block RAMs that no region names, the pacers' rate copy and, in variant B, the two receive calendar memories, have sites too, where B's reference placement put them: the rate copy in row 22 and the calendar memories in row 70. With them the rows hold 26, 25, 9 and 0 of A's 60 role DP16KD and 22, 29, 27 and 16 of B's 94. The bridge's word store belongs to the shell lock.

Without the rows, the placer filled one row with the banks of the multi-port memories. In variant B at 1f628fb row 22 held all 52, and router2's overused wires sat in rows 14 to 28 (``runs/block_ram_rows.md``). In variant A the builders' settings and signature block RAMs lined up on row 22 with their loads in a few columns at the left, and hundreds of single-load read-data nets ran side by side along rows 19 to 25. On the netlists of 39c1368 the rows lowered the wire demand of variant A's hottest 2% of tiles from 113.0 to 129.3 to between 105.0 and 114.8 (``runs/fixed_lock.md``).

Tighter regions stalled the static placer. Boxes near the builders (``[0, 22, 64, 22]`` and ``[0, 46, 48, 46]``) did not converge on seeds 3 and 4, its overlap penalty growing by one every iteration. Exclusive shell islands and tight shell rectangles both stopped at ``Strict legalising 191 cells...`` (``runs/lock_from_seeds.md``). The floorplan therefore has full-width rows only.

Seeds
-----

``make full`` places and routes both variants on seeds 3, 2, 5 and 6 (``SEEDS`` in the ``Makefile``). Seed 3 is the committed seed. The lock was taken from variant B on seed 3, and every routed shell is compared with that of B seed 3.

Seeds 1 and 4 are left out because the static placer did not converge on them for variant A with the block RAM rows, before the sites were fixed. They have not been tried with fixed sites. As with the builder boxes, its overlap penalty grew by one each iteration, and both runs were stopped. The placements of variant A with the rows on the netlists of 39c1368 and the committed lock were as follows (``runs/fixed_lock.md``):

.. list-table::
   :header-rows: 1

   * - Seed
     - Placed
     - Hottest 2% of wire demand
   * - 1
     - no, stopped
     - 
   * - 2
     - yes
     - 114.8
   * - 3
     - yes
     - 107.7
   * - 4
     - no, stopped
     - 
   * - 5
     - yes
     - 106.3
   * - 6
     - yes
     - 105.0
   * - 7
     - yes
     - 113.6

Variant B with the rows had placed on seeds 1 to 4 in earlier runs, and on seeds 5 and 6 when they were started. Seed 7 placed for variant A, but its route was stopped at iteration 75 with 5,822 overused wires, and it is not used. All eight runs of ``make full`` routed with every clock met at 188a047 (``runs/make_full_router1.md``), at 0b56efd (``runs/release-2.0.md``) and, with the lock and sites of shell revision 2, at f0556e6 and e85fb04 (``runs/shell_revision2.md``, ``runs/release-3.0.md``).

``make reproduce`` shows that a run can be made again from its netlist. It places one seed of one variant twice with the committed lock (seed 3 of B unless ``REPRODUCE_SEED`` and ``REPRODUCE_VARIANT`` say otherwise), and ``scripts/placement_compare.py`` compares the bel of every cell of the two placements. The first placement is then routed twice, and ``scripts/route_compare.py`` compares the routed netlists, configurations, SDF files and reports byte for byte. It takes about as long as one run of ``make full`` and is run outside CI.

Shell lock
----------

``flow/shell_placement.json`` holds the bel of every shell cell by stable name. A shell cell is every cell not named ``role.`` and not one of the packer's constant drivers, which the packer pairs with flops of either side. The lock of shell revision 2 was taken by ``make shell-lock`` from variant B placed on seed 3 without a lock, with the block RAM rows and sites, on the netlist of f4f0e1b's RTL. It records that run and the digest of the shell netlist it came from (``08118be535e7ccb9``). The lock of shell 1, from the netlist of 5be3fc7 (``0436a01bdd6f563b``), stays in the history of release 2.0 (0b56efd) for the cards that keep that shell.

.. list-table::
   :header-rows: 1

   * - Cell type
     - Cells
   * - TRELLIS_COMB
     - 5,304
   * - TRELLIS_FF
     - 4,138
   * - TRELLIS_RAMW
     - 126
   * - TRELLIS_IO
     - 61
   * - IOLOGIC, SIOLOGIC
     - 39, 13
   * - DCCA, TRELLIS_ECLKBUF
     - 4, 4
   * - EHXPLLL, CLKDIVF, ECLKSYNCB, ECLKBRIDGECS
     - 2 each
   * - DP16KD, OSCG
     - 1 each
   * - total
     - 9,699

When ``SHELL_LOCK`` names a lock, ``flow/preplace.py`` binds every unplaced cell of the lock to its bel with ``STRENGTH_FIXED``. Global buffers are placed by the packer and pins by their ``BEL`` attribute, so those are only checked against the lock. A cell of the lock that is missing from the netlist, or one already placed elsewhere, stops the run. In the first ``make full`` of shell revision 2 every run printed ``shell lock: 9570 cells bound, 129 already in place``.

The packer gives a LUT's output to a flop on ``DI`` only when the flop sits in the LUT's own logic cell, and which flop that is depends on the order of the whole netlist. So the script then sets every locked flop to take ``DI`` exactly when the lock puts its driving LUT in its own logic cell, and ``M`` otherwise (58 flops moved in variant A and none in B with the lock of shell revision 2), so the packer's choice is the same in every run.

``make full`` (``scripts/full_runs.sh``) checks the lock twice:

- Each placement's shell is read back with ``scripts/shell_lock.py`` and compared with the lock by ``scripts/lock_compare.py``, which fails when the two come from different shell netlists or when any cell is missing or on another bel. With the lock of shell 1, all eight runs at 188a047 and at 0b56efd gave ``PASS locks equal: 8678 shell cells on the same bels``.
- ``scripts/shell_compare.py`` compares every routed run's shell with that of B seed 3 (netlist, placement, pins, and clock cells with the ``FREQUENCY`` lines of ``constr/lane.lpf``) and the shell of B seed 3 with the digests in ``runs/shell_digest.json``, which were written by the first ``make full`` of shell revision 2 at f0556e6. At f0556e6 every routed shell equalled that of B seed 3 (7 of 7), and at e85fb04 every routed shell equalled that of B seed 3 and those digests (7 of 7).

.. list-table::
   :header-rows: 1

   * - Digest in ``runs/shell_digest.json``
     - Value (first 16 digits)
   * - netlist
     - ``454a1a1984f0a636``
   * - placement
     - ``e1544ae166a513e1``
   * - pins
     - ``d1ea1e0784de6210``
   * - clocks
     - ``301d037ed7934c42``

The digests of shell 1 (netlist ``907a283265d255a0``, placement ``38c791cc99a40d7c``, pins ``affefd668ecbd95e``) are kept in ``runs/shell_digest_revision1.json`` for the cards that keep release 2.0. The clocks digest is the same in both.

Making a new lock
-----------------

The lock is made again only when the shell itself changes. The sign of this is that ``scripts/lock_compare.py`` in ``make full`` reports that the locks come from different shell netlists, or that ``flow/preplace.py`` stops on a lock cell that the netlist lacks. A change of the role alone does not need one, since the shell is synthesized alone and its cells keep their names. The steps are:

1. ``make shell-lock`` synthesizes both variants if needed and runs ``scripts/shell_lock_run.sh``. It places variant B on the first seed (3) without a lock and with the block RAM rows and committed sites, stops after placement, writes the placed shell with its shell netlist digest to ``build/shell-lock/shell_placement.json`` and compares it with the committed lock.
2. The new file is copied to ``flow/shell_placement.json``.
3. The old ``runs/shell_digest.json`` is kept under a name of its own (shell 1's is ``runs/shell_digest_revision1.json``), because every comparison with it would fail. ``make full`` then places every run with the new lock, compares every routed shell with that of B seed 3 alone and writes the new digests to ``build/full/shell_digest.json``.
4. When every other check of that run passes and every routed shell equals that of B seed 3, ``build/full/shell_digest.json`` replaces ``runs/shell_digest.json``, and the lock, the digests and a run record are committed together.

Variant B is the reference because its unlocked placement on seed 3 of 5be3fc7 routed (router2, 1,778 iterations), while that of variant A on the same seed stood at 2,270 overused wires after 520 (``runs/lock_from_seeds.md``). Taking a new lock from each netlist's own reference moved the shell whenever the role changed, and once carried a slow host path into every run (``runs/make_full_reference_b.md``). The lock of shell 1 was remade from its reference placement when the netlist digest was added (``runs/fixed_lock.md``). The lock of shell revision 2 is the first made from a changed shell by these steps (``runs/shell_revision2.md``). Its shell's block RAM took a site that variant A's list held, so the sites were taken again from the same reference placement (``make bram-sites``), which moved five of A's own block RAMs within their rows.

Before a changed shell is locked, ``make shell-ooc`` places and routes every shell unit alone, out of context, with ``clk_lane`` and ``clk_rx`` at 104.17 MHz, ``usb_clk`` at 80 MHz and ``clk_seq`` at 43.72 MHz, a third above their fastest rates. It prints the routed Fmax of each unit's clocks and fails if any of them is below its target (``runs/shell_ooc.md``).

Utilization by region and unit
------------------------------

``scripts/region_utilization.py`` counts the placed LUT4 sites, flip-flops and DP16KD of a routed (or placed) design per floorplan region and per top-level unit, and checks that every cell a region constrains lies inside it:

::

   python3 scripts/region_utilization.py build/full/A-seed3/routed.json --floorplan flow/floorplan.json

The figures below come from the routed seed 3 of both variants in the release run of 0b56efd (``runs/release-2.0.md``). Both runs gave ``RESULT: PASS``, with every block RAM that a region names on its row. ``make -C tests/unit/floorplan`` runs the script, and the floorplan part of ``flow/preplace.py`` with a stand-in for nextpnr's ``ctx``, on the hand-written netlist in ``tests/cases/floorplan``, including a block RAM off its row and a region with an unknown key. The regions hold only block RAM, so every LUT4 and flip-flop lies outside them. LUT4 here counts logic cells after packing, which includes carry halves and LUT RAM read ports.

.. list-table::
   :header-rows: 1

   * - Unit
     - A, LUT4
     - A, FF
     - A, DP16KD
     - B, LUT4
     - B, FF
     - B, DP16KD
   * - ``shell.receive_link``
     - 1,665
     - 1,127
     - 0
     - 1,665
     - 1,127
     - 0
   * - ``shell.bridge``
     - 811
     - 543
     - 1
     - 811
     - 543
     - 1
   * - ``shell.bus_master``
     - 561
     - 473
     - 0
     - 561
     - 473
     - 0
   * - ``shell.transmit_link``
     - 392
     - 206
     - 0
     - 392
     - 206
     - 0
   * - other shell units
     - 732
     - 1,136
     - 0
     - 732
     - 1,136
     - 0
   * - ``lane_top`` (shell side)
     - 449
     - 380
     - 0
     - 449
     - 380
     - 0
   * - ``role.pacers``
     - 27,168
     - 35,346
     - 2
     - 21,160
     - 30,774
     - 2
   * - ``role.builders``
     - 10,342
     - 4,168
     - 40
     - 9,988
     - 4,361
     - 40
   * - ``role.checkers``
     - 10,992
     - 4,650
     - 0
     - 8,423
     - 5,175
     - 32
   * - ``role.event_merge``
     - 987
     - 15
     - 0
     - 1,301
     - 18
     - 0
   * - ``role.statistics``
     - 4,545
     - 6,544
     - 18
     - 4,595
     - 6,571
     - 18
   * - ``role.transmit_calendar``
     - 1,322
     - 959
     - 0
     - 3,959
     - 2,282
     - 0
   * - ``role.receive_calendar``
     - 521
     - 946
     - 0
     - 501
     - 946
     - 0
   * - ``role.receive_calendar_regs``
     - 318
     - 133
     - 0
     - 194
     - 107
     - 2
   * - ``role.injector``
     - 329
     - 278
     - 0
     - 358
     - 301
     - 0
   * - other role logic (``regs``, ``overhead_cross``, the role's own flops)
     - 320
     - 1,151
     - 0
     - 480
     - 1,150
     - 0
   * - packer constants
     - 2
     - 0
     - 0
     - 2
     - 0
     - 0
   * - total
     - 61,456
     - 58,055
     - 61
     - 55,571
     - 55,550
     - 95

The shell side is 4,610 LUT4 sites, 3,865 flip-flops and one DP16KD in both variants, as the lock requires. With the lock of shell revision 2 it is 5,304 LUT4 sites, 4,138 flip-flops and one DP16KD (routed A seed 3 of the first ``make full`` of the new shell, ``runs/shell_revision2.md``), and the role side of A is 56,844 LUT4 sites and 54,190 flip-flops. The script also prints the middle 80% of each unit's columns and rows. In variant A the statistics unit sits at columns 4 to 25, the builders at columns 11 to 81 and rows 13 to 43, the checkers at columns 25 to 114 and rows 64 to 90, and the pacers spread over columns 34 to 110 and rows 8 to 83. Variant B has the same arrangement, with its larger transmit calendar at columns 4 to 24 and rows 5 to 31.

Placement pictures
------------------

``runs/placement-A.png`` and ``runs/placement-B.png`` show the routed seed 3 of the first ``make full`` of shell revision 2 at f0556e6 (``runs/shell_revision2.md``), on the netlists, lock and sites of release 3.0, drawn by ``scripts/placement_png.py``. Each tile is coloured by the group with the most cells in it, paler where it holds fewer: orange the transmit role, blue the receive role and statistics, green the shell, grey the rest of the role. Tiles without placed cells stay white, among them the block RAM and DSP rows. ``make full`` draws them again for every run as ``build/full/placement-A.png`` and ``placement-B.png``.

.. image:: ../runs/placement-A.png
   :alt: Placement of variant A, seed 3

.. image:: ../runs/placement-B.png
   :alt: Placement of variant B, seed 3

Resources against the estimate
------------------------------

The estimate for variant A is 50,000 LUT4 and 120 block RAMs (:doc:`specification`, section "Resources", and ``ESTIMATES`` in ``scripts/pnr_report.py``). Variant B moves block RAM from templates to per-client state and is held to the same totals within 5%. LUT4 equivalents count a LUT4 as one, a CCU2C as two and a DPR16X4 as four, from yosys's statistics of the stitched netlists of release 3.1 (3bed753, ``runs/release-3.1.md``), on shell revision 2. The other rows are from the routed seed 3 of that release's ``make full``. Release 3.0's figures are in the README beside them.

.. list-table::
   :header-rows: 1

   * - Resource
     - Estimate
     - A
     - B
     - B against A
   * - LUT4 equivalents
     - 50,000
     - 56,760 (+13.5%)
     - 52,164 (+4.3%)
     - -8.1%
   * - LUT4 sites after packing
     - 50,000
     - 62,070 (+24.1%)
     - 55,594 (+11.2%)
     - -10.4%
   * - flip-flops
     - none
     - 58,328
     - 55,667
     - -4.6%
   * - DP16KD
     - 120
     - 61 (51%)
     - 95 (79%)
     - +55.7%

The netlists count 37,454 LUT4, 7,697 CCU2C and 978 DPR16X4 in variant A and 37,766, 6,607 and 296 in B. The shell is that of release 3.0, 4,808 LUT4 equivalents (3,636 LUT4, 334 CCU2C and 126 DPR16X4) against 4,206 in shell 1, most of it the per-pair word history, run records and chosen delays of the training of revision 2 (``rtl/shell/rx_link_train.sv``). Its share of the stitched netlists of 828f2be is 4,832 (3,664 LUT4, 332 CCU2C and 126 DPR16X4, ``runs/size_b.md``). Release 3.1 took 671 LUT4 equivalents out of B's role, in the transmit calendar's lookups and the choosers' hold-off counts (``runs/size_b.md``).

Variant B stays within 5% of variant A in flip-flops, but not in LUT4 equivalents, LUT4 sites or block RAM, where it uses 34 more: A's 16 added streams and the pacers' gated status readback (``runs/placement_176.md``) grew A alone. Against the estimate, both variants are below 120 block RAMs, A is 13.5% above 50,000 LUT4 equivalents, which the README lists among its known issues, and B is 4.3% above, within its 5% band (at most 52,500 LUT4 equivalents and 126 block RAMs). Nothing was added or removed to reach these figures.

A true dual-port DP16KD holds 1,024 words of 18 bits per port, and one with a write port and a read port holds 512 words of 36 bits. Each memory takes the fewest DP16KD of that shape that cover its depth and width. The four-bank live-value tables (``rtl/common/lvt_ram.sv`` and ``rx_checkers``) hold one bank per pair of write and read port, so each of their stores counts four times.

.. list-table::
   :header-rows: 1

   * - Unit in the estimate
     - Estimate
     - A
     - B
     - Memory and shape
   * - link shell
     - 4
     - 0
     - 0
     - none
   * - host bridge, register bus, time base
     - 4
     - 1
     - 1
     - bridge word store, 256 x 32 in one 512 x 36
   * - calendar engine
     - 8
     - 0
     - 2
     - two receive calendar memories of 7 bits, 32 deep in A (LUT RAM), 128 deep in B (one DP16KD each)
   * - stream pacers
     - 0
     - 2
     - 2
     - rate copy, 256 x 64 in two 512 x 36
   * - packet builders
     - 40
     - 40
     - 40
     - see below
   * - error injectors
     - 4
     - 0
     - 0
     - none
   * - receive checkers
     - 36
     - 0
     - 32
     - four banks, each in four slices of 69, 69, 69 and 67 bits, 20 deep in LUT RAM in A, 80 deep in B at two 512 x 36 per slice
   * - per-stream statistics
     - 24
     - 18
     - 18
     - 512 rows of 615 bits in six slices of 108 bits, three 512 x 36 each
   * - total
     - 120
     - 61
     - 95
     - 

The builders' 40 are shared out differently in the two variants (``rtl/role/builder_settings.sv``, ``rtl/role/tx_builders.sv``):

.. list-table::
   :header-rows: 1

   * - Builder store
     - A
     - B
   * - templates and settings, 2 copies x 4 lanes of 16 bits
     - 176 x (128 / 8) + 176 = 2,992 words, 3 each, 24
     - 160 x (64 / 8) + 160 = 1,440 words, 2 each, 16
   * - signature records, 4 banks of 96 bits, one word per client
     - 3 each, 12
     - 3 each, 12
   * - sequence numbers, 4 banks of ``STREAMS`` x 32 (176 in A, 160 in B)
     - 1 each, 4
     - 1 each, 4
   * - loop state (34 bits) and CRC (32 bits), 4 banks each
     - LUT RAM
     - 80 words, 1 each, 8
   * - total
     - 40
     - 40

So variant A uses 40 + 18 + 2 + 1 = 61, and variant B adds the checkers' 32 and the two calendar memories, 61 + 32 + 2 = 95. B's halved templates free 8 block RAMs, which its 80-client loop state and CRC take back, so both variants give the builders the 40 of the estimate. Both stay below 120 because the estimate's 36 for the checkers is needed only in B, where 32 suffice, because the calendars, the injectors, the link shell and the host units, estimated at 20 together, use 1 in A and 3 in B, and because the statistics use 18 of their 24.
