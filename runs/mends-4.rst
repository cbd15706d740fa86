Fourth round of mends: a retrain counts for replay failures when the far end answers it
=======================================================================================

The rule of run mends-3 that a training counts as entered for replay failures only when a good far flit arrived
after the replay start took lane repair away from a far end that is present but whose every flit fails this end's
CRC check. This run mends the rule in the sequencer, adds a bench run of that case which fails without the mend,
lays out the top again from the mended RTL and signs off every level in turn. The partitions' RTL is unchanged, so
their layouts are those of run mends-2; they were signed off again because their benches run the top's RTL. The
layouts are those of commit 54a54de, and sign-off ran at fbcd008.

Changes since mends-3
---------------------

==========  ===============================================================================================
Commit      Change
==========  ===============================================================================================
25b2b60     Documents only: ``REPLAYS`` and ``seq_replay_start`` count replays started while the link is
            active; the specification's Transmit pipeline says that a nak taken before the link is active
            starts no replay, since the replay after the training starts from ``acked_through`` + 1
54a54de     Sequencer mend (below), with the specification's Fallback and the interface's Give-up text
            that it changes
e69de9e     Bench run ``far_flits_bad``; the lane channel can invert a bit of the last word of every flit
            on a lane
fbcd008     ``apb_reset``, one of sign-off's twelve runs, ends on the first case of ``far_flits_bad``
==========  ===============================================================================================

Cause and mend
--------------

**A far end whose flits all fail the CRC check looked silent.** The rule of mends-3 (``far_heard_q``) kept the
replay-failure cause of a retrain only when a good far flit had arrived since the replay start. With every far flit
bad on one lane and the far end sending no payloads, no good flit arrives, so the retrain did not count; the far end
holds nothing unacknowledged, so its replay timer never runs and it does not step either. The link retrained at full
width every 1,984 cycles and this end's transmit direction stalled once 64 payloads were outstanding. The same rule
left a far end of this design retraining in the same way for a fault in this end's transmit direction while this end
sends no payloads.

What tells a present far end from a silent one is whether it answers the restart. A training entered on a replay
failure now keeps that cause unless no lane has locked 1,024 cycles after the restart (``unanswered``: the training
timer at 1,024 with no lock). A far end in ACTIVE enters the training on this end's markers and locks a lane here
within 259 + 2L cycles (specification, Retrain duration), 387 at L = 64; a far end in IDLE, held in reset or given
up locks none, and a training that times out is not answered either. ``far_heard_q`` and the sequencer's
``replay_start`` input are gone. The specification's Fallback paragraph states the rule and no longer claims that
the far end's replays fail too; the interface's Give-up section follows.

Bench runs
----------

``far_flits_bad`` (doc/checks.rst): the far end sends no payloads and this end one every second cycle, while every
far flit arrives with a bit of its last word inverted on up lane 7 (markers and filler intact, so the lane test
passes the lane). The link must come back on lanes 0 to 3 at level 1 within 12,000 cycles, with one training at each
end, ``ctrl_link_up`` high, no give-up or interrupt, and every payload acknowledged at the pins and delivered. After
a reset of both ends, the same on up lane 2 must take the link to lanes 0 to 3 and then to lanes 4 to 7 at level 2.
``apb_reset``, one of sign-off's twelve runs, now ends on the first case.

Both runs fail on the RTL of 25b2b60 with either top and pass on that of 54a54de with either top. With the bench of
fbcd008 and the RTL of 25b2b60, the four-state simulator gives the same lines with either top (``far_flits_bad``,
then ``apb_reset``)::

   BENCH FAIL 13963000 cycle 13963: every far flit with a bit inverted on up lane 7: link not on lanes 0f at level 1 within 12000 cycles of step 1, after 6 near restarts: lanes ff full width, STATUS 00ffff41, fallback 0, ack 38 at the pins against newest payload 102
   BENCH FAIL 21473000 cycle 21473: every far flit with a bit inverted on up lane 7: link not on lanes 0f at level 1 within 12000 cycles of step 1, after 7 near restarts: lanes ff full width, STATUS 00000001, fallback 0, ack 68 at the pins against newest payload 132

On the RTL of 54a54de ``far_flits_bad`` logs, in the four-state simulator at fbcd008::

   3891000 cycle 3890: every far flit with a bit inverted on up lane 7: step 1, near restart 545 cycles after its start, far restart 95 after that, link up on lanes 0f after 1988
   9750000 cycle 9749: every far flit with a bit inverted on up lane 2: step 1, near restart 545 cycles after its start, far restart 74 after that, link up on lanes 0f after 1967
   11734000 cycle 11733: every far flit with a bit inverted on up lane 2: step 2, near restart 184 cycles after its start, far restart 99 after that, link up on lanes f0 after 1631

``far_idle``, ``replay_level``, ``far_give_up`` and ``stale_far_init`` pass on the mended RTL.

At fbcd008, ``make sim`` passes all 30 runs with ``mll_top`` (350 s) and with ``mll_top_rt`` (337 s). The four-state
simulator (``make sim-4state``, one run a ``SIM_DIR``, six at a time) passed all 30 runs with either top, each in 1
to 7 s of wall time, where mends-3 recorded about six minutes a run on an earlier machine with the same simulator
version; each log holds the run's full report, and the cause of the difference was not looked into.

Layout
------

``make gds-mll_top THREADS=8`` at 54a54de, the partitions' views unchanged; the same command rebuilt every level
from an empty build folder on a new machine at fbcd008 with the same figures. The router left no violation.

==============  ===========  ===========  ==========  ===========  ===========  =================
Level           Setup, flow  Hold, flow   Router DRC  Cells        Cell area    Die
==============  ===========  ===========  ==========  ===========  ===========  =================
mll_top         +32.2 ps     +7.7 ps      0           24,265       2,834.1 um2  439.56 x 151.74 um
==============  ===========  ===========  ==========  ===========  ===========  =================

Synthesis gave the top 10,794 cells, against 10,722 in mends-3; as laid out it has 24,265, against 25,395 in
mends-3, of which hold buffers take 2.8% of the cell area. The top's picture is
runs/mends-4-mll_top.png; the partitions' are those of mends-2. The bump feed points still match the top's grid
(``make check-bumps``).

Cell area and leakage (``make report-power-area``): 11,262.0 um2 over the design, 2.8% under release 1.3's 11,590.1,
still short of release 1.4's 3% (2.2% in mends-3); the top's 2,834.1 um2 (2,911.7 in mends-3) stays under its
release 1.3 figure of 3,085.2. Leakage at SS is 1,291.3 uW, 36.5% under release 1.3's 2,032 (goal 30%). No work on
area was done in this run.

Own checks
----------

``make -k checks CHECK_THREADS=4`` on these layouts::

    PASS func ss setup: WNS 25.9 ps, TNS 0.0 ps
    PASS func ff hold: WNS 7.7 ps, TNS 0.0 ps
    PASS shift ss setup: WNS 548.3 ps, TNS 0.0 ps
    PASS shift ff hold: WNS 7.7 ps, TNS 0.0 ps
    PASS insertion 273.0 ps (late) at u_lane_pair2/u_lane_a.u_delay.g_stage[4].stage_q[18]$_DFF_P_/CLK, limit 595 ps
    PASS skew 83.3 ps, from u_flit/u_tx.u_replay_ram.u_ram_low/clk (169.0) to u_lane_pair2/u_lane_a.u_delay.g_stage[4].stage_q[18]$_DFF_P_/CLK (252.3), limit 100 ps
    PASS order top: crossbar registers (latest 198.0 ps) before slice: crossbar- and sequencer-facing port registers (earliest 209.2 ps): +11.3 ps, at least 5 ps
    PASS check_cells: SLVT 4.8% of cells, hold buffers 3.55% and delay cells 4.75% of cell area
    PASS check_scan: 44 chains on 3 levels shift their exact length
    PASS check_xprop: every control output known after reset, 400 ns past its release
    PASS check_spares: mll_lane_pair, mll_flit, mll_top

All 14 rows of the clock latency budget lie within 25 ps of flat timing. The memory-pin check needs the top's
sign-off and ran after it (below).

Sign-off
--------

Each level was signed off alone and in turn, ``signoff run signoff/LEVEL.toml -j 8 --record``, at fbcd008 (the
partitions' layouts of mends-2, the top's of 54a54de), on a new machine with every layout rebuilt from an empty
build folder::

    SIGNOFF PASS mll_lane_pair-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mll_flit-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mll_top-final: 30 passed; not applicable: frozen, antenna, rebuilt, record

The runs took 17, 18 and 45 minutes, the slice's beside the own checks, the bench runs and the slice's deskew
configuration, the flit partition's and the top's beside CI.
The top's drc check ran on 141 of the die's 704 windows and found nothing in the judged rules; its levels check
found both partitions' runs passing on the same GDS and RTL. The memory-pin check passed on the top's new drc
markers::

    PASS check_nested_pins: all 0 M4.W.3 markers lie on pins of memories that have no layout

=========================================  ====================  ====================  ====================
Figure                                     mll_lane_pair         mll_flit              mll_top
=========================================  ====================  ====================  ====================
setup at SS, worst mode                    +1.6 ps (+1.6)        +62.0 ps (+62.0)      +21.9 ps (+20.4)
hold, worst corner and mode                +2.5 ps (+2.5)        +7.7 ps (+7.7)        +5.0 ps (+6.1)
static IR drop                             0.42% (0.42%)         0.41% (0.41%)         1.29% (1.20%)
power on ``workload``, TT                  8.46 mW (8.46)        24.96 mW (24.96)      68.13 mW (68.47), design
mutants, all and control                   30 of 30, 17 of 20    27 of 30, 20 of 20    28 of 30, 19 of 20
coverage, lines and branches               100%, 100%            100%, 96.8%           98.7%, 97.9%
router and deck violations                 0, 0                  0, 0                  0, 0
=========================================  ====================  ====================  ====================

The figures of mends-3 (its sign-off at 1a04155) are in parentheses. The partitions' figures and survivors are those
of mends-3. The top's worst hold path is ``u_xbar_tx.lane_q[329]`` into slice 2's ``xbar_tx_data[73]`` at FF, and its
worst setup an output path, slice 2's ``phy_lane_enable[0]`` to ``phy_lane_enable[4]``. The top's survivors::

    survivor 14 (all): rtl/common/clock_gate.sv:8: u_lane_pair0.u_lane_a.u_delay.g_stage[1].u_gate.test_enable stuck at 1 at pin SE of u_lane_pair3.u_lane_b.u_delay.g_stage[3].u_gate.u_icg
    survivor 29 (all): rtl/top/mll_sequencer.sv:700: bit 0 of 'set_delay_max_q - set_delay_min_q' inverted in '(set_delay_max_q - set_delay_min_q) >= 6'(BYPASS_DEPTH)', in the logic of u_sequencer.rx_deskew_q (Yosys's $ge, pin A, bit 0 of 6)
    survivor 93 (control): rtl/flit/mll_flit_tx.sv:205: bit 2 of a constant inverted in 'if (!core_rst_n) begin', in the logic of u_flit.u_tx.next_seq (Yosys's $mux, pin A, bit 2 of 8)

Survivors 14 and 93 are those of mends-2 and mends-3, which the specification's Verification section argues.
Survivor 29 is new to the draw, which changed with the RTL, and is equivalent to the design: ``BYPASS_DEPTH`` is 8,
so the comparison depends only on bits 5 to 3 of the spread, and bit 0 cannot change it (specification,
Verification, Deskew choice of the lane set). No test can catch it; the mutation check did not prove it equivalent
and counts it as a survivor.
The survivor of mends-3 in ``far_heard_q`` is gone with the register.

Power with every lane on the deskew path
----------------------------------------

The deskew configurations (``signoff/*_deskew_power.toml``, ``--only power,ir``, each with its own ``--out``) count
activity from 1,300 ns to 8,850 ns of ``skew_deskew``. The partitions' figures did not change, so the top's
``macro_mw`` stays as it was:

============================  ===============  ===============
Level                         This run         mends-3
============================  ===============  ===============
slice, each                   18.61 mW         18.61 mW
flit partition                26.22 mW         26.22 mW
top's own cells               9.11 mW          9.45 mW
design                        109.77 mW        110.11 mW
============================  ===============  ===============

The design takes 109.77 mW with every lane on the deskew path, 3.2% under release 1.3's 113.43 mW and 2.1 mW above
the goal of 107.7 mW, which stays missed. The static drop on this run is 1.32% at the top, 0.42% in the slice and
0.41% in the flit partition.

CI
--

``.ci/run`` in a fresh clone of fbcd008 with an empty HOME and four threads passed 13 steps of 13 in 18 minutes
(1,056 s), beside the flit partition's and the top's sign-off, the 18 runs beyond sign-off's twelve among them, and
again in a fresh clone of ba49b6a, which adds this record and the specification's note on survivor 29, in 16
minutes (980 s) with nothing else running.

Not run or open
---------------

* The design's cell area misses release 1.4's recovery goal of 3% under release 1.3 (2.8%), as above.
* Power with every lane on the deskew path misses its goal, as above.
* The bench's far end model steps on its own replay failures whether or not this end answers its restart, so it
  does not model the rule of the specification's Fallback paragraph; where this end is silent while the far end has
  payloads outstanding, only this end is checked against that rule.
* The lane-2 case of ``far_flits_bad`` was not shown failing on the RTL before the mend: that RTL fails the run at
  its first case, which stops the run.
* No register shows the lane test's result; ``far_flits_bad`` infers it from the fallback level and the lane set.
* ``far_flits_bad`` asks for exactly one training at each end for each step, which a correct design that trained
  once more, for instance on a far restart crossing this end's, would fail.
* The flit inversion of ``far_flits_bad`` acts on a flit's last word only (doc/checks.rst, Not checked).
* The ``unanswered`` window of 1,024 cycles is argued from the bound of Retrain duration (387 cycles at L = 64) and
  simulated at the bench's round trips only. A far end that leaves IDLE within the window counts as answering; no run
  shows a far end leaving IDLE in the first 1,024 cycles of a retrain caused by its silence.
* The margin of the delay change at DONE against the earliest far flit is argued and not simulated, as in mends-3.
* The weaknesses listed in runs/mends-1.rst, runs/mends-2.rst, runs/seq-mends-bench-1.rst and runs/mends-3.rst
  stand, except the reset value of ``far_heard_q``, whose register is gone.
