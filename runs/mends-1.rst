Mends of lane repair, training, the controller port and the replay timer
========================================================================

Eleven defects in the shared units, which show in both configurations, were mended in the RTL (commits 7e74387,
f1b76bf, 9c302a6 and c9d580b), each with a bench run that fails on the RTL before the mends and passes after
them. Every level whose RTL changed, which is all three, was laid out again from synthesis, and each level was
signed off again with the project's own checks. This record gives the bench runs, the layout and the sign-off.

Bench runs
----------

The ten runs below were built with the final bench and the RTL of 058ce42 (before the mends), in a separate
worktree, ``make sim SIM_RUNS="..."``: all ten fail, each on the rule that its defect breaks. The first failing line
of each:

=================  ===========================================================================================
Run                First failure on the RTL before the mends
=================  ===========================================================================================
``ack_refresh``    payload 5311 is flit 3 after the ACTIVE marker, expected 10: it entered R2 before the far
                   ACTIVE marker was received
``replay_level``   after a 700-cycle far reset with payloads outstanding, link on lanes 0f at half width,
                   expected ff at full width (STATUS 01ff0f43); the third such reset gives up
``payload_sync``   ctrl_link_up fell during far payload 302, whose lane 5 word is a marker with init
``echo_phases``    restart at phase 0 of the marker slot: its count-1 marker echoes 21, expected 0
``apb_irq``        apb_irq 1 at the third rising edge after apb_preset_n is sampled low, where apb_pready is low
                   from the second
``port_ready``     31 transfers at the controller port in a training before the far ACTIVE marker was
                   received
``replay_timer``   ROUND_TRIP reads 0 after a retrain for replay failures at REPLAY_TIMER 0 on a healthy link
``nak_training``   a nak owed when the restart came one edge after the corrupted far flit went out in 0 headers
``late_lane``      ROUND_TRIP reads 92, expected 72: lane 7, with phy_rx_lane_ok low and 20 cycles late, set
                   the delays (LANE_DELAY 117, receive latency 29 cycles, expected 7)
``far_restart``    a far restart in this end's CHECK: this end advertised 7f, expected ff
=================  ===========================================================================================

On the final RTL (c9d580b), ``make sim`` passes all 22 runs: sign-off's twelve (``ack_refresh`` with the held
payload now expected as many flits after the third as completion follows this end's ACTIVE marker decision) and
ten more, which CI runs in its ``sim`` step. Release 1.2's sequencer, planted by sign-off's fault check, still
applies to the mended sequencer.

What the runs do not cover:

* Defect 7c (the timer loaded before the DONE marker's round-trip sample) has no run: no lane skew and far slot
  offset tried reproduced it. The mend removes the register stage between the sample and the round trip.
* Defect 8b (half width, a far flit corrupted after completion and before this end's first flit) has no run: no
  far slot offset tried brought the far ACTIVE marker early enough. Defect 8a is covered with lane-status drops
  alone, not with a ``RETRAIN`` write, which cannot be placed within a few edges of the check.
* Two parts of the defect 2 mend (far markers ignored in the first 16 cycles after a restart, and no restart on a
  far ALIGN or CHECK marker after the far ACTIVE marker) were seen to matter only in scratch runs, which failed
  with each part removed; no committed run holds them, so mutants there can survive.
* A far end whose filler runs on through its own core reset, with silent lanes, fails this end's lane test when
  the filler resumes during CHECK (G 7f, run far_restart's first case c). The specification's filler rule holds the
  filler at word 1 while an end sends nothing, so such a far end is outside it; the run's case c is this end's
  core reset in the far end's CHECK instead.
* Weaknesses found in the mends and not tested: the sync search can be fooled by payload that repeats a marker
  word with the second filler word two cycles later at the same offset; a lane stuck on filler word 1 passes the
  lane test; a lane that fails during the 64-cycle hold near the end of CHECK can still set the others' delays
  (it stays out of G); the window of lanes is chosen before the fallback level narrows G; after a far restart,
  two groups of lanes more than 64 cycles apart can be measured wrongly; the levels of the two ends agree only
  when the far mask shows another level at SELECT, and the reconciling restart counts as a failed training; a far
  mask that lies in one half because of lane failures causes the same restart.

Layout
------

The three levels were built from synthesis to GDS at c9d580b with ``make gds-mll_lane_pair gds-mll_flit
gds-mll_top THREADS=8`` (4.5 minutes), on the floorplans, settings and constraints of release 1.4, which did not
change. Every stage met timing on the first pass, and the router left no violation at any level:

==============  ===========  ===========  ==========  =================  ===========  ============
Level           Setup, flow  Hold, flow   Router DRC  Cells, spares in   Cell area    Die
==============  ===========  ===========  ==========  =================  ===========  ============
mll_lane_pair   +2.2 ps      +7.9 ps      0           9,647 (9,573)      1,437.0 um2  101.84 x 35.37 um
mll_flit        +57.1 ps     +8.8 ps      0           17,985 (17,379)    2,667.9 um2  208.06 x 52.11 um
mll_top         +24.0 ps     +7.6 ps      0           24,421 (23,968)    2,811.3 um2  439.56 x 151.74 um
==============  ===========  ===========  ==========  =================  ===========  ============

Release 1.4's figures are in parentheses. The slice's die is 0.2 um wider, so the top's is 0.86 um wider (2.897:1).
The pictures are runs/mends-1-mll_top.png, runs/mends-1-mll_flit.png and runs/mends-1-mll_lane_pair.png.

Own checks
----------

``make -k checks THREADS=4`` on these layouts::

    PASS func ss setup: WNS 8.2 ps, TNS 0.0 ps
    PASS func ff hold: WNS 7.6 ps, TNS 0.0 ps
    PASS shift ss setup: WNS 606.6 ps, TNS 0.0 ps
    PASS shift ff hold: WNS 7.6 ps, TNS 0.0 ps
    PASS insertion 281.0 ps (late) at u_lane_pair2/u_lane_a.u_delay.g_stage[4].stage_q[49]$_DFF_P_/CLK, limit 595 ps
    PASS skew 86.0 ps, from u_flit/u_tx.u_replay_ram.u_ram_low/clk (173.9) to u_lane_pair2/u_lane_a.u_delay.g_stage[4].stage_q[49]$_DFF_P_/CLK (259.9), limit 100 ps
    PASS order top: crossbar registers (latest 198.9 ps) before slice: crossbar- and sequencer-facing port registers (earliest 213.2 ps): +14.4 ps, at least 5 ps
    PASS check_cells: SLVT 4.4% of cells, hold buffers 3.67% and delay cells 4.77% of cell area
    PASS check_scan: 44 chains on 3 levels shift their exact length
    PASS check_xprop: every control output known after reset, 400 ns past its release
    PASS check_spares: mll_lane_pair, mll_flit, mll_top

All 14 rows of the clock latency budget lie within 25 ps of flat timing. The flat setup margin fell from +33.9 to
+8.2 ps: its worst path is now ``scan_in[1]`` into the scan input of a delay-stage flop of slice 0 in the
functional mode, where release 1.4's was elsewhere; the slice's scan ports kept their budgets. The memory-pin
check (``check-nested-pins``) reads the top's sign-off DRC markers and ran after it (below).
``make report-power-area``: cell area 11,227.2 um2, 3.1% under release 1.3's 11,590.1 (release 1.4: 11,172.8), no
level above its release 1.3 figure; leakage at SS 1,281 uW, 36.9% under release 1.3's 2,032.

Sign-off
--------

Each level was signed off alone, ``signoff run signoff/LEVEL.toml -j 8 --record``, on the layouts above at
c9d580b, the sign-off bench at fb968d1 (the ten runs beyond sign-off's twelve are left out of its build):

::

    SIGNOFF PASS mll_lane_pair-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL mll_flit-final (not signed off): 26 passed; failed: mutants, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
        83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
        1 ports meet logic with no buffer or pad between: ctrl_tx_valid

The slice's run took 42 minutes and the flit partition's 38. With the ten new runs in it, the sign-off bench's
generated C++ had compiled for over 35 minutes at -Os when the first attempt of the slice's run was stopped; fb968d1
builds them in ``make sim`` alone, and the bench then compiled in about the time it took before.

=========================================  ====================  ====================
Figure                                     mll_lane_pair         mll_flit
=========================================  ====================  ====================
setup at SS, worst mode                    +1.95 ps (+2.6)       +66.8 ps (+55.2)
hold, worst corner and mode                +2.1 ps (+3.3)        +8.5 ps (+4.7)
static IR drop, limit 1%                   0.42% (0.39%)         0.41% (0.40%)
power on ``workload``, TT                  8.47 mW (8.45)        24.93 mW (24.86)
mutants, all and control                   29 of 30, 16 of 20    25 of 30, 20 of 20
coverage, lines and branches               100%, 100%            100%, 96.8%
router and deck violations                 0, 0                  0, 0
=========================================  ====================  ====================

Release 1.4's figures are in parentheses. The slice's thinnest margins are its PHY output setup at SS and shift
hold at FF, as before.

The flit partition fails two checks, both now in signoff/pending:

* ``electrical:port_buffers``. ``ctrl_tx_valid`` drives an AND2 with no buffer. At placement, repair had put a
  buffer on the port (``rebuffer3398``), so the tree stage's ``buffer_ports -inputs`` left that port alone, and the
  repair after the tree removed the buffer and joined the port to the gate. The mended transmitter gates the
  valid with the link's activity, which moved the logic behind this port. The fix is to hold the input buffers in
  the tree stage after ``buffer_ports`` (the flow's ``hold_input_buffers``), which needs a new layout of the flit
  partition and the top; it was not made in this run.
* ``mutants``. The draw follows each expression's text, so the mended transmitter drew a new set: 25 of 30 were
  caught, against 26. Two survivors lie in the mends (the lost reset of ``nak_pending``, and ``link_active`` stuck
  at 0 in the training term of ``advance``); three lie in code that did not change (``credit_room[3]`` stuck at 1,
  bit 7 of the replay offset stuck at 0, the lost reset of ``expected_seq``). The second was run by hand against
  ``nak_training``, ``port_ready``, ``half_low``, ``half_high``, ``replay_timer`` and ``workload`` and survived
  them all: it differs only where ``xbar_tx_ready`` is low two cycles running while the link is active, which no
  run reaches. No better test was written in this run.

The slice's survivors include two in the mended sync search (``filler_miss`` stuck at 0, and its condition stuck
at 0): the filler check is exercised by ``payload_sync``, which runs outside sign-off's twelve, so sign-off's draw
does not see it. Whether ``payload_sync`` catches them was not run.

The top's sign-off, ``signoff run signoff/mll_top.toml -j 8 --record`` after ``make bumps`` (the top's die is 0.86 um
wider, so its bump feed points moved), had not finished 73 minutes in, when this record was written: every check
that had reported passed (lock, size, structure, design, equiv, rtl, lvs, crossings, bench, placement, coverage,
parasitics, electrical, slack, corners, grid, macros, clocks, exceptions, constrained, sdc, gatesim, routing), and
drc, mutants, power, ir, faults, levels, goals and record had not reported. Its timing reports give setup +15.9 ps
at SS in func (release 1.4: +22.8) and hold +6.3 ps at FF (+5.2). Its ``levels`` check cannot pass in this run:
the flit partition fails, and the slice's report was emptied when a second sign-off of the slice, started by make's
dependency of ``signoff-mll_top``, was stopped after a minute; the slice's PASS and figures above stand in
runs/signoff.csv. The memory-pin check ``check-nested-pins``, which reads the top's drc markers, was therefore not
run on this layout. CI's bench step at fb968d1 gives the top's mutants (27 of 30, 19 of 20), coverage (98.5% of
lines, 97.5% of branches) and the planted release 1.2 sequencer, which fails ``core_reset`` as it must.

Power with every lane on the deskew path was not measured on this layout; the figure in the README and the
specification, 109.6 mW against the goal of 107.7 mW, is release 1.4's (power-deskew-1).

CI
--

``.ci/run`` in a fresh clone of fb968d1 with an empty HOME and four threads, beside the slice's sign-off: 13 steps
passed and none failed in 38 minutes, 26 of them in the sign-off bench step (lock, design, bench, mutants, coverage,
faults). That is over the 20 minutes that CI aims at.
