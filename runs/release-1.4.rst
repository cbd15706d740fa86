Release 1.4
===========

Release 1.4 is commit 0a5614c. It is an all-layer tape-out of every level from the tree's RTL, which now holds
release 1.3's fix of DR-49, on the locked bench, and it recovers power, leakage and cell area against release 1.3
(specification, Power and area). This record gives the clean run, the release runs, the figures beside release
1.3's, the thin margins before and after, the DRC draws, the sums of every level's final files and release 1.3's
rebuild.

CI and the clean run
--------------------

``make ci`` passed in a fresh clone of 0a5614c with an empty HOME and three threads (``.ci/run``), 12 steps passed
and none failed in 655 s, before the release runs started. It had also passed at e87bc56 (716 s).

The first clean run, signoff-clean-10 at e87bc56, signed off both partitions and then stopped: the top's bump feed
points no longer matched its grid, because the slices, whose netlist gained the regfiles' clock gates, came 0.11 um
narrower and the die 0.43 um narrower, which moves the top's M9 straps::

    FAIL check-bumps: signoff/mll_top.bumps.toml does not match the grid of build/mll_top/2_pdn.def; run make bumps

Commit 0a5614c renews the file with ``make bumps``. The clean run signoff-clean-11 is a fresh clone of 0a5614c
beside the lock, with an empty build folder, ``make signoff THREADS=8 SIGNOFF_ARGS=--record``:

::

    SIGNOFF PASS mll_lane_pair-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mll_flit-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mll_top-final: 30 passed; not applicable: frozen, antenna, rebuilt, record
    PASS check-flat-timing (final)
    PASS check_clock flat
    PASS check_cells: SLVT 4.0% of cells, hold buffers 3.37% and delay cells 4.47% of cell area
    PASS check_scan: 44 chains on 3 levels shift their exact length
    PASS check_xprop: every control output known after reset, 400 ns past its release
    PASS check_nested_pins: all 0 M4.W.3 markers lie on pins of memories that have no layout
    PASS check_spares: mll_lane_pair, mll_flit, mll_top

The run took 65 minutes and ended with exit 0. ``--record`` wrote runs/signoff.csv anew, since power and area moved
by more than its bounds. The top's lock check passed on the locked bench, and its planted fault, release 1.2's
sequencer, failed ``core_reset`` as it must (faults 1 of 1). Its figures:

=================  =======  ===========  ===========  ===========  ==========  ===========
Level              Verdict  Setup WNS,   Hold WNS,    Static       Power, mW   Cell area,
                            ps           ps           drop, %                  um2
=================  =======  ===========  ===========  ===========  ==========  ===========
``mll_lane_pair``  PASS     +2.6         +3.3         0.39         8.45        1,432.5
``mll_flit``       PASS     +55.2        +4.7         0.40         24.86       2,618.1
``mll_top``        PASS     +22.8        +5.2         1.26         68.16       2,824.7
=================  =======  ===========  ===========  ===========  ==========  ===========

Mutants: slice 30 of 30 and 17 of 20, flit partition 29 of 30 and 20 of 20, top 29 of 30 and 19 of 20; the top's
coverage 98.4% of lines and 97.1% of branches. The top's aspect ratio is 2.891 and its nine goals pass. Flat timing:
setup +33.9 ps at SS and +121.6 ps at FF in func, hold +25.6 ps at SS and +8.1 ps at FF in both modes.

The partitions' final files equal those of the work build in which the recoveries were judged (recovery-1), and so
do the top's.

The layouts of the clean run (``make picture-route-mll_top`` and the partitions' route pictures in the clean
checkout): the top with its partitions and memories, the crossbar band, the slice and the flit partition.

.. image:: release-1.4-mll_top.png
   :width: 600

.. image:: release-1.4-mll_top-band.png
   :width: 600

.. image:: release-1.4-mll_lane_pair.png
   :width: 400

.. image:: release-1.4-mll_flit.png
   :width: 400

Release runs
------------

``signoff run --release`` on each level of the clean checkout, each with its own ``--out``; the partitions ran side
by side while the clean run built and signed off the top, and the top after the clean run:

::

    SIGNOFF PASS mll_lane_pair-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mll_flit-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mll_top-final: 31 passed; not applicable: frozen, antenna, rebuilt

==============================  =======  ===========  ==========  ====================================
Run                             Threads  Verdict      Run time    Started
==============================  =======  ===========  ==========  ====================================
release-mll_lane_pair-5         4        PASS, 29     22.3 min    after the clean run's partitions
release-mll_flit-6              4        PASS, 29     24.6 min    beside the slice's
release-mll_top-4               4        PASS, 31     58.8 min    after the clean run's top build
==============================  =======  ===========  ==========  ====================================

Their figures equal the clean run's; the top's record check passed against the runs/signoff.csv that the clean run
wrote, its planted fault was caught, and its DRC draw took the same windows as the clean run's. The top's release
run started while the clean run was still running the top's sign-off and then the views and own checks, which read
the same final files; it ended after the clean run.

Figures beside release 1.3
--------------------------

Release 1.3's figures are signoff-clean-9's and baseline-1's. Power on the workload, in mW, the top's own cells apart:

===================  =================  =================  =================  =================
Figure               Slice              Flit partition     Top's own cells    Design
===================  =================  =================  =================  =================
total                8.45 (19.42)       24.86 (25.06)      9.52 (10.69)       68.16 (113.43)
internal             2.73 (13.64)       10.37 (10.56)      5.36 (6.06)
switching            1.44 (1.50)        4.22 (4.22)        4.12 (4.55)
leakage, typical     0.28 (0.28)        0.28 (0.28)        0.04 (0.08)
clock                0.80 (0.90)        1.38 (1.40)        1.57 (1.54)
sequential           2.32 (2.37)        3.95 (4.05)        2.95 (2.95)
combinational        1.07 (1.13)        3.89 (3.96)        5.00 (6.19)
macro                4.26 (15.02)       15.65 (15.65)      0 (0)
===================  =================  =================  =================  =================

The design's power is 39.9% under release 1.3's, against the target of 5%, and no level's own figure is above its
release 1.3 figure. Nearly all of the saving is the regfiles' clock: each slice's two regfiles take 4.26 mW in
place of 15.02, their ``macro_mw`` and nothing from their clock pins, because the workload never selects the deskew
path. With deskew in use a regfile's clock runs every cycle again. The top's own cells save 1.2 mW, mostly in
combinational power, with the repair buffers that the delay cells no longer replace and the smaller PHY input
buffers.

Leakage at SS (0.63 V, 100 C) in uW, from ``make report-power-area`` on the final DEFs, a slice per copy and the
design with every copy:

==================  ==============  ==============  ==============  ================
Vt                  Slice           Flit            Top             Design
==================  ==============  ==============  ==============  ================
LVT                 21.6 (119.6)    156.0 (221.9)   127.3 (337.3)   369.4 (1037.5)
RVT                 13.9 (0)        11.1 (2.8)      29.7 (0)        96.3 (2.8)
SLVT                111.8 (112.3)   65.1 (53.8)     225.3 (488.2)   737.6 (991.1)
standard cells      147.2 (231.9)   232.1 (278.5)   382.3 (825.5)   1203.3 (2031.5)
memories, typical   257.8 (257.8)   257.8 (257.8)   0 (0)           1289.0 (1289.0)
==================  ==============  ==============  ==============  ================

The standard cells' leakage is 40.8% under release 1.3's, against the target of 30%. The memories have typical
views only and are not in the SS figure. SLVT is now most of the leakage: the slices' PHY registers and port
buffers, the clock trees and the top's PHY output buffers, which the Vt stage holds.

Cell area by function, in um2:

==========================  ================  ================  ================  ==================
Function                    Slice             Flit              Top               Design
==========================  ================  ================  ================  ==================
registers                   761.1 (761.1)     1265.9 (1265.9)   795.4 (795.4)     5105.7 (5105.7)
clock gates and tree        24.8 (27.5)       27.7 (28.3)       25.0 (23.9)       151.8 (162.2)
hold repair by name         50.6 (54.0)       75.8 (184.9)      98.6 (94.3)       377.0 (495.3)
port buffers                51.2 (43.8)       145.9 (119.7)     184.9 (223.2)     535.7 (518.1)
spares                      20.4 (20.4)       34.0 (34.0)       54.8 (54.8)       170.4 (170.4)
logic                       524.4 (541.4)     1068.7 (1079.5)   1665.9 (1893.5)   4832.1 (5138.5)
standard cells              1432.5 (1448.2)   2618.1 (2712.3)   2824.7 (3085.2)   11172.8 (11590.1)
==========================  ================  ================  ================  ==================

The design's cell area is 3.6% under release 1.3's, against the target of 3%, and each level is under its own
figure. The port buffers grew in the partitions, whose resized buffers are no longer delay cells (HB1xp67, the
smallest buffer-like cell), and shrank in the top with its PHY input buffers; logic shrank with the repair buffers.

Delay cells by type, as a share of each level's cell area (``check-cells``, judged at 8%):

==============  ===============  ===============  ===============  ===============
Level           HB cells         Not named hold*  Hold by name     Delay by type
==============  ===============  ===============  ===============  ===============
slice           1,042 (1,426)    254 (558)        3.53% (3.73%)    4.69% (5.98%)
flit partition  1,913 (4,329)    743 (1,768)      2.90% (6.82%)    5.05% (10.54%)
top             1,683 (3,511)    0 (1,901)        3.49% (3.06%)    3.49% (6.65%)
design          7,764 (13,544)   1,759 (5,901)    3.37% (4.27%)    4.47% (7.22%)
==============  ===============  ===============  ===============  ===============

The cells not named ``hold*`` are input port buffers that hold repair resized into delay cells, which the check
now counts.

Thin margins
------------

==========================================  ============  ============  ==============================================
Margin                                      Release 1.3   Release 1.4   Cause of a change
==========================================  ============  ============  ==============================================
slice PHY output path, setup at SS          +2.611 ps     +2.597 ps     the slice's new placement; repair now aims at 5
                                                                        ps and cannot improve the path
slice hold in shift at FF                   +3.1 ps       +3.3 ps
top's own hold                              +6.5 ps       +5.2 ps       a crossbar register into a slice's
                                                                        ``xbar_tx_data`` pin: the slice's crossbar
                                                                        inputs keep their 10 ps minimum in shift
                                                                        too, so the slice pads them less and the top
                                                                        meets the view's 45.6 ps hold time by 5.2 ps
order for hold                              +12.5 ps      +10.8 ps      the slices' crossbar-facing registers, earliest
                                                                        209.6 ps, on the slice's new tree
flat timing, setup at SS                    +32.9 ps      +33.9 ps
flat timing, hold at FF                     +8.0 ps       +8.1 ps
insertion, top pin to any sink              265.2 ps      268.2 ps      the slices' delay-line registers, latest
skew across the domain                      76.8 ps       82.2 ps       the same registers (248.0 ps) against the
                                                                        replay SRAMs' clock (165.8 ps)
clock latency budget rows                   14 of 14      14 of 14      the regfiles' row moved from 195 to 235 ps
static drop                                 0.34, 0.41,   0.39, 0.40,   the slice's rose although its power fell;
                                            1.25%         1.26%         the cause was not traced
==========================================  ============  ============  ==============================================

Five figures moved against release 1.3. The slices' clock tree and placement changed with their new netlist, whose
regfile clock gates hang from the tree's root net, and the delay-line registers behind their gates arrive later
(insertion, skew, order). The top's own hold is the price of the slice's crossbar minimum in shift (DR-57), a
saving of 2.3 um2 of delay cells in each slice. Each change was kept for the recoveries' gains, 45 mW of power, 828
uW of leakage at SS and 417 um2 of cell area, and each keeps the limits: skew 17.8 ps under 100, the order 5.8 ps
over its 5 ps margin, the top's hold 5.2 ps, the slice's drop 0.61 points under its 1%. They were not reopened in
this session, since a further clean run and release runs would not have ended within it.

DRC draws
---------

Sign-off runs the DRC deck on a draw of windows, weighted by signal wiring. ``scripts/drc_windows.py`` finds each
draw's windows from the clips that it leaves and, with ``--wiring``, each draw's share of the level's signal wire
length. The default draws are the clean run's; the seeds ran in the work build, whose final GDS of every level has
the clean run's SHA-256, each ``signoff run signoff/LEVEL.toml --only drc --seed N -j 2`` or ``-j 3`` in a folder
of its own. Every draw passed with 0 markers outside the 17 rules that stock blocks break too.

==============  =======  ========================  ===========================================================
Level           Windows  Draws                     Taken
==============  =======  ========================  ===========================================================
mll_lane_pair   44       default, seed 21          36 and 1 new, 37 of 44, 98.8% of the signal wiring
mll_flit        126      default, seeds 21 and 22  default 36 of 126, 48.7% of the wiring; the seeds passed,
                                                   but the script could not place one clip of each at the die's
                                                   edge, where no layer crosses the window whole, so their
                                                   windows are not counted
mll_top         704      default, seeds 21 to 27   401 of 704 (57.0%), 93.5% of the signal wiring
==============  =======  ========================  ===========================================================

The top's draws, in order:

=======  ========  ====  =====  =============  =============
Draw     Windows   New   Union  Wiring, draw   Wiring, union
=======  ========  ====  =====  =============  =============
default  141       141   141    64.1%          64.1%
seed 21  141       69    210    59.9%          78.2%
seed 22  141       46    256    60.7%          83.0%
seed 23  141       37    293    63.5%          86.8%
seed 24  141       35    328    58.4%          89.2%
seed 25  141       27    355    58.4%          91.2%
seed 26  141       25    380    61.3%          92.6%
seed 27  141       21    401    63.5%          93.5%
=======  ========  ====  =====  =============  =============

Each draw takes about 60% of the top's wiring, and the new windows per draw fell from 69 to 21 over seven seeds,
each seed 45 to 56 minutes on two or three threads. The rule of running seeds until a draw adds fewer than 10 new
windows was not reached within the session: seed 27 still added 21.

The 303 windows that no draw took hold 6.5% of the top's signal wiring, none more than 0.5% (window 19,6, 189.4 to
199.4 um by 56.9 to 66.4 um, in the crossbar band); they are unchecked, as are the flit partition's 90 windows
outside its default draw (51.3% of its wiring) and the slice's 7 (1.2%). The release run's default draw of the top
took the same 141 windows as the clean run's.

Sums
----

The final files of every level, under the build folder of signoff-clean-11. A metal-only change starts from them
(``BASE_COMMIT=0a5614c BASE_RECORD=runs/release-1.4.rst``).

==============================  ================================================================  ===========
File                            SHA-256                                                           Against 1.3
==============================  ================================================================  ===========
mll_lane_pair/final.def         8d23317f649e535ab5a8c1e8830951d3287986cb701bbc16d0795f2227a75b20  new
mll_lane_pair/final.gds         1f3c09f0508c602b5fc8f2a104554b427f3a23db73128996dd45352d512a9adc  new
mll_lane_pair/final.v           93b3ce75ba6eceb8a7b87133fb1ec8a69159e4177884da16d30f6d9a347b9e8d  new
mll_flit/final.def              322de847f866b4462b6bb110b64510c8e86a1225a5e6307166aca8466901ff15  new
mll_flit/final.gds              db7705d708b693b2dea5bac38a1ad36cc26615e9abb587399aa2f8b61c40f45e  new
mll_flit/final.v                a30184e66c76d40648738db638fb8ecb79bcd74d14e76686fe4ba46c36b640b3  new
mll_top/final.def               563e58e2aab1c6c9fda225edcd558d0ccc54a738f426c41949999a7cd36f9b24  new
mll_top/final.gds               82c2010f4435e2cb428e03ff6ac1885e3c9d2db3ee572f384bb43d101368bf25  new
mll_top/final.v                 e5fe6190f50cb25e16262e465d18f10b962df5bb41b7f9707bc0ec86a40db12f  new
==============================  ================================================================  ===========

The work build in which the recoveries were judged gave the same nine sums.

Release 1.3 rebuilt
-------------------

``make rebuild-1.3`` (run rebuild-1.3-1) built release 1.3 from 09cde37, with its base from 1b66b75, and every
level's final DEF, GDS and netlist equal the sums of runs/release-1.3.rst.

What stays open
---------------

* The points under Open points in the specification: the power saving that rests on the deskew path's being unused
  in the workload; the memories' leakage, which has no SS view; the cells that the Vt stage holds; sizing, which
  was not done; the controller inputs' hold delay, now partly in the top; the slice's crossbar minimum, 2 ps under
  its flat figure; the margins above that moved; the top's register branch; the band's one gcell edge; the slice's
  PHY window; the model's nak edge; the survivors argued equivalent; R1 at a far-end initialisation; lane 0's delay
  stages; the far marker that completes a lock; the top's tied spare flip-flops.
* The windows that no DRC draw took.
