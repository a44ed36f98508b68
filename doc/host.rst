Host side
=========

The host reaches the register bus through a USB FIFO chip in synchronous 245 mode. ``host_bridge`` runs the pins and the command framing on ``usb_clk`` (60 MHz from the chip), and two crossing FIFOs carry commands to ``clk_lane`` and responses back. ``reg_master`` runs each command on the register bus, answers the shell's own registers and passes role addresses to ``lane_role``. ``time_base`` keeps the time count and the PPS latch, and ``reset_ctrl`` makes every domain reset of the shell. ``shell_top`` wires these to the clocking, gearing and link units. All of it is in the shell, so it is the same in both variants.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Job
   * - ``host_bridge``
     - ``usb_clk``, ``clk_lane``
     - 245 pins, command parser, CRC-8, tags, response framer, crossing FIFOs
   * - ``reg_master``
     - ``clk_lane``
     - register bus master, time-out, shell registers, ``RESET_CONTROL``
   * - ``time_base``
     - ``clk_lane``, ``clk_rx``
     - 48-bit time count, PPS latch, Gray copy on ``clk_rx``
   * - ``reset_ctrl``
     - all
     - shell, lane, receive and host resets, ``usb_clk`` loss monitor
   * - ``shell_top``
     - all
     - the shell, with the role-side ports of :doc:`interface`, section "Shell and role"

Bridge
------

The bridge parses one command at a time. A command is checked, pushed into the command FIFO with our own 4-bit tag, and answered when the lane side returns a final entry with that tag. While a command runs, the bridge goes on reading host bytes into a 16-byte input buffer, so a host can queue commands. Responses are built in a 256-word store and sent from an 8-byte output buffer.

Every host pin is registered in its I/O cell (``syn_useioff``). We checked this on a pin-level test build, and ``scripts/io_timing.py`` fails on a routed run in which a host register is outside its I/O cell or an input register is on the rising edge:

- ``usb_rd_n``, ``usb_oe_n``, ``usb_wr_n`` and the output data are launched on the rising edge of ``usb_clk``. The bus logic reads the strobes back, so each strobe has a second copy in the fabric, and both copies are kept apart (``keep``) so that yosys does not merge them.
- ``usb_rxf_n``, ``usb_txe_n`` and the input data are sampled on the falling edge and taken again on the rising edge. The input and output data flops of a pin share the I/O cell's set/reset line, so both take the host reset.
- The data drivers are enabled from the fabric, because nextpnr puts an inverter in front of the tristate control. Synthesis merges the eight enable flops into one, which drives the eight inverters.
- ``usb_siwu_n`` is held high.

The bus is either reading or writing, with one idle cycle between the two so that our drivers and the chip's never overlap. OE# is low for one cycle before the first RD#. A byte is taken at an edge where both RD# and RXF# were low, and reading stops while the input buffer holds more than 12 bytes, which covers the bytes still in flight.

A write strobe lasts one cycle, and the next cycle shows the chip's TXE# at that edge. If TXE# was high the same byte is strobed again once TXE# is low. No second byte goes out before the first is known to be taken, so writes run at one byte every two cycles (30 MB/s) and stay in order whatever TXE# does. Writing has priority over reading while a response is pending.

Command handling
~~~~~~~~~~~~~~~~

Framing is as in :doc:`interface`, section "Host protocol". These rules complete it:

- A command with opcode 0x01 is 13 bytes long, and any other command is 9 bytes long, so an unknown opcode is read as a 9-byte command and answered with status 4.
- CRC-8 runs over each byte most significant bit first, without reflection, so the check value over the ASCII string ``123456789`` is 0xF4.
- A response with a status other than 0 carries no data, so the host can tell the length of every response from its status. A burst that fails at word *k* therefore returns its status alone, and the *k* words read before it are dropped.
- A response echoes the opcode and tag bytes as received, including the opcode of a bad command.

.. list-table:: Outcome of a command
   :header-rows: 1

   * - Case
     - Status
     - Bus access
   * - bad CRC or opcode
     - 4
     - none
   * - lane side in reset when the command is parsed
     - 3
     - none
   * - lane side reset while the command runs
     - 3
     - at most once, never repeated
   * - role address while the role is in reset
     - 3
     - none
   * - role access cut short by a role reset
     - 3
     - the one under way
   * - unit error (``reg_err``)
     - 1
     - the failing one ends a burst
   * - no acknowledge within 256 cycles
     - 2
     - the failing one ends a burst
   * - misaligned address, unused shell offset, write to a read-only shell register, read of ``RESET_CONTROL``
     - 1
     - none
   * - host side reset while the command runs
     - no response
     - finishes the access under way, then nothing

A lane side reset clears both crossing FIFOs in both domains, so a command that was waiting is dropped, not replayed, and no response is made up. A command answered with status 3 may still have run once before the reset, and the host must read back anything that matters. After a lane side reset the bridge moves on to a new tag, so a late entry of the old command is dropped.

A host reset (power-up or a lost ``usb_clk``) restarts the tag at 0. ``reg_master`` sees ``host_reset_lane`` and sends nothing more for the command it holds, so a stale entry cannot carry the tag of the first command after the reset.

The response FIFO is written on ``clk_lane`` with its write side staged (``cdc_fifo`` parameter ``WRITE_STAGED``). Its reset handshake registers each decision and applies the token, phase, stop and pointer clear together one cycle later, and ``response_ready`` comes straight from a flop. That flop is set only while at least two of the 16 entries are free, because it is one cycle old when ``reg_master`` uses it. The one further write that it can allow fills the FIFO at most and never overruns it. The command FIFO and the statistics FIFO keep the unstaged write side.

Register bus master
~~~~~~~~~~~~~~~~~~~

``reg_master`` takes a command from the FIFO, makes one access per word and pushes a data entry for every word read and a final entry with the status. Each access waits for room in the response FIFO, so a slow host only slows the bus down. An acknowledge is taken up to 256 cycles after the request. If none has come by then, the access ends with status 2 and the master waits a further 256 cycles, dropping any acknowledge, before it makes its next request. Link registers (offsets 0x0010 to 0x00FC) go to ``link_status`` through its unit port, with the same time-out.

Every access spends one cycle in a decode state after its address is loaded. The offset compares, the link and role selects and the local read mux are registered there, so the cycle that issues an access or answers a shell register reads only flops. The time-out compare is registered too, one cycle ahead. ``link_status`` registers its port as it arrives, decodes the offset in a second stage and acknowledges three cycles after the request, so a link counter clear or a training request takes effect two cycles after the request. Its answer is registered in ``reg_master`` like the role's, because ``link_status`` is placed beside the receive gearing on the far side of the die.

Shell registers not listed in :doc:`interface` follow these rules:

- ``TIME_LO`` and ``PPS_TIME_LO`` latch bits 47:32, which the next read of ``TIME_HI`` or ``PPS_TIME_HI`` returns.
- ``SCRATCH``, ``PPS_SECONDS`` and the latched high words are cleared by the shell reset and kept through a lane reset.
- ``BUILD`` comes from the ``build_word`` port of ``shell_top``, so that the shell netlist does not depend on the variant.
- ``build_word`` and the role's ``reg_ack``, ``reg_err`` and ``reg_rdata`` are registered before any shell logic reads them, which adds a cycle to every role access. The link unit's answer is registered the same way. The time-out of an access is counted from the request all the same, so an acknowledge 256 cycles after the request is taken and one 257 cycles after it is dropped. Without the registers nextpnr's packer folds role outputs that are constant in one variant into the shell's LUTs, and the placed shell differs between the variants.

Protocol timing
~~~~~~~~~~~~~~~

The chip model is always ready. The last row comes from the top-level ``registers`` case at commit 4211495 and every other row from the unit testbench of the bridge.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Time
   * - read of a shell register, last command byte to first response byte
     - 0.42 us
   * - burst of 256 words (1,029 response bytes) from the testbench's role memory, which acknowledges two ``clk_lane`` cycles after each request
     - 58 us
   * - host to FPGA bytes
     - one per ``usb_clk`` cycle while reading
   * - FPGA to host bytes
     - one per two ``usb_clk`` cycles
   * - access with no acknowledge
     - 256 + 256 ``clk_lane`` cycles (6.6 us) before the next access
   * - burst of 256 builder template words through the shell and the role, first command byte to last response byte
     - 89.8 us

245 interface timing
--------------------

The chip launches its outputs on the rising edge of its CLKOUT and samples ours on the next rising edge. We launch on our rising edge and sample the chip's outputs on our falling edge. Sampling on the rising edge would fail hold, because the chip's next value can reach our pin 1.5 ns after its edge while our input register may need the old value for 3 ns after the clock reaches our pin.

Every figure below is assumed. The chip and board figures must be checked against the chip's data sheet and the board layout, and the FPGA figures against the ECP5 data sheet, since nextpnr does not time I/O paths. FPGA figures are referred to the ``usb_clk`` pin and to the registers in the I/O cells. The budget also takes CLKOUT's falling edge at half the period (a 50% duty cycle), which is assumed as well.

.. list-table:: Assumed figures
   :header-rows: 1

   * - Figure
     - Min
     - Max
   * - CLKOUT period
     - 16.67 ns
     -
   * - chip clock to RXF#, TXE#, data
     - 1.0 ns
     - 7.15 ns
   * - chip setup of RD#, OE#, WR#, data
     - 8.0 ns
     -
   * - chip hold of RD#, OE#, WR#, data
     - 0 ns
     -
   * - board trace, clock or signal
     - 0.5 ns
     - 1.0 ns
   * - FPGA clock pin to output pin through the output register
     - 2.5 ns
     - 6.0 ns
   * - FPGA input setup before the clock pin
     - 0 ns
     -
   * - FPGA input hold after the clock pin
     - 3.0 ns
     -

Times are taken from the chip's rising CLKOUT edge.

.. list-table:: Budget
   :header-rows: 1

   * - Path
     - Arrival
     - Required
     - Margin
   * - output setup at the chip
     - 1.0 + 6.0 + 1.0 = 8.0 ns
     - 16.67 - 8.0 = 8.67 ns
     - 0.67 ns
   * - output hold at the chip
     - 0.5 + 2.5 + 0.5 = 3.5 ns
     - 0 ns
     - 3.5 ns
   * - input setup at our falling edge
     - 7.15 + 1.0 = 8.15 ns
     - 8.33 + 0.5 - 0 = 8.83 ns
     - 0.68 ns
   * - input hold at our falling edge
     - 16.67 + 1.0 + 0.5 = 18.17 ns
     - 8.33 + 1.0 + 3.0 = 12.33 ns
     - 5.84 ns

Both setup margins are under a nanosecond. If the real figures close them, the remedy is to take ``usb_clk`` through a PLL with a small phase advance, which moves launch and capture earlier and trades input hold margin for both setups. It is not built.

The input setup margin is also the duty-cycle margin. A CLKOUT high time below 7.65 ns moves our falling edge earlier by more than 0.68 ns and closes it.

Routed figures
~~~~~~~~~~~~~~

``scripts/io_timing.py`` reads a routed run's netlist and SDF and prints what the SDF has of these paths (``runs/io_budgets.md``). It is run by hand on the routed runs of ``make full``. In every run of the first ``make full`` of shell revision 2, at f0556e6 (``runs/shell_revision2.md``), the SDF gives the following, and nothing else, between the ``usb_clk`` pin and the host pins:

.. list-table::
   :header-rows: 1

   * - Path
     - Routed (SDF)
     - Not in the SDF
   * - ``usb_clk`` pin to the clock of every host I/O register
     - 0.25 ns (pin to DCCA), 0 ns on the clock net
     - input buffer, primary clock tree
   * - output register to pad
     - 0.10 ns
     - register clock to output, output buffer
   * - pad to input register
     - 0.05 ns
     - input buffer, register setup and hold on the pad data
   * - drive flop clock to tristate control of ``usb_data``
     - 2.31 to 3.62 ns
     - output enable time of the buffer

As far as the SDF goes, clock pin to output pin is therefore 0.35 ns, input setup -0.20 ns and input hold 0.20 ns, all inside the assumed FPGA figures. The rest of each path is missing from the SDF, so the routed design neither confirms nor breaks the assumed figures, and the budget stands as it is. The ECP5 data sheet's figures for I/O registers on a primary clock without a PLL, in grade 8, are reported as 5.4 ns clock to output, 0 ns setup and 2.7 ns hold. We have not read them in the data sheet itself, and they come without the LVCMOS33 output adder for the default drive strength and slew rate that the constraints leave in place, so they stay assumed and the table above keeps 6.0 ns.

Each input register feeds a fabric flop on the next rising edge, half a period later. That path is routed and timed. Its worst margin in the eight runs is 5.30 ns (0.5 ns register clock to output and 2.53 ns of route, ``usb_data[6]`` in A seed 6).

Bus turnaround
~~~~~~~~~~~~~~

Our data drivers turn on at the edge after the one that raises OE#. Counting only the shortest clock trace and no FPGA delay, that is 17.2 ns after the chip's edge, while OE# is at the chip by 8.0 ns. The chip must therefore release the bus within 9.2 ns of OE# rising at its pin, which is assumed until its data sheet is checked. The routed enable path adds at least 2.3 ns to this. In the other direction our drivers are off one cycle before OE# falls.

Time base
---------

``time_count`` is a 48-bit binary count of ``clk_lane`` cycles, cleared only by the shell reset. A Gray register is loaded from the next count at the same edge, so it always holds the Gray code of the current count and changes in exactly one bit per cycle. Two flops on ``clk_rx`` take it, and the conversion back to binary is combinational (a parity tree, three LUT levels) in front of the role's first register.

The decoded count is registered once more on ``clk_rx``, so the role sees a flop at the shell boundary and the packer cannot put a shell LUT and a role flop in one slice. Just after a ``clk_rx`` edge, ``time_count_rx`` therefore holds the count sampled two receive cycles earlier, two or three counts behind ``time_count``. A first flop that resolves a changing sample to the old count adds one more, which gives the specification's bound of two to four lane cycles. The unit testbench checks two to three counts just after every edge and two to four at a random point of every receive cycle, with ``clk_rx`` at nominal, 200 ppm fast and 200 ppm slow.

``pps_in`` passes through two synchronizer flops and an edge detector. If the pin is first sampled high at edge *E*, the count latched into ``PPS_TIME`` is the count held just before *E*, plus 3. ``PPS_EDGES`` counts the latched edges.

The PPS has no filter, and its pulse width is budgeted against the synchronizer's clock:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - ``clk_lane`` period, slowest
     - 12.80 ns
     - 156.25 MHz less 100 ppm, assumed
   * - first flop setup and hold (``pps_meta``)
     - 0 and 0.23 ns
     - SDF, every run of f0556e6
   * - pin to first flop
     - 0.77 to 1.04 ns
     - routed, eight runs of f0556e6 (not locked, so it moves between runs)
   * - shortest high or low time we require
     - 25.6 ns, two periods
     - a metastable first sample is followed by a clean one
   * - shortest PPS pulse
     - 1 us
     - assumed, source not chosen
   * - margin
     - 974 ns
     -

Any high pulse longer than one period plus 0.23 ns can be latched as an edge, so a glitch of that length counts as a PPS. The latched count is quantized to one lane cycle, and the pin-to-flop delay and the input buffer (not in the SDF) add to the fixed delay of three cycles.

Resets
------

``reset_ctrl`` asserts each reset asynchronously and releases it on the reset's own clock. The clocking unit supplies ``lane_reset`` and ``rx_reset`` from its sequencers (see :doc:`clocks`).

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Asserted by
     - Holds
   * - ``rst_shell``
     - ``clk_lane``
     - power-up, transmit PLL lock loss (``lane_reset`` of the clocking unit)
     - ``reg_master``, lane side of the bridge, ``time_base``, ``tx_link``, ``link_status``, ``rx_clock_monitor``
   * - ``rst_lane``
     - ``clk_lane``
     - ``rst_shell``, ``RESET_CONTROL`` bit 1 for 16 cycles
     - the role
   * - ``link_role_reset``
     - ``clk_lane``
     - a copy of ``rst_lane``, a flop of its own beside the transmit link
     - ``tx_link`` sends idle blocks
   * - ``role_in_reset``
     - ``clk_lane``
     - a flop of its own, high with ``rst_lane`` and held two cycles past its release
     - role accesses of ``reg_master`` (answered with status 3)
   * - ``rst_rx_link``
     - ``clk_rx``
     - ``rst_lane``, ``RESET_CONTROL`` bit 0 for 16 cycles, ``rx_clock_lost``, receive PLL lock loss, ``rx_reset`` of the clocking unit
     - ``rx_link``
   * - ``rst_rx``
     - ``clk_rx``
     - ``rst_rx_link``, receive link not aligned
     - the role's receive side
   * - ``rst_host``
     - ``usb_clk``
     - power-up, no ``usb_clk`` edge for 32 ``clk_lane`` cycles
     - the bridge's ``usb_clk`` side

Either ``RESET_CONTROL`` bit also drives ``rx_restart`` for 16 cycles, which restarts the receive PLL and gearing. ``rx_clock_lost`` holds the receive domain but does not restart the PLL, because the monitor watches ``clk_rx`` itself and could never see it return. A lost receive clock is followed by a lock loss, which the clocking sequencer handles.

The lane-side copy of the host reset (``host_reset_lane``) and the host-side copy of the shell reset (``lane_reset_host``) are reset synchronizers: asserted at once, released two edges after the source ends. Any pulse of the source is therefore seen for at least one cycle on the other side. The ``usb_clk`` toggle used to detect a lost clock has no reset, so it keeps running while the host domain is held.

Release order:

- ``rst_rx_link`` and ``rst_rx`` are asserted whenever ``rst_lane`` is, in the same cycle, and leave reset after it.
- The host domain leaves its power-on reset three ``usb_clk`` edges after configuration, whatever the lane is doing.
- Ports refuse transfers in reset. ``reg_master`` takes no command while ``rst_shell`` or ``host_reset_lane`` is asserted, the bridge drives no strobe while ``rst_host`` is asserted, and a command is taken in the first cycle after either reset ends. The unit testbenches check an access in that first cycle for ``rst_shell``, ``rst_lane`` and ``rst_host``.
- The role's flops leave reset two ``clk_lane`` edges after ``rst_lane`` falls, because the role passes its reset through two flops (see :doc:`clocks`). ``reset_ctrl`` therefore gives ``reg_master`` a ``role_in_reset`` signal that rises with ``rst_lane`` and falls exactly two edges after it. A role access answers status 3 until then, and the first one issued after it is forwarded. The ``reset_ctrl`` testbench checks the two edges at every release.

Crossings
---------

Every crossing of the host units is listed here. The routed bound is the largest cross-domain delay from the out-of-context runs in ``runs/host_ooc.md``, or from the full routes of ``make full`` where the out-of-context runs do not have the crossing. It must stay under one period of the receiving clock, and in the full design it is checked again in the routed report. The records give no per-crossing delays of shell revision 2, whose shell was placed anew. Its routes passed the crossing check in both variants at f0556e6 and e85fb04 (``runs/release-3.0.md``).

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Synchronizer
     - Routed bound
   * - command FIFO
     - ``usb_clk``
     - ``clk_lane``
     - ``cdc_fifo``, Gray pointers through two flops, reset handshake
     - 4.6 ns
   * - response FIFO
     - ``clk_lane``
     - ``usb_clk``
     - ``cdc_fifo``
     - 4.7 ns
   * - ``lane_reset_host``
     - ``clk_lane``
     - ``usb_clk``
     - reset synchronizer, two flops
     - reset path, not timed
   * - ``host_reset_lane``
     - ``usb_clk``
     - ``clk_lane``
     - reset synchronizer, two flops
     - reset path, not timed
   * - ``usb_clk`` toggle
     - ``usb_clk``
     - ``clk_lane``
     - ``sync_bit``
     - 0.8 ns in the full routes of shell 1 at 188a047 (``usb_clock_watch``, ``runs/make_full_router1.md``)
   * - ``usb_clock_lost``
     - ``clk_lane``
     - ``usb_clk``
     - asynchronous assertion of ``rst_host``, three-flop release
     - reset path, not timed
   * - receive reset causes
     - ``clk_lane``, PLL lock
     - ``clk_rx``
     - asynchronous assertion of ``rst_rx_link``, two-flop release
     - reset path, not timed
   * - ``rx_restart``
     - ``clk_lane``
     - sequencer oscillator
     - held by the sequencer's asynchronous set (see :doc:`clocks`)
     - reset path, not timed
   * - ``rx_not_aligned``
     - ``clk_rx``
     - ``clk_lane``
     - ``sync_bit``, reset value 1
     - 1.2 ns in the full routes of shell 1 at 188a047 (``not_aligned_to_lane``, ``runs/make_full_router1.md``)
   * - time count, Gray
     - ``clk_lane``
     - ``clk_rx``
     - two flops
     - 1.4 ns
   * - ``pps_in``
     - pin
     - ``clk_lane``
     - two flops
     - pin input

The link status crossings inside ``link_status`` are listed in :doc:`link`.

Known issues
------------

- The 245 budget closes with 0.67 ns of output setup and 0.68 ns of input setup margin, on assumed figures only. None of the chip, board or ECP5 I/O figures has been checked against its data sheet. The routed design holds 0.35 ns of the FPGA clock-to-output path and contradicts no figure (``runs/io_budgets.md``). CLKOUT's duty cycle and the chip's bus release time are assumed too.
- The packing of the I/O registers is checked on routed runs by ``scripts/io_timing.py``, which is run by hand. It found every host register in its I/O cell in the eight runs of f0556e6.
- A response that fails returns no data. If :doc:`interface` is meant to return the words read before the failure, the response needs a word count.
