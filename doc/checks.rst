Project checks
==============

Paonia-MLL is signed off level by level. Sign-off times each level alone, reads a partition at the top through its
timing view, and counts utilisation over the bounding box and clock figures over one level's registers. The
project's own checks measure the design as a whole: flat timing across the hierarchy, the ``core_clk`` tree from
the top pin to every sink, utilisation, Vt mix and hold buffers of every level, the scan chains, the state of the
control outputs after reset and the spare cells. Each check is a make target in ``mk/checks.mk`` and a script in
``scripts/``. It prints a PASS or FAIL line for each item and a last line for the whole check, and exits non-zero on
a miss. A missing input file, a report line that is not understood, a crash or a time-out fails the check.

=====================  ===============================  ===================================================
Target                 Script                           Limits, as the specification names them
=====================  ===============================  ===================================================
``check-flat-timing``  ``check_flat_timing.tcl``        setup and hold slack not negative at SS and FF, in
                                                        ``func`` and ``shift``
``check-clock``        ``check_clock.tcl``              insertion at most 595 ps, skew at most 100 ps,
                                                        every clock latency budget figure within 25 ps,
                                                        the order for hold with its margin
``check-cells``        ``check_cells.py``               SLVT at most 35% of cells, hold buffers and delay
                                                        cells by type each under 8% of cell area
``check-scan``         ``check_scan.py``                every chain shifts its exact length
``check-xprop``        ``check_xprop.py``               no control output unknown after reset
``check-nested-pins``  ``check_nested_pins.py``         every M4.W.3 marker of the top's sign-off lies on a
                                                        pin of a memory that has no layout
``check-spares``       ``check_spares.py``              every planned spare group placed, tied, unloaded and
                                                        within its planned reach
=====================  ===============================  ===================================================

``make -k checks`` runs all seven. Build products go to ``build/checks/``.

``check-base-LEVEL`` (``check_base.py``) holds a level's final DEF, GDS and netlist to the SHA-256 sums of a
release record (``BASE_RECORD``). A metal-only change runs it on the partitions that its ECO leaves alone, and
``make base-LEVEL`` on the base that it rebuilds. ``make rebuild-1.3`` holds every level of release 1.3, rebuilt from
its commits, to runs/release-1.3.rst in the same way. The sums table may carry a note column after the sum.

Two reports measure power and area without a verdict, and fail on a file or cell that they cannot read:
``make report-power-area`` (``power_area.py``) gives each level's and the design's cell area by function,
leakage at SS by Vt flavour and the share of registers behind a clock gate, and ``make report-hold-groups``
(``hold_groups.py``) counts each level's delay cells by the path group that they serve. The specification's
section Power and area gives their rules. ``scripts/drc_windows.py`` finds the windows that each of sign-off's DRC
draws took from the clips that it leaves, and with ``--wiring`` each draw's share of the signal wire length, split
at the window boundaries (cases in ``make check-drc-windows-cases``).

Inputs
------

The checks read the routed layouts by default: ``build/LEVEL/final.v``, ``final.def`` and ``final.spef``, which the
finishing stage of the layout flow writes. The top is the tree's own in ``build/mll_top``, unless
``RELEASE_TOP=eco`` names a metal-only change's top in ``build/mll_top_eco`` (written by its metal-only stage, and its
scan chains reported by its base's placement). ``LAYOUT`` names another stage. ``PARASITICS=estimate`` times the placed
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
delay cells     area of all the kit's delay cells (``HB*``) under any name, over the same area. Hold repair may
                resize port buffers into them as well as insert them.
==============  ================================================================================================

Each figure is given for every level and, with each partition counted once for every copy, for the whole design.
The limits apply to both.

Spare cells
-----------

Every level carries groups of spare cells for metal-only fixes. The plan sets them in two tables:
``doc/spares.csv`` gives each group's level, two-digit number, centre in die coordinates, clock domain and
whether its flip-flops hang on that domain's tree or are tied (``Flop clock``), and
``doc/spare_cells.csv`` gives the kinds of cell in every group of a level, their library cell, how many a group
holds and their reach. A spare is named ``spareGG_KIND_i`` at the top of its level (``spare03_nand2_1``,
``spare12_flop_0``), with ``i`` counted from 0 within the group and kind. Any other ``spare*`` name fails.

``check-spares`` reads the DEF of each level as ``check-cells`` does (``LAYOUT`` and ``LAYOUT_LEVEL`` select the
stage) with the LEF of the kit's cells, the memories and the partitions' abstracts. It judges these items:

==============  ================================================================================================
Item            Rule
==============  ================================================================================================
groups          every planned group holds every kind in its planned count and cell, each cell within 15 um of
                the group's centre. A ``spare*`` instance that the plan does not name fails, as does a level
                with no group planned.
tied inputs     every input pin of a spare other than the ``CLK`` of a flip-flop on the tree is on a net driven by
                a tie cell of its own group (``L`` of ``TIELOx1``, ``H`` of ``TIEHIx1``). The clock gate's
                ``CLK`` is tied like any other input, as are the ``CLK`` pins of a group whose flip-flops are
                planned tied.
clock pins      the ``CLK`` pin of each ``flop`` and ``dff`` spare of a group on the tree is traced back through
                buffers, inverters
                (``BUF*``, ``INV*``, ``CKINV*``, ``HB*``) and clock gates (``ICG*``, ``GCLK`` to ``CLK``)
                to the clock port that its group names
free outputs    no spare output is loaded. It is unconnected, or on a net with no other pin and no port.
                A tie cell loads only spare inputs of its own group.
reach           for each kind other than the tie cells, the distance from every standard cell of the level to
                the nearest spare of that kind is at most the kind's reach. Fill, decap and tap cells, the
                spares themselves, memories and partitions are left out.
==============  ================================================================================================

Distances are straight lines between cell centres. The 15 um allow for legalisation, which moves the cells of a
group off the three short rows in which the placement script sets them. For each level the check prints the
largest distance for each kind and the cell where it occurs, then one summary line with the groups and cells
found, their area and its share of the standard-cell area as ``check-cells`` counts it (fill, decap and tap cells
left out, spares included), and the largest reach against its limit.

A spare that a change has taken is a spare no more. The change's ``eco/NAME/spares_used.csv`` (``SPARES_USED``,
with ``RELEASE_TOP=eco`` only) names each with its level, release and use. Such a cell must be in use, with an input off its group's ties
or a loaded output, and is left out of the rules for tied inputs and free outputs and out of the reach, which the
remaining spares must keep.

The check judges the plan alone. Timing, connectivity in general, placement legality and DRC of the spares are
left to sign-off. ``SPARES_PLAN``, ``SPARE_CELLS``, ``SPARES_LEVELS`` and ``SPARES_DEFS`` (``LEVEL=FILE``, as
``CELLS_DEFS``) name other inputs. On the top's routed DEF (1.2 million components) the check took 3.3 s to 3.7 s
in run checks-spares-1.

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
lane channels that model flight, skew, bit offset, stuck bits, header corruption and a bit inverted in the last word
of every flit on one lane. ``make sim`` builds it in Verilator and runs each run below, ``make sim-4state`` runs the
same runs in the four-state simulator, and sign-off runs the first twelve, the list in ``design.json`` and
``signoff/designs/*.json``. Sign-off allows twelve runs, so ``far_give_up`` begins with the lane drops of the former
``lane_drop`` run, and the runs from ``done_ack`` on run in ``make sim`` and CI alone. For the same reason
``far_give_up``, ``far_retrain``, ``skew_deskew``, ``apb_reset`` and ``lane_stuck`` hold one case each of
``far_idle``, ``stale_far_init``, ``set_skew``, ``far_flits_bad`` and ``short_select``. The 12,000-cycle absence of ``far_idle``, the later cases of
``set_skew`` and the bad lane 2 of ``far_flits_bad`` run in ``make sim`` and CI alone.
``make sim SIM_TOP=mll_top_rt`` builds the same testbench around the extended-reach top (define ``MLL_RT``) in
``build/sim_rt``. There the testbench expects that top's ``ID`` and ``CREDIT_INIT`` reset, its far end allows a
credit room of 1 to 128 and 128 outstanding flits, and the ack checks cover a window of 128 flits.

==================  ============================================================================================
Run                 Stimulus
==================  ============================================================================================
``workload``        sustained traffic at full and half width: throughput and latency figures, and a far end
                    that grants 130 credits too many at full rate, against which the near end must keep the
                    payload it holds and send none
``crc_replay``      corrupted flits both ways, lost naks, bad flits, replay failures through fallback levels 1
                    to 3 and the give-up, a restart 65,534 cycles into ACTIVE that keeps level 1, and the
                    level's return to 0 after 65,536 cycles
``ack_refresh``     replayed flits carry the ack of their own time, and acks held back until a timer or nak
                    replay starts are let through at once, ahead of the replay pointer (full width). Last, one
                    payload on an idle link loses its ack and nak, and the timer alone must replay it exactly
                    ``ROUND_TRIP`` + ``REPLAY_TIMER`` + 3 cycles after its first copy at the pins
``core_reset``      core reset alone at three phases in mid-traffic, with a far end that abandons a training,
                    and a fourth at the check of a corrupted far flit, after which a far DONE marker follows
                    each far MASK or DONE marker by two cycles
``lane_stuck``      stuck bits on each lane in turn. Last, the second case of ``short_select``: trainings that fail
                    at SELECT after a link at full width, with ``STATUS.half_width`` read 0
``half_low``,       half width from the first training on lanes 0 to 3 and 4 to 7, corrupted flits both ways,
``half_high``       acks ahead of timer and nak replays as in ``ack_refresh``, scattered lane sets. ``half_low``
                    first retrains while far payloads repeat a rotated marker word on lanes 0 and 1:
                    ``ctrl_link_up`` stays high, one training, lanes 0 to 3 again
``skew_deskew``     skew through the deskew buffer up to 48 cycles, then up lanes 0 to 3 and 4 to 7 in two
                    windows of four, 56 to 60 cycles apart: G, the lane set and ``LANE_DELAY`` must come from
                    the window of lane 0, which wins the tie. Last, the first case of ``set_skew`` as a retrain:
                    lane 7 in G and F but outside the lane set of lanes 0 to 3, and a receive latency of 7
                    cycles from the latest lane of the set
``apb_reset``       APB reset alone, a core reset with accesses in its first cycles, a far end reset at half
                    width that keeps payloads held ahead of the header stage and grants no credit at first.
                    Last, the first case of ``far_flits_bad``: every far flit bad on up lane 7, and the link
                    must come back on lanes 0 to 3 at fallback level 1
``offsets``         every bit offset of both lanes of every slice, latency at skews within the bypass
``far_retrain``     retrains from either end, a far end short of credit and then granting 130 credits too many,
                    ``CTRL.link_enable`` low, a stale far marker in place of the ACTIVE marker, a far end that
                    abandons DONE and echoes this end's first marker late, long channels. Last, the case of
                    ``stale_far_init`` on the default channels: a far end reset, then a far retrain with lane
                    5 in its ``LANE_DISABLE``, in which ``ctrl_link_up`` stays high
``far_give_up``     a lane drops at either end, the far end falls silent under traffic, returns and is ignored
                    until a ``RETRAIN`` request. It then goes to IDLE under traffic for 2,500 cycles, and the
                    link must come back on lanes ff at fallback level 0 with ``ctrl_link_up`` high, as in
                    ``far_idle``. Last, the far end gives up at fallback level 3 after its own replay failures
``done_ack``        the far end retrains under traffic with its marker slots moved, so that this end is still in
                    DONE when the far ACTIVE marker arrives and takes acks until its own ACTIVE marker. Once
                    the ack bound has passed since the first flit that carried an ack, no payload flit
                    numbered at or before it may be sent. The run failed on the frozen RTL, whose replay
                    sent the entry that it had read before that ack came (DR-32)
``replay_level``    three far core resets of 700 cycles with payloads outstanding must leave full width at
                    fallback level 0; replay failures at each end in turn, in both orders, must end on a lane set
                    that both ends share, with no give-up
``payload_sync``    far payloads whose lane words are marker words with init, on the lane listened to and, rotated,
                    on lanes 1 to 6 or 2 to 4 through a retrain: ``ctrl_link_up`` stays high, one training, no
                    initialisation
``echo_phases``     a lane-status drop at each of the 64 phases of this end's marker slot: the count-1 marker
                    echoes 0
``apb_irq``         an APB reset after a give-up with the interrupt enabled, and at power-up: ``apb_irq`` low with
                    ``apb_pready`` from the second edge (registers start at 1)
``port_ready``      retrains with the far marker slots 30 to 60 cycles behind, a give-up and ``RETRAIN``, a far
                    initialisation: no transfer before the far ACTIVE marker is received, ``ctrl_tx_ready`` low
                    while ``ctrl_link_up`` is low
``replay_timer``    ``RETRAIN`` at ``REPLAY_TIMER`` 0 with payloads outstanding, and a value written before a
                    ``RETRAIN``: no replay failure on a healthy link, and the load taken as the link becomes active
``nak_training``    a far flit corrupted one or two edges before a lane-status drop, at both widths: exactly one
                    nak, in the first flit after this end's ACTIVE marker
``late_lane``       lane 7 with its status low and 20 cycles late, and a lane 49 to 60 cycles late or 49 early
                    with every lane healthy: delays, bypass, latency, ack bound and ``ROUND_TRIP`` from the usable
                    lanes, the far lane dropped alone
``far_restart``     a far restart whose count-1 marker straddles the G sample, a far filler restarted at S + 4,
                    this end's core reset in the far end's CHECK: G ff and full width
``done_sample``     a far end that listens on its latest lane, down lane 7 40 cycles late and long flights, so
                    that the far MASK marker repeats its echo and the far DONE marker, which moves this end from
                    DONE to ACTIVE, gives a sample a period larger: timer replays ``ROUND_TRIP`` +
                    ``REPLAY_TIMER`` apart, with that sample in ``ROUND_TRIP``
``nak_half``        half width on a far end without lane 7, so that the far ACTIVE marker arrives well before this
                    end's own, and the far flit after it corrupted: exactly one nak, in the first flit after
                    this end's ACTIVE marker
``flit_markers``    far payloads whose word on the lane listened to is a CHECK marker with init, at the pins in
                    the 16 cycles after a restart and again right after the far ACTIVE marker, on the deskew
                    buffer: ``ctrl_link_up`` stays high, one training, the count-1 marker echoes 0
``active_echo``     far retrains with lanes 0 to 4 of the up channel held at zero for 450 cycles, so that this end
                    enters ACTIVE on the far ACTIVE marker and sends its own 36 or 52 cycles later. The far
                    payloads of that time carry a DONE marker with count 200 in their word on lane 5, the lane
                    listened to: this end's ACTIVE marker at ``phy_tx_data`` echoes the far ACTIVE marker's
                    count, at full width after one training. The run fails on the sequencer of commit 7b9bffd,
                    whose echo took the count of such a word
``stale_far_init``  up lane 5 10 cycles late, so that it is listened to. The far end is reset under traffic and
                    its initialising training completes on a far ACTIVE marker with init. Then the far end
                    retrains with lane 5 in its ``LANE_DISABLE``, so that its markers, without init, reach
                    every lane but 5: ``ctrl_link_up`` stays high, one training, no initialisation, lanes 0 to
                    3. The run fails on the RTL of commit b13c53d, whose link fell at that restart
``far_idle``        the far end goes to IDLE under traffic and sends nothing for 2,500 cycles, and then, after a
                    reset of both ends, for 12,000, so that this end also restarts once on the time-out. This
                    end's replays fail and it retrains: ``ctrl_link_up`` stays high, and the link comes back at
                    full width on fallback level 0 with no payload lost or repeated. The run fails on the RTL
                    of commit b13c53d, which came back on lanes 0 to 3 at level 1
``far_flits_bad``   the far end sends no payloads and this end one every second cycle, while every far flit,
                    payload or null, arrives with one bit inverted on up lane 7 and markers and filler arrive
                    intact. This end's replays fail about 550 cycles later, the far end enters the retrain on
                    this end's markers, and the lane test passes every lane. Since the far end answered, the
                    link must come back on lanes 0 to 3 at fallback level 1 (``STATUS``, ``phy_lane_enable``
                    0f) within 12,000 cycles, in one training at each end, with ``ctrl_link_up`` high, no
                    give-up or interrupt, and every payload acknowledged and delivered. After a reset of both
                    ends the same on up lane 2 takes two steps, to lanes 0 to 3 and then to lanes 4 to 7 at
                    level 2. The run fails with either top on the RTL of commit 25b2b60, where the level stays
                    0 and the link retrains at full width every 2,000 cycles with 64 payloads never
                    acknowledged, and passes from commit 54a54de on
``set_skew``        up lanes 0 to 6 within 3 cycles and lane 7 18 cycles later, with the far end failing lane 6
                    in its lane test, so that lane 7 is in G and F but outside the lane set of lanes 0 to 3;
                    then lanes 0 to 3 over 10 cycles. Last, lane 2 one cycle late at fallback levels 0, 1 and
                    2. Every flit's receive latency is 7 cycles from the latest lane of the set, or 9 through
                    the deskew buffer, and the ack bound holds in timer and nak replays. The run fails on the
                    RTL of commit b13c53d, which took 27 cycles with lane 7 outside the set and 8 at level 2
``short_select``    up lanes 0 to 2 fail this end's lane test and down lanes 3 to 5 the far end's, so that G (f8)
                    and F (c7) share lanes 6 and 7 alone and every training fails at SELECT, at level 0 with no
                    step, until the give-up at the fourth. This happens from a core reset, after a link at full
                    width and after a link at half width on lanes 0 to 3. ``STATUS`` is read in the second
                    training and after the give-up, where it must read the far mask c7, fallback level 0 and
                    ``half_width`` 0, 0 and 1, the width of the lane set taken at the last entry to DONE
==================  ============================================================================================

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
* Round trip. After every training ``ROUND_TRIP`` must equal the largest valid sample, each the edge at which the
  PHY input samples a far marker's last bit on the latest lane less the edge at which ``phy_tx_data`` carried the
  marker it echoes, plus 7 cycles of marker pipeline. The rules of the specification (Round trip) are judged at
  the pins, with this end's phase taken from its last marker there. A marker of this end with echo 0 shows that it
  has received no far marker in the training, so the far markers that arrived 16 or more cycles before it do not
  count as the previous far marker.
* First flit after a core reset. The first flit that this end sends after a core reset must carry ack 255 and
  nak 0 (specification, State after initialisation), unless a far payload was delivered to the controller before
  it. Its header is on the lowest enabled lane in the cycle after this end's ACTIVE marker, at either width.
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

``crc_replay`` times a restart against the fallback level's return to 0 after 65,536 cycles in ACTIVE
(specification, Fallback). The entry to ACTIVE, edge A, is taken from the pins. An end enters ACTIVE 4 edges after
its PHY input samples the last bit of a far marker with phase DONE or ACTIVE on the lane it listens to, and decides
its ACTIVE marker in the first slot after the entry, 4 edges before the PHY samples it, so exactly one far marker
falls in the 64 edges that this leaves. The specification gives no latency from ``phy_rx_lane_ok`` to the
restart, so at level 1 a first drop of lane 0's status for 8 cycles measures it (1 cycle in run mutants-4), and a
second is timed to restart the training at A + 65,534. The restart must fall at A + 65,534 or A + 65,535, and the
training after it must end on lanes 0 to 3 at half width with ``STATUS.fallback`` 1.

The fourth reset of ``core_reset`` takes the flit partition's header state at a moment where it is still read.
The up channel corrupts one far flit, and ``core_rst_n`` is sampled low first at edge S = P + 3, with P the edge
at which the PHY samples that flit, so that the reset acts at S + 3, the edge that checks the flit and requests a
nak. In the training that follows, the far end sends a copy of each MASK or DONE marker with phase DONE two cycles
after it, so this end enters ACTIVE one cycle after DONE. R3 reloads up to the edge after this end's ACTIVE marker
is decided, so the first flit carries a header built after the initialisation, which must hold ack 255 and nak 0.
That training fails, because this end sends no DONE marker, and the next one completes without copies. The reset
is held 20 cycles, where the others are held 12 to 14 (see Not checked).

``far_retrain`` adds two far ends that break off a training:

* In place of its ACTIVE marker the far end sends a marker with phase CHECK and echo 1 and starts a new training.
  This end, in DONE or in ACTIVE before completion, must restart 4 edges after its PHY input samples that marker's
  last bit, and the next ``ROUND_TRIP`` must hold only samples of the far markers of the new training.
* The far end abandons a training in DONE while a stuck bit spoils the sync field on up lane 0, the lane listened
  to, and trains again on this end's DONE markers. Once lane 0 is clean this end restarts on a far CHECK marker,
  and the far end, still locked, echoes this end's first marker. With 20 cycles of flight up and 100 down that far
  marker arrives after this end has entered CHECK with three markers sent, and its sample must count (151 cycles
  in run mutants-4). One cycle is then taken off the up channel as the next far marker is due, which drops the
  last filler word before it, so the later samples are one cycle shorter and ``ROUND_TRIP`` must equal the first.

``apb_reset`` resets the far end in mid-traffic at half width, with a glitch of lane 0's status in the same cycle,
so that this end restarts at once. The glitch comes two cycles after a transfer at ``ctrl_tx``, which places the
restart in the first cycle of a flit, and the run fails unless a transfer took place at the edge before the
restart, as seen at the pins. Payloads transferred from that edge on have not entered the header stage, because
R2 advances only as the crossbar takes R3 while the link is active. The far end's initialisation empties only the
replay buffer, so each of them must arrive after the training, where the scoreboard lets every earlier payload
go. The far end holds back its whole allowance at that initialisation, as a far end whose controller still holds
64 received payloads, and grants it 200 cycles after link-up. Until then no payload may arrive, and the far end's
credit check fails a payload sent beyond the credits that it has sent. Both checks fail on the mutants they were
written for, and the transfer check fails with the glitch one cycle earlier (run mutants-6).

The retrain of ``half_low`` holds the filler check of the sync search (specification, Alignment and lock) inside
sign-off's twelve runs, where ``payload_sync`` holds it in ``make sim`` on lanes 1 to 6. Lane 0 carries a header on
every flit at full width, so only half width can put a steady sync pattern on it. Slots 4 and 5 of 100 far payloads
carry the ALIGN marker word with init rotated by 8 bits, and the far end takes one payload every four cycles, so the
pattern reaches lanes 0 and 1 every other flit, 8 bits from the markers' offset. The second lane word after a match
is then a null flit's, which a lane without the filler check does not test, and 64 cycles later the pattern comes
again. The run fails unless the pattern arrived every 4 cycles and for at least 72 cycles after the restart, up to
the far end's own restart. The spacing check failed while the far end still took a payload every three cycles,
which gave 2 cycles between some words. Made by hand in scratch copies of ``mll_sync_search`` limited to the
instance that the slice's draw mutates, the filler check left out of the candidate's clear (lane 0) or of the
filler miss itself (lane 1) locks that lane on the payloads, and the run fails so::

   BENCH FAIL 5341000 cycle 5340: ctrl_link_up fell during a retrain with far payloads that repeat a rotated marker word on lanes 0 and 1, with no far marker with init, give-up or restart to IDLE
   BENCH FAIL 7043000 cycle 7043: link on lanes 1e half width, expected 0f half width

Lane 1 gives lanes ``1d``. The design keeps lanes 0 to 3 and the link, with one training.

Each new check was seen to fail (run mutants-3): the give-up and ack checks on the RTL before the give-up and
replay-pointer rules, and the retrain bound against a far end that waits 400 cycles more in CHECK
(``+fault=slow_check``). The checks of run mutants-4 fail on the mutants they were written for, and the restart
check fails on the design when the second drop is moved two cycles later, to A + 65,536, where the level has
returned to 0.

The last phases of ``ack_refresh`` and ``skew_deskew`` were added for two mutants of the top that passed every run:
a replay timer whose expiry ignores exactly one outstanding flit, and a count of the lanes in a delay window that
leaves out lane 1. Each phase fails on a copy of the RTL file with its mutant, and passes on the RTL. The timer
replay follows the first copy by T + 3 cycles because the timer runs out T + 1 edges after it starts, 5 cycles
before the new flit is at the pins, and the first flit of a replay is at the pins 7 cycles after the decision
(specification, Replay timer and failures). The testbench chose the lane listened to with the later window on a
tie, against the specification (Arrival, delay and deskew), and its round-trip check failed on the RTL with the two
windows. It now takes the window whose latest lane has the lowest number.

``short_select`` and the last phase of ``lane_stuck`` were added for a mutant of the sequencer that passed every run:
the lane set and half width taken in every cycle of SELECT rather than only on the way to DONE, so also at a SELECT
that fails. ``STATUS.half_width`` then reads 1 from that SELECT on. Both runs fail on a copy of the RTL with the
mutant, and the top's sign-off configuration plants it as a fault that ``lane_stuck`` must catch
(``tests/faults/lane_set_in_select.patch``). The lane set that the mutant also takes is read again only in the
next SELECT, where it picks the lane listened to for the first cycle of DONE, and no run shows that difference by
itself.

Failing cases
-------------

Each check was run once on a bad input from ``tests/cases/`` and failed, in run checks-1 (the order check in run
top-tree-1, the spare checks in run checks-spares-1).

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
``check-cells``         ``cells_delay_other_names/mll_top.def``, the same       ``FAIL mll_top: delay cells
                        top in LVT whose three HB cells are named               34.48% of cell area``, while hold
                        ``input7``, ``rebuffer12`` and ``split3``:              buffers read 0.00%
                        ``check_cells.py`` with it as every level's DEF
``check-base``          ``base_sums_wrong/record.rst`` (``make                  ``FAIL mll_flit/final.gds: ...``
                        check-base-cases``, in CI); ``base_good`` and
                        ``base_good_note``, with a note column, pass
``report-power-area``   ``power_area_unknown_master/mll_top.def``, a            ``FAIL power_area: ... no leakage
                        master that no LEF or Liberty has (``make               in the Liberty read for
                        check-power-area-cases``, in CI)                        NAND2x9_ASAP7_75t_L``
``report-hold-groups``  ``hold_groups_unknown_master/mll_top.def``, a           ``FAIL hold_groups: ... no LEF for
                        hold cell of a master that no LEF has (``make           HB9xp67_ASAP7_75t_L``
                        check-hold-groups-cases``, in CI)
``check-scan``          ``scan_skipped_flop/edit.json``, a run-time copy of     ``FAIL trace mll_lane_pair chain 1:
                        the slice netlist in which the 12th flop of chain 1     2 scan loads after ...``,
                        takes the 11th flop's scan input: ``make check-scan     ``FAIL mll_lane_pair chain 1: 514
                        LAYOUT=4_place SCAN_EDIT=...``                          flops, 20 of 562 shifts wrong``
``check-xprop``         ``xprop_unknown_lane_data/inputs.txt``, unknown         ``FAIL ctrl_link_up: unknown at 278
                        ``phy_rx_data``: ``make check-xprop LAYOUT=synth        falling edges, first at 182.0 ns``
                        XPROP_INPUTS=...``                                      and three more outputs
``check-spares``        ``spares_group_missing/spares.csv``, the plan of        ``FAIL mll_top group 03: group
                        ``spares_good`` with a third group that its layout      missing, none of its 6 cells
                        lacks: ``make check-spares SPARES_LEVELS=mll_top        placed``
                        SPARES_PLAN=... SPARE_CELLS=... SPARES_DEFS=...``
``check-spares``        ``spares_input_floating/mll_top.def``, the layout of    ``FAIL mll_top spare02_nand2_1 B:
                        ``spares_good`` with input ``B`` of one NAND taken      unconnected``
                        off its tie net: ``make check-spares
                        SPARES_LEVELS=mll_top SPARES_PLAN=... SPARE_CELLS=...
                        SPARES_DEFS=...``
``check-spares``        ``spares_used_still_tied/spares_used.csv``, a list      ``FAIL mll_top spare01_nand2_0:
                        that takes a NAND of ``spares_good`` as used while      listed as used, but its inputs
                        it is still tied: ``make check-spares ...               are tied and its outputs free``
                        SPARES_USED=...``
``check-base-cases``    ``base_sums_wrong/record.rst``, a release record        ``FAIL mll_flit/final.gds: ...``,
                        whose sum of ``final.gds`` differs in its last digit    and ``base_good`` passes
                        from three made-up files
======================  ======================================================  ====================================

``spares_good`` is a small top with two groups of six spares, one on ``core_clk`` behind a clock gate and one on
``apb_pclk``, and its own table of kinds with a reach of 8 um. It passes in run checks-spares-1 with a largest reach
of 6.5 um. The four spare cases run as::

   make check-spares SPARES_LEVELS=mll_top SPARES_PLAN=tests/cases/spares_good/spares.csv SPARES_USED= \
     SPARE_CELLS=tests/cases/spares_good/spare_cells.csv SPARES_DEFS=mll_top=tests/cases/spares_good/mll_top.def
   make check-spares SPARES_LEVELS=mll_top SPARES_PLAN=tests/cases/spares_group_missing/spares.csv SPARES_USED= \
     SPARE_CELLS=tests/cases/spares_good/spare_cells.csv SPARES_DEFS=mll_top=tests/cases/spares_good/mll_top.def
   make check-spares SPARES_LEVELS=mll_top SPARES_PLAN=tests/cases/spares_good/spares.csv SPARES_USED= \
     SPARE_CELLS=tests/cases/spares_good/spare_cells.csv \
     SPARES_DEFS=mll_top=tests/cases/spares_input_floating/mll_top.def
   make check-spares SPARES_LEVELS=mll_top SPARES_PLAN=tests/cases/spares_good/spares.csv \
     SPARE_CELLS=tests/cases/spares_good/spare_cells.csv SPARES_DEFS=mll_top=tests/cases/spares_good/mll_top.def \
     SPARES_USED=tests/cases/spares_used_still_tied/spares_used.csv

The budget comparison itself failed on real layouts in run checks-2 (below), which a wrong figure in the table
would also cause.

Results
-------

Run checks-1 read the levels as placed, with estimated parasitics, and each routed partition alone for the clock
check. It found no routed top for the default inputs.
Run checks-2 read the two routed partitions with their extracted SPEF and the top at global route, after its clock
tree, with parasitics estimated from placement.
Run checks-spares-1 read the routed DEFs of signoff-clean-7, which were laid out before the spare groups were
planned. In signoff-clean-8, the clean run of release 1.2, every check passes; its figures are in
runs/release-1.2.rst.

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
``check-spares``       checks-spares-1: FAIL, as expected of layouts without spares. Every group is missing (6 in
                       the slice, 10 in the flit partition, 18 at the top), and no reach can be measured. The
                       standard-cell area is 1,417 um2, 2,696 um2 and 3,009 um2, as ``check-cells`` counts it. The
                       three levels take 5.0 s together. signoff-clean-8: PASS, 6, 10 and 18 groups of 132, 220
                       and 378 cells (1.41%, 1.25% and 1.78% of cell area), largest reach 27.2, 22.2 and 68.1 um
                       against 30, 30 and 70 um.
=====================  ===========================================================================================

Not checked
-----------

* Flat timing reads one corner a session and does not judge recovery, removal or clock gating checks beyond what
  OpenSTA reports as setup and hold.
* The scan simulation is functional. Shift timing is left to flat timing in ``shift``.
* The reset run drives idle inputs only. It does not show that the outputs stay known under traffic.
* Hold buffers are recognised by name. A buffer that another repair inserts on a hold path is counted only among
  the delay cells, if it is one.
* A top read from its DEF at global route has parasitics estimated from placement, not from its route guides.
* The testbench judges round-trip samples by the near end's phase as its markers show it at the pins, which lags the
  state by up to a marker period. ``ROUND_TRIP`` is therefore checked exactly only where the samples of a training
  are equal, as on fixed wires, or the largest arrives after this end's markers show CHECK, as in ``far_retrain``.
* A marker that the sequencer decides in IDLE reaches ``phy_tx_data`` on the lanes that the restart from IDLE
  enables, when the restart comes right after a marker slot. It carries count 1 and phase ALIGN, just before
  the first training word, and the training then shows count 1 twice. ``core_reset`` met it with the fourth
  reset held 15 cycles, where the count of trainings at the pins no longer matched ``RETRAINS`` (run mutants-4).
  The run holds that reset 20 cycles instead, and no check judges the pins between the enable and the first
  training word.
* The exact times of the restarts inside a training are checked only to the marker slot.
* No run tests a delay stage's clock gate with its test enable stuck at 1, or a wrong reset value of the
  transmitter's ``next_seq``. Against a far end that keeps the specification neither changes an output, for the
  reasons given in the specification (Verification, Delay-line clock gates and Reset values overwritten by an
  initialisation). The mutation check counts both as survivors of the top.
* The flit inversion of ``far_flits_bad`` acts on the word that carries a flit's mark, its last. At half width the
  first word of each flit on the lane arrives intact, which still fails every flit's CRC check.
* Reach is a straight line between cell centres, not a routed length, and the check does not ask whether a spare
  can be reached on the free routing tracks.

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
