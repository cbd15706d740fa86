Clock trials against the planned budget
=======================================

Runs clock-trial-7 and clock-trial-8 built the top's trunk and the tree of one slice, ``u_lane_pair0``, on the
first floorplan, and timed them with delays estimated from the global route. Run 7 used the slice at
``BYPASS_DEPTH`` 4 and run 8 the slice at 8, the depth in use. The tree and the earlier runs are described in the
record Trial clock tree for the PHY output path. This record keeps the comparison with the budget's planned
figures, which the Clock latency budget carried until its rows were set from the built tree.

=========================================  ===========  =====================  ==========================
Sinks, nominal, from the top pin           Planned, ps  clock-trial-7, ps      clock-trial-8, ps
=========================================  ===========  =====================  ==========================
slice clock pin (``u_lane_pair0``)         120          111.5                  122.4
slice PHY output registers (130)           180          166.8 to 171.8         180.3 to 185.3
other slice sinks (1,418), regfiles        190 to 230   215.3 to 241.9         within 91.1 of the PHY
included                                                                       output registers
top's own ``core_clk`` registers (2,031)   220          194.5 to 211.8
flit partition clock pin and sinks         150 to 240   not built              not built
=========================================  ===========  =====================  ==========================

In run 7 the sinks that were built spanned 75.1 ps, and the top's registers arrived 8.2 to 25.5 ps before their
planned 220 ps, still before every other slice sink. The PHY output registers lay 8.2 to 13.2 ps before the
budget's 180 ps and the path met timing with +6.2 ps.

Cause
-----

The PHY output path's data part was longer than planned. The kit's scan flop has only a ``QN`` output, so an
inverter followed it, and the ``SDFHx1`` took 66.7 ps from clock to ``QN`` into this load instead of 48 ps::

       4.0   53.1   66.7  246.2 ^ u_lane_a.tx_q[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
       0.7   19.0    9.9  256.1 v _06377_/Y (INVx1_ASAP7_75t_SL)
       1.5   10.7   24.3  280.4 v output3/Y (BUFx3_ASAP7_75t_L)
                           6.2   slack (MET)

=================================================  =======  =========================
Item                                               Planned  Measured, clock-trial-7
=================================================  =======  =========================
output flop, SLVT, clock to output                 48       66.7 (``SDFHx1``, to QN)
inverter after QN                                  none     9.9
slice port buffer                                  22       24.3
wire to the strip and top port buffer into 5 fF    42       33.2
data part with the 5% late derate                  118      134.3
latest launch clock, nominal                       192      177
=================================================  =======  =========================

The latest launch clock fell from 192 ps to about 177 ps, 3 ps before the budget's 180 ps. At ``BYPASS_DEPTH`` 8
the slice was 83.7 um wide instead of 77.3 um, every arm of the trunk grew, and the registers came up to 5.3 ps
after the budget, with -8.5 ps of slack (-55.0 ps in total).

Fix
---

The PHY output register now stores the complement of ``phy_tx_data``, so that no inverter follows ``QN``, and the
clock tree stage swaps it to ``SDFHx4_ASAP7_75t_SL``. The slice was then laid out at a width-to-height ratio of 3,
and the budget's rows were set from the tree as built and routed (clock-budget-1).

=====================================  ======================  ===========================================
Figure                                 clock-trial-8           now
=====================================  ======================  ===========================================
slice clock pin, nominal               122.4 ps                123.9 to 127.6 ps (flat, route-mll_top-5)
PHY output registers, nominal          180.3 to 185.3 ps       181.1 to 190.8 ps (flat, route-mll_top-5)
PHY output slack at SS                 -8.5 ps                 +2.1 ps in the slice (signoff-mll_lane_pair-5),
                                                               +29.9 ps flat (route-mll_top-5)
=====================================  ======================  ===========================================

The trial's figures are nominal and the flat ones are midway between early and late, so the rows compare only
roughly.

Not checked
-----------

Nothing in the trials was routed in detail or extracted, so their figures are estimates. Hold was not repaired
(-53.3 ps in the slice at its scan inputs), the flit partition's own tree was not built, and the other three
slices were not timed.
