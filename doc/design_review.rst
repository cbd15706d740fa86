Design review
=============

The plan was reviewed before design work from the requirements and the plan alone, by working concrete cases
through it and recomputing its budgets. Each row gives the failing case, the fix now in the specification, and the
testbench run (``+test=NAME``) or layout run that shows the fault gone, with its status.

Rows DR-18 to DR-24 come from a reading of the first full layout and its sign-off. The protocol changes that
followed (DR-22 to DR-24) were reviewed in the same way from the requirements and the changed sections alone, and
that review's faults are rows DR-25 to DR-31. Row DR-32 comes from a bench run written afterwards for an ack taken
before this end's own ACTIVE marker, and rows DR-33 to DR-36 from a review of the changed read rule from the
requirements and the changed sections alone. Rows DR-37 to DR-43 come from a reading of the landed repository at
commit 4a5d925 beside a clean sign-off of it, rows DR-44 to DR-49 from a reading of release 1.1 at commit
84ebddb, rows DR-50 to DR-54 from a reading of release 1.2 at commit 1f41cc6, and rows DR-55 to DR-58 from a
reading of release 1.3's records up to commit 29acd22.

The testbench results are from the sign-off's bench check of all runs on the tree's RTL in the release's clean run,
in which every run passed, and for DR-49 and DR-55 also from the planted fault of release 1.2's sequencer. The layout
runs are named as in the run table, and each has its record in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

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
     - ``+test=ack_refresh`` passes in the bench as of this commit: replayed flits carry the ack of their replay, and the credit and ack
       counts never step back. The transmit pipeline model checks the header refresh (Protocol models).
   * - DR-2
     - high
     - A core reset of one end alone returns its sequence, expected sequence and credit state to 0 while the far
       end keeps its own. After training each end drops the other's flits as duplicates, so payloads vanish or the
       link retrains without end.
     - The first training after a reset of either end carries the init flag in its markers, and both ends reset
       sequence, ack and credit state and empty the replay buffer. ``ctrl_link_up`` stays low until that training
       completes. Other retrains keep the state and replay.
     - ``+test=core_reset`` passes in the bench as of this commit: three core resets in mid-traffic, every payload accepted after link-up
       arrives once and in order. The message model includes one end resetting.
   * - DR-3
     - high
     - Two bits of lane 5 stick at the marker's values. The lane locks and the PHY reports it good, but most flits
       fail CRC, and every retrain after four replays picks lane 5 again, leaving about 8 flits per 1,000 cycles.
     - A pseudo-random lane test fails lanes with errors. If retrains after replay failures find no failing lane,
       the sequencer falls back to lanes 0 to 3, then lanes 4 to 7, then gives up with ``ctrl_link_up`` low and
       the interrupt raised.
     - ``+test=lane_stuck`` passes in the bench as of this commit: half width without lane 5 after a retrain of 1,419 cycles, then 500
       flits per 1,000 cycles each way. ``+test=crc_replay`` passes in the bench as of this commit: the fallback to lanes 0 to 3, then
       4 to 7, then the give-up.
   * - DR-4
     - high
     - At half width on lanes 0 to 3 or on lanes 4 to 7, slots 4 to 7 cross the die's middle both ways, at least
       1,024 one-way wires, which the top can route only on M4 and M6 in the band. A 30 um band gives about 750
       tracks.
     - Band of 50 um (about 1,350 tracks), sequencer moved to the east flank, die outline derived again (see
       DR-10).
     - Global route of the top floorplan, runs groute-mll_top-4 and -5: no overflow once the 4 um controller
       strip and the 2 um partition halo are in, with the band's centre at 97% and 99%. No detailed route has
       been run. In the 3:1 outline the band is 54 um, and the sequencer's registers are held to the east flank
       by a placement region (groute-mll_top-6 to -15: no overflow, about 1 ps of setup against free
       placement). ``+test=half_low`` and ``+test=half_high`` pass in the bench.
   * - DR-5
     - high
     - At SS the PHY output path has 320 ps after output delay and uncertainty. An LVT output flop and two
       ``BUFx4`` port buffers take 148 ps derated, so the clock must arrive by 164 ps, or 192 ps with SLVT. The
       earlier budget of 200 ps misses by 9 to 38 ps, and an LVT tree over the 340 um path cannot reach 164 ps.
     - The slice PHY output registers are clocked at 180 ps at SS, with SLVT upsized output flops and port buffers
       and a dedicated SLVT branch on wide wires. Every other sink lies within 100 ps of them.
     - Trial clock tree, runs clock-trial-7 and -8. At ``BYPASS_DEPTH`` 4 (run 7) the PHY output registers are
       reached at 166.8 to 171.8 ps nominal with +6.2 ps of slack, which meets the row. At ``BYPASS_DEPTH`` 8
       (run 8), the depth in use, they are reached at 180.3 to 185.3 ps with -8.5 ps of slack, which does not.
       The data part takes 134 ps derated against the 118 ps planned. In the routed slice
       (route-mll_lane_pair-7) the PHY output register stores the complement and is an ``SDFHx4``, and sign-off
       meets ``phy_tx_data`` at SS by +2.0 ps (signoff-mll_lane_pair-3); flat extracted timing (checks-1) keeps
       the PHY output registers within their budget row. Met, with a thin margin.
   * - DR-6
     - high
     - With 48 cycles of skew on the deskew buffer, a replay entry is held about 15 cycles at the near end, 48 in
       flight on the late lane and about 11 at the far end. That is at least 73 cycles for 64 entries, or at most
       877 flits per 1,000 cycles, which the plan did not state.
     - The specification derives the full-rate envelope from the pipeline (14 near-end cycles on the bypass path,
       so at most 50 cycles of flight, skew and far-end turnaround) and states the rate past it, 64 flits per
       loop. The replay timer is loaded from the round trip measured in training.
     - ``+test=workload`` passes in the bench as of this commit: 1,000 flits per 1,000 cycles each way at full width. ``+test=skew_deskew``
       passes in the bench as of this commit: 1,000 each way at the envelope's edge, and at 48 cycles of skew a loop of 132 cycles with at
       least the stated 484 flits per 1,000 cycles.
   * - DR-7
     - medium
     - The core reset falls between two edges. With synchronous resets and the registered partition reset,
       ``ctrl_tx_ready`` stays high for two more edges, so handshakes are taken by logic that is entering reset.
       On release the partitions leave reset two cycles after the top.
     - The core reset is synchronised on assertion and release and distributed by one register to every level,
       so all levels enter and leave reset on the same edge, and ``ctrl_tx_ready`` and ``ctrl_rx_valid`` fall on
       that edge. ``apb_pready`` is low in APB reset.
     - ``+test=core_reset`` passes in the bench as of this commit: reset asserted at 0.20, 0.50 and 0.85 of the cycle in mid-traffic, no
       transfer from the edge that resets the logic until link-up, and an access in the first cycle after
       release.
   * - DR-8
     - medium
     - The lane-disable mask would be core-domain storage. A core reset alone clears it and the link retrains onto
       a disabled lane, and an APB read during the core reset waits for a core that cannot answer and stalls the
       bus.
     - Configuration is stored in the APB domain and reloaded into the core after each core reset. Accesses to
       core-domain registers during a core reset end within 4 ``apb_pclk`` cycles with ``apb_pslverr``.
     - ``+test=apb_reset`` passes in the bench as of this commit: lane 3 stays out after a core reset alone, and an APB reset leaves the
       link running.
   * - DR-9
     - medium
     - At 63 of 64 bit offsets a lane word spans two PHY words, and skew inside the bypass adds up to
       ``BYPASS_DEPTH`` - 1 cycles. Counted from the first bit or the earliest lane, receive latency is 8 to 15
       cycles.
     - Latency counts from the edge that samples the last bit of the flit on its latest lane. The spare cycle is
       taken only where the RTL cannot otherwise meet timing.
     - ``+test=offsets`` passes in the bench as of this commit: 7 cycles receive and 6 transmit at every offset and skew set.
   * - DR-10
     - medium
     - With a quarter of the cells as ``SDFHx1`` scan flops, the flops alone come to 0.09 um2 a cell, so the
       plan's 0.12 um2 a cell is below what the kit allows. At 0.15 um2 the planned outlines start at 58 to 63%
       utilisation, not 52%.
     - Estimate of 0.15 um2 a cell. Slice 111 x 55 um, flit partition 247 x 50 um, die about 484 x 161 um.
       The first synthesis derives the outlines again.
     - First synthesis, run synth-2, and the placement runs place-mll_flit-3 and place-mll_lane_pair-4: start
       utilisation 52.2% and 52.5%, and ``make check-floorplan`` passes on both. The outlines were derived again
       from the netlists (Paonia-MLL specification, Floorplan). The floorplan check has not been recorded on the
       slice at ``BYPASS_DEPTH`` 8.
   * - DR-11
     - medium
     - The sign-off cell limits are twice the planned counts, so a slice of 54,000 cells would pass the size
       check.
     - None. The limit is a ceiling, because synthesis settings alone move a count by half. The planned counts
       stand in the specification, ``BYPASS_DEPTH`` is set against them, and each level's count is reported
       beside its planned count.
     - First synthesis, runs synth-1 and synth-2: each level's count stands beside its planned count. Done.
   * - DR-12
     - high
     - The init flag was sent only in the first training after a reset. If that training fails, the next one
       carries no init, and one end keeps stale sequence and credit state.
     - Init is set in every training after a reset until a training completes. Each end resets its link state
       once for each initialisation, in the training in which either end's markers carry init.
     - ``+test=core_reset`` passes in the bench as of this commit.
   * - DR-13
     - high
     - An end that retrains stops sending flits, but an idle far end has no reason to join, so the training times
       out and repeats.
     - A running end enters training after two markers exactly 64 cycles apart on a lane in use with no good flit
       between them.
     - ``+test=far_retrain`` passes in the bench as of this commit: retrains started by either end while the other is idle.
   * - DR-14
     - high
     - The lane test ran at one end only, so a lane that only the other end receives badly stays in use.
     - Every training runs the lane test at both ends before the masks are exchanged, and the lane set is the
       intersection of both masks, so the end that sees the bad lane drops it.
     - ``+test=lane_stuck`` passes in the bench as of this commit: lane 5 fails only from the far end to the near end.
   * - DR-15
     - medium
     - An asynchronously asserted reset changed ``ctrl_tx_ready`` at any point in the cycle, inside the
       controller's setup window.
     - The core reset is synchronised on assertion as well as release. The handshake outputs are registers that
       fall on the edge at which the flit logic enters reset.
     - ``+test=core_reset`` passes in the bench as of this commit.
   * - DR-16
     - medium
     - The starting credit was undefined, so the two ends could disagree on the first allowance and the sender
       could run ahead of the receiver's buffer.
     - The credit field is the total granted since initialisation, initial allowance included. The sender starts
       at zero and waits for the first good header. No end grants more than 127 ahead.
     - No run of its own. ``+test=core_reset`` passes in the bench as of this commit with the initial credit field checked against
       ``CREDIT_INIT``, and ``+test=far_retrain`` passes in the bench as of this commit with four far-end credits and no overflow of the
       far end's buffer.
   * - DR-17
     - high
     - The CRC seed was not fixed, and with a zero seed and no final inversion an all-zero flit passes the check,
       so a dead lane set reads as good traffic.
     - Seed all ones, final inversion, bit and byte order and placement fixed, check value stated. An all-zero
       and an all-one flit must both fail.
     - No run of its own. ``+test=crc_replay`` passes in the bench as of this commit with an all-zero and an all-one flit each answered by
       a nak, and every run checks the CRC vectors of the specification.
   * - DR-18
     - high
     - The top came out 367 x 155 um, 2.4:1, not about 3:1: the slices stood at 2:1 and the flit partition's
       height is set by its SRAMs.
     - The slice core is 3:1 (99.6 x 33.2 um), which widens the die to 439 um. The band is 54 um, its M5 straps
       10.8 um apart and the placement density 0.55, so the crossing wires route. Die 439.13 x 151.74 um,
       66,634 um2, 2.89:1. The SRAMs of the flit partition were not turned, because the lower slice alone
       reaches the ratio.
     - place-mll_lane_pair-5, groute-mll_top-6 to -15, signoff-clean-3 (die area within every level's limit),
       signoff-goals-1 (the corrected locked aspect goal passes at 2.894 on the signoff-clean-6 layout).
   * - DR-19
     - high
     - Static drop of 1.58% in the slice (share 1%) and 2.12% at the top (share 2%), 3.7% flat against 3%.
     - The slice's regfiles get their own dense M5 straps with bar cuts, the row ends beside them a strap pair,
       and the slice's and flit partition's M6 pins stand every 2.7 um. The top has M7 straps every 5.4 um over
       the partitions (87 to 93% of its drop lay along a partition pin from the nearest M7 via), M8 and M9 every
       5.4 um, and is fed at the bumps of the specification's plan.
     - lp-ir-5, ir-top-2, ir-top-3 and signoff-clean-3: slice 0.32%, flit partition 0.41%, top 1.22%.
   * - DR-20
     - medium
     - Ten rows of the clock latency budget missed flat extracted timing by more than 25 ps, and the flit
       partition's SRAMs came 102 ps before the latest slice register once the slices were 3:1.
     - Delay buffers ahead of the top's register and flit taps. The budget's rows are the tree's figures, and
       the partition port budgets are derived from them again.
     - clock-budget-1, and ``make check-clock`` on signoff-clean-3: skew 79.5 ps, insertion 272.9 ps, every row
       within 25 ps once the slice's delay-line registers have a row of their own.
   * - DR-21
     - medium
     - The slice's PHY output setup margin was +2.0 ps, and a wider slice moves its PHY registers further from
       its clock pin.
     - The branch to the PHY output registers was kept. The margin was recorded at each stage of the new
       outline: +59.5 ps at placement, +5.2 after the tree, +1.8 routed, +2.1 in sign-off.
     - place-mll_lane_pair-5, route-mll_lane_pair-9, signoff-mll_lane_pair-5.
   * - DR-22
     - high
     - When one end gives up, the other retrains every 8,192 cycles with ``ctrl_link_up`` high and no interrupt.
     - The fourth failed training in a row ends in FAILED, which drops ``ctrl_link_up`` and raises the
       interrupt (specification, Failed trainings).
     - ``+test=far_give_up`` fails on the frozen RTL and passes after the change.
   * - DR-23
     - medium
     - An ack during a replay did not move the replay pointer, while both protocol models moved it.
     - The pointer loads A + 1 when an ack frees the entry it would read next. The pipeline model runs on the
       design's rule and asserts the bound on leaving R3.
     - The workload run's bound on flits sent after their ack fails on the frozen RTL (16 cycles against 15)
       and passes after the change. ``make model`` (model-2) passes.
   * - DR-24
     - medium
     - The retrain bound was not derived again for the SELECT state.
     - Derived again from the states and counters: 1,734 + 5L cycles (specification, Retrain duration).
     - A bench assertion on every retrain that both ends run on each other's markers, in every run.
   * - DR-25
     - high
     - In the changed rule for an ack during a replay, an ack equal to ``acked_through`` met the condition for
       moving the pointer, which would have stalled a replay at one flit per round trip.
     - The pointer moves only on an ack inside the window that frees at least one entry. The RTL compares
       against ``far_ack - acked`` with ack progress required.
     - The workload run's ack bound, with acks during nak and timer replays.
   * - DR-26
     - medium
     - With ``CTRL.link_enable`` at 0, a restart went to IDLE, where the count clears, and an end could stay in
       IDLE with ``ctrl_link_up`` unstated.
     - The fourth failed training goes to FAILED whatever ``link_enable`` is, and a restart into IDLE drops
       ``ctrl_link_up`` (the RTL already did).
     - No run of its own; the order of the two checks is in the sequencer's RTL.
   * - DR-27
     - medium
     - Ends released up to 32,768 cycles apart could both give up, although the text allowed it.
     - The release window is 32,768 - (1,734 + 5L) cycles.
     - No run of its own.
   * - DR-28
     - medium
     - The pin bound of an ack during a replay covered reused sequence numbers and acks that arrive after a
       restart, so a correct design would fail a bench written from it.
     - The bound covers acks taken after completion and flits numbered before the ack.
     - The workload run's ack bound applies the stated conditions.
   * - DR-29
     - low
     - A ``RETRAIN`` request in ACTIVE before completion, with three failed trainings counted, had two outcomes
       in the text.
     - Stated: it ends a failed training, so the end gives up.
     - No run of its own.
   * - DR-30
     - low
     - A failed fallback step above level 0 was not named as a failed training.
     - Named in the list of causes.
     - No run of its own.
   * - DR-31
     - low
     - The retrain table's deskew row was 2 cycles short, and the bench assertion did not say which trainings it
       covers.
     - Row corrected (1,734 + 5L), and the assertion limited to retrains both ends run on each other's markers.
     - The bench assertion of DR-24.
   * - DR-32
     - medium
     - An end that completes its training in DONE, on the far end's ACTIVE marker, is in ACTIVE but sends no flit
       until its own ACTIVE marker, up to 64 cycles later. A replay read issued in that wait kept its data for R2,
       an ack then freed the entry, and the flit went out 28 to 56 cycles after the ack against the bound of 12.
       The read rule allowed a read whenever no earlier data waited, while the bound assumed that R2 advances at
       the next edge.
     - A replay read is issued only at an edge at which R2 advances (Transmit pipeline). The pipeline model takes
       the same rule.
     - ``done_ack``: failed on the frozen RTL (seq 22 sent 28 cycles after ack 27), passes after the fix.
   * - DR-33
     - medium
     - A nak inside the window during a replay that frees every outstanding entry was said to start a replay from
       A + 1 in any case, while Flits says that a nak leaving nothing to replay starts none. The two texts gave
       different replay-failure counts.
     - A nak that leaves flits to replay, or a timer expiry, restarts the replay from ``acked_through`` + 1 as it
       stands after the edge.
     - No run of its own.
   * - DR-34
     - low
     - At half width, read data waits one edge for R2, which the changed rule's sentence denied.
     - The data waits at most until the next edge at which R2 advances.
     - No run of its own. The half-width runs keep the bound of 15.
   * - DR-35
     - low
     - The interface said a replay reads one entry in every cycle that the crossbar takes a flit, while the plan
       reads none at the edge that decides the replay, which puts a null flit ahead of the first replayed one.
     - At most one entry in each such cycle, none at the deciding edge or during the write ahead of it.
     - No run of its own.
   * - DR-36
     - low
     - The interface's order on ``phy_tx_data`` left out the flits already read when a nak restarts a replay
       during a replay.
     - They are still sent, ahead of the new replay.
     - No run of its own.
   * - DR-37
     - high
     - The top's registers sat 20 ps later at the tree stage in signoff-clean-6 than in signoff-clean-3, 8 to 17 ps
       after their 200 ps row in flat timing and up to 6.3 ps after the partitions' earliest crossbar-facing
       registers, against the order of the hold plan. The top's own setup fell from +22.2 to +4.1 ps. The tree
       builder chose the register branch's leaves from the placement: 60 ``BUFx12f`` of about 35 registers on
       clean-3's, 182 mostly ``BUFx4`` of about 11 on clean-6's. The RVT library read into the top's database
       for the flit partition's hold cells had moved the global placement.
     - The tree stage gives the leaves' cell (``BUFx12f`` SLVT) and at most 36 registers each. The clock order
       check holds the top's registers 5 ps ahead of both partitions' crossbar- and sequencer-facing registers
       (doc/clock_order.csv).
     - top-tree-1 (trace and fix), top-tree-2 and signoff-clean-7: top registers at 191.0 to 196.4 ps against
       their row of 200, the order met by 15.3 ps; the reversed case of the order check fails.
   * - DR-38
     - medium
     - The README named a tag ``v1.0`` on 0c31f30 that the landed repository does not carry, so nothing in it
       pointed at the release but the README's text.
     - Each release has a record in runs/ (release-1.0.rst, release-1.1.rst) with its commit, clean run,
       ``--release`` verdicts with run times, and open items. The README points to the newest record and relies
       on no tag.
     - No run of its own.
   * - DR-39
     - low
     - runs/route-mll_top.rst described route-mll_top-4 of the first full pass (366.98 x 155.25 um, worst path
       in ``u_lane_timing``), beside a picture of the 3:1 layout.
     - The record describes the run that drew its picture: die, utilisation, overflow, worst setup and hold paths
       and commit. The partitions' route records and every level's placement record had the same fault, since
       their pictures had been redrawn or their runs superseded; each picture is now drawn from signoff-clean-7
       and its record says so, with that run's figures.
     - signoff-clean-7 (runs/route-mll_top.rst, route-mll_flit.rst, route-mll_lane_pair.rst and the three
       place records).
   * - DR-40
     - low
     - doc/integration.rst gave two sets of figures for the PHY inputs: 244 and 406 ps in the table, 241 and
       409 ps in the list below it.
     - One set, from one named run, in both places: 240 ps of requirement and 410 ps of margin, counted from
       the reference edge (DR-43).
     - signoff-clean-7.
   * - DR-41
     - medium
     - The three thinnest margins (the slice's PHY output setup at SS and shift hold at FF, the flit partition's
       hold-buffer share) were not recorded at every deciding run, so a change could trade one for another
       unseen.
     - Each run record that decides something gives all three.
     - top-tree-1, signoff-clean-7 and the release record: +2.4 ps, +2.7 ps and 7.42% at each.
   * - DR-42
     - medium
     - The top's binding path ran through a ``BUFx2`` LVT port buffer (31.7 ps), while the budget's PHY output
       table takes SLVT port buffers and showed a ``BUFx6f`` from an old run. ``buffer_ports`` puts ``BUFx3``
       SLVT cells on the ports, and repair sized those with slack down.
     - The top's 520 PHY output port buffers are ``BUFx6f`` SLVT, held against repair, and the budget's table is
       refilled from the release run.
     - top-tree-2 and signoff-clean-7: the top's own setup +20.2 ps against +4.1.
   * - DR-43
     - low
     - The integration notes counted the PHY's 650 ps from the edge "at the block pin", while every level's
       constraints put a ``BUFx4`` driving cell on the clock port too, so the edge at the pin lands 18.8 ps
       (top) and 17.5 ps (slice) after the edge that the port delays count from, at SS.
     - The notes name the reference edge as signed off, give the driving cell's delay at each corner, and state
       the chip team's check in terms of the edge at the pin. The driving cells stay.
     - No run of its own; the delays are read from the timing reports of signoff-clean-7.
   * - DR-44
     - high
     - No level carries a spare cell, so any logic change found after tape-out needs every mask.
     - Every level carries spare groups in its base layers (specification, section Spare cells): 6 in the slice,
       10 in the flit partition and 18 at the top, each with flip-flops, NAND, NOR, inverters, AOI, OAI, an AO22
       as mux, XOR, XNOR, a buffer, the partitions' clock gate and two tie cells, placed after global placement,
       tied, unloaded and held against repair. ``make check-spares`` judges groups, ties, free outputs and reach.
       The places were moved until the slice's PHY window, the flit partition's hold-buffer share, the top's own
       hold and the band's global route were no worse than in release 1.1, and the order for hold passed its
       5 ps margin (12.5 ps, against 15.3 ps before).
     - spares-1 (trials), checks-spares-1 (failing cases), signoff-clean-8 and the release runs
       (runs/release-1.2.rst).
   * - DR-45
     - medium
     - Mutants survived two releases as ones that no short run reaches: bit 7 of the replay offset, the round-trip
       sample near a phase change, ``far_seen_q`` stuck at 1, ``far_info_q[23]`` inverted, the reset values of
       ``replay_timeout``, ``nak_pending``, ``expected_seq``, ``decay_timer`` and ``next_seq``, and a delay-line
       clock gate's test enable stuck at 1.
     - New checks in ``far_retrain`` (round trip read back against the markers at the pins, a stale far marker),
       ``core_reset`` (a reset on the check of a corrupted flit, the first flit's ack and nak) and ``crc_replay``
       (a restart 65,534 cycles into ACTIVE) catch five of them. The replay offset's bound is proved
       (``make prove``), and the other reset values and the test enable are argued equivalent in the
       specification, section Verification. The design was not changed.
     - mutants-4: the top's and the flit partition's draws rise from 26 to 29 of 30; each caught mutant's
       failing line is in the record.
   * - DR-46
     - low
     - The top's route picture was a grey mass, from which nothing of the floorplan could be read.
     - ``flow/common/picture_top.py`` draws the partitions with their pins and memories, the top's cells, two
       signal layers, the M7 straps at their pitch and the spare groups, and a second picture shows four panels
       of the band.
     - signoff-clean-8 (runs/route-mll_top.rst).
   * - DR-47
     - low
     - The integration notes' mean-arrival table was from signoff-clean-3.
     - Refilled from the sign-off's timing facts of the release's clean run, at each corner.
     - signoff-clean-8.
   * - DR-48
     - medium
     - Sign-off's DRC runs on a sample of windows (the top: 141 of 704), and every record named only the default
       draw.
     - The release's top GDS ran the DRC on further draws (``--seed``), each recorded with its verdict and time.
       A marker in any draw would be a violation to fix.
     - runs/release-1.2.rst: the default draw and seeds 12 to 15 each passed on 141 windows with no marker.
   * - DR-49
     - medium
     - A run of mutants-4 showed a training marker decided while the sequencer is in IDLE reaching
       ``phy_tx_data`` on lanes that a restart right after a marker slot has just enabled, so the pins show a
       marker with count 1 twice in one training, while the specification sends nothing in IDLE.
     - The sequencer decides a marker only in a training state, so IDLE and FAILED decide none, and a restart
       from either state in the cycle after a marker slot brings the lanes up on a filler word, with the
       training's first marker, count 1, one slot later. The tree's RTL is release 1.2's and keeps the fault.
       The fix was the ECO ``eco/dr49`` of release 1.3, made in metal on four spares of group 11, and
       ``core_reset`` takes its fourth reset at 15 cycles again. From release 1.4 the fix is in the tree's RTL
       (DR-55).
     - ``core_reset`` of the ECO's bench: after its four resets it restarts the end from IDLE three times, timed
       so that the lanes come up on a marker slot, with ``LANE_DISABLE`` at F0, 0F and 00, and a check in every
       run fails on a marker in the first enabled cycle after all lanes were low and on a count that repeats or
       skips. The run fails on release 1.2's sequencer in RTL and in release 1.2's top netlist and passes on the
       ECO (dr49-bench-1); the sign-off of the ECO plants release 1.2's sequencer as a fault in every run.
   * - DR-50
     - medium
     - The draws of signoff-clean-8 left survivors for which no run was written: in the flit partition
       ``link_active & !link_init`` stuck at 1 in ``take_new``, which moves a payload held in R1 into R2 while the
       link trains, and in the slice ``lock_confirm`` stuck at 0 in ``marker_now``, ``marker_now`` stuck at 1 as
       the load of ``marker_info_q``, ``align_clear`` stuck at 0 in the logic of ``candidate_q`` and a delay
       stage's clock-gate enable stuck at 1.
     - New checks in ``ack_refresh`` (a payload transferred at the restart edge with nothing outstanding enters
       R2 only once the link is active, the third flit after this end's ACTIVE marker when the training is complete
       by then) and ``lane_stuck`` (a lane dark until late in ALIGN locks in
       CHECK on one marker before G is sampled, and must be advertised, with the link at full width) catch the
       first two. The other three change no output of ``mll_top`` for any input, and the specification,
       section Verification, gives the reasons and their limits. The design was not changed.
     - mutants-5: each caught mutant fails only its run, and the draws give 30 of 30 and 17 of 20 in the slice
       and 29 of 30 and 20 of 20 in the flit partition.
   * - DR-51
     - low
     - The README and the release record of 1.2 said that the commits after 1b66b75 add only documents and run
       records, but 2456c65 changed the floorplan check, after CI had failed at the release commit on the top's
       spare flops.
     - Both now name 2456c65 and what it changed. From release 1.3 on, ``make ci`` passes in a fresh clone of
       the release commit, with an empty HOME, before the release runs start, and the release record says so.
     - runs/release-1.3.rst.
   * - DR-52
     - low
     - The flit partition's worst setup path at release 1.2 runs from ``core_rst_n`` through a hold-repair delay
       cell, and the partition's setup margin fell from +128.5 to +64.8 ps with it.
     - The integration notes, section Resets, say why the reset input gets hold repair (a minimum input delay
       of 0 ps against the partition's mean register clock, while the top's reset register drives the pin
       more than 60 ps later at FF) and count the delay cells on reset nets: 53 of 2,594, of which two are
       there for the reset. No layout change in this release; it is an input to a later power and area
       recovery.
     - reset-trace-1 on the databases of signoff-clean-8.
   * - DR-53
     - medium
     - The sign-off's DRC report names neither the windows that a draw took nor its seed, so the share of the
       top that the recorded draws checked was not known.
     - ``scripts/drc_windows.py`` finds each draw's windows from the clips that the draw leaves, on the die's
       grid of 704 windows. The release records give the union of all draws.
     - drc-windows-1: the five draws of release 1.2 cover 324 of 704 windows (46.0%); runs/release-1.3.rst adds
       the draws of release 1.3.
   * - DR-54
     - low
     - The cell check counted as hold buffers only the cells that hold repair named ``hold*``, while resizing
       had also turned port and repair buffers into the kit's delay cells. Counted by cell type, the flit
       partition's delay cells are 10.54% of its cell area, against the 8% that the check holds each level to
       (7.22% over the design).
     - The check reported the delay cells of every level beside the hold buffers, not judged, in release 1.3,
       whose layout was release 1.2's. Release 1.4 judges them (DR-56).
     - make check-cells on the ECO's build (release 1.3).
   * - DR-55
     - high
     - From release 1.3 on, the tree's RTL held DR-49 and the bench that signed the release off existed only as a
       patch, so a derivative built from ``rtl/`` would have shipped the fault.
     - ``make eco-apply`` took both patches into ``rtl/`` and ``tb/`` in one commit, and ``eco/dr49`` left the
       tree. ``tb/`` equals the locked bench, which the sign-off's lock check compares, and the main top
       configuration plants release 1.2's sequencer as a fault (``tests/faults/release_1_2_sequencer.patch``).
       Release 1.3 is rebuilt from its commits by ``make rebuild-1.3``.
     - ``signoff run signoff/mll_top.toml --only lock,design,bench,faults``: lock 3 of 3, bench 16 of 16, and the
       planted sequencer fails ``core_reset`` on a marker decided while the near end was not training.
       rebuild-1.3-1 gives release 1.3's sums at every level.
   * - DR-56
     - medium
     - The 8% rule of the cell check counted the cells that hold repair named ``hold*``, while resizing had made
       1,768 of the flit partition's port and repair buffers the kit's delay cells, which came to 10.54% of its
       cell area by type.
     - The flow frees the delay cells for hold repair alone (``repair_hold``), and ``check-cells`` judges the
       delay cells by type, under any name, at 8% on every level and the design, beside the hold buffers by
       name.
     - The case ``cells_delay_other_names`` (three HB cells named ``input7``, ``rebuffer12`` and ``split3``)
       fails the check at 34.48% while its hold buffers read 0%; release 1.4's levels are under 8% by type
       (runs/release-1.4.rst).
   * - DR-57
     - medium
     - Several partition minimum input delays lay below what any top driver delivers: the reset at 0 ps, the
       flit partition's crossbar inputs at 0 and controller inputs at -20 ps, the scan inputs at 0. The hold
       repair that they asked for cost area and power, and the flit partition's worst setup path at release 1.2
       ran through it.
     - Each minimum is now the earliest arrival in flat timing at FF, in both modes, less 5 ps (Partition port
       budgets, rows at FF): flit controller 0, crossbar 12, reset 120, scan in 67 ps; slice reset 85, scan in
       13, lane number 10 ps. The slice's crossbar inputs keep 10 ps, 2 ps under their flat figure. The flow's
       scan shift bound covers only the slice's PHY inputs.
     - port-minima-1 gives the flat figures; flat hold at FF in func and shift passes in the release's clean
       run (runs/release-1.4.rst).
   * - DR-58
     - medium
     - The sign-off's DRC draw weighs windows by their signal wiring, so further seeds on one GDS add few
       windows (25, 25 and 20 new of 141 at release 1.3), and the windows that no draw takes stay unchecked.
     - Release 1.4's GDS is new at every level. Its record gives, for each level, the windows of the die and
       those that its draws took, and for the top the union of its draws by window and by share of its signal
       wiring, with seeds added until a draw adds fewer than 10 new windows, and what stays unchecked.
     - runs/release-1.4.rst, section DRC draws.
