Design review
=============

The plan was reviewed twice against the requirements, each time by reviewers who had no part in it and who worked concrete cases through it. The table keeps every fault that was shown with a failing case, together with the faults that the protocol models found. A later change to the architecture gets the same review and adds its rows here. The change to 176 streams in variant A was reviewed in the same way and no fault was shown, so its row C1 gives the cases that were worked, with the pacer's set-over-clear rule that came with the change. Shell revision 2 (:doc:`specification`, section "Shell revisions") was reviewed in the same way. Four faults were shown, in rows V1 to V4, and each is fixed in the revision's design. The role changes on shell revision 2 (the receive calendar status under resets and the size of variant B) were reviewed in the same way, with the RTL of the receive calendar registers. Three faults were shown, in rows W1 to W3. Row W4 is a fault of release 3.1 in the receive calendar, shown afterwards with a failing case and fixed in release 3.2.

Severity is serious when the fault breaks a requirement in normal use, moderate when it breaks one in a corner that a user can reach, and minor otherwise. The last column names the test or run that shows each case. Whether it passes on the current design is recorded in :doc:`verification` and in the run records under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - IMIX in one variant A client (64, 594 and 1518 bytes at 7:4:1, full slot load). One 1518-byte packet holds the slot for 192 client blocks while the 64-byte stream earns a credit every 82, so no non-preemptive scheduler keeps that stream within one packet at every instant.
     - serious
     - The rate target is judged on each stream's packet count over a full run. The instantaneous bound is checked where the client's streams cannot block each other for longer than a period. Peak credits held is a statistic (:doc:`pacing`).
     - ``imix``, ``full_load`` and ``full/rate`` cases; pacer bench ``credit_schedule``, ``peak_credits``
   * - R2
     - A router's own ARP or LLDP frame ends in padding and would read as stream 0, sequence 0, timestamp 0.
     - serious
     - The signature carries a 32-bit pattern and a CRC-16 check. A frame that fails either is counted as foreign for its client and touches no stream state.
     - ``foreign`` case; receive bench ``foreign``
   * - R3
     - A lane time stepped by every PPS gives latencies off by up to 100 us at +-100 ppm, and a count that wraps at 78,125,000 flips 13 Gray bits at once.
     - serious
     - Timestamps use a free-running 48-bit count crossed as Gray code. PPS only latches the count.
     - ``pps_fast`` and ``pps_slow`` cases; host bench (time base)
   * - R4
     - Resetting one domain of a crossing FIFO with both pointers at 9 replays nine commands or shows 23 words in a 16-entry FIFO.
     - serious
     - One FIFO reset asserted in both domains with a handshake out of reset. The bridge tags commands and answers an error for a command caught by a lane reset.
     - ``resets`` case; crossing FIFO bench (six clock pairs) and its model ``cdc_reset.m``; host bench (bridge resets)
   * - R5
     - Retraining on bad 66b headers from the device under test, and expected sequence numbers cleared by a receive reset, so an outage's losses are not counted.
     - serious
     - Retraining only on link evidence. Sequence state and statistics live on ``clk_lane``.
     - ``bad_headers``, ``clock_loss`` and ``link_errors`` cases; receive bench ``rx_reset``; statistics bench (receive reset)
   * - R6
     - One state copy per write port needs three ports on a two-port block RAM, and two clients that shared a parity can meet after a switch.
     - serious
     - Two-write, two-read live-value table with four banks in builders and checkers.
     - ``make model`` (``client_state``); transmit bench (clients returned two and three cycles after their last block)
   * - R7
     - Pacers cost about 190 LUT4 each, not 150, so the transmit role at 176 streams overfills half the die.
     - serious
     - Pacers budgeted at 190 LUT4. The transmit role gets about 60% of the die.
     - run record *Pacer out-of-context timing*
   * - R8
     - Two /3.5 dividers on one side can come out of reset up to 13 UI apart, which transmit cannot recover without training.
     - serious if taken
     - A gearing build answers whether one SCLK serves both banks of a side.
     - run record *Gearing bring-up build*
   * - R9
     - Variant A's client state in flip-flops costs about 42 LUT4 per bit for two write and two read ports.
     - moderate
     - Variant A builds the live-value table from LUT RAM.
     - run record *Receive checkers and calendar out of context*; transmit resources in :doc:`transmit`
   * - R10
     - With the first credit one period after start, a stream can fall 1.998 packets behind.
     - moderate
     - The accumulator starts at D - N, so the first credit comes in the first cycle.
     - pacer bench ``first_credit``; ``rate_commit`` case
   * - R11
     - Writing N and then D runs an intermediate rate, which can burst credits for 25,000 cycles.
     - moderate
     - Shadow registers committed together, commit restarts the accumulator, D = 0 and N >= D refused.
     - pacer bench ``commit_restart``, ``refused_commit``; ``rate_commit`` case
   * - R12
     - A second switch can take the far end's acknowledge of the first one.
     - moderate
     - Request and acknowledge name the calendar and carry a switch number.
     - transmit bench (old acknowledge ignored by the next switch); ``switch`` case; ``make model``
   * - R13
     - A 64-bit counter read as two words tears when a carry lands between the reads.
     - moderate
     - Reading the low word of a row's first counter latches the whole row.
     - ``counter_carry`` case; statistics bench (64-bit read across a carry)
   * - S1
     - The line device pairs the blocks the other way round after about half of all block locks, so the overhead sits at position 1 and every slot is demapped wrongly, and a frame's even block count never corrects it.
     - serious
     - The receiver searches for the overhead at both block phases and re-pairs the stream with a one-block delay.
     - ``odd_offset`` case; receive bench ``lock1``
   * - S2
     - With the IMIX schedule, a run stopped at client block 290 leaves the 64-byte stream 1.5 packets short of rate x time, so about one stop in nine fails the target.
     - serious
     - A run ends at the end of credit issue, and the credits still held are then served, so the count equals the credits issued.
     - pacer bench ``drain``; ``imix`` and ``full/rate`` cases
   * - S3
     - An expected number alone cannot tell a late packet (0, 1, 3, 2) from a duplicate (0, 1, 2, 3, 2).
     - serious
     - Each stream keeps a 64-number bitmap beside its expected number. Loss is counted when a missing number leaves the window.
     - statistics bench (directed swap and repeat, random window traffic); ``dut_faults`` case
   * - S4
     - A later release built with a changed shell passes a check that compares only its two variants with each other.
     - serious
     - Digests of the shell's netlist, placement, pins and clock settings are committed at the first release, and every later build is compared with them.
     - ``scripts/shell_compare.py`` against ``runs/shell_digest.json`` in ``make full``
   * - S5
     - One bad overhead CRC at the first frame of a new multiframe makes the receiver demap a whole frame with the old calendar, or one flipped C bit does the same in any frame.
     - serious
     - The switch is announced in every overhead of the multiframe before it, and the receiver switches on its own frame count. A single overhead never changes the calendar.
     - receive bench ``switch_crc``; ``switch`` case; ``make model`` (``no_announce`` fault caught)
   * - S6
     - After a switch made without acknowledge, the far end's old acknowledge still names the calendar of the next request and is accepted.
     - serious
     - Switch numbers in request and acknowledge, and the far end drops its acknowledge when the request leaves the line.
     - transmit bench (stale, wrong and unaligned acknowledges ignored; acknowledge dropped with the request); ``switch`` case; ``make model`` (``no_switch_number`` fault caught)
   * - M1
     - The handshake model found that an acknowledge kept on the line until the next request matches the current switch number again once the number wraps.
     - serious
     - The far end acknowledges only the request that is on the line.
     - ``make model`` (switch_handshake, no_switch_number)
   * - B1
     - The receive budget, worked for a pair whose sampling point starts within the first 0.5 ns of an assumed 0.93 ns eye. The centring steps up from delay 0 to the opening edge and back by half, so the pair ends less than 0.25 ns from that edge, under the assumed drift. A pair that starts within one step of the edge keeps delay 0 and retrains to it.
     - serious
     - Shell revision 2 sweeps every pair's delay over its whole range from 0 and sets it to the middle of the longest run of good steps (:doc:`link`, section "Training"). The new shell gets a new lock.
     - phase sweep of the link unit bench (``tests/unit/link``), run record ``runs/link_sweep.md``
   * - C1
     - Variant A carries 176 streams in its 20 slots, streams 160 to 175 being the ninth stream of clients 0 to 15. Worked without a fault: streams 159, 160, 175 and 176 through the map both ways (client 19 index 7, client 0 index 8, client 15 index 8, foreign), nine 64-byte streams at exactly one slot (the other eight block for 88 client blocks against a period of 99), and the nine-stream chooser's fourth level against takes of one client at least 16 cycles apart. Separately, a pacer ``STATUS`` or ``GLOBAL_STATUS`` write in the cycle of a lost credit or a take error cleared the flag, so that event was never shown.
     - none shown; moderate for the clear
     - Streams 0 to 159 keep their client, index, registers, template addresses and statistics rows, and the stream index within a client is 4 bits. The chooser of a nine-stream client has a fourth pipeline level and a hold-off of four cycles. An event in the cycle of a clear sets its flag.
     - ``nine_streams``, ``nine_rate`` and ``nine_switch`` cases; ``full/rate``, ``full/limit_a`` and ``full/imix`` cases; the ``set_wins`` check of the pacer unit testbench (``tests/unit/pacer``), which fails on the RTL of release 1.0
   * - V1
     - The revision's centring, as first planned, preferred a run with both ends inside the range to one cut by the range. Take a clean link whose rising and falling edges reach the sampler 50 ps apart, so the sample moves from one bit to the next over steps 56 to 58, and the other crossings lie outside the range. Step 57 repeats every period and equals step 56, so it is a whole run of one step and wins, but T reads 1111100 and M 1111111 there. Bit alignment never finds T, and every retrain sweeps back to the same delay. This hits about a quarter of the phases of each pair, and a duty-cycle error of the sampling clock or a soft edge has the same effect.
     - serious
     - Centre on the longest run, cut or whole. The middle of a run of length *L* lies at least *L*/2 from both edges either way. The channel model gains rise and fall skew, duty-cycle error and soft edges, and the phase sweep also runs with an eye of 1.5 ns.
     - phase sweep of the link unit bench (``tests/unit/link``), run record ``runs/link_sweep.md``
   * - V2
     - A card in the field on shell 1 that is loaded with an image of shell revision 2 has its shell changed by a field update, which the board forbids.
     - serious
     - Revision 2 goes only into images for cards programmed with it from the start, with line-device firmware qualified against it. Cards on shell 1 keep the images of release 2.0, which commit 0b56efd rebuilds, and a role change for them is built on that commit's shell 1 lock.
     - :doc:`specification`, section "Shell revisions"; the release record
   * - V3
     - The revision was to let the line device's firmware read SHELL_REVISION, but the line device reaches the FPGA only through the link pairs and never sees the register bus.
     - minor
     - SHELL_REVISION serves the host's update software, which refuses an image of another shell and picks the line-device firmware to match. A unit error at its offset means shell 1.
     - register cases of the top-level testbench (``tests/cases/registers.case``), which read SHELL_REVISION
   * - V4
     - The stated margin held only for the assumed 25 ps step. At 20 ps the 127 steps span 2.54 ns, short of UI + eye (2.76 ns), and about 12% of the phases of each pair hold no whole eye. The worst of them still leaves a cut run of 0.82 ns and 0.41 ns of margin, but below about 15 ps the margin falls to the 0.25 ns of drift.
     - minor
     - The receive budget gives the margin at 25 and 20 ps and records 15 ps as the shortest step the method tolerates, all marked as assumed (:doc:`link`, section "Receive budget"). The channel model runs at both steps.
     - phase sweep of the link unit bench at 25 and 20 ps (``tests/unit/link``), run record ``runs/link_sweep.md``
   * - W1
     - Taking the reset off the status hold register alone does not make the status take safe. The lane copy holds frame index 31 and the receiver moves to 32. The hold loads 32 and the request passes the lane synchronizer, so the take's enable is high for the next lane edge. A receive reset about 0.5 ns before that edge clears the request synchronizer and the acknowledge, the falling enable reaches the index flops at different times, and the copy can end as 63 or 0 for the whole outage, because only the lane reset clears it. A hold without reset also reloads on the first receive edge of the reset, since both toggles are then 0. The event counts fail the same way, because their pulse crossings are cleared by the receive reset and the counters are not.
     - serious
     - The handshake and the event toggles are cleared only by the lane reset on both clocks, the hold has no reset, and the receive side loads the hold one cycle and toggles the request the next, never while the receive reset is asserted. Lock and armed are masked on the lane side from the receive reset to the next snapshot (:doc:`crossings`, section "Resets of the receive calendar registers"). The crossing check gains a reset-domain rule.
     - reset bench of the receive calendar registers (``tests/unit/rx``), which fails on the RTL of release 3.0; the reset-domain rule of the crossing check, which flags that RTL
   * - W2
     - Moving state of variant B into block RAM adds a DP16KD that the committed block RAM sites do not list. The pre-placement step rejects the netlist, the site generator finds no reference for the new memory, and the floorplan unit test fails.
     - moderate
     - A role change that adds or removes block RAMs takes the role's sites again from a placement of B with the committed shell lock and unbound role block RAMs, gives the new memory its floorplan row and runs A again on the new sites. The shell lock is not taken again.
     - floorplan unit test (``tests/unit/floorplan``) and the pre-placement step of ``make full``; release 3.1 added and removed no block RAM, so the sites were not taken again
   * - W3
     - The plan called B's block RAM spare "95 of 120", but B already uses 95, so a move of more than 31 blocks would break the block RAM half of the 5% band.
     - minor
     - B may use up to 31 more block RAMs, 126 in all.
     - the block RAM count in each routed run's report, 95 in B at release 3.1 against 126 (``runs/release-3.1.md``)
   * - W4
     - Release 3.1 demaps every locked data cycle with the calendar in use, which only the first good-CRC overhead after the lock replaces. In variant B with receive calendar A the identity, B a permutation of all clients and the far end on B, a receive reset followed by bad overhead CRCs until four frames after the relock gives clean clients 2 or 3 order errors and an FCS error each, because the frames in between are demapped with calendar A. A lane reset and a loss of lock without reset do the same with A or with the calendar of the previous lock.
     - moderate
     - No data cycle is demapped from the gain of the lock until a good overhead has named the calendar, so the outage costs lost packets and overhead CRC errors only (:doc:`receive`, section "Calendar in use").
     - ``relock_calendar`` case and unit test, which fail on release 3.1's ``rx_calendar.sv`` (``make relock-old`` in ``tests/top`` and ``tests/unit/rx``)
