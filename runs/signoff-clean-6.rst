Clean sign-off of every level after the replay read fix
========================================================

Run signoff-clean-6 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit be66e19 with an
empty build folder. It synthesised, placed, routed and streamed every level, ran the ECO stage on each routed
database, ran the whole sign-off of the slice, the flit partition and the top, built the views and ran the
project's own checks, in 92 minutes (5,490 s).

::

    SIGNOFF PASS mll_lane_pair-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mll_flit-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN mll_top-final (not signed off): 28 passed; open: goals; not applicable: frozen, antenna,
                 rebuilt, faults, record
        error aspect_ratio: this run measured no figure width_um; it has all_levels_cells, ...

==================================  ==============  ==============  ==============
Figure                              mll_lane_pair   mll_flit        mll_top
==================================  ==============  ==============  ==============
setup WNS, func, SS                 +2.4 ps         +128.5 ps       +4.1 ps
hold WNS, worst mode and corner     +2.7 ps         +9.0 ps         +6.9 ps
static drop, worse rail             0.34%           0.40%           1.33%
power in the workload               19.3 mW         24.9 mW         112.2 mW
die                                 3,598 um2       10,845 um2      66,633 um2
cells placed at the level           9,478           18,640          26,509
mutants, all and control            28/30, 15/20    26/30, 19/20    26/30, 19/20
==================================  ==============  ==============  ==============

The top's only open item is the locked goal ``aspect_ratio`` on its pending row: the die measures 439.13 x 151.74 um,
2.89:1, inside the bounds, but the goal's formula names ``width_um`` and ``height_um``, which no run measures. Its
DRC check passed on 141 of the die's 704 windows, which sign-off draws as its sample.

The flit partition's mutant sample is the one of signoff-clean-5, and the credit test of commit 6175cf0 catches the
mutant of ``credit_room[7]`` that survived there. The four survivors left are those listed in signoff-clean-5.

The project's own checks on the same layouts:

=====================  =======  ================================================================================
Check                  Result   Figures
=====================  =======  ================================================================================
flat timing            PASS     setup +14.9 ps at SS, hold +8.2 ps at FF, func and shift
clock                  PASS     insertion 269.5 ps, skew 80.5 ps, every budget row within 25 ps (largest +16.6)
cells                  PASS     hold buffers 7.42% of the flit partition's cell area, 4.20% of the design; SLVT
                                3.9% of cells
scan                   PASS     44 chains on 3 levels shift their exact length
xprop                  PASS     every control output known 400 ns after reset is released
nested pins            PASS     no M4.W.3 marker in the top's sign-off
bumps                  PASS     the feed points match the top's grid
=====================  =======  ================================================================================

In flat timing the top's crossbar registers arrive at 208.5 to 216.6 ps, 8 to 17 ps after their figure and after
the earliest port registers of both partitions, so the clock order of the hold plan overlaps (Clock latency
budget). Flat hold is met. The top's setup in its own sign-off is +4.1 ps, against +22.2 ps in signoff-clean-3.

After the run, ``signoff run --release`` on the flit partition in the same checkout, into its own folder, gave
SIGNOFF PASS with 29 groups passed (release-mll_flit-2, 24 minutes). The same run on the slice was stopped
unfinished for time and gave no verdict. The top's was not run.
