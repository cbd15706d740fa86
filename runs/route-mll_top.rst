Clock tree, routing and finish of the top
=========================================

This record describes the top's layout of run signoff-clean-8: ``make signoff`` in a fresh clone of commit 1b66b75
(release 1.2) with an empty build folder, which built the top with ``make gds-mll_top`` inside the partitions' final
views. Its final DEF is byte for byte that of the work build that ran the trials of runs/spares-1.rst. Earlier
runs of the top are in the run table (runs/runs.csv) and in the git history of this file.

.. image:: route-mll_top.png

The picture shows the top of signoff-clean-8, drawn with KLayout by ``make picture-route-mll_top``
(``flow/common/picture_top.py``) from that run's final DEF, with the memories placed from the partitions' final DEFs
of the same run. The flit partition stands at the north, the four slices along the PHY edge, and the crossbar and
sequencer logic in the 54 um band between them. The partitions are blue outlines with their instance names, and their
M5 signal pins show red along their north and south edges, as do the top's own ports on the die edges. Each memory is
shaded orange and named by the first level of its instance path that sets it apart in its partition (``u_ram_low`` and
``u_ram_high`` in ``u_flit``, and the regfiles of ``u_lane_a`` and ``u_lane_b`` in each slice). The top's cells are
green, shaded by their density, and its taps light grey. The top's 18 spare groups are magenta, each cell drawn
1.5 um larger so that a group shows at this scale; the partitions' own spares are not drawn. Of the top's signal wires only M6 (light purple) and M7
(teal) are drawn, and of the grid only the M7 straps (light grey), 10.8 um apart over the band and the flanks and
5.4 um apart over the partitions. Fill cells, the M2 to M5 wires, vias, the rails, the M5 and M6 straps and the M8 and
M9 mesh are left out. The black frame marks the stretch of the band shown below.

.. image:: route-mll_top-band.png

The second picture comes from the same command and run. It shows 30 x 20 um of the band (x = 204.6 to 234.6 um,
y = 57.5 to 77.5 um), centred over the channel between slices 1 and 2 at half the band's height, which holds the
column at x = 222.3 um where the wires that cross the die at half width meet. The four panels show the same area. The
first holds the cells (green, taps dark grey), the M1 rails (grey) and the straps on M5 (blue, 10.8 um), M6 (purple,
5.4 um) and M7 (teal, 10.8 um), each a VDD and VSS pair. The others hold the signal wires two layers at a time over
faint cells: M2 (green) and M3 (brown), M4 (orange) and M5 (blue), M6 (purple) and M7 (teal). Every wire is drawn at
least one pixel wide, and the M2 to M5 tracks lie less than a pixel apart at this scale, so these layers look solid
where they are full. Fill cells, vias and the M8 and M9 mesh are left out.

Stages
------

``flow/mll_top/floorplan.tcl`` to ``place.tcl`` place the top's 10,281 synthesised cells around the partitions and
buffer every port; the 1,040 PHY port buffers are ``BUFx6f`` SLVT and held. ``cts.tcl`` builds the hand-made trunk
and the tree builder's trees below the taps, with ``BUFx12f`` leaves of at most 36 registers. ``route.tcl`` routes
globally with repair, ``detail.tcl`` routes in detail and repairs on extracted parasitics, ``flow/common/eco.tcl``
checks and repairs on the routed database, and ``finish.tcl`` fills and writes ``final.def``, ``final.v`` and
``final.spef``; ``flow/common/stream.py`` merges the GDS with the partitions' own.

Results
-------

======================================================  =====================================================
Figure                                                  signoff-clean-8
======================================================  =====================================================
commit                                                  1b66b75
die                                                     439.128 x 151.74 um, 66,633 um2, 2.894:1
utilisation of the core, partitions as macros           43.5% (make check-cells)
cells placed at the top                                 27,333, of which 1,610 hold buffers (3.06% of the
                                                        top's cell area), 378 spares and 10.0% SLVT
gcell edges over the adjusted capacity, global route    0 (setup at global route +24.4 ps in the flow)
router violations                                       0
wire                                                    361,220 um
setup, the top's own sign-off, func, SS                 +24.3 ps, ``u_lane_pair2`` (slice view) to
                                                        ``phy_lane_enable[4]``
hold, the top's own sign-off, FF (func and shift)       +6.5 ps, ``u_xbar_tx.lane_q[303]`` to ``u_lane_pair2``
                                                        (slice view)
setup and hold in flat timing                           +32.9 ps at SS, ``u_lane_pair2/u_lane_a.lane_enable_q``
                                                        to ``phy_lane_enable[4]``; +8.0 ps at FF
static drop, worse rail                                 1.25%
======================================================  =====================================================

Clock
-----

The trunk is the clock trial's: a root at the top of the crossbar band under the clock pin, two spine buffers above
the slices, each feeding a pair of slice pins, two delay buffers and a tap for the flit partition's pin, and a delay
buffer ahead of the taps of the top's registers and clock gates. Trunk nets carry the wide rule on M2 to M7, and
clocks route on M6 and M7. In flat timing (``make check-clock``) the slice pins arrive at 120.3 to 124.4 ps, the
flit partition's pin at 95.3 ps, and the top's registers at 187.2 to 195.4 ps, 12.5 ps before the earliest
crossbar-facing register of a partition. The top's spare flip-flops are tied and hang on no tree.

Not checked here
----------------

The figures above are the flow's and sign-off's for the top alone, and flat timing's across the levels; the whole
run, with every group of every level, is in runs/release-1.2.rst. The top's DRC ran on 141 of the die's 704
windows in each of its draws.
