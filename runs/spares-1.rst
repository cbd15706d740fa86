Spare cells: placement trials
=============================

These runs placed the spare groups of doc/plan.rst, section Spare cells, into the three levels and chose their
places. Each built a level from its scan database to GDS (partitions) or to global route (top) in a folder of its
own under the work build, with ``flow/common/spares.tcl`` and a trial copy of ``doc/spares.csv``. The netlists,
floorplans and scan chains are those of release 1.1. A partition trial was judged by ``signoff run
signoff/mll_lane_pair.toml --only slack`` on its final DEF, a top trial by its global route and tree stage, and
the layout that was kept by ``make checks`` and by sign-off groups named below. None of these is the release's
clean run.

The slice's PHY window
----------------------

The first slice build (A) hung the spare flip-flops on the tree in rows at y 14 and 26 um, and cost the PHY output
path 0.3 ps of setup and 0.5 ps of hold. The path's registers stay where they were, but their inverter and port
buffer moved by 0.1 to 0.2 um at legalisation, and the wires to them changed. The trials then moved the rows and
tied the flip-flops' clocks, one change at a time.

=====  ===========  ==========  ================  ============  =============  ========
Trial  Rows, y um   Columns, x  Spare flip-flops  Hold buffers  Setup, SS, ps  Hold, ps
=====  ===========  ==========  ================  ============  =============  ========
none   none         none        none              334           +2.4           +2.7
A      14, 26       25 51 77    on the tree       539           +2.1           +2.2
A'     14, 26       25 51 77    tied              306           +2.3           +2.6
B      12, 25       21 51 81    on the tree       533           +1.4           +2.4
B'     12, 25       21 51 81    tied              538           +0.8           +1.6
C      17, 28       21 51 81    on the tree       528           +2.6           +3.1
C'     17, 28       21 51 81    tied              550           +1.1           +2.1
=====  ===========  ==========  ================  ============  =============  ========

The row without spares is release 1.1 (signoff-clean-7). The hold buffers are those of the tree stage's hold
repair. Both slacks are the PHY output paths (``phy_lane_enable[0]`` and ``phy_tx_data`` at SS in func, ``phy_tx_data[75]``
at FF in shift). Rows nearer the PHY edge cost more, and whether the flip-flops are tied changes the result by
about a picosecond either way, through the tree builder's gated branches: one of them came out at 52 ps or 61 ps
below its gate as the placement moved, and the hold buffers followed it (about 300 or about 540). C keeps both
margins at or above those of release 1.1 and is the plan. The window stays as narrow as it was, and a later
change anywhere in the slice moves these two slacks by about as much as the trials did.

The top
-------

=====  ===================================  ===========  ================  ========  =========  =======
Trial  Band rows (y um) and other groups    Spare flops  Register branch   Overflow  Setup WNS  Hold
                                                         below the tap,    edges     ps         buffers
                                                         SS, ps
=====  ===================================  ===========  ================  ========  =========  =======
none   none                                 none         105.9 to 112.3    0         23.3       1,068
T1     55, 81 (7 columns), flanks           on the tree  not kept          0         29.7       422
T2     52, 80 (6 columns), flanks, strip    on the tree  115.6 to 137.0    0         29.1       not kept
T3     52, 80, flanks, strip                tied         114.8 to 121.7    1         29.4       1,099
T4     62, 84, flanks, strip                tied         114.8 to 121.7    1         16.2       1,134
T5     58, 82, flanks, strip                tied         101.8 to 109.2    0         24.4       1,277
=====  ===================================  ===========  ================  ========  =========  =======

The row without spares is release 1.1. Overflow, WNS and hold buffers are those of the global route stage. T1's plan put the farthest cell, a
controller port buffer over the flit partition, 75 um from the nearest spare, so T2 added two groups in the
controller strip and took the band to six columns. In T2 the 64 spare flip-flops on ``core_clk`` spread the
register branch over the flanks and the strip: its wire grew from 3,211 to 4,014 um, and ``make checks`` failed
the order for hold:

   FAIL order top: sequencer and other core_clk registers (latest 212.6 ps) before slice: crossbar- and sequencer-facing port registers (earliest 209.9 ps): -2.7 ps, at least 5 ps

The top's spare flip-flops are tied from T3 on. In T3 and T4 one gcell edge at the foot of the band went over
capacity, at (292.4, 43.9) and (205.8, 45.6) um, over the slices' crossbar pins. T5 left none and put the register
branch 4 ps earlier than release 1.1, and is the plan. The branch still moves between two builds about 13 ps
apart with the placement (T3 against T5), which is the weakness of the tree builder's upper levels that release
1.1 listed, and the band keeps a margin of one edge.

The flit partition
------------------

The flit partition's groups stood where the plan first put them, and its first build with spares was kept. Its
hold repair inserted 1,936 buffers against 2,150, and its setup WNS in the sign-off's timing groups is +64.8 ps
against +128.5 ps: the worst path is now ``core_rst_n`` to ``replay_timeout[8]`` through a string of repair buffers,
with hold +8.3 ps against +9.0 ps.

Reach
-----

Run spare-reach-1 (``python3 flow/trial/spare_reach.py``) times a spare driving one ``NAND2x1`` input through a
20-segment ladder of the platform's M4 values (20.3 ohm and 0.189 fF an um) with the LVT library at SS:

=========  ==============  ================  ================
Driver     Wire            Path, ps          Wire's share, ps
=========  ==============  ================  ================
BUFx4f     0.5 um          34.7              0
BUFx4f     30 um           47.1              12.4
BUFx4f     70 um           65.1              30.4
NAND2x1    0.5 um          28.4              0
NAND2x1    30 um           60.0              31.6
NAND2x1    70 um           101.3             72.9
=========  ==============  ================  ================

Thin margins of the kept layouts
--------------------------------

The layouts kept (C, the flit partition's first build and T5) were checked in the work build with ``make checks``
and with ``signoff run ... --only slack`` and the other groups but the bench's, each into a folder of its own:

======================================================  ==================  ==========================
Margin                                                  Release 1.1         With spares
======================================================  ==================  ==========================
slice PHY output path, setup at SS                      +2.4 ps             +2.6 ps
slice PHY output path, hold at FF in shift              +2.7 ps             +3.1 ps
flit partition's hold buffers, share of cell area       7.42%               6.82%
top's own hold, its sign-off                            +4.7 ps             +6.5 ps
crossbar band at the top's global route                 0 edges over        0 edges over
order for hold, top registers before the partitions'    +15.3 ps            +12.5 ps
======================================================  ==================  ==========================

Not run: the trials' layouts were not taken through the whole sign-off; the kept layouts were, in the release's
clean run (runs/release-1.2.rst).
