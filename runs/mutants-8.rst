A lane set taken at a failed SELECT
===================================

A one-line mutant of the sequencer passed every test in CI at commit fcb21a4. At line 466 of
``rtl/top/mll_sequencer.sv`` it takes the lane set and the half-width flag when the state is SELECT or the next
state is DONE, in place of SELECT and DONE. This run adds the bench run that catches it, ends one of sign-off's
twelve runs on the same case, plants the mutant as a fault in the top's sign-off configuration and signs off every
level again on the new bench. The RTL and the layouts are those of run mends-4; sign-off ran at commit 30c12ba.

Cause
-----

SELECT lasts one cycle and leaves for DONE, for ALIGN on a restart, or for FAILED, and DONE is entered from SELECT
alone. The mutant therefore differs from the design only at a SELECT that fails because G and F share fewer than
four lanes. There it loads the lane set with the four lowest shared lanes or fewer, and ``half_width_q`` with 1.
Both stay until the next entry to DONE. ``half_width_q`` is read in ``STATUS[1]`` at any time, so the mutant shows
at the APB port whenever the last lane set was at full width or no lane set has been taken since the core reset.
Every run passed on the mutant, so no run read ``STATUS`` after such a failed SELECT in either of those states.

The lane set itself is read again only in the next SELECT. There it picks the lane listened to for the first cycle
of DONE, before DONE's own choice from the new set takes over. The crossbars, the lane enables, the delay rebase,
the stale check and the lane-fall trigger read it only in DONE or ACTIVE, after the entry to DONE has loaded it
again. The fallback check at the end of CHECK uses it only while the replay-failure cause of a retrain from ACTIVE
stands, and that cause ends at the first end of CHECK, before any SELECT. No run shows this part of the mutant by
itself.

Bench
-----

``short_select`` (doc/checks.rst) fails up lanes 0 to 2 in this end's lane test and down lanes 3 to 5 in the far
end's, with a stuck reserved bit, so that G is f8 and F is c7. The two share lanes 6 and 7, neither mask lies within
one half, and both ends are at level 0. Every training therefore fails at SELECT with no step, and the fourth gives
up. This happens three times, from a core reset, after a link at full width on lanes ff and after a link at half
width on lanes 0 to 3. ``STATUS`` is read in the second failing training, where it must show ``half_width`` 0, 0 and
1 and no active lanes, and after the give-up, where it must read exactly ``00c70070`` or ``00c70072``. The far mask c7
in that word shows that the last training reached SELECT. This end can leave MASK before its next marker slot, so G
does not always reach the pins. ``lane_stuck``, one of sign-off's twelve runs, ends on the second case. It grew from
about 22,400 to 28,400 cycles.

``tests/faults/lane_set_in_select.patch`` holds the mutant, and ``signoff/mll_top.toml`` lists it as a fault that
``lane_stuck`` must fail. The interface now states what ``STATUS`` reads outside ACTIVE: ``half_width`` the width of
the lane set taken at the last entry to DONE (0 after a core reset until then), the active lanes only in ACTIVE, and
the far mask of the current training from SELECT on.

Results on the mutant and on the RTL
------------------------------------

With the patch applied, both runs fail with ``mll_top`` and ``mll_top_rt`` in Verilator (``make sim``'s build) and
in the four-state simulator. With ``mll_top`` in the four-state simulator::

   BENCH FAIL 1733000 cycle 1733: from the core reset: STATUS reads 00000002 in the training after a failed SELECT, expected link_up 0, half_width 0, no active lanes, a training phase
   BENCH FAIL 6123000 cycle 6123: from the core reset: STATUS reads 00c70072 after the give-up, expected 00c70070 (half_width 0, far mask c7, fallback 0)
   BENCH FAIL 23973000 cycle 23973: trainings that fail at SELECT after a link at full width: STATUS reads 00000003 in the training after a failed SELECT, expected link_up 1, half_width 0, no active lanes, a training phase

The first two lines are from ``short_select``, which also fails its full-width case (4 errors), and the third from
``lane_stuck`` (2 errors). The half-width case passes on the mutant, which also gives 1 there.

On the RTL of 30c12ba, ``make sim`` passed all 31 runs with either top, and the four-state simulator passed all 31
with either top (62 runs, one ``SIM_DIR`` each, two at a time, 70 s in all). ``short_select`` logs::

   1733000 cycle 1733: from the core reset: STATUS 00000000 in the second training
   9033000 cycle 9033: after a link at full width: STATUS 00000001 in the second training
   16513000 cycle 16513: after a link at half width: STATUS 00000003 in the second training
   20839000 cycle 20838: after a link at half width: give-up 4325 cycles after the second training started

Layout and own checks
---------------------

The RTL did not change, so the layouts are those of mends-4. On a new machine ``make -j 2 gds-mll_top THREADS=8``
rebuilt every level from an empty build folder in 3.3 minutes, with the same flow figures: slice setup +1.5 ps and
hold +7.7 ps, flit partition +52.0 and +8.5 ps, top +32.2 and +7.7 ps. The top's route picture, rendered again,
differs from runs/mends-4-mll_top.png only in its time stamps, so that picture stands for this run.

``make -k checks CHECK_THREADS=4`` gave the figures of mends-4 (flat setup +25.9 ps and hold +7.7 ps, insertion
273.0 ps, skew 83.3 ps, order +11.3 ps, SLVT 4.8%, hold buffers 3.55%, delay cells 4.75%, 44 scan chains, no
unknown control output, spares at every level). The memory-pin check needs the top's sign-off and ran after it.

Sign-off
--------

Each level was signed off alone and in turn at 30c12ba, ``signoff run signoff/LEVEL.toml -j 8 --record``::

    SIGNOFF PASS mll_lane_pair-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mll_flit-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mll_top-final: 30 passed; not applicable: frozen, antenna, rebuilt, record

The slice took 27 minutes beside CI, the flit partition 28 minutes beside the own checks and the four-state runs,
and the top 77 minutes.

=========================================  ====================  ====================  ====================
Figure                                     mll_lane_pair         mll_flit              mll_top
=========================================  ====================  ====================  ====================
setup at SS, worst mode                    +1.6 ps (+1.6)        +62.0 ps (+62.0)      +21.9 ps (+21.9)
hold, worst corner and mode                +2.5 ps (+2.5)        +7.7 ps (+7.7)        +5.0 ps (+5.0)  
static IR drop                             0.42% (0.42%)         0.41% (0.41%)         1.29% (1.29%)
power on ``workload``, TT                  8.46 mW (8.46)        24.96 mW (24.96)      68.13 mW (68.13), design
mutants, all and control                   30 of 30, 17 of 20    27 of 30, 20 of 20    28 of 30, 19 of 20
coverage, lines and branches               100%, 100%            100%, 96.8%           98.9%, 98.1%
=========================================  ====================  ====================  ====================

The figures of mends-4 are in parentheses; its mutant draws, 28 of 30 and 19 of 20 at the top, are the same. The
top's coverage rose from 98.7% of lines and 97.9% of branches, with the failed SELECTs and give-ups that
``lane_stuck`` now holds. The drc check, on 141 of the die's 704 windows, ended 69 minutes into the run. The faults
check planted both patches and each failed its run, the new one so::

    fail run/test=lane_stuck: BENCH FAIL 23973000 cycle 23973: trainings that fail at SELECT after a link at full width: STATUS reads 00000003 in the training after a failed SELECT, expected link_up 1, half_width 0, no active lanes, a training phase

The top's survivors are those of mends-4: 14 and 93, which the specification's Verification section argues, and 29,
which is equivalent to the design (specification, Verification, Deskew choice of the lane set). The memory-pin check
passed on the top's drc markers::

    PASS check_nested_pins: all 0 M4.W.3 markers lie on pins of memories that have no layout

CI
--

``.ci/run`` in a fresh clone with an empty HOME and four threads passed 13 steps of 13 at 30c12ba in 25 minutes
(1,485 s), beside the slice's sign-off, and at d49e1dc, which adds this record, in 24 minutes (1,444 s) with nothing
else running. In the second, the bench step (sign-off's design, bench, coverage, mutant and fault checks) took 939 s,
with the two planted faults side by side in its last six minutes, and the ``sim`` step, the 19 runs beyond
sign-off's twelve, 217 s. CI aims at 20 minutes and misses it on this machine, where the top's sign-off also took 77
minutes against 45 in mends-4; mends-4's CI took 16 minutes on another machine. The cause of the difference in speed
was not looked into.

Not run or open
---------------

* No run shows the lane set that the mutant takes at a failed SELECT apart from ``STATUS.half_width``, as above.
* The power of every lane on the deskew path was not run again: its bench run ``skew_deskew`` and the layouts did not
  change, so the 109.77 mW of mends-4 stands, against the goal of 107.7 mW, missed.
* The design's cell area stays 2.8% under release 1.3, against release 1.4's goal of 3%, missed.
* CI took 24 minutes alone on this machine, against its aim of 20, as above.
* The weaknesses listed in runs/mends-1.rst to runs/mends-4.rst and runs/seq-mends-bench-1.rst stand.
