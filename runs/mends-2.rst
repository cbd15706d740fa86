Second layout of the mends: input port buffers, the ACTIVE marker's echo and sign-off
=====================================================================================

Run mends-1 left the flit partition with one input port wired straight to logic and the top's sign-off unfinished.
This run mends the flow, adds one more RTL mend and four bench runs, lays out every level again and signs off each
level in turn. The layouts are those of commit be0b05d (the top's RTL at 0fad160). They were signed off with the
bench of be0b05d, and again with the bench of 3395d58, which catches more of the mutants.

Changes since mends-1
---------------------

==========  ===============================================================================================
Commit      Change
==========  ===============================================================================================
b321d52     The partitions' tree stage gives an input left bare a buffer and holds every input's buffer
            (``hold_input_buffers``), as the top already did
e8a5a59     The held input buffers are freed for each hold repair and held again after it
cd1be74     ``make signoff-mll_top`` no longer starts the partitions' sign-off, whose second run emptied the
            slice's report folder in mends-1
7b9bffd     Bench runs ``done_sample``, ``nak_half`` and ``flit_markers`` for the mends that had no run
0fad160     The echo of this end's ACTIVE marker stays the far ACTIVE marker's count (RTL, sequencer)
513441b     ``apb_reset``: the far end holds its credit back at its initialisation, and the restart falls in the
            first cycle of a half-width flit (run mutants-6)
3b6ea88     Bench run ``active_echo`` for the echo mend
==========  ===============================================================================================

The port buffer
---------------

In mends-1 ``ctrl_tx_valid`` met an AND2 with no buffer. Placement's repair had given the port a buffer, so the tree
stage's ``buffer_ports -inputs`` skipped it, and setup repair after the tree removed it. The first fix (b321d52) held
every input's buffer from the tree stage on. The flit partition then grew and leaked more:

===========================================  ============  ==================  ==================
Figure (``make report-power-area``)          mends-1       Held (b321d52)      Freed for hold
                                                                               repair (e8a5a59)
===========================================  ============  ==================  ==================
flit partition, cell area                    2,667.9 um2   2,758.9 um2         2,680.6 um2
flit partition, hold repair by name          not recorded  203.0 um2 (7.4%)    134.2 um2 (5.0%)
flit partition, leakage at SS                234 uW        357 uW              274 uW
slice, cell area                             1,437.0 um2   1,462.3 um2         1,436.8 um2
design, leakage at SS                        1,281 uW      1,585 uW            1,332 uW
SLVT share of cells (``check-cells``)        4.4%          7.4%                5.2%
===========================================  ============  ==================  ==================

Hold repair resizes many input port buffers (SLVT ``BUFx3``) into RVT delay cells (604 in the flit partition in run
recovery-1). Held, they stayed SLVT and hold repair added buffers beside them. The second fix frees the buffers for
hold repair alone, which may resize but not remove them, so setup repair still cannot take them out. Each partition
had one input left bare at the tree stage, which now gets a buffer.

The ACTIVE marker's echo
------------------------

A weakness found while writing ``flit_markers``: in ACTIVE the echo still loaded from far words, and after the far
ACTIVE marker those words are flits, so a flit word at the locked offset of the listened lane could set the echo of
this end's own ACTIVE marker, which goes out up to 64 cycles after the entry to ACTIVE. This is the cause of
defect 2 of the mends in one more place, and 0fad160 mends it: the echo loads from far markers only up to the far
ACTIVE marker. ``active_echo`` holds this end's lanes in ALIGN while the far end retrains, so that this end enters
ACTIVE on the far ACTIVE marker and sends its own 36 or 52 cycles later, with count-200 marker words in the far
payloads between. On the sequencer before the mend::

    BENCH FAIL 3693000 cycle 3693: far RETRAIN, far marker slots 36 cycles on: the near ACTIVE marker at edge 3630 echoes 200, expected the far ACTIVE marker's count 26

The run passes on 0fad160, and its own stimulus check fails at offsets where the order of the two markers does not
come about.

Bench runs for the uncovered mends
----------------------------------

Run mends-1 listed four parts of the mends without a run. Each now has one, which fails where it must:

=================  ====================================================  ============================================
Run                Fails on                                              First failure
=================  ====================================================  ============================================
``done_sample``    RTL of 058ce42 (before the mends)                     timer replays 240 cycles apart, the timer
                                                                         load ROUND_TRIP + REPLAY_TIMER is 303
``nak_half``       RTL of 058ce42                                        a nak owed at the near ACTIVE marker (edge
                                                                         3758) is not in the first flit after it
``flit_markers``   RTL of 058ce42; sequencer with ``far_current``        ctrl_link_up fell during loss of lane 7
                   replaced by ``far_seen``                              status; the count-1 marker echoes 200
``flit_markers``   sequencer without ``&& !far_active_q``                ROUND_TRIP reads 0, expected 81; 2 near-end
                                                                         trainings, expected 1
=================  ====================================================  ============================================

``done_sample`` needed a far end that listens on its latest lane (a new option of the bench's far end, which the
specification allows) and flights of 30 and 20 cycles; with the default flights no far slot offset reproduced
the defect. ``nak_half`` reaches half width through the far end's own lane disable, which makes this end wait in
ALIGN and enter DONE and ACTIVE on the far markers. ``make sim`` passes all 26 runs.

Layout
------

``make gds-mll_lane_pair gds-mll_flit gds-mll_top THREADS=8``, the partitions at e8a5a59 and the top at 0fad160.
The router left no violation at any level:

==============  ===========  ===========  ==========  ===========  ===========  =================
Level           Setup, flow  Hold, flow   Router DRC  Cells        Cell area    Die
==============  ===========  ===========  ==========  ===========  ===========  =================
mll_lane_pair   +1.5 ps      +7.7 ps      0           9,642        1,436.8 um2  101.84 x 35.37 um
mll_flit        +51.3 ps     +8.8 ps      0           18,123       2,680.6 um2  208.06 x 52.11 um
mll_top         +27.4 ps     +7.7 ps      0           25,206       2,867.7 um2  439.56 x 151.74 um
==============  ===========  ===========  ==========  ===========  ===========  =================

The pictures are runs/mends-2-mll_top.png, runs/mends-2-mll_flit.png and runs/mends-2-mll_lane_pair.png. The dies
are those of mends-1, and the top's bump feed points still match its grid (``make check-bumps``).

Cell area and leakage (``make report-power-area``): 11,295.6 um2 over the design, 2.5% under release 1.3's 11,590.1,
which misses the 3% of release 1.4's recovery; each level stays under its release 1.3 figure (slice 1,436.8 against
1,448.2, flit partition 2,680.6 against 2,712.3, top 2,867.7 against 3,085.2). Leakage at SS is 1,323.4 uW, 34.9%
under release 1.3's 2,032 (goal 30%).

The miss is the top's. With the RTL before the echo mend (e8a5a59), the same flow gave the top 2,790.1 um2 and the
design 11,218.0 um2 (3.2% under); the mend changes one term and synthesis ten cells (10,275 against 10,285), but
global placement then settled the crossbar's cells into a narrower block in the middle of the band. The repair on
the global route's parasitics found 2,372 long wires and 3,679 nets into or over the partitions that need sharper
edges, against 2,072 and 3,274, and inserted 4,759 buffers against 3,482 (the top's logic 1,766.7 um2 against
1,696.0). Both runs are repeatable exactly.

The placement stage's setup repair had resized 5,533 of the top's cells (2,646 up) at +10.9 ps with no failing
endpoint, for the margin that it keeps for the wires to come, and the top's area was 80 um2 larger already after
placement. Limited to failing paths (``repair_timing -setup -few_cells``), that stage resized 10 cells, but the
global route's repair then inserted 4,583 buffers and the top came out at 2,881.6 um2, larger still, so the change
was not kept. The difference lies in where global placement puts the crossbar's logic, and no further change was
tried. The top rebuilt with the committed flow gives the signed-off GDS and DEF again, byte for byte.

Own checks
----------

``make -k checks CHECK_THREADS=4`` on these layouts::

    PASS func ss setup: WNS 18.8 ps, TNS 0.0 ps
    PASS func ff hold: WNS 7.6 ps, TNS 0.0 ps
    PASS shift ss setup: WNS 542.9 ps, TNS 0.0 ps
    PASS shift ff hold: WNS 7.6 ps, TNS 0.0 ps
    PASS insertion 277.8 ps (late) at u_lane_pair2/u_lane_a.u_delay.g_stage[4].stage_q[18]$_DFF_P_/CLK, limit 595 ps
    PASS skew 82.2 ps, from u_flit/u_tx.u_replay_ram.u_ram_low/clk (174.7) to u_lane_pair2/u_lane_a.u_delay.g_stage[4].stage_q[18]$_DFF_P_/CLK (256.8), limit 100 ps
    PASS order top: crossbar registers (latest 199.6 ps) before slice: crossbar- and sequencer-facing port registers (earliest 216.1 ps): +16.5 ps, at least 5 ps
    PASS check_cells: SLVT 5.0% of cells, hold buffers 3.71% and delay cells 4.90% of cell area
    PASS check_scan: 44 chains on 3 levels shift their exact length
    PASS check_xprop: every control output known after reset, 400 ns past its release
    PASS check_spares: mll_lane_pair, mll_flit, mll_top

All 14 rows of the clock latency budget lie within 25 ps of flat timing. ``check-nested-pins`` reads the top's
sign-off DRC markers and ran after it (below).

Sign-off
--------

Each level was signed off alone and in turn, ``signoff run signoff/LEVEL.toml -j 8 --record``, at be0b05d:

::

    SIGNOFF PASS mll_lane_pair-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mll_flit-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mll_top-final: 30 passed; not applicable: frozen, antenna, rebuilt, record

The slice's run took 13 minutes, the flit partition's 13 and the top's 33, the top's drc check most of it (141 of
its 704 windows, 0 violations). The top's levels check found both partitions' runs passing on the same GDS and RTL.

=========================================  ====================  ====================  ====================
Figure                                     mll_lane_pair         mll_flit              mll_top
=========================================  ====================  ====================  ====================
setup at SS, worst mode                    +1.6 ps (+1.95)       +62.0 ps (+66.8)      +17.5 ps (+15.9)
hold, worst corner and mode                +2.5 ps (+2.1)        +7.7 ps (+8.5)        +7.1 ps (+6.3)
static IR drop                             0.42% (0.42%)         0.41% (0.41%)         1.26% (not run)
power on ``workload``, TT                  8.46 mW (8.47)        24.96 mW (24.93)      68.41 mW, design
mutants, all and control                   29 of 30, 16 of 20    27 of 30, 20 of 20    27 of 30, 19 of 20
coverage, lines and branches               100%, 100%            100%, 96.8%           98.5%, 97.5%
router and deck violations                 0, 0                  0, 0                  0, 0
=========================================  ====================  ====================  ====================

The figures of mends-1 are in parentheses. The flit partition's three survivors change no output: the lost resets
of ``nak_pending`` and ``expected_seq``, which the link initialisation overwrites before the first header and the
first flit, and bit 7 of the replay offset, which the entry rule keeps at 0 where it is read (doc/plan.rst,
Verification).

The top's figures of mends-1 come from its unfinished run's timing reports. Its mutant survivors are bit 1 of the
lane window stuck at 0 in the window's lane count, a clock gate's test enable stuck at 1 (power only), bit 0 of
the outstanding count inverted in the replay timer's expiry and a constant bit of the next sequence number's reset
inverted (control), against bars of 26 and 14. The top's power on ``workload`` is 68.41 mW for the design (68.16 in
release 1.4), the goal of 107.7 mW met. The memory-pin check then passed::

    PASS check_nested_pins: all 0 M4.W.3 markers lie on pins of memories that have no layout

Better tests for the survivors, and sign-off again
--------------------------------------------------

After the first round, the sign-off bench got checks for the mutants that the draws had left, each added to a run of
sign-off's twelve and seen to fail on a scratch copy of the mutated RTL:

==============  =====================================================  ==========================================
Run             Added                                                  Mutants it catches
==============  =====================================================  ==========================================
``half_low``    a retrain while far payloads repeat a rotated marker   the sync search's filler check stuck at 0
                word on lanes 0 and 1 at half width, one payload       (slice, two mutants); before, only
                every four cycles                                      ``payload_sync`` reached it
``skew_deskew`` two windows of four up lanes that tie, 56 to 60        bit 1 of the lane window stuck at 0 in the
                cycles apart: G, lane set and ``LANE_DELAY`` from      window's count (top)
                lane 0's window
``ack_refresh`` one payload on an idle link whose ack and nak are      the replay timer's expiry with one flit
                lost: the timer replay at ``ROUND_TRIP`` +             outstanding (top)
                ``REPLAY_TIMER`` + 3 cycles after the first copy
==============  =====================================================  ==========================================

The bench had picked the later of two tied windows to listen on, where the specification (Arrival, delay and
deskew) picks the window whose latest lane has the lowest number; it now follows the specification, which the
``skew_deskew`` phase needed. The survivors left change no output, as the specification's Verification section
argues: in the slice the marker register's load enable, the search candidate at a clear and a delay-line clock gate's
enable; in the flit partition the lost resets of ``nak_pending`` and ``expected_seq`` and bit 7 of the replay offset;
at the top a delay-stage clock gate's test enable and ``next_seq``'s reset value. ``make sim`` passes all 26 runs.

Each level was signed off again at 3395d58, on the same layouts, in turn and with ``--record``::

    SIGNOFF PASS mll_lane_pair-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mll_flit-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mll_top-final: 30 passed; not applicable: frozen, antenna, rebuilt, record

=========================================  ====================  ====================  ====================
Figure                                     mll_lane_pair         mll_flit              mll_top
=========================================  ====================  ====================  ====================
mutants, all and control                   30 of 30, 17 of 20    27 of 30, 20 of 20              29 of 30, 19 of 20
coverage, lines and branches               100%, 100%            100%, 96.8%              98.5%, 97.5%
setup and hold                             +1.6 ps, +2.5 ps      +62.0 ps, +7.7 ps              +17.5 ps, +7.1 ps
=========================================  ====================  ====================  ====================

The runs took 12, 13 and 34 minutes. Every figure other than the mutant counts equals the first round's, and the
memory-pin check passed again on the top's new drc markers.

``.ci/run`` in a fresh clone of 3395d58 with an empty HOME and four threads, beside the slice's sign-off: 13 steps
passed and none failed in 14 minutes (839 s).

Power with every lane on the deskew path
----------------------------------------

The deskew configurations (signoff/*_deskew_power.toml, ``--only power,ir``, each with its own ``--out``) on these
layouts, the top's with the partitions' new figures in its ``macro_mw``:

============================  ===============  =====================
Level                         ``skew_deskew``  release 1.4
                                               (power-deskew-1)
============================  ===============  =====================
slice, each                   18.60 mW         18.59 mW
flit partition                26.17 mW         26.07 mW
top's own cells               9.36 mW          9.21 mW
design                        109.93 mW        109.62 mW
============================  ===============  =====================

The design takes 109.93 mW with every lane on the deskew path, 3.1% under release 1.3's 113.43 mW and 2.2 mW above
the goal of 107.7 mW, which stays missed. The static drop on this run is 1.27% at the top, 0.42% in the slice and
0.41% in the flit partition.

CI
--

``.ci/run`` in a fresh clone of 3b6ea88 with an empty HOME and four threads, beside the slice's and the flit
partition's sign-off: 13 steps passed and none failed in 13 minutes (777 s), 8 of them in the bench step (lock,
design, bench, mutants, coverage, faults of the top). Commits after 3b6ea88 change documents, run records and the
deskew configuration's partition figures.

Not run or open
---------------

* The design's cell area misses release 1.4's recovery goal of 3% under release 1.3 (2.5%), as above.
* ``sim-4state`` was not run on the 26 runs; ``active_echo`` alone passed in it.
* The bench's round-trip monitor counts a far ACTIVE marker that arrives after this end entered ACTIVE and before its
  own ACTIVE marker went out, which gave a false failure in exploratory settings of ``done_sample``; the committed
  settings avoid it.
* ``apb_reset`` finds the restart after a lane-status drop at the pins, since the specification gives no latency for
  it, and fails when the restart does not fall where its check needs it.
* The weaknesses listed in runs/mends-1.rst stand.
