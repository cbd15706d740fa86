Run ir-top-2 is an analysis of the drop that signoff-mll_top-4 read (2.12% on VDD at ``u_flit``, 2.15% on VSS at
``u_lane_pair3``), with one what-if of the grid. No project file changed. The resistor network of each rail was
written from the same session and settings as the sign-off's own ir step (its layer resistances, its per-instance
power, its sources) and solved outside the project. It gave 14.836 mV and 15.034 mV, the sign-off's figures to the
last digit. Sources are every point of the 36 M9 straps of each rail. The configuration names no bump points, so
M9 itself drops nothing in this figure.

The sign-off's solver ties a hard partition's whole current, through 1 milliohm, to the centre point of each of its
M6 pin straps: x = 182.655 um for the flit partition, the middle of each slice (322.53 um for ``u_lane_pair3``).
The worst node is that centre point. Along the path of largest current from M9 to it, 87 to 93% of the drop is in
the partition's own M6 pin (0.288 um wide, 1.32 ohm an um), between the nearest M7-M6 via and the centre. The top's
mesh holds about 1 to 2 mV:

.. list-table::
   :header-rows: 1

   * - Segment
     - VDD at u_flit, 14.836 mV
     - VSS at u_lane_pair3, 15.034 mV
   * - M9 strap
     - 0 (ideal source)
     - 0 (ideal source)
   * - M9-M8 via
     - 0.142 mV (1.0%)
     - 0.080 mV (0.5%)
   * - M8 strap
     - 0
     - 0.712 mV (4.7%)
   * - M8-M7 via
     - 0.279 mV (1.9%)
     - 0.202 mV (1.3%)
   * - M7 strap
     - 0
     - 0.354 mV (2.4%)
   * - M7-M6 via, 28 cuts, 0.293 ohm
     - 0.614 mV (4.1%), 2.10 mA
     - 0.601 mV (4.0%), 2.05 mA
   * - partition M6 pin, via to centre
     - 13.797 mV (93.0%): 4.825 um, 6.37 ohm, 2.17 mA
     - 13.081 mV (87.0%): 4.55 um, 6.00 ohm, 2.18 mA

So the current crowds onto the two straps beside the centre. Over ``u_flit`` the VDD straps at x = 176.68 and
187.48 um take 32.6 of its 35.5 mA through 20 of its 200 M7-M6 vias (up to 2.10 mA each), and the other 180 vias
take 2.9 mA. Over ``u_lane_pair3`` the two middle straps take 25.6 of 27.8 mA (VDD) and 24.9 mA (VSS) through 16
of 64 vias. The figure therefore follows the distance from the pin centre to the nearest strap of the same rail,
4.0 to 5.4 um at a 10.8 um pitch. The other options are small by the same table. More cuts per M7-M6 via cannot
win more than its 0.6 mV: a 0.544 x 0.288 um overlap at -cut_pitch 0.078 already holds 4 x 7 cuts, and that pitch
broke no V6 spacing rule in the sign-off's deck (its V6.M7.AUX.2 markers are stock). The {0.34 0.08} pitch of the
sign-off notes leaves 2 x 4 cuts, 1.03 ohm, about 1.5 mV more. Wider M7 straps gain under 0.5 mV (M7 and its vias
hold 0.6 to 1.0 mV). Denser M8 and M9 gain at most the M8 share, 0.7 mV. More source points are not possible: the
sign-off already holds every point of every M9 strap at the supply, whereas the plan's bumps, 50 um apart on each
rail, would give fewer points. With those bumps as sources, the figure would rise by the plan's 1.26 mV or more.

M7 straps run north-south at 10.8 um for each rail (VDD at x = 3.88 + 10.8k um, VSS 0.8 um west of it), over the
partitions and the band alike. There are 20 pairs over the flit partition, 7 or 8 over each slice, and 34 across
the band. A pair of 0.544 um straps 0.256 um apart, with the 0.072 um wide-metal spacing, shuts about 22 of the
0.064 um M7 tracks. Halving the pitch over the partitions only adds 19 pairs over the flit partition (about 420 of
its 3,250 tracks, 13% to 26% in all) and 8 over each slice (about 176 of 1,301). The routed top
(route-mll_top-4) has 4 M7 signal wires across the flit partition and none across a slice: the clock trunk at
x = 182.352 um and three nets at x = 117.0, 151.1 and 250.3 um.

What-if: the grid was rebuilt on the routed database of route-mll_top-4 (signal wires ignored) with the partition
grid given its own M7 straps, and the sign-off's ir step was run on it::

    define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $block_masters \
      -halo [list $block_halo $block_halo $block_halo $block_halo]
    add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 2.0
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch 0.078

    unchanged grid, rebuilt:  VSS  Worstcase IR drop: 1.50e-02 V  Percentage drop: 2.15 %
    partition M7 at 5.4 um:   VDD  Worstcase IR drop: 8.22e-03 V  Percentage drop: 1.17 %
                              VSS  Worstcase IR drop: 8.86e-03 V  Percentage drop: 1.27 %

The offset counts from each instance's origin, so every slice gets the same straps. The core's M7 straps stop at
the 2 um halo round each partition, and the band keeps its 34 pairs at 10.8 um, with the same via stacks to its
M6 straps as now. Both nets stay in one piece. The new straps nearest the pin centres lie 0.57 um (VSS) and 1.37 um
(VDD) from the flit partition's centre and 1.83 um and 1.03 um from a slice's. The clock trunk at x = 182.352 um
has 0.57 um to the nearest new strap (VSS, x = 183.224 um). Of the three other M7 wires over the flit partition,
the one at x = 151.1 um falls inside the new pair at 150.824 and 151.624 um and must move, which the router does
when the top is built again from its floorplan.

The two levels' drops add, but not as their worst figures do (2.15% + 1.59% = 3.74%). A flat solve of the VSS
network, with each partition's own grid and cell currents (the slice's as judged at 1.58 to 1.59%) joined to the
top's M7-M6 vias in place of the lumped current, reads at the lane b deskew regfile:

.. list-table::
   :header-rows: 1

   * - Flat VSS, worst cell
     - Grid as built
     - Partition M7 at 5.4 um
   * - u_lane_pair0 to 3
     - 15.90, 18.97, 20.09, 18.10 mV
     - 15.43, 15.41, 14.69, 15.77 mV
   * - worst, against 3% (21 mV)
     - 2.87% (u_lane_pair2)
     - 2.25% (u_lane_pair3)
   * - u_flit, the top's own cells
     - 4.01 mV, 3.71 mV
     - 2.97 mV, 3.70 mV

The slice alone reads 11.1 mV there, so the top adds 5 to 9 mV at the regfile now and 3.6 to 4.7 mV with the
denser straps. The flat worst is under 3% either way, which the 2% and 1% split does not show. No flat solve was
made for VDD.

The smallest change to ``flow/mll_top/pdn.tcl`` is the two added lines above: the partition grid's own M7 stripe
and its M7-M8 connection. The expected top figure is about 1.2% to 1.3%. The grid must be built again from the
floorplan and judged by ``signoff run signoff/mll_top.toml --only ir`` with its own ``--out``, after global route
has shown no overflow. That run was not made.
