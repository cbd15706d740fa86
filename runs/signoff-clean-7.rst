Clean sign-off of commit 35b4f9e
================================

Run signoff-clean-7 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit 35b4f9e beside
the lock, with an empty build folder, on a 15-core machine. It synthesised, placed, routed and streamed every level,
ran the whole sign-off of the slice, the flit partition and the top, built the hand-off views and ran the project's
own checks, in 90.7 minutes, and exited 0. ``--record`` renewed runs/signoff.csv in that checkout: against the
committed file it added the top's ``aspect_ratio`` (2.894) and moved the top's power from 112.195 to 112.636 mW
(0.4%); every other figure was as committed.

::

    SIGNOFF PASS mll_lane_pair-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mll_flit-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mll_top-final: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable under ``--record``, which writes the figures in place of comparing them. The
partitions' final DEFs and netlists equal those of signoff-clean-6, and the top's final DEF equals that of
top-tree-2 (runs/top-tree-1.rst).

==================================  ==============  ==============  ==============
Figure                              mll_lane_pair   mll_flit        mll_top
==================================  ==============  ==============  ==============
setup WNS, func, SS                 +2.4 ps         +128.5 ps       +20.2 ps
hold WNS, worst mode and corner     +2.7 ps         +9.0 ps         +4.7 ps
                                    (shift, FF)     (FF)            (FF)
static drop, worse rail             0.34%           0.40%           1.22%
power in the workload               19.3 mW         24.9 mW         112.6 mW
die                                 3,598 um2       10,845 um2      66,633 um2
                                                                    (2.894:1)
cells placed at the level           9,478           18,640          26,989
router violations, DRC              0, pass         0, pass         0, pass on 141 of
                                                                    704 windows
mutants, all and control            28/30, 15/20    26/30, 19/20    26/30, 19/20
==================================  ==============  ==============  ==============

The top's coverage is 98.2% of lines and 96.9% of branches. The top's surviving mutants are
``u_lane_timing.far_seen_q`` stuck at 1 and ``far_info_q[23]`` inverted (both in the round-trip sample of the lane
timing), a test enable of a delay-line clock gate stuck at 1, which only keeps that gate open, a bit of the
sequencer's decay-timer reset value, and among the control mutants a bit of the flit partition's ``next_seq``
reset value. They are listed in doc/plan.rst (Open points).

Own checks
----------

=====================  =======  ================================================================================
Check                  Result   Figures
=====================  =======  ================================================================================
flat timing            PASS     setup +26.6 ps at SS and +119.0 ps at FF, hold +25.4 ps at SS and +8.1 ps at FF,
                                func and shift alike (shift setup +743.4 ps at SS)
clock                  PASS     insertion 265.7 ps, skew 73.7 ps, all 14 budget rows within 25 ps (largest -13.0
                                ps from the flit partition's pin), order for hold +15.3 ps against 5
cells                  PASS     SLVT 4.7% of cells; hold buffers 4.23% of the design's cell area, slice 3.16%,
                                flit partition 7.42%, top 3.41%
scan                   PASS     44 chains on 3 levels shift their exact length
xprop                  PASS     every control output known 400 ns after reset is released
nested pins            PASS     no M4.W.3 marker in the top's sign-off
bumps                  PASS     the feed points match the top's grid
=====================  =======  ================================================================================

Thin margins, recorded at each deciding run: the slice's PHY output path keeps +2.4 ps of setup at SS and +2.7 ps
of hold at FF in shift, and the flit partition's hold buffers are 7.42% of its cell area against 8%. All three are
as in signoff-clean-6.

Worst setup paths
-----------------

=========================================================  =================================  ========
Start point                                                End point                          Slack
=========================================================  =================================  ========
top's own sign-off, func, SS
``u_lane_pair2`` (slice view)                              ``phy_lane_enable[4]``             +20.2 ps
``u_lane_pair3`` (slice view)                              ``phy_lane_enable[6]``             +20.8 ps
``u_lane_pair2`` (slice view)                              ``phy_tx_data[258]``               +21.1 ps
``u_lane_pair2`` (slice view)                              ``phy_tx_data[260]``               +21.2 ps
``u_lane_pair2`` (slice view)                              ``phy_tx_data[256]``               +21.4 ps
flat timing, func, SS
``u_lane_timing.arrival_q[70]``                            ``u_lane_timing.relative_q[47]``   +26.6 ps
``u_lane_pair2/u_lane_a.lane_enable_q``                    ``phy_lane_enable[4]``             +31.7 ps
``u_lane_pair3/u_lane_a.lane_enable_q``                    ``phy_lane_enable[6]``             +32.2 ps
``u_lane_pair2/u_lane_a.tx_inverted_q[2]``                 ``phy_tx_data[258]``               +32.6 ps
``u_lane_pair2/u_lane_a.tx_inverted_q[4]``                 ``phy_tx_data[260]``               +32.7 ps
=========================================================  =================================  ========

The top's worst hold path, at FF in both modes, is ``u_xbar_tx.lane_q[335]`` into slice 2's view (+4.7 ps).

Release runs
------------

The release runs on the same checkout are in runs/release-1.1.rst.
