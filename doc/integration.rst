Paonia-MLL integration notes
============================

``mll_top`` is the host link layer of one eight-lane serial channel, hardened as one block in the ASAP7 kit at 1.0
GHz. It holds four copies of the lane-pair slice ``mll_lane_pair`` along its south edge, the flit partition
``mll_flit`` under its north edge, and the crossbar, sequencer and APB registers in the 54 um crossbar band and the
flanks between them. The block talks to the PHY on its south edge, to the memory controller on its north edge, to
APB on its west edge and to the tester on its east edge. The die is 438.70 x 151.74 um (66,568 um2, 2.891:1) in the
clean sign-off run signoff-clean-11, at commit 0a5614c (439.13 um wide until release 1.3).

The ports and registers are specified in the Paonia-MLL interface, and the floorplan, clocking and power grid in the
Paonia-MLL specification. These notes give what the chip must provide at each edge of the block and what it may
assume there.

Pins
----

Every signal pin lies on the die edge. Pins on M4 and M5 are 0.024 um wide and 0.1 um deep, set on a track of
their layer, and the two pins on M7 are 0.032 um wide and 0.128 um deep. The floorplan script places them from the
partitions' pins and the die, and the positions below are those of signoff-clean-7 (as in signoff-clean-6),
measured from the die's south-west corner.

======  =====  =====  ============================================================================================
Edge    Pins   Layer  Ports and placement
======  =====  =====  ============================================================================================
south   1,040  M5     ``phy_rx_data[511:0]``, ``phy_tx_data[511:0]``, ``phy_rx_lane_ok[7:0]``,
                      ``phy_lane_enable[7:0]``, each straight under the slice pin that it feeds, so the lanes
                      run from 0 in the west to 7 in the east (x = 2.27 to 436.86 um)
north   900    M5     ``ctrl_tx_valid``, ``ctrl_tx_ready``, ``ctrl_tx_payload[447:0]``, ``ctrl_rx_valid``,
                      ``ctrl_rx_payload[447:0]``, ``ctrl_link_up``, each straight over its flit partition pin
                      (x = 151.93 to 287.24 um)
north   2      M7     ``core_clk`` (x = 219.34 um) and ``core_rst_n`` (x = 219.79 um), within 0.5 um of the
                      middle of the edge
west    84     M4     every ``apb_`` port, ``apb_pclk`` and ``apb_preset_n`` included, spread over the west
                      flank from the middle of the crossbar band to 1 um below the north edge
                      (y = 67.93 to 150.25 um)
east    66     M4     ``scan_en``, ``scan_mode``, ``scan_in[31:0]``, ``scan_out[31:0]``, spread over the same
                      height of the east flank (y = 68.08 to 150.11 um)
======  =====  =====  ============================================================================================

The exact positions are in the block's LEF. The partitions keep their signal pins on M5 and their supply pins on
M6, one strap a net every 2.7 um, on the edges below. They matter to the chip only where a partition is reused on
its own.

===================  ======  ==============================================================================
Partition            Edge    Ports
===================  ======  ==============================================================================
``mll_lane_pair``    south   ``phy_`` ports, lane a in the west half and lane b in the east half
``mll_lane_pair``    north   ``xbar_`` ports in the same halves. ``seq_``, ``lane_base``, clock, reset and
                             scan ports in the middle fifth
``mll_flit``         north   ``ctrl_`` ports over the logic between the SRAMs
``mll_flit``         south   ``xbar_`` ports in flit-slot order. Clock, reset and handshakes between slots 3
                             and 4, and ``seq_`` and scan ports under the east SRAM
===================  ======  ==============================================================================

Layers over the block
---------------------

The block routes signals on M2 to M7, with only M7 over the partitions. Its supply runs on M7 straps over the whole
die and on a mesh of M8 and M9, and M9 is the supply layer on which the bumps land. The block's LEF abstract
(signoff-clean-7) obstructs M1 to M9 over the whole die, and its supply pins are the M9 straps. The chip therefore
routes nothing over the block below M9, and reaches every signal pin from outside the die edge on the pin's own
layer. Only the bumps, or a redistribution layer above M9, may cross the block.

=====  ==========  =========  =========  =================================================================
Layer  Direction   Width, um  Pitch, um  Use
=====  ==========  =========  =========  =================================================================
M7     vertical    0.544      5.4        straps over the partitions, joined to their M6 supply pins
M7     vertical    0.544      10.8       straps over the crossbar band and the flanks
M8     horizontal  1.6        5.4        mesh over the whole die
M9     vertical    1.6        5.4        mesh over the whole die, and the block's supply pins ``VDD`` and
                                         ``VSS``. Each ``VSS`` strap lies 2.6 um west of a ``VDD`` strap
=====  ==========  =========  =========  =================================================================

The pitch is that of one net's straps. A ``VDD`` and a ``VSS`` strap stand side by side at every pitch.

Supply
------

The block has one power domain, with one supply, ``VDD``, and one ground, ``VSS``, at 0.7 V typical. The chip
feeds both from above, through bumps that land on the M9 straps. Sign-off assumes the bump plan of the Paonia-MLL
specification (section Power grid): a bump every 50 um on each rail in both directions, the ``VSS`` bumps offset
from the ``VDD`` bumps by 25 um in both directions, and a 16 um landing for each bump. Over this die that is 24
bumps a rail, in three rows of eight, and each landing covers three M9 straps of its rail.

======  ==============================  ========================
Rail    Bump centres, x (um)            y (um)
======  ==============================  ========================
VDD     57.06 to 407.06, every 50       13.37, 63.37, 113.37
VSS     32.06 to 382.06, every 50       38.37, 88.37, 138.37
======  ==============================  ========================

The feed points under the landings (360 on ``VDD`` and 345 on ``VSS``, 4 um apart along each strap that a landing
covers) stand in ``signoff/mll_top.bumps.toml``, which ``scripts/bump_sources.py`` writes from the top's grid.
``make check-bumps`` fails when that file no longer matches the grid, and the top's sign-off target runs it first
(it passed in signoff-clean-7). A chip bump plan that puts a bump of each rail over every one of these landings
keeps the figures below. Any other plan needs its own feed points and a new run of the top's static drop check.

On the workload of the top-level testbench the block draws 112.6 mW at the typical corner, which is 161 mA on each
rail at 0.7 V and about 6.7 mA a bump (signoff-clean-7). The partitions draw 102.3 mW of it, 19.3 mW in each slice
and 24.9 mW in the flit partition. This is a static figure. No dynamic drop or peak current has been analysed.

The limit of 3% static drop on each rail is taken wholly inside the block, from the bump landings down, and shared
as 2% at the top and 1% inside each partition, because the drops of the two levels add. The chip's own package,
bump and redistribution drop is not part of the 3%.

=====================  =====  ===========================  ===========================  ==============
Level                  Share  ``VDD``                      ``VSS``                      Run
=====================  =====  ===========================  ===========================  ==============
top                    2%     1.22% (8.56 mV)              1.21% (8.49 mV)              signoff-clean-7
``mll_lane_pair``      1%     0.25% (1.77 mV)              0.34% (2.35 mV)              signoff-clean-7
``mll_flit``           1%     0.40% (2.83 mV)              0.39% (2.70 mV)              signoff-clean-7
top and slice          3%     1.48% (10.33 mV)             1.55% (10.84 mV)             sum of the above
top and flit           3%     1.63% (11.39 mV)             1.60% (11.19 mV)             sum of the above
=====================  =====  ===========================  ===========================  ==============

The top stays within its share of 2%. The slice stays within its share of 1%, with its worst point at
``phy_branch_root0`` on ``VSS``. The flit partition stays within its share of 1%, with its worst point at
``macro_clock_0``. The sum of the top's drop and a partition's, which takes both worst points as if they met, is at
most 1.63% against the 3% limit.

Clock
-----

``core_clk`` enters on M7 at the middle of the north edge. A trunk runs on M7 over the flit partition to the root
buffer 2 um below it. From the root, two spine buffers above the slices each feed a pair of slice clock pins, two
delay buffers in series feed the flit partition's tap, and one delay buffer feeds the taps of the top's registers
and clock gates. The Clock latency budget gives the tree and the insertion delay that each level's constraints
assume. The block presents the arrivals below at SS from its ``core_clk`` pin, each taken midway between the early
and the late arrival with 5% derates, in flat timing with extracted parasitics (signoff-clean-11,
``make check-clock``). The timing views carry the tree's delays as well.

====================================================================  ==============  =====
Sinks                                                                 Arrival, ps     Count
====================================================================  ==============  =====
flit partition clock pin                                              98.5            1
slice clock pins                                                      120.1 to 122.7  4
replay SRAM clock pins                                                165.8 to 167.7  2
slice PHY output registers (``phy_tx_data``, ``phy_lane_enable``)     176.8 to 186.2  520
top's own ``core_clk`` registers                                      190.5 to 198.8  2,070
slice PHY input registers (``phy_rx_data``, ``phy_rx_lane_ok``)       210.3 to 216.5  520
slice deskew regfile clock pins, behind their clock gates             227.6 to 239.4  16
flit partition controller-facing port registers                       229.7 to 242.9  1,345
latest sink, late arrival                                             268.2           1
====================================================================  ==============  =====

The top's 72 spare flip-flops are tied and are no sinks; the partitions' spares are counted with their internal
registers. Skew across the whole ``core_clk`` domain is 82.2 ps, partitions and memories included, against a limit
of 100 ps, and the latest late arrival is 268.2 ps against 595 ps (signoff-clean-11).

Sign-off takes a mean arrival for each clock, at the register nearest the mean of that clock's registers in the
top, and the port delays below count from it. The figures below are those that the top's sign-off of
signoff-clean-11 took at each corner (its figures ``clock_arrival_CLOCK_func_CORNER_ns``).

============  ========  ========  ========
Clock         SS, ps    TT, ps    FF, ps
============  ========  ========  ========
``core_clk``  198.1     155.0     132.8
``apb_pclk``  135.1     109.1     95.5
============  ========  ========  ========

``apb_pclk`` enters on M4 on the west edge and has its own small tree in the west flank. Its registers are not
balanced to ``core_clk``, since the two clocks are asynchronous and the APB budget is 4 ns. The mean ``apb_pclk``
arrival of 130.6 ps at SS lies well inside the 250 ps planned in the Clock latency budget.

The block's constraints give ``core_clk`` no source latency. They assume that the edge at the block's ``core_clk``
pin is the edge at which the PHY launches and captures, and that the memory controller's registers are clocked at
the mean ``core_clk`` arrival above. The clock uncertainty of 30 ps for setup and 10 ps for hold stands for jitter
alone, so any skew between the block's pin and the PHY's or the controller's clock comes out of the port timing
below.

Port timing
-----------

These are the delays of ``constraints/mll_top/func.sdc``, in ps, outside the block. A reference at the mean arrival
is the clock arrival that sign-off takes as the mean of that clock's registers in the level being timed. At the top
these are the top's own registers, which lie between 191.0 and 196.4 ps after the reference edge for ``core_clk``
(signoff-clean-7, ``make check-clock``). Flat timing across the levels counts the partitions' registers into the
mean as well.

=======================================  ======  =========================  ==========  ===========
Ports                                    Edge    Reference                  Input       Output
                                                                            min, max    min, max
=======================================  ======  =========================  ==========  ===========
``phy_rx_data``, ``phy_rx_lane_ok``      south   ``core_clk`` reference     650, 650
``phy_tx_data``, ``phy_lane_enable``     south   ``core_clk`` reference                 0, 650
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

**Which edge.** Every level's constraints define ``core_clk`` on the clock port and give that port, like every
other input, a ``BUFx4_ASAP7_75t_L`` driving cell. Sign-off and the flow therefore count every port delay from a
reference edge at the driving cell's input, and the edge at the block's ``core_clk`` pin comes later by that cell's
delay into the pin's load. The 650 ps of the PHY ports, the 320 ps by which the block delivers its PHY outputs and
the hold requirement below all count from that reference edge, not from the edge at the pin. Inside the slice the
same holds: its 815 ps output delay and its PHY input delays count from the slice's reference edge, 17.5 ps at SS
(10.0 ps at FF) before the edge at the slice's own pin, which leaves the slice's sign-off that much stricter than
the top's budget on the output path. The driving cells stay, as the port budgets require them of clocks too.

=======  ==============================  ==============================
Corner   Driving cell at the top's       Driving cell at the slice's
         ``core_clk`` pin, late / early  ``core_clk`` pin, late / early
=======  ==============================  ==============================
SS       18.9 / 16.1 ps                  17.5 / 12.4 ps
TT       14.1 / 12.0 ps                  12.7 / 9.4 ps
FF       11.2 / 9.6 ps                   10.0 / 7.6 ps
=======  ==============================  ==============================

Both are read from the clock paths of each level's own sign-off in signoff-clean-7 (``core_clk (in)`` in the
setup and hold reports of each corner).

The PHY launches late and captures early. Its launch is taken as a single point, 650 ps after the reference edge,
at every corner, so the minimum and maximum input delays are equal and sign-off checks hold at the PHY inputs only
against a launch at 650 ps. The hold requirement at the slice's PHY input registers, counted from the reference
edge, is derived below from the latest of those registers at SS, from run signoff-clean-7 (``make check-clock``). At FF
the clock arrives earlier, so the requirement there is smaller and the margin larger.

================================================================  ========================
Item                                                              ps
================================================================  ========================
latest PHY input register clock, SS, nominal (signoff-clean-7)    218.9
with the 5% late derate                                           229.8
hold uncertainty                                                  10
hold time of the ``SDFH`` flop at SS                              below 0, counted as 0
hold requirement from the reference edge, rounded up              240
minimum input delay                                               650
hold margin at the PHY inputs                                     410
================================================================  ========================

The top's port buffer and the wire to the slice only add to the margin and are not counted. The chip team must
check against the PHY data sheet, with the skew between the PHY's clock and the block's ``core_clk`` pin and the
wire between them included, that at every corner, counted from the reference edge:

* the PHY's latest launch reaches the block's pins no later than 650 ps after the reference edge,
* its earliest launch reaches them no earlier than 240 ps after it, the hold requirement above, which leaves the
  410 ps of margin below 650 ps,
* it captures ``phy_tx_data`` and ``phy_lane_enable`` with at most 650 ps of setup before the next reference edge,
  since the block delivers them by 320 ps (1,000 - 650 - 30),
* its hold requirement is 0 ps or less from the reference edge, since the output minimum is 0 and the 10 ps hold
  uncertainty is kept for jitter.

Counted from the edge at the block's ``core_clk`` pin, as a data sheet and the chip's clock tree give it, each
figure moves by the driving cell's delay: the input bounds come earlier and the output bounds later. With the
chip's clock reaching the pin as a ``BUFx4`` would drive it:

======================================================  ==========  ==========
Bound, from the edge at the top's ``core_clk`` pin      SS          FF
======================================================  ==========  ==========
PHY input, latest arrival at the pins (650 - late)      631.1 ps    638.8 ps
PHY input, earliest arrival at the pins (240 - early)   223.9 ps    230.4 ps
PHY output, valid at the pins by (320 - late)           301.1 ps    308.8 ps
PHY hold requirement at the pins, at most (0 - early)   -16.1 ps    -9.6 ps
======================================================  ==========  ==========

The earliest arrival at FF keeps the SS requirement, which is larger. A chip whose clock reaches the pin slower or
faster than the driving cell moves these bounds one for one, so the chip team takes its own delay from the
reference edge to the pin in place of the table's.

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
flip-flop outside the reset synchronisers is on a chain. The lengths are those that the scan shift simulation of
signoff-clean-7 shifted through the top's final netlist (``make check-scan``: every chain shifts its exact length).

==============================  ===========  ==========  ==========================
Chains (``scan_in`` and         Level        Clock       Length, flops
``scan_out`` bits)
==============================  ===========  ==========  ==========================
4k to 4k+3, slice k             slice        core_clk    514
16 to 23                        flit         core_clk    428 to 435
24 to 30                        top          core_clk    292 to 296
31                              top          apb_pclk    111
==============================  ===========  ==========  ==========================

In shift mode the tester drives both ``core_clk`` and ``apb_pclk`` at 100 MHz, with ``scan_en`` and ``scan_mode``
at 1. Every port, scan ports included, then has 40% of the 10 ns period each way (0 to 4,000 ps) against the mean
arrival of its domain, and each reset pin has one shift period. The constraints are
``constraints/mll_top/shift.sdc``. ``scan_en`` is also the test enable of every clock gate. ``scan_mode`` bypasses
both reset synchronisers, so that each reset pin drives its domain's resets directly, and the tester must hold both
reset pins steady while shifting. A ``scan_out`` bit holds the complement of its chain's data when the chain has an
odd number of inversions, because the kit's scan flop has only a ``QN`` output. In the functional mode both
``scan_en`` and ``scan_mode`` must be held at 0.

Resets
------

Each clock domain has its own active-low reset, synchronised inside on assertion and release. ``core_clk`` and
``apb_pclk`` must run while their reset is asserted.

=================  =====================================================================================
Reset              Effect alone
=================  =====================================================================================
``core_rst_n``     Must stay low for at least three ``apb_pclk`` periods (30 ``core_clk`` cycles at the rated
                   clocks), so that the APB side's two-flop synchroniser on ``apb_pclk`` always sees it
                   (specification, Core reset). The core logic is reset at the third rising edge after the pin
                   is sampled low, and leaves reset at the third edge after it is sampled high. The link is
                   initialised again at both ends, and ``ctrl_link_up`` stays low until a training completes.
                   Configuration is kept in the APB domain and reloaded without an APB write. Status and
                   counters return to 0. APB-domain registers answer throughout.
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

Reset into the flit partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flit partition's ``core_rst_n`` pin is driven by ``core_rst_q_n``, the register after the top's core reset
synchroniser, through an inverter, two ``BUFx3`` and a ``BUFx6f``. Inside the partition the pin feeds an input
buffer and a tree of 11 buffers, inverters and delay cells, at most ten deep, which ends at 64 gates that merge the
reset into the next state of 117 registers.

The partition's constraints give ``core_rst_n`` a minimum input delay of 0 ps against the partition's mean register
clock in both modes, as for its other inputs from the top (Partition port budgets). The partition's own timing
therefore launches the reset at its reference register's clock, with no clock-to-output time and no wire. At FF the
first registers that it resets are clocked 14.9 ps after that register's early clock, so with the 10 ps hold
uncertainty and a 5.8 ps hold time the path through the input buffer and one gate keeps only about 6 ps. Hold
repair therefore put two delay cells on the reset: ``hold5979`` at the clock-tree stage, in front of
``u_rx.r6_valid``, and ``hold7385`` in the routed round, between the pin and the input buffer, where it delays
every reset path. The top delivers the reset much later than the budget assumes, so in flat timing every reset path
keeps more than 70 ps of hold slack without either cell.

==============================================================  ===============  ===============
Reset timing at FF, func                                        Partition alone  Flat
==============================================================  ===============  ===============
early clock of the partition's reference register               87.8 ps          136.9 ps
reset at the partition's first cell, earliest                   88.2 ps          209.5 ps
worst hold slack of a reset path                                +31.6 ps         +106.9 ps
the same without ``hold7385`` and ``hold5979``, by subtraction  +6.2 ps          +70.8 ps
==============================================================  ===============  ===============

Times count from the ``core_clk`` pin of the level being timed. The partition-alone slack is that of
signoff-clean-8, and the other figures come from reset-trace-1 on the databases of release 1.2, whose sums equal the
record's. Of the partition's 2,594 hold buffers in release 1.2, 53 sit on nets that carry the reset, 52
``HB1xp67`` and one ``HB2xp67``, 3.106 um2 or 1.68% of the hold buffers' 184.87 um2. A cell is counted for the input
whose path through it is the worst for hold, and only two of the 53 are there for the reset. The other 51 stand
between a reset gate and its register and pad the sequencer and crossbar inputs that the same gates take.

``hold7385`` (27.9 ps at SS) is on the partition's worst setup path at release 1.2, from ``core_rst_n`` to
``replay_timeout[8]`` (func, SS, +64.8 ps in signoff-clean-8). Release 1.1 had no hold buffer on the reset tree,
and its worst reset path kept +161.5 ps (signoff-clean-7). A minimum input delay for ``core_rst_n`` taken from the
top's driver would keep the repair off the reset. From release 1.4 the partitions' reset minimum is taken so from
flat timing at FF: 120 ps in the flit partition and 85 ps in the slice, each 5 ps under the earliest arrival
(Partition port budgets, Minima at the fast corner).

Hand-off views
--------------

``make views`` writes the views of every level, and ``make views-LEVEL`` those of one, into ``build/views/LEVEL/``
for ``LEVEL`` of ``mll_lane_pair``, ``mll_flit`` and ``mll_top``. Each view is built from the level's final layout
or its constraints, and rebuilt only when the content of its inputs changes. ``views-mll_lane_pair`` and
``views-mll_flit`` also write the partition views in ``build/LEVEL/`` that the top is built on, and the hand-off
folder takes copies of them, so the chip receives the views that the top was closed against. ``make signoff``
builds them as well. In release 1.4 every view of the three levels is built from the clean run's final databases.
In release 1.3 the top was the ECO of DR-49, whose views came from the ECO's database in ``build/mll_top_eco``.

==========================  ========================================  ==========================================
File                        Contents and source                       Read back by
==========================  ========================================  ==========================================
``LEVEL.gds``               merged layout with fill cells, the        sign-off (``make signoff-LEVEL``, from
                            partitions' layouts merged at the top,    ``build/LEVEL/final.gds``. The top's run
                            a copy of ``build/LEVEL/final.gds``       reads the partitions' GDS as well)
                            from ``make gds-LEVEL``
``LEVEL.lef``               abstract. For a partition, a copy of      a partition's: the top's layout flow from
                            ``build/LEVEL/LEVEL.lef``. For the top,   ``make floorplan-mll_top`` on, and the
                            written by ``flow/common/handoff.tcl``    top's sign-off. The top's: not read back
``LEVEL_ss.lib``,           timing model of the functional mode,      a partition's: the top's layout flow (SS,
``LEVEL_tt.lib``,           one corner a session, from the            and FF from the clock tree on) and the
``LEVEL_ff.lib``            constraints without driving cells. For    top's sign-off (all three). The top's:
                            a partition, copies of its own views.     not read back
                            For the top, written by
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

Every level's views carry its spare cells (Paonia-MLL specification, section Spare cells). The netlists hold them
with their tie cells, as instances named ``spareGG_KIND_i`` at the top of each level, and the layouts hold them
placed and filled round. They change neither the LEF's pins nor the Liberty's function: in signoff-clean-8 every
level's LEF has the same pins, shapes and outline as in signoff-clean-7, and every Liberty view the same pins,
buses and count of timing arcs. A later change that uses a spare is made in metal on these views' layouts.

The kit's extraction rules hold one process model, so each level has one SPEF, named ``nominal``, which serves SS,
TT and FF alike. By default ``make check-flat-timing`` reads ``build/LEVEL/final.spef``, which the finish stage
extracts from the same database with the same rules. The constraints source the sign-off command's helper
``/opt/signoff/sdc.tcl``, which provides ``at_mean_arrival``. A chip flow without it must replace the mean-arrival
references with a clock and a fixed latency taken from the mean arrivals in the Clock section above.

Each Liberty view is written in a session that loads only its own corner, because with several corners loaded the
fast view takes the slow corner's clock-to-output and hides hold misses at the chip. In signoff-clean-6 and -7 the
flit partition's clock-to-output arcs span 127 to 357 ps in its FF view and 215 to 623 ps in its SS view.

The views carry these limits:

* The top's LEF and Liberty and every ``_pg.v`` netlist are read by no tool in the project. The chip's flow is the
  first to read them.
* The Liberty views are of the functional mode only. Scan shift at the chip must be timed with the netlists, the
  SPEF and the shift constraints.
* The top's timing model cannot carry the exceptions that name end points, which are the bounds on the crossings
  between ``apb_pclk`` and ``core_clk``. An arc that depends on them comes out tighter than sign-off, never looser.
* The kit's memories (``fakeregfile_64x64``, ``fakeram7_64x256``) have no layout and a typical timing view only.
  The block's GDS leaves them empty, and sign-off derates their timing by a further 10% at every corner, so every
  figure that passes through a memory is an estimate.

Sign-off status
---------------

Run signoff-clean-11 rebuilt every level from a fresh checkout of commit 0a5614c (release 1.4) with ``make
signoff``, which runs sign-off on each level, builds the hand-off views and then runs the project's own checks.
Sign-off gave PASS at all three levels. Setup is the worst over both modes at SS, TT and FF, hold likewise, and the
drop is the worse rail. The release runs of the same checkout are in runs/release-1.4.rst, with release 1.3's
figures beside these.

=================  =======  ===========  ===========  ===========  ==========  ===========
Level              Verdict  Setup WNS,   Hold WNS,    Static       Power, mW   Die, um2
                            ps           ps           drop, %
=================  =======  ===========  ===========  ===========  ==========  ===========
``mll_lane_pair``  PASS     +2.6         +3.3         0.39         8.4         3,595
``mll_flit``       PASS     +55.2        +4.7         0.40         24.9        10,845
top                PASS     +22.8        +5.2         1.26         68.2        66,568
=================  =======  ===========  ===========  ===========  ==========  ===========

The project's own checks pass: flat timing, the clock check with the order for hold, the cell check, the scan
shift, the unknown-state check, the check of the memories' pins and the spare-cell check. Hold buffers are 3.37% of
the design's cell area and the kit's delay cells 4.47%, each under 8% at every level. SLVT is 4.0% of the design's
cells.

Flat timing across the hierarchy, with every partition copy, extracted parasitics and 5% derates, gives these worst
slacks (signoff-clean-11, ``make check-flat-timing``).

================  ==========  ==========
Mode, corner      Setup, ps   Hold, ps
================  ==========  ==========
func, SS          +33.9       +25.6
func, FF          +121.6      +8.1
shift, SS         +659.2      +25.6
shift, FF         +1346.1     +8.1
================  ==========  ==========

Open items
----------

The sign-off pending list is empty: the locked aspect-ratio goal, which stood there until signoff-clean-6, now
names the figures that the run measures and passes at 2.891 in signoff-clean-11 (2.894 in signoff-goals-1).

The Paonia-MLL specification, section Open points, keeps these points open:

* The regfiles' clock gates take their 43 mW off the workload because the workload never selects the deskew path;
  with deskew in use each regfile of that lane is clocked every cycle again.
* The top's register branch follows the tree builder's clustering below its given BUFx12f levels and leaves. The
  clock order of the hold plan is checked with a 5 ps margin and kept 10.8 ps in signoff-clean-11.
* The crossbar band routes with one gcell edge of margin, and the band cannot grow without taking the die over its
  area limit.
* About half of the domain's skew lies inside the slice, between the delay-line registers of the flop bypass and
  the slice's other registers. The skew is 82.2 ps in signoff-clean-11, 17.8 ps under the limit.
* The slice keeps +2.6 ps of setup on its PHY output path at SS and +3.3 ps of hold on the same path in scan shift
  at FF, so the window for the PHY branch of the tree is about 6 ps wide.
* The top's own hold keeps +5.2 ps, on a crossbar register into a slice's crossbar input.
* The transmit pipeline model lets a new payload take a sequence number at the edge of a nak decision, which the
  design does not.
* Mutants that sign-off draws and no run catches, each argued equivalent in the specification's Verification
  section: bit 7 of the flit partition's replay offset (proved), the reset values of ``next_seq``,
  ``replay_timeout`` and ``decay_timer``, a delay-line clock gate's test enable, the marker register's load
  enable and the search candidate at a clear.
