Clock tree, routing and finish of the flit partition
====================================================

Runs route-mll_flit-1 to -6 took the placed flit partition through the clock tree (``flow/mll_flit/cts.tcl``),
global and detailed routing (``route.tcl``), fill and the final database (``finish.tcl``), the GDS
(``flow/common/stream.py``) and the timing views at SS, TT and FF (``views.tcl``), with ``make gds-mll_flit
views-mll_flit THREADS=4``. All ran at commit f6300f3 on the placement of ``build/mll_flit/synth.v`` (12,332 cells,
3,473 registers). Setup is timed at SS and hold at FF with 5% derates. The figures of the flow are read after
extraction, those of sign-off come from ``signoff run signoff/mll_flit.toml --only
slack,clocks,electrical,placement,macros,grid,routing`` into ``build/signoff-mll_flit-route``.

.. image:: route-mll_flit.png

The picture shows the flit partition of signoff-clean-7 (commit 35b4f9e, whose final DEF equals that of
signoff-clean-6) with its fill, drawn by ``make build/mll_flit/mll_flit_route.png`` from ``final.def``. The replay
SRAMs stand at the west and east ends. That layout has a die of 208.116 x 52.11 um (10,845 um2), 56.7% utilisation
(``make check-cells``), a global route that ends with no gcell edge short of tracks, no router violation, a worst
setup path of +128.5 ps at SS (``u_tx.next_seq[0]`` to ``u_tx.replay_active``) and a worst hold path of +9.0 ps at
FF (``u_rx.r6_payload[245]`` to ``u_rx.ctrl_rx_payload[245]``) in its own sign-off. The runs below are those of the
first full pass and describe the stages; their figures are not those of the picture.

Clock tree
----------

Seven clock gates drive 3,355 of the 3,473 registers. A first tree on the slice's pattern, with the gates on a root
of their own and a tree built on each gate's output, left the gated trees 108 to 134 ps after their gates and the
118 ungated registers 60 ps ahead of them, since the tree builder does not balance trees built apart. The tree is
now built in one piece from the clock pin through the gates, in SLVT buffers with the wide rule, and the tree
builder balances the gated branches against the rest (latency 139.7 to 146.5 ps, skew 6.8 ps, at placement).

The SRAM clock pins come off the clock net before the tree is built. Hung on the nearest net of the ungated tree,
80 um away, the east SRAM took 75 ps of wire and missed hold by 74 ps at ``wd_in``, against its 55 ps hold time
with the derate. Each SRAM now gets a ``BUFx12f`` of its own beside its clock pin, fed from the root net, and is
clocked about 55 ps ahead of the registers that write it.

Clock arrival at SS, late, from the partition pin, run 6 (``build/mll_flit/5_cts.insertion.rpt``, at placement):

===============================  =====  ===============  =========
Sinks                            Count  Arrival (ps)     Mean (ps)
===============================  =====  ===============  =========
SRAM clock pins                  2      97.9 to 99.6     98.8
registers                        3,473  141.5 to 168.7   155.5
===============================  =====  ===============  =========

Sign-off reads a latency of 138.5 ps, a skew of 23.9 ps, 31.2 ps of clock slew at TT and 10.7 ps between the port
registers and their mean, against 50 ps.

Hold
----

The partition's constraints let the top launch the controller inputs 20 ps before the partition's mean clock and
the crossbar inputs at the mean. With 10 ps of hold uncertainty and the derates, every register that captures one
of the 1,409 inputs needs 15 to 35 ps of added delay at FF, which the clock latency budget places inside the
partition. Clocking those registers one buffer later gained nothing, because the inputs count from the mean clock,
which moved with them, and hold wants the capturing register earlier, not later.

In run 1 the hold repair's 4,616 cells took 11.7% of the standard-cell area, against the limit of 8%. Traced back
from each cell to its source, 2,095 sat on controller and crossbar inputs, 11 on other inputs, 1,447 directly after a
flop's ``QN`` (scan chain hops) and 1,063 after logic. In every run the kit's delay cells (``HB*xp67``) are free
for hold repair from the clock tree on.

Runs 2 to 6 each keep the change of the run before, but for run 4's, which went back, and run 5's, which broke
the scan chains. Run 5 is left out of the table.

=========================  ================  ================  ================  ================  ================
Figure                     run 1             run 2             run 3             run 4             run 6
=========================  ================  ================  ================  ================  ================
change                     first routed run  input buffers     no hold margin    ``HB4xp67``       chains reordered
                                                               before routing,   alone for hold    by leaf
                                                               scan output
                                                               buffers
WNS at SS (flow)           +72.1 ps          +133.0 ps         +108.1 ps         +91.6 ps          +112.0 ps
TNS at SS (flow)           0                 0                 0                 0                 0
hold at FF (flow)          +4.7 ps           +7.6 ps           +7.6 ps           +7.5 ps           +9.2 ps
global route overflow      0                 0                 0                 0                 0
router violations          0                 0                 0                 0                 0
hold buffers               4,616 (11.7%)     4,684 (11.2%)     4,410 (10.2%)     4,199 (12.5%)     3,143 (7.7%)
design area                5,871 um2         5,961 um2         not recorded      not recorded      5,843 um2
sign-off setup, func, SS   +83.3 ps          not run           not run           not run           +127.2 ps
sign-off hold, FF          +6.9 ps           not run           not run           not run           +5.9 ps
sign-off port buffers      99 ports bare     not run           not run           not run           pass
=========================  ================  ================  ================  ================  ================

The input buffers did not lower the count (4,684 cells in run 2), and without the margin before routing the share
fell only to 10.2% in run 3. Run 4 allowed the largest delay cell alone, in the hope of more delay for its area,
and the repair used more area, not less (357.6 um2 against 283.9 um2), so it went back.

Run 6 reorders each scan chain leaf by leaf once the tree is built (``reorder_chains_by_leaf`` in
``flow/common/clock.tcl``). The flops and ends of each chain stay, 182 hops between leaves are left in the eight
chains, and the hold cells fell from 4,410 to 3,143, 7.7% of the cell area. Run 5 tried the same with a chain trace
that followed buffers alone. Where repair had put an inverter pair between two flops of a chain, the trace stopped
there, and the rewiring left part of chain 5 with no path to ``scan_out[5]``. Its 7.6% was not a true figure. The
trace now follows buffers and inverter pairs, and the stage fails unless every chain holds as many flops after the
reordering as before and still reaches its scan output. A trace of run 6's final database by the same procedures,
run by hand from each ``scan_in``, finds all 3,473 scan flops in the eight chains, each reaching its ``scan_out``.

Sign-off
--------

In run 6 every item of slack, clocks, electrical, placement, macros, grid, routing, drc and lvs passes. Each of
those groups fails only on its row of ``signoff/pending``, which no longer covers a miss of this level::

    pass setup/func/SS: 0.12716 ns (at least 0), ...
    pass hold/func/FF: 0.005925 ns (at least 0), ...
    fail pending/*: nothing fails under the pending row mll_*:slack: remove the row

The GDS, merged by KLayout from ``final.def``, the kit's cell layouts and the cells' LEFs, with the SRAMs as black
boxes, passes ``signoff run signoff/mll_flit.toml --only drc,lvs`` (``build/signoff-mll_flit-decks``):
``drc_violations=0``, with 17,598 markers in 12 rules that stock blocks break too, and lvs traces every pin.

Not checked
-----------

The deck ran on 36 of the die's 126 windows of 10 um. The antenna check was not run. The SRAM views are typical
only, so the paths through them are estimates. Hold in the partition holds 5.9 ps at FF, about the 4 to 6 ps by
which flat timing can read a block's hold worse than the block alone, so flat timing may show misses here. The hold
share of 7.7% leaves little room under the 8% limit for any further repair.
