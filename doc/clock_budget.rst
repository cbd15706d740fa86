Clock latency budget
====================

``core_clk`` enters ``mll_top`` at the middle of the north edge. The top's trunk runs on M7 over the flit partition
to a root at the top of the crossbar band, and from there a spine feeds the four slice clock pins at equal delay,
while taps feed the flit partition's clock pin and the top's own registers. The budget below gives the insertion
delay that each level's constraints assume at SS (0.63 V, 100 C), from the ``core_clk`` pin of ``mll_top`` and,
inside a partition, from the partition's clock pin. Flat extracted timing across the hierarchy must land within
25 ps of every figure.

Budget
------

.. csv-table::
   :file: clock_budget.csv
   :header-rows: 1

The table is read from ``clock_budget.csv``, which the clock check compares with flat extracted timing, so each
figure is typed once. The last column names the sinks that each row selects. A partition row's figure at its own
pin is its figure at the top pin less that of the partition's clock pin.

Flat timing against the budget
------------------------------

The flat figures are from the clean sign-off run signoff-clean-11, built from a fresh checkout of commit 0a5614c
and read by ``make check-clock`` in that checkout. An arrival is taken midway between the early and the late
arrival at SS with 5% derates, and the difference is the flat figure less the budget's, from the top pin. The last
column gives the worst difference from the partition's clock pin, which the check holds to 25 ps as well.

==============================================  =====  ======  ==============  ==============  ==========
Sinks                                           Count  Budget  Flat at SS      Difference      Worst from
                                                                                               own pin
==============================================  =====  ======  ==============  ==============  ==========
slice clock pins, all four                      4      120     120.1 to 122.7  +0.1 to +2.7    +2.7
flit partition clock pin                        1      95      98.5            +3.5            +3.5
top crossbar registers                          1,109  200     191.0 to 198.8  -9.0 to -1.2    -9.0
top sequencer and other ``core_clk`` registers  961    200     190.5 to 194.2  -9.5 to -5.8    -9.5
slice PHY output registers                      520    180     176.8 to 186.2  -3.2 to +6.2    +3.6
slice PHY input registers                       520    210     210.3 to 216.5  +0.3 to +6.5    +3.9
slice deskew regfile clock pins                 16     235     227.6 to 239.4  -7.4 to +4.4    -7.4
slice flop bypass delay-line registers          3,584  235     223.1 to 248.0  -11.9 to +13.0  -12.0
slice internal registers                        2,232  212     209.4 to 217.6  -2.6 to +5.6    +3.0
slice crossbar- and sequencer-facing registers  1,464  212     209.6 to 217.6  -2.4 to +5.6    +3.0
flit crossbar- and sequencer-facing registers   1,088  219     231.1 to 240.2  +12.1 to +21.2  +17.7
flit replay SRAM clock pins                     2      171     165.8 to 167.7  -5.2 to -3.3    -8.6
flit controller-facing registers                1,345  225     229.7 to 242.9  +4.7 to +17.9   +14.4
flit internal registers                         1,080  225     232.2 to 246.7  +7.2 to +21.7   +18.2
==============================================  =====  ======  ==============  ==============  ==========

All figures are in ps. Every one of the 13,903 registers and 18 memory clock pins of the domain falls in a row, and
each lands within 25 ps of its row. The largest difference is +21.7 ps, in the flit partition's internal registers
from the top pin. The regfiles' row moved from 195 to 235 ps in release 1.4, when their clock gates (specification,
RTL freeze) took the place of their clock buffers.

===============================  ========  ===============  ================
Figure                           Limit     signoff-clean-7  signoff-clean-11
===============================  ========  ===============  ================
skew over the core domain        100 ps    73.7 ps          82.2 ps
insertion, latest late arrival   595 ps    265.7 ps         268.2 ps
===============================  ========  ===============  ================

The skew runs from ``u_flit/u_tx.u_replay_ram.u_ram_low/clk`` (165.8 ps) to
``u_lane_pair2/u_lane_a.u_delay.g_stage[3].stage_q[55]`` (248.0 ps), which is also the latest late arrival.

The budget's registers and memories lie between 171 and 235 ps, a spread of 64 ps, and in flat timing the spread is
82.2 ps. The delay-line registers of the flop bypass sit behind clock gates and arrive at 223.1 to 248.0 ps from
the top pin, while the slice's other internal registers arrive at 209.4 to 217.6 ps. One figure cannot hold both
groups within 25 ps, so the budget gives each group a row.

How the tree is built
---------------------

The top's tree is built by hand from the trunk down to the taps, and by the tree builder below them. The buffers
are found and placed by query of the partitions and the clock port, and every one is an SLVT cell.

=======================================  ============================  ===================================================
Buffer                                   Cell                          Place and load
=======================================  ============================  ===================================================
``trunk_root``                           ``BUFx16f_ASAP7_75t_SL``      2 um under the flit partition, below the clock
                                                                       pin, driving the spine buffers, ``flit_delay_0``
                                                                       and ``register_delay``
``spine_0``, ``spine_1``                 ``BUFx12f_ASAP7_75t_SL``      4 um above the slices, midway between the clock
                                                                       pins of slices 0 and 1 and of slices 2 and 3
``flit_delay_0``, ``flit_delay_1``       ``BUFx12f_ASAP7_75t_SL``      under the flit partition's clock pin, in series
``flit_tap``                             ``BUFx12f_ASAP7_75t_SL``      3 um under the flit partition's clock pin
``register_delay``                       ``BUFx12f_ASAP7_75t_SL``      middle of the band, below the clock pin
``register_tap``, ``gate_tap``           ``BUFx12f_ASAP7_75t_SL``      beside it, feeding the top's registers and its
                                                                       clock gates
=======================================  ============================  ===================================================

The nets from the clock pin to the slice pins, to the flit partition's pin and to the register and gate taps carry
a rule of twice the width and spacing on M2 to M7, and the top's clocks route on M6 and M7. With the rule on M4 to
M7 alone, the router took the spine to M2, at four times the resistance of M6. Below ``register_tap`` and on each
clock gate's output the tree builder makes an ordinary tree of ``BUFx4``, ``BUFx8`` and ``BUFx12f`` SLVT buffers,
whose leaves are ``BUFx12f`` with at most 36 registers each (``tree_leaf_cell`` and ``tree_leaf_sinks`` in the
top's settings). Left to choose them, the tree builder followed the placement: 60 ``BUFx12f`` leaves of about 35
registers in signoff-clean-3, 182 mostly ``BUFx4`` leaves of about 11 in signoff-clean-6, which put the top's
registers 20 ps later (runs/top-tree-1.rst). The gates hang on a separate tap, a level above the tree's leaves, so
that the registers behind them land with the rest.

The delay buffers set the flit partition and the top's registers to their rows. The flit partition once hung on
the root through its tap alone. Its replay SRAMs, which are clocked from near the partition's pin, were then the
earliest sinks of the domain, and flat timing put them 102 ps before the latest slice register (route-top-dev-1),
over the skew limit. One delay buffer ahead of the flit tap left 98.6 ps of skew, and two left 81.1 ps
(route-top-dev-3), without touching the slices' branch. The number of stages is ``flit_delay_stages`` in the top's
settings. One delay buffer ahead of the register and gate taps brings the top's registers to 200 ps (they were at
169 to 177 ps in checks-1, before the buffer), next to the partitions' crossbar-facing registers that they
exchange the 512-bit buses with. The hold delay that the partitions' crossbar inputs need then falls, as the
Partition port budgets derive.

Inside the slice four roots stand side by side at the clock pin. Two of them (``BUFx16f`` SLVT), one for each
lane, form the PHY branch, each driving four ``BUFx12f`` SLVT leaves on wide wires at groups of 16 or 17 PHY
output registers. The third feeds the ordinary tree and the fourth the clock gates. The flit partition has one
tree from its pin through its seven clock gates, and each replay SRAM has a ``BUFx12f`` SLVT buffer of its own on
the root net, so that the SRAM clock pins come before the registers that write them.

PHY output registers
--------------------

The PHY output registers are the earliest registers of the domain, and their path sets their figure. The PHY
captures ``phy_tx_data`` against ``core_clk`` with 650 ps of output delay, counted from the reference edge of the
top's constraints (Integration notes, PHY interface). The budget's figures carry the 5% derate where they are
marked late. The flat column is the worst PHY output path of flat timing in signoff-clean-7,
``phy_lane_enable[4]`` (``make check-flat-timing``, which prints it), and the last column the same path in the
top's release run release-mll_top-1, where the slice is its timing view.

==================================================  ==========  ======================  ======================
Item                                                Budget      Flat, signoff-clean-7   Top's release run,
                                                                                        release-mll_top-1
==================================================  ==========  ======================  ======================
period                                              1,000       1,000                   1,000
setup uncertainty                                   -30         -30                     -30
output delay at the pin                             -650        -650                    -650
left for launch clock and data                      320         320                     320
clock at the slice pin, late                                    the register's below    144.9
output flop, SLVT, clock to ``QN``                  48          46.6 (``SDFHx4``)       136.1 from the slice
inverter after ``QN``                               none        6.0 (``INVx3``)         pin to its port, the
slice port buffer                                   22          15.4 (``BUFx6f``)       view's arc
top port buffer and strip wire                      42          18.9 (``BUFx6f``)       18.8 (``BUFx6f``)
data part, late                                     118         87.1
latest launch clock, late                           202         232.9
launch clock at the register, late                  189         201.2
slack                                               +13         +31.7                   +20.2
==================================================  ==========  ======================  ======================

The budget's data part is 112 ps nominal and 118 ps late. The latest launch clock is then 202 ps late, or 192 ps
nominal, and the budget takes 180 ps, which keeps 12 ps in hand. The kit's scan flop has only a ``QN`` output, so
the ``phy_tx_data`` registers store the complement of the data and need no inverter. The ``phy_lane_enable``
registers store the true value and keep one. The clock tree stage swaps the 130 PHY output registers of each
slice to ``SDFHx4_ASAP7_75t_SL``, whose output stage is the strongest, because the flow bars scan flops from
sizing in repair.

The top's PHY output buffers are the budget's SLVT cells: the 520 on ``phy_tx_data`` and ``phy_lane_enable`` are
``BUFx6f_ASAP7_75t_SL`` (``phy_port_buffer_cell`` in the top's settings), held against repair. Until commit
2437efa they were the ``BUFx3`` SLVT cells that ``buffer_ports`` inserts, which repair sized down where they had
slack: in signoff-clean-6 the binding buffer ``output1514`` was a ``BUFx2_ASAP7_75t_L`` at 31.7 ps, and the top's
own setup +4.1 ps (runs/top-tree-1.rst). The 520 PHY inputs take the plain port buffer, ``BUFx2_ASAP7_75t_L``
(``port_buffer_cell``), also held, because they keep about 270 ps of setup slack at SS and need hold delay in scan
shift. The top's binding path in its own sign-off, at SS in ``func``:

==================================  ========================  ========================  ========================
Item (ps)                           signoff-clean-3           signoff-clean-6           release-mll_top-1
==================================  ========================  ========================  ========================
port                                ``phy_lane_enable[6]``    ``phy_lane_enable[4]``    ``phy_lane_enable[4]``
clock at the slice pin, late        140.4                     148.0                     144.9
slice view, pin to port             134.7                     135.4                     136.1
top port buffer                     22.2 (``BUFx3`` SLVT)     31.7 (``BUFx2`` LVT)      18.0 (``BUFx6f`` SLVT)
slack                               +22.2                     +4.1                      +20.2
==================================  ========================  ========================  ========================

The clock at the slice pin differs by up to 7.6 ps between the runs (signoff-clean-3's path leaves slice 3, the
others slice 2); the port buffer makes the rest of the difference.

The margin that binds is the slice's. Its output budget of 815 ps from the slice's reference edge assumes the slice
pin at 120 ps and the top's full 42 ps (44 ps late). Against it the slice keeps +2.4 ps at sign-off
(signoff-clean-6, ``phy_tx_data[2]``). In flat timing the top's port buffer and strip wire take 18.9 ps and the
slice's pin edge lies 17.5 ps after its reference edge (Integration notes), so the path keeps +31.7 ps. Inside the
slice the same path sets hold at FF in scan shift (+2.7 ps), so the PHY output window is about 5 ps wide, and a
PHY branch made earlier for setup would take the same amount from that hold margin.

With LVT output flops and ``BUFx4`` port buffers the data part would be about 148 ps late and the latest clock
about 164 ps nominal, which a tree from the mid-north pin to the farthest slice cannot reach in LVT. The budget
therefore takes SLVT output flops and port buffers and a dedicated branch of SLVT buffers on wide wires. The 180 ps
figure is nominal, since the time left for the clock is divided by the late derate.

Order for hold
--------------

The top's crossbar registers clock at 200 ps, before the slices' crossbar-facing registers at 212 ps and the flit
partition's at 219 ps. Paths from a partition to the top then launch after the top captures, so the 512-bit
receive bus from the slices and the 512-bit transmit bus from the flit partition carry no hold risk. The paths
from the top into the partitions carry it, and it is fixed at the partitions' input registers, inside the
partitions. The replay SRAMs' clock pins sit before the registers that write them (171 ps), which gives their input
hold some margin. The regfiles, behind their clock gates, are clocked with the registers at 235 ps, so their 55 ps
hold time is met by hold delay cells on their inputs, about 35 more a slice than with the regfiles clocked at 195
ps.

The plan keeps a margin of 5 ps: in flat timing the latest of the top's crossbar and sequencer registers must come
at least 5 ps before the earliest crossbar- and sequencer-facing register of either partition. ``make check-clock``
holds it from ``doc/clock_order.csv``. In signoff-clean-6 the order was broken by up to 6.3 ps, because the top's
register branch had switched to small leaves (runs/top-tree-1.rst); with the leaves given, signoff-clean-7 keeps
it with 15.3 ps, as top-tree-2 did. In release 1.4 every level of the register tree is a BUFx12f as well, after a
placement in which the tree builder chose a BUFx8 level and the top's registers came 20 ps later, and
signoff-clean-11 keeps the order with 10.8 ps.

=============================================  ===========  ===============  ===============
Registers                                      Budget (ps)  signoff-clean-6  signoff-clean-7
=============================================  ===========  ===============  ===============
top crossbar registers                         200          208.5 to 216.6   191.0 to 196.4
top sequencer and other registers              200          209.6 to 215.3   191.1 to 195.5
slice crossbar- and sequencer-facing           212          211.8 to 222.8   211.7 to 219.2
flit crossbar- and sequencer-facing            219          210.3 to 221.5   213.5 to 224.7
least order margin (at least 5)                             -6.3             +15.3
=============================================  ===========  ===============  ===============

APB clock
---------

``apb_pclk`` is a separate domain with a small tree in the west flank. Its sinks are planned at 250 ps from the
``apb_pclk`` pin and are not balanced to ``core_clk``, since the two clocks are asynchronous and the APB budget is
4 ns.
