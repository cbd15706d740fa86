Placement of the top
====================

Runs place-mll_top-1 to -4 placed the top with the four slices and the flit partition as abstracts
(``write_abstract_lef`` after each partition's placement) and timing views written at SS in sessions of their own
from the partitions' constraints without driving cells. The netlist was a copy of ``build/mll_top/synth/synth.v``
(9,874 cells, 2,151 registers, sha256 5ba285f59185a2e8...), the constraints ``constraints/mll_top/func.sdc``. Timing
is at SS with 5% derates, 30 ps of setup uncertainty, ideal clocks and placement parasitics. The top's timing ends at
the partition pins, so the paths inside the partitions are counted only through their views.

.. image:: place-mll_top.png

The picture shows the placed top of signoff-clean-7 (commit 35b4f9e; ``4_place.def``, drawn by ``make
picture-mll_top``), not a run of this record: die 439.128 x 151.74 um, 43% of the core in cells and partitions at
placement, the placer's routing estimate 1.05 of the target in its fullest 1% of gcells, and at placement a worst
setup slack of +62.8 ps at SS with ideal clocks (hold is repaired after the tree). The grey block east of the flit
partition is the sequencer's region. The runs below are of the first placement, on the earlier 341 um outline.

Setup repair
------------

Run 1 (global placement, scan stitch, detailed placement and ``repair_design`` only) missed by 73.4 ps on 66
endpoints, all in the sequencer and all starting at ``u_lane_pair3``:

::

    ^ u_lane_pair3/seq_lane_locked[1] (mll_lane_pair)         187.8
    ^ load_slew9076/Y (BUFx2_ASAP7_75t_L)                       447.3
    v u_sequencer.half_width_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  1019.1
                                                               -73.4   slack (VIOLATED)

The sequencer was placed at x = 133 um, west of the middle, where the APB and core registers pull it. The status
from the east slice then crosses about 170 um through a chain of ``BUFx2`` repeaters (260 ps) before about 550 ps of
sequencer logic. The logic depth is the RTL's, but the repeater chain is slow, so ``repair_timing`` was added after
``repair_design`` at every level. It resized and rebuffered these paths in 4 seconds.

=====================  ==================  ==================  ========================
Figure                 place-mll_top-1     place-mll_top-2     place-mll_top-3
=====================  ==================  ==================  ========================
setup repair           none                ``repair_timing``   ``repair_timing``
M8 and M9 pitch        21.6 um             21.6 um             10.0 um
WNS at SS              -73.4 ps            +102.6 ps           +97.0 ps
TNS at SS              -1,857 ps           0                   0
die                    341.28 x 148.23 um  341.28 x 148.23 um  341.28 x 148.23 um
placed utilisation     50%                 52%                 52.0%
cells (no taps)        not recorded        18,162              18,247
scan chains            7 + 1               7 + 1               7 of 289 to 290, 1 of 118
=====================  ==================  ==================  ========================

Run place-mll_top-4 repeated run 3 on the slice views of place-mll_lane_pair-4, once the placement stage was made
to fail below -50 ps. Its WNS is +51.5 ps (TNS 0, 17,409 cells), and the worst path now runs inside the top, from
``u_lane_timing.far_info_q[24]`` to ``u_lane_timing.round_trip_q[0]``. That path lies wholly in the top, so the
45 ps between runs 3 and 4 come from a different placement of the top's own logic after a small change in the
slice's views. The top's margin at placement is therefore taken as about 50 ps, not 100.

Run 3 sets the M8 and M9 straps 10 um apart for each rail, as the plan's power grid section derives. The top's cell count
is about twice the netlist's: 2,002 port buffers (one on every port, the PHY ones in the 4 um strip) and about
6,200 buffers that timing-driven placement puts on long nets.

Most of the top's cells gather in the band between x = 105 and 185 um (picture), while the crossbar's own cells
centre at x = 169 um. The 1,024 crossing wires and the nets that converge there make this the first place to look
at once the top is routed globally. The ratio of the die is 2.3:1, below the planned 3:1, because the
partitions synthesise at about half their planned size.

Not checked
-----------

No global route was run, so the band's capacity for the 1,024 crossing wires is not yet confirmed. No clock tree
was built, hold was not repaired, and flat timing across the levels was not run. ``signoff run --early`` was not run
on this DEF. The top's M9 straps are its supply pins. No drop analysis with bump sources was run.
