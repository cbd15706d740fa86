Paonia-MLL specification
========================

Paonia-MLL is the host link layer of one eight-lane serial channel to a buffer chip on the DIMM. It takes 448-bit
payloads from the memory controller on a valid/ready port, frames each into a 512-bit flit with a header and a
CRC-32, keeps the flit in a 64-entry replay buffer until the far end acknowledges it, and stripes it over eight
64-bit PHY lanes. In the other direction it aligns and deskews the lanes, checks every flit and hands the payload to
the controller on a valid port. A training and lane-repair sequencer brings the link up, retrains it on errors and
falls back to four lanes at half width. Registers are on APB. The kit is ASAP7 and the core clock runs at 1.0 GHz
at the SS corner (0.63 V, 100 C).

Figures marked as estimates are planned values. The first synthesis and the first layout runs replace them, and
each replacement names its run.

Levels
------

============================  ==================  ======  =============  ==========================================
Level                         Module              Copies  Planned cells  Memories and units
============================  ==================  ======  =============  ==========================================
top                           ``mll_top``         1       14,000         lane crossbar, training and lane-repair
                                                                         sequencer, APB registers and their clock
                                                                         crossing, reset synchronisers
lane-pair slice               ``mll_lane_pair``   4       18,000         two ``fakeregfile_64x64`` (deskew buffer,
                                                                         one per lane), PHY port registers, bit
                                                                         alignment, training-pattern search and
                                                                         generator, flop bypass
flit partition                ``mll_flit``        1       22,000         two ``fakeram7_64x256`` (replay buffer),
                                                                         transmit and receive flit units
============================  ==================  ======  =============  ==========================================

The planned counts above are the plan's first figures: 54,000 cells of unique logic, and 108,000 as placed with ten
SRAMs. The slices are ``u_lane_pair0`` to ``u_lane_pair3``, slice k carrying lanes 2k and 2k+1, and the flit
partition is ``u_flit``.

The first synthesis (run synth-2, ``BYPASS_DEPTH`` 8) gives these counts, which replace the planned ones wherever
an outline or a budget is derived:

==================  =============  =============  =========  ==========
Level               Planned cells  Cells, synth   Registers  Of planned
==================  =============  =============  =========  ==========
``mll_lane_pair``   18,000         7,738          2,056      43%
``mll_flit``        22,000         12,332         3,473      56%
``mll_top``         14,000         10,182         2,204      73%
unique logic        54,000         30,252
as placed           108,000        53,466
==================  =============  =============  =========  ==========

The top's count includes the five partition instances and none of their cells. The logic as written comes to about half
of what the plan estimated before any RTL existed. The difference lies in the estimate, and no logic is added to
reach a count.

The sizing parameter ``BYPASS_DEPTH`` (package ``mll_pkg``) is the depth in core cycles of each lane's flop bypass.
It is 8, the value from 2 to 8 that comes nearest the planned slice size. Each cycle of depth adds 128 registers
and about 360 cells to the slice, so even at 8 the slice stays at 43% of its plan (runs synth-1 and synth-2).
Throughput does not depend on the depth. The sign-off limits on cell count are twice the planned counts and act as
a ceiling only, and the synthesis record gives each level's count beside its planned count.

SRAMs, clock gates and synchronisers are instantiated only through the wrappers ``deskew_ram``, ``replay_ram``,
``clock_gate``, ``sync_cell`` and ``reset_sync``. The kit has no usable simulation model for either memory, so the
project writes both from the Liberty pin lists. The SRAM Liberty files hold one typical corner only, so timing
through an SRAM pin is an estimate and carries a 10% derate in sign-off.

Flit format
-----------

A flit is 512 bits. Bits 31:0 are the header, bits 479:32 the payload (``ctrl_tx_payload[447:0]`` maps to
``flit[479:32]``) and bits 511:480 the CRC. On a lane, bit 0 of a 64-bit lane word is the earliest bit in time, and
at full width lane n carries ``flit[64n+63:64n]``.

======  =========  ===========================================================================================
Bits    Field      Meaning
======  =========  ===========================================================================================
1:0     type       2'b01 payload, 2'b10 null. Types 2'b00 and 2'b11 are never sent. A flit that carries one
                   is a bad flit, handled like a CRC error.
2       nak        0: the ack field is a cumulative ack. 1: the flit is a nak naming the last good sequence
                   number in the ack field.
7:3     reserved   sent as 0, ignored on receipt
15:8    seq        sequence number of a payload flit. Sent as 0 in a null flit and ignored there.
23:16   ack        last payload sequence number received in order (expected sequence number minus 1, mod 256)
31:24   credit     total credits this end has granted since initialisation, mod 256, including its initial
                   allowance
======  =========  ===========================================================================================

CRC-32
~~~~~~

The CRC is the IEEE 802.3 CRC-32 (polynomial 0x04C11DB7) computed exactly as zlib's ``crc32`` over a 60-byte
message in which byte i is ``flit[8i+7:8i]`` for i = 0 to 59, that is the header followed by the payload.

========================  ===============================================================================
Item                      Value
========================  ===============================================================================
polynomial                0x04C11DB7
seed                      all ones (0xFFFFFFFF)
bit order                 bit 0 of each byte first, bytes in order 0 to 59 (reflected input)
result                    reflected, then inverted (XOR with 0xFFFFFFFF)
placement                 CRC bit k at ``flit[480+k]``, so byte 60 of the flit is CRC bits 7:0
check value               0x04128908, the CRC of 60 zero bytes
residue                   the same CRC run over all 64 bytes of a good flit gives 0x2144DF1C
========================  ===============================================================================

A flit of all zeros carries CRC 0x00000000 where 0x04128908 is required, and a flit of all ones carries 0xFFFFFFFF
where the CRC of 60 bytes of 0xFF is 0xF48CF14D, so both fail the check. Both also carry an illegal type. Two test
vectors follow, with the payload given as bytes 4 to 59.

=================================  ==========  =====================  ===========
Flit                               Header      Payload bytes          CRC
=================================  ==========  =====================  ===========
first null flit after
initialisation, credit 64          0x40FF0002  all zero               0x51CEA280
payload flit, seq 0, ack 255,
credit 64                          0x40FF0001  byte 4+i = i           0xEDFF818C
=================================  ==========  =====================  ===========

Retry
-----

Retry is go-back-N with a cumulative acknowledgement, after the retry scheme of the UCIe Specification, revision
1.0, which places CRC and retry in the Die-to-Die Adapter (section 1.1.2) and gives the retry rules in section 3.7.
The sequence number, ack and credit fields are 8 bits and the replay buffer holds 64 flits, so at most 64 flits are
unacknowledged and the sequence space cannot alias.

State after initialisation
~~~~~~~~~~~~~~~~~~~~~~~~~~

===========================  ===============================================================================
State                        Value after initialisation
===========================  ===============================================================================
transmit ``next_seq``        0
transmit ``acked_through``   255, so nothing is acknowledged
receive ``expected``         0, so the ack field sent is 255
credit limit from far end    0 until the first good header arrives, so the transmitter waits for it
credits granted              ``CREDIT_INIT`` (default 64, largest 127)
nak outstanding              clear
replay buffer                empty
===========================  ===============================================================================

Transmitter
~~~~~~~~~~~

Only payload flits carry a sequence number and enter the replay buffer. When the link is active and no payload or
replayed flit is ready, a null flit is sent, carrying ack and credit only. Every header sent (payload, null or
replayed) carries the current ack, nak and credit values.

``ctrl_tx_ready`` allows a new payload only while both of these hold, counting every payload already accepted:

* ``(C - payloads_sent) mod 256`` lies in 1 to 127, where C is the last credit field received in a good header and
  ``payloads_sent`` counts new payloads since initialisation (replays are not counted and consume no credit);
* ``(next_seq - (acked_through + 1)) mod 256`` is less than 64.

An ack A (nak bit 0) frees every entry through A when ``(A - acked_through) mod 256`` is at most
``(next_seq - 1 - acked_through) mod 256``, and is otherwise ignored. An ack that frees at least one entry is ack
progress. A nak A frees in the same way and then replays every flit from A + 1 to ``next_seq`` - 1 in order, ahead
of any new payload. A nak that leaves nothing to replay only frees, and starts no replay. A nak outside the window
is ignored whole.

The replay pointer names the entry that the replay reads next. A replay runs until its pointer reaches the current
``next_seq``, so a payload that took its sequence number at the edge of the decision is replayed too. An ack A that
arrives during a replay and frees the entry at the pointer moves the pointer to the first unacknowledged entry,
A + 1, so the freed entries are not read again, and the replay ends if A + 1 is ``next_seq``. An ack that frees
only entries behind the pointer leaves it where it is. Flits already read when the ack arrives are still sent, and
the far end drops them as duplicates. Transmit pipeline gives the edges.

Transmit pipeline
~~~~~~~~~~~~~~~~~

The transmit flit unit has three register stages.

=====  =======================================================================================================
Stage  Contents
=====  =======================================================================================================
R1     input register, loaded at the handshake, with one skid entry behind it. ``ctrl_tx_ready`` is a register,
       so a payload can be transferred in the cycle after R1 stops draining, and the skid entry takes it.
R2     header stage: payload, the payload's part of the CRC, sequence number and type. Its source is, in
       order of priority, the replay read data, then R1, then a null flit.
R3     flit output register (``xbar_tx_flit``). The header (type, sequence number, nak, ack, credit) and the
       CRC are built from R2 as R3 loads, so every header carries the values current at that edge.
=====  =======================================================================================================

The link is active (``seq_link_active`` high) in ACTIVE once the training is complete and this end's flits flow,
while ``ctrl_link_up`` is high. The sequencer raises it at the later of two edges: the edge that decides this end's
ACTIVE marker, and the edge after completion. It falls at the restart, which is also where a far marker with init
drops ``ctrl_link_up``. Between this end's ACTIVE marker and completion only null flits are sent.

R1 moves into R2 only while the link is active, no initialisation or replay is under way or being decided, and
the credit and replay-entry rules allow one more payload. ``ctrl_tx_ready`` is registered high for the next cycle
only when the link is active, the crossbar is expected to take a flit in that cycle (which paces the controller at
half width), the skid entry will be empty, and the credit and entry rules allow the payloads held in R1 and R2 plus
one more.

R2 and R3 advance at every edge at which the crossbar takes R3. While the link is not active they also advance at
every other edge, except the edge after one at which the crossbar took R3. Null flits therefore keep flowing
through the stages during training, so the first flit offered carries a current header, and once flits flow R3
holds each flit for both cycles of a half-width transfer. The nak bit enters every header that R3 loads while a nak
is pending, and the nak clears at the edge at which the crossbar takes a header that carries it, so a nak owed
when a training starts goes out in the first flit after it. ``xbar_tx_ready`` is used directly, not registered. It
enables the R2 and R3 clock gates and the replay buffer's read and write, and selects the nak bit and CRC of the
header that R3 loads, so its input budget (Partition port budgets, Flit partition) must leave about 400 ps inside
the partition.

The replay buffer holds one 512-bit entry a sequence number, at address ``seq[5:0]``:

==========  =============================================================
Bits        Field
==========  =============================================================
447:0       payload
455:448     sequence number
487:456     the payload's part of the CRC, as computed from R1
511:488     0
==========  =============================================================

A replayed flit takes its payload, sequence number and CRC part from the entry and passes again through R2 and R3,
so its ack and credit fields are current and its CRC is completed afresh. The CRC part is not recomputed from the
stored payload, so a bit that flips in the SRAM reaches the far end as a CRC error, never as a good flit.

The replay buffer is a single-port SRAM, so a cycle writes one entry or reads one, never both:

* A new payload is written in the cycle it moves from R2 to R3.
* A replay read is issued at every edge at which all of these hold: a replay is active, the link is active, the
  edge does not decide a replay, R2 holds no payload that is still to be written, the replay pointer differs from
  ``next_seq``, and R2 advances. Read data therefore waits for R2 at most until the next edge at which R2 advances,
  and never through the wait in ACTIVE for this end's own ACTIVE marker.
* The read data enters R2 at the next edge at which R2 advances, and the SRAM holds it until then.

Because no new payload enters R2 from the decision of a replay until its last read, the only write a replay can
meet is that of the payload already in R2, and the first read waits for it.

An ack is taken at edge E, the edge that loads it into ``acked_through`` and loads the receive payload output
register from the flit that carries it. At either width that is 6 edges after the PHY pins sample the flit's last
bit on the latest lane of the lane set, or 8 through the deskew buffer. Let P be the replay pointer before edge E.
If a replay is active and no replay is decided at E, the pointer loads A + 1 at E when the ack is inside the window,
frees at least one entry and frees entry P, that is when ``(P - acked_through - 1) mod 256`` is less than
``(A - acked_through) mod 256``, with ``acked_through`` taken before E. An ack equal to ``acked_through`` frees
nothing and leaves the pointer alone. Otherwise the pointer moves as before, on by one when a read is issued at E.
A nak inside the window that leaves flits to replay, or a timer expiry, at E restarts the replay from
``acked_through`` + 1 as it stands after E, whatever the pointer was. A nak taken before the link is active starts
no replay, since the replay after the training starts from ``acked_through`` + 1. The replay ends at E when the new
pointer equals ``next_seq`` and no read data waits for R2 after E, and otherwise at the edge at which its last read
enters R2.

The ack removes nothing from the pipeline. A read issued at E still addresses entry P, and its data, the flits in R2
and R3 and the words in the crossbar and slice registers are all sent, each with the header it was given as it
entered R3. Entry P still holds its flit, because no new payload is written from the decision of a replay until its
last read. From edge E + 1 no read addresses an entry at or before A. At full width the data of a read issued at E
enters R2 at E + 1, and the PHY samples that flit at E + 6. At half width R2 advances at every second edge, so the
data of a read issued at an edge at which R2 advances enters R2 two edges later, and the PHY samples the flit's
second word at E + 9.

Counted at the pins, from the edge at which the PHY samples the last bit of the flit carrying A on its latest lane,
the last flit numbered at or before A is therefore sampled on ``phy_tx_data`` at most 6 + 6 = 12 cycles later at
full width and 6 + 9 = 15 at half width, 2 more through the deskew buffer. The bound is reached when the ack frees
the entry that is read at E. The Paonia-MLL interface states it for the testbench (Replay buffer access).

Replay timer and failures
~~~~~~~~~~~~~~~~~~~~~~~~~

The replay timer is loaded with the round trip measured in the last training plus ``REPLAY_TIMER`` (default 64
cycles). It counts down while a flit is unacknowledged and the link is active. It is held at its load value while
the link is not active and while nothing is unacknowledged, and reloads at initialisation, on ack progress and at
every replay start. A nak inside the window therefore always reloads it, either as ack progress or as a replay
start. When the timer reaches 0 without ack progress at that edge, every flit from ``acked_through`` + 1 is
replayed. A nak or a timer expiry during a replay restarts the replay from its new first flit.

Each replay started by a nak or the timer pulses ``seq_replay_start``. The fourth replay start without ack progress
pulses ``seq_replay_fail``, clears the count and still runs, and the sequencer then retrains the link. Ack progress
returns the count to 0, or to 1 when a replay starts at the same edge. The replay that follows a retrain is not
started by a nak or the timer, so it neither pulses ``seq_replay_start`` nor counts toward ``seq_replay_fail``.

``REPLAY_TIMER`` must keep the timer from running out before the ack of a good flit returns. The timer restarts at
every ack progress, so the bound is set by a flit sent while nothing is outstanding, whose timer starts as the flit
enters R2, and by the first flit of a replay, whose timer starts at the decision. With F the two flights together on
the latest lanes and a far end of this design, the loop from the timer's start to ack progress is:

==============================================================  ==========  ==========
Step (cycles)                                                   Full width  Half width
==============================================================  ==========  ==========
timer start to the PHY sampling the flit's last word, new flit  5           7
the same, first flit of a replay                                7           12
far end's turnaround on its bypass path                         11          13
PHY pins sampling the ack-carrying flit to ack progress         6           6
loop, replay                                                    24 + F      31 + F
==============================================================  ==========  ==========

At half width the replay's figure is reached when the decision falls between two edges at which R2 advances with a
payload in R2 still to be written: the write takes the next such edge, the read the one after, and its data enters
R2 at the third. At the far end a new ack number enters the header at the next R3 load, one or two edges later.

The timer runs out at the edge T + 1 after its start, where T is its load value, and ack progress at that edge
still holds it, so T must be at least the loop less 1. The least round-trip sample, with no wait at the far end, is
16 + F: 4 cycles from this end's marker decision to its PHY pins, 5 from the far end's input register through its
alignment, marker, far-marker and echo registers to the decision of the marker that echoes it, 4 to this end's
PHY pins and 3 through this end's alignment, marker and far-marker registers to the sample. The flights cancel,
because both figures are taken on the latest lanes, so ``REPLAY_TIMER`` must be at least 24 - 1 - 16 = 7 at full
width and 14 at half width. Each end's deskew buffer adds 2 to the loop and nothing to the sample, since the
markers are checked ahead of it, so 18 covers every case and the default of 64 keeps 46 in hand. A far end that
echoes a marker sooner than this design gives a smaller sample and needs as much more.

With a smaller value the timer runs out when the far end's marker slot lies close behind this end's, and it
replays flits that the far end has already received, which the far end drops as duplicates. Such a replay counts as a
start without ack progress, so a link that also loses two replays can reach the fourth start, retrain for replay
failure and step its fallback level with every lane healthy.

After a retrain the timer is held until the link is active, so neither the wait for this end's ACTIVE marker nor
the wait for completion counts toward it.

Receiver
~~~~~~~~

=================================================  ===========================================================
Received flit                                      Action
=================================================  ===========================================================
good CRC, payload, ``seq == expected``             accepted: payload to ``ctrl_rx_payload`` with
                                                   ``ctrl_rx_valid`` for one cycle, ``expected`` + 1, one more
                                                   credit granted, nak outstanding cleared
good CRC, payload, ``(expected - seq) mod 256``    duplicate: dropped, no nak
in 1 to 128
good CRC, payload, ``(seq - expected) mod 256``    dropped, nak sent unless one is outstanding
in 1 to 127
good CRC, null                                     header used, nothing else
bad CRC, or type 2'b00 or 2'b11                    dropped, header ignored, nak sent unless one is outstanding
=================================================  ===========================================================

A nak sets the nak bit in the next header sent and names ``expected`` - 1. It is sent in that one header only, and
no further nak is sent until a payload is accepted. A retrain that does not initialise the link keeps the nak state,
both the nak outstanding and a nak not yet sent. A nak owed at the restart goes out in the first header after the
training, once. Ack, nak and credit fields are used only from flits with a
good CRC and a legal type. Because the credit field is a running total, a lost flit loses no credit. The controller
port has no backpressure, so a credit is granted again as soon as its payload is handed over.

Credit rules
~~~~~~~~~~~~

The credit field is the total number of credits this end has granted since initialisation, including its initial
allowance, modulo 256. A sender starts from a credit limit of 0 after initialisation and sends no payload until the
first good header arrives. No end may grant more than 127 credits ahead of the payloads it has received, which
keeps the comparison above unambiguous. A write of more than 127 to ``CREDIT_INIT`` is stored as 127, and the flit
partition clamps ``seq_credit_init`` to 127 again, so that the rule holds whatever drives the port.

At initialisation the credit count starts at ``CREDIT_INIT`` less the received payloads that this end still holds.
The controller port has no backpressure and holds none, so the count starts at ``CREDIT_INIT``.

Full-rate envelope
~~~~~~~~~~~~~~~~~~

A replay entry and a credit are both returned by the far end's header, so each full-rate flow needs the loop from
acceptance at ``ctrl_tx`` to the ready update that reuses the entry to close within 64 cycles. The near end's part
of the loop follows from the pipeline stages (see Latency).

=====================================================================  ======
Near-end step, full width, bypass path                                 Cycles
=====================================================================  ======
handshake at ``ctrl_tx`` to the PHY sampling the flit's last word       6
PHY pins sampling the ack-carrying flit to the ack freeing entries      6
(the same edge that loads the payload output register)
``ctrl_tx_ready`` register reflects the freed entry                     1
handshake that reuses the entry                                          1
total                                                                   14
=====================================================================  ======

The remaining 50 cycles are the external part X: flight of the flit to the far end on its latest lane, the far end's
turnaround from sampling the flit to its PHY sampling a flit that carries the ack, and flight back on the latest
lane. Lane skew is counted within flight, because each figure is taken on the latest lane. A far end of this design
turns around in 11 cycles on its bypass path, and in 13 with its deskew buffer. Its ack number moves 6 edges after
its PHY pins sample the flit's last bit, its next header takes the new number as R3 loads one edge later, and R3
reaches its PHY pins 4 edges after that. The deskew buffer at the near end adds 2 cycles to the near-end part.

Full rate therefore holds while X is at most 50 cycles with the near end on its bypass path, or 48 with the near
end on its deskew buffer. With a far end of this design on its bypass path, the two flights together may take 39
cycles. The far end's credit allowance must be at least 64 (``CREDIT_INIT`` default).

Past the envelope the link stays correct and moves 64 flits per loop. With T the loop in cycles (14 or 16 plus
X), the rate is 64,000 / T flits per 1,000 cycles, for example 842 at T = 76. At half width one flit takes two
cycles, so the same window holds the half rate while T is at most 128 cycles.

Training and lane repair
------------------------

Training words
~~~~~~~~~~~~~~

During training every enabled lane carries a marker every 64 cycles, on all lanes in the same cycle, and 63 filler
words between markers. No marker reaches ``phy_tx_data`` while the end is in IDLE or FAILED, whatever the lane
enables, and a marker count never repeats within one training.

======  ===========  =========================================================================================
Bits    Field        Meaning
======  ===========  =========================================================================================
31:0    sync         32'hB5C3_1E6D
39:32   count        marker count, one more for each marker sent, mod 256. It restarts at 1 when a training
                     starts, so a training never sends count 0.
42:40   lane         lane number of the sending lane, inserted by the slice
43      init         the sender wants link initialisation
46:44   phase        0 ALIGN, 1 CHECK, 2 MASK, 3 DONE, 4 ACTIVE
54:47   mask         good-lane mask of the sender (lanes it receives well), valid in MASK, DONE and ACTIVE,
                     0 otherwise
62:55   echo         count of the latest marker this end received from the far end in this training,
                     0 before any
63      reserved     0
======  ===========  =========================================================================================

The filler is PRBS-31 (x^31 + x^28 + 1). Each lane pair runs its own generator. It starts again at filler word 1
after every marker and after flit mode, stays at filler word 1 while both lanes of the pair are disabled (core
reset, IDLE, FAILED, or outside the lane set), and otherwise runs on, through a restart as well. The first training
word of a restart is therefore a marker with count 1, filler word 1 after flit mode, or else the next word of the
running filler. A far end in CHECK then sees no break in the filler when this end restarts. The lane test takes
filler word 1 as the start of the filler wherever it comes, so that it also holds against a far end that starts its
filler again at a restart. Filler word 1 occurs nowhere else within a marker period. The generator state r[30:0]
holds the 31 latest bits of the sequence, r[0] the oldest, and is all ones before filler word 1. Each filler word
w[63:0], with bit 0 the earliest, and the next state are:

* e[k] = r[k] for k = 0 to 30;
* e[31+j] = e[j] XOR e[j+3] for j = 0 to 63;
* w[j] = e[31+j] for j = 0 to 63;
* next r[k] = e[64+k] for k = 0 to 30.

Expanded, every word bit and every next-state bit is the XOR of at most four bits of r, for example
w[0] = r[0] ^ r[3], w[28] = r[0] ^ r[3] ^ r[28] and w[63] = r[1] ^ r[4] ^ r[7] ^ r[10]. Filler words 1, 2 and 63
are 0x3F00000070000000, 0x0FFF00001C700000 and 0x4EC4EC4F73F73F70.

Lanes that come up start from the held word, and the data path is one stage behind the enables. After a restart
from IDLE, FAILED or a core reset, with S the edge before the ``seq_align_clear`` pulse, the PHY samples filler
word 1 at S + 2 and again at S + 3, and filler word 2 at S + 4 unless the marker with count 1 is there. At half
width on lanes 0 to 3, a restart in ACTIVE before this end's ACTIVE marker brings lanes 4 to 7 up on filler word 1
while lanes 0 to 3 run on, and the two groups carry different filler words until the next marker. A far end loses
nothing, because its lane test restarts at filler word 1 and a lock needs a marker.

Alignment and lock
~~~~~~~~~~~~~~~~~~

Each slice searches a 128-bit window W of two PHY words, the previous word in W[63:0] and the current one in
W[127:64], at all 64 offsets at once. The lane word at offset o (0 to 63) is W[127-o:64-o], so every candidate ends
in the current PHY word, and its sync field is W[95-o:64-o]. A lane locks after two sync matches at the same offset
exactly 64 cycles apart, and keeps the lock until ``seq_align_clear``. When several offsets match in one cycle, the
lowest is taken. The candidate is dropped unless the second lane word after its match, at its offset, is the second
filler word, because payload data can carry the sync pattern. If that word or the second match fails, the search
takes a new candidate from the matches of that cycle. A locked lane reports every marker found at its offset on
``seq_marker_seen`` with the marker's bits 63:32, the marker that confirms the lock included.

Arrival, delay and deskew
~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer time-stamps each ``seq_marker_seen`` with its own cycle counter t and takes the lane's arrival as
``(t - 64 x count) mod 16,384``, comparing arrivals as differences mod 16,384. Only the lanes that can be in use are
measured: locked candidate lanes with ``phy_rx_lane_ok`` high and no lane-test error. Each measured lane in turn is
taken as the latest lane of a window that holds the measured lanes arriving 0 to 48 cycles before it, and the
window with the most lanes is kept, on a tie the one whose latest lane has the lowest number. Its latest lane gets
delay 0 and every other lane in it its difference to the latest. A lane outside the window is dropped from the
good-lane mask, so a lane more than 48 cycles early or late drops out alone. The measurement is repeated every 16
cycles until the end of CHECK and then held until the next restart. The delays and G are taken from the same one,
one cycle before the end of CHECK, and the delays are applied before MASK.

When the far end restarts, its count starts again at 1, and the arrival of each lane moves by a multiple of 64
cycles as the first marker of the new training reaches that lane. Lanes that have seen that marker and lanes that
have not cannot be compared, so the sequencer keeps its last delays, G inputs and path choice until no measured lane
has moved in this way for 64 cycles. A far restart whose first marker reaches a lane less than 64 cycles before G
is sampled therefore leaves the measurement taken before it, and one that reaches every lane more than 72 cycles
before is measured on the new markers.

If every delay is less than ``BYPASS_DEPTH``, all lanes use the flop bypass, each delayed by its own delay. Otherwise
all lanes use the deskew buffer, which covers delays up to 48 cycles and adds 2 cycles to every lane.

Lanes of the window can lie outside the lane set, left out of G by the fallback level or out of the set by F or the
choice of the lowest four. Two edges after the entry to DONE the delays are therefore taken again against the
latest lane of the set: each lane of the set loses the smallest delay in the set, lanes outside it get delay 0, and
the path is chosen again from the set's delays. No far flit is in the delay lines yet, because far flits follow
the far ACTIVE marker, which answers this end's DONE marker at least 2L - 2 cycles after the entry to DONE (Retrain
duration). The choice and the largest delay, in the window and from the entry to DONE in the set, show in
``STATUS`` and ``LANE_DELAY``.

Round trip
~~~~~~~~~~

The sequencer keeps the send time of its last four markers and listens for far markers on one lane of the lanes in
use, the latest lane when it is known, so that the round trip includes the skew. When a far marker arrives whose
echo E is one of the last four markers sent, the sample is its arrival time less the send time of marker E. A sample
counts only from CHECK to DONE, only when the far marker's phase is not ALIGN, and only when E is one more than the
echo of the previous far marker, because a repeated or jumping echo comes from an end that has just locked and may
be stale. The largest sample in the training is the round trip. It is 14 bits wide, includes up to 63 cycles of the
far end's wait for a marker slot, and shows in ``ROUND_TRIP``. At a restart the previous far marker's echo counts as
0, so a first far marker with echo 1 gives a sample. That marker need not be the first that the far end sent after
receiving marker 1, so its sample can hold a whole marker period more of the far end's wait. The replay timer is
loaded with it plus ``REPLAY_TIMER``, saturating at 65,535.

Sequencer states
~~~~~~~~~~~~~~~~

Each end runs the same states and sends its phase in every marker. Candidate lanes are the lanes not set in
``LANE_DISABLE`` when the training starts, and ``phy_lane_enable`` is high for them from the restart until the
entry to ACTIVE, where the enables narrow to the lane set. A
training starts (a restart) with a pulse on ``seq_align_clear``, the marker count back at 1 and the lane timing
cleared. A restart while ``CTRL.link_enable`` is 0 goes to IDLE instead of ALIGN, and ``ctrl_link_up`` falls with
it, because an end in IDLE sends nothing. A marker is decided in a marker slot only while the sequencer is in ALIGN
to ACTIVE. In IDLE and FAILED no marker is decided, the lanes are disabled and carry filler words, and the first
marker of the training that a restart starts, with count 1, is the one decided in the first slot after the
restart's cycle. The link state is kept, and the training that follows once
``CTRL.link_enable`` is 1 again is a retrain. The time-out is 8,192 cycles
from the restart. A training that ends in a restart before it completes has failed, and the fourth failed training
in a row ends in FAILED instead (Failed trainings).

=========  ======  ============================================================================================
State      Sends   Exit
=========  ======  ============================================================================================
IDLE       none    To ALIGN once the core has loaded its configuration twice after the core reset and
                   ``CTRL.link_enable`` is 1. Lanes are disabled and ``STATUS.phase`` reads 7.
ALIGN      ALIGN   To CHECK when a candidate lane is locked and either every candidate lane is locked or 256
                   cycles have passed since that first lock. Locks are counted from 16 cycles after the
                   restart, so that a lock held before ``seq_align_clear`` reaches the slices does not count.
                   Restart on the time-out.
CHECK      CHECK   1,024 cycles of lane test. One cycle before the end the good mask is sampled: G = locked,
                   candidate, ``phy_rx_lane_ok``, no lane-test error and in the delay window. At the end G is
                   narrowed by the fallback level and the state goes to MASK, or to FAILED when the level
                   would rise past 2 (see Fallback). Restart on the time-out.
MASK       MASK    G is sent. To SELECT at the first far marker with phase MASK, DONE or ACTIVE on the lane
                   listened to, which is a lane of G, and its mask is taken as the far mask F. With fewer than
                   four lanes in G the training fails (see Fallback). Restart on the time-out.
SELECT     MASK    One cycle. The lane set is G and F: all eight lanes give full width, otherwise the four
                   lowest-numbered lanes of G and F give half width. With fewer than four lanes the training
                   fails (see Fallback). Otherwise to DONE.
DONE       DONE    To ACTIVE at the first far marker with phase DONE or ACTIVE, or when receive flit mode
                   starts. Restart on the time-out, on a far marker with phase ALIGN or CHECK, or on a far
                   marker with phase DONE or ACTIVE whose mask differs from F, because the far end is then in a
                   later training.
ACTIVE     DONE,   One marker with phase ACTIVE at the next marker slot, and flits from the cycle after it.
           ACTIVE  Restart on any cause in Entry from ACTIVE. Before completion, restart also on the time-out
                   or on a far marker with phase ALIGN or CHECK that comes before the far end's ACTIVE
                   marker, because the far end's flits follow that marker.
FAILED     none    The end has given up, at fallback level 3 or after four failed trainings, and ignores far
                   markers. To ALIGN on a ``RETRAIN`` request, or to IDLE on a core reset.
=========  ======  ============================================================================================

Receive flit mode starts on the word after an ACTIVE marker that arrives on every lane of the set at once, after
deskew. The training is complete when the end is in ACTIVE and receive flit mode has started, that is when the far
end's ACTIVE marker has been received. Completion raises ``ctrl_link_up`` and clears the end's init flag.

The sequencer drops ``seq_tx_train`` one cycle before the first flit word is due at the slices, because the slice
registers ``seq_tx_train`` once and takes ``xbar_tx_data`` straight into its lane register.

The lane test runs in CHECK in every training, at both ends, before the masks are exchanged. With
``seq_test_enable`` each slice compares every filler word of a locked lane with the generator restarted at that
lane's marker or at filler word 1, and any mismatch sets the lane's sticky ``seq_test_error``. Markers and filler
word 1 are skipped, and so is every word while the lane is unlocked. Since each end advertises the lanes it receives well and the lane set is G and F, a
lane that either end sees as bad is dropped.

At half width on lanes L0 < L1 < L2 < L3, the first cycle of a flit carries slot k (``flit[64k+63:64k]``) on lane
Lk and the second cycle slot k + 4. ``phy_lane_enable`` is high only for these four lanes from the entry to ACTIVE,
so this end's ACTIVE marker already leaves on them alone. Nothing is lost, because the far end listens on a lane of
the set from SELECT on and starts receiving on an ACTIVE marker on every lane of the set.

Initialisation flag
~~~~~~~~~~~~~~~~~~~

A core reset sets an end's init flag. Its markers carry the flag in every training until a training completes, so
the flag survives a training that fails. An end pulses ``seq_link_init`` (sequence, ack and credit state reset,
replay buffer emptied) as it enters DONE in a training in which its own flag is set or a far marker with init
arrived. Both ends see the same flags in one training, so both initialise in the same training, once for each
initialisation.

The pulse comes on entry to DONE, not to ACTIVE. The far end's ACTIVE marker can be the marker that moves this end
from DONE to ACTIVE, and on a lane with zero delay the far end's first flit follows it in the next cycle, so an
initialisation on entry to ACTIVE could clear the receiver as that flit arrives.

While an end's own flag is set or a far marker with init has arrived in the training, ``ctrl_link_up`` is low
outside ACTIVE. Far markers count for the flag and for the echo from 16 cycles after the restart, like locks,
because a lock held until ``seq_align_clear`` reaches the slices can still report flit words. They count for the
echo up to the far end's ACTIVE marker and not after it, since the lane words are flits from then on, so this end's
own ACTIVE marker echoes the far ACTIVE marker's count. An end whose link is up drops ``ctrl_link_up`` when it
enters training on two far markers (Entry from ACTIVE) and the second of them carries init, because the far end has
lost its state, and payloads then held in the replay buffer are discarded. A single word at a locked offset that
carries the sync pattern while the lanes carry flits can be payload data, so it changes neither the flag nor
``ctrl_link_up``.

The flag clears at completion, when the far end's ACTIVE marker is received. The message model clears it on the
first good flit received in ACTIVE instead (Protocol models, Decisions). Both events show that the far end reached
ACTIVE in the same training. The far end sends its ACTIVE marker only from ACTIVE, after its own ``seq_link_init``
on entry to DONE, and it entered DONE only on a marker of phase MASK or later from this end, which carried this
end's flag. If the far end then times out without this end's ACTIVE marker, its own flag stays set and the next
training initialises both ends again, as in the model. The one difference is a training whose flits all fail the
CRC check, which clears the flag in the design and not in the model. Both ends have initialised in it, so the
sequence and credit state still agree. The message model was not rerun with the design's rule, because it does not
model the training phases.

Entry from ACTIVE
~~~~~~~~~~~~~~~~~

A running end enters training (ALIGN) when any of these happens:

* ``phy_rx_lane_ok`` falls on a lane in use;
* ``seq_replay_fail`` pulses;
* a ``RETRAIN`` request arrives;
* two markers arrive on a lane in use a whole number of marker periods apart with no good flit received between
  them, which is how an end learns that the far end is training.

A retrain keeps the link state, and ``ctrl_link_up`` stays high unless the end gives up or the restart goes to
IDLE. When it completes, the
transmitter replays every flit from ``acked_through`` + 1. ``CTRL.link_enable`` at 0 does not stop a running link.

Configuration reaches the sequencer at different times. ``LANE_DISABLE`` is latched at every restart,
``REPLAY_TIMER`` as the link becomes active (with the round trip of that training) and ``CREDIT_INIT`` at every
initialisation. ``CTRL.link_enable`` is not latched and acts at once, in IDLE and at every restart.

Fallback
~~~~~~~~

At the end of CHECK in a training entered for replay failures, the fallback level rises when G, narrowed by the
current level, contains every lane of the previous lane set, that is when the lane test found no failing lane among
the lanes in use. It does not rise when a far marker with init has arrived in the training, because the far end has
then lost its state, which explains the failures. A far end that sends nothing (in IDLE, held in reset or given up)
makes the replays fail on healthy lanes as well, so a training counts as entered for replay failures only when the
far end answers it: a lane locks within 1,024 cycles of the restart that the failures caused. A far end in ACTIVE
enters training on this end's second or third marker, and its second marker locks a lane here within 259 + 2L cycles
of the restart (Retrain duration), which is 387 at L = 64 and stays within the 1,024 for L up to 382. A silent far
end locks no lane, so the level stays, and the training after a time-out was not started by the failures and does
not count either. A far end that leaves IDLE or FAILED within those 1,024 cycles counts as answering, and one that
leaves reset sends init. Faults in either direction make the replays fail at the end that has payloads outstanding,
since either its flits or the flits that carry their acks are lost, and the far end answers in both cases, so that
end steps. An end with nothing unacknowledged has no replay to fail. The new level is one above the higher of the
current level and the level of the previous lane set (1 for lanes 0 to 3, 2 for lanes 4 to 7, otherwise 0), so
either end steps from the lane set that both shared. The level then narrows G.

An end steps only on its own replay failures. The other end enters training on its markers and keeps its own level,
which narrows nothing at level 0. When G and F share fewer than four lanes at SELECT, and F lies within lanes 0 to 3
or within lanes 4 to 7 and so shows a level (1 or 2) other than the end's own, only one end has stepped. The end
then takes the higher of the two levels and the training restarts without a step, so that both ends train again at
the same level. Replay failures at one end and then at the other therefore move the link from lanes 0 to 3 to lanes
4 to 7, with both ends at level 2.

Otherwise a level above 0 that leaves fewer than four lanes, in G at MASK or in G and F at SELECT, counts as a
failed step. The level rises in the same way and the training restarts. At level 0, too few lanes only restart the
training, and the restart counts as a failed training.

=====  ===============================================================================================
Level  Effect
=====  ===============================================================================================
0      no narrowing
1      only lanes 0 to 3 are advertised
2      only lanes 4 to 7 are advertised
3      give up (FAILED): the training stops, ``phy_lane_enable`` and ``ctrl_link_up`` go low,
       ``STATUS.phase`` reads 7 and ``IRQ_STATUS[0]`` is set. Only a ``RETRAIN`` request, which returns
       the level to 0, or a core reset starts a training again.
=====  ===============================================================================================

The level returns to 0 after 65,536 cycles in ACTIVE without a retrain.

Failed trainings
~~~~~~~~~~~~~~~~

A training fails when it ends in a restart before it completes, whatever the cause: the time-out, too few lanes at
level 0 or against a far mask that shows another level, a failed fallback step above level 0, a far marker that
ends DONE, a ``RETRAIN`` request, or any cause in ACTIVE before completion. A restart from a completed link,
from IDLE or from FAILED begins a training and ends none. The sequencer counts failed trainings in a row in a 2-bit
count. The count returns to 0 when a training completes, while the sequencer is in IDLE or FAILED, and at a core
reset, and nothing else clears it.

The restart that would end the fourth failed training in a row goes to FAILED instead of ALIGN or IDLE, whatever
``CTRL.link_enable`` is. It pulses no ``seq_align_clear`` and does not count in ``RETRAINS``. The end then gives up as at fallback level 3: ``phy_lane_enable`` and ``ctrl_link_up`` go low,
``STATUS.phase`` reads 7 and ``IRQ_STATUS[0]`` is set. The fallback level keeps its value, so ``STATUS.fallback``
reads 0 to 2 after this give-up and 3 after the fallback's. Only a ``RETRAIN`` request or a core reset starts a
training again, with the count at 0.

The rule covers a far end that has given up, is held in reset or in IDLE, or has lost its lanes. A training
completes only on the far end's ACTIVE marker, so once the far end sends no more markers, every training of this end
that has not yet received that marker fails. Each failed training lasts at most 8,192 cycles, so this end gives up
at most 32,768 cycles after its last restart before the far end fell silent. A far end of this design that gives up
at fallback level 3 does so in CHECK, MASK or SELECT, before it sends a DONE marker, while this end is in the same
training. Against such a far end giving up at edge F, this end gives up by F + 32,768. When all four trainings end
on the time-out, as they do against a far end that sends nothing, the restarts fall at R, R + 8,192, R + 16,384 and
R + 24,576, and the give-up is at edge G = R + 32,768 exactly. Until G every training keeps the link state, and
``ctrl_link_up`` stays high if the link was up.

What the ports and registers show after the give-up at edge G is given in the Paonia-MLL interface, section Give-up.

An end in ACTIVE learns that the far end has stopped only when ``phy_rx_lane_ok`` falls on a lane in use, when
replays fail, which needs unacknowledged payloads, or from the far end's markers. A link that carries no payloads
and whose PHY keeps its lane status high therefore stays up, and the count starts with the first training after one
of these events. The count also runs in the first training after a core reset. The end released later must start its
first training within 32,768 - (1,734 + 5L) cycles of the first restart of the end released first (30,714 cycles at
L = 64), so that the first end's fourth training can still complete. Software that cannot release the two ends that
closely holds ``CTRL.link_enable`` at 0 until the far end is ready, or writes ``RETRAIN`` after the interrupt. A far
end held in reset while this end counts is the same case, with the count starting at this end's first restart.

Retrain duration
~~~~~~~~~~~~~~~~

The bound follows from the sequencer's states and counters: a marker slot every 64 cycles, 256 cycles in ALIGN after
the first lock when a lane does not lock, 1,024 cycles of CHECK, one cycle of SELECT, and the ACTIVE marker in the
first slot after entry to ACTIVE, never at the entry edge itself. Every other marker waits up to 63 cycles for its
slot, and the ACTIVE marker up to 64.

L is the one-way marker latency, from the edge at which an end's sequencer decides to send a marker to the edge at
which the far end's state can change on it. On the latest lane L = 8 + f. Four cycles take the marker from the
sequencer register through the slice's control register, lane register and output register to the edge at which the
PHY samples it on ``phy_tx_data``. f is the flight from that edge to the edge at which the far end's input register
samples the marker's last bit, bit offset and skew included, and is 0 when the pins are wired directly. Four more
cycles take it through the alignment register, the marker register (``seq_marker_seen``) and the far-marker register
to the state register. A lock and the stale check of Entry from ACTIVE act after the same L. L is the larger of the
two directions.

Counted from edge S, the restart of the end that enters training first (A), with a lane that never locks at either
end:

==========================================================================  ========================
Event, worst case                                                           Cycle at most
==========================================================================  ========================
A decides its first marker                                                  63
B enters training on A's second marker, or on its third (see below)         134 + L
B decides its second marker                                                 259 + L
A leaves ALIGN, 256 cycles after locking on B's second marker               515 + 2L
B leaves ALIGN, 256 cycles after locking on A's markers                     516 + L
A leaves CHECK after 1,024 cycles; B leaves CHECK                           1,539 + 2L, 1,540 + L
A decides its first MASK marker; B its first                                1,602 + 2L, 1,603 + L
A enters SELECT on B's MASK marker, and DONE one cycle later                1,603 + 2L, 1,604 + 2L
B enters SELECT on A's MASK marker, and DONE one cycle later                1,602 + 3L, 1,603 + 3L
B decides its first DONE marker; A its first DONE or ACTIVE marker          1,666 + 3L, 1,667 + 2L
A enters ACTIVE on B's DONE marker; B on A's                                1,666 + 4L, 1,667 + 3L
A decides its ACTIVE marker; B its own                                      1,730 + 4L, 1,731 + 3L
B completes on A's ACTIVE marker; A on B's (deskew buffer included)         1,734 + 5L, 1,735 + 4L
==========================================================================  ========================

B enters training when two of A's markers reach a lane in use one period apart with no good flit received between
them. B's sequencer can take A's last flit as good up to 10 + f cycles after S, or 12 + f through the deskew buffer.
If A decides its first marker within 6 cycles of S (4 on the flop bypass), that flit can clear the check after
the first marker, and B enters on A's third marker, by 134 + L, and otherwise on the second, by 127 + L. The
marker check is taken ahead of the deskew buffer while the good flit passes through it, which gives the 2 more
cycles of that path. An end that reaches MASK or DONE
after the far end's markers of that phase have begun waits at most one period for the next one, and every row takes
the later of the two cases. An end in DONE enters ACTIVE and completes on the same ACTIVE marker, one cycle later
than an end already in ACTIVE, and the deskew buffer adds 2 cycles, so the last row allows 2.

Both ends therefore complete within 1,734 + 5L cycles of S, which is 1,774 cycles with the pins wired directly and
2,054 at L = 64. The bound includes a lane that never locks. The 8,192-cycle time-out is about four times this
bound, and
a training that has not completed 8,192 cycles after its own restart is restarted then and counts as a failed
training. The bound holds for a far end that acts on a marker within 4 cycles of sampling it and sends within 4
cycles of deciding to, as this design does. It also assumes that no flit B sends after S carries the sync pattern at
any offset of a lane word, because a match there holds A's search for one period, 64 cycles more.

A testbench asserts the bound between these events. S is the edge before the first end's ``seq_align_clear`` pulse,
which is high in the cycle after S, and the PHY samples the first training word decided after the restart at S + 4
on every enabled lane (a marker with count 1 or a filler word, as Training words gives). Lanes that come up from
IDLE, FAILED or a core reset carry filler word 1 from S + 2. An end of this design has completed no later
than 6 edges after its PHY input samples the last bit of the far end's ACTIVE marker on the latest lane of the lane
set: 4 on the flop bypass when it is already in ACTIVE, 5 when it is still in DONE, and 6 through the deskew buffer.
The testbench takes that edge plus 6 at each end and asserts that the later of the two is at most S + 1,734 + 5L.
The assertion holds for a retrain that both ends run on each other's markers: the second end enters training on the
first end's markers, or by its own restart within 134 + L cycles of S. A training that one end starts alone after
the other has stopped is bounded by the time-out instead.

Latency
-------

Every stage is one core-clock register. Latency is counted at full width on the bypass path. Receive latency runs
from the edge that samples the last bit of the flit on its latest lane at the PHY pins to the edge at which the
controller samples ``ctrl_rx_valid``. Bit offset and skew within the bypass then add nothing. Transmit latency runs
from the edge that samples ``ctrl_tx_valid`` and ``ctrl_tx_ready`` both high to the edge at which the PHY samples the
flit's last word on ``phy_tx_data``.

=========  ================================================================================  ======  =====
Path       Registers                                                                         Cycles  Limit
=========  ================================================================================  ======  =====
receive    slice input, alignment, bypass output (slice), crossbar (top), flit input,        7       8
           CRC partial sums, payload output (flit)
transmit   R1, R2 with the payload's CRC part, R3 with header and CRC and the replay write   6       7
           (flit), crossbar (top), lane register with training-word select, slice output
           (slice)
=========  ================================================================================  ======  =====

Each path keeps one spare cycle, which a stage may take only where the RTL cannot otherwise meet timing. The deskew
buffer adds 2 cycles to the receive path. The 512-bit buses between the crossbar registers and the flit partition
cross the top with no added stage. Every partition port is registered inside its partition except the flit
partition's ``xbar_tx_ready`` (see Transmit pipeline). The latency figures are measured at bit offsets 0, 1 and 63
and at skews 0 and ``BYPASS_DEPTH`` - 1. The testbench run ``offsets`` measures 7 cycles receive and 6 transmit at
every one of these points.

Clocks and modes
----------------

============  ============  ==========================  ============  ===========================================
Clock         Port          Period                      Modes         Domain
============  ============  ==========================  ============  ===========================================
``core_clk``  ``core_clk``  1.0 ns, 10 ns in shift      func, shift   every level
``apb_pclk``  ``apb_pclk``  10 ns                       func, shift   top only, asynchronous to ``core_clk``
============  ============  ==========================  ============  ===========================================

There are two modes. In ``func`` the core runs at 1.0 GHz, and at-speed capture uses the ``func`` constraints. In
``shift`` the tester drives both clock ports at 100 MHz with ``scan_en`` and ``scan_mode`` at 1. ``scan_mode``
bypasses both reset synchronisers so that the resets are controlled from their pins.

Every flip-flop outside the reset synchronisers is a scan flop. Chains stay within one level and one clock domain,
are stitched in the layout by location, and hold at most 1,000 flops each. The flop counts below are estimates.

======================  ======  ===================  ==============  ===============
Level and domain        Chains  ``scan_in`` bits     Flops, planned  Flops a chain
======================  ======  ===================  ==============  ===============
slice k, ``core_clk``   4       4k+3 to 4k           1,800           450
flit, ``core_clk``      8       23 to 16             3,300           about 410
top, ``core_clk``       7       30 to 24             2,000           about 290
top, ``apb_pclk``       1       31                   150             150
======================  ======  ===================  ==============  ===============

The first synthesis gives 2,056 registers a slice, 3,473 in the flit partition and 2,204 at the top (run synth-2),
so every chain stays well under 1,000 flops. The placed chains are listed in the floorplan document, section Scan
chains.

Clock gates are instantiated only through ``clock_gate`` (kit cell ``ICGx2``), on register groups that share an
enable, such as the payload and flit registers. Their test enable is ``scan_en``, so every gated register shifts.

``core_clk`` enters at the middle of the north edge. The top runs its trunk on M7 over the flit partition to a
spine in the crossbar band, which feeds the four slice clock pins at equal delay and the flit partition's clock pin
on its south edge. The slice PHY output registers are the earliest sinks and get a dedicated branch of SLVT buffers
on wide wires. Every other sink, SRAM clock pins included, lies within 100 ps of the earliest, and none is later
than 595 ps. The clock latency budget gives the insertion delay assumed at each partition's clock pin, port
registers and macros. ``apb_pclk`` has its own small tree in the west flank.

Resets
------

Each clock domain has its own reset. All flip-flops outside the reset synchronisers use a synchronous reset or
none, because the kit has no scan flop with an asynchronous reset.

Core reset
~~~~~~~~~~

``core_rst_n`` passes through ``reset_sync`` (two flops, which synchronise assertion as well as release) and one
more register at the top. That register drives the partitions' ``core_rst_n`` ports and the top's own core logic, so
every level enters and leaves reset on the same edge. If edge S is the first rising ``core_clk`` edge that samples
``core_rst_n`` low, the core logic is reset at edge S + 3. ``ctrl_tx_ready`` and ``ctrl_rx_valid`` are registers in
the flit partition with a synchronous reset, and the top gates both with the registered core reset. They are
therefore low from edge S + 2, and no handshake takes place at edge S + 3, where the logic is reset, or later until
the link is up again. If edge T is the first edge that samples ``core_rst_n`` high, the logic
leaves reset at edge T + 3. ``core_clk`` must run throughout.

``core_rst_n`` must stay low for at least three ``apb_pclk`` periods, 30 ``core_clk`` cycles at the rated clocks.
The APB side sees the core reset through a two-flop synchroniser on ``apb_pclk``, and a registered core reset of
three periods holds at least one ``apb_pclk`` edge a whole period clear of both of its transitions, so the
synchroniser always takes it. A shorter reset can fall between two of its edges (at 8 cycles, within one 10 ns
period). A core-domain read in flight then ends without ``apb_pslverr``, with the core's value after the reset,
which the Paonia-MLL interface, section Resets, excludes.

``scan_mode`` bypasses both synchronisers. Inside ``reset_sync`` the bypass is built from kit cells, an inverter
and an AO22 (``INVx1``, ``AO22x1``), not written as a multiplexer. Synthesis turned the multiplexer into a form with
a consensus term that kept the raw reset on a gate outside scan mode, and the clock-crossing check then found the
unsynchronised reset reaching the whole domain (run synth-2).

A core reset alone re-initialises the link. The markers carry init until a training completes, so both ends reset
their link state, and ``ctrl_link_up`` stays low until that training completes. Configuration is kept, because it
lives in the APB domain, and the core reloads it without any APB write. Training waits for the second load after
the reset, because the first copy may have been staged before an APB write that ended during the reset. Status
and counters, which live in the core domain, return to 0.

APB reset
~~~~~~~~~

``apb_preset_n`` passes through its own ``reset_sync`` in the ``apb_pclk`` domain. The APB logic is reset from the
second rising ``apb_pclk`` edge after ``apb_preset_n`` is sampled low until the second edge after it is sampled high,
and ``apb_pready`` is low throughout. An APB reset alone leaves the link running. Configuration registers return to
their reset values, and the reload loop carries those values into the core, where they take effect as stated for
each register. ``IRQ_STATUS`` returns to 0, and is set again after the reset if the link has given up.

What is seen at each port during and after each reset, and the outcome of an access in the first cycle after each
reset ends, is given in the Paonia-MLL interface, section Resets.

Floorplan
---------

The top is a rectangle, long along the PHY edge. Its width is set by the four slices in a row, and its height by
the slice, the crossbar band and the flit partition stacked north of them. The sizes in the first table are the
plan's first figures, estimated from the planned cell counts at 0.15 um2 a cell. The outlines as built are derived
from the synthesised netlists and are given under Outlines as built.

========================  =====================  ============================================================
Region                    Size                   Derivation
========================  =====================  ============================================================
cell area                 0.15 um2 a cell        ASAP7 7.5-track cells with 10 to 15% scan flops
                                                 (``SDFHx1`` 0.36 um2, a typical logic cell 0.08 um2), with
                                                 room for buffers and larger drives
slice                     111 x 55 um            18,000 cells (2,700 um2) and two regfiles of 8.36 x 28 um
                                                 (468 um2) at 52% need 6,092 um2. The height holds a
                                                 regfile over each lane's logic.
flit partition            247 x 50 um            22,000 cells (3,300 um2) and two SRAMs of 33.25 x 46.8 um
                                                 (3,112 um2) at 52% need 12,331 um2. The height is the
                                                 SRAM's 46.8 um plus rows.
channels between slices   10 um                  under the 12 um limit
PHY port-buffer strip     4 um                   the top's buffer on every PHY port, between the south edge
                                                 and the slices
crossbar band             50 um                  1,024 one-way wires cross the middle of the die at half
                                                 width (256 bits each way for lanes 0 to 3 and for lanes 4
                                                 to 7). At 27 tracks per um they need 38 um, and with the
                                                 clock spine and sequencer buses about 1,300 tracks, 48 um.
die width                 484 um                 4 x 111 + 3 x 10 + 2 x 5 um at the west and east ends
die height                161 um                 4 + 55 + 50 + 50 + 2 um for the controller port buffers
die                       484 x 161 um           77,924 um2, ratio 3.0
========================  =====================  ============================================================

Over the partitions the top has only M7, which runs north and south, so the crossing wires run east and west on M4
and M6 inside the band. M4 at a 48 nm pitch gives 20.8 tracks per um and M6 at 64 nm gives 15.6. About 75% of
the 36.4 is usable beside the power straps and vias, which gives the 27 tracks per um.

=======================  ===================  ==========  ===========
Region                   Cells and macros     Area        Utilisation
=======================  ===================  ==========  ===========
slice                    3,168 um2            6,105 um2   51.9%
flit partition           6,412 um2            12,350 um2  51.9%
top outside partitions   2,100 um2            41,154 um2  5.1%
die                      21,185 um2           77,924 um2  27.2%
=======================  ===================  ==========  ===========

Outlines as built
~~~~~~~~~~~~~~~~~

Every partition outline is set at the floorplan from its synthesised netlist at 52% utilisation, with each plain
flop counted at the area of its scan twin. The slice is sized at a width-to-height ratio of 3, so that four slices
in a row give the top about 3:1. The top adds a 4 um controller strip between the flit partition and the north
edge, for the controller port buffers, and keeps cells 2 um from every partition edge, which leaves the rows beside
the partition pins for pin access. Without the strip the controller nets crossed the flit partition twice on M7 and
the global route overflowed by 39,857 tracks (groute-mll_top-2). Without the 2 um halo one gcell at a slice's
crossbar edge overflowed (groute-mll_top-3). The floorplan document gives the rules and the scripts.

=========================  ==================  ===========================================================
Region                     Size (um)           Run and derivation
=========================  ==================  ===========================================================
slice                      101.63 x 35.37      the netlist with the regfiles' clock gates (7,473 cells) at
                                               52%, width three times the height (release 1.4; 101.74 in
                                               releases 1.1 to 1.3)
flit partition             208.12 x 52.11      2,238 um2 of cells and two SRAMs at 52%, core height fixed
                                               by the SRAM, its halo and four rows (route-mll_top-5)
channels between slices    10
PHY strip                  4
crossbar band              54                  the crossing wires and the band's M5 via stacks
                                               (groute-mll_top-6 to -15)
controller strip           4
die                        438.70 x 151.74     66,568 um2 against 67,000 um2, ratio 2.89 (release 1.4;
                                               439.13 wide before)
=========================  ==================  ===========================================================

The die's width is 4 x 101.63 + 3 x 10 um of core and its height 4 + 35.37 + 54 + 52.11 + 4 um, each with the
1.08 um core margins and snapped to the site and row. The band was planned at 50 um. At that height the global
route overflowed M4 by one track in 11 gcell edges, over the channel between slices 1 and 2 where the wires that
cross the die at half width meet, and along the band's lower edge (groute-mll_top-6). The via stacks of the band's
M5 straps take M4 tracks from those wires. The band is therefore 54 um, the most that keeps the die under its
area limit, its M5 straps stand 10.8 um apart, and the top is placed at a density of 0.55. The global route then
has no overflow (groute-mll_top-15).

The slices sit in lane order from west to east along the south edge, all in the same orientation, with PHY pins on
their south edge and crossbar pins on their north edge. Each slice's two regfiles sit in its north-west and
north-east corners, mirrored so that their pins face the lane logic. The flit partition sits in the middle of the
north edge under the controller ports, with controller pins on its north edge and crossbar pins on its south edge
in flit-slot order, so that slot n faces lane n as nearly as the narrower partition allows. Its two SRAMs sit at
its west and east ends with their pin edges facing the logic, so the west SRAM is mirrored. The crossbar fills the
band. The APB registers sit in the west flank beside the APB pins. The sequencer's registers are held by a
placement region to the east flank and the upper half of the band east of the flit partition, away from the
middle of the band. Each flank is 118.5 um wide beside the flit partition in the planned outline, and about 114 um
in the outline as built. Macro positions, pins and blockages are placed by scripts that find objects by query.

=====================  =====  ===================  ==================================
Edge                   Pins   Length, planned      Interface
                              and as built
=====================  =====  ===================  ==================================
top, south             1,040  484 um, 439 um       PHY
top, north             902    247 um, 208 um       controller and ``core_clk``
top, west              84     161 um, 152 um       APB
top, east              66     161 um, 152 um       test
=====================  =====  ===================  ==================================

The north edge's length is the stretch over the flit partition, which holds the controller pins.

Power grid
----------

Partitions have M1 and M2 rails, vertical straps on M5 and horizontal straps on M6, and their supply pins on M6. The
top adds M7 straps, which join the partitions' M6 pins from above, and a mesh of M8 and M9. The top is fed at bump
landings on M9 of an assumed chip bump plan. The static drop limit of 3% per rail is shared out as 2% at the top and
1% inside each partition, because the drops of the two levels add.

The bump pitch follows from the power estimate. Drop is judged at the typical corner, 0.7 V.

===============================  ==========================================================================
Item                             Value
===============================  ==========================================================================
power, assumed                   100 mW: the SRAMs 26 mW (8 x 2 mW and 2 x 5 mW), logic and clock about
                                 54 mW (108,000 cells at about 0.5 uW each at 1 GHz), buses and ports about
                                 10 mW, and 10 mW of margin
current, density                 143 mA, 1.83 uA per um2 over the die
top share of the drop            2% of 0.7 V, 14 mV, half of it (7 mV) for the M8 and M9 mesh and half for
                                 M7 and the via stacks to the partition pins
mesh                             M8 and M9 straps 1.6 um wide, each rail's straps 10 um apart, about
                                 0.4 ohm a square (kit extraction rules), so 2.5 ohm a square per rail
model                            a bump feeds a cell of p x p, taken as a disk of radius R = p / sqrt(pi)
                                 fed at a 16 um landing of equivalent radius r0 = 9 um, with j the
                                 current density and Rs the sheet resistance:
                                 ``dV = j*p^2*Rs/(2*pi) * (ln(R/r0) - (1 - r0^2/R^2)/2)``
allowance                        the model leaves out via stacks and crowding at the landing, so it must
                                 show at most a quarter of the 7 mV, 1.75 mV
pitch                            1.75 mV is reached at p = 55 um. The plan takes 50 um for each rail
                                 (modelled 1.26 mV, 0.18%), with the VDD and VSS grids offset by 25 um in
                                 both directions.
bumps                            about 30 a rail over the die, about 5 mA a bump
===============================  ==========================================================================

The power figure is an estimate, and sign-off reads 112.1 mW for the whole design on the workload
(signoff-mll_top-2). The pitch was derived for M8 and M9 straps 10 um apart. The grid as built sets them 5.4 um
apart, so that each 16 um landing covers three straps a rail, which only lowers the modelled figure. The bump
plan places 24 bumps a rail on the die as built.

The grid as built has these pitches, each the pitch of one net's straps:

===========================  ==========  ===========================================================
Straps                       Pitch (um)  Reason
===========================  ==========  ===========================================================
partitions' M6 supply pins   2.7         twice the places where the top's M7 meets a pin
top's M7 over the            5.4         sign-off draws a partition's current at the middle of each
partitions                               M6 pin, and with M7 at 10.8 um 87 to 93% of the top's drop
                                         lay along that pin (ir-top-2)
top's M7 elsewhere           10.8        over the band and flanks, which feed only the top's own cells
M8 and M9                    5.4         three straps a rail under each landing
===========================  ==========  ===========================================================

The top's sign-off feeds each rail at the bump plan's landings, 360 points on VDD and 345 on VSS, which are written
from the top's grid and checked against it by ``make check-bumps``. The static drop of each level is:

=================  ======  ===============================================  ===========================
Level              Share   Static drop                                      Run
=================  ======  ===============================================  ===========================
slice              1%      0.34% on each rail (2.4 mV)                      signoff-mll_lane_pair-5
flit partition     1%      0.43%                                            signoff-mll_flit-5
top                2%      1.11% on VDD (7.78 mV), 1.04% on VSS (7.28 mV)   ir-top-3
=================  ======  ===============================================  ===========================

Run ir-top-3 is sign-off's static drop check alone on route-mll_top-5, with the bump plan's feed points. The top's
worst point on both rails is now the clock root buffer ``trunk_root`` under the flit partition, not a partition pin.
The slice and the top together come to at most 1.45% against the 3% limit. The flit partition's figure was read
with its M6 pins 5.4 um apart, before they moved to 2.7 um, and has not been read again.

Layers and Vt
-------------

=========================  ============================================================================
Rule                       Value
=========================  ============================================================================
partition signals          M1 to M6, supply pins on M6
top signals                M1 to M7, only M7 over the partitions
M8 and M9                  power only
LVT                        default flavour, no limit
SLVT                       at most 35% of cells at each level. Used first on the PHY output path (output
                           flops, port buffers) and on the clock branch to the slice PHY registers.
RVT                        hold delay cells at every level, which give about a fifth more delay than LVT
                           in the same area, and every cell that the Vt stage swaps after routing
hold buffers               under 8% of cell area at each level, by the name that hold repair gives
delay cells                the kit's HB cells under any name, under 8% of cell area at each level; the
                           flow gives them to hold repair alone
=========================  ============================================================================

Utilisation, skew, insertion delay, Vt mix and hold-buffer area are measured by the project's own scripts, since the
sign-off figures count the bounding box and one level's registers.

Spare cells
-----------

Every level carries groups of spare cells in its base layers, so that a small logic change after tape-out can be
made in metal and vias alone. ``doc/spares.csv`` places the groups, ``doc/spare_cells.csv`` fills them, and
``flow/common/spares.tcl`` creates them in the placement stage. ``make check-spares`` judges the result.

Group
~~~~~

A group holds the cells that a small change at its level needs, taken from the level's own netlist. The levels
register everything in ``SDFHx1``, and the top's reset synchronisers in ``DFFHQNx1``. No level uses a flip-flop
with an asynchronous reset, since every reset is synchronous (Resets): a changed register with a reset takes a
spare gate on its D input, as the synthesised ones do.

==============  ==========  ==========  ===  ==============================================================
Kind            Cell        Partitions  Top  Reason
==============  ==========  ==========  ===  ==============================================================
``flop``        SDFHx1      4           3    the scan flop of every register
``dff``         DFFHQNx1    0           1    the top's synchroniser flop, for a new crossing
``nand2``       NAND2x1     2           2
``nor2``        NOR2x1      2           2
``inv``         INVx1       3           3    one of them turns ``ao22`` into a mux
``aoi21``       AOI21x1     1           1
``oai21``       OAI21x1     1           1
``aoi22``       AOI22x1     1           1
``oai22``       OAI22x1     1           1
``ao22``        AO22x1      1           1    two-input mux with an inverter on the select, since the kit
                                             has no mux cell
``xor2``        XOR2x2      1           1    the levels' XOR drive, smaller than XOR2x1
``xnor2``       XNOR2x2     1           1
``buf``         BUFx4f      1           1    drives a wire of the reach (below)
``icg``         ICGx2       1           0    the partitions' clock gate; the top has none
``tielo``       TIELOx1     1           1    ties the flops and the clock gate
``tiehi``       TIEHIx1     1           1    ties the gates
==============  ==========  ==========  ===  ==============================================================

A group is 22 cells and 3.40 um2 in a partition, and 21 cells and 3.05 um2 at the top, all LVT. A change of the
usual size, about a dozen registers and three dozen gates in one unit, takes three neighbouring groups: 12
flip-flops and 45 to 48 gates.

Spread and reach
~~~~~~~~~~~~~~~~

The reach is the largest distance from any standard cell of the level to the nearest spare of each kind. A metal
change routes on M2 to M6, and the cost of the reach is given for M4 at SS with the LVT library, for a
``NAND2x1`` input at the far end (run spare-reach-1, ``flow/trial/spare_reach.py``).

=================  ======  =====================================================  =======  ==========================
Level              Groups  Places (centres, um)                                   Reach    Wire at SS behind
                                                                                           ``BUFx4f``, ``NAND2x1``
=================  ======  =====================================================  =======  ==========================
``mll_lane_pair``  6       two rows of three between the regfiles, x 21, 51       30 um    12.4 ps, 31.6 ps
                           and 81, y 17 and 28
``mll_flit``       10      two rows of five between the SRAMs, x 50 to 158        30 um    12.4 ps, 31.6 ps
                           every 27, y 13 and 38
``mll_top``        18      twelve in the crossbar band, x 36 to 401 every 73,     70 um    30.4 ps, 72.9 ps
                           y 58 and 82; two in the west flank and two in the
                           east flank at y 122; two in the controller strip
                           over the flit partition, x 165 and 275
=================  ======  =====================================================  =======  ==========================

As built in signoff-clean-8, the largest distance from a cell to the nearest spare of any kind is 27.2 um in the
slice, 22.2 um in the flit partition and 68.1 um at the top (``make check-spares``).

The slice's rows keep 15 um from the PHY edge, clear of the PHY output registers and their clock branch at its
foot. Rows at y 12 and 14 left those registers in place but moved their port buffers and drivers at legalisation
and repair, and cost the PHY output path up to 1.6 ps of setup and 1.1 ps of hold (run spares-slice-1). The band's
columns leave out the channel column at x = 222 um, where the crossing wires meet, and its rows stand clear of its
foot over the slices' crossbar pins, where the global route comes closest to capacity. With the lower row at 52 um
one gcell edge at the foot went over capacity, as it did with rows at 62 and 84 um, while rows at 58 and 82 um left
none (run spares-top-1). That margin stays one edge wide. The east flank's groups and the
band's two eastern columns lie in the sequencer's placement region and join its group, as any cell placed there
must. No group lies in a channel between slices, which has no rows, in a halo, or in the PHY strip, whose port
buffers are held. The top's farthest cells are PHY port buffers in that strip, where 70 um costs a buffered spare
30 ps.

The outlines and the partitions' starting utilisation are those of release 1.1. The groups add 20.4 um2 to the
slice (1.4% of its cell area), 34.0 um2 to the flit partition (1.3%) and 54.9 um2 to the top (1.8%).

Connections
~~~~~~~~~~~

Every spare input is tied through its group's tie cells and no spare output is loaded. Gates and tie cells are
dont_touch, as are the two tie nets, which the flow's fanout limit of 24 would otherwise buffer, so that neither
repair, resizing nor a later power recovery touches them. The flip-flops are left free, since the tree builder
stops on a dont_touch sink.

In the partitions the spare flip-flops hang on the ``core_clk`` tree, so that a later use needs no clock wiring.
They count in the clock figures as sinks, 24 in a slice and 40 in the flit partition. At the top they are tied,
and ``doc/spares.csv`` names the domain that a later use joins: ``apb_pclk`` for the two west-flank groups beside
the APB registers, ``core_clk`` for the rest. Hung on the top's register branch, the 64 ``core_clk`` spares spread
that branch over the flanks and the controller strip. Its registers then arrived 115.6 to 137.0 ps below the tap
against 105.9 to 112.3, and the top's registers came 2.7 ps after the slices' port registers, against the order
for hold's 5 ps ahead (run spares-top-1). A later use at the top takes a wire from the nearest leaf net of the
tree, which is a metal change as well. The spare clock gate's own clock input is tied, because an unused gate on
the tree would be an empty branch to balance, and its use takes the same wire.

A spare that a change takes is a spare no more. The change's ``eco/NAME/spares_used.csv`` names it with the
release and the use, and the spare check then requires it to be in use and leaves it out of the group's connection rules and of the
reach, which the remaining spares must still keep.

Spare flops are on no scan chain, and the scan check leaves them out. A flop that a later change uses stays off the
chains, so its fault coverage is lost and capture in shift mode does not reach it, unless the same change rewires a
chain through it in metal; the scan check and the patterns must then be run again.

Stage
~~~~~

``place.tcl`` of each level creates the groups after global placement and scan stitching, three rows a group round
its centre, and the first detailed placement legalises them. They are then fixed, so that later legalisation and
repair leave them where the check expects them (within 15 um of the centre). The finish stage fills round them;
the fill is part of the base layers.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A later change starts from the base of its release: the final DEF, GDS and netlist of each level that the release's
clean run built, whose SHA-256 sums the release record lists. The project commits no netlist or database, so the
base is built again from the release commit. The flow is deterministic, and a rebuild whose sums differ from the
record is no base.

A change asked for as an ECO leaves the tree's RTL and scripts as they are, so that make still rebuilds the base.
Its RTL and bench changes are patches in ``eco/NAME/``, which make applies to a copy in ``build/eco/src``, its
layout change is a script on the base database, and it has its own sign-off configuration with the same limits.
The ECO rules of ``mk/top_eco.mk`` are active only with ``ECO=NAME``, and ``RELEASE_TOP=eco`` makes the views and
own checks take the ECO's top. A metal-only ECO of a level is built in four steps.

1. ``make base-LEVEL BASE_COMMIT=... BASE_RECORD=...`` builds the level from the release commit in a worktree
   (``build/base/worktree``), copies its final files to ``build/base/LEVEL`` and fails unless their sums equal the
   record's. ``make check-base-LEVEL`` holds a level of the current build to the same sums, for the levels that the
   ECO leaves alone.
2. ``make eco-src`` applies the patches to the copy, and the patched top is synthesised as usual into
   ``build/mll_top_eco/synth.v``, the sign-off's ``files.synth``. The changed registers' next-state cones are
   mapped onto spares of the groups within reach by a patch script (``eco/NAME/patch.tcl``) that names each
   spare, each connection and each base net it reads, and checks the drivers of those nets in the base before it
   connects anything. Nothing is added, removed, moved or resized.
3. The ECO stage (``eco/metal.tcl``) reads the base database, runs the patch script, destroys the wires of every
   net whose pins changed and routes those nets again, with global-route guides on the layers that
   ``metal_signal_layers`` allows (``eco/NAME/settings.tcl``). Each layer of ``metal_held_layers`` is blocked on
   its free tracks round the patched cells for the routing alone (``eco/hold_layer.py``). The stage then writes
   the final database, DEF, netlist and parasitics as the finish stage does, and the GDS is streamed as for any
   build. Timing is not repaired, so the change must close by its choice of spares and routes. The base and final
   GDS are compared layer by layer (``scripts/compare_layers.py``, ``build/mll_top_eco/layers.txt``).
4. The ECO's sign-off configuration (``signoff/mll_top_eco.toml``) includes the level's limits, takes its design
   file from the copy, and adds ``[frozen]`` with the base DEF as ``start``, ``keep`` with the base layers, pins,
   pin order, outline, ports and clock tree, and ``layers`` with every mask that the comparison shows unchanged.
   ``equiv`` compares the final netlist with the new synthesis and ``rtl`` with the patched RTL. Its own targets
   allow no cell to be added, removed, resized or moved, and a planted fault takes the RTL patch back out and must
   make the bench fail. The spares that the change takes are listed in ``eco/NAME/spares_used.csv``, which
   ``check-spares`` reads with ``RELEASE_TOP=eco``.

Release 1.3 was the ECO ``eco/dr49`` of the top, for DR-49, on four spares of group 11 of release 1.2's top. Its
patches, patch script and sign-off configuration are in the tree at commit 09cde37, and ``make rebuild-1.3``
checks that commit out in a worktree, whose make builds both partitions and the ECO on release 1.2's top, which it
rebuilds in turn from 1b66b75, and holds every level's final DEF, GDS and netlist to the sums of
runs/release-1.3.rst. Release 1.4 is the next all-layer tape-out: ``make eco-apply`` took the patches into the tree,
``eco/dr49`` left it, and ``make signoff`` builds and signs off every level from the fixed RTL.

The next metal-only change starts from release 1.4's base: ``BASE_COMMIT`` is release 1.4's commit and
``BASE_RECORD`` runs/release-1.4.rst, whose sums table holds every level. Its patches, patch script and
settings go into ``eco/NAME/``, and its sign-off configuration is written after release 1.3's.

Power and area
--------------

Power is the sign-off's figure on the workload, the bench's ``workload`` run on the final netlist at the typical
corner, with each hardened partition counted at its own run's figure. Leakage at SS (0.63 V, 100 C) and cell area by
function are those of ``make report-power-area``, from each level's final DEF, the kit's LEFs and the SS Liberty,
each cell at the leakage of its unconditioned ``leakage_power`` group. The memories have typical views only, so
their leakage is given apart and does not count towards the SS figure. Delay cells by path group are those of
``make report-hold-groups``. The design is four slices, the flit partition and the top's own cells.

Release 1.3 as baseline
~~~~~~~~~~~~~~~~~~~~~~~

Run baseline-1 measured release 1.3 on the databases that ``make rebuild-1.3`` built, whose final files equal
signoff-clean-9's. Power in mW, the top's own cells apart from its partitions:

=======  ======  ========  =========  =======  =====  ==========  =============  =====
Level    Total   Internal  Switching  Leakage  Clock  Sequential  Combinational  Macro
=======  ======  ========  =========  =======  =====  ==========  =============  =====
slice    19.42   13.64     1.50       0.28     0.90   2.37        1.13           15.02
flit     25.06   10.56     4.22       0.28     1.40   4.05        3.96           15.65
top own  10.69   6.06      4.55       0.08     1.54   2.95        6.19           0
design   113.43
=======  ======  ========  =========  =======  =====  ==========  =============  =====

The memories take most of it: each slice's two regfiles 11.0 mW from their views and 4.0 mW from their
``macro_mw``, and the flit partition's two SRAMs 5.4 and 10.0 mW. A regfile's view charges 1.345 pJ on each edge of
each of its two clock pins, enabled or not, and the workload never selects the deskew path, so its eight regfiles
spend 43 mW on a clock that does nothing. The standard cells of the design take about 38 mW.

Leakage at SS in uW and cell area in um2, a slice per copy and the design with every copy:

==========================  =======  ======  ======  =======
Figure                      Slice    Flit    Top     Design
==========================  =======  ======  ======  =======
leakage, LVT cells          119.6    221.9   337.3   1037.5
leakage, RVT cells          0        2.8     0       2.8
leakage, SLVT cells         112.3    53.8    488.2   991.1
leakage, standard cells     231.9    278.5   825.5   2031.5
leakage, memories (typ.)    257.8    257.8   0       1289.0
area, registers             761.1    1265.9  795.4   5105.7
area, clock gates and tree  27.5     28.3    23.9    162.2
area, hold repair by name   54.0     184.9   94.3    495.3
area, port buffers          43.8     119.7   223.2   518.1
area, spares                20.4     34.0    54.8    170.4
area, logic                 541.4    1079.5  1893.5  5138.5
area, standard cells        1448.2   2712.3  3085.2  11590.1
delay cells by type         6.0%     10.5%   6.6%    7.2%
registers behind a gate     43.6%    96.6%   0%      50.0%
==========================  =======  ======  ======  =======

SLVT is half the leakage on 5% of the cells: the top's PHY port buffers, the clock trees and the slices' PHY
registers. The widest ungated registers are the slices' 64-bit lane registers (``aligned_q``, ``lane_q``, ``rx_q``,
``tx_inverted_q``, the delay line's ``rx_data_q`` and the search's ``match_q``, in each lane) and the top's
crossbar registers (``u_xbar_rx.flit_q`` and ``u_xbar_tx.lane_q``, 512 bits each), which take new data on every
cycle of the workload. Of the delay cells, the flit partition's 288 um2 serve its controller inputs (115 um2) and
crossbar inputs (68 um2) and the top's 1,545 hold cells the PHY inputs in scan shift (baseline-1).

Recoveries
~~~~~~~~~~

Each recovery starts at its cause. The thin margins that it could spend are release 1.3's: the slice's PHY output
path (+2.6 ps setup at SS, +3.1 ps hold at FF in shift), the top's own hold (+6.5 ps), the clock order (+12.5 ps
against 5), flat timing (+32.9 ps at SS, +8.0 ps at FF), insertion (265.2 ps), skew (76.8 ps), the budget rows
within 25 ps, and the static drop.

==================================  ==============================================  =====================================
Recovery                            Expected gain                                   Margin at risk
==================================  ==============================================  =====================================
gate the regfiles' clocks           about 40 mW on the workload                     the regfile's hold, its budget row
delay cells for hold alone          the flit partition under 8% by type             port buffers' delay in hold repair
minimum input delays at FF          20 to 40 ps less hold delay on 1,500 bits        flat hold at FF, the top's own hold
RVT delay cells at every level      a sixth of the slice's and top's hold area      setup through hold-padded paths
plain PHY input buffers in the top  about 40 um2 and SLVT leakage                   the PHY input budget (270 ps slack)
Vt by slack after routing           a third of the leakage at SS                    every setup path, the top's own hold
sizing down off critical paths      a few percent of logic area                     setup
==================================  ==============================================  =====================================

The regfile's clock gate (specification, RTL freeze) hangs beside its memory in place of the memory's clock
buffer, and the memory is clocked with the registers (235 ps from the top pin at SS in the Clock latency budget,
195 before). The flow frees the kit's delay cells for hold repair alone. The minimum input delays are taken from
flat timing at FF (Partition port budgets, Minima at the fast corner). The Vt stage (``flow/common/vt.tcl``) swaps
a cell to the next higher Vt where its worst setup path at SS keeps 60 ps, swaps it back where its path then keeps
less than 40 ps, and holds the clock network, spares, ties, the cells between a partition's ports and its first
registers, the neighbours of paths under 40 ps and, in the top, every register. The footprints are equal, so the
routing stands. Sizing down was tried as the router's power recovery on the placed partitions and took nothing
(runs/recovery-1.rst).

Release 1.4 as built
~~~~~~~~~~~~~~~~~~~~

The power goal is at most 107.7 mW at the typical corner, 5% under release 1.3's 113.43 mW. Release 1.4 was
measured on two workloads, on its final files, with release 1.3's figures in parentheses:

==================================  ====================  ==========  =========  ===========  ==============  ======
Workload                            Run                   Slice,      Flit       Top's own    Design          Goal
                                                          each        partition  cells
==================================  ====================  ==========  =========  ===========  ==============  ======
``workload``                        signoff-clean-11      8.45 mW     24.86 mW   9.52 mW      68.16 mW,       met
                                                          (19.42)     (25.06)    (10.69)      39.9% under
``skew_deskew``, every lane on the  power-deskew-1        18.59 mW    26.07 mW   9.21 mW      109.62 mW,      missed
deskew path                                                                                   3.4% under
==================================  ====================  ==========  =========  ===========  ==============  ======

The ``workload`` run never selects the deskew path, so the regfiles' clock gates stay closed. With every lane on
the deskew path the regfiles are clocked again, and the design is 1.9 mW above the goal.

The standard cells leak 1,203 uW at SS (2,032), and their area is 11,172.8 um2 (11,590.1): slice 1,432.5, flit
partition 2,618.1, top 2,824.7. Delay cells by type are 4.69%, 5.05% and 3.49% of the three levels' cell area.

Extended-reach derivative
-------------------------

A channel whose lanes pass through a retimer on the board has a loop longer than the base's 64-entry replay buffer
covers. With the near end on its deskew buffer, the base holds full rate only while the external part of the loop
stays within 48 cycles, and it moves 64 flits per loop past that, 500 flits per 1,000 cycles at a loop of 128
cycles. The extended-reach derivative doubles the replay buffer so that full rate holds to a loop of 128 cycles. It
is a second configuration of the same design, built and signed off beside the base, which stays as released.

Levels and parameters
~~~~~~~~~~~~~~~~~~~~~

========================  =================  ====================================================================
Level                     Module             Change from the base
========================  =================  ====================================================================
extended-reach flit       ``mll_flit_rt``    replay buffer of 128 flits in four ``fakeram7_64x256``, two banks of
partition                 (``u_flit``)       64 x 512 bits at address ``seq[6:0]``; credit room up to 128
extended-reach top        ``mll_top_rt``     instantiates ``mll_flit_rt`` and the released ``mll_lane_pair``;
                                             ``CREDIT_INIT`` 8 bits, clamped at 128 and reset to 128; the round
                                             trip keeps the send times of the last eight markers
lane-pair slice           ``mll_lane_pair``  none, the released slice is placed with its final files unchanged
========================  =================  ====================================================================

Each unit takes the derivative's values as parameters: ``mll_flit_tx`` and ``replay_ram`` the replay depth,
``mll_lane_timing`` the number of kept marker times, and ``mll_apb_regs`` and ``mll_core_regs`` the width, reset and
largest value of the credit allowance. A hardened block is instantiated with no parameter override, so each
configuration has top modules of its own. ``mll_flit`` and ``mll_flit_rt`` share their body
(``rtl/flit/mll_flit_body.svh``) and differ only in ``REPLAY_DEPTH`` (64 and 128). ``mll_top`` and ``mll_top_rt``
share ``rtl/top/mll_top_body.svh`` and differ in the flit partition they place, the depth, the kept markers (4 and
8), the allowance (7 bits to 127, and 8 bits to 128) and the ``ID`` register (``0x4D4C4C01`` and ``0x4D4C5201``).
At depth 64 every unit's logic is the base's.

Window at 128
~~~~~~~~~~~~~

The header's sequence, ack and credit fields keep their 8 bits, and every sequence number, offset and count is an
8-bit difference taken modulo 256. At depth 128 the transmitter holds at most 128 unacknowledged flits, so the
numbers in flight lie within 128 consecutive values. With ``expected`` at the receiver:

* a duplicate is a flit that was accepted and is sent again by a replay. The oldest is ``acked_through`` + 1, at
  most 128 behind ``expected``, so ``(expected - seq) mod 256`` lies in 1 to 128;
* a flit that follows a loss lies ahead of ``expected`` within the window, so ``(seq - expected) mod 256`` lies in
  1 to 127;
* an ack A from the far end is within the window when ``(A - acked_through) mod 256`` is at most the outstanding
  count (128 at most). An ack from an older header is 1 to 127 behind ``acked_through`` when the window is full, and
  more when it is not, so it falls outside and is ignored.

The receiver's table under Receiver already uses these ranges, so it is the same in both configurations. The three
ranges and 0 use all 256 codes, so 128 is the largest depth that 8-bit fields allow, and a depth of 129 would make
a duplicate 129 behind read as a flit 127 ahead.

Only the SRAM address grows, to ``seq[6:0]``, with bit 6 as the bank. The outstanding count, the replay pointer's
offset and the credit room stay 8 bits. A count widened to 9 bits would be a difference of 8-bit numbers taken
modulo 512, and would read 256 once the sequence had wrapped with everything acknowledged (DR-62).

Credit room and allowance
~~~~~~~~~~~~~~~~~~~~~~~~~

A new flit needs both a credit and a free entry, so full rate at a loop of 128 cycles needs a credit allowance of
128 at the far end. The base takes a credit room ``(C - payloads_sent) mod 256`` of 128 or more as negative, and
caps its allowance at 127, which would give 127 flits per loop, 992 flits per 1,000 cycles at 128 cycles (DR-59).
The derivative's transmitter accepts a credit room of 1 to 128, so the codes 0 to 128 keep their meaning and 129 to
255 read as no room. The entry rule allows a new payload while fewer than 128 are outstanding.

``CREDIT_INIT`` is 8 bits in the derivative and resets to 128 (``0x80``). A write above 128 stores 128, and the flit
partition clamps ``seq_credit_init`` to 128 again. No end grants more than 128 credits ahead of the payloads it has
received.

Round trip and the largest loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer keeps the send times of its last eight markers. A sample counts only when its echo is one of those
eight, so every sample of up to 448 cycles counts and none above 512 (7 and 8 marker periods of 64 cycles, plus the
time since the latest marker was sent). A far marker that arrives at the edge at which the next send replaces the
oldest kept send time gives a sample of exactly 512 cycles, and that sample is a true round trip. The sample
includes up to 63 cycles of the far end's wait for a marker slot and is not longer than the flit loop (at half width
and a loop of 256 cycles it is 243 cycles plus the wait), so a loop of up to 384 cycles is measured at every phase
of the two ends' markers. That is the largest supported loop. Past it the replay timer may load ``REPLAY_TIMER``
alone and fire before the ack returns. The base keeps four send times, which stops samples at 256 cycles and leaves
the half-width loop of 256 cycles without a sample for most phases (DR-60).

Replay read
~~~~~~~~~~~

Each bank holds the base's split of 256 low and 256 high bits in two SRAMs, so the four SRAMs are bank 0 low and
high (``u_ram_low``, ``u_ram_high``) and bank 1 low and high (``u_bank1_low``, ``u_bank1_high``). A write enables
the bank that ``seq[6]`` names. A read enables the same bank, and ``seq[6]`` is registered with the read, so that
the select is stable while the SRAM holds its data for R2. The bank multiplexer lies after the SRAMs' outputs and
before R2's input, in the same cycle, and each half's multiplexer stays local to that half of the partition. The
read and write rules under Transmit pipeline hold unchanged.

Full-rate envelope of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The near end's part of the loop is that of the base (14 cycles on the bypass path, 16 through the deskew buffer),
so with 128 entries and an allowance of 128:

=============================  ============  ==============================  ==================================
Path at the near end           Loop T        External part X                 Rate past the envelope
=============================  ============  ==============================  ==================================
full width, bypass path        at most 128   at most 114                     128,000 / T flits per 1,000 cycles
full width, deskew buffer      at most 128   at most 112                     128,000 / T
half width                     at most 256   T less the near end's part      128,000 / T, against 500
=============================  ============  ==============================  ==================================

Full rate is 1,000 flits per 1,000 cycles at full width and 500 at half width. For example, at a loop of 192
cycles at full width the link moves 667 flits per 1,000 cycles. With a far end of this design on its deskew
buffer (turnaround 13 cycles) and the near end on its own, the two flights together may take 99 cycles.

Latency on the bypass path is unchanged, 7 cycles receive and 6 transmit, because the bank multiplexer takes no
stage. The deskew buffer adds its 2 cycles as in the base.

Far end
~~~~~~~

For full rate at a loop of 128 cycles the far end must grant an allowance of 128 and return an ack in the header
of every flit it sends. It must keep the receiver's window above (a duplicate up to 128 behind, a flit after a loss
up to 127 ahead), hold 128 unacknowledged flits itself for full rate in its own direction, and echo marker numbers
as under Round trip. A far end of the base, with its allowance at 127 and 64 entries, works with the derivative at
its own lower rate: 127,000 / T toward it and 64,000 / T from it.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``mll_top_rt`` keeps the base top's outline (438.70 x 151.74 um), pin positions, power grid and bump feed points,
and its four slices keep their places, so that a chip can place either top in the same slot. The flit partition
keeps its height and its place in the middle of the north edge and grows in width. At 52% of its first synthesis
(8,546 um2 with its four SRAMs, run synth-rt-1) the core is 8,546 / 0.52 / 49.95 = 329 um wide, which leaves flanks
of about 53 um for the APB registers and the sequencer, against 115 um in the base.

Every signal pin of the SRAM lies on one 46.8 um edge on M4, and the macro blocks M1 to M4. Two SRAMs side by side
at one end, both facing the logic, would send the outer one's 521 nets over the inner one on M5 and M6 (DR-61).
The two SRAMs of each half therefore face each other across a column that holds that half's replay data path (the
write data, the bank multiplexer and the R2 stage of its bits), and only payload bits and controls cross a macro.

Verification
------------

The self-checking top-level testbench drives ``mll_top`` against a far end built to this specification, and the
sign-off's mutation check runs it on mutants of the RTL. A mutant that no run catches gets a better test, unless no
sequence at the top's ports that keeps this specification can make it change an output. Those mutants are listed
here with the reason and its limits. Each reason holds for the partitions as ``mll_top`` instantiates them, which
is how the testbench drives them. A partition driven alone, with ``seq_link_init`` and ``seq_link_active`` free,
does not have these properties.

Replay offset
~~~~~~~~~~~~~

Bit 7 of ``replay_offset`` in ``mll_flit_tx`` (``replay_seq - acked_seq - 1``) is read only through
``ack_passes_replay``, which also needs ``replay_active``. Each edge that sets ``replay_active`` (a replay decision,
or any edge while the registered ``link_active`` is low and entries are outstanding) loads ``replay_seq`` with
``acked_seq_next + 1``, so the offset starts at 0. While the replay runs, ``take_new`` is low, so ``next_seq`` is
constant. A read steps the pointer only while it differs from ``next_seq``, an ack that frees the entry at the
pointer sets the offset to 0,
and an ack that frees only entries behind it lowers the offset by as much as it lowers the outstanding count. The
offset therefore never exceeds the outstanding count, which the entry rule holds at 64 at most, and bit 7 is 0
whenever it is read. A k-induction proof of both bounds on ``mll_flit_tx`` with free inputs passes
(``make prove``, ``tests/formal/replay_offset.sby``, run mutants-4), and the same proof of bit 6 fails, since an
offset of 64 is reachable (``make prove PROVE_TASK=wrong_bit``).

Reset values overwritten by an initialisation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset resets the sequencer and the flit partition on the same edge and sets the init flag, which clears only
at completion. ACTIVE is entered only from DONE and DONE only from SELECT, and the edge D that enters DONE with the
flag set raises ``link_init_q``. The partition registers it once more, so the edge D + 2 clears ``next_seq``,
``acked_seq``, ``far_limit`` and the replay state. The reset value of ``next_seq`` reaches no port before then:

* ``ctrl_tx_ready`` needs ``seq_link_active``, and is held low while ``link_init`` is high;
* ``take_new``, ``read_now``, the replay trigger and the count of the replay timer need the registered
  ``link_active``, which rises at D + 4 at the earliest, and the timer reloads at every edge while it is low;
* ``replay_active``, which a wrong ``next_seq`` can raise while the link is out of flit mode, is read only
  together with ``seq_link_active`` or the registered ``link_active``, and is cleared at D + 2;
* a null flit's header carries sequence number 0, not ``next_seq``.

The partition's ``replay_timeout`` register loads ``seq_replay_timeout`` at every edge, and its reset value is read
only by the replay timer's reloads while the link is out of flit mode. The reset value of the sequencer's
``decay_timer`` is replaced at the first edge after the reset, because the timer loads 0 at every edge outside
ACTIVE.

``nak_pending`` and ``expected_seq`` reach the header register R3, which reloads at every edge through the edge after
the one that decides this end's ACTIVE marker. That edge is D + 3 at the earliest, so the first flit carries their
values after the initialisation. The testbench run ``core_reset`` checks that flit, also when DONE lasts one cycle
because a far DONE marker follows the MASK marker by two cycles on the lane listened to.

Delay-line clock gates
~~~~~~~~~~~~~~~~~~~~~~

The stages of the flop bypass (``g_stage`` in ``mll_lane_delay``) are plain flip-flops on the output of their
clock gate, with no enable of their own, in the RTL and in the synthesised netlist of the slice (``DFFHQNx1`` on
the gate's ``GCLK``, data from the previous stage through an inverter). With the test enable stuck at 1 a stage
loads at every edge. Its content then differs only in the first ``BYPASS_DEPTH`` - 1 cycles after its gate's
enable rises, that is after the slice takes a new ``seq_rx_delay`` or ``seq_use_deskew``, which the sequencer
changes only at the step from CHECK to MASK. The delayed words feed only the receive crossbar, which ignores them
until it is armed in DONE and then starts flit mode only on an ACTIVE marker on every lane of the set. DONE is
entered 2 edges after MASK at the earliest, and a far end of this design sends its ACTIVE marker only after it has
received this end's DONE marker, more than 2L cycles later. The stale words that the design shows instead are
words of the previous CHECK, which hold no ACTIVE phase. In ``shift`` the test enable is 1 in both. The argument
needs a far end that keeps the order and spacing of the training words. One that sends an ACTIVE marker on every
lane within ``BYPASS_DEPTH`` cycles of this end's step to MASK, right behind a MASK marker, could tell the two
apart.

A stage's clock-gate enable stuck at 1 (``delay >= k`` for stage k) has the same effect on the bypass path alone.
The stage then loads at every edge, but it is read only while the lane's delay is k or more, and from the first
edge after the gate's enable rises the design loads it at every edge too. The receive word differs in one cycle at
most, within ``BYPASS_DEPTH`` - k cycles after the slice takes a delay of k or more from a smaller one, or a fall of
``seq_use_deskew``. The sequencer changes both only at the step from CHECK to MASK (edge M), the slice takes them at
M + 1, and the receive crossbar is armed at M + 2 at the earliest. The argument and its limits are those of the test
enable.

Marker register of a lane
~~~~~~~~~~~~~~~~~~~~~~~~~

With its load enable stuck at 1, ``marker_info_q`` in ``mll_lane`` loads the aligned word's bits 63:32 at every
edge. ``marker_seen_q`` keeps its own logic, and at every edge at which it loads 1 both registers take the same word,
so ``seq_marker_info`` differs only in cycles in which ``seq_marker_seen`` is low. The top reads it only in
``mll_lane_timing``. A lane's arrival register loads only when that lane's ``marker_seen`` is high, and the
far-marker register only when ``marker_seen`` of the listened lane is high, while ``listen`` is one-hot or zero. No
input of ``mll_top`` makes the change reach an output, within this specification or outside it. A reader of
``seq_marker_info`` that does not qualify it with ``seq_marker_seen`` would see it.

Search candidate at a clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``align_clear`` stuck at 0 in the logic of ``candidate_q`` alone (``mll_sync_search``), a clear that meets an
unlocked lane with a sync match in that cycle loads the lowest match into ``candidate_q``, where the design holds the
old candidate. The clear still drops the candidate and the lock, and nothing but the alignment offset reads
``candidate_q`` while no candidate is valid. The next candidate taken loads the same value in both, and the lane
locks only on a second match 64 cycles later. Until then the marker report and the lane test, which need the lock,
are unchanged, and the lane test's generator restarts on the marker that confirms the lock. The receive crossbar
reads a lane only while it is armed in DONE or ACTIVE and the lane is in the lane set. It is disarmed from the edge
after each restart, one edge before the clear reaches the search, and a lane joins the lane set only if it was
locked when G was sampled. The deskew buffer reads no word older than 50 cycles. No input of ``mll_top`` makes the
change reach an output. A slice driven alone shows it on ``xbar_rx_data``.

Deskew choice of the lane set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer sets ``rx_deskew_q`` two edges after the entry to DONE from the lane set's spread,
``set_delay_max_q - set_delay_min_q`` >= ``BYPASS_DEPTH``. ``BYPASS_DEPTH`` is 8, so the comparison is true exactly
when one of bits 5 to 3 of the 6-bit spread is 1, and bits 2 to 0 cannot change its result. A mutation of any of
those three bits on the comparator's input is equivalent to the design, and no test can tell them apart.

Open points
-----------

These points of the specification are not settled by the design as built.

* The regfiles' clock gate takes 43 mW off the workload because the workload never selects the deskew path. With
  every lane on the deskew path (``skew_deskew``) release 1.4 takes 109.62 mW (power-deskew-1) and the tree's
  layout 109.77 mW (mends-4), 3.2% under release 1.3 and above the 107.7 mW goal, and each slice 18.61 mW against
  8.46 mW on the workload. Sign-off measures the workload alone.
* Leakage at SS is measured on the standard cells. The memories have typical views only, and their leakage (1,289 uW
  over the design from those views) is neither reduced nor counted in the SS figure.
* The Vt stage holds every register of the top, the cells between a partition's ports and its first registers, and
  the neighbours of every path under 40 ps, because swapping them moved the top's own hold, a slice scan path in
  flat timing and the worst paths by up to 5 ps (runs/recovery-1.rst). Those cells keep their leakage. Sizing down
  off the critical paths was not done.
* The controller inputs' hold delay now sits partly in the top: the flit partition's gated port registers are
  clocked about 25 ps after its mean, and the data from the top's controller ports must wait for them. Clocking
  them earlier would move the need onto their paths into R2.
* The slice's crossbar inputs keep a minimum of 10 ps, 2 ps under their earliest arrival in flat timing at FF
  (port-minima-1), where the other minima keep 5 ps. The clock order check keeps the top's crossbar registers at
  least 5 ps ahead at SS; flat hold at FF is the check at FF.
* Release 1.4's layouts moved three of release 1.3's clock figures against it, which the recoveries' layouts set:
  the latest insertion, the skew across the domain and the order for hold (runs/release-1.4.rst gives the figures
  and their cause). The slice's delay-line registers, behind their clock gates, still arrive latest.
* The top's register branch: its leaves' cell and count are given, and from release 1.4 every level of the tree is
  a BUFx12f, after one placement gave a BUFx8 level and put the registers 20 ps later (runs/recovery-1.rst). The
  branch still follows the tree builder's clustering.
* The crossbar band routes with one gcell edge of margin. At 54 um with its M5 straps at 10.8 um, one edge stayed
  over capacity at a placement density of 0.62 (groute-mll_top-12), and a density of 0.55 was needed to clear it
  (groute-mll_top-15). In release 1.4's work builds one to three edges came a track over the adjusted capacity in
  some placements, all with free tracks, and none in the release's. The band cannot grow without taking the die
  over its area limit.
* The PHY output path keeps +2.6 ps of setup in the slice (2.597 ps; 2.611 ps in release 1.3), and the same path
  sets the slice's hold in scan shift at FF, so the window for the PHY branch is about 6 ps wide. Setup repair now
  aims at 5 ps on the slice's paths, which this path cannot reach. The slice's sign-off counts the 815 ps output
  delay from its reference edge, 17.5 ps before the edge at its pin at SS, so flat timing keeps more on that path.
* The transmit pipeline model lets a new payload take a sequence number at the edge of a nak decision, which the
  design does not (Protocol models).
* The mutants shown equivalent in Verification stay survivors in the sign-off's mutation check, which cannot tell
  them from a missed fault: bit 7 of the replay offset, the reset values of ``next_seq`` and ``replay_timeout`` in
  the flit partition and of ``decay_timer`` in the sequencer, and the test enable of a delay-line clock gate. Only
  the replay offset has a proof. The reset values rest on the argument alone, and it holds only for the flit
  partition inside ``mll_top``. The clock gate's argument also needs a far end that keeps the spacing of the
  training words, and no run drives one that does not. Of the survivors that the draws of signoff-clean-8
  left without a run, ``take_new``'s enable stuck at 1 in the flit partition is caught by ``ack_refresh`` and
  ``lock_confirm`` stuck at 0 in the slice by ``lane_stuck`` (mutants-5). The marker register's load enable, the
  search candidate at a clear and a delay stage's clock-gate enable are argued above and stay survivors.
  ``lane_stuck`` kills ``lock_confirm`` on lane 1 only, by 6 cycles: a change that samples G 6 or more cycles later
  after the first lock would let the mutant survive again.
* The Paonia-MLL interface lets an initialisation that the far end asks for discard payloads, but does not say
  whether a payload transferred before it and still held in R1 is discarded. The design sends it after the
  initialisation as sequence number 0. No run checks the case.
* The testbench runs lane 0 of ``u_lane_pair0`` on the flop bypass only at delays 0 and 1, because ``offsets``
  makes lane 0 the latest lane in every skew set, so stages 2 to 7 of that lane carry no word that the crossbar
  reads in any run, while the slice's mutation draws mutate that instance alone. No run drives the regfile's new
  clock gate with its enables low while its test enable is high.
* The specification does not say whether the far marker that completes a lock counts as received, for the echo
  field and for the round-trip rule's previous far marker. The design takes far markers only on the lane it
  listens to, which it chooses one cycle after the lock, so it never takes that marker. The testbench infers which
  far markers were received from the echo field of this end's markers (run mutants-4).
* The top's spare flip-flops are tied, so a later use takes a wire from the nearest leaf of the register
  branch, and its arrival then follows that leaf and the wire. A used spare flip-flop of any level is on no scan
  chain unless the same change rewires one in metal. The top's reach of 70 um is set by its PHY port buffers,
  which a metal change is unlikely to touch, and costs a spare ``NAND2x1`` 73 ps at SS against 30 ps behind the
  spare buffer.
* The sign-off's DRC draws check part of each level's windows (runs/release-1.4.rst, DRC draws); the windows that no
  draw took are unchecked.

RTL freeze
----------

The RTL is frozen at commit 1d3ce92. Every later change to rtl/ needs a reason from a sign-off report, a review
row or a failing test, named in its commit.

Release 1.3 changed ``mll_sequencer`` alone, for DR-49: a marker is decided only in a training state, so none
decided in IDLE or FAILED can reach the lanes that a restart enables. Release 1.3 made the change in metal, and
release 1.4 takes it into the tree.

Release 1.4 changes ``deskew_ram`` for power: the regfile's clock now runs through a ``clock_gate`` enabled while
either port is enabled, with the scan enable as its test enable. The reason is the power run of release 1.3's
slice (baseline-1), in which the regfile's clock pins took 5.38 mW each, 43 mW of the design's 113.4 mW, although
the deskew path was never selected. ``mll_lane_delay`` passes its scan enable to the new port. Nothing at the
regfile's pins changes while its enables are low, since it then neither writes nor reads.
