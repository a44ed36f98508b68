Lane interface
==============

The lane is module ``lane_top`` with three parameters, ``VARIANT`` (0 for A, 1 for B), ``DATA_CYCLES``, the data cycles of a frame, and ``LINK_DWELL_WORDS``, the words that the receive training judges at every delay position (:doc:`link`, section "Training"). ``DATA_CYCLES`` is 10,240 and ``LINK_DWELL_WORDS`` 32 in every build of the card, and testbench builds shorten ``DATA_CYCLES`` to a multiple of 40. Pins, banks and I/O standards are fixed in :doc:`pins`, whose pin table matches ``constr/lane.lpf`` because ``scripts/pinplan.py`` writes both, and clocks in :doc:`clocks`.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Standard
     - Function
   * - ``ref_clk``
     - in
     - LVDS, 100 ohm on chip
     - 156.25 MHz reference for the transmit PLL
   * - ``tx_data[18:0]``
     - out
     - LVDS
     - transmit pairs, 546.875 Mb/s
   * - ``tx_clk``
     - out
     - LVDS
     - forwarded transmit clock, 78.125 MHz, sent as 1100011 in every word
   * - ``rx_data[18:0]``
     - in
     - LVDS, 100 ohm on chip
     - receive pairs
   * - ``rx_clk``
     - in
     - LVDS, 100 ohm on chip
     - forwarded receive clock from the line device, 78.125 MHz
   * - ``usb_clk``
     - in
     - LVCMOS33
     - 60 MHz FIFO clock
   * - ``usb_data[7:0]``
     - inout
     - LVCMOS33
     - FIFO data
   * - ``usb_rxf_n``
     - in
     - LVCMOS33, pull-up
     - host has a byte for us
   * - ``usb_txe_n``
     - in
     - LVCMOS33, pull-up
     - host can take a byte
   * - ``usb_rd_n``, ``usb_oe_n``
     - out
     - LVCMOS33
     - read strobe and data output enable
   * - ``usb_wr_n``
     - out
     - LVCMOS33
     - write strobe
   * - ``usb_siwu_n``
     - out
     - LVCMOS33
     - send immediate, held high
   * - ``pps_in``
     - in
     - LVCMOS33
     - pulse per second, rising edge
   * - ``status_led[3:0]``
     - out
     - LVCMOS33
     - 0: transmit PLL locked, 1: receive aligned, 2: host command seen (lit for about 70 ms), 3: PPS seen (lit for about 107 ms)

Shell and role
--------------

The shell is synthesized alone with the role as a black box, so these ports are the boundary of the shared netlist. Blocks are packed as ``{position 1, position 0}``, each in the bit order of the specification.

.. list-table::
   :header-rows: 1

   * - Port of ``lane_role``
     - Direction
     - Clock
     - Function
   * - ``clk_lane``, ``rst_lane``
     - in
     - lane
     - lane clock and its reset
   * - ``time_count[47:0]``
     - in
     - lane
     - time count
   * - ``rx_aligned_lane``
     - in
     - lane
     - receive link aligned, synchronized to ``clk_lane``
   * - ``reg_req``, ``reg_write``, ``reg_addr[31:0]``, ``reg_wdata[31:0]``
     - in
     - lane
     - register request for addresses 0x0001_0000 and up
   * - ``reg_ack``, ``reg_rdata[31:0]``, ``reg_err``
     - out
     - lane
     - register response
   * - ``build_word[31:0]``
     - out
     - lane
     - constant read back as ``BUILD``, so the shell netlist does not depend on the variant
   * - ``tx_blocks[131:0]``
     - out
     - lane
     - two blocks for every cycle, never stalled
   * - ``clk_rx``, ``rst_rx``
     - in
     - rx
     - receive clock and its reset
   * - ``time_count_rx[47:0]``
     - in
     - rx
     - time count on ``clk_rx``
   * - ``rx_blocks[131:0]``, ``rx_valid``
     - in
     - rx
     - two received blocks per cycle while the link is in data mode

Register port
~~~~~~~~~~~~~

The shell's register bus and every unit behind it use one handshake. A request is a one-cycle ``reg_req`` with ``reg_write``, a word-aligned byte address and write data. Exactly one one-cycle ``reg_ack`` answers it, with read data and ``reg_err``. Only one request is outstanding at a time. The bus master takes an acknowledge up to 256 lane cycles after ``reg_req``. If none has come by then, it ends the access with status 2 and waits a further 256 cycles before its next request, so an acknowledge that arrives later is dropped and never answers another access. Units inside the role see a 16-bit offset in their 64 KiB window.

Inside the role, ``role_regs`` registers the request at the role's port and then gives each unit window its own registered copy of the request, write flag, offset and write data, so no single flop drives units on both sides of the die. On the way back each unit's answer is registered beside the decoder, masked by that unit's acknowledge, and the merged answer is registered again at the role's port. A role access therefore reaches a unit two cycles after ``reg_req`` and is answered two cycles after the unit's own ``reg_ack``. A request to a window with no unit is answered with ``reg_err`` three cycles after ``reg_req``.

The role's reset reaches every unit through two flops (see :doc:`clocks`), so every role flop leaves reset on the second ``clk_lane`` or ``clk_rx`` edge after ``rst_lane`` or ``rst_rx`` falls. The shell answers role accesses with status 3 until the second ``clk_lane`` edge, so no request reaches a unit in reset. A receive reset stops no register access, because every register window runs on ``clk_lane``.

Host protocol
-------------

The host talks to the lane through the FIFO bridge in synchronous 245 mode at 60 MHz. Commands and responses are byte frames, with multi-byte fields little-endian.

.. list-table:: Command
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - 0xA5
   * - 1
     - opcode: 0x01 write, 0x02 read, 0x03 burst read
   * - 2
     - tag
   * - 3
     - burst read word count minus one (1 to 256 words), ignored by the other opcodes
   * - 4 to 7
     - address
   * - 8 to 11
     - write data, writes only
   * - last
     - CRC-8 (polynomial 0x07, initial 0) over bytes 1 to the one before it

A write is 13 bytes long and every other command 9 bytes, the CRC included. The CRC takes each byte most significant bit first, without reflection or final inversion, so its check value over the ASCII string ``123456789`` is 0xF4.

.. list-table:: Response
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - 0x5A
   * - 1
     - opcode
   * - 2
     - tag
   * - 3
     - status: 0 done, 1 unit error, 2 time-out, 3 lane in reset, 4 bad command
   * - 4 and up
     - read data, one word per read, none for a write or a failed access (5 + 4n bytes in all for n words)
   * - last
     - CRC-8 over bytes 1 to the one before it

Every command is answered once, in order, unless the bridge's host side is reset while it runs (power-up or lost ``usb_clk``), and the response echoes the command's opcode and tag bytes. A burst read reads consecutive addresses and stops at the first failed access. A response whose status is not 0 carries no data, so a burst that fails part way returns none of its words. Bytes that do not start with 0xA5 are skipped. A command with a bad CRC or opcode answers status 4 and makes no access. An unknown opcode is taken as a 9-byte command. An address that is not a multiple of 4 answers status 1 without an access. Status 3 answers every command while the shell's lane domain is in reset (power-up or lost transmit PLL lock) and every role address while the role is held in reset. The outcome of every other case, such as a reset while a command runs, is tabled in :doc:`host`, section "Command handling".

Register map
------------

.. list-table::
   :header-rows: 1

   * - Base
     - Unit
     - Clock of the state
   * - 0x0000_0000
     - shell: identity, link, time base, resets
     - lane
   * - 0x0001_0000
     - transmit calendar and switch
     - lane
   * - 0x0002_0000
     - pacers (:doc:`pacing`)
     - lane
   * - 0x0003_0000
     - packet builders: stream settings and templates
     - lane
   * - 0x0005_0000
     - error injectors
     - lane
   * - 0x0006_0000
     - receive calendar
     - lane
   * - 0x0007_0000
     - statistics
     - lane

Windows 0x0004_0000 and 0x0008_0000 to 0xFFFF_0000 hold no unit and answer a unit error. The pacer window is specified in :doc:`pacing`, section "Register window". Its stream registers fill offsets 0x0000 to 0x0AFF in variant A and 0x0000 to 0x09FF in B, and ``COMMIT`` takes streams 0 to 175 in A and 0 to 159 in B.

Streams are numbered 0 to ``STREAMS`` - 1, which is 175 in variant A and 159 in B, and belong to their clients by the map of :doc:`specification`, section "Streams". An offset in the pacer, builder or statistics window, or a ``COMMIT`` value, that names stream ``STREAMS`` or above answers a unit error and changes nothing. ``BUILD`` gives the most streams of one client, not ``STREAMS``, because in variant A only clients 0 to 15 carry nine.

Every register is 32 bits. These rules hold in every window unless its table says otherwise:

- Bits that a table does not name read 0 and are ignored on write.
- A write to a read-only register, a read of a write-only register and an offset that names no register answer a unit error and change nothing.
- A register marked "W clears" is cleared by a write of any value.
- A 32-bit counter that a write clears saturates at 0xFFFF_FFFF, and a clear in the same cycle as an event leaves it at 1.
- Reading the low word of a 48-bit time (``TIME``, ``PPS_TIME``, and ``RUN_START`` and ``RUN_STOP`` of the pacers) latches its bits 47:32 in the high word's bits 15:0. Every read of the high word returns the latched bits until the low word is read again, and the latch reads 0 after reset.

The Reset column gives the value after a reset of the register's own domain, and an empty cell marks a register that shows live state. Shell registers are reset with the shell's lane domain (power-up or lost transmit PLL lock) and keep their values through a ``RESET_CONTROL`` reset. Role registers are reset by every lane reset, ``RESET_CONTROL`` bit 1 included, and keep their values through a receive reset. Memories that no reset clears are marked as such.

Shell
~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - R
     - 0x4446_4C45
     - constant
   * - 0x0004
     - BUILD
     - R
     - 0x0209_140A in A, 0x0202_500B in B
     - [7:0] 0x0A or 0x0B for the variant, [15:8] clients, [23:16] most streams of one client, [31:24] format version 2
   * - 0x0008
     - SCRATCH
     - R/W
     - 0
     -
   * - 0x000C
     - SHELL_REVISION
     - R
     - 0x0000_0002
     - constant, the shell revision, the same in both variants (:doc:`specification`, section "Shell revisions")
   * - 0x0010
     - LINK_STATUS
     - R
     -
     - [0] transmit PLL locked, [1] receive PLL locked, [2] receive aligned, [3] link-frame sync, [6:4] receive state, passed in the order 0 reset, 2 centring (turnaround wait, delay sweep and return), 1 bit alignment, 3 word alignment, 4 wait for sync, 5 data, [15:8] status byte from the line device
   * - 0x0014
     - LINK_RETRAINS
     - R, W clears
     - 0
     - trainings started since clear
   * - 0x0018
     - LINK_CRC_ERRORS
     - R, W clears
     - 0
     - link frames with a bad link CRC
   * - 0x001C
     - LINK_CAUSE
     - R
     - 0
     - cause of the last training: [0] sync lost, [1] CRC run, [2] clock lost, [3] PLL lock lost, [4] host, [5] no sync after training
   * - 0x0020
     - LINK_CONTROL
     - W
     -
     - [0] train now
   * - 0x0024
     - LINK_RUN_MIN
     - R
     - 0
     - [7:0] the shortest of the 19 pairs' longest runs of good delay steps in the last sweep, [12:8] its pair, the lowest on a tie. A receive reset returns it to 0 until the next sweep ends.
   * - 0x0040 + 4k
     - PAIR_STATUS
     - R
     -
     - pair k (0 to 18): [6:0] chosen delay in steps (0 to 127), [10:8] bit slips, [14:12] word delay
   * - 0x0100, 0x0104
     - TIME_LO, TIME_HI
     - R
     - 0
     - time count in lane cycles, wrapping at 2^48
   * - 0x0108, 0x010C
     - PPS_TIME_LO, PPS_TIME_HI
     - R
     - 0
     - time count latched by the last PPS edge
   * - 0x0110
     - PPS_SECONDS
     - R/W
     - 0
     - seconds of the last PPS edge, written by the host and never changed by the lane
   * - 0x0114
     - PPS_EDGES
     - R
     - 0
     - PPS edges since reset, wrapping at 2^32
   * - 0x0120
     - RESET_CONTROL
     - W
     -
     - [0] receive reset, [1] lane reset of the role and, with it, the receive side, each a pulse of 16 cycles

Transmit calendar
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - CAL_CONTROL
     - R/W
     - 0x0000_0102
     - [0] write 1 to request a switch to the standby calendar (reads 0), [1] acknowledge on, [15:8] multiframes to wait with acknowledge off (0 counts as 1)
   * - 0x0004
     - CAL_STATUS
     - R
     - 0
     - [0] calendar in use, [2:1] switch state (0 idle, 1 request, 2 announce), [15:8] current switch number, [16] switch done since last read
   * - 0x0008
     - RX_CAL_READY
     - R/W
     - 0x0000_0001
     - [0] receive calendar A ready, [1] receive calendar B ready, for acknowledging the far end
   * - 0x000C
     - OH_STATUS
     - R
     - 0
     - last good received overhead taken while receive is frame locked and aligned: [0] SA, [1] SAC, [9:2] SAN, [10] SR, [11] SRC, [19:12] SRN
   * - 0x0100 + 4s
     - CAL_A
     - R/W
     - 0x7F
     - slot s of calendar A, [6:0] client or 0x7F
   * - 0x0200 + 4s in A, 0x0300 + 4s in B
     - CAL_B
     - R/W
     - 0x7F
     - slot s of calendar B

``CAL_B`` starts on the first 256-byte boundary after the last slot of ``CAL_A``, and ``RX_CAL_B`` likewise. A lane reset puts calendar A in use with every slot empty.

A slot takes bits 6:0 of the write, which must be 0x7F or a client below the client count that holds no other slot of that calendar. A write of any other value, a write to the calendar in use, and a write to either calendar while a switch is under way answer a unit error and change nothing. A calendar write lands one cycle after its answer.

A ``CAL_CONTROL`` write with bit 0 set while a switch is under way answers a unit error and changes nothing. Any other ``CAL_CONTROL`` write stores bits 1 and 15:8, and a write with bit 0 set also starts a switch with them and raises the switch number by one (modulo 256). A switch under way keeps the settings it started with. Reading ``CAL_STATUS`` clears bit 16.

Packet builders
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000 + 16s
     - LENGTH
     - R/W
     - 64, not reset
     - [13:0] frame length L in bytes, 64 to 9,216
   * - 0x0004 + 16s
     - HEADER_LENGTH
     - R/W
     - 0, not reset
     - [7:0] template bytes H, at most ``TEMPLATE_BYTES`` (128 in A, 64 in B) and at most L - 22
   * - 0x0008 + 16s
     - SEQ
     - R/W
     - none, not reset
     - next sequence number
   * - 0x8000 + ``TEMPLATE_BYTES`` x s + 4w
     - TEMPLATE
     - R/W
     - 0, not reset
     - template bytes 4w to 4w + 3, byte 4w in bits 7:0

Stream s runs from 0 to ``STREAMS`` - 1. The settings fill offsets 0x0000 to 0x0AFF in variant A and 0x0000 to 0x09FF in B. The templates take ``STREAMS`` x ``TEMPLATE_BYTES`` bytes from 0x8000, which is 176 x 128 bytes up to 0xD7FF in A and 160 x 64 bytes up to 0xA7FF in B. The values in the Reset column are loaded at configuration, and no reset changes the settings, templates or sequence numbers. ``SEQ`` has no defined value until it is written, so the host writes it before it enables the stream. A ``LENGTH`` or ``HEADER_LENGTH`` write whose whole 32-bit value is out of range or would break H <= L - 22 with the stream's other setting answers a unit error and changes nothing. With the configured L = 64, a header of more than 42 bytes therefore needs ``LENGTH`` raised first.

Stream settings may be written at any time. ``LENGTH`` and ``HEADER_LENGTH`` are taken when a packet starts, so a packet under way keeps the values it started with. A write to ``SEQ`` in the same cycle as a packet start of that stream gives the packet the old number and leaves the written number for the next packet. A template write while a packet of that stream is under way can change the bytes of that packet from its next block, so templates should be written while the stream is idle.

Error injectors
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - INJECT
     - R/W
     - 0
     - [2:0] kind, [9:3] client, [15] arm, [31:16] count. A read returns the injections still to come after the next one in [31:16], and 0 once the last one is done. A write that does not arm reads back its own count with the arm bit clear.
   * - 0x0004
     - INJECT_MASK
     - R/W
     - 0
     - bits flipped in payload bits 31:0 for kind 4
   * - 0x0008
     - INJECTED
     - R
     - 0
     - injections done since reset, wrapping at 2^32

Kinds: 1 FCS error (flip FCS bit 0 of the client's next packet), 2 sync header error (header 00 on the client's next block), 3 control code error (type 0x00 on the client's next idle block, one whose seven characters are all 0), 4 bit errors (``INJECT_MASK`` into the client's next block with a data header), 5 sequence skip (the client's next packet carries ``SEQ`` + 1 and leaves ``SEQ`` + 2), 6 sequence repeat (it carries ``SEQ`` - 1 and leaves ``SEQ``), 7 overhead CRC error (flip CRC bit 0 of the next overhead, whatever the client field). Each armed injection is done ``count`` + 1 times, once per packet or block, and the arm bit clears when it is done. A write with kind 0 never arms. An injection of kinds 1 to 6 for a client at or above the client count never matches and stays armed until ``INJECT`` is written again.

Receive calendar
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - RX_STATUS
     - R
     - 0
     - [0] frame locked, [1] block phase, [2] calendar in use, [3] switch armed, [13:8] frame index
   * - 0x0004
     - OH_CRC_ERRORS
     - R, W clears
     - 0
     - overheads with a bad CRC
   * - 0x0008
     - FRAME_LOCK_LOSSES
     - R, W clears
     - 0
     - losses of receive frame lock
   * - 0x0100 + 4s
     - RX_CAL_A
     - R/W
     - 0x7F, not reset
     - slot s of receive calendar A, [6:0] as written
   * - 0x0200 + 4s in A, 0x0300 + 4s in B
     - RX_CAL_B
     - R/W
     - 0x7F, not reset
     - slot s of receive calendar B, [6:0] as written

Receive status is copied to ``clk_lane`` as a whole snapshot, so it stays readable while the receive clock is lost. No snapshot is taken during a receive reset. From at most four lane cycles after a receive reset asserts until the first snapshot loaded after it ends, ``RX_STATUS`` reads bits 0 and 3 as 0 and keeps its other fields, and the write guard keeps the calendar in use. A receive reset shorter than two lane cycles may not be seen on ``clk_lane``, and the status then only lags by a snapshot, as it always can. The first snapshot after the reset gives the receiver's phase and frame index again, and the calendar in use changes only when the receiver has taken a calendar from an overhead. From the gain of a lock until then, ``RX_STATUS`` reads locked with the calendar last taken while no block reaches a client (:doc:`receive`, section "Calendar in use"), and only ``OH_CRC_ERRORS`` and the lost packets show the wait. ``OH_CRC_ERRORS`` and ``FRAME_LOCK_LOSSES`` are cleared only by a lane reset or a write. A receive reset neither counts in them nor loses a count, except for an event in the receive cycle in which the reset asserts, which is counted once or not at all. Events less than three lane cycles apart are counted once, which the receiver never produces, because both kinds are at least a frame apart. The receive calendars hold 0x7F in every slot after configuration, and no reset clears them. A receive slot takes any value without the transmit calendar's checks, and an entry at or above the client count other than 0x7F demaps as no client. A write to the receive calendar in use answers a unit error and changes nothing. Until the receiver has taken a calendar from an overhead after a lane reset, no calendar is in use and both can be written.

Statistics
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000 + 64s + 8k
     - stream s, counter k, low word
     - R, W clears the row for k = 0
     - 0
     -
   * - 0x0004 + 64s + 8k
     - stream s, counter k, high word
     - R
     - 0
     -
   * - 0x8000 + 32c + 8k
     - client c, counter k, low word
     - R, W clears the row for k = 0
     - 0
     -
   * - 0x8004 + 32c + 8k
     - client c, counter k, high word
     - R
     - 0
     -
   * - 0xF000
     - STATS_CONTROL
     - W
     -
     - [0] flush windows, [1] clear all
   * - 0xF004
     - STATS_STATUS
     - R, W clears
     - 0
     - [0] events lost: a receive event dropped in the checkers' queues or the crossing to the lane clock, or a packet start dropped at a full start queue

.. list-table::
   :header-rows: 1

   * - k
     - Stream counter
     - Client counter
   * - 0
     - TX_PACKETS
     - FOREIGN_FRAMES
   * - 1
     - RX_PACKETS
     - HEADER_ERRORS
   * - 2
     - RX_LOST
     - ORDER_ERRORS
   * - 3
     - RX_LATE
     - FCS_ERRORS
   * - 4
     - RX_DUPLICATE
     -
   * - 5
     - RX_FCS_ERRORS
     -
   * - 6
     - LATENCY_SUM
     -
   * - 7
     - LATENCY_MIN (low word), LATENCY_MAX (high word)
     -

Stream s runs from 0 to ``STREAMS`` - 1 and client c from 0 to the client count minus one. Stream rows fill offsets 0x0000 to 0x2BFF in variant A and 0x0000 to 0x27FF in B, and client rows 0x8000 to 0x827F in A and 0x8000 to 0x89FF in B. Every counter is 64 bits and wraps. ``LATENCY_SUM`` adds each counted packet's latency in lane cycles, saturated at 0xFFFF_FFFF per packet, and ``LATENCY_MIN`` and ``LATENCY_MAX`` are 32 bits each and read 0 until the row's first counted packet. A client counter adds the 16-bit counts of its client's reports. What each counter counts is given in :doc:`statistics`.

Reading the low word of counter 0 of a row latches the whole row and returns that word, and every other word of that row is read from the latch, so no 64-bit value tears between two reads. The latch keeps its values through later updates of the row and through a clear of it, until the next latching read. A read of another word of a row that is not latched answers a unit error. Writing the low word of counter 0 clears the row, its sequence window included, and a write to any other word of a row answers a unit error. A latching read or a row clear is answered when its row has passed the counter pipeline, at most 21 cycles after the request reaches the unit.

The flush and clear all of ``STATS_CONTROL`` apply to every update issued after the cycle in which the write is answered. A lane reset clears every row, the latch and ``STATS_STATUS``, and a receive reset keeps them. Where a host access meets a counter update, a flush or a clear, the outcome is given in :doc:`statistics`, section "Where requests meet".

Where requests meet
-------------------

Host accesses never meet one another. The bridge runs one command at a time and the bus master has one access outstanding, so accesses take effect in command order. They meet the lane's own events as follows, where "the same cycle" is the cycle in which a write takes effect at its unit.

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - a read of ``TIME_LO`` or ``PPS_TIME_LO`` and a count step or PPS edge
     - the low word and the latched high word are taken in one cycle, so they belong to one value
   * - a ``LINK_CONTROL`` training request while a training runs
     - the training starts again, counts in ``LINK_RETRAINS`` and reports bit 4 in ``LINK_CAUSE``
   * - a ``LINK_RUN_MIN`` or ``PAIR_STATUS`` read and the training step that changes the register
     - the fields cross to ``clk_lane`` bit by bit, so a read within a few cycles of the change can return a mix of old and new bits. ``LINK_RUN_MIN`` changes once per training, at the end of the sweep, so a second read returns a value that existed.
   * - a ``CAL_STATUS`` read and the end of a switch
     - the read returns either the state before the switch with bit 16 clear or the state after it with bit 16 set, and in the first case the next read returns bit 16 set, so a switch is never missed
   * - an ``RX_CAL_READY`` write and a received switch request
     - an overhead taken before the write takes effect is acknowledged with the old bits, one taken in that cycle or later with the new
   * - a transmit calendar write and a switch
     - never meet, because a slot write is refused unless the switch is idle and the switch needs a ``CAL_CONTROL`` write to start
   * - an ``INJECT`` write and an injection done under the old setting that the injector has not yet counted
     - the new setting is taken whole, and the injection counts in ``INJECTED`` but not against the new count
   * - a receive calendar write and a receive calendar switch
     - the calendar in use seen by the register window lags the receiver by up to about a dozen lane cycles, so a write to the calendar that is just coming into use can be accepted and is used from the cycle it lands. A write to the calendar that a switch is armed to is accepted and takes part in the switch.
   * - a pacer ``STATUS`` write and a credit lost at 255 in the same cycle, which is a credit issued two cycles before the write's ``reg_ack``
     - the event wins, so ``OVERFLOW`` is set and the peak reads 255
   * - a ``GLOBAL_STATUS`` write and a take error in the same cycle, which is a take raised six cycles before the write's ``reg_ack``
     - the event wins, so ``TAKE_ERROR`` is set

The outcomes of stream setting writes that meet a packet start are given under "Packet builders" above, those of commits and runs that meet credits and takes in :doc:`pacing`, and those of the statistics in :doc:`statistics`.
