Hold repair stages of the flit partition
========================================

With the RVT delay cells (flit-hold-3) the flit partition's hold-buffer share moved with every small change of its
layout: 6.0% after the replay read fix (DR-32), and 8.1% once the scan enable tree was repaired as well
(signoff-clean-4). The hold need itself stays the same, about 1,400 register inputs behind the controller and
crossbar ports. What changed was the number of small cells that the later repair stages add on top of the tree
stage's repair.

=====================================  ==========  ============  ============  ==========  =============
Flit partition, work build             Tree stage  Global route  Routed round  Share       Hold at FF,
                                       buffers     buffers       buffers                   flow
=====================================  ==========  ============  ============  ==========  =============
margin 0 at the tree and global        2,150       597           428           8.1%        +6.6 ps
route, 3 ps routed (as committed)
margin 5 ps at the tree and global     2,400       645           330           8.9%        +6.8 ps
route, 3 ps routed (trial)
margin 0 at the tree, -0.1 ps at       2,150       4             659           7.4%        +5.6 ps
global route, 3 ps routed (taken)
=====================================  ==========  ============  ============  ==========  =============

At global route with a margin of 0 the repair pads about 900 endpoints that meet hold narrowly, for coupling and
variation (597 cells). A margin just under 0 leaves that padding out. The routed round then repairs, on extracted
wires and with its own 3 ps margin, the endpoints that really fall short, which takes 659 cells where the padding
and the routed round together took 1,025. A larger margin at the tree stage bought more delay early and was padded
again at global route, so it was not taken.

The flit partition now repairs hold at global route with a margin of -0.1 ps (``groute_hold_margin``). The share is
7.4% (200.1 um2 of 2,696.0 um2), 0.6 points under the limit. The share still depends on the layout by about a
point, which the next clean run measures.
