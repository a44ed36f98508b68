Transmit role
=============

The transmit role turns the pacers' choices into the two blocks of every lane cycle. The calendar engine (``tx_calendar``) runs the frame counter, tells each position which client it serves and builds the overhead blocks. Two packet builders (``packet_builder``, one per position, inside ``tx_builders``) keep one packet in flight per client and build its blocks from a per-client state that both share. ``builder_settings`` holds the stream lengths, header templates and sequence numbers, and ``oh_cross`` brings each good received overhead from ``clk_rx`` to ``clk_lane`` for the switch handshake. Everything runs on ``clk_lane``.

Builder pipeline
----------------

The calendar and the builders can be placed far apart, so ``tx_builders`` registers the schedule before any decode, with a copy of each position's client for the builder, the state read and the signature read, and a copy of the client's low three bits for each group of eight clients, which selects within that group. We count the stages from the cycle *t* in which these registers show a data cycle, which is the cycle after the calendar's outputs show it.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - t
     - schedule
     - client of each position known; state and signature reads addressed; pacer choices sampled and selected within the client's group of eight
   * - t + 1
     - read
     - state and signature registered out of their memories; forwarding selects compared; the client's group chosen among the sampled groups
   * - t + 2
     - fetch
     - forwarding; block kind; next counters; template word addressed, or for a ready client the settings word of the offered stream; CRC addressed
   * - t + 3
     - decide
     - start decision; sequence number requested; start state built from ``LENGTH`` and ``HEADER_LENGTH``; byte classes, signature and fill bytes; CRC registered out of its memory or forwarded
   * - t + 4
     - write
     - client state written; CRC-32 step over the whole word, template bytes from block RAM included; FCS byte lanes and zero-byte count found; time count sampled; ``take_valid``, ``take_client``, ``take_stream`` and ``tx_start_valid`` out
   * - t + 5
     - FCS 1
     - CRC written; zero bytes removed from the CRC, four and two at a time; block laid out with its FCS lanes empty; sequence number of a start arrives
   * - t + 6
     - FCS 2
     - signature record written for a start; last zero byte removed, FCS bytes ORed into their lanes, block registered
   * - t + 7
     -
     - block at the builders' output

The overhead cycle goes down the same pipeline as a block kind of its own, and the output stage puts the calendar's ``oh_blocks`` in its place. The error injector adds one register stage after the builders.

The timestamp of a packet is the time count sampled at *t* + 4 plus 3, which is the time count of the cycle in which the start block is at the builders' output (``tx_blocks`` of ``tx_builders``). The latency the receive side measures therefore starts there, and the injector's register and the shell count as lane delay.

A client becomes ready for a start only after one idle block that follows its terminate, so a packet of L bytes takes floor(L/8) + 3 visits. A ready client always reads the settings word of the stream the pacer offers. If the offer is valid and no host access blocks it, the builder starts a packet, and ``take_valid``, ``take_client``, ``take_stream`` (the stream index it took) and ``tx_start_valid`` with the lane stream number follow a cycle later.

The builders keep a stream as its 4-bit index within the client and form the 8-bit stream number from the client and index by the map of :doc:`specification`, section "Streams". Index 8 of client *c* is stream 160 + *c* in variant A. The settings and template addresses, the sequence number, the signature and ``tx_start_stream`` all use that number.

The map gives every 4-bit index a number, so an index past a client's last stream would take another stream's number. In variant A, index 8 of clients 16 to 19 maps onto streams 160 to 163 and indices 9 to 15 map like 8, and in variant B only bit 0 of the index counts. No chooser offers such an index. In simulation, ``tx_builders`` checks every offer at its input and stops the run with an error when ``choice_valid[c]`` is high and ``choice_stream[c]`` is not below the client's stream count: 9 for clients 0 to 15 and 8 for clients 16 to 19 in variant A, 2 in variant B (``streams_in_client`` of ``lane_pkg``). The check is left out of synthesis.

The template or settings word is addressed in the fetch stage from the forwarded state, so no memory output reaches the address of another memory within a cycle. The word goes straight into the start state in the decide stage, which takes only a multiplexer, and is registered for the CRC step in the write stage.

Per-client state
----------------

Each client has a loop state and a CRC register that are read and written on every visit, and one signature record that is written at the start and read near the end. The CRC register holds the CRC-32 up to the end of the previous block. It is kept apart from the loop state because its step over the template word ends a stage later.

.. list-table:: Loop state, 34 bits
   :header-rows: 1

   * - Field
     - Bits
     - Content
   * - phase
     - 2
     - ready, in a packet, or an idle block due after a terminate
   * - stream
     - 4
     - stream index within the client, 0 to 8 in variant A
   * - corrupt
     - 1
     - flip FCS bit 0 of this packet
   * - remaining
     - 14
     - frame bytes from this block on, L - 8k for data block k
   * - header
     - 8
     - template bytes from this block on, H - 8k floored at 0
   * - block
     - 5
     - k mod 32, for the fill bytes and the template word

.. list-table:: Signature record, 96 bits
   :header-rows: 1

   * - Field
     - Bits
   * - sequence number
     - 32
   * - timestamp
     - 48
   * - check
     - 16

Each byte of a block is classed from ``remaining`` - b alone: 1 to 4 is the FCS, 5 to 22 the signature, 0 or less is past the end, and the rest is template (while ``header`` > b) or fill. Nothing else about the packet needs to be stored.

The loop state and the CRC register are two live-value tables (``lvt_ram``), each with four banks, one per pair of write and read port. Variant A builds them from LUT RAM and variant B from block RAM. The table of live flags is written a cycle after the banks, from its own registered copy of the write ports, and a read that meets that late write takes it instead of the flag. The flag is selected over two cycles, first within spans of 4 to 16 clients and then among the spans, so a read returns the same data in the same cycle as a single-cycle table would. The signature record is written once per packet and read only when the signature is due, so it sits in block RAM in both variants. Memory contents are not reset, so a flop per client marks whether its state has been written since reset, and an unwritten client reads as ready.

Return two cycles after the last block
--------------------------------------

After a calendar switch a client can be served in the last data cycle of a frame and again in the first data cycle of the next, two cycles later and at either position, and a client of the last pair can come back in the second pair, three cycles later. Its loop state is read at *t* and written at *t* + 4, so a visit two or three cycles later reads the memory before that write. Both writes are still in registers when the later visit reaches its fetch stage: the one being written (two cycles) and the one written in the cycle before (three cycles). The read stage compares the visit's client with the clients of both builders' next and current writes, and the fetch stage takes the matching register instead of the memory data. A client is never written in two consecutive cycles, so at most one select is set. A return four cycles later is covered by the live-value table's write-first forwarding, and a later one reads the memory. A return one cycle later never happens, because the overhead cycle lies between the frames.

The CRC register is read at *t* + 2 and written at *t* + 5. A visit two cycles later reads it one cycle before that write, so the fetch stage compares the visit's client with both builders' write stages, and the decide stage takes the matching CRC write register instead of the memory data. A visit three cycles later reads it in the cycle of the write, which the live-value table's write-first forwarding covers.

Every forwarded value comes from a register, so forwarding never chains one visit's logic into the next. The signature record of a packet is written at *t* + 6 of its start and first needed at its sixth visit, so it needs no forwarding.

Frame check sequence
--------------------

The CRC runs over whole eight-byte frame words, one step per block, starting from 0xFFFFFFFF at the first data block. The bytes of a word past the last covered byte (L - 5) are zero in the CRC input, so after the last covered block the register holds the CRC followed by t = (4 - L) mod 8 zero bytes. The output stages take those bytes out again with the inverse of the zero-byte step, applied as 4, 2 and 1 bytes as t requires, and insert the complement. The FCS is ready in the block that holds its first byte, and the terminate block that may hold the rest reads the same register from the state.

The decide stage classes the bytes of the block and picks each lane's signature byte by the low five bits of ``remaining``, from tables built at elaboration, so no subtraction or compare is synthesized there. The write stage runs one 96-input XOR matrix over the CRC and the word, whose template bytes have been registered out of block RAM. The write stage also finds the FCS byte lanes. From them the FCS 1 stage lays out the whole block with those lanes empty and registers a one-hot choice of FCS byte for each lane, so the output stage only ORs the FCS bytes in. The zero-byte removal of the FCS 1 stage starts from its own copy of the CRC register, which loads only in a packet, and from a zero-byte count registered in the write stage. The CRC register itself drives the CRC table and both builders' forwarding and is placed between them, so the copy keeps that wire out of the removal. Every CRC (the 64-bit step, the zero-byte inverses, the signature check) is built as an XOR matrix at elaboration, because the bit-serial form synthesizes into chains of over twenty LUTs.

Stream settings
---------------

``builder_settings`` answers the register window at 0x0003_0000. Its memory holds one copy per builder of the templates followed by the ``LENGTH`` and ``HEADER_LENGTH`` words, in four 16-bit lanes. Stream *s* has template words 16 *s* to 16 *s* + 15 in variant A (8 *s* to 8 *s* + 7 in B) and settings word ``STREAMS`` x ``TEMPLATE_BYTES`` / 8 + *s*, so the memory is 176 x 17 = 2,992 words deep in A and 160 x 9 = 1,440 in B. Port A of each block RAM is the host's and port B the builder's. The sequence numbers are a second live-value table, because both builders can start packets of different streams in one cycle.

- ``LENGTH`` outside 64 to 9,216 and ``HEADER_LENGTH`` above ``TEMPLATE_BYTES`` answer a unit error and change nothing.
- A write of either that would leave H > L - 22 also answers a unit error and changes nothing. The port reads the settings word before it writes, so the host lowers ``HEADER_LENGTH`` before it lowers ``LENGTH``.
- Every settings word holds L = 64 and H = 0 from the configuration, so a builder takes the word as read at a start, with no range logic on the block RAM output.
- A write of ``LENGTH`` or ``HEADER_LENGTH`` blocks the starts decided in the next cycle on both builders, because their settings word was read while the host port wrote. The start is made at the client's next visit.
- A start reads its sequence number in its decide cycle, registers it, and writes the next number two cycles later. The table's read addresses are registers at the table, loaded from the builders' fetch stage or, for a SEQ access, from the host's request, which ``builder_settings`` registers once more at its port. A window access is answered six cycles after its request. A ``SEQ`` access in cycle h uses the second builder's ports, so that builder starts nothing at h, and neither builder starts at h + 1, whose read would miss the host's write at h + 2. The host's write goes through the port that wins a same-address write, so a start of that stream by the first builder at h takes the old number and the written number stays for the next packet.
- Settings and templates are not cleared by a lane reset.

The error injector asks for its per-packet kinds through ``inject_kind`` and ``inject_client``, which it registers, so an arm reaches the builders a cycle after it is written. The injector's count and arm bit see an injection a cycle after it is done. This is safe because a client never returns in the next cycle and starts at most one packet in eleven visits. At the client's next start the builder flips FCS bit 0 (kind 1), takes SEQ + 1 and leaves SEQ + 2 (kind 2, skip), or takes SEQ - 1 and leaves SEQ (kind 3, repeat), and pulses ``inject_done``.

Calendar and switch
-------------------

The calendar registers of the window at 0x0001_0000 are flops. A request is registered and its address decoded in the next cycle. The slot's entry and the used flag of the new client are then selected in two stages, first within groups of eight and then among the groups, the write is checked in the fifth cycle and acted on in the sixth, so every access is answered six cycles after its request. A calendar write lands in the cycle after its answer. ``CAL_B`` starts on the first 256-byte page after ``CAL_A``, which is 0x0200 in variant A and 0x0300 in variant B. A write answers a unit error when it targets the calendar in use, when a switch is under way, when the client number is neither below ``SLOTS`` nor 0x7F, or when the client already holds another slot of that calendar. A lane reset puts calendar A in use with every slot empty, so the first calendar is written into B and brought into use by a switch.

The switch runs through three states, shown in ``CAL_STATUS``:

.. list-table::
   :header-rows: 1

   * - State
     - Entered
     - Left
   * - idle
     - reset, or the switch frame
     - host writes ``CAL_CONTROL`` bit 0; the number goes up by one, acknowledge mode and wait are latched
   * - request
     - from idle
     - at an overhead of a frame with index 0, once an acknowledge was taken (acknowledge on) or at the wait's own boundary, counted from 1 (acknowledge off, a wait of 0 counts as 1)
   * - announce
     - that overhead carries SP first
     - the next overhead with index 0, which is sent with the new calendar, SR = 0 and SP = 0

An acknowledge is taken only in the request state, from a good overhead delivered by ``oh_cross`` while the receive frame lock (synchronized) and ``rx_aligned_lane`` are both high, and only with SA = 1, SAC equal to the target and SAN equal to the current number. SR stays set through the announce multiframe. A field whose valid bit is 0 (SRC and SRN, SAC and SAN, SPC) is sent as 0.

Our own acknowledge follows each good received overhead: SA = 1 with its SRC and SRN when it carries SR = 1 and ``RX_CAL_READY`` marks that calendar, and SA = 0 otherwise. While receive is not frame locked and aligned, SA and its fields keep the values of the last overhead taken. RDI is sent while the receive side is not frame locked or not aligned. The received overhead, the frame lock and ``rx_aligned_lane`` are registered at the calendar's input, so both decisions see them a cycle late.

The schedule is looked up in two stages as well, four pairs at a time and then the group, so ``sched_*`` follow the frame counter by two cycles. The calendar entries that the overhead carries are looked up a frame ahead in the same two stages, so they show the calendar as it stood two cycles before the overhead cycle. Overhead blocks are assembled at the overhead cycle, their CRC is computed over the next two cycles (OH0 bits, then OH1 bits), and ``oh_blocks`` is held until the next frame.

Received overhead crossing
--------------------------

``oh_cross`` carries the 64 OH0 payload bits of each ``oh_rx_valid`` with a four-phase handshake. The receive side loads a holding register that has no reset and raises a request, the lane side takes the fields on the rising edge of the synchronized request, and the request falls when the acknowledge comes back. A receive reset only lowers the request, which delivers nothing. A transfer takes about eight cycles, far less than a frame, and an overhead that arrives during one is dropped. The frame-lock level crosses through ``sync_bit``. The holding register's 64 bits must reach the lane flops within two lane periods of routed delay.

Resets
------

Every unit registers its ``rst`` input once more and uses only those copies inside. ``tx_calendar`` keeps one copy for each calendar and one for the rest, ``tx_builders`` one for each builder, one for the settings and one for the client state flags, and ``error_injector`` one. The copies are kept apart in synthesis, so each drives a local net. Every flop of these units leaves reset one cycle after ``rst`` falls.

Integration
-----------

.. list-table:: Connections inside the role
   :header-rows: 1

   * - Signal
     - From
     - To
     - Function
   * - ``sched_overhead``, ``sched_data``, ``sched_client[1:0][6:0]``
     - ``tx_calendar``
     - ``tx_builders``
     - schedule of each cycle, 0x7F for no client
   * - ``oh_blocks[131:0]``
     - ``tx_calendar``
     - ``tx_builders``
     - OH1 and OH0, held from the cycle after ``sched_overhead``
   * - ``oh_valid``, ``oh_fields[63:0]``, ``rx_locked``
     - ``oh_cross``
     - ``tx_calendar``
     - good received overhead and frame lock on ``clk_lane``
   * - ``inject_kind[1:0]``, ``inject_client[6:0]``, ``inject_done``
     - error injector
     - ``tx_builders``
     - per-packet injection
   * - ``tx_block_client[1:0][6:0]``
     - ``tx_builders``
     - error injector
     - client of each output block, 0x7F for overhead and empty slots

``tx_calendar`` takes ``rx_aligned_lane`` from the shell, and ``tx_builders`` takes the pacer choices, ``time_count`` and the builder register window. The testbench top ``tests/unit/tx/tx_harness.sv`` wires the units this way.

Resources
---------

The block RAM count follows from the widths above. A true dual-port DP16KD holds 1,024 words of 16 bits per port and a pseudo dual-port one 512 words of 36 bits.

.. list-table::
   :header-rows: 1

   * - Store
     - Variant A
     - Variant B
   * - templates and settings, 2 copies x 4 lanes
     - 2,992 words, 3 each, 24
     - 1,440 words, 2 each, 16
   * - loop state and CRC, 4 banks of 34 and 32 bits
     - LUT RAM, 4 x (18 + 16) DPR16X4
     - 80 words, 1 + 1 each, 8
   * - signature records, 4 banks of 96 bits
     - 3 each, 12
     - 3 each, 12
   * - sequence numbers, 4 banks of ``STREAMS`` x 32
     - 1 each, 4
     - 1 each, 4
   * - total
     - 40
     - 40

Variant B keeps 64 template bytes per stream instead of 128, which frees 8 block RAMs, and those hold its 80-client loop state and CRC registers. In LUT RAM the same state would take 4 x 17 x 5 = 340 DPR16X4, about 2,000 LUT4 with their read multiplexers. Variant A's 20-client state costs 136 DPR16X4, each a slice of four LUTs.

Figures from synthesis and place and route are kept in ``runs/tx_ooc.md``.
