Clock latency budget
====================

``core_clk`` enters ``mll_top`` at the middle of the north edge. The top's trunk runs on M7 over the flit partition
to a spine in the crossbar band, which feeds the four slice clock pins at equal delay and the flit partition's clock
pin on its south edge. The figures below are the insertion delays that each level's constraints assume, at SS
(0.63 V, 100 C), from the ``core_clk`` pin of ``mll_top`` and, inside a partition, from the partition's own clock
pin. They are planned figures, and no clock tree has been built yet. Flat extracted timing across the hierarchy must
land within 25 ps of every figure, except where the PHY output timing below leaves less room.

PHY output registers
--------------------

The PHY output path sets the earliest sinks. The PHY captures ``phy_tx_data`` against ``core_clk`` at the top-level
pin with 650 ps of output delay.

======================================================  ===========
Item                                                    ps
======================================================  ===========
period                                                  1,000
setup uncertainty                                       -30
output delay at the pin                                 -650
left for launch clock and data                          320
output flop, SLVT upsized, clock to output              48
slice port buffer                                       22
wire from the slice to the port-buffer strip            8
top port buffer into 5 fF                               34
data part                                               112
data part with the 5% late derate                       118
latest launch clock, (320 - 118) / 1.05                 192
planned                                                 180
======================================================  ===========

The data figures are estimates. With LVT output flops and ``BUFx4`` port buffers the data part is about 148 ps
derated and the latest clock about 164 ps, which a tree over the 340 um path from the pin to the farthest slice
cannot reach in LVT. The budget therefore takes SLVT output flops and port buffers and a dedicated branch of SLVT
buffers on wide wires. At 180 ps the path keeps 12 ps of clock in hand, so for these registers only 12 ps of the
25 ps tolerance is usable above the figure.

Planned insertion delay
-----------------------

=================  ============================================================  ===========  ============
Level              Sinks                                                         Top pin, ps  Own pin, ps
=================  ============================================================  ===========  ============
top                slice clock pins, all four                                    120          120
top                flit partition clock pin                                      150          150
top                crossbar registers                                            220          220
top                sequencer and other ``core_clk`` registers                    220          220
slice              PHY output registers (``phy_tx_data``, ``phy_lane_enable``)   180          60
slice              PHY input registers (``phy_rx_data``, ``phy_rx_lane_ok``)     190          70
slice              deskew regfile clock pins                                     210          90
slice              internal registers (alignment, search, bypass)                215          95
slice              crossbar- and sequencer-facing port registers                 230          110
flit               crossbar- and sequencer-facing port registers                 230          80
flit               replay SRAM clock pins                                        230          80
flit               controller-facing port registers (``ctrl_*``)                 240          90
flit               internal registers                                            240          90
=================  ============================================================  ===========  ============

Every ``core_clk`` sink lies between 180 and 240 ps, so skew across the core domain is 60 ps against the 100 ps
limit and the largest insertion is 240 ps against 595 ps. Within each partition the port registers lie within
50 ps of the partition's mean port-register arrival: the slice's port registers span 180 to 230 ps around a mean of
about 212 ps, and the flit partition's 230 to 240 ps.

The top's crossbar registers sit 10 ps before the partitions' crossbar-facing registers. Paths from a partition to
the top then launch after the top captures, so the 512-bit receive bus from the slices and the 512-bit transmit bus
from the flit partition carry no hold risk. The paths from the top into the partitions carry it, and it is fixed at
the partitions' input registers, inside the partitions. Each memory's clock pin sits at or before the registers
that write it, which gives its input hold some margin.

``apb_pclk`` is a separate domain with a small tree in the west flank. Its sinks are planned at 250 ps from the
``apb_pclk`` pin and are not balanced to ``core_clk``, since the two clocks are asynchronous and the APB budget is
4 ns.
