Paonia-MLL interface
====================

``mll_top`` connects the memory controller on the north edge, the eight PHY lanes on the south edge, APB on the
west edge and the scan ports on the east edge. Every port, register and outcome that a testbench checks is given
here, including the outcome wherever two requests can meet on one address or resource. The flit format, the retry
rules and training are in the Paonia-MLL specification.

Top-level ports
---------------

====================  =====  =====  ===========  =================================================================
Name                  Dir    Width  Clock        Description
====================  =====  =====  ===========  =================================================================
``core_clk``          in     1      clock        core clock, 1.0 GHz in func, 100 MHz in shift
``core_rst_n``        in     1      async        core reset, active low, synchronised inside on assertion and
                                                 release
``ctrl_tx_valid``     in     1      core_clk     a payload is offered
``ctrl_tx_ready``     out    1      core_clk     a payload offered at this edge is taken (register)
``ctrl_tx_payload``   in     448    core_clk     transmit payload, into ``flit[479:32]``
``ctrl_rx_valid``     out    1      core_clk     ``ctrl_rx_payload`` holds a payload for this cycle only, no ready
                                                 (register)
``ctrl_rx_payload``   out    448    core_clk     received payload, defined only with ``ctrl_rx_valid``
``ctrl_link_up``      out    1      core_clk     the link is up (register). It loads at the edge after
                                                 completion, so the controller first samples it high 6 edges
                                                 after the PHY samples the last bit of the far end's ACTIVE
                                                 marker on the latest lane of the set when the end is already
                                                 in ACTIVE on the flop bypass, 7 when it is still in DONE, and
                                                 8 through the deskew buffer. Stays high through a retrain,
                                                 and falls when the end gives up, a restart goes to IDLE, or
                                                 the end enters training on far markers that carry init
                                                 (specification, Initialisation flag)
``phy_rx_data``       in     512    core_clk     lane n on bits 64n+63 to 64n, bit 0 of a lane word earliest
``phy_tx_data``       out    512    core_clk     lane n on bits 64n+63 to 64n, bit 0 earliest; defined only on
                                                 lanes whose ``phy_lane_enable`` is high. The enables narrow
                                                 to the lane set at the entry to ACTIVE, so at half width this
                                                 end's ACTIVE marker leaves on the four lanes of the set alone.
                                                 A lane outside the lane set carries zeros from the cycle
                                                 after the ACTIVE marker until the next training starts. No
                                                 marker leaves while the end is in IDLE or FAILED. After a
                                                 restart from either or a core reset, the PHY samples filler
                                                 word 1 two and three edges after the restart edge and filler
                                                 word 2 at the fourth, unless the first marker (count 1) is
                                                 there (specification, Training words)
``phy_rx_lane_ok``    in     8      core_clk     PHY lane status, quasi-static
``phy_lane_enable``   out    8      core_clk     lane enable to the PHY (register)
``apb_pclk``          in     1      clock        APB clock, 100 MHz, asynchronous to ``core_clk``
``apb_preset_n``      in     1      async        APB reset, active low, synchronised inside
``apb_psel``          in     1      apb_pclk     APB select
``apb_penable``       in     1      apb_pclk     APB access phase
``apb_pwrite``        in     1      apb_pclk     1 write, 0 read
``apb_paddr``         in     12     apb_pclk     byte address
``apb_pwdata``        in     32     apb_pclk     write data
``apb_prdata``        out    32     apb_pclk     read data, valid with ``apb_pready`` in a read
``apb_pready``        out    1      apb_pclk     access ends at this edge
``apb_pslverr``       out    1      apb_pclk     access ends with an error, valid with ``apb_pready``
``apb_irq``           out    1      apb_pclk     ``IRQ_STATUS[0]`` and ``CTRL.irq_enable``, level
``scan_en``           in     1      static       scan shift enable, also the test enable of every clock gate
``scan_mode``         in     1      static       test mode, bypasses both reset synchronisers
``scan_in``           in     32     both         scan chain inputs
``scan_out``          out    32     both         scan chain outputs
====================  =====  =====  ===========  =================================================================

Scan chains are stitched in the layout. Bits 4k+3 to 4k belong to slice k, bits 23 to 16 to the flit partition,
bits 30 to 24 to the top's ``core_clk`` chains and bit 31 to its ``apb_pclk`` chain.

Timing budget
~~~~~~~~~~~~~

=======================  ======  ===============================  =================  =================
Interface                Edge    Reference                        Input delay        Output delay
=======================  ======  ===============================  =================  =================
PHY (``phy_*``)          south   ``core_clk`` at the top pin      650 ps min and     650 ps max, 0 ps
                                                                  max                min
controller (``ctrl_*``)  north   mean ``core_clk`` arrival at     0 to 450 ps        0 to 450 ps
                                 the port registers
APB (``apb_*``)          west    mean ``apb_pclk`` arrival        0 to 4 ns          0 to 4 ns
test (``scan_*``)        east    shift clock                      40% of 10 ns       40% of 10 ns
=======================  ======  ===============================  =================  =================

The PHY's output minimum of 0 ps asks the outputs to hold until the pin edge, which is stricter than the 650 ps
that the interface names for both sides. Every input is driven by a ``BUFx4`` and every output loaded with 5 fF. ``core_clk`` enters at the middle of the
north edge. The resets are asynchronous inputs, timed only as far as their synchronisers.

Partition ports
---------------

Every partition port is registered inside its partition: an input feeds a flip-flop, possibly through a small mux,
and an output comes straight from a flip-flop. The one exception is the flit partition's ``xbar_tx_ready``. Every
port is on ``core_clk``.

``mll_lane_pair``
~~~~~~~~~~~~~~~~~

Slice k (0 to 3) carries lane a = 2k on bits 63:0 of each lane bus and lane b = 2k + 1 on bits 127:64. Every
``seq_*`` input is registered once in the slice before it is used, and ``xbar_tx_data`` goes straight into the lane
register.

=====================  =====  =====  ===========================================================================
Name                   Dir    Width  Description
=====================  =====  =====  ===========================================================================
``core_clk``           in     1      core clock
``core_rst_n``         in     1      synchronous reset, already synchronised and registered at the top
``lane_base``          in     3      tied to 2k at the top. Marker bits 42:40 carry ``lane_base`` on lane a and
                                     ``lane_base`` + 1 on lane b, in place of ``seq_tx_info`` bits 2:0
``phy_rx_data``        in     128    lane words from the PHY
``phy_tx_data``        out    128    lane words to the PHY, slice output register
``phy_rx_lane_ok``     in     2      PHY lane status
``phy_lane_enable``    out    2      registered ``seq_lane_enable``
``xbar_tx_data``       in     128    lane words from the top's crossbar register
``xbar_rx_data``       out    128    deskewed lane words, slice output register
``xbar_rx_marker``     out    2      per lane, the word on ``xbar_rx_data`` is a marker (sync matched)
``seq_tx_train``       in     1      1: the lane register takes training words, 0: it takes ``xbar_tx_data``.
                                     Registered once, so it must fall one cycle before the first flit word
                                     arrives on ``xbar_tx_data``
``seq_tx_marker``      in     1      with ``seq_tx_train``, this cycle's training word is a marker
``seq_tx_info``        in     24     marker bits 63:40, the same for every lane. Bits 2:0 are not used
``seq_tx_count``       in     8      marker bits 39:32
``seq_lane_enable``    in     2      drives ``phy_lane_enable``. The filler stays at word 1 while both are low
``seq_align_clear``    in     1      pulse: drop lock and restart the search on both lanes
``seq_rx_delay``       in     12     per lane extra delay in cycles, lane a on 5:0, lane b on 11:6. The deskew
                                     buffer takes 0 to 62 (63 reads the address being written). The bypass
                                     takes 0 to ``BYPASS_DEPTH`` - 1, and a larger delay takes the last tap
``seq_use_deskew``     in     1      0: flop bypass taps, 1: deskew buffer
``seq_test_clear``     in     1      pulse: clear the lane-test error flags
``seq_test_enable``    in     1      compare filler words of locked lanes with the PRBS. Markers and filler
                                     word 1 are skipped and restart the PRBS, and every word is skipped while
                                     a lane is unlocked
``seq_lane_ok``        out    2      registered ``phy_rx_lane_ok``
``seq_lane_locked``    out    2      lane is locked
``seq_marker_seen``    out    2      pulse per lane: a marker was found at the locked offset, before deskew,
                                     two edges after the edge that samples the marker's last bit on
                                     ``phy_rx_data``. The marker that confirms a lock is included
``seq_marker_info``    out    64     marker bits 63:32, lane a on 31:0 and lane b on 63:32, valid with
                                     ``seq_marker_seen``
``seq_test_error``     out    2      sticky lane-test error
``scan_en``            in     1      scan shift enable
``scan_in``            in     4      scan chain inputs, unread in RTL
``scan_out``           out    4      scan chain outputs, 0 in RTL
=====================  =====  =====  ===========================================================================

``mll_flit``
~~~~~~~~~~~~

======================  =====  =====  ==========================================================================
Name                    Dir    Width  Description
======================  =====  =====  ==========================================================================
``core_clk``            in     1      core clock
``core_rst_n``          in     1      synchronous reset, already synchronised and registered at the top
``ctrl_tx_valid``       in     1      as at the top
``ctrl_tx_ready``       out    1      as at the top, register
``ctrl_tx_payload``     in     448    as at the top
``ctrl_rx_valid``       out    1      as at the top, register
``ctrl_rx_payload``     out    448    as at the top, register
``ctrl_link_up``        out    1      registered copy of ``seq_link_up``
``xbar_tx_flit``        out    512    flit output register
``xbar_tx_ready``       in     1      the crossbar takes ``xbar_tx_flit`` at this edge: every cycle at full
                                      width, every second cycle at half width, from the cycle after this
                                      end's ACTIVE marker until the next training. Used directly, not
                                      registered: it enables R2, R3 and the replay buffer and sets the nak
                                      bit that R3 loads, in the same cycle
``xbar_rx_flit``        in     512    received flit
``xbar_rx_valid``       in     1      a whole flit is on ``xbar_rx_flit``
``seq_link_up``         in     1      the link is up
``seq_link_active``     in     1      flits flow, the training is complete and the link is up; when 0 no
                                      payload enters the header stage, no replay reads and the replay timer
                                      is held
``seq_link_init``       in     1      pulse on entry to DONE: reset sequence, ack and credit state and empty
                                      the replay buffer
``seq_replay_timeout``  in     16     replay timer load value in cycles, held from the rise of
                                      ``seq_link_active`` until the next training
``seq_credit_init``     in     8      credits this end grants at initialisation, clamped to 127 inside
``seq_good_flit``       out    1      pulse: a flit with a good CRC and a legal type was received
``seq_crc_error``       out    1      pulse: a flit failed the CRC check. A flit with a good CRC and type
                                      2'b00 or 2'b11 pulses neither output and is answered with a nak
``seq_replay_start``    out    1      pulse: a replay began on a nak or the timer while the link is
                                      active. The replay after a retrain does not pulse it
``seq_replay_fail``     out    1      pulse: the fourth replay start without ack progress. That replay
                                      still runs
``scan_en``             in     1      scan shift enable
``scan_in``             in     8      scan chain inputs, unread in RTL
``scan_out``            out    8      scan chain outputs, 0 in RTL
======================  =====  =====  ==========================================================================

Registers
---------

Registers are 32 bits at 12-bit byte addresses. Bits not listed read as 0 and ignore writes, and bits 31:26 of
every core-domain register read 0. Registers in the APB domain answer with no wait state. Core-domain registers are
read through a four-phase level handshake with two-flop synchronisers each way. An access takes about 5
``apb_pclk`` cycles from its setup phase and ends within 8, with a value that the register held at one core edge
during the access. An address that is not a multiple of 4 is unmapped, and an unmapped address ends at once with
``apb_pslverr``.

=======  ================  ======  ======  ===========  =====================================================
Address  Name              Access  Domain  Reset        Fields
=======  ================  ======  ======  ===========  =====================================================
0x000    ``ID``            RO      APB     0x4D4C4C01   [31:0] identification
0x004    ``CTRL``          RW      APB     0x00000001   [0] link_enable, [1] irq_enable
0x008    ``LANE_DISABLE``  RW      APB     0x00000000   [7:0] lanes never used
0x00C    ``REPLAY_TIMER``  RW      APB     0x00000040   [15:0] margin in cycles added to the measured round trip.
                                                        The least value that replays no good flit is derived
                                                        in the specification, Replay timer and failures
0x010    ``CREDIT_INIT``   RW      APB     0x00000040   [6:0] credits granted at initialisation. A write with
                                                        bit 7 set stores 127. 0 grants nothing, so the far end
                                                        sends no payload until an initialisation with a larger
                                                        value
0x014    ``RETRAIN``       WO      APB     0x00000000   [0] write 1 to request a retrain, reads 0
0x018    ``IRQ_STATUS``    RW1C    APB     0x00000000   [0] link failed, set on the rise of the give-up state,
                                                        at fallback level 3 or after four failed trainings
0x100    ``STATUS``        RO      core    0x00000070   [0] link_up, [1] half_width, [2] deskew in use,
                                                        [6:4] phase (0 to 4 as in the marker, 7 stopped),
                                                        [15:8] active lanes, [23:16] far good mask,
                                                        [25:24] fallback level
0x104    ``CRC_ERRORS``    RO      core    0x00000000   [15:0] flits that failed the CRC check, saturating
0x108    ``REPLAYS``       RO      core    0x00000000   [15:0] replays started by a nak or the timer
                                                        while the link is active, saturating. The replay
                                                        after a retrain is not counted
0x10C    ``RETRAINS``      RO      core    0x00000000   [15:0] trainings started after the first, saturating. A
                                                        restart into IDLE starts no training and is not
                                                        counted
0x110    ``ROUND_TRIP``    RO      core    0x00000000   [13:0] round trip of the last training in cycles
0x114    ``LANE_DELAY``    RO      core    0x00000000   [5:0] largest lane delay, in the lane set from the
                                                        entry to DONE, [8] deskew in use
=======  ================  ======  ======  ===========  =====================================================

A write to a read-only register is ignored. On an APB-domain address it ends at once without error, and on a
core-domain address it ends like a read of the same register, with the read data discarded. ``STATUS.phase`` reads
7 while the sequencer is stopped: after a core reset until the second configuration load, while
``CTRL.link_enable`` holds a training back, and after the link has given up. ``STATUS.half_width`` gives the width
of the lane set taken at the last entry to DONE. A training that fails or gives up leaves it unchanged, and it reads 0
after a core reset until the first entry to DONE. ``STATUS`` shows the active lanes only in ACTIVE, and the far good
mask of the current training from SELECT on, cleared when a training starts (IDLE and FAILED keep the last one).

Configuration (``CTRL``, ``LANE_DISABLE``, ``REPLAY_TIMER``, ``CREDIT_INIT``) is stored in the APB domain and reaches
the core through a continuous request and acknowledge loop. The APB side presents a stable copy of all four
registers with a request, and the core loads the whole copy on the synchronised request edge and acknowledges.
The core takes ``LANE_DISABLE`` at the start of the next training, ``REPLAY_TIMER`` as the link next becomes active,
``CREDIT_INIT`` at the next initialisation and ``CTRL.link_enable`` at once. After a core reset the core starts
training only after its second load, because the first copy may have been staged before a write that ended during
the reset.

A write of 1 to ``RETRAIN[0]`` sets a request that travels to the core in the next configuration copy, not on a
line of its own. A retrain requested after a configuration write therefore reaches the core together with that
write or after it, and the training it starts uses the new configuration. The core acts on the request in ACTIVE
and in the give-up state, and ignores it otherwise.

Registers of the extended-reach derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``mll_top_rt`` has the same registers, addresses, access and timing as ``mll_top``, except these:

=======  ================  ======  ======  ===========  =====================================================
Address  Name              Access  Domain  Reset        Fields
=======  ================  ======  ======  ===========  =====================================================
0x000    ``ID``            RO      APB     0x4D4C5201   [31:0] identification of the extended-reach top
0x010    ``CREDIT_INIT``   RW      APB     0x00000080   [7:0] credits granted at initialisation. A write above
                                                        128 stores 128
=======  ================  ======  ======  ===========  =====================================================

``ROUND_TRIP`` keeps its 14 bits and reads samples of up to 512 cycles, since the derivative keeps the send times of
eight markers, where the base's four stop at 256. The ports of ``mll_flit_rt`` are those of ``mll_flit``, and it
clamps ``seq_credit_init`` to 128 instead of 127. Its ``ctrl_tx_ready`` follows the derivative's rules, a credit
room of 1 to 128 and fewer than 128 flits outstanding.

Controller port
---------------

A payload is transferred at every rising ``core_clk`` edge at which ``ctrl_tx_valid`` and ``ctrl_tx_ready`` are both
high. The controller holds ``ctrl_tx_valid`` and ``ctrl_tx_payload`` until the transfer. ``ctrl_tx_ready`` is low
while ``ctrl_link_up`` is low, during every training until the far end's ACTIVE marker has been received and this
end's own ACTIVE marker has been decided (a retrain keeps ``ctrl_link_up`` high until the end gives up),
while the transmit pipeline cannot advance, from the decision of a replay until its last read, and while the credit
or replay-entry rule of the specification forbids a new payload. At half width it is high at most every second
cycle. Every payload transferred is sent exactly once as a new sequence number, in the order of transfer, unless an
initialisation that the far end asks for discards it (specification, Initialisation flag).

``ctrl_rx_valid`` is high for one cycle for each accepted payload, in sequence order, and the controller must take
it. There is no backpressure.

Requests that meet
------------------

=================================  ==============================================================================
Case                               Outcome
=================================  ==============================================================================
APB write of 1 to ``IRQ_STATUS``   The set wins: the bit is 1 after that edge, so no failure is lost. A later
and a give-up rise in the same     write of 1 clears it, and it is set again only on the next rise of the
``apb_pclk`` cycle                 give-up state.
APB write and core update of one   Cannot occur. Core-domain registers are read-only, and ``RETRAIN`` only
other register                     sends a request.
APB write of configuration while   The register takes the write at once and reads it back. The copy in the
the core reloads it                loop stays stable while a request is outstanding, so the core loads either
                                   the old or the new value of every field, never a mix within one load, and
                                   holds the new value within 10 ``apb_pclk`` cycles after the write ends.
nak and ack in one header          Cannot occur. A header carries a nak (nak bit 1) or an ack (nak bit 0), and
                                   a nak also acknowledges every flit through the number it names.
nak or timer expiry and new        See below.
payload on the replay SRAM
retrain while payloads are in      Payloads transferred at ``ctrl_tx`` before or as the training starts are
the transmit pipeline              held and sent after the training, never lost. Flits already past the header
                                   stage are discarded from the pipeline after their replay-buffer write. When
                                   the training completes, every flit from ``acked_through`` + 1 is replayed
                                   first, then the held payloads enter the header stage in order.
``RETRAIN`` write during a         Ignored from ALIGN to DONE, and the running training continues. In
training                           ACTIVE before completion it restarts the training, and that restart ends a
                                   failed training: with three failed trainings already counted, the end
                                   gives up instead (specification, Failed trainings).
``RETRAIN`` write during a core    No effect. No training is requested after the reset ends beyond the one
reset                              that the reset itself starts.
``RETRAIN`` request and a give-up  The request arrives in a training and is ignored, so the end stays in the
in the same core cycle             give-up state. A later request starts a training.
a flit with a good CRC during      Ignored: no payload, ack, nak or credit is taken. Flit reception starts only
training                           on the word after the far end's ACTIVE marker.
``ctrl_tx_valid`` high during a    Ignored. ``ctrl_tx_ready`` is low, so no transfer takes place, and the
core reset or before link-up       controller keeps offering the payload.
two training-entry causes in one   One training starts.
cycle
=================================  ==============================================================================

Replay buffer access
~~~~~~~~~~~~~~~~~~~~

The replay buffer is a single-port SRAM, so a cycle either writes one entry or reads one. A new payload is written
in the cycle it leaves the header stage for the flit output register. A replay reads at most one entry in each cycle
that the crossbar takes a flit, none at the edge that decides the replay and none while the payload in the header
stage is written, and each read flit passes again through the header stage.

Let edge N be the edge at which a replay is decided: for a nak, the edge that completes the check of the flit
carrying it, and for the timer, the edge at which it expires. Then:

* a payload that is in the header stage at edge N leaves it first, is written and sent, and the first replay read
  follows its write;
* no new payload enters the header stage from edge N until the last flit of the replay has been read, and payloads
  transferred at ``ctrl_tx`` wait in order;
* ``ctrl_tx_ready`` is low from edge N + 1 (it is a register) until the last replay read, so the last payload
  transferred ahead of the replay is transferred at edge N + 1 at the latest;
* on ``phy_tx_data`` the order is therefore: at most one new flit written ahead of the replay, the replayed
  flits A + 1 to ``next_seq`` - 1 in order with current ack, credit and CRC, then the waiting payloads with new
  sequence numbers. No new payload appears between replayed flits.

When a nak or a timer expiry decides a new replay during a replay, the flits already read, or already in the
header stage or beyond, are still sent, ahead of the new replay.

A flit written ahead of the replay falls within the replay range, so the far end drops it as newer than expected
and receives it again in the replay. Every entry read holds exactly what was last written for its sequence number.

An ack A that arrives during a replay frees its entries, and when it frees the entry that the replay would read next
it moves the replay on to A + 1, so freed entries are not read again. The replay ends there if A + 1 is
``next_seq``. A flit already read, or already in the header stage or beyond, when the ack is taken is still sent,
and the far end drops it as a duplicate. An ack equal to ``acked_through`` frees nothing and does not move the
replay. For an ack A that is taken, that is received in ACTIVE after the training has completed, inside the window,
and freeing at least one entry, no payload flit whose sequence number s was assigned before the ack was taken and
has ``(A - s) mod 256`` at most 63 has its last word sampled on ``phy_tx_data`` more than N cycles after the PHY pins
sample the last bit of the good flit carrying ack or nak A on the latest lane of the lane set. A restart before
that ack is taken voids the bound, because the replay after a training starts from ``acked_through`` + 1. N is as
follows (the specification, Transmit pipeline, derives it):

=====  ===========  =============
Width  Flop bypass  Deskew buffer
=====  ===========  =============
full   12           14
half   15           17
=====  ===========  =============

In the extended-reach derivative the bound holds with the same N for every s with ``(A - s) mod 256`` at most 127,
since 128 flits may be outstanding.

Give-up
-------

An end gives up when its fallback level would rise past 2, or when four trainings in a row end without completing
(specification, Fallback and Failed trainings). The level rises on replay failures with no failing lane, no init
from the far end and a far end that answers the retrain (a lane locked within 1,024 cycles of the restart), and on a
failed step, a level above 0 that leaves fewer than four lanes. A level taken from the far mask at SELECT counts as
a step, so lane failures alone can lead to the give-up: with this end receiving lanes 4 to 7 badly (G 0x0F) and the
far end lanes 0 to 3 (F 0xF0), this end takes level 2 from F, finds no lane there, counts a failed step and gives up
at level 3 after two trainings (``STATUS`` 0x03000070), with no replay failure. Both give-ups set ``IRQ_STATUS[0]``.
``STATUS.fallback`` reads 3 after the fallback's give-up, whether replay failures or too few lanes at the levels
tried led there, and 0 to 2 after four failed trainings. If edge G is the core edge of the give-up:

=====================  ================================================================================
Port or register       After the give-up at edge G
=====================  ================================================================================
``ctrl_link_up``       low from edge G + 1
``ctrl_tx_ready``      low, as in every training, until a training completes
``phy_lane_enable``    all lanes low from edge G + 1
``seq_align_clear``    no pulse at G or after it, until a ``RETRAIN`` request or a core reset
``STATUS``             ``link_up`` 0, ``phase`` 7, ``fallback`` 3 at fallback level 3, or 0 to 2 after
                       four failed trainings
``IRQ_STATUS[0]``      1 by the fourth rising ``apb_pclk`` edge after G, and ``apb_irq`` high with it
                       while ``CTRL.irq_enable`` is 1. A write of 1 clears the bit.
``RETRAINS``           no count at G. After four failed trainings that all timed out, 3 more than after
                       the restart that began the first of them
``RETRAIN``            a request starts a training, with the fallback level and the count of failed
                       trainings at 0 (a request while ``CTRL.link_enable`` is 0 goes to IDLE)
=====================  ================================================================================

When the four failed trainings all end on the time-out, as against a far end that sends nothing, G is exactly 32,768
cycles after the restart that began the first of them, and the other restarts fall 8,192 cycles apart between them.
Against a far end of this design that gives up at fallback level 3 at edge F, this end's ``ctrl_link_up`` is low
from edge F + 32,769 at the latest, and ``IRQ_STATUS[0]`` is 1 by the fourth rising ``apb_pclk`` edge after edge
F + 32,768. An end that has given up ignores the far end, so each end that has given up needs its own ``RETRAIN``
request or core reset.

Resets
------

==============================  ===============================================================================
Port                            During and after a core reset
==============================  ===============================================================================
``ctrl_tx_ready``,              low from edge S + 2, where S is the first rising ``core_clk`` edge that samples
``ctrl_rx_valid``               ``core_rst_n`` low. The top gates both with the registered core reset, so they
                                fall one edge before the logic is reset at edge S + 3. A handshake at edge
                                S + 2 or earlier belongs to the logic before the reset, and its payload is
                                discarded with the link state. No handshake takes place from edge S + 3
                                until the link is up again.
``ctrl_link_up``                low from edge S + 3 until the first training after the reset completes
``ctrl_rx_payload``             undefined while ``ctrl_rx_valid`` is low
``phy_lane_enable``             low from edge S + 3 until the first training starts
``phy_tx_data``                 undefined while ``phy_lane_enable`` is low
APB, APB-domain registers       unaffected, no wait states
APB, core-domain registers      while the APB domain sees the core in reset, an access ends with
                                ``apb_pslverr`` 1 and ``apb_prdata`` 0 within 4 ``apb_pclk`` cycles of its
                                setup phase. An access already in flight when the core enters reset ends the
                                same way within 4 cycles of edge S + 3.
==============================  ===============================================================================

If edge T is the first edge that samples ``core_rst_n`` high, the core logic leaves reset at edge T + 3. In the
first cycle after that, ``ctrl_tx_ready`` is low, so a payload offered then waits, and ``ctrl_rx_valid`` is low.
The APB domain sees the core out of reset through a synchroniser of the internal core reset, up to 3
``apb_pclk`` cycles after edge T + 3. A core-domain access that starts in the first ``apb_pclk`` cycle after
``core_rst_n`` rises ends with ``apb_pslverr`` within 4 cycles while the APB side still sees the reset, and
otherwise ends normally within 8 cycles, with the register's reset value or a later one. Configuration is kept and
reloaded into the core without any APB write, and the first training starts after the second load.

==============================  ===============================================================================
Port                            During and after an APB reset
==============================  ===============================================================================
``apb_pready``                  low from the second rising ``apb_pclk`` edge after ``apb_preset_n`` is sampled
                                low until the second edge after it is sampled high
``apb_pslverr``, ``apb_irq``    low over the same interval
``apb_prdata``                  undefined while ``apb_pready`` is low
core ports                      unaffected, the link runs on
==============================  ===============================================================================

An access presented while the APB domain is in reset waits with ``apb_pready`` low and completes after the reset
ends, normally on an APB-domain register and with ``apb_pslverr`` 1 and ``apb_prdata`` 0 on a core-domain register.
The APB side's synchroniser of the core reset is itself reset with the APB domain, so it shows the core as running
only from the second ``apb_pclk`` edge after the APB domain leaves reset. An access that starts in the first
``apb_pclk`` cycle after the APB domain leaves reset completes with no wait state on an APB-domain register, which reads its reset value,
and with ``apb_pslverr`` 1 and ``apb_prdata`` 0 on a core-domain register. A core-domain access that starts one
cycle later runs the handshake. An access to a core-domain register that was in flight when the APB reset came is
abandoned, and its late acknowledge has no effect on later accesses. After an APB reset the configuration registers
hold their reset values, which the loop carries into the core.
