Floorplan
=========

Paonia-MLL is laid out in two hardened partitions under the top. The lane-pair slice (``mll_lane_pair``) is placed
four times along the PHY edge in lane order, and the flit partition (``mll_flit``) sits in the middle of the north
edge under the controller ports. The crossbar band between them carries the crossbar, and the flanks beside the flit
partition hold the APB registers (west) and the sequencer and test logic (east). The plan gives the first estimates
of every size. This document gives the sizes that the layout scripts derive from the synthesised netlists, and the
rules by which they do so. The scripts are in ``flow/``, one folder a level and one script a stage, with the
settings of each level in ``flow/LEVEL/settings.tcl``.

Outlines
--------

Utilisation is the area of the cells, taps and macros over the core area, the figure that sign-off reports. The
outline of a partition is set at the floorplan from the netlist at 52%, with every plain flop counted at the area of
its scan twin (``DFFHQNx1`` 0.29 um2 becomes ``SDFHx1`` 0.36 um2), so that the scan netlist starts at 52%. Core
margins are 1.08 um (four rows) on every side.

The flit partition has a fixed core height: the SRAM's 46.8 um, its 2 um halo and at least four rows above it,
which is 49.95 um (185 rows). The rows above the SRAMs run the full width of the core. Without them the rows would
end at the SRAMs, and a tool that takes the core from the rows would see a core without the SRAMs and read 76%.
The width follows from the area. The slice is sized at a width-to-height ratio of 3, because four slices and
three channels set the top's width and the top must be about three times as wide as it is high. Its regfiles fill
the core height but for 5.2 um, which leaves eleven full-width rows under their halos.

The top's outline follows from the partitions' abstracts. Its width is four slices and three channels, and its
height is the PHY strip, a slice, the crossbar band, the flit partition and the controller strip. The core width is
snapped to the 0.054 um site and the core height to the 0.27 um row.

==============================  ===================================  ====================  ==================  =======================
Level                           Area at the floorplan                Core (um)             Die (um)            Run
==============================  ===================================  ====================  ==================  =======================
``mll_flit``                    2,238 um2 cells, 3,112 um2 SRAMs     205.96 x 49.95        208.12 x 52.11      route-mll_top-5
``mll_lane_pair``               1,250 um2 cells, 468 um2 regfiles    99.47 x 33.21         101.63 x 35.37      release 1.4
``mll_top``                     4 x 101.63 + 3 x 10 wide,            436.54 x 149.58       438.70 x 151.74     release 1.4
                                4 + 35.37 + 54 + 52.11 + 4 high
==============================  ===================================  ====================  ==================  =======================

The flit partition's row is the floorplan of the build under route-mll_top-5, with the RTL change after the freeze
and its M6 pins at 2.7 um. The slice's and the top's rows are release 1.4's, whose slice netlist gained the
regfiles' clock gates: the slice's die is 3,595 um2 against the limit of 3,750 um2 (101.74 x 35.37 um, 3,598 um2,
in releases 1.1 to 1.3), and the top's is 66,568 um2 against its limit of 67,000 um2, at a ratio of 2.89 within the
limits' 2.8 to 3.2. The outline is derived again
from every new netlist.

Top regions
-----------

====================  ==========  ===================================================================
Region                Size        Rule
====================  ==========  ===================================================================
PHY strip             4 um        between the core's south edge and the slices; holds the top's port
                                  buffers of the PHY lanes
channels              10 um       between slices; their row pieces are under 14 um and are removed, so
                                  the channels hold wires only and need no taps
crossbar band         54 um       between the slices' north edges and the flit partition
controller strip      4 um        between the flit partition and the core's north edge; holds the top's
                                  port buffers of the controller ports
partition halo        2 um        rows are cut this far round every partition
sequencer region      110.4 x     from 4 um east of the flit partition to the core's east edge, and
                      79.1 um     from half the band's height below the flit partition to its north
                                  edge; holds the sequencer's registers
====================  ==========  ===================================================================

The band's height is set by the wires that cross it and not by its cells. On a 50 um band the global route
overflowed M4 by one track in 11 gcell edges, in a column at x = 222.3 um over the channel between slices 1 and 2,
where the wires that cross the die at half width meet, and along the band's lower edge over the slices' crossbar
pins (groute-mll_top-6). That column held a pair of the band's M5 straps, whose via stacks down to the rails take
M4 tracks. The band is therefore 54 um high, the most that keeps the die under 67,000 um2, and its M5 straps stand
10.8 um apart, twice the partitions' pitch, since they feed only the top's own cells. With both, one edge stayed
over capacity near the foot of the sequencer's wires (groute-mll_top-12), where the crossbar packed into the band's
lower half at a placement density of 0.62. A density of 0.55 spreads it and leaves no overflow, with setup WNS
+22.6 ps at global route (groute-mll_top-15). The route stage refuses detailed routing with any gcell edge over
capacity.

The sequencer's registers are held to the east flank by a placement region, so that its buses to the partitions
stay out of the middle of the band, where the crossing lanes need every track. The region held 314 registers in
the placement of route-mll_top-5, and the sequencer's gates follow them. Against free placement the region costs
about 1 ps of setup at global route, and both route without overflow (groute-mll_top-13 and -14).

The controller strip keeps the controller port buffers beside their pins. Without it they were placed at the top
of the band, and every controller net crossed the flit partition twice on M7: the global route overflowed by
39,857 tracks, and by one track with the strip (groute-mll_top-2 and -3). The 2 um halo leaves the rows next to every
partition edge for pin access. At 1 um the gcell rows beside a slice's crossbar pins carried twice the M4 wires of
those further in and one overflowed (groute-mll_top-3), and at 2 um none does (groute-mll_top-4 and -5).

The slices are placed west to east in the order of their instance names (``u_lane_pair0`` to ``u_lane_pair3``), all
in R0. The flit partition is centred on the north core edge in R0, which leaves flanks of about 114 um on each side.

Macros
------

Macros are found by their master, never by a fixed instance path, and placed with their pin edge facing the logic
that they serve. Every pin of both memories lies on the west edge of the unrotated macro, on M4.

================================  ============  ===========  ========================================================
Macro                             Position      Orientation  Reason
================================  ============  ===========  ========================================================
replay SRAM, low half             west end      MY           pins face east, toward the logic and flit slots 0 to 3
replay SRAM, high half            east end      R0           pins face west, toward the logic and flit slots 4 to 7
deskew regfile, lane a            north-west    MY           pins face east, over lane a's logic
deskew regfile, lane b            north-east    R0           pins face west, over lane b's logic
================================  ============  ===========  ========================================================

The regfiles sit in the slice's north corners. Set further in, they would leave row pieces under 14 um beside
them, and such rows get no taps. In run place-mll_lane_pair-2 the regfiles stood over the middle of each lane, and
the row pieces beside them, 12.6 um wide, were removed, which left the cells a T-shaped area. The halo round every memory is 2 um, and rows are cut there. The pins need room for hold
buffers at the clock tree stage, so no further blockage is set in front of them.

Pins
----

Pins of the partitions are on M5 on the north and south edges, spread evenly over their stretch of the edge and set
on the M5 tracks.

=============  ======  ====================================================================================
Level          Edge    Ports
=============  ======  ====================================================================================
``mll_flit``   north   ``ctrl_`` ports over the logic between the SRAMs, transmit and receive payload bits
                       interleaved in bit order
``mll_flit``   south   ``xbar_tx_flit`` and ``xbar_rx_flit`` in flit-slot order, slot n in the n-th eighth of
                       the logic's width, bits interleaved; ``core_clk``, ``core_rst_n`` and the handshakes
                       between slots 3 and 4; ``seq_`` and scan ports under the east SRAM
``mll_lane``   south   ``phy_`` ports, lane a in the west half, lane b in the east half
``_pair``
``mll_lane``   north   ``xbar_`` ports in the same halves; ``seq_``, ``lane_base``, clock, reset and scan
``_pair``              ports in the middle fifth
``mll_top``    south   ``phy_`` ports on M5, each straight under the slice pin that it feeds
``mll_top``    north   ``ctrl_`` ports on M5, each straight over its flit partition pin; ``core_clk`` and
                       ``core_rst_n`` on M7 at the middle of the edge
``mll_top``    west    ``apb_`` ports on M4, beside the west flank
``mll_top``    east    ``scan_`` ports on M4, beside the east flank
=============  ======  ====================================================================================

Power grid
----------

=======  ==========  ==========  ==============  =============================================
Layer    Width (um)  Pitch (um)  Levels          Use
=======  ==========  ==========  ==============  =============================================
M1, M2   0.018       0.54        all             rails on the rows
M5       0.12        5.4         partitions      vertical straps, joined to the rails and, in
                                                 the flit partition, to the SRAMs' M4 supply bars
M5       0.216       1.08        slice           vertical straps over the regfiles, joined to
                                                 their M4 supply bars and to M6
M5       0.12        10.8        top             vertical straps over the top's own rows
M6       0.288       2.7         partitions      horizontal straps, the partitions' supply pins
M6       0.288       5.4         top             horizontal straps over the top's own rows
M7       0.544       10.8        top             vertical straps over the band and the flanks
M7       0.544       5.4         top, over the   vertical straps, joined to the partitions' M6
                                 partitions      pins
M8, M9   1.6         5.4         top             mesh; the M9 straps are the top's supply pins,
                                                 where the bumps land
=======  ==========  ==========  ==============  =============================================

The pitch is that of each net's straps, and a VDD and a VSS strap stand side by side at every pitch.

In the slice, each regfile draws about 10.7 mA a net at the workload, which one 0.12 um strap a net could not carry
into its 0.096 um M4 bars (1.58% of drop, signoff-mll_lane_pair-4). The regfile straps are 0.216 um wide, so that
each M4-M5 via is the kit's bar cut. The rows beside a regfile end at its halo, and where no regular strap pair
stands within 1.08 um of that end, an extra pair is set 0.3 um inside it (beside lane b's regfile in the outline as
built). Both partitions have their M6 supply pins 2.7 um apart, which doubles the places where the top's M7 meets
them.

Sign-off draws a partition's whole current at the middle of each of its M6 pins, so the drop builds up along the
pin from the nearest M7 via. With M7 at 10.8 um over the partitions, 87 to 93% of the top's drop lay in that stretch
of pin (ir-top-2). The top therefore gives the partitions their own M7 straps at 5.4 um, in a grid of their own
whose offset counts from each instance's origin, so that every slice gets the same straps. The core's M7 straps stop
at the 2 um halo round each partition. M8 and M9 stand 5.4 um apart, so that each 16 um bump landing of the
specification's bump plan covers three straps a rail.

The top's M5 and M6 straps stop at the partitions, whose abstracts block M1 to M6. Vias above M6 are given a cut
pitch, because the default arrays break the cut spacing rules: 0.078 um between M6 and M7 and between M7 and M8,
and 0.114 um between M8 and M9.

The top's sign-off feeds each rail at the landings of the bump plan and not along every M9 strap. The feed points
are written from the top's grid into ``signoff/mll_top.bumps.toml`` (24 bumps a rail, 360 points on VDD and 345 on
VSS), and ``make check-bumps`` fails when that file no longer matches the grid. The static drop that results at
each level is given in the specification, section Power grid.

Scan chains
-----------

Plain flops become ``SDFH`` scan flops of the same drive and Vt after the power grid, with ``SE`` on ``scan_en``.
The reset synchronisers' own flops stay plain. After global placement the flops of each clock are stitched by
location. They are cut into one band for each chain across the edge that holds the scan ports, and each chain runs
away from that edge in one half of its band and back in the other, so that both its ends lie near the ports. A chain
never ends on a synchroniser's first stage. The spare flip-flops, created after the chains are stitched, are on
no chain (Paonia-MLL specification, section Spare cells).

==================  ==========  ===============================  =========================
Level               Clock       Chains (``scan_in`` bits)        Longest (run)
==================  ==========  ===============================  =========================
``mll_flit``        core_clk    8 (0 to 7)                       435 (place-mll_flit-3)
``mll_lane_pair``   core_clk    4 (0 to 3)                       514 (place-mll_lane_pair-5)
``mll_top``         core_clk    7 (24 to 30)                     296 (route-mll_top-5)
``mll_top``         apb_pclk    1 (31)                           111 (route-mll_top-5)
==================  ==========  ===============================  =========================

Top bits 0 to 15 reach the slices' chains (bits 4k to 4k+3 for ``u_lane_pair`` k) and bits 16 to 23 the flit
partition's, through the netlist.

Routing layers
--------------

Partitions route signals on M2 to M6 and clocks on M4 to M6. The top routes signals on M2 to M7 and clocks on M4
to M7, with only M7 over the partitions. M8 and M9 carry power only.

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on every placed level. It fails when the start
utilisation of a partition is off 52% by more than 1.5 points, a row lies within a macro's halo, a port lies on
another edge than its interface's, a lane or flit-slot bus is out of order, a memory's pins face away from its
logic, a partition's interfaces are on the wrong side, a chain is missing, over 1,000 flops, of two clocks, or ends
on a synchroniser's first stage, a scan flop other than a spare is on no chain, or a layer lies above the level's
limit.
