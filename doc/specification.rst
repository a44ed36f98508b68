Lane specification
==================

The lane sends a calendar-slotted stream of 66b blocks to the line device and checks the stream that comes back. Two variants are built from one source tree and differ only in the role behind a fixed shell.

.. list-table::
   :header-rows: 1

   * - Figure
     - Variant A
     - Variant B
   * - Slots per frame (``SLOTS``)
     - 20
     - 80
   * - Clients, one slot each
     - 20
     - 80
   * - Streams (``STREAMS``)
     - 176
     - 160
   * - Most streams of one client (``PER_CLIENT``)
     - 9
     - 2
   * - Calendar round
     - 10 cycles
     - 40 cycles
   * - Client blocks per frame
     - 1,024
     - 256
   * - Header template per stream (``TEMPLATE_BYTES``)
     - 128 bytes
     - 64 bytes

The variant is chosen by the top-level parameter ``VARIANT`` (0 for A, 1 for B). Every other figure in this document is the same in both.

Pacing, the chooser and the rate target are specified in :doc:`pacing`. Ports, the host protocol and the register map are in :doc:`interface`.

Streams
-------

A stream number is 8 bits, and the signature carries it in two bytes, the first of them 0. Streams 0 to 159 are numbered in runs of equal size per client: stream *s* belongs to client *s* / 8 with index *s* mod 8 in variant A, and to client *s* / 2 with index *s* mod 2 in variant B. In variant A, stream 160 + *c* is the ninth stream of client *c* (index 8) for clients 0 to 15. Clients 0 to 15 therefore carry nine streams and clients 16 to 19 eight. Going the other way, index *i* of client *c* is stream 8 *c* + *i* for *i* below 8 and stream 160 + *c* for *i* = 8 in variant A, and stream 2 *c* + *i* in variant B.

Every unit that derives a client and index from a stream number, or a stream number from a client and index, uses this one map (``lane_pkg``). The ninth streams are numbered after the others rather than beside their clients, so streams 0 to 159 keep the registers, template addresses and statistics rows that a build of 160 streams gives them, and host software and stored setups for 160 streams carry over. A stream number of ``STREAMS`` or more names no stream. A register access to it answers a unit error, and a received frame is foreign if the two stream bytes of its signature, read as one 16-bit number, are ``STREAMS`` or more.

Block format
------------

A 66b block has bits 0 to 65. Bits 0 and 1 are the sync header and bit 0 is sent first. A data block has bit 0 = 0 and bit 1 = 1, a control block bit 0 = 1 and bit 1 = 0. Any other header is a header error. Payload byte *k* (0 to 7) is bits 2+8k to 9+8k, least significant bit first. Byte 0 of a control block is the block type.

We use the 10GBASE-R block types and nothing else:

.. list-table::
   :header-rows: 1

   * - Block
     - Header
     - Byte 0
     - Bytes 1 to 7
   * - Idle
     - control
     - 0x1E
     - 0x00
   * - Start
     - control
     - 0x78
     - 0x55 x 6, 0xD5
   * - Data
     - data
     - frame byte
     - frame bytes
   * - Terminate with *k* data bytes
     - control
     - 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF for k = 0 to 7
     - *k* frame bytes, then 0x00
   * - Overhead
     - control
     - 0x4B
     - see below

Line format
-----------

Every lane cycle (12.8 ns, 78.125 MHz) carries two blocks each way, called position 0 and position 1. Position 0 is the earlier of the two on the line.

A frame is one overhead cycle followed by ``DATA_CYCLES`` = 10,240 data cycles, 10,241 cycles or 131.085 us in all. Testbench builds shorten ``DATA_CYCLES`` to a multiple of 40. Data cycle *i* (0 to ``DATA_CYCLES`` - 1) carries slot 2i mod ``SLOTS`` at position 0 and slot (2i + 1) mod ``SLOTS`` at position 1, so slot *s* always sits at position *s* mod 2.

A calendar maps each slot to a client (0 to ``SLOTS`` - 1) or to no client (0x7F). A client holds at most one slot. The slot of client *c* carries that client's 64b/66b stream, and a slot with no client carries idle blocks. Each direction has two calendars, A and B. One is in use and the host writes the other.

Forty frames form a multiframe, numbered by the frame index 0 to 39 carried in the overhead. The index of the first overhead sent after a lane reset is free, and a receiver takes the multiframe position from the indexes it receives.

Overhead blocks
~~~~~~~~~~~~~~~

The overhead cycle carries OH0 at position 0 and OH1 at position 1. Fields are given as payload bit ranges, payload bit *j* being block bit 2 + j.

.. list-table:: OH0
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - type
     - 0x4B
   * - 15:8
     - marker
     - 0xC5
   * - 21:16
     - frame index
     - 0 to 39 within the multiframe
   * - 22
     - C
     - calendar in use, 0 = A, 1 = B
   * - 23
     - RDI
     - our receiver is not frame locked
   * - 24
     - SR
     - switch request valid
   * - 25
     - SRC
     - requested calendar
   * - 33:26
     - SRN
     - switch number of the request
   * - 34
     - SA
     - acknowledge valid
   * - 35
     - SAC
     - acknowledged calendar
   * - 43:36
     - SAN
     - acknowledged switch number
   * - 44
     - SP
     - switch pending at the next multiframe boundary
   * - 45
     - SPC
     - calendar that will be in use after it
   * - 63:46
     - reserved
     - 0

.. list-table:: OH1
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - type
     - 0x4B
   * - 15:8
     - marker
     - 0x3A
   * - 23:16
     - A0
     - calendar A entry of slot 2f (f = frame index)
   * - 31:24
     - A1
     - calendar A entry of slot 2f + 1
   * - 39:32
     - B0
     - calendar B entry of slot 2f
   * - 47:40
     - B1
     - calendar B entry of slot 2f + 1
   * - 63:48
     - CRC
     - CRC-16 over the overhead

An entry is the client number in bits 6:0 (0x7F for no client) with bit 7 zero. Slots beyond ``SLOTS`` read 0x7F, so variant A fills frames 0 to 9 and variant B frames 0 to 39.

The overhead CRC is CRC-16 with polynomial 0x1021 and initial value 0xFFFF, without reflection or final inversion. It is computed bit serially over OH0 payload bits 8 to 63 in increasing order and then OH1 payload bits 8 to 47, and the result's bit *i* is sent in OH1 payload bit 48 + i. The bit-serial step is ``feedback = crc[15] ^ bit; crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 0)``. The same CRC-16 is used for the signature check and the link CRC below.

Calendar switch
~~~~~~~~~~~~~~~

A switch is hitless. The host writes the standby calendar and asks for a switch to it. Every switch gets a new 8-bit switch number, one more than the previous one.

#. Request. Each overhead carries SR = 1 with the target calendar in SRC and the number in SRN.
#. Acknowledge. With acknowledge on, the transmitter waits for a received overhead with a good CRC, taken while receive is frame locked, whose SA = 1, SAC equals the target and SAN equals the current switch number. Any other acknowledge is ignored, so a stale acknowledge from an earlier switch, with or without acknowledge, is never taken. With acknowledge off, the transmitter waits for the programmed number of multiframe boundaries instead (at least one).
#. Announce. From the next frame with index 0, every overhead of one whole multiframe carries SP = 1 and SPC = target, with SR still set.
#. Switch. The following frame with index 0 is the first one sent with the target calendar, and its C bit names it. SR and SP return to 0.

The far end acknowledges a request for calendar *T* with switch number *n* by sending SA = 1, SAC = T, SAN = n in every overhead once its own receive calendar *T* is ready. It acknowledges only the request that is on the line: a good-CRC overhead without a request, or with a request it cannot acknowledge, sets SA to 0 in its following overheads. An acknowledge therefore outlives its request only by the loop delay, and the switch number rejects one that is still in flight. Our lane is its own far end in a loopback. It acknowledges a request received on its receive side when the host has marked the receive calendar *T* ready (register ``RX_CAL_READY``). The host must clear the ready bit of a receive calendar before it rewrites that calendar, so that a far end never acknowledges with old contents.

The receiver follows the switch without trusting any single overhead:

- A good-CRC overhead with SP = 1 and SPC different from the receive calendar in use arms a switch to SPC.
- At the next frame whose index, counted by the receiver's own frame counter, is 0, an armed switch takes effect for that frame's data cycles.
- Two consecutive good-CRC overheads whose C bit differs from the calendar in use, with no armed switch, make the receiver take C from the second one onward. This recovers a receiver that missed every announcement.
- After frame lock is gained, the receiver takes C from the first good-CRC overhead.

An overhead with a bad CRC changes no receive state except the CRC error count, and the receiver's frame counter runs on through it. One damaged overhead therefore costs one overhead error and never a frame of misrouted blocks.

Receive frame lock
~~~~~~~~~~~~~~~~~~

The line device recovers the 66b stream from the device under test and knows the block boundary but not which block is position 0. The receiver treats the received blocks as one stream and searches for OH0 followed by OH1 at either block phase: OH0 at position 0 with OH1 at position 1 of the same cycle (phase 0), or OH0 at position 1 with OH1 at position 0 of the next cycle (phase 1). In phase 1 it delays the stream by one block and re-pairs it before demapping.

A pair of blocks is taken as an overhead when both have a control header, type 0x4B and their markers, whatever the CRC. The receiver is frame locked after two overheads found 2 x 10,241 blocks apart, and it loses lock after three consecutive expected overheads are missing. The frame index comes from good-CRC overheads and otherwise counts on.

Packet format
-------------

Each client stream is a sequence of packets separated by idle blocks. A packet of L frame bytes is a start block, floor(L/8) data blocks and a terminate block with L mod 8 frame bytes, followed by at least one idle block. It therefore takes floor(L/8) + 3 client blocks including one idle block: 11 for 64 bytes, 77 for 594 and 192 for 1518.

Frame bytes are numbered from 0. L is 64 to 9,216, and the header length H is 0 to ``TEMPLATE_BYTES`` and at most L - 22.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Content
   * - 0 to H - 1
     - the stream's header template
   * - H to L - 23
     - fill, byte *i* = *i* mod 256
   * - L - 22 to L - 5
     - signature
   * - L - 4 to L - 1
     - FCS, the Ethernet CRC-32 over bytes 0 to L - 5, sent least significant byte first

The signature sits at a fixed distance from the end, so a checker finds it without knowing the template. Its fields are big-endian:

.. list-table::
   :header-rows: 1

   * - Signature bytes
     - Field
   * - 0 to 3
     - pattern 0xD1BB1E66
   * - 4 to 5
     - stream number
   * - 6 to 9
     - sequence number
   * - 10 to 15
     - timestamp, the 48-bit time count when the start block left the builder
   * - 16 to 17
     - check, CRC-16 (as for the overhead) over signature bytes 4 to 15 in order, each byte least significant bit first, sent high byte first

A frame whose signature has the wrong pattern or check or names a stream of ``STREAMS`` or more, or that is shorter than 26 bytes, is foreign. It is counted for its client and never touches stream state, so a router's own ARP or LLDP frames cost nothing but a foreign count.

Each stream's sequence number starts at its ``SEQ`` register value and goes up by one for every packet started, wrapping at 2^32.

Receive checks
--------------

The receive checker rebuilds each client's packets from its blocks.

- Header errors are blocks whose sync header is neither data nor control. They are counted per client and the packet they fall in is ended as an order error. They never cause retraining.
- Order errors are block sequences that the packet format does not allow (a data or terminate block outside a packet, a start block inside one, an idle block inside one, or a control block of an unknown type).
- A frame with a bad FCS is counted per client. If its signature is valid it is also counted per stream as an FCS error and does not enter the sequence check.
- A frame with a good FCS and a valid signature is a stream packet. Its latency is the receive time count at its start block minus its timestamp, in lane cycles, and includes the lane's own fixed pipeline delay.

Sequence check
~~~~~~~~~~~~~~

Each stream keeps its expected number E (one more than the highest number received) and a bitmap of which of the 64 numbers E - 64 to E - 1 have arrived. For a received number S:

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - first packet since the stream's statistics were cleared
     - in order, E = S + 1
   * - S = E
     - in order, E = S + 1
   * - E < S < E + 2^31
     - in order after a gap, E = S + 1, numbers E to S - 1 marked missing
   * - E - 64 <= S < E and S not yet received
     - late (out of order), marked received
   * - E - 64 <= S < E and S already received
     - duplicate
   * - S < E - 64
     - late
   * - a number leaves the window unreceived
     - lost

A swapped pair (0, 1, 3, 2) therefore gives one late packet and no loss, and a repeat (0, 1, 2, 3, 2) gives one duplicate. A packet that arrives after its number left the window is counted both lost and late. At the end of a run the host writes ``STATS_CONTROL`` with bit 0 set (flush), which counts every number still missing in every window as lost.

Expected numbers and statistics live on ``clk_lane``, so they survive a receive reset, and packets lost in an outage are counted once traffic returns.

Link framing
------------

Each direction carries a 133-bit word W every lane cycle over 19 LVDS data pairs geared 7:1 at 546.875 Mb/s, and one forwarded clock pair that sends 1100011 (first bit on the left) every cycle. W[0] is the alignment bit, W[66:1] the block at position 0 and W[132:67] the block at position 1, block bit *j* at W[1 + j] and W[67 + j]. Pair *k* (0 to 18) carries W[7k + 6:7k] and sends W[7k] first.

Link frame
~~~~~~~~~~

The alignment bit of 32 consecutive words forms a link frame F[0] to F[31].

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - F[7:0]
     - sync pattern 0xA7, F[0] = bit 0
   * - F[15:8]
     - status byte
   * - F[31:16]
     - link CRC of the previous link frame, F[16 + i] = bit *i*

The link CRC is the CRC-16 above, restarted at 0xFFFF at every link frame and run over W[132:1] of its 32 words in increasing bit order and word order. A slipped pair therefore shows as a link CRC error and not as a client error.

.. list-table:: Status byte
   :header-rows: 1

   * - Bit
     - Sent by the lane
     - Sent by the line device
   * - 0
     - RX_NOT_ALIGNED: our receiver wants training
     - the line device has lost our link frame
   * - 1
     - 0
     - the device under test's link is down
   * - 7:2
     - 0
     - 0

The receiver gains link-frame sync after the sync pattern is seen in two consecutive link frames, and loses it after four consecutive bad sync patterns. The CRC of the first link frame after sync is not checked.

Training
~~~~~~~~

While the lane's RX_NOT_ALIGNED bit is set, the line device sends a training sequence on every data pair instead of data. The sequence repeats every eight words: seven words T = 1111000 followed by one word M = 1010101 (first bit on the left). The seven rotations of T are distinct, and none equals a rotation of M.

The line device must turn round within a fixed time. It sends training words on every pair no later than 256 words after the last word of the first link frame whose status byte carries RX_NOT_ALIGNED set. The receiver judges no step of its sweep before this bound has passed.

The receiver sets RX_NOT_ALIGNED and trains every pair:

#. Wait. Load every pair's input delay to 0 and wait for the line device's turnaround, so that no data is taken for training.
#. Sweep. Step every pair's delay through its whole range from 0. Judge each step by whether the pair's words repeat with the training period and equal those of the step before.
#. Centring. Set each pair's delay to the middle of its longest run of good steps, whether or not the range cuts that run.
#. Bit alignment. Slip the pair's word boundary one bit at a time (``ALIGNWD``) until T is seen in four consecutive words.
#. Word alignment. Find M on every pair and delay each pair by whole words (0 to 7) so that all pairs see M in the same cycle. The skew between pairs must be less than four words (28 UI), which is an assumed figure.

The training fails and starts again from the wait when a pair has no good step, when a pair never shows T, or when word alignment does not complete. Otherwise the receiver clears RX_NOT_ALIGNED. The line device returns to data at the start of a link frame after it has seen the bit clear in two consecutive link frames. If the receiver has no link-frame sync within 256 link frames, it trains again.

In data mode the receiver retrains only on evidence from the link itself: loss of link-frame sync, eight consecutive link frames with a CRC error, loss of the forwarded clock or of receive PLL lock, or a host request. Bad 66b sync headers come from the device under test and never cause retraining. The transmit side has no training and never stops for anything that happens on receive. Its pair-to-pair skew must stay inside the line device's deskew window, which is an assumed figure until the line device's datasheet exists.

Time base
---------

The time count is a free-running 48-bit binary count of lane cycles that nothing steps. Timestamps and latency use it. It crosses to ``clk_rx`` as a Gray code through a two-flop synchronizer and is registered again after decoding, so the receive side sees it late by two to four lane cycles.

Time of day is kept beside it. Each rising edge of ``pps_in`` latches the time count into ``PPS_TIME`` after a fixed delay of three lane cycles from the pin (two synchronizer flops and the edge detector), and the host writes the seconds that belong to that edge into ``PPS_SECONDS``. A PPS edge never changes a timestamp.

Resets
------

Each domain has its own reset, asserted asynchronously and released synchronously in that domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Cause
     - Effect
   * - host
     - power-up, loss of ``usb_clk``
     - the bridge's host side only; a command in flight is lost and the host repeats it
   * - lane
     - power-up, loss of transmit PLL lock, ``RESET_CONTROL`` bit 1
     - holds the whole role, including its receive side; transmit sends idle blocks and no overhead; the register bus answers role addresses with status 3
   * - receive
     - lane reset, loss of receive PLL lock, ``RESET_CONTROL`` bit 0
     - restarts the receive gearing, training and the role's receive side; expected sequence numbers, statistics and all registers are kept
   * - loss of alignment
     - link frame errors, see :doc:`link`
     - the training starts again and the role's receive side is held until the link is aligned; the receive PLL and gearing run on

No port accepts a transfer while the logic behind it is in reset. Every crossing FIFO has one reset that is asserted in both of its domains, and each side leaves reset only after it has seen the other side in reset, so no pointer survives on one side alone. The bridge answers a command issued while the lane side is in reset with an error, and it tags commands so that a response that arrives after its command has been answered is dropped.

Shell revisions
---------------

The shell is the part of the lane that both variants and every role change share: link gearing and training, clocking, host bridge, register bus and time base. The line device's firmware is qualified against one shell, and a field update loads a full image whose shell must not have changed. A shell revision is one such shell with its own placement lock and digests. The read-only register ``SHELL_REVISION`` (:doc:`interface`, section "Shell") gives the revision of the running image as a constant, the same in both variants. Shell 1, which releases 1.0 and 2.0 build, has no such register, and its offset answers a unit error, which host software takes as revision 1.

Revision 2 changes the receive training (section "Training"), the PLL reset width (:doc:`clocks`, section "Reset sequence") and the register answers of :doc:`interface`, section "Shell". Pins, clocks, I/O standards, the rest of the register map and the role interface are those of shell 1. Because a card must never change its shell in a field update, the revisions are kept apart:

- Shell revision 2 goes only into images for cards that are programmed with it from the start, with line-device firmware qualified against it.
- Cards in the field on shell 1 keep the images of release 2.0. Commit 0b56efd rebuilds them.
- A role change for a card on shell 1 is built on the shell 1 lock of that commit.

The host's update software reads ``SHELL_REVISION`` before it loads an image, refuses an image of another shell and chooses the line-device firmware that matches. The line device itself cannot read the register bus.

Resources
---------

The table compares each unit's synthesized size with the estimate for variant A. LUT4 equivalents count a LUT4 as one, a CCU2C as two and a 16 x 4 LUT RAM (DPR16X4) as four. Each DPR16X4 also takes the write port of a third slice, which is not counted. Every role unit is synthesized alone with yosys ``synth_ecp5 -nowidelut`` and the parameters that ``lane_role`` gives it, by ``scripts/unit_sizes.py``, at commit e85fb04 (release 3.0), with 176 streams in variant A and 160 in B. The shell row is the shell netlist of ``flow/synth_shell.sh``, the same for both variants. The totals are the stitched lane netlists of ``make synth`` at the same commit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate, LUT4
     - A, LUT4 eq.
     - B, LUT4 eq.
     - Estimate, block RAM
     - A, DP16KD
     - B, DP16KD
   * - shell (gearing, link, host bridge, register bus, time base)
     - 5,500
     - 4,832
     - 4,832
     - 8
     - 1
     - 1
   * - calendar engine, transmit and receive
     - 3,500
     - 2,216
     - 4,929
     - 8
     - 0
     - 2
   * - pacers and choosers
     - 24,000
     - 24,410
     - 18,994
     - 0
     - 2
     - 2
   * - packet builders
     - 5,600
     - 9,918
     - 10,390
     - 40
     - 40
     - 40
   * - error injector
     - 1,800
     - 339
     - 339
     - 4
     - 0
     - 0
   * - receive checkers and event merge
     - 7,000
     - 10,717
     - 9,682
     - 36
     - 0
     - 32
   * - statistics
     - 2,600
     - 4,223
     - 4,312
     - 24
     - 18
     - 18
   * - role register windows and overhead crossing
     - none
     - 404
     - 404
     - none
     - 0
     - 0
   * - total of the stitched netlist
     - 50,000
     - 56,840
     - 52,835
     - 120
     - 61
     - 95

The calendar row adds the transmit calendar (1,301 in A and 4,115 in B), the receive calendar (569 and 559) and its register store (346 and 255). The receive row adds the checkers (9,820 and 8,547) and the event merge (897 and 1,135). The units alone add up to about 1,000 LUT4 equivalents more than the role netlist of ``flow/synth_role.sh`` in both variants (49,050 against 48,003 in B), because a unit alone keeps logic behind inputs that ``lane_role`` ties off or leaves narrow, and because it skips the role's small-reset step. The row of a unit is therefore good for comparing units and changes to one unit, and the stitched totals are the figures held against the estimate.

After the release, two changes bring variant B inside its band (``runs/size_b.md``). The transmit calendar's slot lookup and schedule pick their first stage with one-hot words over the calendar and the low index bits (7c8349d), and each chooser's hold-off count has only the bits its levels need (828f2be). At 828f2be the transmit calendar alone counts 3,722 LUT4 equivalents in B and 1,247 in A, and the pacer array 18,528 and 24,416. The stitched netlists count 52,102 LUT4 equivalents (4.2% over the estimate), 55,684 flip-flops and 95 DP16KD in variant B and 56,783, 58,345 and 61 in variant A, with 55,532 and 62,093 LUT sites after packing. Release 3.1 (3bed753), which adds the receive calendar handshake of :doc:`receive` to these changes, counts 52,164 LUT4 equivalents in B (4.3% over) and 56,760 in A, with 55,594 and 62,070 LUT sites after placement (``runs/release-3.1.md``).

Variant A counts its 176 streams in these rows. Its sixteen further pacers, the extra chooser node of clients 0 to 15 and the wider client state are in the pacer row, which stands 410 over the estimate in A and 5,006 under it in B.

The two variants differ where the client count enters:

- Templates. Variant A keeps 128 template bytes per stream and variant B 64, so B's template and settings stores take 16 block RAMs instead of 24. The 8 that B frees hold its 80-client builder state, which in LUT RAM would cost about 2,000 LUT4 (:doc:`transmit`, section "Resources").
- Receive client state. Variant A's 20 clients fit the live-value table in LUT RAM (552 DPR16X4). Variant B's 80 clients take 32 block RAMs instead (:doc:`receive`, section "Resources").
- Calendars. Variant B's 80-slot calendars and their register lookups cost about 2,800 LUT4 more than variant A's 20-slot ones.
- Choosers. Variant A compares nine streams in eight nodes for clients 0 to 15 and eight streams in seven nodes for clients 16 to 19, and B two streams in one node. With 160 pacers in both variants, B's pacers were about 1,700 LUT4 smaller.

At f359f50 both variants stay within 3% of the 50,000 LUT4 estimate, and variant B within 1% of variant A. The timing work that followed (copied control flops, registered unit boundaries, staged lookups) brings the totals at 839afaa to 51,714 LUT4 equivalents and 55,533 flops in variant A and 51,568 and 56,594 in variant B, at 2502156 to 52,720 and 56,481 in variant A and 52,456 and 57,633 in variant B, and at ac997d9 (the shell's reset copies, yosys on one thread) to 52,736 and 56,481 in variant A and 52,472 and 57,633 in variant B, at 5be3fc7 (the builders' choice select split over two stages) to 52,736 and 56,497 in variant A and 52,199 and 57,581 in variant B, and at aa2afd3 (span copies in the pacers, byte tables and choice index copies in the builders, a two-stage entry lookup in the calendar, address flops in the statistics store, early decisions in the checkers) to 52,645 and 57,333 in variant A and 52,267 and 58,659 in variant B, 5.3% and 4.5% over the estimate. The netlists of 39c1368's RTL, which release 1.0 (3b1422b) builds, count 52,683 LUT4 equivalents in variant A and 52,183 in B, 5.4% and 4.4% over, with 57,665 and 55,545 LUT sites after packing. Release 3.0 (e85fb04) counts 56,840 in variant A and 52,835 in B, 13.7% and 5.7% over, with the rows above. Block RAM lies well under the estimate of 120 in both, because the checkers' state in variant A, the calendars, the injector and the host bridge need none or less than estimated. The LUT sites counted after packing are higher (56,565 in variant A and 54,496 in B at f359f50, 57,894 and 56,010 at 2502156, 57,910 and 56,026 at ac997d9, 57,918 and 55,761 at 5be3fc7), and are kept in the run records *Full-size runs*, *Routing with the block RAM rows* and *Routing without timing weights, the shell reset flops and the new lock* and *Seeds, shell islands, router weights and a lock taken from the best seed*.
