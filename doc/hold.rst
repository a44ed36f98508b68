Hold check
==========

We check hold on every routed run with our own script, ``scripts/hold_check.py``, because nextpnr-ecp5 0.11 prints hold violations only when it finds some and never gives a hold figure. On two of our probes it printed nothing although a violation was there (see "Probes" below), so its silence is not taken as a pass.

The script reads the routed netlist that nextpnr writes with ``--write`` and the SDF that it writes with ``--sdf`` in the same run::

   python3 scripts/hold_check.py build/full/<run>/routed.json build/full/<run>/lane.sdf \
       --report build/full/<run>/report.json --summary build/full/<run>/hold.json

It prints the worst hold slack of every clock domain, the ten worst paths with their arrival at every pin, and the paths it did not check. It exits with 0 when every checked slack is positive, 1 when one is negative and 2 when it could not run (unreadable SDF, SDF and netlist from different runs, a combinational loop, or no register-to-register path at all).

Method
------

Every pin of the netlist is a node. Each ``INTERCONNECT`` entry of the SDF is an edge from a driver pin to a sink pin, and each ``IOPATH`` entry of a cell is an edge from an input to an output, except that an ``IOPATH`` from a clock port (one that the cell's timing checks refer to, or ``CLK``, ``WCK``, ``CLKA``, ``CLKB``, ``ECLK``, ``SCLK`` and ``CLK0`` to ``CLK3``) is a clock-to-output arc and starts a path.

Clock arrival is found by walking back from every clock pin through interconnect, LUTs and clock buffers to the clock's source: an input pin, a PLL output, a ``CLKDIVF`` output, the oscillator, a register output, or an undriven net (the clock port of an out-of-context netlist). The source's net names the clock domain, so a clock that passes through a DCC or a LUT stays in the domain of its source, with the delay it picks up on the way.

Data arrival is then propagated once over the graph in topological order, from every clock-to-output arc, keeping for every pin and launch domain the least and the greatest arrival and the pin it came from. The least arrival is the shortest path. No path is enumerated, so the run time grows with the size of the netlist only. The out-of-context pacer array (36,540 LUT, 27,603 FF, 270,670 pins) takes about 30 s and 730 MB.

For every timing check whose launch and capture domains agree, the hold slack is

   slack = (launch clock min + clock-to-output min + data path min) - (capture clock max - common path credit + hold max + margin)

The common path credit is the spread between the maximum and the minimum arrival at the last clock pin that every register of the domain shares (for a global clock, the DCC output), since one edge cannot take both figures on a path that launch and capture share. ``--margin`` adds a fixed amount to every requirement and is 0 unless given.

Beside this figure, which decides the result, the script reports two same-corner figures per domain: fast, with minimum figures throughout (capture clock min and hold min), and slow, with maximum figures throughout. A violation that shows only in the decision figure comes from mixing corners on the clock tree.

What nextpnr writes into the SDF
--------------------------------

The following was read from the SDF of our probes and of the gearing bring-up build.

.. list-table::
   :header-rows: 1

   * - Item
     - What the SDF holds
     - How the check uses it
   * - Interconnect
     - One ``min:typ:max`` triple per driver and sink pin, rise and fall equal, typ the midpoint
     - Minimum for data, maximum and minimum for clocks
   * - Global clock network
     - ``0:0:0`` from the DCC output to every sink, so skew on a global clock is zero in the model
     - As written
   * - Clock pin to DCC
     - 250 ps fixed from a primary clock pin, about 1.3 to 1.4 ns from a general pin
     - Part of the clock arrival, credited back as common path
   * - LUT, carry, DCC
     - ``IOPATH`` triples (a LUT input to F is 153 to 180 ps, a DCC is 0)
     - As written
   * - ``TRELLIS_FF``
     - ``CLK`` to ``Q`` 329 to 395 ps, hold checks on ``DI``, ``M``, ``CE`` and ``LSR`` (``DI`` hold 213 to 232 ps)
     - As written
   * - LUT RAM
     - Hold checks on ``WD``, ``WAD`` and ``WRE`` against ``WCK``, but no ``WCK`` to ``F`` arc
     - The read after a write is added as a launch with the Trellis database figure (706 to 717 ps at speed 8)
   * - ``DP16KD``
     - Clock to ``DO`` about 4.1 to 4.3 ns, hold checks on address, data, enables
     - As written
   * - ``IOLOGIC``, ``SIOLOGIC``
     - Fixed placeholders for every mode: clock-to-output 500 ps, setup 100 ps, hold 0, all against ``CLK``, the pad side included
     - Clock-to-output minimum taken as 0 (``--iologic-clock-to-q``), pad-side ports ``DI``, ``INDD``, ``PADDI``, ``IOLDO`` and ``IOLTO`` left out

Every figure is a triple in nextpnr's SDF. If a delay is a single value, it is used as both minimum and maximum and the report says how many there were. An empty value, an ``INCREMENT`` block or per-port ``PORT`` delays in place of ``INTERCONNECT`` stop the check with an error rather than a guess.

What it covers
--------------

- Register-to-register paths within one clock domain, on both edges, for ``TRELLIS_FF``, LUT RAM write ports and read after write, ``DP16KD`` ports and the fabric side of ``IOLOGIC`` (``TXDATA``, ``RXDATA``, ``SLIP``, ``LSR`` and the delay controls).
- Clocks that reach registers through DCCs, edge clock buffers, LUTs or general routing.
- Every connection of the netlist must have its delay in the SDF and the reverse, and every cell must agree in type, otherwise the check stops.

The following are counted in the report and not checked:

- Paths between domains. They are the asynchronous crossings, which the crossing list covers.
- Paths from input pins, and timing checks that no register reaches.
- A launch on one edge and capture on the other is checked as if both were on the same edge, which is pessimistic by half a period. These are counted.
- A clock pin that two sources reach (a clock multiplexer) is put in a domain named after both and is checked only against registers with the same pair.

Assumptions
-----------

- The delays are nextpnr's own model, derived from the Trellis database, and so are only as good as that. Its global clock network has no delay and therefore no skew. We have no figure of our own for global skew. If one becomes available it goes in through ``--margin``.
- The ``IOLOGIC`` figures in the SDF are placeholders, not characterized data, and the database has none for the 7:1 gearing modes. The clock-to-output minimum is therefore taken as 0, which leaves the route from the ``IOLOGIC`` to the first register to cover the fabric hold time alone.
- The hold time taken from a check is the largest of its triple, and the clock-to-output and path delays the smallest.
- Within a clock net routed on general routing, the SDF gives one figure per sink and does not show which part of the route the sinks share. No common path credit is given there, so the decision figure on such a clock is pessimistic, and the fast and slow figures show by how much.
- The setup analysis is not repeated here. The maximum arrival is propagated only to compare against nextpnr's critical path report (``--report``), as a check that the delays are read correctly.

Results
-------

The probes are in ``tests/cases/hold`` and are built and checked by ``make -C tests/unit/hold``. All netlists ran on the LFE5U-85F, CABGA554, grade 8, seed 1, with nextpnr-ecp5 0.11.1. The run record is ``runs/hold_method.md``.

.. list-table::
   :header-rows: 1

   * - Probe
     - Checked endpoints
     - Worst slack (ns)
     - Fast (ns)
     - Slow (ns)
     - nextpnr hold report
   * - ``clean`` on a global clock
     - 123
     - +0.317
     - +0.317
     - +0.393
     - none
   * - ``clean`` with ``--no-promote-globals``
     - 123
     - -0.288
     - +0.110
     - +0.128
     - none
   * - ``late_capture``
     - 15
     - -6.035
     - -4.690
     - -5.904
     - none
   * - gearing bring-up build
     - 955
     - +0.101
     - +0.136
     - +0.474
     - none
   * - pacer array, out of context
     - 55,869
     - +0.359
     - +0.394
     - +0.474
     - none

In ``late_capture`` the capture registers are clocked through four LUTs, and the capture clock arrives 5.4 to 6.7 ns after the launch clock, so the data overtakes the capture edge in every corner. nextpnr treats the LUT output as a clock of its own, reports the pair only as a cross-domain setup path (a ``clk-to-clk`` of 0.72 ns) and prints no hold line. On the ``clean`` probe with the clock on general routing, the clock arrives between 0.73 and 3.09 ns and the decision figure is negative, while both same-corner figures are positive. That violation comes from the min to max spread on a shared route, for which the SDF allows no credit.

The setup arrival propagated by the script matches nextpnr's critical path report to the picosecond on every compared path: 7.098 ns on ``clean``, 7.041 ns on the general-routing ``clean`` (nextpnr's 0.132 ns clock skew included), 4.459, 5.969 and 3.251 ns on the gearing build and 10.130 ns on the pacer array.
