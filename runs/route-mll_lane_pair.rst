Clock tree, routing and finish of the lane-pair slice
=====================================================

Runs route-mll_lane_pair-1 to -5 took the placed slice through the clock tree (``flow/mll_lane_pair/cts.tcl``),
global and detailed routing (``route.tcl``), fill and the final database (``finish.tcl``), the GDS
(``flow/common/stream.py``) and the timing views at SS, TT and FF (``views.tcl``), with ``make gds-mll_lane_pair
views-mll_lane_pair THREADS=4``. All five ran at commit f6300f3 on the placement of ``build/mll_lane_pair/synth.v``
(7,738 cells) with ``BYPASS_DEPTH`` at 8. Setup is timed at SS and hold at FF with 5% derates. The figures of the
flow are read after extraction, those of sign-off come from ``signoff run signoff/mll_lane_pair.toml --only
slack,clocks,electrical,placement,macros,grid,routing`` into ``build/signoff-mll_lane_pair-route``.

.. image:: route-mll_lane_pair.png

The picture shows the slice of signoff-clean-7 (commit 35b4f9e, whose final DEF equals that of signoff-clean-6),
drawn by ``make build/mll_lane_pair/mll_lane_pair_route.png`` from ``final.def``, on the outline of ratio 3. The
deskew regfiles stand in the north corners. That layout has a die of 101.736 x 35.37 um (3,598 um2), 57.4%
utilisation (``make check-cells``), a global route that ends with no gcell edge short of tracks, no router
violation, a worst setup path of +2.4 ps at SS (``u_lane_a.tx_inverted_q[2]`` to ``phy_tx_data[2]``) and a worst
hold path of +2.7 ps at FF in scan shift (``u_lane_b.tx_inverted_q[11]`` to ``phy_tx_data[75]``) in its own
sign-off. The runs below describe the stages; their figures are not those of the picture.

Clock tree
----------

The tree follows the clock trial. Four roots stand under the clock pin: one PHY branch root for each lane, each
driving four leaves at the centres of the lane's PHY output registers, a root for the ordinary tree and a root for
the six clock gates. The branch is hand-built in SLVT on wires of twice the width and spacing, and the tree builder
builds the ordinary tree below the other two roots, in SLVT buffers with the same rule (``-apply_ndr full``).
Clocks route on M5 and M6.

The regfile clock pins come off the clock net before the tree is built. Each regfile then gets a ``BUFx12f`` of its
own beside its pins, fed from the ordinary tree's root net. Hung on a leaf net, a regfile was clocked 30 ps after
the registers that write it, and with its 50 ps hold time (55 ps with the derate) 128 ``wdata_in`` pins missed hold
by up to 39 ps::

       13.4   92.5 ^ u_lane_a.u_delay.u_deskew_ram.u_ram/rclk (fakeregfile_64x64)
       55.0  149.1   library hold time
             -39.0   slack (VIOLATED)

Clock arrival at SS, late, from the slice pin, run 5 (``build/mll_lane_pair/5_cts.insertion.rpt``, at placement):

==================================  =====  ===============  =========
Sinks                               Count  Arrival (ps)     Mean (ps)
==================================  =====  ===============  =========
PHY output registers                130    73.3 to 78.4     76.1
regfile clock pins                  4      95.4 to 99.8     97.6
other registers                     1,926  112.1 to 148.5   127.1
==================================  =====  ===============  =========

Sign-off reads a latency of 110.4 ps, a skew of 61.5 ps, 24.9 ps of clock slew at TT and 40.5 ps between the
port registers and their mean at SS, against 50 ps. The PHY output registers (70.0 ps in sign-off) are the
earliest port registers. The crossbar-facing registers sit on the ordinary tree, 35 to 40 ps after them.

Results
-------

Runs 2 to 5 each keep the change of the run before, but for run 4's, which broke the scan chains. Run 4 is left
out of the table.

=========================  ==================  ==================  ==================  ==================
Figure                     run 1               run 2               run 3               run 5
=========================  ==================  ==================  ==================  ==================
change                     first routed run    input buffers,      shift bound on      chains reordered
                                               shift bound on PHY  every input, scan   by leaf
                                               inputs              output buffers, no
                                                                   margin before
                                                                   routing
WNS at SS (flow)           -10.7 ps            -10.8 ps            -11.5 ps            -11.5 ps
TNS at SS (flow)           -991.4 ps           -1,042.1 ps         -1,007.9 ps         -1,048.9 ps
hold at FF (flow)          +6.2 ps             +7.0 ps             +8.0 ps             +8.1 ps
global route overflow      0                   0                   0                   0
router violations          0                   0                   0                   0
hold buffers               1,112 (4.8%)        1,242 (5.5%)        1,404 (6.1%)        904 (4.1%)
sign-off setup, func, SS   -10.7 ps            -10.3 ps            -10.8 ps            -10.9 ps
sign-off hold, worst       -35.9 ps, shift SS  -5.6 ps, shift FF   +7.8 ps, FF         +8.0 ps, FF
sign-off port buffers      314 ports bare      4 ports bare        pass                pass
=========================  ==================  ==================  ==================  ==================

Hold buffer shares are of the standard-cell area without fill and taps, by ``report_hold_buffers`` in
``flow/common/clock.tcl``.

Run 1 left 314 input ports without a buffer and missed hold in scan shift at every corner::

    fail hold/shift/SS: -0.035921 ns (at least 0), phy_rx_data[63] to u_lane_a.rx_q[63]$_DFF_P_/D
    fail port_buffers: 314 ports meet logic with no buffer or pad between: lane_base[0], ...

Placement buffers the outputs alone, so the clock tree stage now buffers every input, and in run 3 adds a buffer
to each scan output that the chain stitching left bare. In scan shift every input counts from the mean clock with
a minimum of 0, where the functional constraints hold the PHY inputs 540 ps after the pin edge and the crossbar
inputs 30 ps after the mean. Run 2 gave hold repair that bound on the PHY inputs and still missed the crossbar
inputs in shift (``xbar_tx_data[13]`` to ``u_lane_a.lane_q[13]``, -5.6 ps at FF). From run 3 the repair sessions
of the clock tree and routing stages add it on every input, so hold repair sees both modes. Run 3 also repairs
hold before routing without a margin, and keeps the 3 ps margin for the round on extracted parasitics.

The chains were stitched by place before the tree existed, and each hop between two flops on different leaves
carries their skew into an ``SI`` pin, where a direct hop has about 10 ps of hold slack at FF. Run 5 reorders each
chain leaf by leaf once the tree is built (``reorder_chains_by_leaf`` in ``flow/common/clock.tcl``): the flops and
the ends of each chain stay, and 108 hops between leaves are left in the four chains. The hold buffers fell from
1,404 to 904. Run 4 tried the same with a chain trace that followed buffers alone. Where repair had put an inverter
pair between two flops of a chain, the trace stopped there, and the rewiring broke chain 0, so its 890 hold buffers
were not a true figure. The trace now follows buffers and inverter pairs, and the stage fails unless every chain
holds as many flops after the reordering as before and still reaches its scan output. A trace of run 5's final
database by the same procedures, run by hand, finds all 2,056 scan flops in the four chains of 514, each reaching
its ``scan_out``.

Clocking the registers that drive the crossbar and sequencer outputs a buffer later, as the clock latency budget
plans, was tried on the tree alone and dropped. It spared the output hold buffers, but the chain hops into the
delayed registers then missed hold instead: 208 of the 430 ends within 3 ps of a miss were such hops between bypass
stages (``g_stage[*].stage_q`` to ``SI``).

PHY output
----------

Every run misses the PHY outputs in the slice's own timing by about 10 ps. The path of run 5 at SS::

      16.8   16.8 ^ core_clk (in)
      25.7   42.5 ^ phy_branch_root0/Y (BUFx16f_ASAP7_75t_SL)
      38.8   81.3 ^ phy_branch_leaf0/Y (BUFx12f_ASAP7_75t_SL)
      50.4  133.6 ^ u_lane_a.tx_q[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
       8.6  142.2 v _07790_/Y (INVx1_ASAP7_75t_SL)
      23.6  165.9 v output53/Y (BUFx3_ASAP7_75t_SL)
    -815.0  155.0   output external delay
             -11.5   slack (VIOLATED)

The data part is already SLVT (83 ps). The clock part is 83 ps, of which 17 ps is the edge at the
pin, where the constraints' ``BUFx4`` drives the four roots. The output budget of 815 ps allows 44 ps for the
top's side of the path, and the clock trial measured 33 ps there. On the top's global route (route-mll_top-2),
with this run's SS view, the same path meets the PHY pin by +16.9 ps. Either the slice's output budget moves to
about 826 ps, or the PHY output register holds the complement of ``phy_tx_data`` so that the inverter goes
(about 8 ps). Neither is a change of the layout's files.

A trial on run 5's placement (in ``build/mll_lane_pair/try2``, not kept) gave the ordinary tree and the gates
``BUFx8`` roots, whose inputs load the pin a third less. The pin's edge came 4 ps sooner and the PHY outputs missed
by 5.4 ps, but the other registers came 12 ps later (mean 139.2 ps at placement). With the PHY output registers
already 40.5 ps before the port registers' mean in sign-off, against 50 ps, that would likely break the window, so
the trial was not taken into the flow.

GDS
---

The GDS is merged by KLayout from ``final.def``, the kit's LVT and SLVT cell layouts and the cells' LEFs. The
regfile has no layout and stays a black box. The first merge read the technology LEF alone, and every flipped
instance then lay off its site, since KLayout places a flipped cell by its size. ``signoff run
signoff/mll_lane_pair.toml --only drc,lvs`` (``build/signoff-mll_lane_pair-decks``) found 90,832 markers beyond
those of stock blocks, in front-end rules such as ``VT.AUX.2`` and ``NSELECT.PSELECT.AUX.1``. With the cells' LEFs
read as well, run 5's GDS has none (``drc_violations=0``, 13,449 stock markers in 12 rules), and lvs traces every
pin.

Not checked
-----------

The deck ran on 36 of the die's 45 windows of 10 um. The antenna check was not run. The regfile views are typical
only, so paths through the regfiles are estimates. The sign-off items placement, grid, macros, routing, clocks,
electrical, drc and lvs pass in run 5, and each of those groups fails only on its row of ``signoff/pending``,
which no longer covers a miss of this level. Slack stays open on the PHY outputs.
