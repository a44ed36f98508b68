Verification
============

The top-level testbench runs ``lane_top`` through its pins in Verilator, with C++ models of everything the lane talks to. A line device model closes the loop between our transmit and receive pairs, a device-under-test model sits between its two halves, and a host model drives the USB FIFO pins. A reference model written from :doc:`specification` and :doc:`interface` predicts every packet on the transmit pins and every counter the host reads back. Nothing in the bench looks inside the design; every check is made at the pins or through the registers. The RTL adds one check of its own for simulation, on the offers at the builders' input (:doc:`transmit`, section "Builder pipeline"). Its ``$error`` stops the Verilated model, so the case ends without its PASS line and counts as failed.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Part
     - Files
     - Job
   * - Reference model
     - ``sim/model/``
     - line format, overhead, link frame, packets and signature, receive checks and sequence check, a plain transmitter for self-tests
   * - Line device
     - ``sim/tb/line_device.*``
     - deserializes our 19 transmit pairs with ``tx_clk``, checks our link frame, serializes the receive words with per-pair skew and drifting frequency, trains
   * - Device under test
     - ``sim/tb/dut_model.*``
     - stores each client's packets and sends them back in frames of its own on the receive clock, with the disturbances listed below
   * - Host
     - ``sim/tb/host_model.*``
     - synchronous 245 FIFO on ``usb_clk`` and the framed command protocol
   * - Transmit checker
     - ``sim/tb/tx_checker.*``
     - frame structure, overhead fields and CRC, calendar demapping, block order and every packet byte
   * - Harness
     - ``sim/tb/bench.*``, ``sim/tb/tb_top.sv``
     - event loop around the Verilated model, register access through the host model
   * - Cases
     - ``sim/tb/scenario.cpp``, ``tests/cases/*.case``
     - one interpreter, one text file per scenario
   * - Four-state run
     - ``sim/tb/tb_xcheck.sv``
     - Icarus bench for unknown outputs after reset

``tb_top.sv`` resolves the USB data bus. The host drives it while the lane holds ``usb_oe_n`` low, and the resolved value is read back as ``usb_bus``. A synthesized netlist is built with ``NETLIST`` defined, because its parameters are already fixed. With ``PLANT_TAKE`` defined, ``tb_top.sv`` also forces the offer of client ``PLANT_TAKE_CLIENT`` onto index ``PLANT_TAKE_INDEX``, which only ``make -C tests/top plant-take`` does.

Time and clocks
---------------

The bench keeps time in femtoseconds and steps from event to event. Each step takes the earliest of the design's own next time slot (``--timing``, for the PLL, divider and delay models in ``sim/ecp5/``) and the next event of each source: the reference clock, the host, the line device and a scheduler for one-off actions. Inputs are applied before the design is evaluated at that time, and outputs are read right after. The line device watches ``tx_clk`` after each evaluation.

- ``ref_clk`` is 156.25 MHz, offset by ``lane_ppm``. Every figure in lane cycles is derived from this clock, because rate accuracy is judged against it.
- The receive clock is the line device's own. Its offset is ``rx_ppm`` plus a sine of amplitude ``rx_ppm_swing`` over 200 us, so it drifts over a run.
- ``usb_clk`` is 60 MHz and can be stopped for a while, which is how a host reset is made.
- The unit interval is one seventh of 12.8 ns. Bit edges are rounded to the femtosecond.

Each receive pair gets its own skew between 1.1 and 4.9 UI, more than one UI and well under the specification's four words. The fractional parts come from a set of five, so the data edges of one bit fall at five instants rather than nineteen. This halves the evaluations per word, which are most of the run time.

Receive eye
-----------

The receive pairs have an eye. The bench builds the models with ``TB_EYE``, and the IDDR71B model then reads a random bit whenever it samples a pair less than the closed part of a bit (the UI less the eye) after an edge of the delayed data. Each sampler asks the bench for its pair's width once, by its instance name, and other benches keep an exact sampler. The open part is 930 ps on most pairs (the assumed eye of :doc:`link`, section "Receive budget"), 700 ps on pair 5 and 1,500 ps on pair 11, and ``option eye PAIR PS`` changes it. The DELAYF model steps 25 ps, and the forwarded clock is sent on the same bit grid as the data, so each pair's sampling phase at delay 0 follows from its skew alone.

From the phase and the eye the bench derives the runs of good delay positions that the sweep of :doc:`specification` section "Training" can find, and so LINK_RUN_MIN and each pair's chosen delay by the rules of :doc:`link`, section "Training". Two things leave a little freedom, and the bench accepts every outcome within it:

- The first position of a run follows one in the closed part. It is good only if its last word equals the last word of that position, whose random bits can match by chance, so a run can start one position early.
- The drift of the receive clock moves a pair's phase by up to 2 ps over a skew of five UI, so each phase is also taken 3 ps either side.

With the eyes above the narrow pair 5 is the only one that can give the shortest run, and its length is known to within one position.

Line device
-----------

On transmit the model takes the rising edge of ``tx_clk`` after three low bits as the start of bit 5 of the current word, and samples each pair in the middle of the seven bits that follow two bits later. Words go to a link-frame receiver built as the specification's "Link frame" section says (sync after two patterns 32 words apart, loss after four bad patterns, CRC of each frame checked from the second frame on). The status byte of our link frame gives RX_NOT_ALIGNED.

On receive the model sends one 133-bit word per cycle of its own clock. Once a link frame of ours ends with RX_NOT_ALIGNED set, it keeps sending data for 256 of its own words after that frame's last word, the longest turnaround that :doc:`specification` section "Training" allows, and then sends the training sequence on every pair (seven T words, then M). It returns to data at the start of a link frame once two consecutive link frames of ours had the bit clear, and sends its own link frame with its status byte and CRC. Blocks come from the device-under-test model two per word. It can also:

- stop its clock for a number of cycles, dropping the blocks of the outage;
- flip one bit of one pair, which costs one link CRC error and damages the block it lands in, and the receive model is given that block as flipped;
- slip one pair by one UI for good, which makes a run of CRC errors;
- damage the sync pattern (F[0]) or the link CRC (F[16]) of its next link frames, which the lane sees as bad sync patterns or CRC errors only;
- shift the block stream by one block from the start, so the first overhead block lands at position 1.

Device under test
-----------------

The model demaps our transmit stream with the transmit calendar named by each frame's C bit and rebuilds each client's packets. A packet is queued only when its terminate block has arrived, and each client's queue is sent in the model's own frames at the receive clock, with at least one idle block after each packet. Idle blocks are added or dropped by this store-and-forward, which is how the two clock frequencies are matched.

Its own overhead carries its frame index and calendar, and copies SR, SA and RDI from our last good overhead, so our lane acknowledges its own requests as the specification's "Calendar switch" section describes for a loopback. When our C bit changes, the model announces the same calendar for one whole multiframe of its own and switches at the next frame with index 0. It sends idle blocks without frames until a case starts it, and then starts on calendar B. The receive calendar in use cannot be written, so a case writes the lane's receive calendar B before the far end's first frame.

On request it drops, repeats, swaps or damages the FCS of chosen packets, damages the sync header of a number of blocks inside packets or between them, inserts ARP-like and LLDP-like frames, makes the timestamps of a stream older, and damages the CRC of a chosen overhead (or of the frame where it switches). It can also answer every request it sees with a false acknowledge, naming the previous switch number or the other calendar.

Two rules place damaged overheads around a relock:

- ``dut spoil_markers N`` clears the markers of its next N overheads, so the lane finds none of them. With ``switch`` the model comes back on its other calendar from the frame of the last one, as a far end does after a restart of its own.
- ``dut relock_crc N`` sends every overhead with a bad CRC until N overheads have reached the lane where it can find them. Such an overhead has both markers and is sent in data mode from word 40 of the data run on (counted from 0), the word after the second link sync pattern, from which the lane's receive link passes blocks on. With ``training`` the count starts at the line device's next return to data mode.

The lane gains the lock on the second overhead it finds, so N = 6 leaves the overhead that gains it and the four after it with a bad CRC, and ``OH_CRC_ERRORS`` must count exactly five.

By default a packet with a damaged block is dropped on input, as a store-and-forward device would. With ``dut pass_errors`` the model passes damaged blocks on in their place instead, the way a mux that forwards 66b blocks does. A packet keeps a block with a bad header, a packet broken by an idle or start block is sent as far as it came, and blocks outside packets (an unknown control block, for example) are sent together before the client's next idle or start block. The injector cases use this, so every injected error reaches the receive side.

Host
----

The host model samples the lane's strobes on each rising edge of ``usb_clk`` and changes ``usb_rxf_n``, ``usb_txe_n`` and its data 5 ns later. It holds ``usb_rxf_n`` and ``usb_txe_n`` high on a random 10% of cycles to stall the lane. It flags a read strobe without output enable, a write strobe while the host drives the bus and a low ``usb_siwu_n``. Commands are built as :doc:`interface` section "Host protocol" gives them, and every response is checked for its CRC-8, its tag and its order. Long runs of writes are pipelined eight deep.

Reference model and checks
--------------------------

For each packet on the transmit pins the checker reads stream, sequence number and timestamp from the signature and builds the expected frame from the stream's settings. It then compares every byte. It also checks:

- every block outside a frame is idle until the first overhead, and a missing overhead is an error outside an expected lane reset;
- the frame index, reserved bits, CRC and calendar entries of every overhead;
- a calendar change only at frame index 0, after a whole multiframe of SP with SR set, and SR and SP clear in the first new frame;
- empty slots carry idle blocks, packets follow the block order of :doc:`specification` section "Packet format" with an idle block between them;
- the sequence number of each stream goes up by one from its ``SEQ``;
- the timestamp minus the word count at the start block is the same for every packet.

Injections of ``INJECT`` kinds 1 to 6 are allowed per client, as often as the case armed them, and only in the form :doc:`interface` section "Error injectors" gives. Anything else is still an error.

.. list-table::
   :header-rows: 1

   * - Kind
     - Allowed on the pins
     - Receive side, with ``dut pass_errors``
   * - 1 FCS error
     - a packet equal to its expected frame but for FCS bit 0 (bit 0 of frame byte L - 4)
     - one FCS error of the client and of the stream, and its number lost
   * - 2 sync header error
     - header 00 on a client block, put back as control outside a packet, and inside one as data unless the block reads as a terminate that ends the frame with a valid signature
     - one header error, and the order errors of the rules in :doc:`receive` for a packet cut at that block, which is lost
   * - 3 control code error
     - a control block with payload 0 where the client has an idle block
     - one order error
   * - 4 bit errors
     - ``INJECT_MASK`` XORed into bytes 0 to 3 of a run of consecutive data blocks, the shortest run whose repair gives the expected frame exactly, FCS included
     - one FCS error of the client, of the stream too while the damaged signature is still valid and a foreign frame otherwise, and its number lost
   * - 5 sequence skip
     - a packet numbered SEQ + 1, the stream going on from SEQ + 2
     - one number lost
   * - 6 sequence repeat
     - a packet numbered SEQ - 1, the stream going on from SEQ
     - one duplicate

The count + 1 injections of one arm must land on consecutive packets, idle blocks, data blocks or blocks of the client. Once the first has been seen, a packet or block of that kind without the injection is an error. ``check_injected`` then requires every client and kind to have been seen exactly as often as it was armed, the overhead CRC errors to equal the kind 7 injections, and INJECTED to have gone up by their sum. From the injections seen it predicts each stream's lost, late, duplicate and FCS counts and each client's foreign, header, order and FCS counts, and compares them with the receive model and, separately, with the lane's counters. ``check_stats`` compares every counter with the receive model as before.

On receive the model runs the checks of section "Receive checks" on exactly the blocks the line device put on the pins, so the expected counters follow from what the device-under-test model did. Latency is taken modulo 2^48, as the time count wraps, so a timestamp made older than the count itself still gives the lane's value. Statistics are read back with burst reads of whole rows and compared counter by counter. Latency cannot be predicted to the cycle, because the time count reaches ``clk_rx`` two to four cycles late. The bench therefore calibrates the time count against the transmit timestamps and requires the lane's minimum, maximum and mean latency of every stream to exceed the model's pin-to-pin latency by one constant between 0 and 64 cycles, within 4 cycles.

The rate checks use ``RUN_START`` and ``RUN_STOP``. The stop ends credit issue and the held credits drain afterwards (:doc:`pacing`, "Run control and commits"), so every packet started from ``RUN_START`` on is counted, including those after ``RUN_STOP``. Each stream's count must differ from N/D x run cycles by at most one, and a stream whose rate held for the whole run must have started exactly the 1 + floor((T - 1) N / D) credits it was issued. The instantaneous check requires the *k*-th packet to start no earlier than cycle (k - 1) D/N and before cycle k D/N, counted from ``RUN_START``, which is -1 < n(t) - rate x t <= 1.

A commit in mid-run takes effect in some cycle *c* between the command leaving the host and its answer arriving, widened by 16 cycles either side. The stream must then have started between the least and the most packets that any *c* of that window gives with the old rate's credits in cycles 0 to *c* - 1 and the new rate's from *c* on.

Cases
-----

A case is a text file of steps. Every case ends with the transmit checker, the FIFO handshake, the host responses and our link CRC clean. All use frames of 200 data cycles and run in both variants unless the table says otherwise. CI runs the seven cases marked CI, and ``make -C tests/top all`` runs every case. Every case runs with the full build's dwell of 32 words per sweep position (``LINK_DWELL_WORDS``), which costs the retrain cases 4 to 5% of their wall time against 8 words and the others nothing that can be measured. A second pair of models at 8 words would cost more to build than that.

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
   * - ``smoke`` (CI)
     - bring-up with no host action, ID, BUILD and SHELL_REVISION, LINK_RUN_MIN and every pair's delay against the receive eye, a switch onto calendar B, every slot filled at 90% load, statistics, rate and latency
   * - ``full_load`` (CI)
     - every stream (176 in A, 160 in B) at 99% of every slot, lengths up to 600 bytes, headers up to ``TEMPLATE_BYTES``, sequence numbers wrapping, receive clock swinging between -190 and +190 ppm every 200 us, pair skew of 1.1 to 4.9 UI, the rate checks
   * - ``imix`` (A)
     - 64, 594 and 1518 bytes at 7:4:1 in one client at 95% of its slot, the rate over the run, the bound in clients that cannot block, peak credits
   * - ``rate_commit``
     - a rate commit in mid-run against both rates, the first credit at the start through the bound, refused commits
   * - ``counter_carry``
     - LATENCY_SUM passes 2^32 between a latch and the read of its high word, and across the carry later
   * - ``foreign``
     - ARP-like and LLDP-like frames in idle gaps count as foreign and change no stream result
   * - ``pps_fast``, ``pps_slow``
     - PPS edges with the lane clock at +100 and -100 ppm, PPS_TIME three cycles after each edge in the lane's own count, latency unaffected
   * - ``resets`` (CI)
     - reads refused through the power-up lane reset and the first one after it served, receive and host resets alone in mid-traffic, losses of the outage counted
   * - ``lane_reset`` (CI)
     - a lane reset alone in mid-traffic, transmit back to idle and the role started again, and accesses swept one USB cycle apart after lane and receive resets
   * - ``registers``
     - read back, refused writes and error answers in every register window (SHELL_REVISION reads 2 and refuses a write, a RESET_CONTROL read and a LINK_RUN_MIN write answer a unit error), LINK_RUN_MIN against the receive eye, a misaligned address, an empty window, a bad command CRC and an unknown opcode, and a burst of 256 builder template words answered within 100 us (``time_burst``, which prints the time from the first command byte to the last response byte)
   * - ``retrain_traffic`` (CI)
     - in one run of traffic, four bad sync patterns, eight link frames with a bad CRC, a stopped forwarded clock and a clock stop too short for the clock monitor that drops only receive PLL lock. Each retrains receive with no host action, counts one in LINK_RETRAINS and its own bit in LINK_CAUSE (exactly eight CRC errors for the CRC run), and ends with LINK_RUN_MIN and every pair's delay as the receive eye gives them. The packets of the outages are counted lost.
   * - ``retrain_sweep`` (CI)
     - the same disturbances, and a slipped pair, each in the middle of the sweep (receive state 2 read just before) of a training started by four bad sync patterns in mid-traffic. A stopped clock and a lost PLL lock start the training again. Damaged sync patterns hold receive in state 4 after the training and cost no training, because link frames are judged only in data mode. Damaged CRCs make a CRC run once data returns, which trains again. The slipped pair costs no training. Receive reaches data with no host action each time, LINK_RETRAINS and LINK_CAUSE count exactly that, and the packets of the outages are counted lost.
   * - ``bad_headers``
     - bursts of bad sync headers inside packets and between them, LINK_RETRAINS unchanged
   * - ``clock_loss``
     - the receive clock stops, receive realigns with no host action, transmit keeps running, losses are counted
   * - ``odd_offset``
     - first overhead block at position 1, frame lock in phase 1, correct demapping
   * - ``dut_faults`` (CI)
     - drops, a repeat, a swap and a damaged FCS give exactly the lost, duplicate, late and FCS counts, the swap one late packet and no loss and the repeat one duplicate
   * - ``link_errors``
     - one flipped bit is one link CRC error and its damage is predicted, a slipped pair retrains receive with cause CRC run
   * - ``injectors``
     - every injector kind 1 to 7 at half load, each arm for 1 to 3 injections, seen on the pins as often as armed, counted by INJECTED and predicted on receive
   * - ``injectors_full``
     - every kind 1 to 7 twice with different counts (1 to 6 injections) during the load of ``full_load`` (every slot filled at 99%, 64-byte and long packets, sequence numbers wrapping, receive clock swinging), on the pins, in INJECTED and in every receive counter
   * - ``switch``
     - a switch with acknowledge, stale acknowledges with the previous switch number and with the other calendar that must not be taken, back-to-back switches with acknowledge off and on, one bad overhead CRC in the far end's switch frame that costs exactly one ``OH_CRC_ERRORS``
   * - ``relock_calendar``
     - receive calendar A identity and B reversed, the far end on B, and every overhead it sends with a bad CRC from before the gain of the lock until four frames after it: after a receive reset, after a lane reset, and after three overheads without markers that lose the lock while the far end comes back on calendar A. Each time exactly five ``OH_CRC_ERRORS``, the lock read in RX_STATUS while the overheads are still bad, the calendar in use named by the first good overhead, every client row 0 and every stream consistent
   * - ``nine_streams``
     - under a rotated calendar, the ninth stream of a client on that client's slots, streams 159, 160, 165 and 175 each with one loss, late, duplicate or FCS error in its own row, the client's errors in the client's row, frames naming stream 176 (and 160 and 175 in B) and 256 counted as foreign
   * - ``nine_rate``
     - client 0 at exactly its slot (nine 64-byte streams in A, two in B) with the bound and a peak of one credit on streams 0 and 160, a commit in mid-run that takes client 3 and its ninth stream from half its slot to all of it, exact credits in the other clients
   * - ``nine_switch`` (A)
     - a calendar switch with acknowledge to a reversed calendar and then a lane reset while all 176 streams run at 95%, statistics and rates after each
   * - ``full/rate`` (outside CI)
     - frames of 10,240 data cycles, two million cycles with every stream (176 in A, 160 in B) at 99% of every slot, lengths of 64 to 1,518 bytes, receive clock at +100 ppm swinging by 100 ppm, both rate checks, the bound in streams 0 to 7
   * - ``full/limit_a`` (A, outside CI)
     - frames of 10,240 data cycles, two million cycles, clients 0 and 1 with nine streams each at exactly their slot, with 64-byte and 9,216-byte packets, client 2 at exactly its slot with both lengths, the other clients at 99%, a commit halfway that takes clients 14, 15, 18 and 19 from half their slot to all of it, receive clock at -100 ppm swinging by 100 ppm, both rate checks, the commit check, the bound in clients 0 and 1 and a peak of one credit on streams 0, 8, 160 and 161
   * - ``full/limit_b`` (B, outside CI)
     - frames of 10,240 data cycles, two million cycles, the clients of streams 0 to 23 at exactly their slot with 64-byte, 9,216-byte and mixed packets, the other clients at 99% with lengths of 64 to 9,216 bytes, a commit halfway that takes streams 144 to 159 from half their slot to all of it, receive clock at -100 ppm swinging by 100 ppm, both rate checks, the commit check, the bound and a peak of one credit in the clients of one length
   * - ``full/imix`` (A, outside CI)
     - frames of 10,240 data cycles, two million cycles, the IMIX of :doc:`pacing` at the full slot of client 0 (its streams 3 to 7 off), the other clients at 99%, receive clock swinging by 200 ppm, both rate checks, the bound in two clients of one length, peak credits

After an outage (clock loss, training, slip, receive reset) the bench cannot know which blocks the lane saw before it locked again. There it checks, per stream, that received plus lost equals sent after the flush, that nothing is late, repeated or damaged, and that the losses are at least those of the blocks that never reached the pins. A slipped pair is different, because the lane takes damaged words until eight bad link CRCs in a row retrain it. After a slip, packets with a bad FCS and foreign frames are therefore allowed, as long as every FCS error is also counted lost.

A relock under damaged overheads is checked more closely. ``wait_frame_lock damaged`` reads RX_STATUS back to back, about one read per microsecond, once the far end counts overheads for ``dut relock_crc``. It needs a read without the lock and then one with it, answered before the far end has sent its last overhead with a bad CRC. ``check_outage clean`` also requires every client row to read 0 and every stream that sent to have received packets. A lane reset clears the statistics during the outage, and the sequence check tracks a stream only from the first packet received after a clear, so the packets lost before it are never counted. With ``cleared`` a stream therefore needs only received + lost <= sent, and the losses are not compared with the model.

A lane reset from ``RESET_CONTROL`` lasts 16 cycles, and the bridge takes one command at a time, so the command after the reset write reaches the bus only after the reset has ended (none of 32 probes met it). The first access after the end of a lane reset is therefore checked at power-up, where reads sent back to back from the transmit PLL lock must all be refused with status 3 until the first one passes to the bus, which must be served with the role's reset values. The unit testbenches check an access in the first cycle after each reset of their own units.

Running
-------

.. list-table::
   :header-rows: 1

   * - Command
     - Runs
   * - ``make -C tests/top``
     - the CI cases in both variants, six at a time, ending with "N passed, N failed"
   * - ``make -C tests/top all``
     - every case in both variants
   * - ``make -C tests/top selftest``
     - the models' own tests, including the line device back to back, the host against a byte-level responder, the checker on damaged input, and each injector kind 1 to 6 of the reference transmitter through the checker, the device under test and the receive model, which must fail with the allowance off, with one injection fewer than armed, with a wrong mask, with FCS bit 24 flipped instead of bit 0 and with header 11 instead of 00
   * - ``make -C tests/top relock-old``
     - outside CI: ``relock_calendar`` on models built with ``rtl/role/rx_calendar.sv`` as it stood at ``OLD`` (3bed753, release 3.1, by default), passing only if the case fails in every variant, and printing the checks that failed
   * - ``make -C tests/top smoke``
     - the smoke case alone
   * - ``make -C tests/top plant-take``
     - outside CI: the smoke case on models that force one client's offer onto an index with no stream (client 16 index 8 in A, client 79 index 2 in B, changed with ``PLANT_TAKE_A`` and ``PLANT_TAKE_B``), passing only if the builders' offer check stops the case in every variant
   * - ``make -C tests/top DWELL_WORDS=8 BUILD=...``
     - the CI cases on models whose sweep dwells 8 words per position, built in a folder of their own
   * - ``make -C tests/unit/clocking``
     - the receive PLL reset of ``lane_clocking`` as built (Icarus), at the fastest (32.79 MHz), nominal and slowest (11.45 MHz) sequencer clocks of :doc:`clocks`, after power-up and after a restart. Each restart must last ``PLL_RESET_CYCLES`` + 1 cycles, and at the fastest clock every reset at least 1 ms. A second build with the 32,768 cycles of release 2.0 must fail.
   * - ``make -C tests/top netlist``
     - the smoke case on the stitched netlist of the top-level synthesis stages (shell, role, stitch) with frames of 200 data cycles, built in ``build/tb/synth``, with the ECP5 cell models read from ``yosys-config --datdir``
   * - ``tests/cases/opt_clean_threads/repeat.sh [RUNS]``
     - outside CI: ``opt_clean`` on twelve small memories with the thread pool forced on, RUNS times (100 by default), failing unless every run keeps every memory and ends normally. It fails with yosys 0.69 and more than one thread (``YOSYS_MAX_THREADS``, 4 by default).
   * - ``make -C tests/top xcheck``
     - the four-state Icarus run of both variants on the RTL as yosys elaborates it, which waits for the lane reset to be released (read from the reset net, as no pin shows it) and fails on any unknown or floating control output in the 20 us after it
   * - ``make -C tests/top coverage``
     - every case with ``--coverage-line`` and a per-file summary of RTL line coverage against the 90% goal. Constant functions that run only at elaboration (the CRC matrices) are left out of the figure and listed, and the figure with them is printed too.
   * - ``make -C tests/top full``
     - the cases in ``tests/cases/full/`` with frames of 10,240 data cycles, six at a time and up to two hours each, ending with each run's worst rate deviation, cycles and wall time. ``make full-rate`` at the top runs the same, and ``make release`` runs it beside the place and route.

A single case runs as ``build/tb/A/Vtb_top tests/cases/smoke.case``, and ``--trace FILE --trace-from US`` writes a VCD from a chosen time when the model is built with ``--trace``.

Assumptions
-----------

Where the specification leaves a count open, the reference model makes one choice and the check depends on it:

- every block of the packet format's illegal sequences is one order error, so a bad header inside a packet gives one order error for ending the packet and one for each of its later data and terminate blocks;
- a start block inside a packet is one order error and begins a new packet;
- RX_PACKETS counts every stream packet with a good FCS, including late and repeated ones.

For the error injectors, where :doc:`interface` section "Error injectors" leaves the detail open, the bench assumes:

- the count + 1 injections of one arm go to consecutive packets or blocks of the client, as "the client's next" packet or block read once per injection;
- a sequence skip gives the packet itself SEQ + 1 and the stream goes on from SEQ + 2, and a repeat gives it SEQ - 1 and the stream goes on from SEQ;
- bit errors are made after the FCS is computed, so the FCS is that of the undamaged frame, and the mask bit *i* flips payload bit *i*;
- a control code error replaces the whole idle block by a control block of type 0x00, with bytes 1 to 7 left at 0x00 as they were;
- a sync header error lands on whichever block of the client comes next, idle, start, data or terminate;
- an injected packet with a bad FCS, or cut by a header error, is lost to the sequence check, because its number never arrives, and a skipped number is lost the same way once the window passes it or the host flushes.

Status
------

Release 3.2
~~~~~~~~~~~

Release 3.2 is commit 29e58bc. ``make release`` ran from a clean clone of it with an empty build folder in one run, CI included, and every step passed (``runs/release-3.2.md``). The relock case and the unit test of the change were merged afterwards and ran on the same RTL (``runs/relock_calendar.md``).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - CI (``.ci/run`` on a fresh clone inside ``make release``), 29e58bc
     - 680 of 680 in 18 min 38 s under a load of up to 28 on 15 cores
   * - every case in both variants, RTL (``make -C tests/top all``), 29e58bc
     - 46 of 46 passed, 3,925 s
   * - every case in both variants, RTL, 4211495 (the bench and cases of HEAD)
     - 48 of 48 passed, with ``relock_calendar``, 2,575 s at four at a time
   * - line coverage of the RTL, 29e58bc
     - 98.0% (3,420 of 3,491 lines), 94.8% with the elaboration-time functions, 3,376 s
   * - full-length cases (``make -C tests/top full``), 29e58bc
     - 5 of 5 passed, 2,946 s, worst deviations as in release 3.0
   * - ``netlist`` (smoke case on the stitched netlists), 29e58bc
     - 2 of 2, worst deviation 0.975 (A) and 0.976 (B), 4,413 s
   * - ``xcheck``, 29e58bc
     - 3 of 3 in each variant, 507 s
   * - ``relock_calendar`` on release 3.1's ``rx_calendar.sv`` (``make relock-old``, top level and unit bench)
     - fails in both variants at both levels, as it must

Release 3.1
~~~~~~~~~~~

Release 3.1 is commit 3bed753. ``make release`` ran from a clean clone of it with an empty build folder in one run of 103 minutes, CI included, and every step passed (``runs/release-3.1.md``).

.. list-table::
   :header-rows: 1

   * - Run at 3bed753
     - Result
   * - CI (``.ci/run`` on a fresh clone inside ``make release``)
     - 680 of 680 in 14 min 20 s, with the reset bench of the receive calendar registers (49 reset runs in ``unit-rx``) and the reset-domain rule (``resets``)
   * - every case in both variants, RTL (``make -C tests/top all``)
     - 46 of 46 passed, 3,091 s, the builders' input check active in each
   * - line coverage of the RTL
     - 98.0% (3,420 of 3,491 lines), 94.8% with the elaboration-time functions, 2,709 s
   * - full-length cases (``make -C tests/top full``)
     - 5 of 5 passed, 2,087 s, worst deviations as in release 3.0
   * - ``netlist`` (smoke case on the stitched netlists)
     - 2 of 2, worst deviation 0.975 (A) and 0.976 (B), 3,460 s
   * - ``xcheck``
     - 3 of 3 in each variant, 388 s

Release 3.0
~~~~~~~~~~~

Release 3.0 is commit e85fb04, on shell revision 2. ``make release`` ran from a clean clone of it with an empty build folder, and ``.ci/run`` from another clean clone beside it (``runs/release-3.0.md``, ``runs/ci.md``). The machine's disk filled during the release run. The full-length cases and the protocol models had completed by then, and the steps below marked "rerun" were run again in the same clone, with the commands of ``scripts/release_runs.sh``, once space was freed. In the failed first pass the last four cases to start (``smoke`` and ``switch`` in both variants) stopped with ``No space left on device``, which is no result of the design.

.. list-table::
   :header-rows: 1

   * - Run at e85fb04
     - Result
   * - ``selftest`` (CI step)
     - 193 passed, 0 failed in the clean-clone CI run, 119 s
   * - CI set, ``make test``
     - top-A and top-B 7 of 7 each, 839 s and 803 s, in a CI run of 621 of 621 in 14 min 11 s
   * - every case in both variants, RTL (``make -C tests/top all JOBS=4``), rerun
     - 46 of 46 passed (24 cases, ``imix`` and ``nine_switch`` in A only), 1,819 s
   * - line coverage of the RTL, rerun
     - 97.9% (3,389 of 3,460 lines) with the constant functions left out that run only at elaboration, 94.8% with them, 2,011 s
   * - full-length cases (``make -C tests/top full``)
     - 5 of 5 passed, 2,494 s. Worst deviation in packets: ``rate`` A 0.999 (176 streams) and B 0.998 (160), ``limit_a`` 0.994 (142 streams), ``limit_b`` 0.997 (144), ``imix`` A 0.999 (170). Each ran 2,000,217 to 2,006,471 cycles between ``RUN_START`` and ``RUN_STOP`` in 2,241 to 2,332 s.
   * - ``netlist`` (smoke case on the stitched netlists), rerun
     - not run in the release run. The netlist model of variant B did not build, because its objects had been written while the disk was full. It passed 2 of 2 afterwards in a clean clone of e85fb04 (``runs/release-3.0.md``).
   * - ``xcheck``, rerun
     - 3 of 3 in each variant (``6 passed, 0 failed``), 317 s

Shell revision 2
~~~~~~~~~~~~~~~~

The bench for shell revision 2 ran on the RTL of main at b4dd1d8, on a machine shared with other runs (load average 5 to 22 on 15 cores), so the wall times are rough.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``selftest``
     - 193 passed, 0 failed
   * - CI set, ``make top`` per variant, both side by side, models built from scratch
     - top-A and top-B 7 of 7 each, 8 min 8 s and 7 min 45 s. The five cases before them took 5 min 1 s and 4 min 37 s the same way. The two retrain cases take 5 to 6 min each, most of it in the two full PLL resets of 1.7 ms that a stopped clock and a lost lock cost.
   * - ``make test`` from an export of the branch without its git history
     - 10 min 56 s. top-A 7 of 7 in 656 s and top-B 7 of 7 in 616 s (632 and 616 s in the clean-clone CI of release 2.0), unit-clocking 6 of 6 in 38 s. The planted faults did not run, because their script lists the files through git, and unit-link failed to build its bench, which still connects ``delay_direction``.
   * - ``registers``, ``smoke``, ``retrain_traffic``, ``retrain_sweep``, both variants
     - 8 of 8. LINK_RUN_MIN read run 27 or 28 on pair 5 after every training, as the eye gives.
   * - every other case, both variants
     - 29 of 30 on the first run. ``nine_switch`` A failed with "switch number jumped" in the transmit checker, which kept the switch number of the last frame before a lane reset that restarted the frames inside a frame. With the checker fixed it passes (1,635 checks).
   * - ``retrain_traffic``, ``retrain_sweep``, ``smoke`` in A with an 8-word dwell
     - 3 of 3, 313, 312 and 169 s against 326, 328 and 167 s at 32 words
   * - ``make -C tests/unit/clocking``
     - 6 passed, 0 failed. The reset lasts 1.0003 ms after a restart at 32.79 MHz, 1.6930 ms at 19.375 MHz and 2.8647 ms at 11.45 MHz, and 0.1 us longer after power-up.

Each check added here was seen to fail once: LINK_RUN_MIN, SHELL_REVISION and the RESET_CONTROL read on the RTL of shell revision 1; the chosen delays with the eye model before it produced random samples (runs of 65), with the chosen delay rounded up in a copy of the RTL (7 pairs differ) and with a line device turning round after 1,200 words instead of 256 (1 pair differs); the eye check with the bench looking for another instance name (0 of 19 samplers took their eye); the state-2 check with the release 2.0 training, which had finished by mid-sweep; the mid-sweep command without a training to wait for; the turnaround, the link-frame damage and the sweep outcomes in the selftest on a turnaround of 300 words, endless sync damage, one CRC damage short and a run start that never counts by chance; and the clocking bench with 32,768 cycles.

Release 2.0
~~~~~~~~~~~

Release 2.0 is commit 0b56efd. ``make release`` ran every run below from a clean clone of it with an empty build folder, beside the eight place-and-route runs of the same target (``runs/release-2.0.md``).

.. list-table::
   :header-rows: 1

   * - Run at 0b56efd
     - Result
   * - ``selftest`` (CI step)
     - 187 passed, 0 failed in the clean-clone CI run
   * - CI set, ``make test``
     - top-A and top-B 5 of 5 each, 632 s and 616 s
   * - every case in both variants, RTL (``make -C tests/top all``)
     - 42 of 42 passed (22 cases, ``imix`` and ``nine_switch`` in A only), 32,784 checks, 3,057 s at three at a time; slowest ``nine_switch`` A
   * - every case in both variants, coverage models
     - 42 of 42 passed, 1,955 s at three at a time
   * - line coverage of the RTL, 42 runs
     - 97.6% (3,294 of 3,374 lines) with the constant functions left out that run only at elaboration, 94.5% with them. Lowest files ``rx_link_frame.sv`` 87.7% and ``clocking.sv`` 88.4%.
   * - full-length cases (``make -C tests/top full``)
     - 5 of 5 passed, 2,338 s at five at a time. Worst deviation in packets: ``rate`` A 0.998 (176 streams) and B 0.999 (160), ``limit_a`` 0.994 (142 streams, the other 34 checked by ``check_commit``), ``limit_b`` 0.997 (144), ``imix`` A 0.998 (170). Each ran 2,000,206 to 2,006,479 cycles between ``RUN_START`` and ``RUN_STOP`` in 1,981 to 2,124 s.
   * - ``netlist`` (smoke case on the stitched netlists)
     - variant A 689 checks, 0 failed. Variant B 827 checks, 0 failed. 4,202 s for the step with synthesis.
   * - ``xcheck``
     - 3 of 3 in each variant (``6 passed, 0 failed``), 529 s with its builds

Release 1.0
~~~~~~~~~~~

Release 1.0 is commit 3b1422b. ``make release`` ran every run below from a clean clone of it with an empty build folder, beside the eight place-and-route runs of the same target, at a load average of 10 to 34 on 15 cores (``runs/release-1.0.md``).

.. list-table::
   :header-rows: 1

   * - Run at 3b1422b
     - Result
   * - ``selftest`` (a CI step since 3b1422b)
     - 174 passed, 0 failed in the clean-clone CI run
   * - CI set, ``make test``
     - top-A and top-B 5 of 5 each, 736 s and 752 s
   * - every case in both variants, RTL (``make -C tests/top all``)
     - 37 of 37 passed (19 cases, ``imix`` in A only), 27,288 checks, 2,716 s at three at a time; slowest ``injectors_full`` A, 829 s
   * - every case in both variants, coverage models
     - 37 of 37 passed, 2,170 s at three at a time
   * - line coverage of the RTL, 37 runs
     - 97.7% (3,289 of 3,366 lines) with the constant functions left out that run only at elaboration, 94.5% with them. Lowest files ``rx_link_frame.sv`` 87.7% and ``clocking.sv`` 88.4%.
   * - full-length cases (``make -C tests/top full``)
     - 5 of 5 passed, 2,407 s at five at a time. Worst deviation in packets: ``rate`` A 0.996 and B 0.999 (160 streams), ``limit`` A 0.998 and B 0.997 (144 streams, the other 16 checked by ``check_commit``), ``imix`` A 0.998 (155 streams). Each ran 2,000,206 to 2,003,199 cycles between ``RUN_START`` and ``RUN_STOP`` in 2,205 to 2,301 s. Peak credits 1 at exactly the slot and 2 for the IMIX 64-byte stream.
   * - ``netlist`` (smoke case on the stitched netlists)
     - variant A 641 checks, 0 failed, 1,337 s. Variant B 827 checks, 0 failed, 1,545 s. 4,769 s for the step with synthesis.
   * - ``xcheck``
     - failed to build in both variants: Icarus met a second ``DP16KD`` module, the black box of yosys's cell models beside ``sim/ecp5/DP16KD.sv``. The rule had not been run since that model was added. f31615f gives Icarus the cell models without the black box, and the run then passes 3 of 3 in each variant, on RTL identical to 3b1422b (only the rule in ``tests/top/Makefile`` differs).

Earlier runs
------------

The runs below were made on the RTL of commit dc008a7 with the bench of that commit and the two before it, on a machine shared with other builds (load average 18 to 55 on 15 cores), so every wall time is long by an unknown factor. The builder timing changes merged afterwards were run through the CI set and the register case only, on commit aba1363.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``selftest``
     - 121 passed, 0 failed
   * - every case in both variants, RTL
     - 30 of 31 passed on the first full run, before ``registers`` was added and ``lane_reset`` split from ``resets``. ``resets`` A failed because the bench took its break count after the reset write was answered, and the frames had already broken. The count is now taken first, and the case passed on its rerun.
   * - every case in both variants, coverage models
     - 31 of 31 passed, then ``registers`` passed in both variants (33 runs, 6,094 s of wall time for the first 31 at three at a time)
   * - line coverage of the RTL, 33 runs
     - 96.7% (2,558 of 2,646 lines) with 101 lines of 14 constant functions left out, which run only at elaboration (CRC matrices). With them counted it is 93.1%. Before the register case it was 94.6% and 91.1%.
   * - ``xcheck``
     - 3 passed, 0 failed in each variant. A copy of the elaborated RTL of variant A with the reset of the PPS lamp's counter removed fails with ``status_led[3]`` unknown.
   * - CI set, ``make -C tests/top``, dc008a7
     - 10 passed, 0 failed in 7 min 22 s, with the models already built and four runs at a time while two cores built the netlist model. The ten runs took 1,532 s between them and the longest 188 s (``full_load`` B).
   * - CI set, ``make -C tests/top``, aba1363
     - 10 passed, 0 failed in 14 min 17 s on six cores, of which about 9 min built the two models side by side and about 5 min ran the cases (longest ``lane_reset`` B, 180 s). That is above the aim of 10 min, and the build is the larger part.
   * - ``registers``, aba1363
     - 180 checks passed in each variant
   * - ``netlist``, both variants, before the block RAM model
     - failed in both, alike. The PLLs locked, receive trained and aligned, and every host command was answered in order with status 0 and good CRCs, but every read returned 0, so the case stopped at its first calendar switch. The cause was the DP16KD cell: yosys's ECP5 cell library declares it as a black box only, so in the netlist model every block RAM output read 0, in the host bridge's response path and in the builders' settings among others. (A netlist from one flat ``synth_ecp5`` run passed the register case, which pointed at the split flow, but that run was built after the model below existed.)
   * - ``netlist``, both variants, with ``sim/ecp5/DP16KD.sv``
     - passes in both. Variant A: 641 checks and 0 failures in 1,210 s, on a netlist synthesized from the RTL of 5793eff. Variant B: 830 checks and 0 failures in 1,342 s, on a netlist synthesized from the RTL of b610dfb, which registers the role's outputs in the shell. Both ran the smoke case of a6f3968. After the timing work, variant A passes again on a netlist synthesized from the RTL of 839afaa (641 checks, 0 failures, 1,380 s of wall time beside other runs), with the smoke case as of that commit, and variant B passes on a netlist synthesized at 51c40f5 with the small-reset step of the role synthesis (827 checks, 0 failures, 1,386 s beside place-and-route runs). Variant A failed on its netlist at c5c6c7e (see the next row). The block RAM model is checked against RTL by ``tests/unit/bram`` (36-bit and 9-bit shapes, Icarus and Verilator, three planted model faults caught). The netlist models are compiled without optimization, because gcc spent over an hour per file on them at -O2.
   * - ``netlist``, variant A, c5c6c7e, synthesized on yosys's thread pool
     - failed: 641 checks, 2 failed, 1,205 s. Every statistics counter of the 160 streams read 0 (320 counters differ from the model) and the latency check was 99 to 391 cycles off, while the RTL of the same commit passed. The netlist has no statistics store. In the first pass of the role synthesis, one ``opt_clean`` call removed 317 cells where a run of the same commands on the same RTL removed 264, and ``opt_mem`` then removed all 615 bits of ``statistics.store.rows`` as never written. A one-pass synthesis of the same RTL lost the receive calendar's two memories instead (160 RX_PACKETS counters read 0), and a two-pass one with no flop marked lost none and passed (641 checks, 1,312 s). Repeated runs of the first pass on the RTL of 9d8b6c4 gave 7 identical logs in 9, one run that lost 10 checker banks and one crash in ``opt_clean``, and 6 identical logs in 6 on one thread (``runs/netlist_threads.md``).
   * - ``netlist``, yosys on one thread, 2930f28 (RTL of 9d8b6c4)
     - variant A passes: 641 checks, 0 failures, 1,298 s. Variant B passes: 827 checks, 0 failures, 1,718 s. The shell and role synthesis now export ``YOSYS_MAX_THREADS=1`` and stop when ``flow/memory_check.sh`` finds a memory removed as never written. The check fails on the logs of both failing netlists of c5c6c7e and passes on the passing one.
   * - ``tests/cases/opt_clean_threads/repeat.sh``, 17d3ae4
     - with four threads 67 of 100 runs clean, 9 lost a memory and 24 crashed or hung. With one thread 200 of 200 clean.
   * - full-length cases, RTL of 0b16999
     - ``full/rate`` and ``full/limit`` in both variants and ``full/imix`` in A passed, five runs side by side, twice. Each ran 2,000,206 to 2,003,199 cycles between ``RUN_START`` and ``RUN_STOP`` in 1,771 to 1,921 s of wall time in the first round and 1,981 to 2,101 s in the second (``make full-rate``), which gave the same counts. The worst deviation of any stream from N/D x run cycles was 0.996 to 0.999 packets. Every stream started exactly the credits it was issued, the peaks of the clients at exactly their slot were 1, and the IMIX 64-byte stream's peak was 2. A copy of ``full/limit`` with those clients at 101% of the slot failed the bound and passed the run rule, which the drain satisfies. Details in ``runs/full_rate.md``.
   * - ``make lint`` after the report change
     - clean in both variants
   * - receive unit tests after the report change
     - 28 passed, 0 failed (variant A at 200 and B at 3,200 data cycles). Variant B at 200 data cycles passes all 14 tests when the unit bench drains for 19 frames instead of 3, and fails 4 with its own drain, which ends before every client has reported.
   * - receive calendar registers under resets, ``tests/unit/rx/tb_rx_resets.sv``, 4dfce9b
     - 49 passed in ``make unit-rx`` (seven reset cases at 0, +-200 ppm and +-1% in variant A and at 0 and -1% in B, each swept in 100 ps steps over eight lane cycles), and 686 more runs of variant A over 14 seeds passed. The same bench fails all 35 on the register window of e85fb04 (``make -C tests/unit/rx reset-old``) and catches 6 of 6 planted faults (``reset-plant``). Details in ``runs/calendar_resets.md``.

Each check added here was seen to fail once on a wrong expectation: the rate and exact-credit checks and the commit check after the bench's rate was changed behind the run, ``expect_stream`` with a late count of 1 on a stream with none, ``hold_switch`` with a valid acknowledge, the power-up probe outside the reset, and the model's latency wrap without the wrap.

Not run or not checked:

- The full-length cases on the synthesized netlist, the bound in clients of mixed lengths (which cannot hold, see :doc:`pacing`) and streams 3 to 7 of the IMIX client in ``full/imix``, which stay off because the three IMIX streams fill its slot. ``full/rate``, ``full/limit_a``, ``full/limit_b`` and ``full/imix`` themselves passed (see Status).
- The smoke case on the synthesized netlists of release 3.0, whose netlist model did not build after the disk filled (see Status).
- An access in the first cycle after a lane reset from ``RESET_CONTROL``. The bridge cannot place one there (see above), so the top-level bench checks the end of the power-up lane reset instead and leaves the cycle-exact case to the unit testbenches. The same holds for the end of a receive reset, whose registers are on the lane clock.
