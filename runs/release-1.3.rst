Release 1.3
===========

Release 1.3 is commit 09cde37. It fixes DR-49, a training marker decided in IDLE that could reach the PHY on the
lanes that a restart enables, as an ECO in metal and vias alone on release 1.2's top: the tree's RTL and scripts
stay release 1.2's, the fix and its bench case are the patches of ``eco/dr49``, and the layout change is four
spares of group 11 routed on M1 to M3 (specification, Metal-only changes; runs/eco-dr49-1.rst). It also adds the
bench checks of mutants-5, the delay-cell figure of the cell check (DR-54) and the DRC window count (DR-53).

CI
--

``make ci`` passed in a fresh clone of the release commit 09cde37 beside the lock, with an empty ``HOME`` and three
threads, before the release runs started: 12 passed, 0 failed, in 12 minutes. It had passed on 52a4a01 as well,
before the clean run. The clean run of 52a4a01 stopped on the top's grid DEF, which no rule named in an empty build
(``check-bumps``), and 09cde37 adds that rule and nothing else that CI or ``make signoff`` builds. Partition release
runs started once before that CI run and were stopped unfinished.

The commits after 09cde37 add documents, run records, this one among them, and runs/signoff.csv as the clean run
renewed it, and one script change: 10d3143 adds the ``--box`` option of ``scripts/drc_windows.py``, which neither
``make signoff`` nor CI runs.

Clean run
---------

signoff-clean-9: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of 09cde37 beside the lock, with
an empty build folder, on a 15-core machine. 66.7 minutes, exit 0. It built the partitions from the tree and held
them to release 1.2's sums, rebuilt release 1.2 from 1b66b75 in a worktree as the ECO's base (its sums equal the
record's), built the ECO, signed off all three levels, and ran the views and the own checks.

=================  ====================================================================================
Level              Verdict of the clean run
=================  ====================================================================================
``mll_lane_pair``  SIGNOFF PASS, 28 passed; record not applicable under ``--record``
``mll_flit``       SIGNOFF PASS, 28 passed; record not applicable under ``--record``
``mll_top`` (ECO)  SIGNOFF PASS, 31 passed (``signoff/mll_top_eco.toml``, run ``mll_top-eco``): frozen,
                   equiv, rtl, levels, goals and faults among them; record not applicable under ``--record``
=================  ====================================================================================

=================  ===========  ===========  ========  ==========  ==============  =================
Level              Setup, ps    Hold, ps     Drop, %   Power, mW   Mutants, all    Mutants, control
=================  ===========  ===========  ========  ==========  ==============  =================
``mll_lane_pair``  +2.6         +3.1         0.34      19.4        30 of 30        17 of 20
``mll_flit``       +64.8        +8.3         0.41      25.1        29 of 30        20 of 20
``mll_top``        +24.3        +6.5         1.25      113.4       29 of 30        19 of 20
=================  ===========  ===========  ========  ==========  ==============  =================

The top's coverage is 98.4% of lines and 97.1% of branches. The ECO's own targets pass: ``frozen`` keeps the base
layers, pins, pin order, outline, ports and clock tree, and every layer from M4 and V3 up, with 0 cells added,
removed, resized or moved and 9 nets rerouted. ``equiv`` proves the final netlist equal to the synthesis of the
patched RTL and ``rtl`` to that RTL, and the planted fault (release 1.2's sequencer in a copy) fails the bench's
``core_reset``.

Own checks, all PASS, on the ECO's top: flat timing (setup +32.9 ps at SS, hold +8.0 ps at FF, func and shift),
clock (insertion 265.2 ps, skew 76.8 ps, all 14 budget rows within 25 ps, order for hold +12.5 ps against 5 ps),
cells (SLVT 5.2%, hold buffers 4.27% of the design and 6.82% of the flit partition; delay cells by type 7.22% and
10.54%, reported), scan (44 chains), X after reset, memory pins, and spares: 374 of the top's 378 spare cells free
and 4 used, reach 68.1 um against 70.

Timing after the change
-----------------------

The ECO spent none of release 1.2's thin margins. The partitions are release 1.2's, byte for byte, and their
figures are those of signoff-clean-8. The top's figures equal release 1.2's to the 0.1 ps:

===========================================================  ===============  ===============
Margin                                                       Release 1.2      Release 1.3
===========================================================  ===============  ===============
slice PHY output path, setup at SS                           +2.6 ps          +2.6 ps
slice PHY output path, hold at FF in shift                   +3.1 ps          +3.1 ps
flit partition hold buffers                                  6.82%            6.82%
top's own hold (sign-off)                                    +6.5 ps          +6.5 ps
top's own setup (sign-off)                                   +24.3 ps         +24.3 ps
order for hold, against 5 ps                                 +12.5 ps         +12.5 ps
flat setup SS / hold FF, func and shift                      +32.9 / +8.0 ps  +32.9 / +8.0 ps
insertion, skew                                              265.2, 76.8 ps   265.2, 76.8 ps
budget rows within 25 ps                                     14 of 14         14 of 14
===========================================================  ===============  ===============

The patched paths into ``u_sequencer.tx_marker_q`` keep +139.7 ps of setup at SS and +51.8 ps of hold at FF on
the ECO stage's extraction (runs/eco-dr49-1.rst).

Masks
-----

The per-layer comparison of release 1.2's and release 1.3's top GDS (``build/mll_top_eco/layers.txt``) finds
changes on M1, M2, M3, V1 and V2 alone, 12/8, 77/47, 47/26, 12/8 and 29/15 shapes added and removed, all within
323.96 to 328.85 um by 79.29 to 85.42 um. Every other layer is held, and sign-off's ``frozen`` holds M4 to M9, V3 to
V9 and Pad by name. The change needs M1 for the spares' pins, and M2 and M3 for the horizontal and vertical
connections between the cells, with V1 and V2 between them. M4 was held by blocking its free tracks round the
patch while it was routed, after the router had taken one to three short M4 hops (runs/eco-dr49-1.rst). The
partitions' GDS are release 1.2's.

Sums
----

The final files of every level, under the build folder. The partitions equal release 1.2's; the top's are new, and
its base (``build/base/mll_top``) equals release 1.2's top.

==============================  ================================================================  ===========
File                            SHA-256                                                           Against 1.2
==============================  ================================================================  ===========
mll_lane_pair/final.def         0319cfaead1010d066dcb523ffb1f2cada4f402f1bd16349eab900f6491c4816  equal
mll_lane_pair/final.gds         9bdfe85d4f5bf19a7bcd534ecc60ade3d7c26bc39c0cae0e8b682a07e0eb397f  equal
mll_lane_pair/final.v           2e0d1b0f43d251a1412120e139221c2b8953858ceb407ae04c722b8c1304a92f  equal
mll_flit/final.def              8486afd0d36b661ce28e2662401917d64feecfd4cd76aad844442b494dd5af2d  equal
mll_flit/final.gds              76ef325ebbe61233e61ae8914d3e5fd28d5c64cee045a2d18a1d9ade7228e1f5  equal
mll_flit/final.v                e8622e60bb6e7160564fe9e67ac4710a9e9e02de7eaf6a23130ee9e95f7bee12  equal
mll_top_eco/final.def           557d4a5ff7a0fccd7297f479dcb16655aab6712086bb7f5751a887abc8689f26  new
mll_top_eco/final.gds           b3483546e56cad9c6758c20f0e47009372207638e3ef29104e169323900a0d0b  new
mll_top_eco/final.v             5f115a8ca4d682af610bbd5e2f9c4a8d479408f8f637aa52ab5465ee2db5ccbc  new
==============================  ================================================================  ===========

The work build's ECO gave the same three sums. The hand-off views of the top have the same LEF as release 1.2's,
byte for byte, and Liberty views with the same 2,094 pins, 11 buses and 5,326 timing arcs at each corner, whose
tables differ by 0.01 ps in a few entries.

Release runs
------------

After CI and the clean run, ``signoff run CONFIG --release`` ran on each level of the same checkout, each into its
own folder (``build/release/LEVEL``): the two partitions side by side with five threads each, then the top with
eight, beside the DRC draws of seeds 16 to 18. Each compared runs/signoff.csv as the clean run had renewed it in
that checkout.

=================  ===========================================================  =========
Level              Verdict under the release bars                               Run time
=================  ===========================================================  =========
``mll_lane_pair``  SIGNOFF PASS, 29 passed, record included                     15.1 min
                   (release-mll_lane_pair-4)
``mll_flit``       SIGNOFF PASS, 29 passed, record included                     16.1 min
                   (release-mll_flit-5)
``mll_top``        SIGNOFF PASS, 32 passed, record, frozen, faults and goals    36.3 min
                   included (release-mll_top-3, ``signoff/mll_top_eco.toml``)
=================  ===========================================================  =========

The last lines of the three runs::

    SIGNOFF PASS mll_lane_pair-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mll_flit-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mll_top-eco: 32 passed; not applicable: antenna, rebuilt

Figures under the release bars equal the clean run's: setup +2.6, +64.8 and +24.3 ps, hold +3.1, +8.3 and +6.5
ps, and power 19.4, 25.1 and 113.4 mW for the slice, the flit partition and the top; the top's aspect ratio is
2.894 and all 13 goals pass, the ECO's four among them.

DRC draws of the top
--------------------

Sign-off runs the DRC deck on 141 of the top's 704 windows in each draw. The default draw ran in signoff-clean-9,
and further seeds ran in the work build, whose ECO GDS has the same SHA-256 as the clean run's, each ``signoff run
signoff/mll_top_eco.toml --only drc --seed N -j 3 --out FOLDER`` in a folder of its own beside the clean run or the
release runs.

==============================  =======  ===============  ======================  ============
Draw                            Threads  Verdict          Where                   Run time
==============================  =======  ===============  ======================  ============
default                         8        PASS, 0 markers  signoff-clean-9         30.3 min
seed 16                         3        PASS, 0 markers  work build              50.8 min
seed 17                         3        PASS, 0 markers  work build              51.8 min
seed 18                         3        PASS, 0 markers  work build              51.3 min
==============================  =======  ===============  ======================  ============

The report names no window, so ``scripts/drc_windows.py`` finds each draw's windows from its clips (run
drc-windows-1 describes the method). The change's shapes lie within windows 32,8 and 32,9 (319.4 to 329.3 um by
75.9 to 94.8 um), which every draw of both releases took. Over the draws of release 1.2 (the default and seeds 12
to 15, on release 1.2's GDS) and of release 1.3:

============================  ========  ====  =====  ======
Draw                          Windows   New   Union  Share
============================  ========  ====  =====  ======
release 1.2, five draws       5 x 141   324   324    46.0%
release 1.3, default          141       0     324    46.0%
release 1.3, seed 16          141       25    349    49.6%
release 1.3, seed 17          141       25    374    53.1%
release 1.3, seed 18          141       20    394    56.0%
============================  ========  ====  =====  ======

The default draw of the top's release run took the same windows as that of signoff-clean-9, and release 1.3's own
four draws took 294 windows.

The draws of the two releases checked 394 of the 704 windows together (56.0%), and the windows that no draw took are
unchecked. Release 1.3's GDS differs from release 1.2's only inside windows 32,8 and 32,9, so the draws of release
1.2 stand for the rest of the die.

What stays open
---------------

* The points under Open points in the specification (doc/plan.rst): the flit partition's hold-buffer share, 6.82%
  against 8% and 10.54% when every delay cell counts (DR-54); the slice's narrow PHY window; the single gcell edge
  of margin in the crossbar band; the top's register branch, which the tree builder builds in one of two ways about
  13 ps apart; the transmit pipeline model's nak-edge payload; the payload held in R1 at an initialisation that the
  far end asks for, which the interface does not settle; the delay-line stages of lane 0 that no run reads; and the
  mutants argued equivalent, which sign-off still counts as survivors.
* The tree's RTL keeps DR-49 until the next all-layer tape-out applies ``eco/dr49`` (``make eco-apply``). That
  build was run once up to a partial sign-off (eco-all-layer-1), not through a whole one.
* The top's spare flip-flops are tied and on no scan chain, and the ECO used none. The flit partition's reset input
  gets hold repair from its 0 ps budget minimum (integration notes, Resets); no layout change was made for it.
* Power and drop count the memories at their Liberty figures, and the memories have typical timing views only.
