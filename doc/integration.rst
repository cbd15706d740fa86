Paonia-MLL integration notes
============================

``mll_top`` is the host link layer of one eight-lane serial channel, hardened as one block in the ASAP7 kit at
1.0 GHz. It holds four copies of the lane-pair slice ``mll_lane_pair`` along its south edge, the flit partition
``mll_flit`` under its north edge, and the crossbar, sequencer and APB registers between them. The block talks to
the PHY on its south edge, to the memory controller on its north edge, to APB on its west edge and to the tester
on its east edge. The die in the last sign-off run of the top is 365.26 x 155.25 um (56,706 um2, run
signoff-mll_top-4).

These notes give what the chip must provide at each edge of the block and what it may assume there. The ports and
registers themselves are specified in the Paonia-MLL interface, and the floorplan, clocking and power grid in the
Paonia-MLL specification.

Pins
----

Every signal pin lies on the die edge. Pins on M4 and M5 are 0.024 um wide and 0.1 um deep, set on a track of
their layer, and the two pins on M7 are 0.032 um wide and 0.128 um deep.

======  =====  =====  ============================================================================================
Edge    Pins   Layer  Ports and placement
======  =====  =====  ============================================================================================
south   1,040  M5     ``phy_rx_data[511:0]``, ``phy_tx_data[511:0]``, ``phy_rx_lane_ok[7:0]``,
                      ``phy_lane_enable[7:0]``, each straight under the slice pin that it feeds, so the lanes
                      run from 0 in the west to 7 in the east
north   900    M5     ``ctrl_tx_valid``, ``ctrl_tx_ready``, ``ctrl_tx_payload[447:0]``, ``ctrl_rx_valid``,
                      ``ctrl_rx_payload[447:0]``, ``ctrl_link_up``, each straight over its flit partition pin
north   2      M7     ``core_clk`` and ``core_rst_n``, within 1 um of the middle of the edge
west    84     M4     every ``apb_`` port, ``apb_pclk`` and ``apb_preset_n`` included, spread over the west flank
                      from the middle of the crossbar band to 1 um below the north edge
east    66     M4     ``scan_en``, ``scan_mode``, ``scan_in[31:0]``, ``scan_out[31:0]``, spread over the same
                      height of the east flank
======  =====  =====  ============================================================================================

The exact positions are in the block's LEF. The partitions keep their pins on M5 and their supply pins on M6, on
the edges below. They matter to the chip only where a partition is reused on its own.

===================  ======  ==============================================================================
Partition            Edge    Ports
===================  ======  ==============================================================================
``mll_lane_pair``    south   ``phy_`` ports, lane a in the west half and lane b in the east half
``mll_lane_pair``    north   ``xbar_`` ports in the same halves; ``seq_``, ``lane_base``, clock, reset and
                             scan ports in the middle fifth
``mll_flit``         north   ``ctrl_`` ports over the logic between the SRAMs
``mll_flit``         south   ``xbar_`` ports in flit-slot order; clock, reset and handshakes between slots 3
                             and 4; ``seq_`` and scan ports under the east SRAM
===================  ======  ==============================================================================

Layers over the block
---------------------

The block routes signals on M1 to M7 and carries its supply on M8 and M9 over the whole die. Its LEF abstract
obstructs M1 to M9 over the whole die, so the chip can route no wire across the block below the bump layer, and
reaches every signal pin from outside the die edge on the pin's own layer. Only the bumps, or a redistribution
layer above M9, may cross the block.

=====  ===========  =========  ==========  ==========================================================
Layer  Direction    Width, um  Pitch, um   Use
=====  ===========  =========  ==========  ==========================================================
M7     vertical     0.544      10.8        straps over the whole die, joined to the partitions' M6
                                           supply pins
M8     horizontal   1.6        10.0        mesh, each rail's straps 10 um apart
M9     vertical     1.6        10.0        mesh and the block's supply pins ``VDD`` and ``VSS``; each
                                           ``VSS`` strap lies 2.6 um west of a ``VDD`` strap
=====  ===========  =========  ==========  ==========================================================

Supply
------

The block has one power domain, with one supply, ``VDD``, and one ground, ``VSS``, at 0.7 V typical. The chip
feeds both from above, through bumps that land on the M9 straps. The Paonia-MLL specification (section Power grid)
assumes a bump every 50 um on each rail, with the ``VDD`` and ``VSS`` grids offset by 25 um in both directions.
Over the die of signoff-mll_top-4 that is about 22 bumps a rail.

On the workload of the top-level testbench the block draws 112.1 mW at the typical corner (signoff-mll_top-4),
which is 160 mA on each rail at 0.7 V and about 7 mA a bump. The partitions draw 102.6 mW of it: 19.4 mW in each
slice and 24.8 mW in the flit partition (signoff-mll_lane_pair-4 and signoff-mll_flit-5). This is a static
figure. No dynamic drop or peak current has been analysed.

The requirement of at most 3% static drop on each rail is taken wholly inside the block, from the M9 straps down,
and shared as 2% at the top and 1% inside each partition, because the drops of the two levels add. Sign-off feeds
each rail over the whole length of its M9 straps, so the chip must hold the straps at the supply. Its own package,
bump and redistribution drop is not part of the 3%. The drop along the straps between bumps 50 um apart is
modelled at 1.26 mV (0.18%) in the specification's power grid derivation, and is not in the sign-off figures
below.

=====================  =====  ===================================  ======================================
Level                  Share  Static drop, VDD and VSS             Run
=====================  =====  ===================================  ======================================
top                    2%     2.12% (14.8 mV), 2.15% (15 mV)       signoff-mll_top-2 and signoff-mll_top-4
``mll_lane_pair``      1%     1.58%, 1.59% (11.1 mV)               signoff-mll_lane_pair-2 to -4
``mll_flit``           1%     0.43% (3.0 mV)                       signoff-mll_flit-5
=====================  =====  ===================================  ======================================

Both the top and the slice exceed their shares. The top's worst ``VSS`` point is at slice 3, whose own worst point
is its lane b regfile, so the block's drop there is up to 3.74% against 3%.

Clock
-----

``core_clk`` enters on M7 at the middle of the north edge. The block's tree runs a trunk on M7 over the flit
partition to a root at the top of the crossbar band, and two spine buffers above the slices each feed a pair of
slice clock pins. The block presents the insertion delays below, late, at SS, from its ``core_clk`` pin, as
measured in flat timing with extracted parasitics (run checks-1). The timing views carry the tree's delays as
well.

=========================================================  ==================  =================
Sinks                                                      Arrival, ps         Count
=========================================================  ==================  =================
flit partition clock pin                                   67.2                1
slice clock pins                                           110.7 to 113.2      4
replay SRAM clock pins, the earliest sinks                 142.5 to 144.6      2
slice PHY output registers (``phy_tx_data``,               168.9 to 175.6      520
``phy_lane_enable``)
top's own ``core_clk`` registers                           169.2 to 176.8      2,068
flit partition controller-facing port registers            189.3 to 204.2      1,345
slice PHY input registers (``phy_rx_data``,                198.0 to 204.9      520
``phy_rx_lane_ok``)
latest sink                                                254.6               1
=========================================================  ==================  =================

Skew across the whole ``core_clk`` domain is 92.2 ps, partitions and SRAMs included, against a limit of 100 ps
(checks-1). ``apb_pclk`` enters on M4 on the west edge and has its own small tree in the west flank, with an
insertion delay of (figure from run signoff-mll_top-N).

The block's constraints give ``core_clk`` no source latency. They assume that the edge at the block's ``core_clk``
pin is the edge at which the PHY launches and captures, and that the memory controller's registers are clocked at
the mean arrival of the top's own registers. The clock uncertainty of 30 ps for setup and 10 ps for hold stands
for jitter alone, so any skew between the block's pin and the PHY's or the controller's clock comes out of the
port timing below.

Port timing
-----------

These are the delays of ``constraints/mll_top/func.sdc``, in ps, outside the block. A reference at the mean arrival
is the clock arrival at the register nearest the mean arrival of that clock's registers in the level being timed.
At the top these are the top's own registers, which lie between 169.2 and 176.8 ps after the pin for ``core_clk``
(checks-1). Flat timing across the levels counts the partitions' registers into the mean as well.

=======================================  ======  =========================  ==========  ===========
Ports                                    Edge    Reference                  Input       Output
                                                                            min, max    min, max
=======================================  ======  =========================  ==========  ===========
``phy_rx_data``, ``phy_rx_lane_ok``      south   ``core_clk`` at the pin    650, 650
``phy_tx_data``, ``phy_lane_enable``     south   ``core_clk`` at the pin                0, 650
``ctrl_tx_valid``, ``ctrl_tx_payload``   north   mean ``core_clk`` arrival  0, 450
``ctrl_tx_ready``, ``ctrl_rx_valid``,    north   mean ``core_clk`` arrival              0, 450
``ctrl_rx_payload``, ``ctrl_link_up``
``apb_psel``, ``apb_penable``,           west    mean ``apb_pclk`` arrival  0, 4,000
``apb_pwrite``, ``apb_paddr``,
``apb_pwdata``
``apb_prdata``, ``apb_pready``,          west    mean ``apb_pclk`` arrival              0, 4,000
``apb_pslverr``, ``apb_irq``
``scan_en``, ``scan_mode``,              east    mean ``core_clk`` arrival  0, 400      0, 400
``scan_in[30:0]``, ``scan_out[30:0]``
``scan_in[31]``, ``scan_out[31]``        east    mean ``apb_pclk`` arrival  0, 4,000    0, 4,000
=======================================  ======  =========================  ==========  ===========

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_L`` and every output to carry 5 fF. Cell and net delays
carry a 5% derate, early and late, at every corner. Setup is signed off at SS (0.63 V, 100 C) and hold at FF.
``core_rst_n`` and ``apb_preset_n`` are asynchronous. Each is bounded to 1,000 ps from its pin to the first stage of
its reset synchroniser, with no hold check. Every crossing between ``core_clk`` and ``apb_pclk`` lies inside the
block.

PHY interface
~~~~~~~~~~~~~

The PHY launches late and captures early. Its launch is taken as a single point, 650 ps after the ``core_clk`` edge
at the block pin, at every corner, so the minimum and maximum input delays are equal. Sign-off therefore checked
hold at the PHY inputs only against a launch at 650 ps. The hold requirement at the slice's PHY input registers,
counted from the edge at the block pin, is derived below from the latest of those registers at SS. At FF the clock
arrives earlier, so the margin there is larger.

=============================================================  ========
Item                                                           ps
=============================================================  ========
latest PHY input register clock, SS, nominal (checks-1)        204.9
with the 5% late derate                                        215.1
hold uncertainty                                               10
hold time of the ``SDFH`` flop at SS                           below 0, counted as 0
hold requirement, from the block pin edge                      225
minimum input delay                                            650
hold margin at the PHY inputs                                  425
=============================================================  ========

The top's port buffer and the wire to the slice only add to the margin and are not counted. The chip team must
check against the PHY data sheet, with the skew between the PHY's clock and the block's ``core_clk`` pin and the
wire between them included, that at every corner:

* the PHY's latest launch reaches the block's pins no later than 650 ps after the edge at the block pin;
* its earliest launch reaches them no earlier than 225 ps after that edge, which is the 425 ps margin below 650 ps;
* it captures ``phy_tx_data`` and ``phy_lane_enable`` with at most 650 ps of setup before the next edge at the
  block pin, since the block delivers them by 320 ps (1,000 - 650 - 30);
* its hold requirement at the block pin is 0 ps or less, since the output minimum is 0 and the 10 ps hold
  uncertainty is kept for jitter.

Controller and APB
~~~~~~~~~~~~~~~~~~

The controller ports are registered in the flit partition, behind a port buffer in the top's controller strip.
``ctrl_tx_ready`` and ``ctrl_rx_valid`` are gated at the top with the registered core reset on their way out, and
``ctrl_rx_valid`` has no backpressure. The controller has 450 ps of the cycle each way, counted from the block's mean
``core_clk`` arrival. If the controller's own clock arrives earlier or later than that, the difference comes out of
its 450 ps. APB has 4 ns of its 10 ns each way, counted from the mean ``apb_pclk`` arrival.

Scan
----

The block has 32 scan chains, each within one level and one clock domain and each at most 1,000 flops long. Every
flip-flop outside the reset synchronisers is on a chain.

==============================  ===========  ==========  ===============================
Chains (``scan_in`` and         Level        Clock       Longest chain, flops (run)
``scan_out`` bits)
==============================  ===========  ==========  ===============================
4k to 4k+3, slice k             slice        core_clk    386 (place-mll_lane_pair-4)
16 to 23                        flit         core_clk    435 (place-mll_flit-3)
24 to 30                        top          core_clk    290 (place-mll_top-4)
31                              top          apb_pclk    118 (place-mll_top-4)
==============================  ===========  ==========  ===============================

In shift mode the tester drives both ``core_clk`` and ``apb_pclk`` at 100 MHz, with ``scan_en`` and ``scan_mode``
at 1. Every port, scan ports included, then has 40% of the 10 ns period each way (0 to 4,000 ps) against the mean
arrival of its domain, and each reset pin has one shift period. The constraints are
``constraints/mll_top/shift.sdc``. ``scan_en`` is also the test enable of every clock gate. ``scan_mode`` bypasses
both reset synchronisers, so that each reset pin drives its domain's resets directly. The tester must therefore
hold both reset pins steady while shifting. A ``scan_out`` bit holds the complement of its chain's data when the chain has an odd number of
inversions, because the kit's scan flop has only a ``QN`` output. In the functional mode both ``scan_en`` and
``scan_mode`` must be held at 0.

Resets
------

Each clock domain has its own active-low reset, synchronised inside on assertion and release. ``core_clk`` and
``apb_pclk`` must run while their reset is asserted.

=================  =====================================================================================
Reset              Effect alone
=================  =====================================================================================
``core_rst_n``     Must stay low for at least 8 ``core_clk`` cycles. The core logic is reset at the third
                   rising edge after the pin is sampled low, and leaves reset at the third edge after it is
                   sampled high. The link is initialised again at both ends, and ``ctrl_link_up`` stays low
                   until a training completes. Configuration is kept in the APB domain and reloaded without
                   an APB write. Status and counters return to 0. APB-domain registers answer throughout.
``apb_preset_n``   The APB logic is reset from the second rising ``apb_pclk`` edge after the pin is sampled
                   low until the second edge after it is sampled high, with ``apb_pready`` low. The link keeps
                   running. Configuration returns to its reset values, which the reload loop carries into the
                   core.
=================  =====================================================================================

The cycle-by-cycle behaviour of every port during and after each reset is given in the Paonia-MLL interface,
section Resets. At power-up both resets are held low with both clocks running, and the testbench releases them in
this order:

#. ``apb_preset_n`` is released while ``core_rst_n`` stays low.
#. Configuration (``CTRL``, ``LANE_DISABLE``, ``REPLAY_TIMER``, ``CREDIT_INIT``) is written over APB where its reset
   value does not suit. ``CTRL.link_enable`` resets to 1, so the link trains without any write. An access to a
   core-domain register ends with ``apb_pslverr`` while the core is in reset.
#. ``core_rst_n`` is released. The core starts the first training after its second configuration load, so a value
   written before or during the core reset is the one the first training uses.

Hand-off views
--------------

``make views`` writes the views of every level, and ``make views-LEVEL`` those of one, into ``build/views/LEVEL/``
for ``LEVEL`` of ``mll_lane_pair``, ``mll_flit`` and ``mll_top``. Each view is built from the level's final
layout or its constraints, and rebuilt only when the content of its inputs changes. ``views-mll_lane_pair`` and ``views-mll_flit``
also write the partition views in ``build/LEVEL/`` that the top is built on, and the hand-off folder takes copies of
them, so the chip receives exactly the views the top was closed against.

==========================  ========================================  ==========================================
File                        Contents and source                       Read back by
==========================  ========================================  ==========================================
``LEVEL.gds``               merged layout with fill cells, the        sign-off (``make signoff-LEVEL``, from
                            partitions' layouts merged at the top;    ``build/LEVEL/final.gds``; the top's run
                            a copy of ``build/LEVEL/final.gds``       reads the partitions' GDS as well)
                            from ``make gds-LEVEL``
``LEVEL.lef``               abstract. For a partition, a copy of      a partition's: the top's layout flow from
                            ``build/LEVEL/LEVEL.lef``; for the top,   ``make floorplan-mll_top`` on, and the
                            written by ``flow/common/handoff.tcl``    top's sign-off. The top's: not read back
``LEVEL_ss.lib``,           timing model of the functional mode,      a partition's: the top's layout flow (SS,
``LEVEL_tt.lib``,           one corner a session, from the            and FF from the clock tree on) and the
``LEVEL_ff.lib``            constraints without driving cells. For    top's sign-off (all three). The top's:
                            a partition, copies of its own views;     not read back
                            for the top, written by
                            ``handoff.tcl`` on the partitions' views
                            of the same corner
``LEVEL.v``                 netlist without supply pins or fill and   ``make check-flat-timing``,
                            tap cells, a copy of                      ``check-scan`` and ``check-xprop``, from
                            ``build/LEVEL/final.v``                   ``build/LEVEL/final.v``
``LEVEL_pg.v``              the same netlist with ``VDD`` and         not read back
                            ``VSS`` on every instance, written by
                            ``handoff.tcl``
``LEVEL_nominal.spef``      parasitics of the final database,         ``make check-flat-timing`` with
                            written by ``handoff.tcl``                ``SPEF_LEVEL`` set to this file
``LEVEL_func.sdc``,         copies of ``constraints/LEVEL/``, the     sign-off (each mode), the layout flow
``LEVEL_shift.sdc``         constraints that sign-off reads           (``func``) and ``make check-flat-timing``
                                                                      (the top's, both modes)
==========================  ========================================  ==========================================

The kit's extraction rules hold one process model, so each level has one SPEF, named ``nominal``, which serves SS,
TT and FF alike. By default ``make check-flat-timing`` reads ``build/LEVEL/final.spef``, which the finish stage
extracts from the same database with the same rules. The constraints source the sign-off command's helper
``/opt/signoff/sdc.tcl``, which provides ``at_mean_arrival``. A chip flow without it must replace the mean-arrival
references with a clock and a fixed latency taken from the Clock section above.

Open items
----------

The design is not signed off. These items stand open in the sign-off pending list.

=========================  ====================================================================================
Item                       Figure
=========================  ====================================================================================
slice static drop          1.58% on ``VDD`` and 1.59% on ``VSS`` against 1%, at the lane b deskew regfile
                           (signoff-mll_lane_pair-2 to -4)
top static drop            2.12% on ``VDD`` at ``u_flit`` and 2.15% on ``VSS`` at ``u_lane_pair3`` against 2%
                           (signoff-mll_top-2 and signoff-mll_top-4)
top levels check           open while the slice's own run does not pass (signoff-mll_top-4)
clock latency budget       10 rows miss by more than 25 ps, with setup and hold passing flat (checks-1)
=========================  ====================================================================================

The hand-off views carry further limits:

* The top's LEF and Liberty and every ``_pg.v`` netlist are read by no tool in the project. The chip's flow is the
  first to read them.
* The Liberty views are of the functional mode only. Scan shift at the chip must be timed with the netlists, the
  SPEF and the shift constraints.
* The top's timing model cannot carry the exceptions that name end points, which are the bounds on the crossings
  between ``apb_pclk`` and ``core_clk``. An arc that depends on them comes out tighter than sign-off, never looser.
* The views have been built only from the databases of ``mll_flit`` and ``mll_top`` in ``build/``, which are of an
  earlier outline, and those of ``mll_lane_pair`` have not been built. No view has yet been built from the final
  runs.
* The outline set at RTL freeze asks for an aspect ratio of 2.8 to 3.2 and at most 67,000 um2, and the die of
  signoff-mll_top-4 is 2.35:1, so the outline and the pin positions will change in the next layout runs.
