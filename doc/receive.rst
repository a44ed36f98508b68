Receive role
============

The receive role takes the two blocks a cycle that the shell delivers on ``clk_rx``, finds the frame, demaps each block to its client with the receive calendar in use, rebuilds each client's packets and sends one event per packet, and one per client and frame with its error counts, towards the statistics on ``clk_lane``. It is made of four units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ``rx_calendar``
     - rx
     - frame search and lock, overhead CRC, calendar in use, demapping
   * - ``rx_calendar_regs``
     - lane, rx
     - register window, the two receive calendars, receive status and counts
   * - ``rx_checkers``
     - rx
     - two ``rx_checker`` instances, one per position, sharing the per-client state
   * - ``rx_event_merge``
     - rx
     - packet and client events of both checkers into one stream

Frame search and lock
---------------------

The receiver treats the blocks as one stream and looks for OH0 followed by OH1 at both block phases every cycle. Each block is marked as OH0 or OH1 in a register stage ahead of the search. Phase 0 pairs the two positions of one cycle. Phase 1 pairs position 1 of the previous valid cycle with position 0 of the current one, so the stream is delayed by one block and re-paired before anything else sees it. A pair counts as an overhead when both blocks have a control header, type 0x4B and their markers, whatever the CRC.

Lock follows the specification's rule with a three-state machine:

- Search. The first overhead found, in either phase, fixes the phase and starts the frame count. Phase 0 wins when both phases match in one cycle.
- Confirm. The next overhead must sit exactly ``DATA_CYCLES`` + 1 paired cycles later in the same phase. If it does, the receiver is locked from that overhead on. If it does not, an overhead found in that cycle in either phase restarts the confirmation, and otherwise the search starts again. An overhead found before that position is ignored.
- Locked. Every expected overhead position is checked. A found overhead clears the miss count, and the third consecutive miss drops the lock and counts one ``FRAME_LOCK_LOSSES``. Data cycles between missed overheads are demapped as usual.

Cycles without ``rx_valid`` are bubbles: no count advances and nothing is demapped, so the frame position survives stalls of the input.

Calendar in use
---------------

Every overhead position while locked is processed once, in this order:

#. The frame index is taken from a good-CRC overhead, and otherwise counts on (39 wraps to 0), also through a missing overhead.
#. An armed switch takes effect when that index is 0, for the data cycles of this frame.
#. After the lock is gained, the first good-CRC overhead sets the calendar in use from its C. No block reaches a client from the gain of the lock until that overhead, whether the lock follows a receive reset, a lane reset or a loss of lock, and the data cycles of those frames are dropped. Gaining the lock also drops an armed switch and the memory of step 5.
#. A good-CRC overhead with SP = 1 and SPC different from the calendar in use arms a switch to SPC.
#. A good-CRC overhead whose C differs from the calendar in use, with no switch armed, is remembered. A second one in a row makes C the calendar in use from its own frame on. A good overhead whose C agrees clears the memory.

An overhead with a bad CRC changes nothing but ``OH_CRC_ERRORS``. It neither clears nor completes the two-overhead count, and the frame counter runs on through it. A bad CRC on the overhead of the switch frame therefore costs one CRC error and no misrouted block. Without any announcement, the first frame sent with the new calendar is demapped with the old one and the second with the new one.

Good-CRC overheads while locked also go to the transmit side as a one-cycle ``oh_rx_valid`` with the OH0 payload, and ``rx_frame_locked`` is the lock level.

Demapping
---------

Data cycle *i* of a locked frame reads calendar entry pair *i* mod ``SLOTS``/2 of the calendar in use, one cycle ahead of the blocks. An entry below ``SLOTS`` routes the block to that client, and any other entry, including 0x7F, drops it. The calendar memories hold one entry per slot, split into an even and an odd memory so that both positions are read in one cycle.

Client *c* reports its error counts at its block in calendar round *c* x *R* of every frame, where a round is ``SLOTS``/2 cycles and *R* = rounds per frame / ``SLOTS`` (51 in variant A and 3 in variant B at 10,240 data cycles). A frame with fewer rounds than clients, as in variant B with testbench frames of 200 data cycles (5 rounds), takes *R* = 1 and lets the report order run on across frames, so every client reports once in ceil(``SLOTS`` / rounds) frames (16 there). At most one client reports per round.

When the lock is gained the checkers are told to resynchronise, as described below.

Checkers
--------

Checker *p* takes the blocks of position *p*. Both read and write the same per-client state through a two-write, two-read live-value table, built from LUT RAM in variant A and block RAM in variant B. ``rx_checkers`` builds the table from four ``lvt_bank`` banks itself, instead of through ``lvt_ram``, so that every bank gets its own copy of the write port. Each bank is split into four slices of at most 69 bits, one per group of state bits, and every slice has its own copy of the read address. In variant B a slice of 69 bits takes two DP16KD, so the banks still use 32 in all.

Client loop
~~~~~~~~~~~

A block is registered at the checkers' input, where its client number is copied once for each bank slice (16 copies), once for the live-value lookup, once for the flag lookup and once for the checker. It then passes three stages. In the first, the client number addresses the state, and the per-client flags are looked up and registered. In the second, the state arrives. Only its in-packet bit is used in this cycle. The order rules are decided from it, the flags and the block type, which is decoded before the read register, and the decisions are registered together with the state, because a block RAM read leaves little of that cycle. In the third, the new state is assembled from the registered decisions and written. A client that comes back two cycles after its last block, which a calendar switch allows, reads in the cycle of that write and gets the new value from the table's write-first forwarding. The forwarding compare is made one cycle early from the registers that feed the read address and the write, and is registered per pair of address bits, so the cycle of the read only combines the registered pairs. This is the pipeline of the per-client state model (``model/client_state.m``), without further bypasses.

The flag lookup in the first stage cannot see the flag writes made at the end of that cycle, which belong to the block two cycles earlier at either position, nor the verdicts that land in the same edge. Each of them is compared with the looked-up client in that cycle and merged into the registered flags in the order the tables apply them (port 1 after port 0, a resync last), so the checker receives the flags that a lookup in the second stage would have returned. The state model does not include the flag tables.

Per-client state
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Content
   * - in packet
     - 1
     - a start block has been seen and no end yet
   * - data blocks
     - 3
     - data blocks of the frame so far, saturating at 4
   * - pattern found
     - 6
     - the signature pattern sits where a terminate with *k* = 0 to 5 bytes next would put it
   * - tail
     - 16
     - bytes 6 and 7 of the third-last data block
   * - previous
     - 64
     - second-last data block
   * - last
     - 64
     - last data block
   * - CRC
     - 32
     - CRC-32 over the frame's data blocks
   * - start time
     - 24
     - low bits of the time count at the start block
   * - header, order, foreign, FCS
     - 4 x 16
     - counts since the client's last report, saturating
   * - total
     - 274
     -

Beside the table, six flops per client are kept: whether the state has been written since reset (until then all counts read as zero), whether the client has seen an idle or start block since the lock was gained, and two toggle pairs that carry a frame's foreign and FCS verdict into the client's next block.

The width follows from the signature rule. For a frame of *m* data blocks and a terminate with *k* bytes, the signature starts at frame byte 8 *m* + *k* - 22, so signature bytes 4 to 17 always lie in frame bytes 8 *m* - 18 to 8 *m* + 6. That is the last two bytes of the third-last data block, the last two data blocks and the terminate block. The pattern (signature bytes 0 to 3) can start as early as byte 2 of the third-last block. Instead of keeping that block, each data block compares the pattern at the six positions a terminate with 0 to 5 bytes would give, and a terminate with 6 or 7 bytes finds its pattern in the second-last block. A frame needs at least 26 bytes, which is 3 data blocks and *k* of at least 2, or 4 data blocks.

Order rules
~~~~~~~~~~~

A block is classed by its sync header and type byte alone. The characters of an idle block, the preamble of a start block and the bytes after the end of a terminate block are not checked.

- A block whose header is neither data nor control is a header error. Inside a packet it also ends the packet as an order error.
- A start block inside a packet is an order error and starts a new packet. An idle or unknown control block inside a packet is an order error and ends it.
- A data or terminate block outside a packet, and an unknown control block anywhere, is an order error.
- After the lock is gained, and after a receive reset, every client ignores data and terminate blocks until its first idle or start block. Packets cut by an outage are then neither counted nor reported, and the sequence check counts them lost.

Frame end
~~~~~~~~~

The terminate block leaves the loop with the state it read and goes through a pipeline of four registers outside it.

- FCS. The terminate's *k* bytes, padded with zeros to eight, go through the loop's own CRC-32 step. The result is compared with the CRC-32 residue 0xDEBB20E3 advanced by 8 - *k* zero bytes, one constant per *k*.
- Signature. Signature bytes 4 to 17 are cut from the 25-byte window by a byte shift of *k*, the pattern comes from the flag for *k* (or from the second-last block), and the check is the CRC-16 over bytes 4 to 15.
- The frame is a stream packet if its pattern and check are good, it has at least 26 bytes and its stream number is below ``STREAMS`` (176 in variant A, 160 in B). A larger stream number is treated as foreign, because statistics has rows only for streams below ``STREAMS`` and the event carries 8 bits of it.
- Latency is the time count at the start block minus the timestamp. The start time is rebuilt from the time at the terminate minus the packet's duration modulo 2^24, which is exact for packets shorter than 2^24 cycles (214 ms). The longest legal packet takes 1,155 client blocks, at most 46,200 cycles in variant B. A negative latency reads 0 and one of 2^32 cycles or more reads 0xFFFF_FFFF.
- A foreign frame with a bad FCS counts in both ``FOREIGN_FRAMES`` and ``FCS_ERRORS`` of its client.
- The foreign and FCS verdicts are ready four cycles after the terminate's write and reach the client's counts at its next block after that, so they appear in the following report at the latest.

The time count reaching the second loop stage is the value ``time_count_rx`` had 5 ``clk_rx`` cycles after the start block was at ``rx_blocks`` in phase 0. The checkers delay the time count by one stage more than the blocks at their input, which makes up for the marker stage of the calendar. In phase 1 the cycle is counted from the ``rx_blocks`` cycle that completes the pair. Latency therefore includes those cycles, the shell's own delay and the two to four cycles of the time count crossing.

Event merging
-------------

The merge takes up to two packet events and two client reports a cycle and sends at most one event a cycle. Packet events and reports go into separate queues, each written through two interleaved banks so that two events a cycle cost one write per bank. Reports are sent first.

The buffer is sized from the worst case:

- The shortest frame with a valid signature is 26 bytes, a start, three data blocks and a terminate. Back to back without idle blocks, a client ends at most one such frame in any five of its blocks.
- A client gets one block per calendar round (``SLOTS``/2 cycles). Across a calendar switch it can get a second block within one round, but never a third, so every client ends at most one frame in any window of two rounds.
- In one round of ``SLOTS``/2 cycles, all ``SLOTS`` clients can end a frame, while the merge sends ``SLOTS``/2 events. Reports add at most one event a round, two in a window that touches two rounds.
- The backlog is therefore at most ``SLOTS``/2 + 2 events: 12 in variant A and 42 in variant B. It drains in the next round, since no client can end another frame within it.
- The packet queue holds 32 events in variant A and 64 in B, the report queue 4. An event that finds its queue full is dropped and raises ``event_overflow`` for one cycle, which the testbench treats as a failure. The burst test, with 26-byte frames back to back on every client, reaches 9 queued events in variant A and 39 in B.

The sustained rate is at most one packet event per five blocks of each position plus one report every *R* rounds, which is 0.41 events a cycle in both variants, so the statistics side must drain more than that on ``clk_lane``.

Registers
---------

The window at 0x0006_0000 is served on ``clk_lane`` by ``rx_calendar_regs``. Every access is answered four cycles after its request. The request is registered at the port and decoded in the next cycle before it acts, which keeps the address compare and the lane reset off the paths into the counters and the calendar memories.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Notes
   * - 0x0000
     - RX_STATUS
     - R
     - frame locked, block phase, calendar in use, switch armed, frame index
   * - 0x0004
     - OH_CRC_ERRORS
     - R, W clears
     - 32 bits, saturating
   * - 0x0008
     - FRAME_LOCK_LOSSES
     - R, W clears
     - 32 bits, saturating
   * - 0x0100 + 4s
     - RX_CAL_A
     - R/W
     - [6:0] of slot *s*, read back as written
   * - B base + 4s
     - RX_CAL_B
     - R/W
     - B base is the first 256-byte page after RX_CAL_A: 0x0200 in variant A, 0x0300 in B

The register map places RX_CAL_B at 0x0200, which in variant B is slot 64 of RX_CAL_A, so RX_CAL_B starts one page later there, as the transmit calendar's CAL_B does.

Writes and reads of other offsets, and writes to RX_STATUS, answer a unit error. A write to the receive calendar in use answers a unit error and changes nothing. Until the receiver has taken a calendar from an overhead after a lane reset, no calendar is in use and both can be written. A write to ``OH_CRC_ERRORS`` or ``FRAME_LOCK_LOSSES`` in the same cycle as an increment leaves the count at one.

An entry of ``SLOTS`` or more other than 0x7F is stored but demaps as no client. A client named in two slots of the calendar in use breaks the two-cycle spacing the client loop relies on, so that client's counts and packets are undefined. Other clients are not affected.

Receive status crosses to ``clk_lane`` as a snapshot with a toggle handshake, so a read never mixes two snapshots, and it is at most about a dozen lane cycles old. The receive side loads its hold register in one cycle and toggles the request in the next, and it does neither while the receive reset is asserted, so a load that the assertion of the reset cuts is never offered. The hold register has no reset, and the handshake flops on both clocks are cleared only by the lane reset, which reaches ``clk_rx`` through a reset synchronizer. A receive reset therefore changes nothing that the lane side may be taking. The lane side sees the receive reset as a level through a two-flop synchronizer and masks lock and armed from then until the next snapshot. During a receive reset, RX_STATUS reads not locked and not armed, while phase, frame index and calendar in use keep their values. After it, the snapshots give the receiver's values again, but the calendar in use changes only with a snapshot in which the receiver knows its calendar, so the write guard holds through the outage. The counts cross as pulses through toggles that only the lane reset clears on either side. A receive reset therefore neither counts nor loses an event, except one in the receive cycle of its assertion, which is counted once or not at all. :doc:`crossings`, section "Resets of the receive calendar registers", goes through every combination of the two resets. The calendar memories are written and read back on ``clk_lane`` and read by the demapper on ``clk_rx``.

A write that meets a calendar switch has these outcomes:

- The calendar in use seen on ``clk_lane`` lags the demapper by up to about a dozen lane cycles. A write to the calendar that is just becoming the one in use can still be accepted in that window, and its entry is used from the cycle it lands.
- A write to the calendar a switch is armed to is accepted and takes part in the switch. The host should write the standby calendar before it marks it ready in ``RX_CAL_READY``, which is what gates the far end's switch.

Resets
------

``rst_rx`` restarts the search, clears the calendar state (the next lock takes the calendar from the first good overhead), clears every client's state and flushes the event queues. Registers, counts and the calendars are kept. ``rst_lane`` also clears the counts and the lane side status. While ``rst_lane`` is asserted the register port takes no request, and a request in the first cycle after it falls is served.

Each unit registers its reset input once more on its own clock and uses only that copy inside (``rx_checkers`` keeps one copy per checker and one for the shared tables). A unit therefore leaves reset one cycle after its reset input falls.

Ports
-----

These are the connections the integration makes between the four units and the shell. Widths of the calendar address depend on the variant (``PAIR_BITS`` is 4 in A and 6 in B).

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Notes
   * - ``rx_blocks[131:0]``, ``rx_valid``, ``time_count_rx[47:0]``
     - shell
     - ``rx_calendar``, ``rx_checkers``
     - time goes to the checkers only
   * - ``calendar_address[PAIR_BITS:0]``
     - ``rx_calendar``
     - ``rx_calendar_regs``
     - {calendar, slot pair}
   * - ``calendar_entry[1:0][6:0]``
     - ``rx_calendar_regs``
     - ``rx_calendar``
     - even and odd slot, one cycle later
   * - ``client_valid[1:0]``, ``client_id``, ``client_block``, ``client_report``, ``resync``
     - ``rx_calendar``
     - ``rx_checkers``
     -
   * - ``packet_valid[1:0]``, ``packet_event``, ``report_valid[1:0]``, ``report_event``
     - ``rx_checkers``
     - ``rx_event_merge``
     -
   * - ``rx_event_valid``, ``rx_event``
     - ``rx_event_merge``
     - statistics
     - no back-pressure
   * - ``event_overflow``
     - ``rx_event_merge``
     - statistics, ``STATS_STATUS`` bit 0
     - never expected
   * - ``oh_rx_valid``, ``oh_rx_fields[63:0]``, ``rx_frame_locked``
     - ``rx_calendar``
     - ``oh_cross``
     -
   * - ``block_phase``, ``frame_index``, ``calendar_in_use``, ``calendar_known``, ``switch_armed``, ``oh_crc_error``, ``lock_lost``
     - ``rx_calendar``
     - ``rx_calendar_regs``
     - ``rx_frame_locked`` as well

Resources
---------

Variant B builds each of the four banks from ceil(274 / 36) = 8 block RAMs in their 512 x 36 form, 32 in all, of which 80 words are used. The two calendar memories take one block RAM each. That is 34 against the estimate of 36 for the receive checkers, with the calendars counted in the calendar engine's 8.

Variant A builds the banks from 16 x 4 LUT RAM: 20 clients need two deep, 274 bits need 69 wide, so each bank is 138 cells and the table 552 cells. Each cell takes four LUTs of a slice pair and the write port of a third slice, so the state alone takes 2,208 LUTs in RAM mode and 552 slices for its write ports. The table's read multiplexers and forwarding add about 2,800 LUT4. The measured figures of both variants, against the estimate of 7,000 LUT4 for the two checkers, are in the run record "Receive checkers and calendar out of context".

Verification
------------

``make -C tests/unit/rx`` lints the four units in both variants and runs the testbench in both (``DATA_CYCLES`` 200 in A and 3,200 in B). The testbench builds the block stream itself from this document and the specification: frames with their overheads and CRC, two calendars and switches, packets with signature and FCS, and foreign frames. A reference of the order rules counts each client's expected header and order errors from the blocks it sends.

.. list-table::
   :header-rows: 1

   * - Test
     - What it shows
   * - lock0, lock1
     - lock in each phase, phase and calendar in RX_STATUS, one ``oh_rx_valid`` per frame with OH0's payload, every packet with its sequence and latency, a write to the calendar in use refused
   * - relock
     - two missing overheads ridden through, three lose the lock once, relock with no client errors
   * - relock_calendar
     - three missing overheads lose the lock, the far end comes back on the other calendar with a bad CRC in every overhead until four frames after the gain, no ``client_valid`` from the gain until the first good overhead, five CRC errors, the other calendar taken
   * - switch, switch_crc
     - armed by the announcement, switch at the multiframe boundary with no lost packet and no error, and with the switch frame's CRC bad, one CRC error and nothing else. The client that returns two cycles later takes a foreign verdict in its last block before the switch, which is counted once
   * - fallback
     - without announcements, old calendar for the first frame naming the new one, new calendar from the second
   * - foreign
     - ARP-sized, LLDP-sized and runt frames, bad pattern, bad check, a valid signature one byte short, and the shortest valid frame
   * - fcs
     - bad FCS with a valid signature: packet event with the FCS flag clear and an FCS count, for every terminate length
   * - header
     - bad headers inside and between packets counted, no lock loss
   * - order
     - every order rule
   * - burst
     - 26-byte frames back to back on every client, with input stalls, no event lost
   * - rx_reset, lane_reset
     - each reset alone in mid-traffic, counts and calendars kept over a receive reset, an access in the first cycle after each reset, no request taken in lane reset, RX_STATUS not locked during receive resets asserted at four successive cycles
   * - registers
     - decode, errors, read back, count clear, frame index

``make -C tests/unit/rx relock-old`` runs relock_calendar in both variants on ``rx_calendar.sv`` as it stood at ``CALENDAR_OLD`` (3bed753, release 3.1, by default) and passes only if the test fails in both.

``make -C tests/unit/rx plant`` plants one fault at a time (``plant.py``), each aimed at one check of the testbench, and passes only if every fault makes its test fail with that check's message. ``make -C tests/unit/rx ooc`` runs the out-of-context placement and routing of the checkers, the calendar and the register window.
