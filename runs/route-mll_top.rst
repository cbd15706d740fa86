Clock tree, routing and finish of the top
=========================================

This record describes the top's layout of run signoff-clean-7: ``make signoff`` in a fresh clone of commit 35b4f9e
with an empty build folder, which built the top with ``make gds-mll_top`` inside the partitions' final views. The
top's final DEF of that run is the same, comment lines aside, as that of the work build's top-tree-2
(runs/top-tree-1.rst). Earlier runs of the top, from route-mll_top-1 of the first full pass on, are in the run
table (runs/runs.csv) and in the git history of this file.

.. image:: route-mll_top.png

The picture is drawn by ``make picture-route-mll_top`` from the final DEF of signoff-clean-7, with its fill. The
flit partition stands at the north, the four slices along the PHY edge, and the crossbar and sequencer logic in the
54 um band between them.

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
Figure                                                  signoff-clean-7
======================================================  =====================================================
commit                                                  35b4f9e
die                                                     439.128 x 151.74 um, 66,633 um2, 2.894:1
utilisation of the core, partitions as macros           43.4% (make check-cells)
cells placed at the top                                 26,989, of which 1,685 hold buffers (3.41% of the
                                                        top's cell area) and 8.4% SLVT
gcell edges over the adjusted capacity, global route    0 (setup at global route +23.3 ps in the flow)
router violations                                       0
wire                                                    356,317 um
setup, the top's own sign-off, func, SS                 +20.2 ps, ``u_lane_pair2`` (slice view) to
                                                        ``phy_lane_enable[4]``
hold, the top's own sign-off, FF (func and shift)       +4.7 ps, ``u_xbar_tx.lane_q[335]`` to ``u_lane_pair2``
                                                        (slice view)
setup and hold in flat timing                           +26.6 ps at SS, ``u_lane_timing.arrival_q[70]`` to
                                                        ``u_lane_timing.relative_q[47]``; +8.1 ps at FF
static drop, worse rail                                 1.22%
======================================================  =====================================================

On the binding path the clock reaches slice 2's pin at 144.9 ps, the slice's view gives 136.1 ps from its pin to
``phy_lane_enable[0]``, and the top's port buffer ``output1514``, a ``BUFx6f_ASAP7_75t_SL``, takes 18.0 ps.

Clock
-----

The trunk is the clock trial's: a root at the top of the crossbar band under the clock pin, two spine buffers above
the slices, each feeding a pair of slice pins, two delay buffers and a tap for the flit partition's pin, and a delay
buffer ahead of the taps of the top's registers and clock gates. Trunk nets carry the wide rule on M2 to M7, and
clocks route on M6 and M7. In flat timing (``make check-clock``) the slice pins arrive at 121.8 to 125.3 ps, the
flit partition's pin at 98.3 ps, and the top's registers at 191.0 to 196.4 ps, 15.3 ps before the earliest
crossbar-facing register of a partition.

Not checked here
----------------

The figures above are the flow's and sign-off's for the top alone, and flat timing's across the levels; the whole
run, with every group of every level, is runs/signoff-clean-7.rst. The top's DRC ran on the 141 of the die's 704
windows that sign-off samples.
