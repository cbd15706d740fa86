Static drop in the slice
========================

Sign-off of route-mll_lane_pair-7 (signoff-mll_lane_pair-4) read a static drop of 1.58% on VDD and 1.59% on VSS
at the lane b deskew regfile, against the slice's share of 1%::

    fail drop/VDD: 1.5811 % (at most 1), 11.1 mV at u_lane_b.u_delay.u_deskew_ram.u_ram (78.008, 27.744)

Run lp-ir-5 traced where that drop builds up and changed the grid in ``flow/mll_lane_pair/pdn.tcl``. The sign-off
feeds each net over its M6 pin shapes, so the drop is all below M6. The segment currents in its
``ir/VDD.current.csv`` give the path, and a static analysis of the same database in a scratch session (OpenROAD's
``analyze_power_grid``, with sign-off's layer resistances and the instance powers of its ``power/instances.tsv``)
gave the same 1.58% and 11.1 mV at the same place. Setting one layer's resistance near zero at a time then gave
each layer's part.

Cause
-----

In sign-off each regfile draws 7.5 mW (5.5 mW from its view at the workload's activity and the 2 mW of the
specification), 10.7 mA a net. Its supply pins are 18 M4 bars a net, 0.096 um wide and 8.17 um long, which the
solver feeds at their centres. In the old grid only the core's M5 straps (0.12 um, 5.4 um pitch) crossed them, and
over lane b's regfile only one strap a net did, at x = 77.172 um, 0.84 um from the bar centres. All 10.7 mA went
through that strap and its five M5-M6 via arrays (2.0 to 2.1 mA each), and each bar met it through one two-cut
via.

==========================  =========================  ==============
Layer set near zero         drop at the regfile (mV)   part (mV)
==========================  =========================  ==============
none                        11.1                       (total)
V4 (two-cut M4-M5 vias)     7.3                        3.8
M4 (bar, strap to centre)   8.4                        2.7
M5 (one strap a net)        7.1                        3.9
V5 (M5-M6 vias)             9.6                        1.4
==========================  =========================  ==============

The next place was not a regfile. With V4 and M4 at zero the worst point moved to the cells beside the regfile's
halo at (71.2, 39.7) um, 0.97% (6.8 mV). The rows there end at the halo, and the core strap at x = 71.772 um lies
on the halo's edge and has no via to them, so the last 5 um of each row hung on the 18 nm M1 and M2 rails from the
strap at 66.372 um (0.6987 V there, 0.6929 V at the row end). The denser M5 trial of signoff-mll_lane_pair-4,
judged by the flow's own analysis, stopped at 1.13% for this reason.

Fix
---

The regfile grid now has its own M5 straps, 0.216 um wide at a 1.08 um pitch, joined to the M4 bars and to every
M6 strap above. At that width the M4-M5 via is the kit's bar cut (``M5_M4widePWR0p864``), each bar is met by eight
straps a net, one within 0.54 um of its centre, and the regfile's current spreads over 84 M5-M6 via arrays of four
cuts a net. Where the rows beside a regfile end more than 1.08 um from a regular strap pair, the core grid adds a
pair 0.3 um inside the row end (at x = 89.90 um beside lane b's halo in the new outline; lane a's rows start
0.74 um from a regular pair). The M6 pitch is halved to 2.7 um, which doubles the M5-M6 vias under the slice's
cells and the places where the top's M7 straps meet the slice's M6 supply pins. The M6 straps stay the supply
pins, now 13 shapes a net.

Trials were run in a scratch copy of the flow on the outline of place-mll_lane_pair-5, judged by the same static
analysis and then by sign-off on the routed slice.

================================================  ================  ========
Grid                                              VDD               VSS
================================================  ================  ========
old grid and outline, signoff-mll_lane_pair-4     1.58%             1.59%
old grid, new outline, routed (analysis)          1.27%             1.09%
regfile straps, at placement (analysis)           0.26%             0.23%
and M6 at 2.7 um, after the tree (analysis)       0.24%             0.28%
and the row end pair, routed (sign-off)           0.34%, 2.38 mV    0.34%
================================================  ================  ========

At placement and after the tree the analysis lacks the power of cells that the later stages add, such as the
regfiles' clock buffers at the row ends, so those rows read low. The routed figure is sign-off's. Its worst point is
now the cluster of clock root buffers under the clock pin (``phy_branch_root1`` at 0.6977 V in the analysis), and
the regfiles are at 1.3 mV.

Not checked
-----------

Current density is not judged, since the kit has no limits. The static analysis in the scratch session was a
diagnostic only and is not part of the flow. The top was not rebuilt with the new M6 pins, so its own drop with
them is not known.
