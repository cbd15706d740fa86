Design review
=============

The plan was reviewed before design work from the requirements and the plan alone, by working concrete cases
through it and recomputing its budgets. Each row gives the failing case, the fix now in the specification, and the
testbench run (``+test=NAME``) or layout run that will show the fault gone. None of these has run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 32 18

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - DR-1
     - high
     - A flit stored with its CRC over ack 40 is corrupted and replayed after a nak when the current ack is 55.
       Refreshing the ack breaks the stored CRC, so the replay never passes. Keeping the old header steps the
       credit count back, which the far end reads as 231 new credits.
     - The replay buffer keeps only the payload and sequence number. A replayed flit passes again through the
       header and CRC stage, so ack, credit and CRC are current.
     - ``+test=ack_refresh``, not yet run
   * - DR-2
     - high
     - A core reset of one end alone returns its sequence, expected sequence and credit state to 0 while the far
       end keeps its own. After training each end drops the other's flits as duplicates, so payloads vanish or the
       link retrains without end.
     - The first training after a reset of either end carries the init flag in its markers, and both ends reset
       sequence, ack and credit state and empty the replay buffer. ``ctrl_link_up`` stays low until that training
       completes. Other retrains keep the state and replay.
     - ``+test=core_reset``, not yet run
   * - DR-3
     - high
     - Two bits of lane 5 stick at the marker's values. The lane locks and the PHY reports it good, but most flits
       fail CRC, and every retrain after four replays picks lane 5 again, leaving about 8 flits per 1,000 cycles.
     - A pseudo-random lane test fails lanes with errors. If retrains after replay failures find no failing lane,
       the sequencer falls back to lanes 0 to 3, then lanes 4 to 7, then gives up with ``ctrl_link_up`` low and
       the interrupt raised.
     - ``+test=lane_stuck``, not yet run: half width without lane 5 within the retrain bound, then at least 500
       flits per 1,000 cycles
   * - DR-4
     - high
     - At half width on lanes 0 to 3 or on lanes 4 to 7, slots 4 to 7 cross the die's middle both ways, at least
       1,024 one-way wires, which the top can route only on M4 and M6 in the band. A 30 um band gives about 750
       tracks.
     - Band of 50 um (about 1,350 tracks), sequencer moved to the east flank, die outline derived again (see
       DR-10).
     - ``runs/floorplan_top`` (global route of the top floorplan with the partition abstracts and the crossbar
       placed, no overflow in the band), not yet run. ``+test=half_low`` and ``+test=half_high``, not yet run.
   * - DR-5
     - high
     - At SS the PHY output path has 320 ps after output delay and uncertainty. An LVT output flop and two
       ``BUFx4`` port buffers take 148 ps derated, so the clock must arrive by 164 ps, or 192 ps with SLVT. The
       earlier budget of 200 ps misses by 9 to 38 ps, and an LVT tree over the 340 um path cannot reach 164 ps.
     - The slice PHY output registers are clocked at 180 ps at SS, with SLVT upsized output flops and port buffers
       and a dedicated SLVT branch on wide wires. Every other sink lies within 100 ps of them.
     - ``runs/clock_trial`` (trunk and one placed slice, timing to ``phy_tx_data`` at SS with derates and drivers,
       latency within 25 ps of the budget), not yet run
   * - DR-6
     - high
     - With 48 cycles of skew on the deskew buffer, a replay entry is held about 15 cycles at the near end, 48 in
       flight on the late lane and about 11 at the far end. That is at least 73 cycles for 64 entries, or at most
       877 flits per 1,000 cycles, which the plan did not state.
     - The specification derives the full-rate envelope from the pipeline (14 near-end cycles on the bypass path,
       so at most 50 cycles of flight, skew and far-end turnaround) and states the rate past it, 64 flits per
       loop. The replay timer is loaded from the round trip measured in training.
     - ``+test=skew_deskew`` (rate at 48 cycles of skew against the stated rate) and ``+test=workload`` (full
       rate at the envelope's edge), not yet run
   * - DR-7
     - medium
     - The core reset falls between two edges. With synchronous resets and the registered partition reset,
       ``ctrl_tx_ready`` stays high for two more edges, so handshakes are taken by logic that is entering reset.
       On release the partitions leave reset two cycles after the top.
     - The core reset is synchronised on assertion and release and distributed by one register to every level,
       so all levels enter and leave reset on the same edge, and ``ctrl_tx_ready`` and ``ctrl_rx_valid`` fall on
       that edge. ``apb_pready`` is low in APB reset.
     - ``+test=core_reset`` (reset asserted at several phases in mid-traffic, an access in the first cycle after
       release), not yet run
   * - DR-8
     - medium
     - The lane-disable mask would be core-domain storage. A core reset alone clears it and the link retrains onto
       a disabled lane, and an APB read during the core reset waits for a core that cannot answer and stalls the
       bus.
     - Configuration is stored in the APB domain and reloaded into the core after each core reset. Accesses to
       core-domain registers during a core reset end within 4 ``apb_pclk`` cycles with ``apb_pslverr``.
     - ``+test=apb_reset``, not yet run
   * - DR-9
     - medium
     - At 63 of 64 bit offsets a lane word spans two PHY words, and skew inside the bypass adds up to
       ``BYPASS_DEPTH`` - 1 cycles. Counted from the first bit or the earliest lane, receive latency is 8 to 15
       cycles.
     - Latency counts from the edge that samples the last bit of the flit on its latest lane. The spare cycle is
       taken only where the RTL cannot otherwise meet timing.
     - ``+test=offsets`` (offsets 0, 1 and 63, skew 0 and ``BYPASS_DEPTH`` - 1), not yet run
   * - DR-10
     - medium
     - With a quarter of the cells as ``SDFHx1`` scan flops, the flops alone come to 0.09 um2 a cell, so the
       plan's 0.12 um2 a cell is below what the kit allows. At 0.15 um2 the planned outlines start at 58 to 63%
       utilisation, not 52%.
     - Estimate of 0.15 um2 a cell. Slice 111 x 55 um, flit partition 247 x 50 um, die about 484 x 161 um.
       The first synthesis derives the outlines again.
     - ``runs/synthesis`` with the floorplan check (each partition's utilisation from the synthesised netlist,
       52% at the start), not yet run
   * - DR-11
     - medium
     - The sign-off cell limits are twice the planned counts, so a slice of 54,000 cells would pass the size
       check.
     - None. The limit is a ceiling, because synthesis settings alone move a count by half. The planned counts
       stand in the specification, ``BYPASS_DEPTH`` is set against them, and each level's count is reported
       beside its planned count.
     - ``runs/synthesis`` (each level's count beside its planned count), not yet run
   * - DR-12
     - high
     - The init flag was sent only in the first training after a reset. If that training fails, the next one
       carries no init, and one end keeps stale sequence and credit state.
     - Init is set in every training after a reset until a training completes. Each end resets its link state
       once for each initialisation, in the training in which either end's markers carry init.
     - ``+test=core_reset``, not yet run
   * - DR-13
     - high
     - An end that retrains stops sending flits, but an idle far end has no reason to join, so the training times
       out and repeats.
     - A running end enters training after two markers exactly 64 cycles apart on a lane in use with no good flit
       between them.
     - ``+test=far_retrain``, not yet run
   * - DR-14
     - high
     - The lane test ran at one end only, so a lane that only the other end receives badly stays in use.
     - Every training runs the lane test at both ends before the masks are exchanged, and the lane set is the
       intersection of both masks, so the end that sees the bad lane drops it.
     - ``+test=lane_stuck``, not yet run
   * - DR-15
     - medium
     - An asynchronously asserted reset changed ``ctrl_tx_ready`` at any point in the cycle, inside the
       controller's setup window.
     - The core reset is synchronised on assertion as well as release. The handshake outputs are registers that
       fall on the edge at which the flit logic enters reset.
     - ``+test=core_reset``, not yet run
   * - DR-16
     - medium
     - The starting credit was undefined, so the two ends could disagree on the first allowance and the sender
       could run ahead of the receiver's buffer.
     - The credit field is the total granted since initialisation, initial allowance included. The sender starts
       at zero and waits for the first good header. No end grants more than 127 ahead.
     - ``+test=credit``, not yet run
   * - DR-17
     - high
     - The CRC seed was not fixed, and with a zero seed and no final inversion an all-zero flit passes the check,
       so a dead lane set reads as good traffic.
     - Seed all ones, final inversion, bit and byte order and placement fixed, check value stated. An all-zero
       and an all-one flit must both fail.
     - ``+test=zero_flit``, not yet run
