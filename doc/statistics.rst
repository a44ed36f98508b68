Statistics
==========

The statistics unit counts what the lane sends and receives for every stream and every client, and runs the sequence check of :doc:`specification` ("Sequence check"). All its state lives on ``clk_lane``, so a receive reset costs no count. Receive events from the checkers cross from ``clk_rx`` through an asynchronous FIFO, packet starts arrive from the builders on ``clk_lane``, and the host reaches the counters through register window 0x0007_0000 (:doc:`interface`, "Statistics").

Every source feeds one read-modify-write pipeline over a single row memory in block RAM. An operation is issued in one cycle, reads a whole row in the next, updates it and writes it back seven cycles after the read. Since every update, latch, clear, flush and clear all passes through that one pipeline in issue order, each of them sees every operation issued before it and none issued after it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Function
   * - ``clk_lane``, ``rst_lane``
     - lane
     - clock and reset of everything but the receive side of the event FIFO
   * - ``clk_rx``, ``rst_rx``
     - rx
     - clock and reset of the receive side of the event FIFO
   * - ``rx_event_valid``, ``rx_event``
     - rx
     - one ``lane_pkg::rx_event_t`` per cycle at most, never held back
   * - ``rx_event_lost``
     - rx
     - an event dropped before the statistics (``event_overflow`` of the event merge), which sets ``STATS_STATUS`` bit 0 as a dropped event does
   * - ``tx_start_valid[1:0]``, ``tx_start_stream[1:0][7:0]``
     - lane
     - one packet start per transmit position and cycle
   * - ``reg_req``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``reg_err``
     - lane
     - unit register port
   * - parameters ``VARIANT``, ``STREAMS``
     -
     - clients (20 or 80) and ``STREAMS`` (176 in variant A, 160 in B), both set by the role from the variant

Counter rows
------------

A row is 615 bits wide. Stream *s* uses row *s* (0 to 175 in variant A) and client *c* uses row 256 + *c*, so the memory is 512 rows deep and fills 18 DP16KD in 512 x 36 mode. It is built as six slices of 108 bits (the last of 75), three DP16KD each. Every slice has its own flops for the read address, write address and write enable, loaded from the issue logic and the last stage, so each block RAM pin is driven straight from a flop that can be placed next to it.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Content
   * - ``counter[0..7]``
     - 8 x 64
     - the eight stream counters, or the four client counters in 0 to 3
   * - ``expected``
     - 32
     - E, one more than the highest number received
   * - ``window``
     - 64
     - bit *i* set when number E - 1 - *i* has arrived
   * - ``depth``
     - 7
     - numbers tracked in the window (0 before the first packet, then 1 to 64)

A receive event with a valid signature and a good FCS counts in ``RX_PACKETS``, adds its latency to ``LATENCY_SUM`` and updates ``LATENCY_MIN`` and ``LATENCY_MAX``, which read 0 until the first such packet. Late and duplicate packets are counted there too, so the mean latency is ``LATENCY_SUM`` / ``RX_PACKETS``. A valid signature with a bad FCS counts only in ``RX_FCS_ERRORS``. A client event adds its four 16-bit counts to its client row. The checkers count every frame with a bad FCS in the client's FCS count, whatever its signature. Events for a stream at or above ``STREAMS``, a client at or above the client count, or an unknown kind are taken and discarded.

Sequence check
--------------

The window follows the table of the specification with one refinement: only numbers at or after the first packet since a clear are tracked. Numbers E - ``depth`` to E - 1 are tracked, and ``depth`` grows with every advance up to 64. A packet with number S, taken as S - E modulo 2^32, gives:

.. list-table::
   :header-rows: 1

   * - Case
     - Counts
     - New state
   * - ``depth`` = 0 (first packet)
     - in order
     - E = S + 1, ``depth`` = 1
   * - 0 <= S - E < 2^31 (advance by g = S - E + 1)
     - ``RX_LOST`` += tracked numbers that leave without having arrived, plus g - 64 when g > 64
     - E = S + 1, window shifted by g, ``depth`` = min(64, ``depth`` + g)
   * - S behind E and tracked, not yet arrived
     - ``RX_LATE``
     - bit set
   * - S behind E and tracked, already arrived
     - ``RX_DUPLICATE``
     -
   * - S behind E and not tracked
     - ``RX_LATE``
     -

A number leaves the window when it falls more than 64 behind E. Numbers skipped by a gap larger than 64 never enter it and are counted lost at once. S = E + 2^31 counts as behind.

A flush (``STATS_CONTROL`` bit 0) counts every tracked number still missing in every stream as lost and leaves only E - 1 tracked. A packet whose number the flush counted lost is therefore late, as it would be after leaving the window, and is never a duplicate.

For example, after 0, 1, 3, 2 the counts are 4 packets, 1 late and no loss. After 0, 1, 2, 3, 2 they are 5 packets and 1 duplicate. After 0 and 100, 99 numbers are missing, of which 36 (1 to 36) are lost at once and 63 stay tracked until a flush or later advances.

Event path
----------

Receive events cross in a ``cdc_fifo`` of 32 entries (plus its output register) of 77 bits: the event, a flag saying whether the entry carries one, and a lost flag. An event that finds the FIFO full or in reset is dropped and sets a pending flag on ``clk_rx``. That flag has no reset, so it survives a receive reset, and it rides to the lane side in the next entry, alone if no event comes. There it sets ``STATS_STATUS`` bit 0. A packet start that finds its queue full sets the same bit, which the depth below rules out.

The event rate is bounded as follows.

- A frame with a valid signature is at least 26 bytes, so it takes at least six client blocks (start, three data blocks, terminate, idle). With two blocks per cycle, packet events come at most once every three receive cycles.
- Client events come at most once per client per lane frame, 80 per 10,241 cycles or 0.008 per cycle.
- ``clk_rx`` runs at most 200 ppm fast, so receive events need at most 0.342 pipeline slots per lane cycle.
- A packet is at least 11 client blocks (64 bytes), so the two positions start at most 2/11 = 0.182 packets per lane cycle on average.
- The host issues at most one latching read or clear per access, and an access takes more than eight lane cycles.

The load is therefore at most about 0.65 operations per cycle against a pipeline that issues one per cycle. The host has priority, then receive events, then packet starts. An operation waits only while an earlier one on the same row is still in the pipeline, at most seven cycles, so two operations on one row issue at least eight cycles apart. Two events of one stream arrive at least 60 lane cycles apart in variant A (one client block every ten cycles) and 240 in variant B, and the 32-entry FIFO drains in under 40 cycles, so an event never waits for its own stream's previous event.

Packet starts wait in two queues of 64, one per position, served in turn. The worst burst is variant B with all 80 clients starting in one calendar round, one start per position per cycle for 40 cycles. With receive events and the host taking at most 0.44 of the slots, each queue drains at least 0.28 per cycle, so it peaks below 30 entries.

Register window
---------------

A request passes three register stages before it takes effect: the request itself, the address decode and the selection of the latched word. Every access that does not go down the counter pipeline is therefore answered in the fourth cycle after the request. The bus has one access outstanding at a time, so the latch cannot change while a request is in these stages.

Reading the low word of counter 0 of a row sends a latching read down the pipeline. The pipeline is offered the read from the decode stage, because it issues a cycle before it reads, so the row is read in the cycle after the select stage unless an update of that row is still in the pipeline. The row it reads includes any pending clear all or flush, and the read is answered when the row leaves the pipeline, at most 21 cycles after the request. Every other word of that row is then answered from the latch until another row is latched or the lane is reset. A word of any other row answers a unit error. Writing the low word of counter 0 clears the whole row, including its sequence state, and is answered the same way. Writes to any other counter word, reads of ``STATS_CONTROL`` and addresses beyond the last stream or client answer a unit error.

``STATS_CONTROL`` bit 0 flushes every stream and bit 1 clears every row. Both apply to every operation issued after the cycle in which the write is answered. They mark every row in a flag per row, and the first operation on a marked row applies the mark before its own update, so a later read sees the same values as if every row had been swept at once. A loss sets ``STATS_STATUS`` bit 0 one cycle after the FIFO or a start queue reports it, because the report is registered at the window. A write of ``STATS_STATUS`` clears bit 0 unless a loss sets it in the same cycle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - a latching read and an event or start of the same row in one cycle
     - the read goes first and returns the row without the update
   * - a row clear and an event or start of the same row in one cycle
     - the clear goes first, so the update is counted in the cleared row (a packet is then the first since the clear)
   * - a latching read or a clear and an update of the same row already in the pipeline
     - the access waits until the update is written, so it includes the update
   * - a flush or clear all written in the cycle an update issues, or while updates are in the pipeline
     - the updates count first, then the flush or the clear
   * - a flush or clear all and an event still in the FIFO or a start still queued
     - the flush or clear comes first
   * - an update of the latched row after the latch
     - words read from the latch keep the latched values
   * - a clear of the latched row
     - the latch keeps its values until the next latching read

Resets
------

The unit registers ``rst_lane`` and ``rst_rx`` once more, with asynchronous assertion and release on the next clock edge, in one copy per block: the event path on each clock, the start queues, the register window and five copies for the counter store. Every block therefore leaves reset one cycle after its reset input falls, and a register request is taken from the cycle after that fall onwards.

A lane reset marks every row for clearing, empties the start queues, forgets the latch and clears ``STATS_STATUS``. The memory itself is never reset. A receive reset resets only the receive side of the event FIFO. Its handshake, described below, briefly takes the lane side of the FIFO into reset too, and discards the events still in it. Expected numbers, windows, counters, the latch and the register port are untouched, so the packets lost in an outage are counted lost when the first packet after it advances the window. The event port opens again within 32 receive cycles after ``rst_rx`` is released (about six in simulation). The checkers have no events that early, and any event offered before the port opens sets the loss bit.

Crossing FIFO
-------------

``cdc_fifo`` is shared with the host bridge. Pointers cross as Gray codes through two flops, and the memory has one write port on the write clock and a registered read port on the read clock. The read side holds one more entry in its output register, so the FIFO holds 2^``DEPTH_LOG2`` + 1 entries.

A reset of one side must not leave a pointer behind on the other. Each side therefore passes a token to the other through a two-flop synchronizer, together with its phase (running, stopped with its pointer kept, or stopped with its pointer cleared), and acts only while it holds the token:

#. A side whose reset input is asserted closes its port at once and reports stopped on its next turn. Its pointer is kept, so the running side never sees it jump.
#. A running side that sees the other stopped closes its port on a clock edge, clears its pointer and reports cleared.
#. A stopped side that sees the other stopped or cleared clears its pointer and reports cleared.
#. A cleared side whose own reset has ended reopens once the other side is cleared or running again.

A side clears its pointer only while the other side is stopped and holds its copy of that pointer at zero, and reopens only after both pointers are zero, so no entry from before the reset is ever read and none is read twice. A port never accepts a transfer while its side is stopped, and it opens with room to write at once. The Murphi model ``tests/unit/stats/cdc_reset.m`` (``make -C tests/unit/stats model``) checks this with a depth of two, synchronizer copies that lag by any amount and independently of each other, and resets of either side at any time. It finds no error in 7,314 states and shows that both ports can always reopen. It leaves out metastability, which the synchronizers handle, and the phase being read before it settles, which the bound below rules out. The only case that ends in deadlock is one clock stopping for good, when the other side waits in reset until it returns.

The synchronizers need one bound from place and route: every path from a flop on one clock to a flop on the other (Gray pointers, tokens and the phase read with the token) must have a routed delay below one period of the faster of the two clocks, 12.797 ns between lane and receive and 12.799 ns between host and lane (the shortest periods of :doc:`crossings`). The crossing list bounds every crossing of the event FIFO at 12.5 ns. A Gray pointer then changes at most one bit per launch and a phase has settled before its token is seen.
