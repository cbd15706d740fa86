Sign-off of the slice on the outline of ratio 3
===============================================

Route-mll_lane_pair-9 was judged first in groups, then whole. Every run read the working tree of commit 514a80a
with uncommitted layout files:

* ``signoff run signoff/mll_lane_pair.toml --only slack,electrical,ir,placement,routing --out
  build/lp_signoff_try`` (2.5 minutes)
* ``signoff run signoff/mll_lane_pair.toml --only clocks,antenna,goals,macros,grid --out build/lp_signoff_clk``
* ``signoff run signoff/mll_lane_pair.toml --record`` (signoff-mll_lane_pair-5, 4 minutes), which renewed the
  slice's rows of ``runs/signoff.csv``

::

    SIGNOFF FAIL mll_lane_pair-final (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The drop passes its own items. The ir group fails only on the row of ``signoff/pending`` that was written for the
old drop, under which nothing fails any more::

    fail pending/*: nothing fails under the pending row mll_lane_pair:ir: remove the row
    note: static, with ideal supplies: VDD over its 12 pin shapes on M6; VSS over its 13 pin shapes on M6

That row has to be removed for the slice to pass. The goals item of the second run could not be judged, since the
die area is measured by the placement group, which that run left out. The whole run judged it (3,598 um2 against
3,750 um2).

Results
-------

================================  ==========================  ==========================
Figure                            signoff-mll_lane_pair-2     signoff-mll_lane_pair-5
================================  ==========================  ==========================
die                               83.27 x 42.93 um            101.74 x 35.37 um
die area (at most 3,750 um2)      3,575 um2                   3,598 um2
setup slack, func, SS             +2.0 ps                     +2.1 ps
hold slack, func, FF              +8.0 ps                     +8.1 ps
hold slack, shift, FF             +5.6 ps                     +2.2 ps
clock latency / skew at SS        111.6 ps / 63.8 ps          111.5 ps / 69.8 ps
port skew (at most 50 ps)         40.5 ps                     41.9 ps
power (workload)                  19.4 mW                     19.5 mW
static drop, VDD / VSS            1.58% / 1.59% (11.1 mV)     0.34% / 0.34% (2.4 mV)
router violations, DRC            0, 0 (13,016 stock)         0, 0 (14,019 stock)
cell area / utilization           1,417 um2 / 57.4%           1,426 um2 / 57.7%
mutants, all / control            80% / 75%                   93% / 75%
================================  ==========================  ==========================

The VDD drop of the old layout is from signoff-mll_lane_pair-4, which read the same database as run 2. Both
setup and shift hold are decided at the PHY outputs. In scan shift the outputs' minimum delay is taken from the
mean register clock, so the same path that sets the setup margin at SS sets the hold margin at FF::

    0.0428 ^ u_lane_b.tx_inverted_q[16]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
    0.0773 ^ phy_tx_data[80] (out)
    0.0651 ^ u_lane_a.rx_q[47]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.0100    clock uncertainty
              0.0022   slack (MET)

Against signoff-mll_lane_pair-2 the PHY leaf of this path is 1.5 ps faster and the reference register 2.1 ps
later, which takes 3.4 ps of the margin. A PHY clock that came earlier for setup would take the same amount off
this hold margin, and a later one off setup, so the PHY output window is now about 4 ps wide in all.

Not checked
-----------

Paths through the regfiles and the regfiles' power rest on their typical-only view and are estimates. The flow
times shift hold with the inputs' bound alone, so its hold figure (+8.1 ps at FF) does not see the 2.2 ps at the
PHY outputs. The top was not rebuilt or signed off on the new outline.
