Project checks
==============

Paonia-MLL is signed off level by level. Sign-off times each level alone, reads a partition at the top through its
timing view, and counts utilisation over the bounding box and clock figures over one level's registers. The
project's own checks measure the design as a whole: flat timing across the hierarchy, the ``core_clk`` tree from
the top pin to every sink, utilisation, Vt mix and hold buffers of every level, the scan chains and the state of the
control outputs after reset. Each check is a make target in ``mk/checks.mk`` and a script in ``scripts/``. It prints
a PASS or FAIL line for each item and a last line for the whole check, and exits non-zero on a miss. A missing input
file, a report line that is not understood, a crash or a time-out fails the check.

=====================  ===============================  ===================================================
Target                 Script                           Limits, as the specification names them
=====================  ===============================  ===================================================
``check-flat-timing``  ``check_flat_timing.tcl``        setup and hold slack not negative at SS and FF, in
                                                        ``func`` and ``shift``
``check-clock``        ``check_clock.tcl``              insertion at most 595 ps, skew at most 100 ps,
                                                        every clock latency budget figure within 25 ps,
                                                        the order for hold with its margin
``check-cells``        ``check_cells.py``               SLVT at most 35% of cells, hold buffers under 8% of
                                                        cell area
``check-scan``         ``check_scan.py``                every chain shifts its exact length
``check-xprop``        ``check_xprop.py``               no control output unknown after reset
``check-nested-pins``  ``check_nested_pins.py``         every M4.W.3 marker of the top's sign-off lies on a
                                                        pin of a memory that has no layout
=====================  ===============================  ===================================================

``make -k checks`` runs all six. Build products go to ``build/checks/``.

Inputs
------

The checks read the routed layouts by default: ``build/LEVEL/final.v``, ``final.def`` and ``final.spef``, which the
finishing stage of the layout flow writes. ``LAYOUT`` names another stage. ``PARASITICS=estimate`` times the placed
databases (``LAYOUT`` then defaults to ``4_place``). For every stage other than ``final``, ``check-estimate`` reads
each level's DEF in OpenROAD, writes its netlist without physical cells and, with ``estimate_parasitics
-placement`` and the flow's wire RC, a SPEF of estimated parasitics (``build/checks/estimate/LAYOUT/``). Without
``PARASITICS=estimate`` the flat checks want extracted SPEF and fail where it is missing. ``SPEF_LEVEL`` names a
SPEF other than ``build/LEVEL/LAYOUT.spef``. The kit has one set of extraction rules, so both corners read the same
SPEF.

``LAYOUT_LEVEL`` and ``PARASITICS_LEVEL`` set one level apart from the others. A top at global route can then be
read with estimated parasitics inside the routed partitions and their extracted SPEF::

   make -k checks LAYOUT_mll_top=6_groute PARASITICS_mll_top=estimate

Flat timing
-----------

``check-flat-timing`` runs OpenSTA once for each corner and mode, four sessions in all. Each session reads the SS or
FF Liberty of the LVT and SLVT cells and the memories, the three netlists, links ``mll_top`` and reads the top's SPEF
and each partition's SPEF with ``-path`` for every copy (``u_lane_pair0`` to ``u_lane_pair3``, ``u_flit``). It then
reads the top's constraints of the mode (``constraints/mll_top/func.sdc`` or ``shift.sdc``), which carry the 5%
early and late derates. The memories have a typical view only, so their cells are derated by a further 10% both
ways, as sign-off does.

A tree is taken as built when no net drives more than 100 register clock pins. Clocks are then propagated and
``clock_tree_built`` is set before the constraints are read, so that the port budgets count from the mean clock
arrival as in sign-off. Without a tree the clocks stay ideal, which the output notes, and a run with extracted
parasitics fails. Each session judges these items:

* every driver of a loaded net carries parasitics,
* every register clock pin has a clock,
* setup WNS is not negative,
* hold WNS is not negative.

TNS is printed beside each WNS. Each session's log, ``build/checks/flat_timing/MODE_CORNER.log``, lists the five
worst setup paths of each path group by start point, end point and slack (``worst setup paths:``), then the worst
setup and hold paths in full.

Clock tree and latency budget
-----------------------------

``check-clock`` reads the flat design as above, at SS in ``func``. Its sinks are every edge-triggered register
clocked by ``core_clk`` (clock gates are not sinks) and the clock pins of every memory (``clk`` of the replay SRAMs,
``rclk`` and ``wclk`` of the deskew regfiles). The arrival at each sink is counted from the clock port, so it
includes the delay that the driving cell of the constraints adds on the port's net.

=============  ================================================================================================
Figure         Measured as
=============  ================================================================================================
insertion      the latest late arrival at any sink, derates included
skew           the spread of the arrivals midway between early and late, over all sinks
budget         each sink's midway arrival against the figure of its budget row, from the top pin and from its
               partition's own pin
order          for each row of ``doc/clock_order.csv``, the earliest midway arrival of the later budget row less
               the latest of the earlier row, at least the row's margin (flat timing only)
=============  ================================================================================================

A partition's own pin is taken at the first cells on its clock net inside the partition.

The budget figures are read from ``doc/clock_budget.csv`` and nowhere else. Each row gives the level, the sinks,
the insertion delay from the top pin and from the level's own pin, and a selection that names the sinks.

================================  =============================================================================
Selection                         Sinks
================================  =============================================================================
``clock_pin C``                   the clock pin of each partition copy that matches ``C``
``registers P``                   the top's registers whose names match ``P``
``port_registers C P...``         the registers of copies ``C`` that drive or load the partition pins that match
                                  the patterns (``phy_tx_data*``)
``macros C``                      the memory clock pins in copies ``C``
``partition_registers C P...``    the registers of copies ``C`` whose names inside the partition match the
                                  patterns (``u_lane_*.u_delay.g_stage*``)
``rest C``                        the registers of copies ``C`` (or ``top``) that no other row takes
================================  =============================================================================

The order for hold is read from ``doc/clock_order.csv``: each row names two budget rows as ``level: sinks`` and
a margin in ps. It holds the top's crossbar and sequencer registers at least 5 ps ahead of the crossbar- and
sequencer-facing registers of both partitions (Clock latency budget, Order for hold). A row that names no budget row
fails before the design is read.

Rows are matched in the order of the table. Every sink must belong to a row. Before the design is read, the check
also holds each partition row's own-pin figure to its top-pin figure less that of the partition's clock pin, so a
figure typed wrong fails at once.

``PARTITION=mll_lane_pair`` or ``PARTITION=mll_flit`` reads one routed partition alone with its own constraints.
Only the rows of that partition are judged, and only against their own-pin figures. Insertion and skew from the
partition's pin are printed without a verdict, because the domain's limits count from the top pin.

Cells, Vt and hold buffers
--------------------------

``check-cells`` reads the DEF of each level and the LEF sizes of the kit's cells, the memories and the partitions'
abstracts.

==============  ================================================================================================
Figure          Measured as
==============  ================================================================================================
utilisation     area of the cells, taps and macros (no fill or decap cells) over the core, the bounding box of
                the rows. At the top the partitions count as macros. No limit applies after the floorplan.
SLVT share      cells whose names end in ``_SL`` over all standard cells other than taps, fill and decaps
hold buffers    area of the instances named ``hold*``, the names that ``repair_timing -hold`` gives its buffers,
                over the area of the same standard cells
==============  ================================================================================================

Each figure is given for every level and, with each partition counted once for every copy, for the whole design.
The limits apply to both.

Scan chains
-----------

``check-scan`` traces every chain of every level from its ``scan_in`` bit through buffers and inverters to the
scan input of the next flop, into a partition's chain where the top passes one through, and out at the
``scan_out`` bit of the same number. A chain that forks, ends or leaves a scan flop unchained fails. The length
that the simulation expects is the one in the chain report of the placement stage (``build/LEVEL/4_place.log``),
and a note is printed where the netlist holds another. For chains 0 to 23 of the top it is that of the partition's
chain.

Each level is then simulated in the four-state simulator of ``tools/tools.mk`` with the kit's cell models, specify
paths off (``SIM_NETLIST_RUN`` in ``tools/netlist_sim.mk``). The models are run-time copies under
``build/checks/scan/models/``, made from the kit's RVT models with the L and SL names. Their flop outputs get 10 ps
of delay, because with zero-delay clock buffers a flop could otherwise take its neighbour's new value on the same
edge. The top is simulated with both partitions' netlists. With ``scan_en`` and ``scan_mode`` high, a random
pattern of the longest chain's length and 48 more bits is shifted into every chain at 100 MHz. A chain passes when
its ``scan_out`` stays unknown for exactly its length in shifts and then gives each ``scan_in`` bit of that many
shifts before, inverted where the chain holds an odd number of inversions (``SDFHx*`` has only ``QN``).

Reset and unknown states
------------------------

``check-xprop`` simulates the netlists of all three levels from an unknown start in the four-state simulator, with
the same cell models. The final netlists are used by default, and ``LAYOUT=synth`` takes the synthesised ones. Every
input is held at 0, except ``phy_rx_lane_ok`` at all ones. ``core_clk`` runs at 1 GHz and ``apb_pclk`` at 100 MHz.
Both resets are low for the first 60 ns and high until 460 ns. The control outputs (``ctrl_tx_ready``,
``ctrl_rx_valid``, ``ctrl_link_up``, ``phy_lane_enable``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``) are sampled at
every falling ``core_clk`` edge from 45 ns, when both resets have acted, and none may be unknown. The count of
unknown samples before 45 ns is printed, which shows that the run starts from unknown state. ``XPROP_INPUTS`` names
a file of port values (``PORT VALUE`` a line) in place of the defaults.

Top-level testbench
-------------------

The testbench in ``tb/`` drives ``mll_top`` against a behavioural far end built to the specification, through two
lane channels that model flight, skew, bit offset, stuck bits and header corruption. ``make sim`` builds it in
Verilator and runs each run below, ``make sim-4state`` runs the same runs in the four-state simulator, and sign-off
runs the list in ``design.json`` and ``signoff/designs/*.json``, which is the same except for ``done_ack``.
Sign-off allows twelve runs, so ``far_give_up`` begins with the lane drops of the former ``lane_drop`` run.

================  ============================================================================================
Run               Stimulus
================  ============================================================================================
``workload``      sustained traffic at full and half width: throughput and latency figures, and a far end
                  that grants 130 credits too many at full rate, against which the near end must keep the
                  payload it holds and send none
``crc_replay``    corrupted flits both ways, lost naks, bad flits, replay failures through fallback levels 1
                  to 3 and the give-up, and the level's return to 0 after 65,536 cycles
``ack_refresh``   replayed flits carry the ack of their own time, and acks held back until a timer or nak
                  replay starts are let through at once, ahead of the replay pointer (full width)
``core_reset``    core reset alone at three phases in mid-traffic, with a far end that abandons a training
``lane_stuck``    stuck bits on each lane in turn
``half_low``,     half width from the first training on lanes 0 to 3 and 4 to 7, corrupted flits both ways,
``half_high``     acks ahead of timer and nak replays as in ``ack_refresh``, scattered lane sets
``skew_deskew``   skew through the deskew buffer up to 48 cycles
``apb_reset``     APB reset alone, a core reset with accesses in its first cycles, a far end reset
``offsets``       every bit offset of both lanes of every slice, latency at skews within the bypass
``far_retrain``   retrains from either end, a far end short of credit and then granting 130 credits too many,
                  ``CTRL.link_enable`` low, long channels
``far_give_up``   a lane drops at either end, the far end falls silent under traffic, returns and is ignored
                  until a ``RETRAIN`` request, then gives up at fallback level 3 after its own replay failures
``done_ack``      the far end retrains under traffic with its marker slots moved, so that this end is still in
                  DONE when the far ACTIVE marker arrives and takes acks until its own ACTIVE marker. Once
                  the ack bound has passed since the first flit that carried an ack, no payload flit
                  numbered at or before it may be sent. The run failed on the frozen RTL, whose replay
                  sent the entry that it had read before that ack came (DR-32)
================  ============================================================================================

These checks act in every run:

* Payloads both ways arrive exactly once, in order and intact (scoreboards), and no control output is unknown
  after its reset.
* Retrain duration. For every training that completes, S is the earlier of the two ends' last restarts (the near
  end's from its first training word at the pins, at S + 4, and the far end's taken the same way). Each end is
  complete 6 cycles after its PHY input samples the last bit of the far ACTIVE marker on the latest lane of the set,
  and the later of the two must be at most S + 1,734 + 5L, with L = 8 + f and f the largest flight of either
  direction. A training in which the second end restarts more than 134 + L cycles after S was started by one end
  alone (``CTRL.link_enable`` low, a ``RETRAIN`` request after a give-up while the far end trains on) and is not
  bounded. Each run prints how many trainings were bounded, their smallest margin, and how many were not.
* Ack during a replay. Every far-end flit carries a mark on its last word through the up channel, so the edge at
  which the PHY samples its last bit on the latest lane is known. No payload flit whose sequence number s has
  ``(A - s) mod 256`` at most 63 may be sampled on ``phy_tx_data`` more than 12 cycles (full width) or 15 (half
  width), 2 more through the deskew buffer, after that edge for an ack or nak A. Flits that the channel damaged
  are not counted, nor are acks that reach the pins while this end trains or after a change of the channel's
  timing. A far end whose nak names ``expected`` - 1 cannot ack ahead of the replay that its nak starts, so for
  the nak replays of ``ack_refresh`` and the half-width runs the far end's nak names the ack that it holds back.
  Each of these segments must see an ack 16 or more ahead of the last replayed flit on the pins, which is ahead of
  the replay pointer at either width.

``far_give_up`` checks the give-up of the interface, section Give-up, twice: against a far end held in reset and
against a far end that gives up at fallback level 3 at edge F. From the restart R at the pins it requires
``ctrl_link_up`` high and every candidate lane enabled up to edge G = R + 32,768, both low from G + 1 for 400
cycles, ``apb_irq`` low before G and high by the fourth rising ``apb_pclk`` edge after G, exactly three more
trainings whose first markers fall 8,192 cycles apart, ``STATUS`` with ``link_up`` 0, phase 7 and fallback 0,
``RETRAINS`` 4 more than before R, and ``IRQ_STATUS[0]`` set and cleared by a write of 1. Against the far end at
level 3 the first of the four trainings can end early, on too few lanes once the lane test meets the silent lanes,
so G is taken from the fall of ``ctrl_link_up``, must be at most F + 32,768 and must fall 8,192 cycles after the
last restart. A restart inside a training shows at the pins only through the next marker with count 1, so those
restarts are checked to the marker slot (64 cycles), and R and G to the cycle.

Each new check was seen to fail (run mutants-3): the give-up and ack checks on the RTL before the give-up and
replay-pointer rules, and the retrain bound against a far end that waits 400 cycles more in CHECK
(``+fault=slow_check``).

Failing cases
-------------

Each check was run once on a bad input from ``tests/cases/`` and failed, in run checks-1 (the order check in run
top-tree-1).

======================  ======================================================  ====================================
Check                   Case and command                                        Result
======================  ======================================================  ====================================
``check-flat-timing``   ``flat_timing_tight_setup/func.sdc``, the functional    ``FAIL func ss setup: WNS -176.4
                        constraints with 300 ps of setup uncertainty:           ps, TNS -85360.0 ps``
                        ``make check-flat-timing PARASITICS=estimate
                        FLAT_SDC_func=... FLAT_MODES=func FLAT_CORNERS=ss``
``check-clock``         ``clock_budget_wrong_figure/clock_budget.csv``, the     ``FAIL check_clock: budget row
                        slice's internal registers at 59 ps in place of 95      'slice internal registers ...'
                        at their own pin: ``make check-clock                    gives 59 ps at its own pin, but
                        PARASITICS=estimate CLOCK_BUDGET=...``                  215 - 120 ps``
``check-clock``         ``clock_budget_delay_line_row/clock_budget.csv``, the   ``FAIL budget slice, flop bypass
                        slice's delay-line registers at 180 ps, a row that      delay-line registers: 3584 of
                        selects partition registers by name: ``make             3584 sinks more than 25 ps from
                        check-clock CLOCK_BUDGET=...`` on route-mll_top-5       180 ps``
``check-clock``         ``clock_order_reversed/clock_order.csv``, the slice's   ``FAIL order slice: crossbar- and
                        crossbar-facing registers asked to come 5 ps before     sequencer-facing port registers (latest
                        the top's crossbar registers: ``make check-clock        218.3 ps) before top: crossbar registers
                        CLOCK_ORDER=...`` on top-tree-1                         (earliest 193.9 ps): -24.4 ps, at least 5
                                                                                ps``
``check-cells``         ``cells_slvt_and_hold/mll_top.def``, a small top with   ``FAIL mll_top: SLVT 44.4% of
                        four SLVT cells of nine and three hold buffers:         cells``, ``FAIL mll_top: hold
                        ``make check-cells LAYOUT=4_place                       buffers 28.30% of cell area``
                        CELLS_DEFS=mll_top=...``
``check-cells``         ``cells_rvt_hold/mll_top.def``, the same top in LVT     ``FAIL mll_top: hold buffers
                        with three RVT hold buffers: ``make check-cells         35.59% of cell area``
                        LAYOUT=4_place CELLS_DEFS=mll_top=...``
``check-scan``          ``scan_skipped_flop/edit.json``, a run-time copy of     ``FAIL trace mll_lane_pair chain 1:
                        the slice netlist in which the 12th flop of chain 1     2 scan loads after ...``,
                        takes the 11th flop's scan input: ``make check-scan     ``FAIL mll_lane_pair chain 1: 514
                        LAYOUT=4_place SCAN_EDIT=...``                          flops, 20 of 562 shifts wrong``
``check-xprop``         ``xprop_unknown_lane_data/inputs.txt``, unknown         ``FAIL ctrl_link_up: unknown at 278
                        ``phy_rx_data``: ``make check-xprop LAYOUT=synth        falling edges, first at 182.0 ns``
                        XPROP_INPUTS=...``                                      and three more outputs
======================  ======================================================  ====================================

The budget comparison itself failed on real layouts in run checks-2 (below), which a wrong figure in the table
would also cause.

Results
-------

Run checks-1 read the levels as placed, with estimated parasitics, and each routed partition alone for the clock
check. It found no routed top for the default inputs.
Run checks-2 read the two routed partitions with their extracted SPEF and the top at global route, after its clock
tree, with parasitics estimated from placement.

=====================  ===========================================================================================
Check                  Result
=====================  ===========================================================================================
``check-flat-timing``  checks-2: FAIL. Setup at SS in ``func`` misses by 13.3 ps (TNS -3452.6 ps) on
                       ``phy_tx_data``, and hold at FF misses by 3.4 ps in ``func`` (TNS -25.7 ps) and 10.4 ps in
                       ``shift`` (TNS -1162.1 ps) at the slices' PHY input registers. Setup at FF (+84.6 ps, +1600.8
                       ps), ``shift`` at SS (+1272.2 ps setup, +24.5 ps hold) and hold in ``func`` at SS (+25.8 ps)
                       are met. Every loaded net carries parasitics.

                       checks-1, placed, ideal clocks: setup met in all four sessions, hold met at SS (+23.5 ps,
                       +13.0 ps) and missed at FF by 15.7 ps in both modes, on the deskew regfiles' read address
                       before any hold repair. Routed inputs: FAIL, no ``build/mll_top/final.v``.
``check-clock``        checks-2: insertion 295.0 ps, PASS. Skew 118.2 ps, FAIL, from the replay SRAM clock pins
                       (154.7 ps) to the slices' internal registers (272.9 ps). Budget rows within 25 ps: the top's
                       registers (197 to 209 ps against 220), the deskew regfiles (221 to 232 against 210) and the
                       slices' crossbar-facing registers (235 to 245 against 230). Rows missed: slice clock pins
                       145 to 151 ps (120), flit clock pin 79 ps (150), PHY output registers 205 to 216 ps (180),
                       PHY input registers 235 to 245 ps (190), slice internal registers up to 273 ps (215), flit
                       registers 197 to 220 ps (230 and 240) and replay SRAM clock pins 155 to 157 ps (230).

                       checks-1, each routed partition alone against its own-pin figures: in the slice, 9 of 375
                       crossbar- and sequencer-facing registers lie more than 25 ps before 110 ps (84 to 89 ps),
                       and the other rows are met (PHY output registers 55 to 60 ps against 60). In the flit
                       partition the SRAM clock pins are met (78 to 80 ps against 80) and every register lies 120 to
                       143 ps from the pin, against 80 and 90.
``check-cells``        checks-2: PASS. Utilisation 57.4% (slice), 56.8% (flit), 50.0% (top with its partitions).
                       SLVT 5.3%, 1.4% and 7.7%, and 5.0% over the whole design. Hold buffers 3.99%, 7.63% and
                       0.15% of cell area, and 3.96% over the whole design. checks-1, placed: SLVT 1.2%, hold
                       buffers 0.04%.
``check-scan``         checks-2: the slice's 4 chains (514 flops), the flit partition's 8 (428 to 435) and the top's
                       own 8 (294 on ``core_clk``, 111 on ``apb_pclk``) PASS. Chains 0 to 23 of the top FAIL, since
                       the laid-out top ties ``scan_out[23:0]`` low and leaves the partitions' ``scan_out`` open.
                       The RTL now passes those chains to the top's ports. Synthesised from it into
                       ``build/checks/synth_top`` and simulated inside the routed partitions, the top shifted
                       chains 0 to 23 their exact length (its own chains are stitched only in the layout).
``check-xprop``        checks-2, checks-1 on the synthesised and on the placed netlists: PASS. Routed inputs in
                       checks-1: FAIL, no final top netlist.
=====================  ===========================================================================================

Not checked
-----------

* Flat timing reads one corner a session and does not judge recovery, removal or clock gating checks beyond what
  OpenSTA reports as setup and hold.
* The scan simulation is functional. Shift timing is left to flat timing in ``shift``.
* The reset run drives idle inputs only. It does not show that the outputs stay known under traffic.
* Hold buffers are recognised by name. A buffer that another repair inserts on a hold path is not counted.
* A top read from its DEF at global route has parasitics estimated from placement, not from its route guides.
* The testbench judges round-trip samples by the near end's phase as its markers show it at the pins, which lags the
  state by up to a marker period, so ``ROUND_TRIP`` is checked exactly only while every sample of a training is
  equal, as it is on fixed wires.
* No run takes acks in the cycles between a completion in DONE and the end's first flit on purpose. A slice mutant
  reached that case and failed the ack check there (run mutants-3), and the design without it was never driven into
  it.
* The exact times of the restarts inside a training are checked only to the marker slot.

Memory pins inside the partitions
---------------------------------

The kit's memories (``fakeregfile_64x64``, ``fakeram7_64x256``) have no layout. A partition's own sign-off takes
them as their LEF pins, so the vias of the partition's grid that land on their M4 supply bars merge with the bars.
The top's sign-off reads the partitions' GDS, in which the memories are empty, and adds no pins for a memory nested
in a partition, so each such via stands alone on M4, 0.096 um tall, and breaks M4.W.3 (an even multiple of the
minimum width). ``check-nested-pins`` reads the sign-off's violation list of the top
(``build/signoff/mll_top-final/drc/violations.txt``), places the memories' LEF pins through the partitions'
final DEFs and the top's, and fails on any marker of the rule that lies off those pins. On the markers of
route-mll_top-5 it passes with all 195 on regfile pins; given the flit partition's DEF and SRAM LEF alone, it
fails with 195 of 195 off the pins.
