Clock latency budget
====================

``core_clk`` enters ``mll_top`` at the middle of the north edge. The top's trunk runs on M7 over the flit partition
to a spine in the crossbar band, which feeds the four slice clock pins at equal delay and the flit partition's clock
pin on its south edge. The figures below are the insertion delays that each level's constraints assume, at SS
(0.63 V, 100 C), from the ``core_clk`` pin of ``mll_top`` and, inside a partition, from the partition's own clock
pin. Flat extracted timing across the hierarchy must land within 25 ps of every figure, except where the PHY output
timing below leaves less room.

The planned figures stand in the constraints. Beside them are the figures of the trial clock tree (runs
clock-trial-7 and clock-trial-8), which built the top's trunk and the tree of one slice, ``u_lane_pair0``, on the
first floorplan and timed them with delays estimated from the global route. Run 7 used the slice at
``BYPASS_DEPTH`` 4 and run 8 the slice at 8, the depth in use. Nothing was routed in detail or extracted, so the
measured figures are estimates too, and the flit partition's own tree was not built.

PHY output registers
--------------------

The PHY output path sets the earliest sinks. The PHY captures ``phy_tx_data`` against ``core_clk`` at the top-level
pin with 650 ps of output delay.

==================================================  =======  =========================
Item                                                Planned  Measured, clock-trial-7
==================================================  =======  =========================
period                                              1,000
setup uncertainty                                   -30
output delay at the pin                             -650
left for launch clock and data                      320
output flop, SLVT, clock to output                  48       66.7 (``SDFHx1``, to QN)
inverter after QN                                   none     9.9
slice port buffer                                   22       24.3
wire to the strip and top port buffer into 5 fF     42       33.2
data part                                           112
data part with the 5% late derate                   118      134.3
latest launch clock, (320 - data part) / 1.05       192      177
launch clock in the budget                          180
==================================================  =======  =========================

The measured items come from the derated path of run 7, so their sum compares with the planned data part after
derate. The scan flop of the kit has only a QN output, so an inverter follows it, which the plan left out, and its
clock-to-output into this load is 66.7 ps instead of 48. The data part is therefore 16 ps longer than planned, and
the latest launch clock falls from 192 ps to about 177 ps, 3 ps before the budget's 180 ps. With the planned data
part the budget kept 12 ps of clock in hand, and only those 12 ps of the 25 ps tolerance were usable above the
figure. With the data part as measured the registers must come before 177 ps, so the budget's own figure no longer
leaves room, and the 180 ps stands only until the data path is shortened.

With LVT output flops and ``BUFx4`` port buffers the data part would be about 148 ps derated and the latest clock
about 164 ps, which a tree over the 340 um path from the pin to the farthest slice cannot reach in LVT. The budget
therefore takes SLVT output flops and port buffers and a dedicated branch of SLVT buffers on wide wires. The 180 ps
figure is nominal, since the time left for the clock is divided by the late derate.

===============================  =========  ======================  ======================
PHY output registers             Planned    clock-trial-7,          clock-trial-8,
                                            ``BYPASS_DEPTH`` 4      ``BYPASS_DEPTH`` 8
===============================  =========  ======================  ======================
slice clock pin, nominal         120        111.5                   122.4
slice clock pin, late            126        117.0                   128.5
PHY output registers, nominal    180        166.8 to 171.8          180.3 to 185.3
PHY output registers, late       189        175.1 to 180.3
slack to ``phy_tx_data``         +13        +6.2                    -8.5
===============================  =========  ======================  ======================

At ``BYPASS_DEPTH`` 4 the PHY output registers lie 8.2 to 13.2 ps before the budget and the path meets timing. At
8 the slice is 83.7 um wide instead of 77.3 um, every arm of the trunk is longer, and the registers come up to
5.3 ps after the budget, with -8.5 ps of slack (-55.0 ps in total). This is open. The trial record lists what was
tried and what would help: SLVT ``BUFx4f`` port buffers at the top bring the slack to +2.0 ps without bringing the
insertion under 180 ps, a register that holds the complement of ``phy_tx_data`` removes the inverter, and a
shorter trunk (slices of a lower aspect ratio) would move the insertion.

Planned insertion delay
-----------------------

.. csv-table::
   :file: clock_budget.csv
   :header-rows: 1

The table is read from ``clock_budget.csv``, which the clock check compares with flat extracted timing, so each
figure is typed once. The last column names the sinks that each row selects.

Every ``core_clk`` sink lies between 180 and 240 ps, so skew across the core domain is 60 ps against the 100 ps
limit and the largest insertion is 240 ps against 595 ps. Within each partition the port registers lie within
50 ps of the partition's mean port-register arrival: the slice's port registers span 180 to 230 ps around a mean of
about 212 ps, and the flit partition's 230 to 240 ps.

The top's crossbar registers sit 10 ps before the partitions' crossbar-facing registers. Paths from a partition to
the top then launch after the top captures, so the 512-bit receive bus from the slices and the 512-bit transmit bus
from the flit partition carry no hold risk. The paths from the top into the partitions carry it, and it is fixed at
the partitions' input registers, inside the partitions. Each memory's clock pin sits at or before the registers
that write it, which gives its input hold some margin.

Insertion delay in the clock trial
----------------------------------

The trial gives the insertion delays below, nominal, from the top pin. The slice's sinks other than the PHY output
registers are reported as one range, so the rows of the planned table are not checked one by one against the
25 ps tolerance.

==========================================  ===========  ======================  ======================
Sinks                                       Planned, ps  clock-trial-7, ps       clock-trial-8, ps
==========================================  ===========  ======================  ======================
slice clock pin (``u_lane_pair0``)          120          111.5                   122.4
slice PHY output registers (130)            180          166.8 to 171.8          180.3 to 185.3
other slice sinks (1,418), regfiles         190 to 230   215.3 to 241.9          within 91.1 of the
included                                                                         PHY output registers
top's own ``core_clk`` registers (2,031)    220          194.5 to 211.8
flit partition clock pin and sinks          150 to 240   not built               not built
==========================================  ===========  ======================  ======================

In run 7 the sinks that were built span 75.1 ps, from 166.8 to 241.9 ps, against the 100 ps skew limit, and
none is later than 595 ps. The latest slice sink lies 11.9 ps after the latest planned slice figure. The top's
registers arrive 8.2 to 25.5 ps before their planned 220 ps, the earliest just outside the 25 ps tolerance, and
still before every other slice sink, so the order that the hold plan above assumes holds in the trial. Hold was not
repaired in the trial (-53.3 ps in the slice at its scan inputs).

``apb_pclk`` is a separate domain with a small tree in the west flank. Its sinks are planned at 250 ps from the
``apb_pclk`` pin and are not balanced to ``core_clk``, since the two clocks are asynchronous and the APB budget is
4 ns.
