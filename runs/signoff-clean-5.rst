Clean sign-off after the replay read fix
========================================

Run signoff-clean-5 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit c764d05 with an
empty build folder, 34 minutes in all. It carries the replay read fix (DR-32), the slew repair of the scan enable
tree and the flit partition's hold repair without padding at global route.

::

    SIGNOFF PASS mll_lane_pair-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  mutants      1 of 2 items passed, 825 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL mll_flit-final (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna,
                 rebuilt, levels, faults, record

The top's sign-off did not run, because it depends on both partitions' sign-off. The views and the own checks ran
on the built layouts. Flat timing, the clock, the cells, scan and the unknown-state check passed with the figures of
the work build at the same commit: setup +14.9 ps at SS and hold +8.2 ps at FF, skew 80.5 ps, insertion 269.5 ps,
hold buffers 7.42% of the flit partition's cell area and 4.20% of the design. The memory-pin check failed, as it
must, because the top's DRC report it reads does not exist without the top's sign-off.

================  ===============  ===============
Figure            mll_lane_pair    mll_flit
================  ===============  ===============
setup WNS, SS     +2.4 ps          +128.5 ps
hold WNS          +2.7 ps          +9.0 ps
power             19.4 mW          24.8 mW
cell area         1,417.2 um2      2,696.0 um2
================  ===============  ===============

The mutant sample follows the RTL, and the replay read fix drew a new one. Its five survivors in the flit
partition:

=============================================  ==================================================================
Mutant                                         Why the bench did not catch it
=============================================  ==================================================================
reset value of ``replay_timeout``, bit 3       The register loads ``seq_replay_timeout`` at every edge after
                                               reset, and the replay timer reads it only once the link is active,
                                               thousands of cycles later.
reset of ``nak_pending`` lost                  As in mutants-3: ``seq_link_init`` clears it before it reaches an
                                               output.
reset of ``expected_seq`` lost                 As in mutants-3.
``credit_room[7]`` stuck at 0 in the send      A far end that keeps the credit rules grants at most 127 ahead, and
condition                                      no run had one that breaks them.
bit 7 of ``replay_seq - acked_seq``            As in mutants-3: no input was found that sets it.
=============================================  ==================================================================

The credit mutant is the one a test can reach. The ``workload`` run now has the far end grant 130 credits too
many at full rate for 800 cycles, and checks that the near end keeps the payload that its input register holds and
sends none. The far end's own arrival check is held to the credits really granted. ``far_retrain`` checks the same
under credit starvation. With ``credit_room[7]`` stuck at 0 in a scratch copy of the RTL, ``workload`` fails.
