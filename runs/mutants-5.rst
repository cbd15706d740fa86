Survivors of signoff-clean-8's draws
====================================

Run ``mutants-5`` takes the five mutants of signoff-clean-8's draws for which no run was written. Each was made by
hand in a scratch copy of the RTL with the one change, limited to the instance that the draw mutates, and the
bench was run on it with the sign-off's bench check before and after the new checks. All five passed every run
before.

=============================================================  ======  =======================================
Mutant                                                         Draw    After
=============================================================  ======  =======================================
``link_active & !link_init`` stuck at 1 in ``take_new``        flit    caught by ``ack_refresh``
(``mll_flit_tx``)
``lock_confirm`` stuck at 0 in ``marker_now``, lane 1          slice   caught by ``lane_stuck``
(``mll_lane``)
``marker_now`` stuck at 1 as the load of ``marker_info_q``,    slice   twelve runs pass, argued
lane 0
``align_clear`` stuck at 0 for ``candidate_q``                 slice   twelve runs pass, argued
(``mll_sync_search``), lane 0
clock-gate enable of delay stage 6 stuck at 1                  slice   twelve runs pass, argued
(``mll_lane_delay``), lane 0
=============================================================  ======  =======================================

The checks are in ``tb/retrain_checks.sv``, which reads only the top's pins and the bench's own channel, far end
and scoreboards. With each caught mutant the sign-off's bench check fails that run alone::

   fail run/test=ack_refresh: BENCH FAIL 12083000 cycle 12082: payload 5311, transferred 0 edges after the restart, is flit 4 after the ACTIVE marker, expected 3
   fail run/test=lane_stuck: BENCH FAIL 22253000 cycle 22253: near end advertised fd with lane 1 locked late in CHECK, expected ff

The design prints ``is flit 3 after the ACTIVE marker`` and advertises ``ff``. The late lock has about 58 cycles
to spare in the design, but the kill rests on 6: the mutant's next marker on lane 1 is reported in the cycle in
which G is sampled, six register stages too late. Lane 0 is not tested so, because the bench's round-trip model
reads its far markers.

The three that pass change no output of ``mll_top``, and the specification, section Verification, gives the
reasons. In the four-state simulator, the marker register of lane 0 differed from the design's in 437,671 cycles of
the twelve runs and never while ``seq_marker_seen`` was high. The clear-and-match condition never arose, and stage
6 of lane 0 is read in no run, because ``offsets`` makes lane 0 the latest lane in every skew set (listed under Open
points).

The draws of the slice and the flit partition were run again on the new bench (``--only mutants``, 212 and
224 s):

=================  ==================  ======  ======================  =======
Level              All, clean-8        Now     Control, clean-8        Now
=================  ==================  ======  ======================  =======
``mll_lane_pair``  29 of 30            30      17 of 20                17
``mll_flit``       28 of 30            29      19 of 20                20
=================  ==================  ======  ======================  =======

The top's draw and the gate-level runs were not run in mutants-5. The bench's twelve runs take 8.0 s of simulator
time together, ``lane_stuck`` 22,270 cycles and ``ack_refresh`` 12,092.
