Slice outline at a ratio of 3
=============================

The outline limits taken at RTL freeze hold the slice's die to 3,750 um2, and the top must reach a width-to-height
ratio of 2.8 to 3.2 with four slices in a row along the PHY edge. Run place-mll_lane_pair-5 set the slice core to a
ratio of 3 (``aspect`` in ``flow/mll_lane_pair/settings.tcl``) and took the frozen netlist
(``build/mll_lane_pair/synth/synth.v``, 7,502 cells, 2,056 registers) through floorplan, power grid, scan swap and
placement with ``make THREADS=6 place-mll_lane_pair`` at commit 514a80a with uncommitted layout files. The power
grid was still the one of route-mll_lane_pair-7. Everything else, utilisation, pins, margins and the regfiles in the
north corners, is unchanged.

::

    outline: cells 1251 um2, macros 468 um2, core 99.58 x 33.21 um, die 101.74 x 35.37 um

The regfiles (8.36 x 28 um) fill the core height but for 5.2 um. With their 2 um halo, eleven full-width rows
remain under them, and the rows beside them are 78.9 um long, so no row piece falls under the 14 um that gets taps.
The middle fifth of the north edge, which holds the clock, reset, sequencer and scan pins, is 20.3 um long, and
each lane's stretch of the north and south edges holds its 129 or 130 pins at a step of 0.31 um.

=============================  =====================  =====================
Figure                         old outline            place-mll_lane_pair-5
=============================  =====================  =====================
core                           81.11 x 40.77 um       99.58 x 33.21 um
die                            83.27 x 42.93 um       101.74 x 35.37 um
die area                       3,575 um2              3,598 um2
start utilisation              52.5%                  52.4%
WNS at SS, ideal clocks        +56.6 ps               +58.1 ps
worst ``phy_tx_data``          +61.8 ps               +59.5 ps
hold at SS, ideal clocks       -12.8 ps               -12.5 ps
design area after placement    1,811 um2              1,809 um2
=============================  =====================  =====================

The old outline's column is the placement of route-mll_lane_pair-7's build (same netlist), read from its log. The PHY
output figures at placement rest on an ideal clock and on the ``SDFHx1`` flops that the clock tree stage later
swaps to ``SDFHx4``, so they only show that the data part did not grow. ``make check-floorplan``'s script, run on
this level alone, passed every item (start utilisation 52.4%, keep-outs, pin sides, bus order, four chains of 514
flops).

Not checked
-----------

No global route or ``signoff run --early`` was run on this placement. The top was not rebuilt on the new
outline.
