Partition port budgets
======================

Each hardened partition is timed alone against port delays that stand for the top around it. The delays follow
from the top's own port budgets in the specification and from the insertion delays of the Clock latency budget.
Every partition port is registered inside the partition, so each budget covers one register-to-register path that
crosses the boundary, and the top's part of it is a clock-to-output time, wire and buffers.

Two references are used. The slice's PHY ports count from the clock edge at the slice's own clock pin (``against =
"pin"``), because the top's PHY budget counts from the top pin and the slice's own tree is part of that path. Every
other partition port counts from the partition's mean register clock (``at_mean_arrival``), as the top's
controller and APB ports do. All figures are in ps at SS (0.63 V, 100 C) in the functional mode. In scan shift
every partition port gets 4,000 ps each way against the mean, with a minimum of 0, which is 40% of the shift period.

Assumptions
-----------

The insertion delays come from the Clock latency budget, counted from the top's ``core_clk`` pin. The mean register
clock of a partition is the mean over all its registers, which the internal registers dominate.

====================================================  =================
Item                                                  ps
====================================================  =================
slice clock pin                                       120
slice mean register clock                             220
flit partition mean register clock                    224
top crossbar, sequencer and reset registers           200
clock-to-output of an LVT port register, late         60
clock-to-output of an LVT port register, early        38
setup of a top register                               25
top port buffer and strip wire on a PHY port          42 late, 20 early
top port buffer and wire on a controller port         42 late, 15 early
crossbar band to a slice's north pins                 40 late, 5 early
crossbar band to the flit partition's south pins      74 late, 10 early
sequencer (east flank) to the farthest partition pin  157 late, 5 early
====================================================  =================

The wire figures are estimates for the planned floorplan: about 50 um from a crossbar register to the slice under
it, up to 120 um along the band to the narrower flit partition, and up to 450 um from the sequencer to slice 0. They
are replaced by figures from the first placement of the top.

The setup uncertainty is 30 ps and the hold uncertainty 10 ps at both levels, so they cancel between the top and
the partition and are not counted again below. Late figures carry the 5% derate where the top's part of a path
is late, and early figures where it is early.

Derivation
----------

For an input counted from the mean, the maximum is the launch clock less the mean, plus the top's clock-to-output
and wire. The minimum takes the early launch clock (the 5% early derate), the early clock-to-output and the shortest
wire. For an output counted from the mean, the maximum leaves the top's capture register its setup and wire. The
top captures 1,000 ps after its early clock, 1,000 + 190 - 30 - 25 = 1,135 ps from the top pin, and the output delay
is 970 ps less the latest arrival at the partition pin, counted from the mean. The minimum keeps the top's
capture register clear of hold: its late clock (210 ps), hold and uncertainty put the earliest arrival at 230 ps
at the top register.

Each budget is the derived figure rounded away from the partition's favour, or a round figure beyond it where
the derived one leaves the partition far more than its port register needs. A larger maximum only takes time from
the partition's port paths, which hold one register and at most a small multiplexer (about 100 ps). The top itself
is timed against the partitions' timing views, not against these budgets, and flat timing checks both.

Lane-pair slice
^^^^^^^^^^^^^^^

===============================================  ====  ====  ===================================  =======  ======  =======  ======
Ports                                            Dir   From  Delay outside the partition          Derived  Budget  Derived  Budget
                                                                                                  maximum  max     minimum  min
===============================================  ====  ====  ===================================  =======  ======  =======  ======
``phy_rx_data``, ``phy_rx_lane_ok``              in    pin   PHY 650, port buffer 20 to 42        572      580     544      540
``phy_tx_data``, ``phy_lane_enable``             out   pin   port buffer 42 (44 late), PHY 650    814      815     none     0
``xbar_tx_data``, ``seq_*``                      in    mean  register 60, band 40, sequencer 157  80, 197  400     13       10
``xbar_rx_data``, ``xbar_rx_marker``, ``seq_*``  out   mean  band 42, sequencer 165, setup 25     97, 212  400     5        0
``core_rst_n``                                   in    mean  reset register and fan-out           225      400     90 (FF)  85
``lane_base``                                    in    mean  top register                         225      400     12 (FF)  10
``scan_in``                                      in    mean  top chains, 40% of the period        400      400     18 (FF)  13
``scan_en``, ``scan_out``                        both  mean  tester, 40% of the period            400      400     0        0
===============================================  ====  ====  ===================================  =======  ======  =======  ======

The PHY input maximum is 650 + 42 - 120 = 572 ps counted from the slice pin, and the minimum 650 + 20 - 126 =
544 ps with the slice pin late. The PHY output must reach the top pin by 1,000 - 650 - 30 = 320 ps, so it must
leave the slice pin by 320 - 44 = 276 ps from the top pin, or 156 ps from the slice pin, and the output delay is
970 - 156 = 814 ps. That leaves 156 ps for the slice's own clock to its PHY output registers (60 ps planned),
their clock-to-output and the slice's port buffer. The PHY side has no hold requirement that the slice could
break, so the output minimum is 0.

From the crossbar the input maximum is 200 - 220 + 60 + 40 = 80 ps, and from the sequencer 197 ps. The early
launch is 0.95 x 200 + 38 + 5 = 233 ps from the top pin, 13 ps after the slice mean, and the budget takes 10 ps.
The slice's crossbar-facing input registers sit 8 ps before its mean (212 ps in the Clock latency budget), so the
minimum asks for a little hold delay at those inputs, inside the slice, as the Clock latency budget intends.

Towards the crossbar an output must reach the slice pin by 1,135 - 42 = 1,093 ps, 873 ps after the mean, which
gives 970 - 873 = 97 ps, and 212 ps towards the sequencer. For hold it must leave the slice pin after 230 - 5 = 225
ps, 5 ps after the mean, which is an output minimum of 10 - 5 = 5 ps, and the budget takes 0. The slice's
crossbar-facing registers launch 12 ps after the top's crossbar registers, so this needs no hold buffers.

Flit partition
^^^^^^^^^^^^^^

===========================================================================  ====  ====  ====================================  ========  ======  ========  ======
Ports                                                                        Dir   From  Delay outside the partition           Derived   Budget  Derived   Budget
                                                                                                                               maximum   max     minimum   min
===========================================================================  ====  ====  ====================================  ========  ======  ========  ======
``ctrl_tx_valid``, ``ctrl_tx_payload``                                       in    mean  controller 450, port buffer 15 to 42  468       480     5 (FF)    0
``ctrl_tx_ready``, ``ctrl_rx_valid``, ``ctrl_rx_payload``, ``ctrl_link_up``  out   mean  port buffer 42, controller 450        526       530     29        0
``xbar_rx_flit``, ``xbar_rx_valid``, ``xbar_tx_ready``, ``seq_*``            in    mean  register 60, band 74, sequencer 157   110, 193  400     17 (FF)   12
``xbar_tx_flit``, ``seq_*``                                                  out   mean  band 78, sequencer 165, setup 25      137, 224  400     14        0
``core_rst_n``                                                               in    mean  reset register and fan-out            197       400     128 (FF)  120
``scan_in``                                                                  in    mean  top chains, 40% of the period         400       400     72 (FF)   67
``scan_en``, ``scan_out``                                                    both  mean  tester, 40% of the period             400       400     0         0
===========================================================================  ====  ====  ====================================  ========  ======  ========  ======

A controller input arrives 450 ps after the top's mean clock (200 ps) and 42 ps later at the partition pin, 200 +
450 + 42 - 224 = 468 ps after the flit mean. Its earliest arrival is 0.95 x 200 + 15 = 205 ps, 19 ps before the
mean. A controller output must reach the top pin 450 ps before the top's next early clock, 1,000 + 190 - 30 - 450 =
710 ps, so it must leave the partition pin by 668 ps, 444 ps after the flit mean, and the output delay is 970 -
444 = 526 ps. Its hold side needs it to leave after 220 - 15 = 205 ps, 19 ps before the mean, which an output
minimum of 29 ps would cover. The budget takes 0, which asks more.

From the crossbar the input maximum is 200 - 224 + 60 + 74 = 110 ps, and from the sequencer 193 ps. The early
launch is 190 + 38 + 5 = 233 ps, 9 ps after the flit mean. Towards the crossbar an output must leave the partition
pin by 1,135 - 78 = 1,057 ps, 833 ps after the mean, an output delay of 137 ps, and towards the sequencer 224 ps.
For hold it must leave after 230 - 10 = 220 ps, 4 ps before the mean, an output minimum of 14 ps. Both minimum
budgets are taken at 0, which asks more than either.

Minima at the fast corner
-------------------------

The derived minima above are SS figures, but hold is checked at FF, where the top's drivers and the partitions'
trees are faster in different measure. An input minimum is therefore taken from flat timing at FF: the earliest
arrival at the partition pin, over every copy and both modes, counted from that copy's mean register clock, less a
margin of 5 ps and rounded down to a whole ps. A minimum must never lie above the flat figure, since the
partition would then leave a hold miss for the top. Run port-minima-1 (``make trial-port-minima`` on a work build
of the flow just before the change) gave, in ps:

=========  ====================================  ==========  ===========  ======  ======
Partition  Inputs                                Flat, func  Flat, shift  Budget  Before
=========  ====================================  ==========  ===========  ======  ======
flit       ``ctrl_tx_*``                         +9.1        +5.7         0       -20
flit       ``xbar_*``, ``seq_*``                 +17.0       +17.2        12      0
flit       ``core_rst_n``                        +128.1      +128.3       120     0
flit       ``scan_in``                           +76.1       +72.7        67      0
slice      ``xbar_*``, ``seq_*``, ``lane_base``  +12.0       +16.9        10      10, 0
slice      ``core_rst_n``                        +90.4       +95.2        85      0
slice      ``scan_in``                           +18.3       +19.5        13      0
=========  ====================================  ==========  ===========  ======  ======

The slice's crossbar inputs keep their 10 ps, 2 ps under the flat figure of the slice copy nearest the top's
crossbar registers, which the clock order check keeps at least 5 ps apart at SS. The same minima stand in scan
shift, because the top's registers and chains drive these inputs there too. The slice's PHY inputs keep 0 in
shift, and the flow gives their hold repair that bound (``shift_bound_inputs``).

Where the budgets are used
--------------------------

The figures stand in each partition's functional constraints and in its sign-off configuration, which holds the
constraints to them. A change to the Clock latency budget or to the floorplan moves the derived figures, and the
budgets are rechecked against them. Flat timing across the hierarchy, with extracted parasitics, is the final
check of every path that these budgets split.
