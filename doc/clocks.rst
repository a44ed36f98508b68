Link clocks and resets
======================

Each side of the link has one PLL, one edge clock and one divider. The transmit PLL multiplies the 156.25 MHz reference up to the 273.4375 MHz edge clock of the left banks, and its divider gives ``clk_lane``. The receive PLL does the same from the forwarded 78.125 MHz clock for the right banks and gives ``clk_rx``. A small sequencer per side, running on the internal oscillator, brings the PLL, the edge clock, the divider and the gearing out of reset in a fixed order. All of this is in ``lane_clocking`` (``rtl/shell/clocking.sv``). The module cannot be called ``clocking`` because that is a SystemVerilog keyword.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Reaches
   * - ``ref_clk``
     - 156.25 MHz
     - board oscillator, W2/W3
     - transmit PLL input only
   * - ``eclk_tx``
     - 273.4375 MHz
     - transmit PLL CLKOP, edge clock bridge, ECLKSYNCB
     - 20 ODDR71B in banks 6 and 7, transmit CLKDIVF
   * - ``clk_lane``
     - 78.125 MHz
     - transmit CLKDIVF (3.5), primary clock
     - ODDR71B SCLK, all lane-domain logic
   * - ``rx_clk``
     - 78.125 MHz
     - line device, W25/W24
     - receive PLL input only
   * - ``eclk_rx``
     - 273.4375 MHz
     - receive PLL CLKOP, edge clock bridge, ECLKSYNCB
     - 19 IDDR71B in banks 2 and 3, receive CLKDIVF
   * - ``clk_rx``
     - 78.125 MHz
     - receive CLKDIVF (3.5), primary clock
     - IDDR71B SCLK, all receive-domain logic
   * - ``clk_seq``
     - 19.375 MHz nominal
     - OSCG, DIV 16
     - the two sequencers only

Both edge clocks run at 3.5 times the word clock, so each pair moves 7 bits per word clock at 546.875 Mb/s (one bit per edge-clock edge, 1.829 ns). ``clk_rx`` follows the line device's clock, which may differ from ``clk_lane`` by up to 200 ppm.

We use the internal oscillator for the sequencers because both link clocks stop while their side restarts, and ``rx_clk`` may be absent altogether. The OSCG frequency is 310 MHz divided by DIV and is not accurate, so every sequencer time below is nominal. The device has one OSCG and this module uses it.

Constraints
-----------

Every clock is constrained at its fastest expected frequency, so that every timed path closes with the oscillators at their limits. The tolerances are assumed until the oscillators are chosen.

.. list-table::
   :header-rows: 1

   * - Clock
     - Nominal
     - Tolerance
     - Constrained at
   * - ``ref_clk``
     - 156.25 MHz
     - +-100 ppm
     - 156.265625 MHz
   * - ``clk_lane``
     - 78.125 MHz
     - follows ``ref_clk``
     - 78.1328125 MHz
   * - ``rx_clk``, ``clk_rx``
     - 78.125 MHz
     - +-200 ppm against ``clk_lane``, +-100 ppm at each end
     - 78.140625 MHz
   * - ``clk_seq``
     - 19.375 MHz
     - fastest 32.79 MHz (30.5 ns), 69.2 % fast
     - 32.79 MHz
   * - ``usb_clk``
     - 60 MHz
     - the USB chip's CLKOUT, period at least 16.67 ns
     - 60 MHz
   * - ``eclk_tx``, ``eclk_rx``
     - 273.4375 MHz
     - as their PLL inputs
     - not timed by nextpnr

The first ``make full`` of shell revision 2, at f0556e6, was routed with these figures and met them in all eight runs (``runs/shell_revision2.md``): ``clk_lane`` at least 90.44 MHz, ``clk_rx`` 100.10 MHz, ``usb_clk`` 101.04 MHz and ``clk_seq`` 186.85 MHz. Hold does not depend on the period.

PLL inputs
~~~~~~~~~~

Both PLL inputs are checked at the constrained frequency and at the slow end of their tolerance. The input, output and VCO ranges are those of the ECP5 data sheet, section "sysCLOCK PLL Timing". The other limits are assumed until they are checked in the same section.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``ref_clk``, transmit PLL
     - ``rx_clk``, receive PLL
   * - input frequency
     - 8 to 400 MHz
     - 156.234 to 156.266 MHz
     - 78.109 to 78.141 MHz
   * - phase detector (input over ``CLKI_DIV``)
     - at least 10 MHz, assumed
     - 39.059 to 39.066 MHz
     - 39.055 to 39.070 MHz
   * - VCO
     - 400 to 800 MHz
     - 546.82 to 546.93 MHz
     - 546.77 to 546.98 MHz
   * - CLKOP, edge clock
     - at most 400 MHz
     - 273.41 to 273.46 MHz
     - 273.38 to 273.49 MHz
   * - input period jitter
     - 1,000 ps peak to peak, assumed
     - 20 ps, assumed oscillator
     - 100 ps, assumed line device
   * - input high and low time
     - at least 0.5 ns, assumed
     - 2.88 ns at a 45 % duty cycle, assumed oscillator
     - 5.29 ns, the 4-to-3 pattern of the forwarded clock (5.49 ns low) less 0.2 ns of jitter and distortion

The tightest is the VCO's lower end, 146 MHz away. Both PLLs use rising edges only, so the forwarded clock's 4-to-3 duty cycle does not matter to them. In the SDF of every routed run of the first ``make full`` of shell revision 2, at f0556e6 (``runs/shell_revision2.md``), each input reaches its PLL in 0.25 ns, and the PLL has no timing arc (``scripts/io_timing.py``).

PLL settings
------------

.. list-table::
   :header-rows: 1

   * - Setting
     - Transmit PLL
     - Receive PLL
   * - input
     - 156.25 MHz
     - 78.125 MHz
   * - ``CLKI_DIV``
     - 4
     - 2
   * - phase detector
     - 39.0625 MHz
     - 39.0625 MHz
   * - ``CLKFB_DIV``
     - 7
     - 7
   * - ``CLKOP_DIV``
     - 2
     - 2
   * - CLKOP
     - 273.4375 MHz
     - 273.4375 MHz
   * - VCO
     - 546.875 MHz
     - 546.875 MHz
   * - ``FEEDBK_PATH``
     - ``INT_OP``
     - ``INT_OP``
   * - ``CLKOP_CPHASE``, ``CLKOP_FPHASE``
     - 1, 0
     - 1, 0
   * - site
     - ``EHXPLL_LL`` (X2/Y94)
     - ``EHXPLL_LR`` (X124/Y94)

With CLKOP feedback the output is the input times ``CLKFB_DIV`` over ``CLKI_DIV``, and the VCO runs at CLKOP times ``CLKOP_DIV``. 546.875 MHz is inside the VCO range of 400 to 800 MHz. The feedback is taken inside the PLL (``CLKINTFB`` wired to ``CLKFB``), so CLKOP needs no fabric route back. ``CLKOP_CPHASE`` equal to ``CLKOP_DIV`` minus one means no static phase shift. nextpnr derives the same figures from these parameters (273.4 MHz on every edge-clock net, 78.1 MHz on both dividers), and the PLL model in ``sim/ecp5`` reports an error if the VCO or the phase detector leaves its range.

No static phase shift is needed on receive. The DELAYF of each pair covers 128 steps, more than one bit, so the link logic moves every pair's sampling point on its own. The training sweeps the whole range and centres each pair in the longest run of good steps it finds (:doc:`link`, section "Training").

Edge clocks and the one-SCLK question
-------------------------------------

One PLL and one divider serve both banks of a side. On each side the PLL's CLKOP enters the edge clock bridge (``ECLKBRIDGECS``, ``SEL`` held low), the bridge feeds the ECLKSYNCB that sits beside it (``BRGECLKSYNC``), and that drives the bridge edge clock into the edge clock of both banks. The single CLKDIVF of the side takes that edge clock, and its output goes onto a primary clock that reaches every IOLOGIC of both banks. All 20 transmit serializers therefore share one ECLK and one SCLK, and so do the 19 receive deserializers.

.. list-table::
   :header-rows: 1

   * - Cell
     - Transmit bel
     - Receive bel
   * - EHXPLLL
     - X2/Y94/EHXPLL_LL
     - X124/Y94/EHXPLL_LR
   * - ECLKBRIDGECS
     - X0/Y46/ECLKBRIDGECS1
     - X126/Y46/ECLKBRIDGECS0
   * - ECLKSYNCB
     - X0/Y46/BRGECLKSYNC1
     - X126/Y46/BRGECLKSYNC0
   * - edge clock buffers
     - bank 7 ECLK1 (X0/Y46), bank 6 ECLK1 (X0/Y47)
     - bank 2 ECLK0 (X126/Y46), bank 3 ECLK0 (X126/Y47)
   * - CLKDIVF
     - X0/Y46/CLKDIV1
     - X126/Y46/CLKDIV0
   * - primary clock buffer
     - X3/Y46/LDCC1
     - X123/Y46/RDCC4

Every edge-clock connection uses dedicated wires. nextpnr refuses fabric routing of an edge clock unless told otherwise, and the flow never allows it. The bring-up build also showed a second legal arrangement without the bridge, in which nextpnr drives the other bank from one bank's ECLKSYNCB over the neighbouring-bank edge clock wire. We keep the bridge because it is the path the device provides for an interface spanning two banks and it gives both banks the same route from one ECLKSYNCB. The evidence for both is in ``runs/gearing_bringup.md``.

This answers finding R8 of :doc:`design_review`. Its fallback for a side that needed two dividers (both reset together through ECLKSYNCB STOP, a fixed-latency transfer between the banks and a skew budget) is therefore not built.

The tools do not time edge clocks. nextpnr puts a 273.4 MHz constraint on the edge-clock nets but reports no path on them, and it has no model of the ECLK to SCLK transfer inside the IOLOGIC. In every routed run of f0556e6 its SDF gives the same 0.400 ns from the PLL output to every IOLOGIC of both banks and no arc for the bridge, the ECLKSYNCB or the edge clock buffers (``scripts/io_timing.py``). The skew of the bridge edge clock between the two banks of a side is therefore not reported, and the transmit pair-to-pair skew budget (:doc:`link`, section "Transmit budget") takes it as an assumed figure.

Reset sequence
--------------

Each side runs the same sequence. The divider and the gearing leave reset while the edge clock is stopped, and the edge clock then starts with its first rising edge reaching the divider and every serializer or deserializer of both banks at once. The divider's phase relative to the gearing is therefore the same after every reset.

.. list-table::
   :header-rows: 1

   * - State
     - PLL RST
     - ECLKSYNCB STOP
     - gearing reset
     - domain reset
     - leaves after
   * - ``PLL_RESET``
     - high
     - high
     - high
     - asserted
     - ``PLL_RESET_CYCLES`` + 1 cycles
   * - ``LOCK_WAIT``
     - low
     - high
     - high
     - asserted
     - ``LOCK_WAIT_CYCLES`` + 1 cycles of steady lock
   * - ``RELEASE``
     - low
     - high
     - low
     - asserted
     - 5 cycles
   * - ``START``
     - low
     - low
     - low
     - asserted
     - 5 cycles
   * - ``RUN``
     - low
     - low
     - low
     - released on the domain clock
     - lost lock or a restart
   * - ``STOP``
     - low
     - high
     - low
     - asserted
     - 5 cycles, then ``PLL_RESET``

The gearing reset drives the CLKDIVF ``RST``, the ODDR71B or IDDR71B ``RST`` and the registers of ``tx_serdes`` or ``rx_serdes``. The outputs are registered, so each change reaches the pins one sequencer cycle after the state changes. A restart request or a loss of lock in ``LOCK_WAIT`` starts the lock count again, and in ``START`` or ``RUN`` it leads to ``STOP``, which stops the edge clock before the gearing goes back into reset.

.. list-table:: Sequencer timing
   :header-rows: 1

   * - Parameter
     - Default
     - Slowest 11.45 MHz
     - Nominal 19.375 MHz
     - Fastest 32.79 MHz
   * - ``PLL_RESET_CYCLES``
     - 32,800
     - 2.86 ms
     - 1.69 ms
     - 1.0003 ms
   * - ``LOCK_WAIT_CYCLES``
     - 1,024
     - 89 us
     - 53 us
     - 31 us
   * - end of ``LOCK_WAIT`` to domain reset released
     - 11 cycles and 3 domain clock edges
     - 1.0 us
     - 0.6 us
     - 0.37 us

The PLL reset lasts ``PLL_RESET_CYCLES`` + 1 cycles. We assume a minimum of 1 ms for the PLL reset until the data sheet's figure has been checked. At the fastest sequencer clock, the constrained 32.79 MHz, 32,801 cycles last 1.0003 ms, 0.3 us over that minimum. At the nominal 19.375 MHz they last 1.69 ms. For the slow end we assume that the oscillator can run slow by the same factor of 1.692 as it runs fast, which gives 11.45 MHz and a reset of 2.86 ms. That figure is assumed like the fast one. A slower clock only lengthens the reset, which delays lock and does no other harm. The gearing loopback testbench (``sim/ecp5/tb_serdes.sv``) sets ``PLL_RESET_CYCLES`` to 8 and ``LOCK_WAIT_CYCLES`` to 16. The top-level testbench and ``tests/unit/clocking`` keep the defaults.

Three events start the sequence:

- ``por_reset`` restarts both sides. Power-up needs no pulse, because the sequencer registers start in ``PLL_RESET``.
- ``rx_restart`` restarts the receive side only. Either ``RESET_CONTROL`` bit raises it for 16 cycles. A lost forwarded clock restarts the receive side through the loss of PLL lock, and a lost alignment only starts the training again.
- A loss of PLL lock restarts that side only.

Nothing on the receive side stops the transmit side. ``por_reset`` and ``rx_restart`` may come from any domain but must come from a register. They are caught by an asynchronous set and held until the sequencer has seen them, so a single ``clk_lane`` cycle is enough.

``lane_reset`` and ``rx_reset`` are asserted as soon as their side leaves ``RUN`` and are released on the third rising edge of their own clock after it enters ``RUN``. In a four-state simulation they read as unknown until the first sequencer edge, 26 ns after time zero, and become asserted on it. That change is what resets the flops that use them asynchronously, and the gearing reset behaves the same way.

Configuration starts every flop at its initial value, else at its reset value, else at 0, and the reset plan relies on it: the release stages start with the domain resets asserted and the sequencer outputs low. A two-state simulation must start every flop the same way, not at random.

Role reset tree
---------------

The shell hands the role one reset per clock (``rst_lane`` and ``rst_rx``, see :doc:`host`). A single net from the shell to every unit would span the die, so ``lane_role`` gives every unit instance a reset flop of its own on each clock the unit uses. Each flop is set asynchronously by the shell's reset and cleared on the next edge of its clock. The flops carry ``keep`` so that synthesis does not merge them.

.. list-table::
   :header-rows: 1

   * - Unit instance
     - ``clk_lane`` flop
     - ``clk_rx`` flop
   * - ``regs`` (``role_regs``)
     - yes
     - no
   * - ``overhead_cross``
     - yes
     - yes
   * - ``transmit_calendar``, ``pacers``, ``builders``, ``injector``
     - yes
     - no
   * - ``receive_calendar``, ``checkers``, ``event_merge``
     - no
     - yes
   * - ``receive_calendar_regs``, ``statistics``
     - yes
     - yes

Every unit registers its reset input once more in its top module, with the same asynchronous set and clocked release, and uses only those copies inside. A unit may keep several copies (one per client or per block) to cut the fan-out further. Assertion is therefore immediate at every role flop, and release reaches every role flop on the second edge after the shell's reset falls, in the same cycle in every unit of a domain. ``reset_ctrl`` holds its ``role_in_reset`` for the same two ``clk_lane`` edges, so the bus master never sends a request to a unit that is still in reset.

Ports of ``lane_clocking``
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``ref_clk``
     - in
     - 
     - 156.25 MHz reference from its LVDS input
   * - ``rx_clk``
     - in
     - 
     - forwarded receive clock from its LVDS input
   * - ``por_reset``
     - in
     - asynchronous
     - restarts both sides
   * - ``rx_restart``
     - in
     - asynchronous
     - restarts the receive side
   * - ``eclk_tx``, ``clk_lane``
     - out
     - 
     - transmit edge clock and word clock
   * - ``lane_pll_locked``
     - out
     - asynchronous
     - transmit PLL LOCK
   * - ``tx_gear_reset``
     - out
     - ``clk_seq``
     - reset of ``tx_serdes``
   * - ``lane_reset``
     - out
     - ``clk_lane``
     - lane domain reset, asynchronous assertion
   * - ``eclk_rx``, ``clk_rx``
     - out
     - 
     - receive edge clock and word clock
   * - ``rx_pll_locked``
     - out
     - asynchronous
     - receive PLL LOCK
   * - ``rx_gear_reset``
     - out
     - ``clk_seq``
     - reset of ``rx_serdes``
   * - ``rx_reset``
     - out
     - ``clk_rx``
     - receive domain reset, asynchronous assertion

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Handling
   * - ``por_reset``, ``rx_restart``
     - any register
     - ``clk_seq``
     - asynchronous set of a hold flop, two-flop synchronizer
   * - PLL LOCK
     - PLL
     - ``clk_seq``
     - two-flop synchronizer
   * - gearing reset
     - ``clk_seq``
     - ``clk_lane`` or ``clk_rx`` flops, IOLOGIC, CLKDIVF
     - asynchronous, changed only while the edge clock is stopped
   * - ``lane_reset``, ``rx_reset``
     - ``clk_seq``
     - ``clk_lane``, ``clk_rx``
     - asynchronous assertion, three-flop release
   * - DELAYF CFLAG
     - input delay
     - ``clk_rx``
     - two-flop synchronizer in ``rx_serdes``

nextpnr lists the gearing-reset paths as cross-domain paths of about 3 ns. They need no constraint because the reset only changes while the receiving clock is stopped.

Gearing
-------

``tx_serdes`` registers ``word_tx`` on ``clk_lane`` and hands pair k bits 7k to 7k + 6 to its ODDR71B as D0 to D6, so bit 7k leaves first. ``tx_clk`` sends D0 to D6 = 1, 1, 0, 0, 0, 1, 1 in every word, a 78.125 MHz clock high for four bits and low for three.

``rx_serdes`` passes each pair through a DELAYF into an IDDR71B and registers the seven outputs on ``clk_rx``, Q0 at bit 7k of ``word_rx``. We take Q0 to be the first bit received, which matches the transmit order. That is not yet confirmed on hardware, and a reversed order would show as a training failure on the first board.

.. list-table:: ``rx_serdes`` controls, all on ``clk_rx``
   :header-rows: 1

   * - Port
     - Use
     - Rule
   * - ``slip[k]``
     - one-cycle pulse, one ALIGNWD pulse on pair k
     - at least 4 cycles between pulses on a pair
   * - ``delay_move[k]``
     - one-cycle pulse, one DELAYF step up
     - at least one idle cycle between pulses
   * - ``delay_direction[k]``
     - direction of the next move, taken with ``delay_move[k]``, low for up
     - 
   * - ``delay_load[k]``
     - one-cycle pulse, returns the delay to step 0
     - 
   * - ``delay_limit[k]``
     - DELAYF CFLAG, high at the last step (127)
     - two cycles of synchronizer delay

``shell_top`` ties ``delay_direction`` low, so in the lane every move steps the delay up and a load is the only way back. Only the bring-up build steps down.

One ALIGNWD pulse moves the IDDR71B word boundary by two bits. The technical note on ECP5 high-speed I/O interfaces describes it so for the 7:1 receiver, and the model follows it. Because 2 and 7 have no common factor, seven slips visit every boundary, so a search that slips until the training word appears still finds the boundary in at most six slips. In the models ``word_rx`` shows the new boundary no later than 6 cycles after the ``slip`` pulse. A slip in the first cycle after ``rx_reset`` is released takes effect.

The delay moves and loads are registered once more inside ``rx_serdes``, so a move reaches the DELAYF two cycles after its pulse.

Simulation models
-----------------

``sim/ecp5`` holds behavioural models of every primitive used here: EHXPLLL, OSCG, ECLKBRIDGECS, ECLKSYNCB, CLKDIVF, ODDR71B, IDDR71B and DELAYF. They run in Verilator with ``--timing`` and in Icarus, and synthesis never reads them. They leave out:

- PLL phase shift, the CLKOS outputs and the PLL's frequency ramp. CLKOP is phase-aligned to CLKI, and LOCK rises after 16 steady phase-detector periods.
- Glitch-free switching of the bridge. ``SEL`` must stay still.
- Any delay in the data path except 10 ps on the divider output and 25 ps per DELAYF step, both model values.

The divider model counts edge-clock edges from its reset, so two dividers released at different edges stay apart, as the real ones would.

``sim/ecp5/tb_serdes.sv`` loops ``tx_serdes`` into ``rx_serdes`` through a channel with 37 ps of skew between neighbouring pairs. It centres each pair with the delay controls, slips every pair until the training word is aligned and checks that each slip moves the boundary by one step the same way on every pair and settles within 6 cycles. It then checks 400 random words at a fixed latency. It repeats this after per-pair slips in mid-traffic, after a receive restart in mid-traffic (transmit must keep running with ``lane_reset`` low), with a slip in the first cycle after the receive reset, and after a restart of both sides. ``make -f flow/bringup.mk sim`` runs it in both simulators.
