Protocol models
===============

Two protocols of the lane are model-checked in Murphi with rumur: the calendar switch handshake and the per-client state pipeline. ``make model`` runs both, and then three planted faults, which must each be caught: two in the handshake (``no_switch_number``, ``no_announce``) and one in the state pipeline (``return_one_cycle``). It is not part of CI. The verifiers run on ten threads (``MODEL_THREADS``), and the whole target took 66 s in the release run of e85fb04 (``runs/release-3.0.md``).

.. list-table::
   :header-rows: 1

   * - Model
     - Checks
     - Size
   * - ``model/switch_handshake.m``
     - no switch to a calendar the far end has not accepted, no frame demapped by the far end's receiver with a calendar other than the one sent, the receiver's frame counter
     - 4 switch numbers, 2 frames per multiframe, 2 overheads in flight each way
   * - ``model/client_state.m``
     - every block reads the newest state of its client (ownership of the live-value table, data and order)
     - 3 clients, a newest-or-older flag per stored copy, two positions

Switch handshake
----------------

The model has our transmitter, the far end with its receiver and its acknowledge, and our receiver, joined by two bounded channels of overheads. The host writes the standby calendar, the far end's host prepares a receive calendar, and the host asks for a switch with acknowledge on or off. Overheads can arrive with a bad CRC, at most one in each multiframe, the far end's receiver can be reset at any time, and our receiver can lose alignment at any time. Every message a state does not expect is taken and dropped by the rules, and the assertions fire on any wrong outcome.

What the model made us decide:

- The first version kept the far end's last acknowledge on the line until another request arrived. With the switch number wrapping, the model found a stale acknowledge that named the current number after a series of switches made with acknowledge off. The far end now acknowledges only the request that is on the line, and drops its acknowledge after a good overhead without one. This rule is in the specification, section "Calendar switch".
- A switch lasts at least two multiframes, which is far longer than the loop delay, so the model lets an acknowledge in flight be at most two switches old. With that bound the switch number is needed: the fault that ignores it is caught.
- The receiver must not follow the C bit of a single overhead. The fault that follows C at once, without the announcement, demaps a frame with the wrong calendar after one bad CRC.
- The host must clear a receive calendar's ready bit before rewriting it. The model assumes this procedure, because nothing on the line can tell the far end that the near end has new contents.

The model leaves out the multiframe length of 40 (it uses 2, which is the smallest at which an announcement can be lost and repeated), the 256 switch numbers (it uses 4) and the exact loop delay. It checks safety and deadlock, not that every switch finishes, because a channel that loses every acknowledge can hold a switch in its request state forever.

Per-client state pipeline
-------------------------

The model follows the checkers' pipeline cycle by cycle: a read is issued for the client of each position, the state comes back a cycle later from one of four banks selected by the live-value table or from the write-first forwarding path, the next state is computed, and it is written a cycle later through the position's own write port. Any calendar is allowed in which a client holds at most one position per cycle and returns no sooner than two cycles after its last block, which covers the return across an overhead cycle after a switch.

The builders' pipeline runs beside it on the same calendar, with the stages of the transmit notes. The loop state is read at the schedule and written four cycles later, and the fetch stage takes it from the write register or from the register of the cycle before when the selects compared in the read stage say so. The CRC register is read in the fetch stage and written three cycles later, and the decide stage takes it from the CRC write register of either builder when it matches. Each table has its own live-value table and write-first forwarding.

A stored copy carries no value, only a flag that is true while it holds the newest update of its client. An update clears the flag of every other copy of that client, in the banks and in the pipeline registers, so a stale read fails an assertion however many updates old it is.

No error is found with a return distance of two. With a return distance of one the model shows a block that reads state one update old, which is why the design relies on the overhead cycle between the last data cycle of one frame and the first of the next. With the CRC forwarding of the decide stage taken out, it shows a block that reads a CRC one update old.
