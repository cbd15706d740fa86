Clean sign-off of every level
=============================

Run signoff-clean-3 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit 0c31f30 with an
empty build folder. It synthesised, placed, routed and streamed every level, ran the ECO stage on each routed
database, and ran the whole sign-off of the slice, the flit partition and the top, in 79 minutes (4,718 s). The top's
failure stopped ``make`` before the views and the project's own checks, which were then run in the same checkout
with ``make -k views checks`` (7 minutes). ``make signoff`` now runs all three steps whatever the first gives.

::

    SIGNOFF PASS mll_lane_pair-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mll_flit-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL mll_top-final (not signed off): 27 passed; failed: levels, goals; not applicable: frozen,
                 antenna, rebuilt, faults, record
        fail pending/*: nothing fails under the pending row mll_top:levels: remove the row
        error aspect_ratio: this run measured no figure width_um; it has all_levels_cells, ...

The top's levels check passes both partitions and fails only on its own pending row, which had been kept for the
slice's former drop; the row is removed. The locked goal ``aspect_ratio`` is written as ``width_um / height_um``,
and no level's run measures figures of those names: the run gives ``die_width_um`` 439.13 and ``die_height_um``
151.74, a ratio of 2.89, inside the bounds of 2.8 to 3.2. The locked file cannot be changed here, so the goal
stands in signoff/pending with that reason. Every other goal passes, the die area (66,633 um2 against 67,000)
among them.

==================================  ==============  ==============  ==============
Figure                              mll_lane_pair   mll_flit        mll_top
==================================  ==============  ==============  ==============
setup WNS, func, SS                 +2.2 ps         +114.8 ps       +22.2 ps
hold WNS, worst mode and corner     +2.5 ps         +8.6 ps         +6.4 ps
static drop, worse rail             0.32%           0.41%           1.22%
power in the workload               19.4 mW         24.9 mW         112.7 mW
die                                 3,598 um2       10,845 um2      66,633 um2
cells placed at the level           9,641           19,230          27,292
router violations, DRC              0, pass         0, pass         0, pass
mutants, all and control            29/30, 15/20    26/30, 19/20    26/30, 19/20
==================================  ==============  ==============  ==============

The project's own checks on the same layouts:

=====================  =======  ================================================================================
Check                  Result   Figures
=====================  =======  ================================================================================
flat timing            PASS     setup +29.9 ps at SS, hold +8.1 ps at FF, func and shift
clock                  PASS     insertion 272.9 ps, skew 79.5 ps, every budget row within 25 ps (largest +17.2)
cells                  FAIL     hold buffers 8.34% of the flit partition's cell area against 8% (whole design
                                4.77%); SLVT 4.3% of cells
scan                   PASS     44 chains on 3 levels shift their exact length
xprop                  PASS     every control output known 400 ns after reset is released
nested pins            PASS     no M4.W.3 marker in the top's sign-off
bumps                  PASS     the feed points match the top's grid
=====================  =======  ================================================================================

The hold-buffer share of the flit partition is recorded in flit-hold-1 with two trials; it stands in
signoff/pending. The views of all three levels were built (``make views``).

After the run, ``signoff run --release`` on the partitions of the same checkout, each into its own folder, gave
SIGNOFF PASS with 29 groups passed for the slice (release-mll_lane_pair-1, 13.7 minutes) and for the flit partition
(release-mll_flit-1, 15.4 minutes). It was not run on the top, which does not pass.
