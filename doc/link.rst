Link logic
==========

The link logic puts the link frame on the alignment bit of every transmit word, trains the receive pairs, finds the link frame in the received words and decides when to train again. It is part of the shell and is the same in both variants. The line format it implements is in :doc:`specification`, sections "Link framing", "Link frame" and "Training", and its registers are listed in :doc:`interface`, section "Shell".

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Job
   * - ``tx_link``
     - ``clk_lane``
     - idle substitution, link frame and link CRC on the transmit word
   * - ``rx_link``
     - ``clk_rx``
     - receive control: training, link-frame sync, data mode and retraining
   * - ``rx_link_train``
     - ``clk_rx``
     - delay sweep and centring, bit slip and word alignment of the 19 pairs
   * - ``rx_link_frame``
     - ``clk_rx``
     - per-pair word delay, sync pattern, status byte and link CRC check
   * - ``link_crc``
     - either
     - CRC-16 over 132 bits per cycle, shared by transmit and receive
   * - ``rx_clock_monitor``
     - ``clk_lane`` and ``clk_rx``
     - flags a stopped receive clock
   * - ``link_status``
     - ``clk_lane``
     - link registers, and the crossing of receive status to ``clk_lane``

Transmit
--------

``tx_link`` registers the role's two blocks into ``word_tx[132:1]`` and the link-frame bit into ``word_tx[0]``, so a block leaves one cycle after it arrives. While ``role_in_reset`` is high both positions carry idle blocks (control header, type 0x1E, zero bytes). The block register has no reset and loads the idle blocks through its synchronous set, which costs no LUTs, so the shell must hold ``role_in_reset`` high whenever the role is in reset. The shell drives it from ``link_role_reset``, a copy of ``rst_lane`` in a flop of its own, so that the reset net of the block register stays beside the transmit link.

A 5-bit position counter walks the 32 words of the link frame. Positions 0 to 7 send 0xA7, 8 to 15 the status byte, and 16 to 31 the CRC of the previous link frame. The status byte is taken at position 0 and carries ``status_rx_not_aligned`` in bit 0, so a change of RX_NOT_ALIGNED shows from the next link frame.

The link CRC is linear, so after a word it is ``carry(crc) ^ absorb(data)``. ``link_crc`` registers the data term ``absorb`` one cycle ahead and folds it in on the next cycle, so the critical loop is the 16-bit ``carry`` term alone. Each output bit is the parity of a constant mask, and the masks are computed at elaboration from the bit-serial step in ``lane_pkg``. The result is ready two cycles after word 31. Transmit takes it at position 15 of the next frame, just before it is sent.

.. list-table:: ``tx_link`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``, ``rst``
     - in
     - ``clk_lane`` and an asynchronous reset
   * - ``tx_blocks[131:0]``
     - in
     - ``{position 1, position 0}`` from the role
   * - ``role_in_reset``
     - in
     - send idle blocks in both positions
   * - ``status_rx_not_aligned``
     - in
     - status bit 0, already on ``clk_lane``
   * - ``word_tx[132:0]``
     - out
     - registered transmit word, ``word_tx[0]`` the alignment bit

Receive
-------

``rx_link`` registers ``word_rx`` once and drives two blocks from it. ``rx_link_train`` works on the undelayed pair words during training. ``rx_link_frame`` runs each pair through its own word delay and then looks for the link frame on ``word[0]`` of the aligned word. The mode register of ``rx_link`` chooses between them.

.. list-table:: Receive states, as shown in LINK_STATUS
   :header-rows: 1

   * - State
     - Name
     - Left when
   * - 0
     - reset
     - the receive PLL is locked (synchronized ``rx_pll_locked``)
   * - 2
     - centring
     - every pair's delay has been swept and set to the middle of its longest run
   * - 1
     - bit alignment
     - every pair saw T in four consecutive words
   * - 3
     - word alignment
     - every pair saw M within four words of the last pair
   * - 4
     - wait for sync
     - the sync pattern was seen in two consecutive link frames
   * - 5
     - data
     - a retrain cause (below)

The states are passed in the order of the table. The codes are those of release 2.0, which had bit alignment ahead of centring, so host software keeps its decoding. Every training passes through state 0 for at least one cycle. That cycle pulses ``retrain_start`` with ``cause`` and moves to state 2, which loads every input delay to 0 (``delay_load``) and starts the training from the beginning. RX_NOT_ALIGNED (``rx_not_aligned``) is high in states 0 to 3 and low in states 4 and 5. ``aligned`` is its inverse.

Training
~~~~~~~~

The 19 pairs are trained in lock-step by one sequencer, with a few flops of decision per pair, so that no pair needs its own counters. Each pair word is compared with T and M, and with the word one training period (8 words) earlier, in a register stage ahead of the sequencer. Every retrain cause runs the same training:

#. Start. One ``delay_load`` pulse returns every pair's delay to 0. The delays only ever step up, so the DELAYF ``DIRECTION`` input is tied low.
#. Turnaround wait. The sequencer waits ``TURNAROUND_CYCLES`` so that the line device is sending training before the first position is judged.
#. Sweep. Every pair visits the delay positions 0 to 127 and each position is judged good or bad for it.
#. Shortest run. The shortest of the 19 longest runs is registered.
#. Return. The delays are loaded to 0 again and stepped up to the middle of each pair's longest run.
#. Bit alignment. The sequencer waits, watches 8 words and then slips every pair that has not yet seen T in four consecutive words. An aligned pair is no longer slipped. Eight words always contain a run of four T when the boundary is right, because the period is seven T and one M.
#. Word alignment. Each pair keeps the age of its last M, saturating at 7, and the ages start at 7. At the first cycle in which every pair's age is 3 or less, the last pair to see M has age 0 and every other pair's age is the number of words it leads by. That age becomes the pair's word delay (0 to 7).

The sweep spends ``STEP_WAIT_CYCLES`` + 8 + ``DWELL_WORDS`` cycles on each position. The sum must be a multiple of 8, which is checked at elaboration, so every position is a whole number of training periods. Position 0 starts right after the turnaround wait without a move. Every later position starts with one ``delay_move`` pulse on each pair that has not yet seen its synchronized CFLAG (``delay_limit``), so a pair at the end of its delay line stays there. The last ``DWELL_WORDS`` words of the position (the dwell, W) are each compared with the word 8 cycles earlier. The earliest word that a position uses reaches ``word_rx`` ``STEP_WAIT_CYCLES`` - 3 cycles after the ``delay_move`` pulse, which is 13 cycles at the default of 16. The path from the pulse to ``word_rx`` takes about 6 (two flops in ``rx_serdes``, the deserializer and its output register), so the default leaves 7 cycles for an IDDR71B latency longer than our model's.

Position *p* is good for a pair when all of the following hold:

- *p* is not 0.
- Every word of the dwell equalled the word one period before it.
- The last word of the dwell equals the last word of the dwell of position *p* - 1.
- The pair has not seen its CFLAG.

The first test rejects a sampling point near an edge. Such a sample does not repeat, because M has a transition at every bit. The second test finds an edge that a clean link crosses within one step without ever being unstable. The sample then moves from one bit to the next between two positions, and the word at a fixed point of the period changes, because the training stream never has more than five equal bits in a row. Positions are whole periods long, so the last words of two positions lie at the same point of the period and one stored word per pair serves the second test. Neither test needs the word boundary, which is why the sweep runs ahead of bit alignment. A long dwell catches a sample near an edge that repeats for a few periods. ``lane_top`` passes it down as ``LINK_DWELL_WORDS``, and the top-level testbench runs every case at the full build's 32 words, which cost 4 to 5% of a retrain case's wall time against 8.

Each pair keeps the start and length of its current run of good positions and of its longest run so far. A later run replaces the longest only when it is strictly longer, so the first of two equal runs is kept. A run that the range cuts at either end counts like a whole one when the longest is chosen. The middle of a run of length *L* lies at least *L*/2 from both of its ends, and an eye edge that lies beyond the range is further away still, so a cut run serves as well as a whole one of the same length.

The chosen delay is worked out in whole positions. The first position inside an eye is always judged bad, because the position before it lies in the closed region or shows the other pattern, so the run is taken to begin one position before its first good position. With *s* the first good position and *L* the run's length, the delay is:

- *s* - 1 + floor(*L*/2) for a run that touches neither end of the range, the middle of the positions inside the eye,
- one position more for a run that ends at position 127,
- one position less, when *L* is even, for a run that starts at position 1.

A run cut by the range has a real edge at one end only, so the last two rules set the delay half the run's length, rounded up, from that edge rather than from the middle. At 20 ps per step the worst phase leaves 41 steps of eye inside the range, and rounding towards the middle would leave 0.4005 ns to the real edge instead of 0.42 ns. Preferring whole runs would be wrong. On a clean link whose rising and falling edges reach the sampler a step or two apart, the sample crosses from one bit to the next over two positions, and the position between them can be periodic and equal to the one before it. That is a whole run of one position whose words are wrong (T reads 1111100 there), and a training that settled on it would fail bit alignment every time.

When the sweep ends, the shortest longest-run of the 19 pairs and its pair, the lowest pair number on a tie, are registered on ``run_min`` and ``run_min_pair`` and shown in LINK_RUN_MIN. They are updated after every sweep, including one that fails, so a pair without a good position shows a length of 0. Board bring-up reads from it how much eye the worst pair found.

The return loads every delay to 0, waits ``SETTLE_CYCLES`` and then runs rounds of one ``delay_move`` pulse followed by 4 cycles, so that MOVE is low between steps. No word is judged during the return. Each round moves every pair that has not yet reached its chosen delay, so at most 127 rounds are needed. The delay steps field of PAIR_STATUS gives the chosen delay.

A retrain sets RX_NOT_ALIGNED at once, but the line device sends data until the link frame that carries the bit has reached it and it has turned round. The specification bounds that turnaround (:doc:`specification`, section "Training"). The wait covers the longest path from the training start to the first training word at ``word_rx``:

.. list-table:: Turnaround wait in ``clk_rx`` cycles
   :header-rows: 1

   * - Part
     - At most
   * - RX_NOT_ALIGNED crossing to ``clk_lane``
     - 4
   * - wait for the next link-frame start, where ``tx_link`` takes the status byte
     - 32
   * - the link frame that carries the bit
     - 32
   * - the line device's turnaround, from the last word of that frame
     - 256
   * - transmit and receive pipelines, gearing and flight
     - 16
   * - total
     - 340

``TURNAROUND_CYCLES`` of 384 leaves 44 cycles over the total. The two clocks differ by at most 200 ppm, which changes 340 cycles by less than a tenth of a cycle.

A training fails in three cases:

- a pair has no good position in the sweep,
- a pair has not seen T after seven bit-alignment rounds, by which time every word boundary has been tried,
- word alignment has not found M on every pair within 32 cycles.

``rx_link`` then goes to state 0 for one cycle and pulses ``retrain_start`` with ``cause`` unchanged, and the training starts again from the delay load. LINK_RETRAINS therefore counts every attempt, and a pair that cannot be trained makes the link retrain without end, with no host action, for as long as the fault lasts. Transmit is never touched.

The waits are parameters of ``rx_link``. The settles are counted from the pulse on the output to the first word at ``word_rx`` that is judged or watched.

.. list-table:: Training timing in ``clk_rx`` cycles
   :header-rows: 1

   * - Step
     - Cycles
     - Default
   * - wait after a slip or a delay load
     - ``SETTLE_CYCLES``
     - 8
   * - turnaround wait
     - ``TURNAROUND_CYCLES``
     - 384
   * - settle after a delay step
     - ``STEP_WAIT_CYCLES``
     - 16
   * - dwell, words judged per position
     - ``DWELL_WORDS``
     - 32
   * - one sweep position
     - ``STEP_WAIT_CYCLES`` + 8 + ``DWELL_WORDS``
     - 56
   * - sweep of 128 positions
     - 128 x (``STEP_WAIT_CYCLES`` + 8 + ``DWELL_WORDS``)
     - 7,168
   * - shortest run, then the second delay load and its settle
     - 21 + ``SETTLE_CYCLES`` + 1
     - 30
   * - one return round
     - 5
     - 5
   * - return, at most 127 rounds
     - 635
     - 635
   * - one bit-alignment round
     - ``SETTLE_CYCLES`` + 11
     - 19
   * - bit alignment, at most 7 rounds
     - 7 x (``SETTLE_CYCLES`` + 11)
     - 133
   * - word alignment, at most
     - 32
     - 32
   * - whole training from ``retrain_start``, at most
     - the sum of the above
     - about 8,390 (107 us)

After word alignment, data mode follows once the line device has seen RX_NOT_ALIGNED clear in two link frames and returned at the start of the next one, and the receiver has seen two sync patterns. The link testbench of release 2.0 measured that tail at 120 to 150 cycles.

The interface to ``rx_serdes`` is per pair.

.. list-table:: ``rx_link`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``, ``rst``
     - in
     - ``clk_rx`` and the receive reset, asserted asynchronously
   * - ``word_rx[132:0]``
     - in
     - received word, pair k in bits 7k + 6 to 7k, bit 7k first
   * - ``delay_limit[18:0]``
     - in
     - CFLAG of each pair's DELAYF, synchronized here
   * - ``rx_pll_locked``
     - in
     - receive PLL lock, synchronized here
   * - ``train_request``
     - in
     - one-cycle pulse on ``clk_rx``
   * - ``slip[18:0]``
     - out
     - one-cycle pulse per ALIGNWD step
   * - ``delay_move[18:0]``
     - out
     - one-cycle pulse per delay step, always up
   * - ``delay_load[18:0]``
     - out
     - one-cycle pulse that returns the delay to 0
   * - ``rx_blocks[131:0]``, ``rx_valid``
     - out
     - aligned blocks, valid in data mode while in sync
   * - ``aligned``, ``rx_not_aligned``, ``link_sync``
     - out
     - training done, its inverse, link-frame sync
   * - ``state[2:0]``, ``status_byte[7:0]``
     - out
     - receive state and the line device's last status byte
   * - ``retrain_start``, ``cause[5:0]``
     - out
     - pulse at each training start, and its cause held until the next
   * - ``crc_error``
     - out
     - pulse for each link frame with a bad link CRC
   * - ``pair_status[246:0]``
     - out
     - 13 bits per pair, ``{word delay[2:0], slips[2:0], delay steps[6:0]}``, slips counted modulo 7, delay steps the chosen delay (0 to 127)
   * - ``run_min[7:0]``, ``run_min_pair[4:0]``
     - out
     - shortest longest-run of the last sweep in positions, and its pair, both changed only at the end of a sweep

.. list-table:: ``rx_link`` parameters
   :header-rows: 1

   * - Parameter
     - Use
   * - ``TURNAROUND_CYCLES``
     - turnaround wait, at least the total above
   * - ``STEP_WAIT_CYCLES``
     - settle after a delay step
   * - ``DWELL_WORDS``
     - dwell per position, a multiple of 8 and at least 32 in the full build, set from ``LINK_DWELL_WORDS`` of ``lane_top``
   * - ``SETTLE_CYCLES``
     - wait after a slip or a delay load

Every output that ``clk_lane`` samples comes straight from a flop.

Link frame and data
~~~~~~~~~~~~~~~~~~~

Each pair's word delay is a 16-word LUT RAM written every cycle. The read address trails the write address by the delay plus one, so no read meets a write and the latency is the same for every delay. A word reaches ``rx_blocks`` four cycles plus its pair's word delay after it was at ``word_rx``.

The sync search keeps the last 40 alignment bits. Sync is gained when the last 8 and the 8 from 32 words earlier both read 0xA7, and the word after the second pattern is position 8. In sync, the pattern is checked at position 7 and the status byte is taken at position 15. The CRC field is complete at position 31, where it is compared with the CRC that ``link_crc`` computed over the frame before. The comparison needs a frame that was received whole in sync, so the first check is at the end of the second full frame after sync, and the CRC field of the first frame after sync is never checked. ``rx_valid`` is high from the word after sync is gained.

Retraining
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - LINK_CAUSE bit
     - Cause
     - Condition
     - Seen by
   * - 0
     - sync lost
     - 4 consecutive bad sync patterns in data mode
     - ``rx_link``
   * - 1
     - CRC run
     - 8 consecutive link frames with a bad link CRC
     - ``rx_link``
   * - 2
     - clock lost
     - ``rx_clock_lost``, which resets ``rx_link``
     - ``link_status``
   * - 3
     - PLL lock lost
     - ``rx_pll_locked`` low in any state but 0, or a receive reset on lock loss
     - ``rx_link`` or ``link_status``
   * - 4
     - host
     - ``train_request`` from LINK_CONTROL
     - ``rx_link``
   * - 5
     - no sync after training
     - 256 link frames (8,192 cycles) in state 4
     - ``rx_link``

A good sync pattern or a good CRC clears its run. Causes that arrive in the same cycle are all recorded. A training that follows a receive reset starts with cause 0, because the reset clears ``rx_link``. ``link_status`` then shows the reset reason that it saw on ``clk_lane`` since the previous training start: bit 2 for a rising ``rx_clock_lost`` and bit 3 for a falling receive PLL lock. Either ``RESET_CONTROL`` bit restarts the receive PLL, so the training after it reports bits 2 and 3. A reset of the shell's lane domain clears LINK_CAUSE.

``rx_link`` never looks at the 66b sync headers, so header errors from the device under test pass through unchanged and never start a training. Transmit has no training and does not depend on the receive side.

Receive clock monitor
---------------------

A 2-bit counter on ``clk_rx`` gives a toggle with a period of four receive cycles. It has no reset and starts from its initial value, because it must keep running while the receive domain is held in reset. On ``clk_lane`` the toggle passes through ``sync_bit`` and an edge detector.

.. list-table::
   :header-rows: 1

   * - Event
     - Rule
   * - loss
     - ``rx_clock_lost`` rises after 64 lane cycles without an edge
   * - return
     - it falls after 64 lane cycles in which no two edges were more than 8 cycles apart
   * - lane reset
     - it is high, so the receive domain is released only after its clock has run for 64 cycles

The shell's reset control holds the receive reset while ``rx_clock_lost`` is high. The thresholds are parameters (``LOST_CYCLES``, ``RETURN_CYCLES``).

Link registers
--------------

``link_status`` answers the shell offsets 0x0010 to 0x00FC, which ``reg_master`` passes to it. It registers the request as it arrives, decodes the offset in a second stage and acknowledges three cycles after the request, so a counter clear or a training request takes effect two cycles after it. The registers themselves are defined in :doc:`interface`, section "Shell". The table gives what the hardware shows.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Behaviour
   * - 0x0010
     - LINK_STATUS
     - synchronized levels. A read while the state changes can see a mixed code for one cycle.
   * - 0x0014
     - LINK_RETRAINS
     - counts every ``retrain_start``, including the first after a reset, saturating at 2^32 - 1
   * - 0x0018
     - LINK_CRC_ERRORS
     - counts every ``crc_error``, saturating at 2^32 - 1
   * - 0x001C
     - LINK_CAUSE
     - cause of the last training, updated two lane cycles after its ``retrain_start`` arrives
   * - 0x0020
     - LINK_CONTROL
     - a write with bit 0 set sends one train request. A write with bit 0 clear does nothing.
   * - 0x0024
     - LINK_RUN_MIN
     - ``run_min`` and ``run_min_pair`` synchronized, as left by the last sweep. A read in the cycle in which they change can see a mix of old and new bits.
   * - 0x0040 + 4k
     - PAIR_STATUS
     - pair k, for k = 0 to 18, as left by the last training. The slip count is modulo 7, because seven slips bring the word boundary back to where it started.

The following answer ``reg_err``: a read of LINK_CONTROL, a write of LINK_STATUS, LINK_CAUSE, LINK_RUN_MIN or PAIR_STATUS, and any offset in 0x0028 to 0x003C or 0x008C to 0x00FC. A write to a counter in the same cycle as one of its events leaves the counter at 1. The counters and LINK_CAUSE live on ``clk_lane``, so they keep their values through a receive reset and are readable while ``clk_rx`` is stopped. Only a reset of the shell's lane domain clears them, not ``RESET_CONTROL``.

.. list-table:: ``link_status`` ports besides the register port
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``tx_pll_locked``, ``rx_pll_locked``
     - in
     - none
     - lock levels, synchronized here
   * - ``rx_clock_lost``
     - in
     - lane
     - from ``rx_clock_monitor``
   * - ``rx_aligned_lane``
     - out
     - lane
     - ``aligned`` synchronized, for the role and the status LED
   * - ``clk_rx``
     - in
     - rx
     - receive clock for the crossings
   * - ``rx_aligned``, ``rx_link_sync``, ``rx_state``, ``rx_status_byte``, ``rx_cause``, ``rx_pair_status``, ``rx_run_min``, ``rx_run_min_pair``
     - in
     - rx
     - levels from ``rx_link``
   * - ``rx_retrain_start``, ``rx_crc_error``
     - in
     - rx
     - pulses from ``rx_link``
   * - ``train_request``
     - out
     - rx
     - pulse to ``rx_link``

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Synchronizer
   * - ``aligned``, ``link_sync``, ``state``, ``status_byte``, ``cause``, ``pair_status``, ``run_min``, ``run_min_pair``
     - rx to lane
     - ``sync_bit`` in ``link_status``, each bit from a flop
   * - ``retrain_start``, ``crc_error``
     - rx to lane
     - ``pulse_cross`` in ``link_status``
   * - train request
     - lane to rx
     - ``pulse_cross`` in ``link_status``
   * - ``rx_not_aligned``
     - rx to lane
     - ``sync_bit`` in the shell, reset value 1
   * - ``rx_pll_locked``
     - PLL to rx and to lane
     - ``sync_bit`` in ``rx_link`` and in ``link_status``
   * - ``tx_pll_locked``
     - PLL to lane
     - ``sync_bit`` in ``link_status``
   * - ``delay_limit``
     - DELAYF to rx
     - ``sync_bit`` in ``rx_link``
   * - clock monitor toggle
     - rx to lane
     - ``sync_bit`` in ``rx_clock_monitor``

The multi-bit levels are quasi-static. ``pair_status`` changes only during training, ``run_min`` and ``run_min_pair`` only at the end of a sweep, and ``cause`` only at a training start, which is why LINK_CAUSE is taken two cycles after the pulse. Pulses through ``pulse_cross`` must be at least three target cycles apart. ``crc_error`` comes at most once per link frame (32 cycles) and ``retrain_start`` once per training.

Both sides of every ``pulse_cross`` take the lane reset and never the receive reset. A reset of one side alone would clear one toggle and leave the other, which shows as a false pulse (a false train request, or a training counted twice). The receive-side flops are released asynchronously to ``clk_rx``, which is safe because their input equals their reset value at that time: ``rx_link`` is itself in reset and sends no pulse, and the lane side sends none during its own reset.

Timing budgets
--------------

nextpnr does not time the edge clocks, and its SDF has no delay for the I/O buffers, the PLLs, the edge clock cells or the serializer and deserializer pads. ``scripts/io_timing.py`` prints what the SDF has for every pair of a routed run. In the eight routed runs of the first ``make full`` of shell revision 2, at f0556e6 (``runs/shell_revision2.md``), every transmit IOLOGIC gets its edge clock 0.400 ns after the PLL output and reaches its pad in 0.100 ns, in both banks, and every receive pair's pad-to-IDDR71B path is the same (``runs/io_budgets.md``). The routed share of every pair-to-pair skew is therefore 0 ns, and the budgets rest on assumed figures for the rest.

Transmit budget
~~~~~~~~~~~~~~~

The 19 data pairs and ``tx_clk`` must reach the line device within its deskew window. The specification gives the window no number. We assume 0.5 UI (0.914 ns) of total spread, which a receiver that samples every pair at one phase of the forwarded clock and needs half a bit for its own sampling window and jitter could accept.

.. list-table::
   :header-rows: 1

   * - Contributor, spread over the 20 pairs
     - Spread
     - Source
   * - edge clock routing and IOLOGIC to pad, banks 6 and 7
     - 0 ns
     - routed, every run of f0556e6
   * - ODDR71B and LVDS driver, data against clock, +-0.16 ns
     - 0.32 ns
     - assumed, the aligned transmit example of the ECP5 high-speed I/O technical note
   * - edge clock bridge, bank 6 against bank 7
     - 0.20 ns
     - assumed
   * - package, ball to ball
     - 0.10 ns
     - assumed
   * - board, pairs matched in length
     - 0.05 ns
     - assumed
   * - total
     - 0.67 ns (0.37 UI)
     -
   * - window
     - 0.914 ns (0.5 UI)
     - assumed
   * - margin
     - 0.244 ns
     -

A line device with a deskew of its own widens the window. None of the figures has been checked against a data sheet.

Receive budget
~~~~~~~~~~~~~~

Training removes three kinds of offset per pair:

.. list-table::
   :header-rows: 1

   * - Offset
     - Removed by
     - Range
   * - whole bits against the word boundary
     - ALIGNWD, two bits per slip
     - any, at most six slips
   * - whole words between pairs
     - word delay from the age of M
     - spread below four words (28 UI, 51.2 ns)
   * - within a bit
     - DELAYF, 127 steps of an assumed 25 ps
     - 3.175 ns, more than UI + eye (2.76 ns, below)

The spread between pairs that the word alignment must absorb is 0.67 ns on the transmit figures above, with the line device in place of our serializers and banks 2 and 3 in place of 6 and 7, all assumed. The margin to four words is 50.5 ns.

Within a bit, the eye at the sampling point is taken as follows:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - UI
     - 1.829 ns
     -
   * - line device data against its clock, +-0.16 ns
     - -0.32 ns
     - assumed
   * - forwarded clock and receive PLL jitter
     - -0.15 ns
     - assumed
   * - IDDR71B sampling window
     - -0.40 ns
     - assumed
   * - one DELAYF step
     - -0.025 ns
     - assumed
   * - eye
     - 0.93 ns
     -
   * - drift after training (delay line, line device, board, PLL phase)
     - 0.25 ns
     - assumed

Nothing retrains until the link shows CRC errors, so the sampling point must stay 0.25 ns from both edges of the eye.

The eyes repeat every UI with 0.90 ns of closed region between them. A sweep that starts just after an eye's opening edge has to pass the rest of that eye, the closed region and one whole eye before it is sure of an eye with both edges. Any range of at least UI + eye (2.76 ns, 110 steps of 25 ps) therefore holds a whole eye at every board phase. The range of 127 steps at 25 ps is 3.175 ns, so every pair's longest run is at least as long as the eye. The edges of a clean link can reach the sampler up to two steps apart, and we allow two steps between the chosen delay and the middle of the eye. Every pair then ends at least 0.465 - 0.05 = 0.415 ns from both edges, 0.165 ns more than the drift.

A shorter step gives a shorter range. Once the range is shorter than UI + eye, some phases hold no whole eye, and the worst of them splits the range into two cut runs of equal length, (range - 0.90 ns) / 2. The middle of the longer run then keeps half its length from both edges, since the eye's true edge lies beyond the cut end.

.. list-table:: Margin of the worst board phase, every step size assumed
   :header-rows: 1

   * - Step
     - Range (127 steps)
     - Longest run
     - Half the run
     - Less two steps
     - Over the 0.25 ns drift
   * - 25 ps
     - 3.175 ns
     - 0.93 ns, whole eye
     - 0.465 ns
     - 0.415 ns
     - 0.165 ns
   * - 20 ps
     - 2.54 ns
     - 0.82 ns, cut
     - 0.41 ns
     - 0.37 ns
     - 0.12 ns
   * - 15 ps
     - 1.905 ns
     - 0.50 ns, cut
     - 0.25 ns
     - 0.22 ns
     - -0.03 ns

At 20 ps the range of 2.54 ns is short of 2.76 ns, and about 12% of the phases of each pair ((2.76 - 2.54) / 1.829) hold no whole eye. The worst of them still leaves a run of 0.82 ns and a margin of 0.41 ns. At 15 ps half the worst run equals the drift, so 15 ps is the shortest step that the method tolerates. Counted with the two steps of centring error, the limit lies nearer 16 ps. The step and this limit stay assumed until the line device and ECP5 data sheets have been read against them.

Verification
------------

``make -C tests/unit/link`` lints the four top modules with ``verilator --lint-only -Wall``, builds ``link_tb`` once in Verilator and runs it twice, as the loop test and as the phase sweep (``+sweep``). Both runs take about 50 s with the build. The testbench joins ``tx_link`` to ``rx_link`` through two models and runs ``link_status`` and ``rx_clock_monitor`` beside them. ``clk_rx`` has the lane period at a fixed phase offset and can be stopped.

The line device model reads the transmit link frame with its own bit-serial CRC. It turns from data to training a set number of words after the last word of the first link frame whose status byte has RX_NOT_ALIGNED set, and loops the transmit words back from the start of the link frame after two frames with the bit clear. The number is 256, the bound of the specification, except in the host retrain rounds of the loop test, which draw it from 1 to 256.

The channel model samples each pair's bit stream, so the eye and its edges come from the bits that are sent. A sample of bit *n* is taken at *n* UI + phase - delay x step. A crossing of the line lies at the bit boundary plus ``rise`` or ``fall``, by the kind of the transition, and a sample within ``jitter`` of a crossing that takes place reads a random bit. A sample between the rise and fall crossings of one boundary reads a wrong but repeatable pattern (T as 1111100). The model's error-free eye is therefore UI - 2 x ``jitter``, less the distance between the rise and fall crossings and the duty-cycle error.

.. list-table:: Channel model settings
   :header-rows: 1

   * - Setting
     - Meaning
   * - ``ui``, ``step``
     - 1,829 ps, and 25 or 20 ps per delay step
   * - ``jitter``
     - half the closed region around each crossing, 0 for a clean link
   * - ``rise``, ``fall``
     - offset of rising and falling crossings from the bit boundary
   * - ``duty``
     - odd bits are sampled this much later (duty-cycle error of the sampling clock)
   * - ``phase[k]``
     - sampling point of pair *k* at delay 0 (board phase)
   * - ``skew[k]``, ``offset[k]``
     - word skew, 0 to 3 words, and word boundary, which moves one bit a fixed time after a slip pulse with noise words in between
   * - ``stuck[k]``
     - pair stuck at 0 or 1, or noise only

The delay line runs from 0 to 127, raises CFLAG at 127 and follows ``DIRECTION`` for the training of release 2.0. The model gives the error-free region around any sampling point and, for a pair about to be swept, the shortest and longest longest-run that the sweep can find. The two differ where a stored word read in the closed region can match by chance, and where the model cannot know which word of the period the sequencer stores.

The loop test uses the assumed eye (jitter 450 ps, eye 0.929 ns) at 25 ps and board phases of 100 to 1,250 ps, which put exactly one whole eye in the delay range. It checks the training result of every pair (delay steps, slips and word delay, and a sampling point within two steps of the eye's middle and at least 0.41 ns from both edges), clean block transfer, the transmit link frame, idle blocks while the role is held, bad 66b headers passing with no retrain, a slipped pair giving exactly eight CRC errors and a retrain, three and four bad sync patterns, host requests (20 of them, checking every word delay after each), no sync for 256 frames, lock loss with and without a receive reset, a stopped receive clock, a receive reset alone, the counters and the register map, including an access in the first cycle after the lane reset. Every training of both runs is also checked for:

- the states 2, 1, 3, 4 and 5 in that order after ``retrain_start``,
- word alignment done within the training time bound at the instance's parameters,
- 127 ``delay_move`` pulses on every pair, one position apart, the first one the turnaround wait and one position after the ``delay_load``,
- the line device's last data word leaving it at least 50 cycles before the first move, so that position 0 is judged on training words.

The phase sweep runs one host retrain per phase in each configuration below, 16 phases unless the table says otherwise. In retrain *t* pair *k* takes phase (*k* + *t*) modulo the number of phases, so every pair meets every phase. At 20 ps the phases without a whole eye between positions 1 and 127 are swept again more finely, because the worst margin lies in a window of about 20 ps there. For every pair and phase it checks data mode, the final sampling point at least 0.41 ns from both edges of the model's eye (section "Receive budget"), the delay steps of PAIR_STATUS, and LINK_RUN_MIN against the runs that the model predicts, including the lowest pair on a tie. With the assumed eye at 25 ps it also checks that every pair ends within two steps of the eye's middle. On the clean links, where no sample is noisy, it checks every pair's delay against the rules of section "Training" applied to the runs that the model predicts, which includes keeping the first of two equal runs. In the last configuration the phases are chosen so that only one crossing lies inside the delay range, and the testbench checks that it does.

.. list-table:: Phase sweep configurations
   :header-rows: 1

   * - Configuration
     - Step
     - Model's eye
     - Phases
   * - eye 0.93 ns
     - 25 ps and 20 ps
     - 0.929 ns
     - 0 to 1,829 ps
   * - eye 0.93 ns, no whole eye in range (32 phases)
     - 20 ps
     - 0.929 ns
     - 1,162 to 1,398 ps
   * - eye 1.5 ns
     - 25 ps and 20 ps
     - 1.499 ns
     - 0 to 1,829 ps
   * - eye 0.93 ns, rise 50 ps after fall
     - 25 ps
     - 0.929 ns
     - 0 to 1,829 ps
   * - eye 0.93 ns, duty-cycle error 100 ps
     - 25 ps
     - 0.929 ns
     - 0 to 1,829 ps
   * - clean, rise two steps after fall
     - 25 ps and 20 ps
     - UI less two steps
     - 0 to 1,829 ps
   * - clean, duty-cycle error 50 ps
     - 25 ps
     - 1.779 ns
     - 0 to 1,829 ps
   * - clean, rise two steps after fall, one crossing in range
     - 25 ps
     - 1.779 ns
     - 1,360 to 1,782 ps

After the sweep, pair 7 is held at 0, then at 1, then sent noise only, for 40,000 cycles each. The training must start again at least four times with no host action, LINK_RETRAINS must count every start, LINK_CAUSE must keep the cause of the first, and every transmit word must carry the blocks of the cycle before with good link frames. Once the pair recovers the link must reach data mode by itself.

``make -C tests/unit/link sweep_2_0`` runs the same sweep on the training of release 2.0, taken from commit 0b56efd into the build folder and built with ``RELEASE_2_0`` defined, which connects ``delay_direction`` and leaves out LINK_RUN_MIN. There every pair takes phase *t* in retrain *t*, because one pair that cannot train stops the whole training. It is expected to fail, and it is not part of the default target. The record of both sweeps is ``runs/link_sweep.md``.

``make -C tests/unit/link four_state`` runs the loop test in Icarus, where it also checks that no control output of the four units is unknown after reset. It runs 7 of the 20 host retrains and takes 12 to 14 minutes, so it is not part of the default target.

``tests/unit/link/mutants.sh`` plants each fault of ``mutants.txt`` in a copy of the RTL and fails if any copy passes ``link_tb``. A copy counts as caught only when it fails a check that an unchanged copy passes, and a copy that passes the loop test also runs the phase sweep. ``make -C tests/unit/link ooc`` synthesizes each top module alone and places and routes it out of context at 104 MHz.

The unit tests do not use the IDDR71B and DELAYF models, the two clocks do not drift against each other, the jitter is a closed region of fixed width rather than a distribution, and the line device is a model written here rather than the pin-level model of the top-level testbench.
