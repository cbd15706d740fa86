Routed slice on the outline of ratio 3
======================================

Runs route-mll_lane_pair-8 and -9 took the placement of place-mll_lane_pair-5 (core 99.58 x 33.21 um) through the
clock tree, routing, the ECO stage, fill and the GDS with ``make THREADS=6 gds-mll_lane_pair``, at commit 514a80a
with uncommitted layout files. Run 8 kept the old power grid. Run 9 carries the grid of lp-ir-5 (regfile M5
straps, an extra strap pair at lane b's row end, M6 at 2.7 um) and was also taken through ``make
views-mll_lane_pair``. The tree, the PHY branch and every repair setting are those of route-mll_lane_pair-7.

.. image:: route-mll_lane_pair.png

The picture shows run 9 with its fill, drawn from ``final.def`` by the Makefile's route picture target.

PHY output margin
-----------------

The PHY output registers stand along the south edge and the clock pin in the middle of the north edge. The
wider slice moves the outermost leaf groups about 8 um further from the middle, and the lower slice brings them
about 8 um nearer the north edge, so the branch wire from root to leaf is about as long as before. The worst ``phy_tx_data`` path of
run 9 after routing, in the flow at SS::

      16.4   16.4 ^ core_clk (in)
      25.9   42.3 ^ phy_branch_root0/Y (BUFx16f_ASAP7_75t_SL)
      39.5   81.8 ^ phy_branch_leaf0/Y (BUFx12f_ASAP7_75t_SL)
       1.5   83.3 ^ u_lane_a.tx_inverted_q[2]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
      45.5  128.9 ^ u_lane_a.tx_inverted_q[2]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
      23.9  152.8 ^ output53/Y (BUFx3_ASAP7_75t_SL)
    -815.0  155.0   output external delay
               1.8   slack (MET)

Of the leaf's 39.5 ps, 14.8 ps is the wire from the root, which a separate session on the final database with its
parasitics read as the delay to the leaf's input. The clock part (83.3 ps) and the data part (70.0 ps) are the
same as in route-mll_lane_pair-7, whose same path read 83.3 and 69.9 ps. Neither part got worse, so the branch was
left as it is.

=============================  =====================  =====================  =====================
Worst PHY output (setup, SS)   route-mll_lane_pair-7  route-mll_lane_pair-8  route-mll_lane_pair-9
=============================  =====================  =====================  =====================
outline                        83.27 x 42.93 um       101.74 x 35.37 um      101.74 x 35.37 um
placement, ideal clock         +61.8 ps               +59.5 ps               +59.5 ps
after the tree                 +5.3 ps                +5.2 ps                +5.2 ps
after routing (flow)           +1.8 ps                +1.7 ps                +1.8 ps
sign-off                       +2.0 ps                not run                +2.1 ps
=============================  =====================  =====================  =====================

The figures are of ``phy_tx_data`` but for sign-off, whose worst PHY output in run 7 was ``phy_lane_enable[1]``
(+2.0 ps) and in run 9 ``phy_tx_data[2]`` (+2.06 ps). After the tree ``phy_lane_enable[0]`` reads +4.9 ps in all
three runs.

Results
-------

==============================  =====================  =====================  =====================
Figure                          route-mll_lane_pair-7  route-mll_lane_pair-8  route-mll_lane_pair-9
==============================  =====================  =====================  =====================
WNS at SS (flow, final)         +1.6 ps                +1.7 ps                +1.8 ps
TNS at SS (flow, final)         0                      0                      0
hold at FF (flow, final)        +8.0 ps                +8.2 ps                +8.1 ps
hold buffers                    944 (4.2%)             957 (4.3%)             956 (4.3%)
global route overflow           0                      0                      0
router violations               0                      0                      0
design area                     1,899 um2              1,907 um2              1,907 um2
tightest gcell area             85%                    82%                    82%
M6 use in global route          26.2%                  not read               28.3%
static drop, VDD / VSS          1.58% / 1.59%          1.27% / 1.09%          0.34% / 0.34%
==============================  =====================  =====================  =====================

The drop of run 7 is sign-off's, that of run 8 the scratch analysis of lp-ir-5, and that of run 9 sign-off's
(signoff-mll_lane_pair-5). With the M6 straps at half the pitch, global route found 46,308 M6 resource units against
55,818 in the old outline of nearly the same area (17% fewer), and the router still finished without a violation.

Clock arrival at SS, late, after the tree (``build/mll_lane_pair/5_cts.insertion.rpt``):

==================================  =====  ===============  =========
Sinks                               Count  Arrival (ps)     Mean (ps)
==================================  =====  ===============  =========
PHY output registers                130    73.5 to 79.8     77.0
regfile clock pins                  4      92.5 to 104.5    98.5
other registers                     1,926  114.2 to 156.3   129.2
==================================  =====  ===============  =========

The two regfiles' clocks are 12 ps apart (lane a later), where they were 2 ps apart in the old outline. Hold
repair covered their write pins.

Not checked
-----------

The top was not rebuilt on the new outline and views. The regfile views are typical only, so paths through them
are estimates.
