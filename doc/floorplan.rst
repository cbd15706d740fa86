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
height is the PHY strip, a slice, the crossbar band, the flit partition and the controller strip.

==============================  ===================================  ====================  ==================  =======================
Level                           Area at the floorplan                Core (um)             Die (um)            Run
==============================  ===================================  ====================  ==================  =======================
``mll_flit``                    2,235 um2 cells, 3,112 um2 SRAMs     205.90 x 49.95        208.06 x 52.11      place-mll_flit-3
``mll_lane_pair``, depth 8      1,251 um2 cells, 468 um2 regfiles    99.58 x 33.21         101.74 x 35.37      place-mll_lane_pair-5
``mll_lane_pair``, depth 4      1,009 um2 cells, 468 um2 regfiles    75.11 x 37.80         77.27 x 39.96       place-mll_lane_pair-4
``mll_top``, depth 8            4 x 83.70 + 3 x 10 wide,             about 364.8 x 153.1   366.98 x 155.25     groute-mll_top-5
                                4 + 42.93 + 50 + 52.11 + 4 high
==============================  ===================================  ====================  ==================  =======================

``BYPASS_DEPTH`` is 8, so the depth-8 rows are the design as built. The depth-4 slice is kept because the placement
and the clock trial of depth 4 were run on it. The depth-8 slice was routed and judged by sign-off on this outline
in route-mll_lane_pair-9 and signoff-mll_lane_pair-5, with a die of 3,598 um2 against the limit of 3,750 um2. The
top's row is still that of the former slice outline (83.70 x 42.93 um, ratio 2). On the new slice the same rule
gives a top of about 439.1 x 147.7 um, a ratio of 3.0, which has not yet been built.

The 3:1 aspect ratio of the requirements is not reached by the top as built (groute-mll_top-5): its die is 2.4:1.
The partitions synthesise at about half their planned cell counts (12,332 and 7,738 cells against 22,000 and
18,000, run synth-2), so the slice is 84 um wide instead of 111 um. The band keeps its 50 um, because the 1,024
crossing wires set it and not the cell count, and the flit partition's height is set by its SRAM. The outline is
derived again from every new netlist.

Top regions
-----------

====================  ==========  ===================================================================
Region                Size        Rule
====================  ==========  ===================================================================
PHY strip             4 um        between the core's south edge and the slices; holds the top's port
                                  buffers of the PHY lanes
channels              10 um       between slices; their row pieces are under 14 um and are removed, so
                                  the channels hold wires only and need no taps
crossbar band         50 um       between the slices' north edges and the flit partition
controller strip      4 um        between the flit partition and the core's north edge; holds the top's
                                  port buffers of the controller ports
partition halo        2 um        rows are cut this far round every partition
====================  ==========  ===================================================================

The controller strip keeps the controller port buffers beside their pins. Without it they were placed at the top
of the band, and every controller net crossed the flit partition twice on M7: the global route overflowed by
39,857 tracks, and by one track with the strip (groute-mll_top-2 and -3). The 2 um halo leaves the rows next to every
partition edge for pin access. At 1 um the gcell rows beside a slice's crossbar pins carried twice the M4 wires of
those further in and one overflowed (groute-mll_top-3), and at 2 um none does (groute-mll_top-4 and -5).

The slices are placed west to east in the order of their instance names (``u_lane_pair0`` to ``u_lane_pair3``), all
in R0. The flit partition is centred on the north core edge in R0.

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

=======  ==============  ==========  ============  =============================================
Layer    Width (um)      Pitch (um)  Levels        Use
=======  ==============  ==========  ============  =============================================
M1, M2   0.018           0.54        all           rails on the rows
M5       0.12            5.4         all           vertical straps, joined to the rails and, in
                                                   the flit partition, to the SRAMs' M4 supply bars
M5       0.216           1.08        slice         vertical straps over the regfiles, joined to
                                                   their M4 supply bars and to M6
M6       0.288           5.4         all           horizontal straps, the partitions' supply pins;
                                                   in the slice 2.7 um apart
M7       0.544           10.8        top           vertical straps over the whole die, joined to
                                                   the partitions' M6 pins
M8, M9   1.6             10.0        top           mesh; the M9 straps are the top's supply pins,
                                                   where the bumps land
=======  ==============  ==========  ============  =============================================

In the slice, each regfile draws about 10.7 mA a net at the workload, which one 0.12 um strap a net could not carry
into its 0.096 um M4 bars (1.58% of drop, signoff-mll_lane_pair-4). The regfile straps are 0.216 um wide, so that
each M4-M5 via is the kit's bar cut. The rows beside a regfile end at its halo, and where no regular strap pair
stands within 1.08 um of that end, an extra pair is set 0.3 um inside it (beside lane b's regfile in the outline as
built). The slice's static drop is then 0.34% on each rail (signoff-mll_lane_pair-5).

The top's M5 and M6 straps stop at the partitions, whose abstracts block M1 to M6. Vias above M6 are given a cut
pitch, because the default arrays break the cut spacing rules: 0.078 um between M6 and M7 and between M7 and M8,
and 0.114 um between M8 and M9.

Scan chains
-----------

Plain flops become ``SDFH`` scan flops of the same drive and Vt after the power grid, with ``SE`` on ``scan_en``.
The reset synchronisers' own flops stay plain. After global placement the flops of each clock are stitched by
location. They are cut into one band for each chain across the edge that holds the scan ports, and each chain runs
away from that edge in one half of its band and back in the other, so that both its ends lie near the ports. A chain
never ends on a synchroniser's first stage.

==================  ==========  ===============================  =========================
Level               Clock       Chains (``scan_in`` bits)        Longest (run)
==================  ==========  ===============================  =========================
``mll_flit``        core_clk    8 (0 to 7)                       435 (place-mll_flit-3)
``mll_lane_pair``   core_clk    4 (0 to 3)                       386 (place-mll_lane_pair-4)
``mll_top``         core_clk    7 (24 to 30)                     290 (place-mll_top-4)
``mll_top``         apb_pclk    1 (31)                           118 (place-mll_top-4)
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
on a synchroniser's first stage, a scan flop is on no chain, or a layer lies above the level's limit.
