Protocol models
===============

The retry, ack, nak, credit and initialisation rules of the link, and the
transmit flit unit that carries them out, are checked by two Murphi models
before the RTL is written. ``make model`` builds both with rumur into
``build/model/`` and runs them outside CI. The generated C is compiled with
``cc -O2 -mcx16`` and each checker runs with ``MODEL_THREADS`` threads (4 by
default). A checker that reports an error, crashes or runs past 300 seconds
fails the target, and the target fails at once with a message if rumur is not
installed (Debian package ``rumur``).

Sizes
-----

Both models scale the sequence space from 256 to 8. The rules compare
sequence numbers only modulo the space, so what must be kept is the ratio of
the window to the space, and the model keeps the design's ratio of 1 to 4.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Design
     - Message model
     - Pipeline model
   * - sequence space
     - 256
     - 8
     - 8
   * - replay buffer and window
     - 64
     - 2
     - 2
   * - duplicate range (expected minus seq)
     - 1 to 128
     - 1 to 4
     - not modelled
   * - newer range (seq minus expected)
     - 1 to 127
     - 1 to 3
     - not modelled
   * - initial credit allowance
     - 64 (``seq_credit_init``)
     - 2
     - 2
   * - largest allowance ahead
     - 127
     - 3
     - not modelled
   * - flits in flight each way
     - about 48 cycles
     - 2
     - not modelled
   * - replay starts without progress before a retrain
     - 4
     - 2
     - not modelled
   * - core resets in one run
     - any
     - 2
     - none
   * - replay timer load
     - round trip plus margin
     - any time while a flit is unacknowledged
     - 2 cycles

A window of 2 is the smallest at which a nak can name a flit that is still in
the transmit pipeline while an older one is being replayed, and at which an
ack can free an entry that a replay has not yet reached. The message model
asserts the tighter bounds that hold when the window is respected (a duplicate
is at most one window old and a newer flit less than one window ahead), so the
halves of the space used by the receiver are wide enough at any size with the
same ratio.

Message model
-------------

``model/link_messages.m`` holds the two link ends and the channels between
them. Payloads flow from the sender to the receiver, and the receiver returns
null flits with ack, nak and credit. The channels are ordered, two flits deep
each way, and may corrupt or drop any flit in them. A corrupted flit loses its
fields, which the model undefines, as it does for every idle field. Either end
may reset its core alone, up to twice in a run, and either end may leave ACTIVE
for a retrain that keeps state at any time. Training is one step that both ends
take together. It ends with both ends ACTIVE, or with one end ACTIVE and the
other timed out, and it can end only when both channels are empty, because the
flits sent before a training precede its markers.

The receiver holds accepted payloads in a buffer of ``seq_credit_init``
entries, which its controller frees at any time, and every freed entry adds one
to the credit count. The host's own receiver frees the entry at once, which is
one of these schedules.

Every payload carries an identity. The model checks:

* the receiver takes exactly the next identity (no loss, repeat or reordering
  between link initialisations),
* an ack frees only payloads that the receiver has taken,
* a replay never reads a freed entry,
* the receiver's buffer never overruns, and no credit count arrives that is
  more than the allowance ahead of the payloads sent,
* every ack lies within the sender's window, and every payload flit is at most
  one window old or less than one window ahead of the receiver (a flit outside
  these is a message the state does not expect, and an error),
* no state where every rule leads back to itself (rumur's stuttering check),
* from every state the link can return to both ends ACTIVE, both init flags
  clear, nothing unacknowledged and credit available (a rumur liveness
  property, which stands in for progress under a fair channel).

A link initialisation discards the payloads that the sender still holds, so
the identity check restarts at each one.

The model leaves out payloads in the other direction (the same rules apply to
them), the nak bit's single-cycle timing, the lane set and fallback levels,
and the training's own phases and time-out.

Transmit pipeline model
-----------------------

``model/tx_pipeline.m`` is the transmit flit unit, one rule firing per core
clock edge, with its inputs chosen freely at each edge.

.. list-table::
   :header-rows: 1

   * - Register or table
     - Contents in the model
   * - input register (R1) and skid entry
     - up to two accepted payload identities, ``ctrl_tx_ready`` registered
   * - header and CRC stage (R2)
     - new payload, replayed flit or null flit
   * - flit output register (R3)
     - the flit with ack and credit fields, written to the replay buffer when
       it is a new payload
   * - replay buffer
     - two entries of sequence number and identity, single port
   * - read data register
     - the entry last read, held until R2 takes it
   * - replay control
     - next sequence number, last ack, replay pointer, replay timer, credits
   * - receive side
     - the ack and credit values that the next header carries

The crossbar takes R3 at every edge at full width and at every second edge at
half width, and the model starts once in each mode. An ack or nak may arrive at
any edge, with any value from the last ack to the last flit that the far end
has taken, and the far end may lose any flit. The far end returns credit
between edges, and the receive side's ack and credit advance by at most one
an edge.

The model checks:

* every flit that leaves R3 follows the previous flit or the latest ack without
  a gap, only the first flit of a replay steps back (by at most one window), and
  a new payload leaves only after every earlier flit has been sent again,
* every payload flit carries the identity of its sequence number, so an
  accepted payload is never lost, repeated or reordered,
* a new payload never overwrites a replay entry before its ack, and a replay
  reads only a written, unfreed entry with the sequence number asked for,
* no payload is accepted without a register to hold it,
* the ack and credit fields of every flit that leaves were current when it left
  R2 (at most one edge old at full width and two at half width) and never step
  back from the previous flit,
* no flit numbered at or before an ack leaves R3 more than 3 edges after the
  edge that takes the ack at full width, or 6 at half width. Each flit in R3,
  R2 or the read data register counts its edges from the first ack that frees
  its sequence number.

The model leaves out the CRC value, the nak bit, ``seq_link_active``, link
initialisation, the replay-failure count and retrain, and the throughput.
It has no progress check: with the liveness property the checker ran past
five minutes (1,840,000 states explored in 65 seconds, then about 2,400
liveness constraints proved a second with 1,830,000 remaining), and the
receive-side input changes the state at every edge, so rumur's stuttering
check cannot find a stuck pipeline either. A pipeline that stops is therefore
not detected by this model and is left to the testbench.

The replay read and the ack follow the design edge by edge. At each edge the
model first decides whether a nak or the timer starts a replay, and issues no
read at that edge. Otherwise a read is issued while a replay is active, R2 held
no unwritten payload before the edge, the replay pointer differs from the next
sequence number, and R2 moves at that edge. At half width the reads are
therefore issued at the edges at which R2 moves, and their data waits one edge
in the read data register. A replay decided at an edge at which R2 does not move drops the data
that waits.

The ack is taken after the read of its edge, so that read addresses the entry
at the pointer from before the ack. When the ack frees that entry, the pointer
moves to the entry after the ack. A replay ends when its pointer equals the
next sequence number and no read data waits, and data already read still
enters R2 at the next take and is sent.

Decisions
---------

The models fix these rules, which the plan leaves open.

.. list-table::
   :header-rows: 1

   * - Rule
     - Decision
   * - init flag
     - An end sets init at its own reset and clears it only when it receives
       a good flit in ACTIVE, which shows that the far end reached ACTIVE in
       the same training. Every training while either flag is set
       initialises both ends.
   * - payloads at a link initialisation
     - Every payload not yet acknowledged is discarded at both ends. Payloads
       accepted before the initialisation can be lost, never repeated or
       reordered.
   * - credit count at initialisation
     - The count starts at ``seq_credit_init`` less the entries the receiver
       still holds. The host's receiver holds none, so its count starts at
       ``seq_credit_init``.
   * - ack during a replay
     - An ack is taken after the read that its edge issues. When it frees the
       entry at the replay pointer, the pointer moves to the first
       unacknowledged entry, and the replay ends if none is left and no read
       data waits. The design follows the same rule (specification, Transmit
       pipeline).
   * - end of a replay
     - A replay runs until its pointer reaches the current next sequence
       number and its last read has entered R2, so a new payload that took a
       sequence number at the edge of a nak is replayed too. The design takes
       no new payload at that edge, which the model allows.
   * - nak with nothing to replay
     - A nak naming the last flit sent frees through it and starts no replay.
   * - replay timer
     - It reloads on ack progress, on a nak and on each replay start, counts
       down while a flit is unacknowledged, and starts a replay from the first
       unacknowledged entry at zero.
   * - replay buffer port
     - The write of a new payload (on its move from R2 to R3) has priority. A
       read is never issued while R2 holds a new payload, because that payload
       has a sequence number but is not yet written, nor at the edge that
       decides a replay. A read is issued only at an edge at which R2 moves,
       and its data waits in the read data register until R2 moves again.
   * - replay priority
     - While a replay is pending no new payload enters R2. A replayed flit
       enters R2 from the read data register and gets its ack and credit fields
       there.
   * - ``ctrl_tx_ready``
     - R1 has a skid entry, and ``ctrl_tx_ready`` is registered high when at
       most one payload is held after the edge. A handshake is then always
       absorbed.
   * - read data after an ack
     - Read data whose entry was freed in the meantime is still sent. The far
       end drops it as a duplicate.
   * - ``xbar_tx_ready``
     - The crossbar takes R3 at every edge at full width and at every second
       edge at half width. A read is issued only at an edge with a take.

Findings
--------

Each counterexample below was found by a run of a model with the rule in the
first column, and was removed by the change in the second.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Rule change
   * - M1. Init flag cleared when the end reaches ACTIVE. One end completes a
       training and initialises, the other times out without initialising.
       The next training carries no init, so the ends disagree on sequence
       numbers and an old payload is taken again.
     - Init clears only on a good flit received in ACTIVE.
   * - M2. Credit count reset to ``seq_credit_init`` at a link initialisation
       while the receiver still held an accepted payload. The sender is
       granted one more flit than the buffer can hold.
     - The count starts at ``seq_credit_init`` less the entries held.
   * - M3. Ack during a replay left the pointer on a freed entry. A timer
       replay of seq 0 is under way when the ack for 0 arrives, and the
       replay then reads the freed entry.
     - The pointer moves to the first unacknowledged entry.
   * - P1. Replay read while R2 holds a new payload. At half width a payload
       takes seq 0 in R2, a nak naming 7 arrives at the same edge, and at the
       next edge (no crossbar take, so no write) the replay reads entry 0
       before it is written.
     - No read while R2 holds a new payload.
   * - P2. Same as M3 in the pipeline. Two payloads are sent, the timer
       starts a replay of seq 0, and the ack for 0 arrives before the read.
     - As M3.

Results
-------

The figures are from run model-2, ``make model`` and ``make model
BROKEN=1`` with four threads, each time the checker's own count and wall
time. The pipeline model of that run has the read, ack and bound rules above.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``link_messages``
     - 5,838,184
     - 66,699,879
     - 117 s
     - no error
   * - ``tx_pipeline``
     - 2,386,374
     - 32,998,152
     - 98 s
     - no error

The pipeline model before these rules explored 1,842,150 states in 71 s with no
error. The bound is the smallest that holds: a copy of the model with 2 edges
at full width, or 5 at half width, fails the bound assertion. A copy in which
the ack does not move the pointer reads a freed entry (P2).

Each check was seen to fail once. ``make model BROKEN=1`` (or ``make
model-broken``) sets ``BROKEN_RULE`` in both models, and the target passes
only when both checkers report an error. The number of states to the error
varies from run to run with four threads. In the message model the broken rule
is M1, and in the pipeline model a replayed flit keeps the ack and credit
fields stored with it at its first pass (the fault of the design review's
DR-1).

.. list-table::
   :header-rows: 1

   * - Model
     - Broken rule
     - Reported error
     - States to the error
   * - ``link_messages``
     - init flag cleared at ACTIVE
     - payload lost, repeated or out of order
     - 11,721
   * - ``tx_pipeline``
     - replay keeps its old header
     - ack field stale
     - 18,562
