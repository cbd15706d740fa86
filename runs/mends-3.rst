Third round of mends: the stale check's init, a silent far end's replay failures, delays against the lane set
=============================================================================================================

Three defects of the same causes as earlier mends were left in the sequencer. This run mends them in the RTL, adds a
bench run for each that fails without its mend, lays out the top again from the mended RTL and signs off every
level in turn. The partitions' RTL is unchanged, so their layouts are those of run mends-2; they were signed off
again because their benches run the top's RTL. The layouts are those of commit 79ccfab. Sign-off ran with the bench
of 2731002 and again with that of 1a04155, which gives sign-off's runs a case of each mend.

Changes since mends-2
---------------------

==========  ===============================================================================================
Commit      Change
==========  ===============================================================================================
81a0d1e     Documents only: the first training words of lanes that come up (Training words, Retrain
            duration, ``phy_tx_data``), and a level taken from the far mask counting toward the give-up
79ccfab     Sequencer mends (below), with the specification and interface text that they change
2731002     Bench runs ``stale_far_init``, ``far_idle`` and ``set_skew``; the far end model can go to IDLE;
            ``make sim SIM_TOP=mll_top_rt`` builds the bench around the extended-reach top
b2aec02     ``far_give_up``, ``far_retrain`` and ``skew_deskew`` hold one case of each mend (run mutants-7)
4281e54     Interface: ``ctrl_link_up`` also falls when the end enters training on far markers with init
==========  ===============================================================================================

Causes and mends
----------------

**ctrl_link_up fell on a stale init bit.** The stale check drops ``ctrl_link_up`` when the far end's markers carry
init, and read the bit from ``far_info``, which changes only when the lane listened to reports a marker. After an
initialising training the last far marker there is the far ACTIVE marker, which carries init. A far retrain with
that lane disabled at the far end sends no marker on it, so the old bit dropped the link at the restart, and the
link rose again at completion with nothing initialised. The stale check now takes init from the markers that make
it, bit 11 of each lane's own marker (``marker_init``), and only that drops ``ctrl_link_up``. No other reader of
``far_info`` acts without a fresh ``far_seen``.

**A silent far end stepped the fallback level.** A far end in IDLE sends nothing, so this end's payloads go
unacknowledged, the timer replays fail and the retrain counts as one for replay failures. The far end returned with
its state and no init, the lane test found no failing lane and the level rose, leaving the link on lanes 0 to 3.
A retrain now counts as one for replay failures only when a good flit arrived after the replay start before the
failing one (``far_heard_q``). A running far end sends a flit every cycle, so faults in this end's transmit
direction still step the level. Faults in this end's receive direction leave no good flit, but then the far end's
replays fail too and the far end steps, which this end takes from F at SELECT. A far end that is alive and whose
every flit fails this end's CRC check no longer makes this end step; no run covers that case.

**Lanes outside the set held back the receive path.** The delay window takes every measured lane, including lanes
that the fallback level leaves out of G and lanes that F or the choice of the lowest four leaves out of the set, so
a late lane outside the set delayed every lane of the set. Two edges after the entry to DONE the delays are now
taken again against the set's latest lane (the smallest delay among the set's lanes is subtracted, lanes outside
the set get 0) and the path is chosen from the set's spread. Far flits follow the far ACTIVE marker, which answers
this end's DONE marker at least 2L - 2 cycles after the entry to DONE, and the delays reach the slices three edges
after it, so no far word is lost. The bench's channel does not go below about 3 cycles of flight, so the smallest
margin is argued and not simulated. The lane listened to is not changed by the mend: a lane outside the set can
still be the latest in CHECK, which can only lengthen ``ROUND_TRIP``.

Bench runs
----------

Run seq-mends-bench-1 (runs/seq-mends-bench-1.rst) shows each run failing on the RTL of b13c53d and passing on that
of 79ccfab, in both configurations::

   BENCH FAIL 3786000 cycle 3785: ctrl_link_up fell during a far retrain with lane 5 in its LANE_DISABLE, after an initialising training, with no far marker with init, give-up or restart to IDLE
   BENCH FAIL 5733000 cycle 5733: link on lanes 0f half width, expected ff full width
   BENCH FAIL 2893000 cycle 2892: lanes 0 to 3 within 3 cycles, lane 7 18 behind: receive latency 27 to 27 cycles, expected 7 from the latest lane of 0f

``make sim`` passes all 29 runs with either top. The four-state simulator (``make sim-4state``, one run a
``SIM_DIR``, eight at a time) passed all 29 runs at 4281e54 with either top (``SIM_TOP=mll_top_rt``), in about six
minutes each.

Layout
------

``make gds-mll_top THREADS=8`` at 79ccfab, the partitions' views unchanged. The router left no violation.

==============  ===========  ===========  ==========  ===========  ===========  =================
Level           Setup, flow  Hold, flow   Router DRC  Cells        Cell area    Die
==============  ===========  ===========  ==========  ===========  ===========  =================
mll_top         +25.6 ps     +7.8 ps      0           25,395       2,911.7 um2  439.56 x 151.74 um
==============  ===========  ===========  ==========  ===========  ===========  =================

Synthesis gave the top 10,722 cells, against 10,270 in mends-2. The top's picture is runs/mends-3-mll_top.png; the
partitions' are those of mends-2. The bump feed points still match the top's grid (``make check-bumps``).

Cell area and leakage (``make report-power-area``): 11,339.7 um2 over the design, 2.2% under release 1.3's 11,590.1,
which misses the 3% of release 1.4's recovery by more than before (2.5% in mends-2); the top's 2,911.7 um2 (2,867.7
in mends-2) stays under its release 1.3 figure of 3,085.2. Leakage at SS is 1,312.3 uW, 35.4% under release 1.3's
2,032 (goal 30%). No work on area was done in this run.

Own checks
----------

``make -k checks CHECK_THREADS=4`` on these layouts::

    PASS func ss setup: WNS 18.8 ps, TNS 0.0 ps
    PASS func ff hold: WNS 7.7 ps, TNS 0.0 ps
    PASS shift ss setup: WNS 600.8 ps, TNS 0.0 ps
    PASS shift ff hold: WNS 7.7 ps, TNS 0.0 ps
    PASS insertion 276.6 ps (late) at u_lane_pair2/u_lane_a.u_delay.g_stage[4].stage_q[18]$_DFF_P_/CLK, limit 595 ps
    PASS skew 81.8 ps, from u_flit/u_tx.u_replay_ram.u_ram_low/clk (174.0) to u_lane_pair2/u_lane_a.u_delay.g_stage[4].stage_q[18]$_DFF_P_/CLK (255.7), limit 100 ps
    PASS order top: crossbar registers (latest 199.6 ps) before slice: crossbar- and sequencer-facing port registers (earliest 212.4 ps): +12.8 ps, at least 5 ps
    PASS check_cells: SLVT 4.9% of cells, hold buffers 3.53% and delay cells 4.72% of cell area
    PASS check_scan: 44 chains on 3 levels shift their exact length
    PASS check_xprop: every control output known after reset, 400 ns past its release
    PASS check_spares: mll_lane_pair, mll_flit, mll_top

All 14 rows of the clock latency budget lie within 25 ps of flat timing.

Sign-off
--------

Each level was signed off alone and in turn, ``signoff run signoff/LEVEL.toml -j 8 --record``, at 2731002 (the
partitions' layouts of mends-2, the top's of 79ccfab)::

    SIGNOFF PASS mll_lane_pair-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mll_flit-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mll_top-final: 30 passed; not applicable: frozen, antenna, rebuilt, record

The runs took 14, 15 and 47 minutes, the top's beside CI and the own checks; its drc check ran on 141 of the die's
704 windows and found nothing. The top's levels check found both partitions' runs passing on the same GDS and RTL,
and the memory-pin check passed on the top's new drc markers::

    PASS check_nested_pins: all 0 M4.W.3 markers lie on pins of memories that have no layout

=========================================  ====================  ====================  ====================
Figure                                     mll_lane_pair         mll_flit              mll_top
=========================================  ====================  ====================  ====================
setup at SS, worst mode                    +1.6 ps (+1.6)        +62.0 ps (+62.0)      +20.4 ps (+17.5)
hold, worst corner and mode                +2.5 ps (+2.5)        +7.7 ps (+7.7)        +6.1 ps (+7.1)
static IR drop                             0.42% (0.42%)         0.41% (0.41%)         1.20% (1.26%)
power on ``workload``, TT                  8.46 mW (8.46)        24.96 mW (24.96)      68.47 mW (68.41), design
mutants, all and control                   30 of 30, 17 of 20    27 of 30, 20 of 20    28 of 30, 19 of 20
coverage, lines and branches               100%, 100%            100%, 96.8%           98.3%, 97.4%
router and deck violations                 0, 0                  0, 0                  0, 0
=========================================  ====================  ====================  ====================

The figures of mends-2 are in parentheses. The partitions' survivors are those of mends-2, which change no output
(doc/plan.rst, Verification). The top's are a delay-stage clock gate's test enable stuck at 1 (power only),
``next_seq``'s reset value (overwritten by the link initialisation) and one of the mends' own logic::

    survivor 0 (all): rtl/top/mll_sequencer.sv:481: the value after 'far_heard_q <= 1'b0;' stuck at 1 in 'far_heard_q <= 1'b1;', in the logic of u_sequencer.far_heard_q

With ``far_heard_q`` held at 1 a silent far end steps the level again. ``far_idle`` fails on it, but sign-off's list
of twelve runs has no far end in IDLE under traffic.

A case for each mend in sign-off's runs, and sign-off again
------------------------------------------------------------

Run mutants-7 (runs/mutants-7.rst, commit b2aec02) gives ``far_give_up`` the first case of ``far_idle``,
``far_retrain`` the case of ``stale_far_init`` and ``skew_deskew`` the first case of ``set_skew``, each of which
fails on the RTL before the mends. ``far_give_up`` now fails on survivor 0. Each level was signed off again at
1a04155, on the same layouts, in turn and with ``--record``::

    SIGNOFF PASS mll_lane_pair-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mll_flit-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mll_top-final: 30 passed; not applicable: frozen, antenna, rebuilt, record

=========================================  ====================  ====================  ====================
Figure                                     mll_lane_pair         mll_flit              mll_top
=========================================  ====================  ====================  ====================
mutants, all and control                   30 of 30, 17 of 20    27 of 30, 20 of 20    29 of 30, 19 of 20
coverage, lines and branches               100%, 100%            100%, 96.8%           98.7%, 97.9%
setup and hold                             +1.6 ps, +2.5 ps      +62.0 ps, +7.7 ps     +20.4 ps, +6.1 ps
=========================================  ====================  ====================  ====================

The runs took 17, 14 and 37 minutes, the slice's beside CI and the deskew configurations. Every figure other than
the top's mutant count and coverage equals the first round's, and runs/signoff.csv did not change. The top's two
survivors are those of mends-2, which the specification's Verification section argues. The memory-pin check passed
again on the top's new drc markers.

Power with every lane on the deskew path
----------------------------------------

The deskew configurations (signoff/*_deskew_power.toml, ``--only power,ir``, each with its own ``--out``) count
activity from 1,300 ns to 8,850 ns of ``skew_deskew``, the end of its traffic at 48 cycles of skew. Before this run
they counted to the end of the run, which now holds half-width cases with lanes off. The top's configuration takes
the partitions' new figures in its ``macro_mw``:

============================  ===============  ===============
Level                         This run         mends-2
============================  ===============  ===============
slice, each                   18.61 mW         18.60 mW
flit partition                26.22 mW         26.17 mW
top's own cells               9.45 mW          9.36 mW
design                        110.11 mW        109.93 mW
============================  ===============  ===============

The design takes 110.11 mW with every lane on the deskew path, 2.9% under release 1.3's 113.43 mW and 2.4 mW above
the goal of 107.7 mW, which stays missed. The static drop on this run is 1.23% at the top, 0.42% in the slice and
0.42% in the flit partition.

CI
--

``.ci/run`` in a fresh clone with an empty HOME and four threads passed 13 steps of 13 at 2731002 (18 minutes, 1,081
s, beside the top's sign-off) and at 1a04155 (17 minutes, 993 s, beside the slice's sign-off), the 17 runs beyond
sign-off's twelve among them. The commits after 1a04155 change records, documents and the deskew configurations.

Not run or open
---------------

* The design's cell area misses release 1.4's recovery goal of 3% under release 1.3 (2.2%), as above.
* Power with every lane on the deskew path misses its goal, as above.
* No run can show a reset value of 1 in ``far_heard_q`` (doc/checks.rst, Not checked).
* The margin of the delay change at DONE against the earliest far flit is argued for pins wired directly and not
  simulated, because the bench's channel has at least about 3 cycles of flight.
* A far end that is alive and whose every flit fails this end's CRC check makes only the far end step; no run covers
  it.
* The weaknesses listed in runs/mends-1.rst, runs/mends-2.rst and runs/seq-mends-bench-1.rst stand.
