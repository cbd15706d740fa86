ECO of DR-49 on release 1.2's top
=================================

Run ``eco-dr49-1`` is ``make gds-eco`` on release 1.2's top as ``make base-mll_top`` rebuilt it, whose final DEF,
GDS and netlist equal the sums of runs/release-1.2.rst. The patch (``eco/dr49/patch.tcl``) makes the next state of
``u_sequencer.tx_marker_q`` 0 in IDLE and FAILED from four spares of group 11, and the ECO stage routes the nine
nets whose pins changed. The trials before it ran the same stage from scratch folders on the same base, each
judged by the per-layer comparison of the base and final GDS.

Trials
------

=====  ==============================================================  ======================  =========
Trial  Patch and routing                                               Layers changed          Markers
=====  ==============================================================  ======================  =========
1      XNOR2, XOR2, INV, AOI21 into the register's D pin; the old      M1 to M5, V1 to V4      0
       inverter unloaded; ``state[1]`` from its own net; all layers
2      the same gates into the old inverter's input, ``state[1]``      M1 to M4, V1 to V3      0
       from its buffered copy; guides on M2 and M3
3      XNOR2, XOR2, NAND2 and AO22 in one column of the group          M1 to M4, V1 to V3      0
4      as 3, M4 blocked on free tracks, a side gap to other shapes     M1 to M7, V1 to V6      0 (6 at
                                                                                               the first
                                                                                               pass)
5      as 4, the whole length of shapes on neighbouring tracks kept    M1 to M4, V1 to V3      0
       free
6      as 4, only the ends of shapes on neighbouring tracks kept       M1 to M3, V1, V2        0
       free (``eco/hold_layer.py``)
=====  ==============================================================  ======================  =========

In trial 1 the state register's own net ``_00646_`` runs on M4 and M5, and the register's D net has an M4 segment,
so routing them again changed both layers. Taking ``state[1]`` from its buffered copy ``net16994`` and keeping the
inverter ``_19673_`` with its route to the register left M4 as the only layer above M3, where the router took
three hops of 0.9 to 1.5 um over the group's crowded M2 tracks (trial 2). Putting the four gates in one column cut
that to one hop of 0.18 um (trial 3). Blocking M4 where no base wire lies gave six M4 spacing markers in the first
pass, at the ends of wires on the next track, and the repair then moved other nets up to M7 (trial 4). Keeping
the whole length of those wires free left the one hole that the hop used (trial 5). Keeping free only the 60 nm
beside their ends closed it, and the nets routed on M1 to M3 alone (trial 6), with 1,709 blockages over the
260 M4 tracks within 3 um of the patched cells. The blockages exist for the routing alone and are removed before
the database is written.

Result
------

::

   metal: nets to route 9: _00645_ _00647_ _11575_ eco_state_01_equal eco_state_12_differ eco_state_12_equal eco_tx_marker_hold net16994 spare11_high
   metal: 1709 blockages hold M4 in 320676 76110 333048 88590
   [INFO DRT-0199]   Number of violations = 0.
   metal: final, setup WNS 32.7 ps, hold WNS 8.0 ps

==========  =====  =======  ==========
Layer       Added  Removed  State
==========  =====  =======  ==========
M1          12     8        changed
M2          77     47       changed
M3          47     26       changed
V1          12     8        changed
V2          29     15       changed
all others  0      0        held
==========  =====  =======  ==========

The counts are shapes of the top cell and via instances (``build/mll_top_eco/layers.txt``). The stage's own timing
on the extracted wires is unchanged at the worst paths, setup +32.7 ps and hold +8.0 ps over the top, and the
patched paths keep:

=====================================================  ======  ===========
Path into ``u_sequencer.tx_marker_q``                  Corner  Slack, ps
=====================================================  ======  ===========
setup from ``u_lane_pair1`` through the OR3 and AO22   SS      +139.7
setup from ``state[1]`` through XOR2, NAND2 and AO22   SS      +686.0
hold from ``active_sent_q`` through the OR3 and AO22   FF      +51.8
hold from ``state[0]`` through XNOR2 and AO22          FF      +53.8
=====================================================  ======  ===========

These are the ECO stage's figures. The sign-off's are in runs/release-1.3.rst.

.. image:: eco-dr49-1.png
   :width: 600

The picture (``make picture-eco``, from signoff-clean-9's build, equal to this run's) shows the top's routing in
13 x 13 um round spare group 11, with every shape that differs from release 1.2's in red.
