Release 1.2
===========

Release 1.2 is commit 1b66b75. It adds spare cells to every level (Paonia-MLL specification, section Spare cells),
the bench checks and the proof that settle the mutants which had survived release 1.1, and a readable route picture
of the top. CI failed at 1b66b75, in its floorplan step, which counted the top's spare flip-flops as flops left
off the chains. Commit 2456c65 changed that check script alone to leave them out, and ``make ci`` then passed in
fresh clones of 2456c65 and of 1f41cc6. The other commits after 1b66b75 add documents and run records, this one
among them, and runs/signoff.csv as the clean run renewed it.

Clean run
---------

signoff-clean-8: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of 1b66b75 beside the lock, with
an empty build folder, on a 15-core machine. 83 minutes, exit 0.

=================  ====================================================================================
Level              Verdict of the clean run
=================  ====================================================================================
``mll_lane_pair``  SIGNOFF PASS, 28 passed; record not applicable under ``--record``
``mll_flit``       SIGNOFF PASS, 28 passed; record not applicable under ``--record``
``mll_top``        SIGNOFF PASS, 29 passed; record not applicable under ``--record``
=================  ====================================================================================

=================  ===========  ===========  ========  ==========  ==============  =================
Level              Setup, ps    Hold, ps     Drop, %   Power, mW   Mutants, all    Mutants, control
=================  ===========  ===========  ========  ==========  ==============  =================
``mll_lane_pair``  +2.6         +3.1         0.34      19.4        29 of 30        17 of 20
``mll_flit``       +64.8        +8.3         0.41      25.1        28 of 30        19 of 20
``mll_top``        +24.3        +6.5         1.25      113.4       29 of 30        19 of 20
=================  ===========  ===========  ========  ==========  ==============  =================

The top's coverage is 98.4% of lines and 97.1% of branches, and its aspect ratio 2.894. Own checks, all PASS: flat
timing (setup +32.9 ps at SS, hold +8.0 ps at FF, func and shift), clock (insertion 265.2 ps, skew 76.8 ps, all 14
budget rows within 25 ps, the largest +19.3 ps on the flit partition's crossbar-facing registers, order for hold
+12.5 ps against 5 ps), cells (SLVT 5.2%, hold buffers 4.27% of the design, 6.82% of the flit partition), scan (44
chains), X after reset, memory pins, bumps, and spares:

=================  ======  =====  ============  ====================  ==============
Level              Groups  Cells  Area, um2     Share of cell area    Reach, limit
=================  ======  =====  ============  ====================  ==============
``mll_lane_pair``  6       132    20.38         1.41%                 27.2 um, 30 um
``mll_flit``       10      220    33.97         1.25%                 22.2 um, 30 um
``mll_top``        18      378    54.85         1.78%                 68.1 um, 70 um
=================  ======  =====  ============  ====================  ==============

Thin margins at this release, against release 1.1: the slice's PHY output path keeps +2.6 ps of setup at SS
(+2.4) and +3.1 ps of hold at FF in scan shift (+2.7), the flit partition's hold buffers are 6.82% of its cell area
(7.42%), the top's own hold is +6.5 ps (+4.7), and the top's global route leaves no gcell edge over capacity, with
one edge of margin as before (runs/spares-1.rst).

Hand-off views: ``make views`` of the clean run wrote every level's views. Their netlists hold the spares (342, 570
and 936 lines name them in the slice, the flit partition and the top), every LEF has the same pins, shapes and
outline as in signoff-clean-7, and every Liberty view the same pins, buses and 1,306, 3,952 and 5,326 timing arcs.

Base of the next change
-----------------------

A metal-only change starts from these files of the clean run (specification, section Metal-only changes). A
rebuild of 1b66b75 gives the same bytes: the work build that ran the trials and the clean run agree on all nine.

==============================  ================================================================
File                            SHA-256
==============================  ================================================================
mll_lane_pair/final.def         0319cfaead1010d066dcb523ffb1f2cada4f402f1bd16349eab900f6491c4816
mll_lane_pair/final.gds         9bdfe85d4f5bf19a7bcd534ecc60ade3d7c26bc39c0cae0e8b682a07e0eb397f
mll_lane_pair/final.v           2e0d1b0f43d251a1412120e139221c2b8953858ceb407ae04c722b8c1304a92f
mll_flit/final.def              8486afd0d36b661ce28e2662401917d64feecfd4cd76aad844442b494dd5af2d
mll_flit/final.gds              76ef325ebbe61233e61ae8914d3e5fd28d5c64cee045a2d18a1d9ade7228e1f5
mll_flit/final.v                e8622e60bb6e7160564fe9e67ac4710a9e9e02de7eaf6a23130ee9e95f7bee12
mll_top/final.def               577e0e5d3820259f20d00e493027d187d2776e6307ca69442949bf445b883286
mll_top/final.gds               372d314f27f1cef292595ae77d22c228582c4e9afe795209f6368d800377fccd
mll_top/final.v                 90660797bc1b35d149ca594a06927dfdda27ea8d72bd983939c45c3e6bbf87a6
==============================  ================================================================

The paths are under the build folder.

Release runs
------------

After the clean run, ``signoff run signoff/LEVEL.toml --release`` ran on each level of the same checkout, each into
its own folder (``build/release/LEVEL``): the two partitions side by side with five threads each, beside the DRC
draw of seed 14, then the top with eight beside the draw of seed 15. Each compared runs/signoff.csv as the clean
run had renewed it in that checkout.

=================  ===========================================================  =========
Level              Verdict under the release bars                               Run time
=================  ===========================================================  =========
``mll_lane_pair``  SIGNOFF PASS, 29 passed, record included                     21.5 min
                   (release-mll_lane_pair-3)
``mll_flit``       SIGNOFF PASS, 29 passed, record included                     25.0 min
                   (release-mll_flit-4)
``mll_top``        SIGNOFF PASS, 30 passed, record included                     45.5 min
                   (release-mll_top-2)
=================  ===========================================================  =========

The last lines of the three runs::

    SIGNOFF PASS mll_lane_pair-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mll_flit-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mll_top-final: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures under the release bars equal the clean run's: setup +2.6, +64.8 and +24.3 ps, hold +3.1, +8.3 and +6.5
ps, and power 19.4, 25.1 and 113.4 mW for the slice, the flit partition and the top; the top's aspect ratio is
2.894 and all nine goals pass.

CI at the release commit failed one step: the floorplan check counted the top's 54 spare scan flops as scan flops
off the chains (2,179 of 2,233 on chains). Commit 2456c65 counts them out, as the scan check does; it changes
nothing that ``make signoff`` builds or runs. ``make ci`` then passed in a fresh clone of 2456c65 beside the lock,
with an empty ``HOME`` and three threads: 10 passed, 0 failed. The commits after it change documents only.

DRC draws of the top
--------------------

Sign-off runs the DRC deck on a sample of the die's windows, 141 of the top's 704, and ``--seed`` draws another
sample. The top's GDS of this release (SHA-256 above) ran these draws, each ``signoff run signoff/mll_top.toml
--only drc --seed N -j J --out FOLDER`` in a folder of its own. Seeds 12 and 13 ran in the work build, whose GDS
has the same SHA-256, while the clean run went on. Seed 14 ran in the clean run's checkout beside the partitions'
release runs, and seed 15 in the work build beside the top's. Run times are long because the draws shared the
machine with those runs.

==============================  =======  ===============  ======================  ============
Draw                            Threads  Verdict          Where                   Run time
==============================  =======  ===============  ======================  ============
default                         8        PASS, 0 markers  signoff-clean-8         45.1 min
default                         8        PASS, 0 markers  release-mll_top-2       45.4 min
seed 12                         3        PASS, 0 markers  work build              78.9 min
seed 13                         3        PASS, 0 markers  work build              76.6 min
seed 14                         4        PASS, 0 markers  release checkout        63.8 min
seed 15                         3        PASS, 0 markers  work build              72.4 min
==============================  =======  ===============  ======================  ============

Each draw ran the deck on 141 of the 704 windows. The markers in the rules that stock blocks break too, which
sign-off does not judge, were 127,990 to 137,155 a draw. Seed 11 had passed on the clean build of 84ebddb, which
had no spares, and does not count here. The report names no window, but run drc-windows-1 found each draw's
windows from its clips: the five draws together took 324 of the 704.

A draw that left markers would be a violation to fix, not a sample to skip; none did. Each draw also checks that
the GDS holds every wire, via, pin and cell of the database. Together the draws do not check the whole die, and
the windows that no draw took are unchecked.

What stays open
---------------

* The points under Open points in the specification (doc/plan.rst): the flit partition's hold-buffer share, which
  has moved by about a point with small layout changes; the slice's narrow PHY window; the single gcell edge of
  margin in the crossbar band; the top's register branch, which the tree builder builds in one of two ways about
  13 ps apart; the training marker that can leave in IDLE (DR-49); the transmit pipeline model's nak-edge payload;
  the mutants argued equivalent, which sign-off still counts as survivors, and the few that the clean run's draws
  left without a run written for them.
* The spares' limits: the top's spare flip-flops are tied and a use takes a wire from the nearest leaf, no spare
  flip-flop is on a scan chain, and the metal-only flow of the specification is described but not built.
* Power and drop count the memories at their Liberty figures, and the memories have typical timing views only.
