Clock tree, routing and finish of the top
=========================================

The top is built on the partitions' final abstracts and timing views. Its clock tree (``flow/mll_top/cts.tcl``)
and global route with repair (``flow/mll_top/route.tcl``) were first run in route-mll_top-1 and -2, which stopped
at global route. Run route-mll_top-3 is the first full layout: global route, detailed route and a round of repair
on extracted parasitics (``detail.tcl``), fill, the final database, ``final.def``, ``final.v`` and ``final.spef``
(``finish.tcl``), and the GDS merged with the partitions' own (``flow/common/stream.py``), by ``make gds-mll_top
THREADS=8``. Run route-mll_top-4 repeats it with hold repaired to the scan shift bound as well, after sign-off of
run 3 found hold misses in shift. Setup is timed at SS and hold at FF with 5% derates.

.. image:: route-mll_top.png

The picture shows run 4 with its fill, drawn by ``make picture-route-mll_top`` from ``final.def``. The flit
partition stands at the north, the four slices along the PHY edge, and the crossbar and sequencer logic in the band
between them.

Runs
----

==================  ===========================  ==========================================================
Run                 Commit                       Inputs
==================  ===========================  ==========================================================
route-mll_top-1     f6300f3                      views of route-mll_lane_pair-4 and route-mll_flit-5, whose
                                                 scan chains were broken
route-mll_top-2     f6300f3                      views of route-mll_lane_pair-5 and route-mll_flit-6
route-mll_top-3     67bc69c-dirty                top netlist with the partition scan outputs and the gated
                                                 ``ctrl_tx_ready`` and ``ctrl_rx_valid`` (10,374 cells,
                                                 2,181 registers), views of route-mll_lane_pair-7 and
                                                 route-mll_flit-6
route-mll_top-4     b75af15-dirty                as run 3, with ``flow/mll_top/shift_bound.tcl`` in the
                                                 clock tree, global route and detailed route stages
==================  ===========================  ==========================================================

Runs 1 and 2 used a copy of the floorplan script that placed a gated port over the partition pin one cell behind
it. That change is now in ``flow/mll_top/floorplan.tcl``, and run 3 ran from make. Run 3 used the layout files
of this record and the slice's flow change of route-mll_lane_pair-7, both uncommitted at the time, as did run 4.

Routing
-------

Detailed routing starts from the global route's database, which ``route.tcl`` writes only when no gcell edge is
over its adjusted capacity and setup at SS is no worse than -5 ps (``groute_wns_limit``). The incremental route
after repair left two edges a track over at the crossbar's mouth in runs 1 and 2, so the stage now routes the
whole design once more whenever the incremental pass leaves any. In runs 3 and 4 the incremental pass left none,
so that second route did not run. Run 3 reported::

    global route: 0 gcell edges over capacity, setup WNS 20.1 ps
    [INFO ANT-0002] Found 0 net violations.

Antennas are repaired on the global route, as in the partitions. The router cleared its last violation in the
third pass, and ``6_route_drc.rpt`` is empty. About 500 um of the trunk's wide rule was written as taper where
it meets pins. Repair on extracted parasitics added 18 hold buffers and routed them in the same stage.

Results
-------

=========================  ================  ================  ================  ================
Figure                     route-mll_top-2   route-mll_top-3   route-mll_top-3   route-mll_top-4
                           global route      global route      final             final
=========================  ================  ================  ================  ================
WNS at SS                  +16.9 ps          +20.1 ps          +25.8 ps          +41.3 ps
TNS at SS                  0                 0                 0                 0
hold at FF                 +7.4 ps           +7.6 ps           +8.2 ps           +8.1 ps
gcell edges over the       2, by 2 tracks    0                 0 at global       0 at global
adjusted capacity                                                route             route
router violations          not run           not run           0                 0
hold buffers               71 cells (0.2%)   67 cells (0.1%)   85 cells (0.2%)   1,020 cells (2.2%)
design area                27,956 um2        27,888 um2        27,883 um2        27,958 um2
=========================  ================  ================  ================  ================

Route-mll_top-1 read +26.6 ps, hold +7.7 ps and one edge a track over at global route. Run 4's global route read +36.9 ps and +7.6 ps at its gate, and its detailed route ended with no violation.

The final figures are read after extraction in ``finish.tcl``, on the functional constraints with the shift
bound added in run 4. The die is 366.98 x 155.25 um. With the slice's
PHY output registers now storing the complement, the PHY output paths no longer bind at the top. In run 3 the
worst setup path at SS ran inside the top's own logic, from ``u_lane_timing.reference_q[1]`` through the adder
chain to ``u_lane_timing.relative_q[39]``.

Clock
-----

The trunk follows the clock trial: a root at the top of the crossbar band under the clock pin, two spine buffers
above the slices, each feeding a pair of slice pins, and taps on the root for the flit partition's pin, the top's
own registers and its clock gates. Trunk nets carry the wide rule on M2 to M7, and clocks route on M6 and M7.

Clock arrival at SS, late, from the top's ``core_clk`` pin, after extraction:

======================  ================  ================
Pin                     route-mll_top-3   route-mll_top-4
======================  ================  ================
``u_flit/core_clk``     70.4 ps           70.5 ps
``u_lane_pair0``        119.3 ps          119.3 ps
``u_lane_pair1``        118.8 ps          118.8 ps
``u_lane_pair2``        121.7 ps          121.5 ps
``u_lane_pair3``        121.2 ps          121.3 ps
======================  ================  ================

In flat timing of run 4 (checks-1) the top's own ``core_clk`` registers arrive at 169.2 to 176.8 ps, about 45 ps
before the 220 ps of the clock latency budget. The flit partition's pin stays well ahead of its 150 ps budget,
since its tap hangs on the root.

Shift hold
----------

The top's stages repaired hold on the functional constraints alone, where the PHY inputs are held 650 ps after the
pin's edge. In scan shift every input counts from its domain's mean register clock with a minimum of 0, and
sign-off of run 3 found 520 endpoints short of hold at FF, by up to 20.9 ps, on the paths from the PHY ports to the
slice pins. The partitions' flows already add that bound for repair. ``flow/mll_top/shift_bound.tcl`` now adds it
at the top, for the ``core_clk`` and ``apb_pclk`` inputs, in the stages that repair hold. Hold buffers rose from
85 to 1,020, three of them on the path from ``phy_rx_lane_ok[5]``. The flow's timing of run 4 in shift mode at FF
reads +8.1 ps at worst and +14.6 ps on the path that sign-off found worst.

Not checked
-----------

The figures above are the flow's own. Sign-off of runs 3 and 4 is recorded in the top's sign-off run record, and
flat timing across the levels in the record of the project's own checks. The static drop of run 4 (2.15% against
2%) calls for a denser M7 over the partitions, which was not tried.
