Mutants after the give-up, ack and retrain checks
=================================================

Run ``mutants-3`` is ``signoff run signoff/LEVEL.toml --only mutants -j 4`` at each level, first on the RTL and
bench of commit f57dc36 (out folders ``build/tb_mut_top_before``, ``build/tb_mut_flit_before`` and
``build/tb_mut_lp_before``), then on the RTL of commit 524bc6a with the bench described below (``build/tb_mut_top``,
``build/tb_mut_flit``, ``build/tb_mut_lp``). The partitions are tested through the top's bench as in ``mutants-2``.

===================  ===============================  =================================  =====================
Level                All modules, before and after    Control logic, before and after    Out folder
===================  ===============================  =================================  =====================
``mll_top``          26 of 30, 26 of 30               19 of 20, 19 of 20                 ``build/tb_mut_top``
``mll_flit``         27 of 30, 26 of 30               19 of 20, 19 of 20                 ``build/tb_mut_flit``
``mll_lane_pair``    28 of 30, 29 of 30               15 of 20, 15 of 20                 ``build/tb_mut_lp``
===================  ===============================  =================================  =====================

The bars are 26 of 30 and 14 of 20. The top's draws are the same before and after. The flit partition's draw
moved with the RTL change: the new replay-offset subtraction of ``mll_flit_tx`` is drawn after, and its mutant
survives (below), so the partition catches one fewer. In the slice, the inverted ``candidate_valid_q`` of the b
lanes, a survivor of ``mutants-2``, is now caught by the ack check in ``offsets``::

   BENCH FAIL cycle 6065: payload flit seq 81 sent 13 cycles after ack 90 reached the pins, more than 12

With the mutant in, the near end locks later in the retrain with offset set 2, is still in DONE when the far
end's ACTIVE marker arrives and completes on it, so acks arrive for about 100 cycles before its own ACTIVE marker
and first flit. The replay that follows still sends entries through 90. The design without the mutant never met
that timing in any run, so whether it keeps the bound when acks are taken between completion and the first flit
is not shown either way. It is a case for the RTL, and no run drives it on purpose yet.

Bench changes
-------------

Sign-off takes twelve runs at most, so the new run ``far_give_up`` takes the place of ``lane_drop`` in
``mk/sim.mk``, ``design.json`` and both partitions' design files, and begins with the lane drops of that run.
It then holds the far end in reset under traffic, so that the near end's replays fail and it retrains against a
silent far end, and it must give up exactly 32,768 cycles after that restart. The far end returns and is ignored
until a ``RETRAIN`` request. Its own replays then fail three times with every lane good, so that it falls back to
lanes 0 to 3, then 4 to 7, and gives up at level 3 in CHECK at edge F. The near end must give up by F + 32,768.
The far-end model now also gives up after four failed trainings in a row, and its fallback step narrows G by the
new level only, where it had applied both levels and advertised no lane at level 2.

Two checks act in every run. The retrain bound asserts 1,734 + 5L on every training that completes, counted from
the earlier of the two ends' restarts at the pins, and replaces the 1,728 + 5L check of ``lane_stuck``. The ack
check follows every far-end flit through the up channel by a mark on its last word, and fails a payload flit
numbered at or before an ack that is sampled on ``phy_tx_data`` more than 12 cycles (15 at half width, 2 more
through the deskew buffer) after the ack reached the pins. ``ack_refresh``, ``half_low`` and ``half_high`` hold
the far end's acks back until a timer or nak replay starts and then let them through at once, so that they free
entries 16 or more ahead of the last replayed flit.

On the RTL of commit f57dc36 the new checks fail, in ``build/tb_fail_before``::

   BENCH FAIL cycle 43120: silent far end: ctrl_link_up 1 and phy_lane_enable ff at edge 43120, after the give-up at 43117
   BENCH FAIL cycle 43149: silent far end: apb_irq not high by the fourth apb_pclk edge after the give-up
   BENCH FAIL cycle 43173: silent far end: STATUS reads 00000001 after the give-up, expected link_up 0, phase 7, fallback 0
   BENCH FAIL cycle 7235: payload flit seq 216 sent 13 cycles after ack 5 reached the pins, more than 12
   BENCH FAIL cycle 7907: payload flit seq 33 sent 13 cycles after ack 68 reached the pins, more than 12
   BENCH FAIL cycle 8278: payload flit seq 39 sent 16 cycles after ack 55 reached the pins, more than 15

The first three are ``far_give_up``, the next two the timer and nak replays of ``ack_refresh``, and the last the
nak replay of ``half_low``. Nine of the twelve runs fail there, ``workload``, ``lane_stuck``, ``apb_reset`` and
``offsets`` among them, on the replay after a retrain.

The retrain bound does not fail on either RTL, because the RTL change does not touch the training. It fails on a
far end slowed on purpose, which waits 400 cycles more in CHECK (``+test=lane_stuck +fault=slow_check``, in
``build/tb_new/fault_slow_check.log``)::

   BENCH FAIL cycle 4594: retrain from edge 2775 complete at 4599 (near end 4594, far end 4599), 1824 cycles against the bound of 1789

Survivors
---------

===========================================  =========================================================================
Mutant                                       Why no test catches it
===========================================  =========================================================================
``mll_top``: ``far_seen_q`` stuck at 1 in    As in ``mutants-1``: it changes a sample only just after a restart, when
the round-trip sample valid                  stale far marker fields carry echo 1 with a phase past ALIGN.
``mll_top``: test enable of a bypass-stage   Power only.
clock gate stuck at 1
``mll_top``: bit 1 of the decay timer's      The 65,536-cycle decay counter. The level decays 2 cycles early, which a
reset value                                  short run cannot time.
``mll_top``: bit 0 of the ``sent_valid``     It drops the samples that echo the near end's first two markers, which
index inverted                               equal the later ones on fixed wires. Moving the far end's marker slots
                                             within a training made the samples differ, but the bench then
                                             expected a ``ROUND_TRIP`` of 61 where the design read 37. The bench
                                             judges a sample's phase from the near end's markers at the pins, which
                                             lag its state by up to a marker period, so it cannot tell which samples
                                             near a phase change count. That stimulus was taken out again, and the
                                             exact ``ROUND_TRIP`` check holds only while every sample is equal.
``mll_top``: reset value of ``next_seq``     Link initialisation sets ``next_seq`` before any flit is sent.
bit 2 (control)
``mll_flit``: resets of ``nak_pending`` and  As in ``mutants-2``: ``seq_link_init`` clears both before they reach an
``expected_seq`` lost                        output.
``mll_flit``: ``credit_room[7]`` stuck at 0  As in ``mutants-2``: a far end that keeps the credit rules grants at most
                                             127 ahead.
``mll_flit``: bit 7 of the replay offset     While a replay runs the pointer is never behind ``acked_through``, because
``replay_seq - acked_seq`` stuck at 0        an ack that frees the entry at the pointer moves it to A + 1 at the same
                                             edge and a nak or the timer reloads it, so the difference stays 1 to 64
                                             and bit 7 is 0. No input was found that sets it, and the proof did not
                                             finish.
``mll_flit``: ``link_active & !link_init``   As in ``mutants-2``: a payload that leaves the input register in a
stuck at 1 (control)                         training is replayed in order after it.
``mll_lane_pair``: ``lock_confirm`` stuck    As in ``mutants-2``: only a lane that locks on the last far marker of
at 0 in the b lanes' ``marker_now``          CHECK would show it.
``mll_lane_pair``: five in control logic     The a lanes' lock confirm on any later match at the candidate offset,
                                             the marker-field load enable stuck at 1, two ``align_clear`` conditions
                                             of the search and a bypass-stage clock gate enable stuck at 1. The
                                             first and the ``align_clear`` pair only move the cycle of a lock at the
                                             same offset, the load enable changes fields that are read only with
                                             ``seq_marker_seen``, and the gate costs power only.
===========================================  =========================================================================

The twelve runs take 11.7 s together in the simulator (``make sim``, ``build/tb_new``), against 7.8 s before, and
``far_give_up`` is the longest at 82,000 cycles. All twelve pass there, in the four-state simulator (``make
sim-4state``, ``build/tb_4state``) and in sign-off's own bench check (``signoff run signoff/mll_top.toml --only
bench``, ``build/tb_bench_top``, 16 of 16 items). The mutant runs used the bench before three later edits that
change no verdict: comments, the summary counters declared ahead of their first use, and the
``slow_check`` fault, which is off unless asked for. The gate-level runs of the new bench were not run.
