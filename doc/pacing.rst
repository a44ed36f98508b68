Pacing
======

Every stream has a pacer that turns its programmed rate into credits, and every client has a chooser that offers one of its streams holding a credit to the packet builders. A credit lets the stream start one packet. The pacers, the choosers and the pacer register window make up ``pacer_array``, which runs on ``clk_lane`` with the active-high reset ``rst``. Rates are exact in lane cycles, and rate accuracy is judged against ``clk_lane``.

The unit takes one parameter, ``VARIANT``, and sizes itself from it. Streams belong to clients by the map of :doc:`specification`, section "Streams", so client *c* of variant A has nine streams (8 *c* to 8 *c* + 7 and 160 + *c*) for *c* below 16 and eight from client 16 on.

.. list-table::
   :header-rows: 1

   * - Figure
     - Variant A
     - Variant B
     - Limit
   * - ``CLIENTS``
     - 20
     - 80
     - 128
   * - ``STREAMS``
     - 176
     - 160
     - 256
   * - streams of one client
     - 9 (clients 0 to 15) or 8
     - 2
     - 2 to 9
   * - groups
     - 20
     - 20
     -

The streams are placed in 20 groups in both variants. Group *g* holds streams 8 *g* to 8 *g* + 7 and, in variant A for *g* below 16, stream 160 + *g*. A group is therefore the streams of one client in variant A and of four clients in B. Each group has its own copies of the reset, the takes and the register pulses (see `Resources`_).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk_lane``, ``rst``
     - in
     - lane clock and its reset
   * - ``reg_req``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``
     - in
     - register request, offset in the pacer window (the register port of :doc:`interface`)
   * - ``reg_ack``, ``reg_rdata[31:0]``, ``reg_err``
     - out
     - register response
   * - ``time_count[47:0]``
     - in
     - free-running count of lane cycles
   * - ``choice_valid[CLIENTS-1:0]``
     - out
     - client *c* offers a stream, registered
   * - ``choice_stream[CLIENTS-1:0][3:0]``
     - out
     - index of the offered stream within client *c*, 0 to 8 in variant A and 0 or 1 in B, registered
   * - ``take_valid[1:0]``, ``take_client[1:0][6:0]``, ``take_stream[1:0][3:0]``
     - in
     - the builder at position *p* started a packet of stream ``take_stream[p]`` of client ``take_client[p]``

Rate accumulator
----------------

A stream's rate is N/D packets per lane cycle, with 32-bit N and D and 0 <= N < D. The accumulator adds N in every cycle in which the stream runs. When acc + N >= D it issues a credit and subtracts D - N instead. A commit and the start of a run set acc to D - N, so a stream with N > 0 is issued its first credit in its first running cycle.

The accumulator stays in 0 <= acc < D, so after *k* running cycles it holds D - N + kN minus D times the credits issued so far. Counting cycle 0 as the first running cycle, the credits issued in cycles 0 to *t* are therefore, for N > 0,

   C(t) = floor((D + tN) / D) = 1 + floor(tN / D),

and with r = N/D

   0 < C(t) - r t <= 1.

Over a run of T cycles (cycles 0 to T - 1) the stream is issued C(T - 1) = 1 + floor((T - 1) N / D) credits, which lies in (rT - r, rT + 1 - r], so within one packet of r T. The count is exact and does not drift over any length of run. N = 0 is accepted and issues no credit.

We keep e = acc - (D - N) as a 33-bit signed value instead of acc. The credit test acc + N >= D becomes e >= 0, which is the sign bit, and the update is e + N without a credit and e + N - D with one. The register holds N and N - D, and the sign bit picks one of them inside the adder's carry cells, so the only one-cycle loop in the pacer is a sign bit driving a 33-bit carry chain.

Held credits and deadline
-------------------------

Each stream counts the credits it holds in 8 bits. A credit adds one a cycle after it is issued, so a credit in cycle *t* shows in the count from cycle *t* + 2. A take subtracts one a cycle after it lands, so a take raised in cycle *t* shows from cycle *t* + 4 (see `Takes`_). A credit that would take the count past 255 is lost and sets the stream's sticky ``OVERFLOW`` bit, and the count stays at 255. The peak count since the last clear is kept as a statistic.

The deadline count is the number of lane cycles until the stream's next credit, saturating at both ends. At commit a serial divider computes the period P = min(floor(D/N), 65535), with P = 65535 for N = 0. At every credit the count is loaded with P, and in every other cycle it falls by one until it reaches 0. Credits of a stream are floor(D/N) or floor(D/N) + 1 cycles apart, so the count equals the number of cycles to the next credit or exceeds it by one. A stream whose period exceeds 65,535 cycles shows less than its true time for the whole period.

Chooser
-------

The chooser of a client offers, among its streams that hold at least one credit, the one with the smallest deadline count. Equal counts go to the lower index. The comparison is a tournament of ``LEVELS`` = ceil(log2 *n*) registered levels for a client of *n* streams: 4 for the nine-stream clients of variant A, 3 for its eight-stream clients and 1 in variant B. A nine-stream tournament is padded to 16 leaves, and the empty leaves hold the largest key and never win, so the ninth stream meets the winner of the other eight in the fourth level. The offer in cycle *k* is the winner among the counts and deadlines of cycle *k* - ``LEVELS``, so a credit in cycle *t* can be offered from cycle *t* + 2 + ``LEVELS``. That is cycle *t* + 6 for a nine-stream client, *t* + 5 for an eight-stream client and *t* + 3 in variant B, inside the eight cycles the builders allow.

A take raised in cycle *t* lands in cycle *t* + 2 and lowers ``choice_valid`` for that client in cycles *t* + 3 to *t* + ``LEVELS`` + 3. From cycle *t* + ``LEVELS`` + 4 the offer reflects the decremented count. ``choice_stream`` is undefined while ``choice_valid`` is low.

Takes
-----

``take_valid[p]`` in cycle *t* means that the builder at position *p* started a packet of client ``take_client[p]`` with stream ``take_stream[p]``, the index within the client that ``choice_stream`` offered when the builder sampled it a few cycles earlier. The take names its stream because the offer can move to another stream between the sample and the take. The builders are placed across the die, so every group registers the take inputs, and every stream then registers whether the take names it. The take is judged in its landing cycle *t* + 2. It lands if the client's ``choice_valid`` is high in cycle *t* + 2 and the named stream holds a credit then, and the pacer decrements that stream's count. Both positions can take in one cycle for different clients, and the builders never take one client twice within 16 cycles.

A take that does not land, for a client whose ``choice_valid`` is low, a stream with no credit, an index that names no stream of the client or a client number past the last client, changes no count and sets the sticky ``TAKE_ERROR`` bit from cycle *t* + 6, where *t* is the cycle in which it was raised.

No credit is taken twice, whatever the builders' delay from sample to take. Let a take of client *c* land in cycle *L*.

- ``choice_valid[c]`` is low in cycles *L* + 1 to *L* + ``LEVELS`` + 1, so a second take of the client that lands in that window is refused and flagged.
- The count includes the first take from *L* + 2, and the offer, which sees counts ``LEVELS`` cycles old, includes it from *L* + ``LEVELS`` + 2. A second take that lands from then on finds the decremented count and lands only on a credit still held.
- The offers in cycles *L* - 1 and *L* have not yet seen the take. These are the cycles that the input and compare registers add, and by the two points above a take based on them cannot land on the same credit.

The compare register moved the landing one cycle later relative to the raise, but both guards are counted from the landing and use the count and ``choice_valid`` of the landing cycle itself. The chooser's hold-off starts from the landing in the same cycle (the hit is ``choice_valid`` and a held, named stream, without a register), which covers *L* + 1, and the count covers every later landing. The guard therefore does not depend on the delay from the raise. The testbench check ``take_once`` takes a stream that holds exactly one credit and names it again 1 to ``LEVELS`` + 6 cycles later, and the second take must leave the count at 0 and set ``TAKE_ERROR``.

In normal traffic none of this is reached. The previous take of a client was raised at least 16 cycles earlier and its hold-off ended at most ``LEVELS`` + 4 cycles after it, 8 for a nine-stream client. A builder samples the offer four cycles before it raises the take, so it always samples an offer that includes every earlier take. The named stream then still holds the credit at the landing, because only takes of the same client remove credits. Two takes of one client in one cycle, one from each position, are outside this contract, and the count then falls by one without a flag.

Run control and commits
-----------------------

Writing 1 to ``RUN`` starts a run. In the cycle of that write's ``reg_ack`` every stream restarts at D - N and every enabled stream issues its first credit, and ``RUN_START`` records ``time_count`` of that cycle. Writing 0 stops credit issue for every stream from the cycle of its ``reg_ack``, and ``RUN_STOP`` records ``time_count`` of that cycle, so ``RUN_STOP`` - ``RUN_START`` is the number of running cycles. A write that does not change ``RUN`` has no effect. Credits held at the stop are still offered and taken, so once they are drained every stream has started exactly the packets it was issued credits for.

The host writes ``SHADOW_N`` and ``SHADOW_D``, which are shared by all streams, and then ``COMMIT`` with a stream number. The commit copies both into the stream together with its enable bit, restarts its accumulator at D - N and loads its period. The new rate holds from the cycle of ``reg_ack``, and in a run the stream issues a credit in that cycle. Held credits and the deadline count are kept. A commit with D = 0 or N >= D is refused. It answers ``reg_err``, sets the stream's sticky ``REFUSED`` bit and leaves the stream unchanged. A commit to a stream number past the last stream answers ``reg_err`` and changes nothing.

Register window
---------------

The role places the window at 0x0002_0000. Stream registers are at 16 *s* + offset for stream *s*, which fills 0x0000 to 0x0AFF in variant A and 0x0000 to 0x09FF in B. Any other address, a write to a read-only register and a read of ``COMMIT`` answer ``reg_err``. Writes to registers marked "W clears" clear them whatever the data.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Content
   * - 0x0000 + 16 *s*
     - ``STATUS``
     - R, W clears
     - [7:0] credits held, [15:8] peak credits, [16] enabled, [17] ``REFUSED``, [18] ``OVERFLOW``. A write clears both sticky bits and sets the peak to the credits held. A credit lost in the cycle of the clear sets ``OVERFLOW`` and the peak to 255.
   * - 0x0004 + 16 *s*
     - ``PERIOD``
     - R
     - [15:0] period P
   * - 0x0008 + 16 *s*
     - ``RATE_N``
     - R
     - live N
   * - 0x000C + 16 *s*
     - ``RATE_D``
     - R
     - live D
   * - 0xF000
     - ``SHADOW_N``
     - R/W
     - N for the next commit
   * - 0xF004
     - ``SHADOW_D``
     - R/W
     - D for the next commit
   * - 0xF008
     - ``COMMIT``
     - W
     - [7:0] stream, below ``STREAMS``, [8] enable
   * - 0xF00C
     - ``RUN``
     - R/W
     - [0] run
   * - 0xF010, 0xF014
     - ``RUN_START_LO``, ``RUN_START_HI``
     - R
     - ``time_count`` in the run's first cycle. Reading LO latches HI.
   * - 0xF018, 0xF01C
     - ``RUN_STOP_LO``, ``RUN_STOP_HI``
     - R
     - ``time_count`` in the first cycle after the run. Reading LO latches HI.
   * - 0xF020
     - ``GLOBAL_STATUS``
     - R, W clears
     - [0] ``TAKE_ERROR``. A take error in the cycle of the clear leaves it set.

``STATUS`` returns the stream's state four cycles before ``reg_ack``. The clear of a ``STATUS`` or ``GLOBAL_STATUS`` write acts in the cycle before its ``reg_ack``, which is the cycle of the clear in the table. ``RATE_N``, ``RATE_D`` and ``PERIOD`` of a stream not committed since reset read 0. ``PERIOD`` is recomputed from the stored N and D by the commit divider when it is read.

.. list-table:: Access time, cycles from ``reg_req`` to ``reg_ack``
   :header-rows: 1

   * - Access
     - Cycles
   * - Shadow, ``RUN`` read, run times, ``GLOBAL_STATUS``, any access answered with an error in decoding
     - 3
   * - ``RUN`` write, ``STATUS`` write, refused commit
     - 5
   * - ``STATUS``, ``RATE_N``, ``RATE_D`` read
     - 8
   * - accepted commit
     - 40
   * - ``PERIOD`` read
     - 43

Every access spends one cycle in which the address is decoded into registered flags. An access that acts on streams spends one more, because the decoded pulse is registered beside the control before every group takes its own copy.

Reset
-----

``rst`` clears every stream's rate, enable, count, peak, flags and deadline, stops the run, clears ``SHADOW_N``, ``SHADOW_D``, the run times and ``TAKE_ERROR``, and lowers every ``choice_valid`` until a credit is held again.

The unit registers ``rst`` once more, in one copy for the register window, one for every group (its choosers and take inputs) and one inside every stream. Each copy is asserted at once with ``rst`` and released at the first clock edge after ``rst`` falls, and only the copies reset the unit. The unit therefore stays in reset for one cycle after ``rst`` falls. It accepts no register request while ``rst`` is high or in that cycle, and such a request gets no ``reg_ack``. A request in the second cycle after ``rst`` falls is served normally.

Rate target
-----------

The rate target is judged on each stream's packet count over a full run at full line rate. A run lasts from the ``RUN`` write of 1 to the write of 0, and all held credits are then served. The stream's started packets must then differ from r times the run time by at most one packet. By the count above they do, provided no credit was lost, which ``OVERFLOW`` would show.

A stricter, instantaneous bound asks that at every cycle *t* of the run the packets started so far, n(t), meet -1 < n(t) - r t <= 1. Because 0 < C(t) - r t <= 1 and n(t) = C(t) minus the credits held, the instantaneous bound holds exactly when the stream never holds two credits. A peak of at most 1 in ``STATUS`` over the run therefore shows that it held.

The IMIX case
~~~~~~~~~~~~~

Packets of one client cannot pre-empt each other, so the instantaneous bound cannot hold for every legal mix. A packet of L bytes takes floor(L/8) + 3 client blocks, one of them the idle block after it. Take a variant A client at full slot load (1,024 blocks in a frame of 10,241 cycles, one block every 10.001 cycles) carrying 64, 594 and 1518 byte packets at 7:4:1.

.. list-table::
   :header-rows: 1

   * - Stream
     - Blocks per packet
     - Period in client blocks
     - Rate N/D per lane cycle
     - P in cycles
   * - 64 bytes
     - 11
     - 577 / 7 = 82.4
     - 7,168 / 5,909,057
     - 824
   * - 594 bytes
     - 77
     - 577 / 4 = 144.25
     - 4,096 / 5,909,057
     - 1,442
   * - 1518 bytes
     - 192
     - 577
     - 1,024 / 5,909,057
     - 5,770

Seven, four and one packets take 7 x 11 + 4 x 77 + 192 = 577 blocks, which sets the periods. One 1518-byte packet holds the slot for 192 blocks, in which the 64-byte stream earns 192 / 82.4 = 2.33 credits and starts none. Before that packet starts, n - r t <= 1, so after it n - r t <= 1 - 2.33 < -1 whatever the scheduler does.

With the run starting at block 0 the chooser sends the 64-byte stream at block 0, the 594-byte stream at block 11, the 64-byte stream again at block 88 (its second credit came at block 82.4) and the 1518-byte stream from block 99 to block 290. The 64-byte stream's third and fourth credits come at blocks 164.9 and 247.3.

Suppose the run stops at block 290, about cycle T = 2,900. The 64-byte stream has then started 2 packets and been issued C = 1 + floor(2,899 x 7,168 / 5,909,057) = 4 credits, against r T = 3.52. It holds 2 credits (n - r t = -1.52), which it starts at blocks 291 and 302 once the 1518-byte packet ends, so it finishes with 4 packets, 0.48 above r T. A stop in mid-schedule never breaks the run rule, because draining serves every credit the run issued and the issued count is within one packet of r T.

When the instantaneous bound must hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Measure packet lengths L and periods P in client blocks, and let L_max be the client's longest packet. A credit of stream *i* waits for at most the rest of the packet in progress, up to L_max blocks, and for the credits of the other streams whose next credit is due no later than its own. Stream *j* has at most ceil(P_i / P_j) of those. Stream *i* therefore never holds two credits, and meets the instantaneous bound, if

   L_max + sum over j != i of ceil(P_i / P_j) L_j <= P_i

for every stream *i* of the client. The bound is checked, and must hold, for every client that meets this condition.

At full slot load the sum of L_j / P_j is 1, so the left side is at least L_max + P_i - L_i. The condition then holds only when all the client's streams share one packet length and one period. Eight 64-byte streams at 1/8 of a variant A slot each (period 88 blocks) meet it with 11 + 7 x 11 = 88, and nine at 1/9 each (period 99 blocks, N/D = 1,024 / 1,013,859) with 11 + 8 x 11 = 99.

It is not enough that L_max is no longer than every period. Two 64-byte streams (11 blocks) with a period of 33 blocks and one 240-byte stream (33 blocks) with a period of 99 blocks fill a slot exactly. From a common start the chooser sends them at blocks 0, 11 and 22, the long packet runs to block 54, and at block 55 the tie between the two short streams goes to the first. The second then still holds its credit from block 33 when its next one arrives at block 66.

Resources
---------

The per-stream state sits in flip-flops, which the device has in plenty, and the logic is kept to LUT4s. The two 32-bit values N and N - D, the 33-bit accumulator, the period, the deadline, the count and the peak take about 150 flip-flops.

- The accumulator update is one chain of 17 CCU2C with the choice of N or N - D folded into their LUTs, 34 LUT4 instead of 67 for a separate multiplexer and adder.
- The deadline is one chain of 9 CCU2C that loads P or decrements, with its carry out as the stop at zero.
- The held-credit count is one chain of 5 CCU2C that adds +1, -1 or 0, with its carry out as the saturation.
- The status readback gates the selected stream's word into a registered OR per client, about 7 LUT4 per stream. A registered copy per stream held in reset, as in release 1.0, needed 3,520 flip-flops in 176 reset groups in variant A, and the placer could not legalise it.

Every group has its own copies of the reset, the two takes (24 flip-flops), the commit, clear, refuse and run pulses, the enable bits and the stream select (5 flip-flops, the fifth matching the group's ninth stream), about 38 flip-flops a group and 760 for the array in variant A. Each copy drives only its own group, so the placer can put it beside the group's streams and the wire across the array ends at a flip-flop. Synthesis must not merge the copies, so their processes are marked ``keep``. Each stream also keeps ``holding`` as a flip-flop beside its count, its own reset copy, and one flip-flop per position that says whether the registered take names it, so the landing and the chooser's hit start from flip-flops of the client.

The rate words N and N - D, the period and the two enable bits reach the groups through one more copy per span of four groups, 5 spans and 410 flip-flops in either variant. A single flop driving 20 groups across the die gave a routed wire of 14.5 ns in variant B. These values are steady for the whole divide, so the extra stage loads the same values. The period is valid from the divider's done cycle, two cycles before a stream loads it, which is exactly the depth of the span and group copies.

The chooser costs a 17-bit comparison per tournament node, eight for a nine-stream client, seven for an eight-stream client and one in variant B, plus the multiplexers that carry the winning key. The ninth stream's key is carried through three registers to the last node. ``RATE_N`` and ``RATE_D`` are read from a copy in two DP16KD, written at every commit, because a read multiplexer over the live registers would cost about 43 LUT4 per stream.

The figures from synthesis and out-of-context place and route, and the timing margin, are kept in the run record *Pacer out-of-context timing*.

Verification
------------

The unit testbench runs variant A and variant B, and a build with the CCU2C models shipped with yosys. A reference model follows the arithmetic above with a 64-bit accumulator, applies every register effect in the cycle of ``reg_ack``, and plays two builders that take whenever a client offers a stream, at most once in 16 cycles per client. Every cycle it compares every stream's credit, deadline and count, and every client's offer.

.. list-table::
   :header-rows: 1

   * - Check
     - What must hold
   * - first_credit
     - every enabled stream issues a credit in the run's first cycle
   * - credit_schedule
     - every stream's credits and deadline match the model in every cycle
   * - credit_count
     - over a 200,000-cycle run each stream is issued 1 + floor((T - 1) N / D) credits, with T from ``RUN_STOP`` - ``RUN_START``, for rates including 1/1000, 4/3125, 999/1000, N = D - 1 near 2^32 and 0x89ABCDEF/0xFEDCBA98
   * - commit_restart
     - a commit during the run gives a credit in its ``reg_ack`` cycle and the closed-form count from there
   * - refused_commit
     - D = 0, N = D, N > D and a stream past the last answer ``reg_err``, set ``REFUSED`` and leave the rate and schedule unchanged
   * - edf_order, edf_ties
     - the offer is the earliest deadline of ``LEVELS`` cycles before, ties to the lower index, and ties occur
   * - take_drop
     - ``choice_valid`` is low in cycles *t* + 3 to *t* + ``LEVELS`` + 3 after a take raised in cycle *t*, and every take of the builder model finds the offer and a credit in its landing cycle
   * - take_named
     - the offer moves to another stream between a builder's sample and its take at least once, so the other checks see takes that name a stream other than the current offer
   * - take_once
     - a second take of a stream that held one credit, 1 to ``LEVELS`` + 6 cycles after the first, leaves the count at 0 and sets ``TAKE_ERROR``
   * - take_error
     - a take without an offer sets ``TAKE_ERROR`` and changes no count, a write clears it, and a take error in the cycle of that write leaves it set
   * - drain
     - held credits match the model every cycle, and after the stop every issued credit that was not lost is taken
   * - peak_credits, overflow
     - the peak follows the count up and stays after takes, a clear sets it to the count, the count saturates at 255 with ``OVERFLOW``, and a clear that meets a lost credit leaves ``OVERFLOW`` set and the peak at 255
   * - period
     - ``PERIOD`` reads min(floor(D/N), 65535), 0 before a commit
   * - registers
     - exactly one ``reg_ack`` per request, the access times above, every read value and error, and the latched high words
   * - reset
     - a reset in mid-run clears the rates, ``RUN`` and every offer, and a request in the second cycle after ``rst`` falls is served
   * - load_copies
     - whenever a group applies a commit, its copies of N, N - D, the period and the enable bits equal the shadows, the divider's period and the commit word
   * - ninth_stream
     - in variant A every ninth stream is taken, starts every credit it was issued less those lost, is issued the closed-form count of its own rate, one of them committed in mid-run, and reads back its own ``RATE_N`` and ``RATE_D``
   * - edf_nine
     - a nine-stream client offers the earliest deadline among nine, and its ninth stream both wins and loses
   * - membership
     - stream ``STREAMS`` - 1 is served and stream ``STREAMS`` refused for reads, ``STATUS`` writes and commits, and a take of an index that the client lacks (8 in an eight-stream client of A, 2 in B, and 15) changes no count and sets ``TAKE_ERROR``
   * - set_wins
     - ``TAKE_ERROR`` and ``OVERFLOW`` set in the cycle of their clear stay set, over a sweep of delays that spans the clear, and ``REFUSED`` likewise on a stream of its own, because the window serves one request at a time. A clear alone clears them.

Each check is shown to fail on a planted fault in a copy of the RTL (an accumulator that starts one step late, a credit test off by one, a wrong carry-cell function, a rate off by one, a commit that keeps its phase, N = D accepted, the latest deadline chosen, ties to the upper stream, a short hold after a take, a landing not gated by the offer, a hold-off started from the registered landing, a lost ``TAKE_ERROR``, takes ignored, a clear that keeps the peak, a wrapping count, a clear that drops the peak, a wrapping period, a wrong high word, rates kept over a reset, a span copy taken at the commit instead of before it, a take without a credit that lands, a take of the current offer in place of the named stream, a take at once after the sample, a ninth stream's landing left out of its group, a ninth commit applied to the next group, a ninth stream never chosen, a three-bit take index, a window of 160 streams, a commit of stream ``STREAMS`` accepted, and a clear that wins over ``OVERFLOW``, ``REFUSED`` or ``TAKE_ERROR``). Those are 32 faults, each named in ``tests/unit/pacer/mutants.py`` with the check that must fail. ``make -C tests/unit/pacer`` runs the testbench and ``tests/unit/pacer/mutants.py`` the planted faults.

The chooser is not checked against the builders here, and the IMIX and counterexample schedules above come from a block-level model of one client, not from this testbench.
