Placement of the lane-pair slice
================================

Runs place-mll_lane_pair-1 to -4 took the slice from the synthesised netlist through floorplan, power grid, scan
swap, global placement, scan stitching, detailed placement and repair, with the constraints in
``constraints/mll_lane_pair/func.sdc``. The netlist was a copy of ``build/mll_lane_pair/synth/synth.v`` (6,328
cells, 1,544 registers, sha256 4a0b3c08710ddebb...). Timing is at SS with 5% derates, 30 ps of setup uncertainty,
ideal clocks and placement parasitics. The regfiles have a typical view only, so paths through them are estimates.

.. image:: place-mll_lane_pair.png

The picture shows the placed slice of signoff-clean-7 (commit 35b4f9e; ``4_place.def``, drawn by ``make
picture-mll_lane_pair``), not a run of this record: die 101.736 x 35.37 um, 55% of the core in cells and memories at
placement, the placer's routing estimate 1.05 of the target in its fullest 1% of gcells, and at placement a worst
setup slack of +58.4 ps at SS with ideal clocks (hold is repaired after the tree). The runs below are of the first
placement, on an earlier netlist and outline.

Regfile placement
-----------------

In runs 1 and 2 each deskew regfile stood over the middle of its lane's half of the north side. The row pieces
between the regfiles and the slice's west and east edges were 12.6 um wide. Row pieces under 14 um get no taps, so
the floorplan drops them, and the cells were packed into a T-shaped area: the south rows and a 25 um column
between the regfiles. In run 3 the regfiles stand in the north-west and north-east corners, mirrored so that their
pins face the lane logic, and every row runs from a regfile to the other or across the whole core.

=====================  ======================  ======================  ======================
Figure                 place-mll_lane_pair-1   place-mll_lane_pair-2   place-mll_lane_pair-3
=====================  ======================  ======================  ======================
regfiles               over lane middles       over lane middles       north corners
setup repair           none                    ``repair_timing``       ``repair_timing``
WNS at SS              +42.9 ps                +46.7 ps                +49.4 ps
TNS at SS              0                       0                       0
die                    77.27 x 39.96 um        77.27 x 39.96 um        77.27 x 39.96 um
start utilisation      52.4%                   52.4%                   52.5%
placed utilisation     55%                     55%                     54.5%
cells (no taps)        not recorded            7,024                   7,018
scan chains            4 of 386                4 of 386                4 of 386
=====================  ======================  ======================  ======================

Run place-mll_lane_pair-4 repeated run 3 once the placement stage was made to fail below -50 ps. Its WNS is
+51.2 ps with the same cells and outline. The placement stage gives the same DEF twice from one checkpoint, so the
0.9 ps comes from an earlier stage, whose cause was not found.

The worst path in run 3 is the PHY output path, ``u_lane_a.tx_q[0]`` through its port buffer to ``phy_tx_data[0]``
(105.6 ps against 155 ps left by the 815 ps output budget). The synthesised netlist gives these flops SLVT, and the
scan swap keeps the Vt.

In a trial on a stand-in netlist with the slice's ports, every chain ended at its southmost flop while ``scan_out`` lies on the north edge, so the last
flop of each chain drove a 14 fF wire and the PHY output paths lost 60 ps. The chains now run north to south and
back in each band, and end beside the ports.

Not checked
-----------

Hold was not repaired (-12.3 ps with ideal clocks). No global route, no ``signoff run --early``, and no equivalence
proof after the scan swap were run.
