Top outline at 3:1, judged at global route
==========================================

Runs groute-mll_top-6 to groute-mll_top-15 placed and globally routed the top on the 3:1 slice of
signoff-mll_lane_pair-5 (101.74 x 35.37 um) and the flit partition's final views, one idea a run, each from the
checkpoint that the idea changes. The outline follows from the partitions: four slices and three 10 um channels
give 436.97 um of core width, and the height is the PHY strip, the slice, the band, the flit partition and the
controller strip. Every run met setup at global route. The route stage refuses detailed routing with any gcell
edge over capacity.

======================  ==================================================  ========  ==========  =========
Run                     Change                                              Overflow  Setup WNS   Die (um)
======================  ==================================================  ========  ==========  =========
groute-mll_top-6        band 50 um, sequencer region, density 0.62          11        +23.5 ps    439 x 148
groute-mll_top-7        as 6, sequencer placed freely                       10        +40.5 ps    439 x 148
groute-mll_top-8        as 6, band 54 um                                    2         +34.3 ps    439 x 152
groute-mll_top-9        as 6, tree with wide wires at its root only         11        +27.6 ps    439 x 148
groute-mll_top-10       as 8, tree with wide wires at its root only         1         +29.8 ps    439 x 152
groute-mll_top-11       band 50 um, band M5 straps at 10.8 um               4         +24.7 ps    439 x 148
groute-mll_top-12       band 54 um, band M5 straps at 10.8 um               1         +19.9 ps    439 x 152
groute-mll_top-13       as 12, routability-driven placement                 1         +19.9 ps    439 x 152
groute-mll_top-14       as 12, sequencer placed freely                      0         +23.5 ps    439 x 152
groute-mll_top-15       as 12, placement density 0.55                       0         +22.6 ps    439 x 152
======================  ==================================================  ========  ==========  =========

At a 50 um band the overflow lay in one column of gcells at x = 222.3 um, over the channel between slices 1 and
2, where the wires that cross the die at half width meet, and along the band's lower edge over the slices'
crossbar pins. The congestion map of groute-mll_top-6 (``groute-mll_top-6.png``, the fullest of M4, M6 and M7 a gcell)
shows the crossbar packed into the lower half of the band and the upper half nearly empty::

    comment: capacity:21 usage:22 congestion:1
    bbox = (222.3000, 68.4000) - (222.8700, 68.9700) on Layer -

The tree's wide wires were not the cause (run 9 changes nothing at 50 um), nor the sequencer region (run 7
overflows as much). The column holds a pair of the band's M5 straps, whose via stacks down to the rails take M4
tracks. A band of 54 um, the most that keeps the die under its 67,000 um2 limit, and M5 straps at 10.8 um in the
band left one edge near the foot of the sequencer's wires (``groute-mll_top-12.png``). Spreading the crossbar with a
placement density of 0.55 removed it, with the region kept. Holding the sequencer to the east flank costs about
1 ps of setup at global route against free placement (runs 14 and 15), and both route clean, so the region stays
as the plan has it.

The outline taken is 439.13 x 151.74 um, 66,634 um2, a ratio of 2.89. The PHY output registers' margin is the
slice's own (+2.1 ps in signoff-mll_lane_pair-5), because the top adds nothing to that path beyond its port buffer
and strip wire, and flat extracted timing of route-mll_top-5 meets setup with +29.9 ps at SS. The clock tree of the
same runs put the slice pins at 121 to 134 ps at global route, against 120 ps in the Clock latency budget.

Not checked here: detailed routing of each trial (only route-mll_top-5, the chosen one, was routed).
