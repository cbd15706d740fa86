Clock tree and global route of the top
======================================

Runs route-mll_top-1 and -2 took the top from its floorplan through placement, the clock tree
(``flow/mll_top/cts.tcl``) and global route with repair (``flow/mll_top/route.tcl``), on the partitions' final
abstracts and SS views. Run 1 used the views of route-mll_lane_pair-4 and route-mll_flit-5, whose scan chains were
broken, and run 2 those of route-mll_lane_pair-5 and route-mll_flit-6. The figures below are run 2's. Both ran at
commit f6300f3 on the top's netlist from that commit (10,321 cells, 2,173 registers). Setup is timed at SS and hold
at FF with 5% derates, on the partitions' views and the global route's parasitics. Detailed routing of the top was
not run.

At f6300f3 ``flow/mll_top/floorplan.tcl`` stops with ``port ctrl_rx_valid reaches no partition pin``, since the top
now gates ``ctrl_rx_valid`` with the registered reset. The runs used a copy of the script under ``build/`` that
places such a port over the partition pin one cell behind it, and ran the stages by hand with the make flow's
settings. The floorplan script itself needs that change before ``make route-mll_top`` runs.

.. image:: route-mll_top.png

The picture shows the placed top of run 2, drawn by ``flow/common/picture.tcl`` from ``6_groute.def``.

Clock tree
----------

The trunk follows the clock trial: a root at the top of the crossbar band under the clock pin, two spine buffers
above the slices, each feeding a pair of slice pins, and taps on the root for the flit partition's pin, the top's
own registers and its clock gates. Trunk nets carry the wide rule on M2 to M7, and clocks route on M6 and M7. The
tree builder builds the trees below the register tap, on the gates' outputs and on ``apb_pclk``.

Clock arrival at SS, late, from the top's ``core_clk`` pin. The partition pins come from the global route, the
top's registers from the placement of the tree, and the rest adds each partition's own figure from its sign-off
run (latency) or its tree stage, so those are estimates and not flat timing.

=====================================  ==================  ======================
Sinks                                  Arrival (ps)        Clock latency budget
=====================================  ==================  ======================
slice clock pins                       114.7 to 122.4      120
flit partition clock pin               77.2                150
top's ``core_clk`` registers           193.4 to 202.9      220
slice PHY output registers             about 188 to 201    180
slice regfiles and other registers     about 210 to 271    210 to 230
flit partition SRAM clock pins         about 175 to 177    230
flit partition registers               about 219 to 246    230 to 240
=====================================  ==================  ======================

The flit partition's pin comes 73 ps ahead of its budget because its tap hangs on the root, while its own tree
(138 ps in sign-off, against the 80 to 90 ps planned) is deeper than planned. The slices' PHY output registers come
up to 21 ps after the 180 ps of the budget. By these estimates every core sink lies between 175 and 271 ps, a spread
of about 96 ps against the limit of 100 ps, and none near 595 ps.

Results
-------

=========================  ================  ================
Figure                     route-mll_top-1   route-mll_top-2
=========================  ================  ================
WNS at SS                  +26.6 ps          +16.9 ps
TNS at SS                  0                 0
hold at FF                 +7.7 ps           +7.4 ps
gcell edges over the       1, by 1 track     2, by 2 tracks
adjusted capacity
gcell edges over the       0                 0
layer's tracks
hold buffers               69 cells (0.2%)   71 cells (0.2%)
design area                27,953 um2        27,956 um2
=========================  ================  ================

The die is 366.98 x 155.25 um. The worst setup path of run 2 is the PHY output of ``u_lane_pair3``, which the
slice alone misses by 10.9 ps::

      16.0   16.0 ^ core_clk (in)
      35.3   51.3 ^ trunk_root/Y (BUFx16f_ASAP7_75t_SL)
      58.2  109.5 ^ spine_1/Y (BUFx12f_ASAP7_75t_SL)
      12.9  122.4 ^ u_lane_pair3/core_clk (mll_lane_pair)
     148.2  270.6 v u_lane_pair3/phy_tx_data[1] (mll_lane_pair)
      32.0  302.6 v output1834/Y (BUFx2_ASAP7_75t_L)
    -650.0  320.0   output external delay
              16.9   slack (MET)

The top's side of the path takes 32.5 ps, against the 44 ps that the slice's output budget allows for it. In run
1 the repair had left a ``BUFx3_ASAP7_75t_SL`` there (23.6 ps, slack +26.6 ps).

Not checked
-----------

No detailed route, extraction, flat timing or sign-off of the top was run. The figures rest on the global route
and on the partitions' timing views, and the partition arrivals in the table above are sums of separate figures.
The band check of the trial's global route was not run on this placement.
