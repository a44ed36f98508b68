Clock crossings
===============

The lane has four clock domains that meet in logic: ``clk_lane`` and ``clk_rx`` at 78.125 MHz, ``usb_clk`` at 60 MHz and the sequencer clock ``clk_seq`` from the internal oscillator. ``clk_rx`` follows the line device and drifts against ``clk_lane`` by up to 200 ppm, so every pair of domains is asynchronous. The edge clocks ``eclk_tx`` and ``eclk_rx`` reach only the IOLOGIC gearing and the dividers, where the device handles the transfer, so they carry no crossing of ours.

Every path from one domain into a register of another ends in one of the synchronizers below, and we keep the list of them in ``flow/crossings.toml``. ``scripts/cdc_check.py`` compares that list with every routed netlist: each crossing it finds must be listed, must end in the listed synchronizer and must meet its routed delay bound, and each listed crossing must be found. The same names are used in this document and in the list.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Shortest period (ns)
     - Source
   * - ``clk_lane``
     - 78.125 MHz +-100 ppm
     - 12.799
     - transmit CLKDIVF
   * - ``clk_rx``
     - 78.125 MHz +-200 ppm
     - 12.797
     - receive CLKDIVF
   * - ``usb_clk``
     - 60 MHz
     - 16.667
     - USB FIFO clock pin
   * - ``clk_seq``
     - 19.375 MHz nominal
     - 30.5 (assumed)
     - OSCG, DIV 16

The oscillator frequency is not accurate. We take its period to be no shorter than 30.5 ns, which holds unless it runs more than 69 % fast, the same margin that :doc:`clocks` uses for the PLL reset width. That figure is an assumption until it is checked against the data sheet.

Synchronizer kinds
------------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Structure
     - Rule in the check
   * - ``level``
     - two flops (``sync_bit``) on a level that is held for several destination cycles
     - exactly one source register per capture flop
   * - ``toggle``
     - a source toggle, two flops and an edge detector (``pulse_cross``)
     - exactly one source register per capture flop
   * - ``gray``
     - a Gray-coded count or pointer into two flops per bit
     - exactly one source register per capture flop
   * - ``handshake``
     - data held in a register while a request and an acknowledge cross as levels, taken by enabled flops
     - sources and captures as listed, any number
   * - ``memory``
     - a dual-clock memory whose entries are written well before the reader may use them
     - sources and captures as listed, any number
   * - ``reset``
     - asynchronous assertion, release through two or three flops of the destination clock
     - reaches only the listed stage flops
   * - ``quiet_reset``
     - an asynchronous reset from another domain without a synchronizer, released only while the flops it resets hold their reset value
     - a written reason is required
   * - ``async_input``
     - a pin or PLL lock into two flops
     - exactly one source per capture flop
   * - ``held_request``
     - a request caught by an asynchronous set and cleared after two flops have seen it
     - exactly one source per capture flop
   * - ``unsynchronized``
     - none, for loads that nothing reads
     - a written reason is required

Bounds
------

The bound is measured from the launch clock pin through clock-to-output, routing and logic to the capture pin, plus the capture setup time from the SDF. Clock arrival is left out, since the two clocks have no phase relation.

- A Gray count must not have two bits in flight at once, so each bit must arrive within one period of the faster clock. We use 12.5 ns for every Gray crossing, one period of ``clk_rx`` at +200 ppm (12.797 ns) less 0.3 ns for clock skew that nextpnr's SDF does not show.
- Handshake data is written in the same source cycle as the request toggles and is taken no earlier than two destination edges after the request is first sampled. A bound of one destination period therefore leaves a full cycle of margin. We use 12.5 ns towards ``clk_lane`` and ``clk_rx``.
- Memory entries are written in the same cycle as the write pointer moves, and the reader loads them at least two read edges after it sees the pointer. We use the Gray bound, 12.5 ns.
- For single-bit synchronizers and reset releases a long route adds latency but cannot corrupt data. We bound them by one destination period (12.5 ns, 16 ns on ``usb_clk``, 30 ns on ``clk_seq``) so that the cycle counts in :doc:`specification` hold.
- The gearing reset changes at least four sequencer cycles before the edge clock starts or after it stops, so 30 ns, one sequencer cycle, is ample.

Crossings of the shell
----------------------

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Signals
     - Kind
     - Module, instance
     - Bound (ns)
   * - ``pll_lock_sequencer``
     - PLL LOCK, ``clk_seq``
     - ``pll_lock`` of both sides
     - ``async_input``
     - ``gearing_sequencer``, ``clocks.tx_sequencer`` and ``clocks.rx_sequencer`` (``lock_sync``)
     - 30
   * - ``receive_restart_request``
     - ``clk_lane``, ``clk_seq``
     - ``rx_restart``
     - ``held_request``
     - ``gearing_sequencer``, ``clocks.rx_sequencer`` (``restart_held``, ``restart_sync``)
     - 30
   * - ``transmit_gearing_reset``
     - ``clk_seq``, ``clk_lane``
     - ``tx_gear_reset`` to the word register and the ODDR71B
     - ``quiet_reset``
     - ``tx_serdes``, ``transmit_gearing``
     - 30
   * - ``receive_gearing_reset``
     - ``clk_seq``, ``clk_rx``
     - ``rx_gear_reset`` to the control and word registers and the IDDR71B
     - ``quiet_reset``
     - ``rx_serdes``, ``receive_gearing``
     - 30
   * - ``lane_reset_release``
     - ``clk_seq``, ``clk_lane``
     - ``ready`` of the transmit sequencer
     - ``reset``
     - ``reset_release``, ``clocks.lane_release`` (``stages``)
     - 12.5
   * - ``receive_reset_release``
     - ``clk_seq``, ``clk_rx``
     - ``ready`` of the receive sequencer
     - ``reset``
     - ``reset_release``, ``clocks.rx_release`` (``stages``)
     - 12.5
   * - ``receive_link_reset_hold``
     - ``clk_lane``, ``clk_rx``
     - ``rx_hold``
     - ``reset``
     - ``reset_ctrl``, ``resets`` (``rx_link_stages``)
     - 12.5
   * - ``receive_link_reset_lock``
     - PLL LOCK, ``clk_rx``
     - ``rx_pll_locked``
     - ``reset``
     - ``reset_ctrl``, ``resets`` (``rx_link_stages``)
     - 12.5
   * - ``usb_clock_watch``
     - ``usb_clk``, ``clk_lane``
     - ``usb_toggle``
     - ``level``
     - ``sync_bit``, ``resets.usb_toggle_sync``
     - 12.5
   * - ``host_reset_on_clock_loss``
     - ``clk_lane``, ``usb_clk``
     - ``usb_clock_lost``
     - ``reset``
     - ``reset_ctrl``, ``resets`` (``host_stages``)
     - 16
   * - ``host_reset_to_lane``
     - ``usb_clk``, ``clk_lane``
     - ``rst_host``
     - ``reset``
     - ``sync_bit``, ``resets.host_reset_sync``
     - 12.5
   * - ``lane_reset_to_host``
     - ``clk_lane``, ``usb_clk``
     - ``rst_shell``
     - ``reset``
     - ``sync_bit``, ``resets.lane_reset_sync``
     - 16
   * - ``pps_input``
     - pin, ``clk_lane``
     - ``pps_in``
     - ``async_input``
     - ``time_base``, ``time_keeper`` (``pps_meta``, ``pps_sync``)
     - 12.5
   * - ``time_count_gray``
     - ``clk_lane``, ``clk_rx``
     - 48-bit Gray time count
     - ``gray``
     - ``time_base``, ``time_keeper`` (``gray_meta``, ``gray_rx``)
     - 12.5
   * - ``pll_lock_link_status``
     - PLL LOCK, ``clk_lane``
     - ``tx_pll_locked``, ``rx_pll_locked``
     - ``async_input``
     - ``sync_bit``, ``link_registers.tx_lock_sync`` and ``rx_lock_sync``
     - 12.5
   * - ``receive_link_status``
     - ``clk_rx``, ``clk_lane``
     - aligned, link sync, state, status byte, cause, pair status, shortest run and its pair (279 bits)
     - ``level``
     - ``sync_bit``, ``link_registers.status_sync``
     - 12.5
   * - ``receive_link_events``
     - ``clk_rx``, ``clk_lane``
     - ``rx_retrain_start``, ``rx_crc_error``
     - ``toggle``
     - ``pulse_cross``, ``link_registers.retrain_cross`` and ``crc_cross``
     - 12.5
   * - ``training_request``
     - ``clk_lane``, ``clk_rx``
     - ``train_now``
     - ``toggle``
     - ``pulse_cross``, ``link_registers.train_cross``
     - 12.5
   * - ``link_event_resets``
     - ``clk_lane``, ``clk_rx``
     - ``rst_shell`` on the receive-side flops of the three pulse crossings
     - ``quiet_reset``
     - ``pulse_cross``, ``link_registers.retrain_cross``, ``crc_cross``, ``train_cross``
     - 12.5
   * - ``pll_lock_receive_link``
     - PLL LOCK, ``clk_rx``
     - ``rx_pll_locked``
     - ``async_input``
     - ``sync_bit``, ``receive_link.lock_sync``
     - 12.5
   * - ``not_aligned_to_lane``
     - ``clk_rx``, ``clk_lane``
     - ``rx_not_aligned``
     - ``level``
     - ``sync_bit``, ``not_aligned_sync``
     - 12.5
   * - ``receive_clock_watch``
     - ``clk_rx``, ``clk_lane``
     - ``divider[1]``
     - ``level``
     - ``sync_bit``, ``receive_clock_monitor.toggle_sync``
     - 12.5

``receive_link_status`` carries the shortest run of the last sweep (``run_min``, 8 bits) and its pair (``run_min_pair``, 5 bits) beside the pair status, through the same ``status_sync``. Both are quasi-static like the pair status. They change only at the end of a sweep, once per training and at least a sweep apart (7,168 cycles at the defaults), and come straight from flops of ``rx_link_train``, so the list's entry takes them without a change.

``link_event_resets`` is safe for the following reason. While ``rst_shell`` is asserted, ``rx_hold`` is set, which holds ``rx_link`` in reset, so ``rx_retrain_start`` and ``rx_crc_error`` are low and the toggle of ``train_cross`` is low. Every flop that the release reaches therefore has its reset value at its input, and ``rx_hold`` stays set for at least two more lane cycles. The gearing resets are safe because the sequencer changes them only while the edge clock, and with it the divided clock, is stopped.

Host bridge FIFOs
-----------------

Both FIFOs of ``host_bridge`` are ``cdc_fifo`` instances. The command FIFO (``bridge.command_fifo``) is written on ``usb_clk`` and read on ``clk_lane``, and the response FIFO (``bridge.response_fifo``) the other way round. Each has seven crossings.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Signals, into
     - Kind
     - Bound (ns)
   * - ``command_write_pointer``
     - ``usb_clk``, ``clk_lane``
     - ``write_gray`` into ``read_gray_meta``
     - ``gray``
     - 12.5
   * - ``command_read_pointer``
     - ``clk_lane``, ``usb_clk``
     - ``read_gray`` into ``write_gray_meta``
     - ``gray``
     - 12.5
   * - ``command_write_turn``
     - ``usb_clk``, ``clk_lane``
     - ``write_token`` into ``read_token_sync``
     - ``level``
     - 12.5
   * - ``command_read_turn``
     - ``clk_lane``, ``usb_clk``
     - ``read_token`` into ``write_token_sync``
     - ``level``
     - 16
   * - ``command_write_phase``
     - ``usb_clk``, ``clk_lane``
     - ``write_phase`` into the read phase, stop, pointer, Gray pointer and valid flops
     - ``handshake``
     - 12.5
   * - ``command_read_phase``
     - ``clk_lane``, ``usb_clk``
     - ``read_phase`` into the write phase, stop, pointer and Gray pointer flops
     - ``handshake``
     - 12.5
   * - ``command_entries``
     - ``usb_clk``, ``clk_lane``
     - LUT RAM into ``read_data``
     - ``memory``
     - 12.5
   * - ``response_write_pointer``
     - ``clk_lane``, ``usb_clk``
     - ``write_gray`` into ``read_gray_meta``
     - ``gray``
     - 12.5
   * - ``response_read_pointer``
     - ``usb_clk``, ``clk_lane``
     - ``read_gray`` into ``write_gray_meta``
     - ``gray``
     - 12.5
   * - ``response_write_turn``
     - ``clk_lane``, ``usb_clk``
     - ``write_token`` into ``read_token_sync``
     - ``level``
     - 16
   * - ``response_read_turn``
     - ``usb_clk``, ``clk_lane``
     - ``read_token`` into ``write_token_sync``
     - ``level``
     - 12.5
   * - ``response_write_phase``
     - ``clk_lane``, ``usb_clk``
     - ``write_phase`` into the read phase, stop, pointer, Gray pointer and valid flops
     - ``handshake``
     - 12.5
   * - ``response_read_phase``
     - ``usb_clk``, ``clk_lane``
     - ``read_phase`` into the staged decision flops (``write_phase_staged``, ``write_pointer_clear``, ``write_stop_enter``, ``write_stop_leave``)
     - ``handshake``
     - 12.5
   * - ``response_entries``
     - ``clk_lane``, ``usb_clk``
     - LUT RAM into ``read_data``
     - ``memory``
     - 12.5

The phase is read only on a turn, two flops after the token that was written with it, so it is handshake data. The response FIFO stages its write side, so there the read phase is captured by the decision flops, which are applied one cycle later. The top bit of a Gray pointer equals the top bit of the binary pointer, and synthesis merges the two flops, so the pointer register is also a listed source of the Gray crossings. The same holds for the time count.

Statistics events FIFO
----------------------

The receive checkers' events reach the statistics unit through a third ``cdc_fifo`` (``statistics.events.fifo``), written on ``clk_rx`` and read on ``clk_lane``, with the same seven crossings as the host bridge's FIFOs and the same reasoning. Its ``read_data`` flops carry the names of the nets they drive in ``stats_events`` (``read_entry``, and the skid buffer's ``in_data`` for the event bits), so the list names them for the memory crossing. These entries were missing from the list until the first routed full lane was checked.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Signals, into
     - Kind
     - Bound (ns)
   * - ``event_write_pointer``
     - ``clk_rx``, ``clk_lane``
     - ``write_gray`` into ``read_gray_meta``
     - ``gray``
     - 12.5
   * - ``event_read_pointer``
     - ``clk_lane``, ``clk_rx``
     - ``read_gray`` into ``write_gray_meta``
     - ``gray``
     - 12.5
   * - ``event_write_turn``
     - ``clk_rx``, ``clk_lane``
     - ``write_token`` into ``read_token_sync``
     - ``level``
     - 12.5
   * - ``event_read_turn``
     - ``clk_lane``, ``clk_rx``
     - ``read_token`` into ``write_token_sync``
     - ``level``
     - 12.5
   * - ``event_write_phase``
     - ``clk_rx``, ``clk_lane``
     - ``write_phase`` into the read side's phase, stop, pointer and valid flops
     - ``handshake``
     - 12.5
   * - ``event_read_phase``
     - ``clk_lane``, ``clk_rx``
     - ``read_phase`` into the write side's phase, stop and pointer flops
     - ``handshake``
     - 12.5
   * - ``event_entries``
     - ``clk_rx``, ``clk_lane``
     - LUT RAM into ``read_data``
     - ``memory``
     - 12.5

Crossings of the role
---------------------

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Signals
     - Kind
     - Module, instance
     - Bound (ns)
   * - ``overhead_request``
     - ``clk_rx``, ``clk_lane``
     - ``request``
     - ``level``
     - ``oh_cross``, ``overhead_cross.request_sync``
     - 12.5
   * - ``overhead_acknowledge``
     - ``clk_lane``, ``clk_rx``
     - ``acknowledge``
     - ``level``
     - ``oh_cross``, ``overhead_cross.acknowledge_sync``
     - 12.5
   * - ``overhead_fields``
     - ``clk_rx``, ``clk_lane``
     - ``hold`` into ``oh_fields``
     - ``handshake``
     - ``oh_cross``, ``overhead_cross``
     - 12.5
   * - ``frame_lock``
     - ``clk_rx``, ``clk_lane``
     - ``rx_frame_locked``
     - ``level``
     - ``oh_cross``, ``overhead_cross.lock_sync``
     - 12.5
   * - ``receive_reset_to_lane``
     - ``clk_rx``, ``clk_lane``
     - ``receive_reset`` as a level
     - ``level``
     - ``sync_bit``, ``receive_calendar_regs.rx_reset_sync``
     - 12.5
   * - ``lane_reset_to_receive``
     - ``clk_lane``, ``clk_rx``
     - ``lane_reset``
     - ``reset``
     - ``sync_bit``, ``receive_calendar_regs.lane_reset_sync``
     - 12.5
   * - ``calendar_status_request``
     - ``clk_rx``, ``clk_lane``
     - ``status_request``
     - ``level``
     - ``sync_bit``, ``receive_calendar_regs.request_sync``
     - 12.5
   * - ``calendar_status_acknowledge``
     - ``clk_lane``, ``clk_rx``
     - ``status_acknowledge``
     - ``level``
     - ``sync_bit``, ``receive_calendar_regs.acknowledge_sync``
     - 12.5
   * - ``calendar_status_snapshot``
     - ``clk_rx``, ``clk_lane``
     - ``status_hold`` into locked, armed, phase, index and calendar in use
     - ``handshake``
     - ``rx_calendar_regs``, ``receive_calendar_regs``
     - 12.5
   * - ``calendar_events``
     - ``clk_rx``, ``clk_lane``
     - ``oh_crc_error``, ``lock_lost``
     - ``toggle``
     - ``pulse_cross``, ``receive_calendar_regs.crc_error_cross`` and ``lock_lost_cross``
     - 12.5
   * - ``calendar_memory``
     - ``clk_lane``, ``clk_rx``
     - receive calendars A and B into ``calendar_entry``
     - ``memory``
     - ``rx_calendar_regs``, ``receive_calendar_regs.calendar``
     - 12.5

Variant A builds the calendar memories from LUT RAM, so their read paths are timed and bounded. Variant B builds them from two DP16KD with one port on each clock. A block RAM has no timing arc between its ports, so the check finds it by its two port clocks and applies no bound. The calendar is safe because the receive side reads only the calendar in use, which the host is refused write access to.

Bring-up build
--------------

The gearing bring-up build (``gearing_bringup_top``) contains the sequencers, both gearings and a few exercisers. It has the five crossings of the clocking above that do not involve ``reset_ctrl``, and one of its own.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Signals
     - Kind
     - Bound (ns)
   * - ``bringup_host_pins``
     - pins, ``usb_clk``
     - ``usb_data``, ``usb_rxf_n``, ``usb_txe_n`` and ``pps_in`` into ``host_parity``
     - ``unsynchronized``
     - 16

``host_parity`` only keeps the host pins from being removed, and nothing reads it.

Reset-domain crossings
----------------------

An asynchronous reset asserts at any point of every clock's cycle, so it is a crossing of its own. A flop cleared or set asynchronously by a reset R that feeds the data or enable of another flop, directly or through logic, is a reset-domain crossing when R does not clear that flop, the flop keeps running while R is asserted and R is not the reset of the flop's whole domain. Each one must be listed with its reason in ``flow/crossings.toml``, as clock crossings are. The usual reason is that the receiving flop is reloaded before anything reads it after R. An unlisted hit fails the check, and so does a listed one that is not found.

We tell the domain resets from unit resets by where a reset comes from in the netlist. The check traces every asynchronous reset net back through combinational cells to the flops or pins that drive it. A flop with no enable whose data is a constant, or the output of another such flop on the same reset net, is a reset stage (the unit copies of ``lane_role`` and the two-flop reset synchronizers), and the trace goes on through its own reset. It stops at a flop that the list names as a domain reset, and at any other flop or pin. A reset whose trace ends only in domain resets of the receiving flop's clock is a copy of that domain reset. A reset that asserts such a domain reset when it asserts (``rst_shell`` asserts ``rst_lane``) counts as the domain reset too. Every other reset is a unit's or another domain's reset for that flop.

The domain resets are listed by name with their clock and the flops whose whole domain they reset. The shell and the role of one clock have different domain resets, because ``rst_lane`` and ``rst_rx`` can be asserted while the shell keeps running. Cells of the role are told by their ``role.`` prefix, which the stitched netlist gives every role cell.

.. list-table::
   :header-rows: 1

   * - Domain reset
     - Clock
     - Flops it resets as a whole
     - Driving flop
   * - ``lane``
     - ``clk_lane``
     - shell
     - ``stages`` of ``clocks.lane_release`` (``rst_shell``)
   * - ``host``
     - ``usb_clk``
     - shell
     - ``host_stages`` of ``reset_ctrl`` (``rst_host``)
   * - ``receive_link``
     - ``clk_rx``
     - shell
     - ``rx_link_stages`` of ``reset_ctrl`` (``rst_rx_link``)
   * - ``role_lane``
     - ``clk_lane``
     - role
     - ``rst_lane`` of ``reset_ctrl``, which synthesis merges into ``link_role_reset``
   * - ``role_receive``
     - ``clk_rx``
     - role
     - ``rst_rx`` of ``reset_ctrl``

A receiving flop with no reset and one cleared by a different reset are treated alike. Both keep running through R, and neither is excused unless R is its own domain's reset. A flop whose reset is asserted by R, asynchronously or synchronously, is cleared by R and is no receiver, since the check follows the asserted level through the reset logic and the reset stages. A synchronous reset that synthesis has moved into the data logic is not seen as a clear, so such a receiver counts as not cleared. LUT RAM and block RAM write ports are receivers on their write clock, because a memory keeps its contents through every reset. The check cannot see a stopped clock, so it takes every receiving flop as running, and where a clock stops during R the list says so.

The rule needs no timing, so it also runs on the synthesized netlists. ``make resets`` checks both variants after ``make synth``, and CI runs it as the step ``resets``. ``make full`` runs it again within the crossing check of every routed netlist.

.. list-table::
   :header-rows: 1

   * - Reset-domain crossing
     - Reset, source, receiver
     - Outcome
   * - ``calendar_hold_after_lane_reset``
     - ``lane_reset_sync`` of ``rx_calendar_regs``, ``acknowledge_sync``, ``status_loaded`` and ``status_request``, ``status_hold``
     - safe, a load cut by the lane reset is never offered, because the receive side's cycle restarts at 0 and loads the hold again before its next toggle
   * - ``receive_reset_level``
     - unit receive reset of ``rx_calendar_regs``, ``receive_reset``, ``rx_reset_sync``
     - safe, the reset is the level that the synchronizer carries, and it only sets the lock mask
   * - ``overhead_handshake_reset``
     - unit resets of ``oh_cross``, ``request`` and ``acknowledge``, the other side's synchronizer
     - safe, a reset only drops a level of the handshake, and the fields are taken on the rising request only
   * - ``frame_lock_reset``
     - unit reset of ``rx_calendar``, ``rx_frame_locked``, ``overhead_cross.lock_sync``
     - safe, seen on the lane side as a loss of lock
   * - ``injector_to_transmit_link``
     - unit reset of ``error_injector``, ``blocks_out``, ``blocks`` of ``tx_link`` (shell)
     - safe, ``tx_link`` sends idle blocks while ``link_role_reset`` is set, from the same lane cycle as ``rst_lane``
   * - ``role_response_reset``
     - unit reset of ``role_regs``, ``reg_ack``, ``reg_err``, ``reg_rdata``, the held role response of ``reg_master`` (shell)
     - safe, the bus master answers role accesses with a reset status while ``role_in_reset`` is set, from the same lane cycle as ``rst_lane`` to two cycles after it
   * - ``link_status_reset``
     - ``rst_rx_link``, the link and training fields, ``link_registers.status_sync`` and ``not_aligned_sync`` (shell)
     - safe bit by bit as level crossings; the multi-bit fields are the finding of ``receive_link_status``
   * - ``gearing_reset_data``
     - gearing reset, ``rx_serdes`` words and ``limit_sync``, ``receive_link`` (shell)
     - safe, ``clk_rx`` is stopped while the gearing reset changes
   * - ``receive_restart_held_reset``
     - ``rx_restart``, ``restart_held``, ``restart_sync`` (shell)
     - safe, the asynchronous set is the request of the listed ``receive_restart_request``
   * - ``lane_reset_to_host_side``
     - ``rst_shell``, ``lane_reset_host``, the host bridge's step, status, tag and word count and the command FIFO's write side (shell)
     - not safe in every case, a response in flight can go out with a mixed status or tag; the FIFOs are cleared by their reset handshake afterwards
   * - ``host_reset_to_bus_master``
     - ``rst_host``, ``host_reset_lane``, the command FIFO's read side and the command registers of ``reg_master`` (shell)
     - not safe in every case, a command popped in the cycle of the reset can be taken in part, and an access started from it is made on the bus although its response is abandoned

On the RTL of release 3.0 the check fails in both variants on six unlisted groups, all in ``rx_calendar_regs`` (``runs/reset_rule.md``):

- ``status_hold`` (cleared by the unit's receive reset) into the data of ``phase``, ``index``, ``in_use`` and ``in_use_known``, which only the lane reset clears.
- ``status_request_lane`` and ``status_acknowledge`` (cleared by the lane copy of the receive reset) into the enable of the same four registers.
- The pulse crossings' ``target_toggle`` and ``target_last`` (cleared by the lane copy of the receive reset) into ``crc_errors`` and ``lock_losses``.

With the handshake of section "Resets of the receive calendar registers" these hits are gone, and the rule passes in both variants with the two entries of that unit above.

The shell is frozen at revision 2, so its hits stay listed with their outcome until another shell revision.

Not covered
-----------

- The flag of each DELAYF is taken into ``clk_rx`` by two flops in ``rx_serdes``. nextpnr folds the DELAYF into the IOLOGIC and times the flag as an output of it on ``clk_rx``, so the check cannot see this crossing.
- The transfer between each edge clock and its divided clock inside the IOLOGIC is not modelled by nextpnr. :doc:`clocks` describes how the reset sequence fixes it.
- ``lane_pll_locked`` drives ``status_led[0]`` without a register. It is an output and is not checked.
- The check bounds delays. It does not compute a metastability failure rate.

Findings
--------

The following crossings are listed and pass the check, but their logic is not safe in every case.

- ``calendar_status_snapshot`` was unsafe up to release 3.0. A receive reset cleared the hold register and, through the lane copy of the reset, the lane side's request synchronizer and acknowledge, so it could cut a take in mid-cycle and leave phase, index and calendar in use mixed for the whole outage (index 31 going to 32 could read 63). The handshake is now cleared only by the lane reset, and section "Resets of the receive calendar registers" below gives the reasoning. The overhead CRC error and lock loss counts had the same fault and are fixed the same way.
- ``calendar_memory`` (``rtl/role/rx_calendar_regs.sv``, the calendar memories). The write guard uses the lane copy of the calendar in use, which lags the receive side by the status handshake, up to about a dozen lane cycles. A host write to the standby calendar in the cycles after the far end switches to it can reach an entry that the demapper is reading.
- ``receive_link_status`` (``rtl/shell/link_status.sv``, lines 55 to 60). The state, status byte, pair status and shortest run fields cross bit by bit. A read while one of them changes can return a value that never existed, such as state 7 between states 3 and 4. The cause is safe, since it is taken two cycles after the retrain pulse. The other fields need a note in :doc:`interface` or a handshake like the one of the receive calendar. The note for PAIR_STATUS and LINK_RUN_MIN is in :doc:`interface`, section "Where requests meet".
- ``receive_link_reset_hold`` and ``receive_link_reset_lock`` (``rtl/shell/reset_ctrl.sv``, line 72). One LUT combines signals of ``clk_rx``, ``clk_lane`` and the PLL lock into an asynchronous reset. A glitch can only assert the reset and restart receive, so we accept it.

Resets of the receive calendar registers
----------------------------------------

The status handshake of ``rx_calendar_regs`` has flops on both clocks, and the unit sees two resets, the receive reset (``rst_rx``, through the unit's flop ``receive_reset``) and the lane reset (``rst_lane``, through ``lane_reset``). Every flop of the handshake is cleared by the lane reset only: ``status_loaded``, ``status_request`` and ``acknowledge_sync`` on ``clk_rx`` through ``lane_reset_sync``, and ``request_sync``, ``status_acknowledge`` and the copies (``locked``, ``armed``, ``phase``, ``index``, ``in_use``, ``in_use_known``, ``outage``) on ``clk_lane`` directly. ``status_hold`` has no reset. The receive reset reaches the handshake only as a synchronous condition on ``clk_rx`` and as the level ``rx_reset_seen`` on ``clk_lane``.

The receive side runs a three-step cycle. With the acknowledge equal to the request and ``status_loaded`` low, the hold loads and ``status_loaded`` rises. In the next cycle the request toggles and ``status_loaded`` falls. The hold then stays as it is until the acknowledge has come back, at least three receive cycles after the lane side took it, because the acknowledge passes two flops and the load needs one more cycle. The lane side takes the hold one lane cycle after the request has passed its two flops, so the hold has been stable for at least one lane cycle when it is taken. These two margins hold at any drift, because each is counted in cycles of the clock that waits.

We went through each combination of the two resets:

- Receive reset asserting in the cycle of a load. The hold's load enable falls in mid-cycle, so the hold can end mixed and ``status_loaded`` can go either way. In the next receive cycle the reset is asserted and settled, so ``status_loaded`` is cleared and the request does not toggle. The mixed hold is never offered, and the first load after the reset overwrites it.
- Receive reset asserting in the cycle of a toggle. The hold does not load in that cycle, because ``status_loaded`` is high. The request toggles or not, and may go metastable, which its synchronizer on ``clk_lane`` absorbs. Either way the lane side takes the stable hold once or not at all.
- Receive reset asserting while the receive side waits for the acknowledge, or while a take is under way on the lane side. No flop of the receive side changes in that cycle, and the lane side sees no change at all, so the take completes with the stable hold.
- Receive reset held. No load and no toggle. The lane side keeps its copy, and ``outage`` masks lock and armed from at most three lane cycles after the assertion. The event toggles keep their values, because the receive reset clears neither side of the event crossings.
- Receive reset ending. ``receive_reset`` falls on a receive edge, the next edge loads the hold and the one after toggles the request. The first take after the reset clears ``outage``. ``rx_reset_seen`` falls at least a receive cycle before that toggle reaches the lane side, so the take is never masked again. A pulse shorter than a lane cycle can be missed by ``rx_reset_seen``, and then the status simply lags by one snapshot, as always.
- Lane reset alone. The lane side is cleared at once. ``lane_reset_sync`` clears the receive side's flops at the same moment, and a load cut by that is overwritten before it is offered, because the cycle restarts with ``status_loaded`` and the request at 0. The lane side leaves reset with its synchronized request equal to its acknowledge, so it takes nothing until the next toggle. The event toggles are cleared on both sides, so no event is made up.
- Lane reset ending while the receive reset is asserted. The copies hold their reset values and ``outage`` is set, and the first snapshot comes after the receive reset ends.
- Receive reset ending while the lane reset is asserted. The receive side stays held by ``lane_reset_sync`` until two receive cycles after the lane reset ends, and then starts its cycle.
- Both resets together, as ``RESET_CONTROL`` bit 1 and a lost transmit PLL lock give them. As the lane reset alone, with the first load after the later of the two ends.
- Lost receive clock. The shell asserts the receive reset asynchronously, which sets ``receive_reset`` without a clock, and ``rx_reset_seen`` takes it on ``clk_lane``. The receive side is frozen, the copies and counts keep their values, and lock and armed are masked. A lane reset in the outage holds ``lane_reset_sync`` asserted until the clock returns.

The event counts take the pulse crossings' outputs, whose flops only the lane reset clears, and each source toggle is cleared only by ``lane_reset_sync``. The only effect of a receive reset is that the pulse of an event in the receive cycle of its assertion can be cut, and its toggle then changes once or not at all. Both events are at least a frame apart, so the merging of pulses closer than three lane cycles never applies.

The reset-domain rule of the check lists each place where a flop of one reset feeds a flop that this reset does not clear, with the reason that it is safe.

Running the check
-----------------

The check reads the netlist and SDF that nextpnr writes with ``--write`` and ``--sdf`` in the same run, and takes its timing graph from ``scripts/hold_check.py``::

   python3 scripts/cdc_check.py build/full/<run>/routed.json build/full/<run>/lane.sdf \
       --summary build/full/<run>/cdc.json

It exits with 0 when every crossing is found, listed and within its bound and every reset-domain crossing is listed, 1 when one is not, and 2 when it cannot run (an unreadable list, netlist or SDF, files of different runs, or a netlist built from other sources than the checkout). ``--build`` selects the entries of the list (``lane`` by default, ``bringup`` for the bring-up build). Without the SDF only the reset-domain rule runs, as ``make resets`` does on ``build/lane/*/lane.json``. The reset-domain rule runs only for a build whose list names domain resets, which today is ``lane``. The summary counts the flop pairs hit, those listed and the unlisted hits. Out-of-context netlists need ``--ignore-ports``, because their input ports name no clock.

A register is recognised by the source line that yosys records for it. The check reads the RTL at that line and takes the registers that the always block writes. Where a block writes several, a cell or output net named after one of them narrows the choice. yosys also names flops after the nets at their inputs, so only a name that ends in the register counts, and the instance pattern of a crossing may match the flop, its output net or its input nets. Because of that, the netlist must be built from the sources it is checked against, and the check stops if a register points at a line that writes none. RAM cells keep no source line and are listed by name.

``make -C tests/unit/cdc`` runs the unit tests on a two-clock probe (``tests/cases/cdc/probe.v``) and, for the reset-domain rule, on the synthesized netlist of a one-clock probe (``tests/cases/cdc/resets.v``) with a domain reset, a unit reset and its receivers. ``make -C tests/unit/cdc builds`` routes and checks the bring-up build, the shell with a stand-in role (``tests/cases/cdc/role_stub.sv``, build ``shell``) and the out-of-context builds of the host bridge, the overhead crossing and the receive calendar registers. ``runs/cdc_method.md`` records the results.
