Sign-off of the lane-pair slice
===============================

The slice was rebuilt for the RTL of commit 1d3ce92, whose PHY output register stores the complement of
``phy_tx_data`` so that no inverter follows the scan flop's ``QN``. The rebuild ran from synthesis to GDS and
timing views by ``make gds-mll_lane_pair views-mll_lane_pair THREADS=8`` at commit 67bc69c (route-mll_lane_pair-6),
and again with a flow change (route-mll_lane_pair-7, 67bc69c-dirty). Each layout was judged for setup by
``signoff run signoff/mll_lane_pair.toml --only slack,clocks,electrical --out build/signoff-lp-slack``, and the
second was then signed off whole by ``signoff run signoff/mll_lane_pair.toml``: signoff-mll_lane_pair-1 at
f436350, signoff-mll_lane_pair-2 at b75af15, which gives each partition's configuration the other partition's
memory model, and signoff-mll_lane_pair-3 at fe3bb08 with the pending list of this record. Every working tree held
uncommitted files (layout files of the top, and in run 3 testbench changes). Each whole run took five minutes.

PHY outputs
-----------

With the inverter gone, run 6 still missed the PHY outputs at SS, by less than the inverter's 8.6 ps::

    fail output_setup/func/SS: -0.00486 ns (at least 0), u_lane_a.lane_enable_q$_SDFF_PP0_/QN to
    phy_lane_enable[0]; 89 of 336 endpoints miss, by 0.1516 ns in all

The ``phy_tx_data`` paths missed by up to 3.6 ps. Their clock part was 81 ps and their data part 77 ps, of which
the ``SDFHx1`` took 51.4 ps from clock to ``QN`` and the ``BUFx3`` port buffer 25.3 ps. The ``phy_lane_enable``
registers still store the true value, and keep an inverter. The flow bars every scan flop from sizing (``SDF*``
in the cells to avoid), so repair could never strengthen the PHY output registers, and ``SDFHx1``'s ``QN`` is the
weakest drive in the path. A trial on run 6's routed database with its parasitics gave a worst slack at SS of
-11.5 ps with ``SDFHx2``, -22.4 ps with ``SDFHx3`` and -1.1 ps with ``SDFHx4``, whose output stage is the
strongest. A ``BUFx6f`` port buffer alone left the worst slack at -5.4 ps.

The clock tree stage now swaps the 130 PHY output registers to ``SDFHx4_ASAP7_75t_SL`` (``phy_register_cell`` in
``flow/mll_lane_pair/settings.tcl``) before the PHY branch is built on their new places. The output budget is
unchanged. The worst path of run 7 at SS in sign-off::

     0.0173    0.0173 ^ core_clk (in)
     0.0245    0.0418 ^ phy_branch_root1/Y (BUFx16f_ASAP7_75t_SL)
     0.0364    0.0782 ^ phy_branch_leaf7/Y (BUFx12f_ASAP7_75t_SL)
     0.0419    0.1205 v u_lane_b.lane_enable_q$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_SL)
     0.0091    0.1296 ^ _07355_/Y (INVx2_ASAP7_75t_SL)
     0.0228    0.1524 ^ output2/Y (BUFx3_ASAP7_75t_SL)
               0.0020   slack (MET)

=================================  =====================  =====================
Figure                             route-mll_lane_pair-6  route-mll_lane_pair-7
=================================  =====================  =====================
PHY output register                ``SDFHx1``             ``SDFHx4``
WNS at SS (flow, final)            -5.4 ps                +1.6 ps
TNS at SS (flow, final)            -208.2 ps              0
sign-off setup, func, SS           -4.9 ps                +2.0 ps
sign-off output endpoints missed   89 of 336              0
sign-off hold, worst               +5.9 ps                +5.6 ps, shift FF
hold buffers                       938 (4.2%)             944 (4.2%)
design area                        1,895 um2              1,899 um2
=================================  =====================  =====================

The margin of 2 ps is thin. The rest of the path is the pin's edge (17 ps under four root buffers), the PHY branch
(61 ps) and the ``BUFx3`` port buffer.

Verdict
-------

::

    run 1: SIGNOFF FAIL mll_lane_pair-final (not signed off): 3 passed; failed: bench, equiv, rtl, crossings,
           placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical,
           sdc, constrained, exceptions; open: coverage, mutants, gatesim, structure, power, ir, record
    run 2: SIGNOFF FAIL mll_lane_pair-final (not signed off): 20 passed; failed: bench, coverage, gatesim, power;
           open: mutants, structure, ir, record
    run 3: SIGNOFF FAIL mll_lane_pair-final (not signed off): 25 passed; failed: mutants; open: ir, record

In run 1 every check of the layout, timing and decks passed its own items, and each failed only on a row of
``signoff/pending`` under which nothing failed any more. The testbench did not build, since the configuration
named no model for the flit partition's replay SRAM::

    ERROR bench        0 of 1 items passed, 53 s
            error run: the bench does not build: %Error-MODMISSING: rtl/common/replay_ram.sv:10:3: Cannot find
            file containing module: 'fakeram7_64x256'

Commit b75af15 added the model. In run 2 the bench, coverage, gate simulation and power passed their own items and
failed only on the rows written for them after run 1, which have been removed.

================================  ==============================================
Figure                            signoff-mll_lane_pair-2
================================  ==============================================
setup slack, func, SS             +2.0 ps
hold slack, func, FF              +8.0 ps
hold slack, shift, FF             +5.6 ps
clock latency / skew at SS        111.6 ps / 63.8 ps
port skew                         40.5 ps
power (workload)                  19.4 mW
static drop                       11.1 mV (1.59%)
router violations, DRC            0, 0 (13,016 stock markers)
cell area / utilization           1,417 um2 / 57.4%
================================  ==============================================

Failing items
-------------

Static drop exceeds the limit of 1% at the deskew regfile of lane b::

    fail drop/VDD: 1.5811 % (at most 1), 11.1 mV at u_lane_b.u_delay.u_deskew_ram.u_ram (78.008, 27.744)
    fail drop/VSS: 1.5864 % (at most 1), 11.1 mV at u_lane_b.u_delay.u_deskew_ram.u_ram (78.008, 27.744)

The regfile's supply pins are horizontal M4 bars across its 8.36 um width, and the macro grid joins them only
where the core grid's M5 straps cross, one or two of each net at the 5.4 um pitch. The flow's own static analysis
of run 7 reads 1.62%. Two trials in a scratch copy of the flow (``build/scratch/lp-ir``) gave the regfiles their
own M5 straps at a pitch of 1.08 um, joined to M6: at 0.12 um wide the drop fell to 1.13%, at 0.216 um to 1.16%,
with setup at SS unchanged (+2.0 and +1.6 ps in the flow). Two other trials stopped in the grid stage: a
0.24 um strap is no legal M5 width (PDN-0114), and M6 straps of the regfile grid at a 2.7 um pitch left VDD
unconnected (PSM-0069). Neither meets 1%, so the grid was left as it is. The rest
of the drop lies elsewhere on the way to the M6 supply pins, and was not traced. Sign-off was not run on either
trial.

The mutants of the slice are caught at 80% against a bar of 85%::

    OPEN  mutants      1 of 2 items passed, 221 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

The control draw caught 15 of 20 (bar 70%). Survivors included ``match_q`` bit 17 in the sync search's take
condition, an inverted ``candidate_valid_q`` of lane b and a bit of the ``lowest_match`` constant. Run 3 ran on the
testbench of the working tree, which held uncommitted changes, and caught 28 of 30 (93%). Its mutants group fails
only on the outlived row, now removed. The drop is the same in run 3.

Structure fails on three inputs that the slice never reads::

    fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": seq_tx_info[0],
    seq_tx_info[1], seq_tx_info[2]

The interface leaves ``seq_tx_info`` bits 2:0 unused, since each lane sends its own number from ``lane_base`` in
their place, and the RTL stores bits 23:3 alone. Commit ee28028, made while run 2 was running, lists them under
``[[allow]]`` with that reason, so their pending row has been removed. The record check stays open until a whole
run is made with ``--record``.

Not run
-------

Paths through the regfiles rest on their typical-only view and are estimates. The IR trials above were judged by
the flow's analysis alone.

Run 4
-----

Run 4 (``signoff run signoff/mll_lane_pair.toml --record``) wrote the slice's main figures to
``runs/signoff.csv`` and ended::

    SIGNOFF FAIL mll_lane_pair-final (not signed off): 26 passed; failed: record; open: ir

The record item failed only on its pending row, now removed. Static drop stays open at 1.58% against 1%.
