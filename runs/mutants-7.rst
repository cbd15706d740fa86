Sequencer mends in sign-off's bench
===================================

CI's draw of the top at 2731002 left three survivors of 30, among them the clear of ``far_heard_q`` at a replay
start stuck at 1. With that register stuck at 1, the replay failures against a far end in IDLE count toward the
fallback level and the link comes back on lanes 0 to 3. The ``far_idle`` run fails on it, but runs only in
``make sim`` and CI, and none of sign-off's twelve runs had a case of any of the three sequencer mends. Run
``mutants-7`` gives three of the twelve runs one case each. The standalone runs are unchanged.

=================  ==============================================================  ============================
Run                Case added at its end                                            Cycles before and after
=================  ==============================================================  ============================
``far_give_up``    after the ``RETRAIN`` that follows the give-up, the far end      82,000 to 87,000
                   goes to IDLE under traffic for 2,500 cycles, and the link
                   must come back on lanes ff at fallback level 0 with
                   ``ctrl_link_up`` high (the first case of ``far_idle``)
``far_retrain``    on the default channels, with up lane 5 10 cycles late, a far    33,000 to 39,000
                   end reset under traffic and then a far retrain with lane 5 in
                   its ``LANE_DISABLE``: one training, ``ctrl_link_up`` high, no
                   initialisation (the case of ``stale_far_init``)
``skew_deskew``    a retrain with up lanes 0 to 6 within 3 cycles, lane 7 18        11,000 to 13,000
                   behind and the far end failing lane 6 in its lane test: lanes
                   0 to 3, receive latency 7 cycles (the first case of
                   ``set_skew``)
=================  ==============================================================  ============================

These cases lived in the part of the bench that only ``make sim`` builds, so the tasks and the far marker watch
that they need moved out of it. The watch searches every lane at every offset, so it now runs only while the
stale init case reads it.

Mutants and mends
-----------------

Each case was run on scratch copies of the RTL under ``build/``, with the bench of b2aec02 built in the simulator
at -O0 with ``make sim``'s flags. The first copy sets ``far_heard_q`` to 1 at a replay start in place of clearing
it, which is survivor 0. ``far_give_up`` fails at the new case, and the far end's replay failures that follow fail
too, because the level already stands one step higher::

   cycle 52753: far end in IDLE for 2500 cycles under traffic: STATUS 01ff0f43, lanes 0f, fallback level 1
   BENCH FAIL 52753000 cycle 52753: link on lanes 0f half width, expected ff full width
   BENCH FAIL 52813000 cycle 52813: STATUS fallback level 1, expected 0
   BENCH FAIL 57703000 cycle 57703: link on lanes f0 half width, expected 0f half width

The second copy resets ``far_heard_q`` to 1 and keeps the clear. Every run passes on it, ``far_idle`` included.
The register is written at every replay start, and a replay failure, the only event that reads it, comes with a
replay start after three others since the reset, so the reset value never reaches an output.

On the RTL of commit b13c53d, before the mends, ``far_give_up`` fails with the same lines as on the first copy,
and the other two cases fail so::

   BENCH FAIL 36476000 cycle 36475: ctrl_link_up fell during a far retrain with lane 5 in its LANE_DISABLE, after an initialising training, with no far marker with init, give-up or restart to IDLE
   BENCH FAIL 13363000 cycle 13362: lanes 0 to 3 within 3 cycles, lane 7 18 behind, far end failing lane 6: receive latency 27 to 27 cycles, expected 7 from the latest lane of 0f

There ``LANE_DELAY`` read 115, against 003 on the mended RTL. ``stale_far_init``, ``far_idle`` and ``set_skew``
fail on b13c53d with the first lines recorded in run seq-mends-bench-1, and ``far_idle`` also fails on the first
copy.

=========================================  ========================  ============================================
Case                                       Mended RTL (b2aec02)      Mutant or b13c53d
=========================================  ========================  ============================================
``far_give_up``, far end in IDLE           lanes ff, level 0,        clear stuck at 1: lanes 0f, level 1,
                                           ``STATUS`` 00ffff41       ``STATUS`` 01ff0f43, 8 fail lines. Reset
                                                                     value 1: passes. b13c53d: as the clear
``far_retrain``, stale init                ``ctrl_link_up`` high,    b13c53d: ``ctrl_link_up`` falls at the
                                           one training, lanes 0f    restart (edge 36475)
``skew_deskew``, lane 7 outside the set    7 cycles                  b13c53d: 27 cycles
=========================================  ========================  ============================================

Results
-------

``signoff run signoff/mll_top.toml --only lock,design,bench -j 4 --out build/signoff-bench`` passed design (14
items, 7 s) and bench (16 items, 251 s), with the same figures as the bench of 2731002 run the same way from a copy
of its tree (234 s). The lock check found no locked copies beside the work tree and reported N/A. Each run's time
is the simulator's own wall time in sign-off's build, on a shared machine.

===============  ========  ========
Run              2731002   b2aec02
===============  ========  ========
``workload``     0.42 s    0.39 s
``crc_replay``   3.62 s    3.66 s
``ack_refresh``  0.44 s    0.45 s
``core_reset``   0.73 s    1.03 s
``lane_stuck``   0.49 s    0.53 s
``half_low``     0.59 s    0.62 s
``half_high``    0.54 s    0.53 s
``skew_deskew``  0.26 s    0.52 s
``apb_reset``    0.28 s    0.25 s
``offsets``      1.15 s    1.04 s
``far_retrain``  1.02 s    1.34 s
``far_give_up``  2.15 s    2.83 s
all twelve       11.7 s    13.2 s
===============  ========  ========

The twelve runs stay well inside sign-off's 40 s. ``core_reset`` is unchanged, so its difference is the machine's
load. ``signoff run signoff/mll_top.toml --only mutants -j 3`` took 490 s and caught survivor 0 in ``far_give_up``::

   0,all,caught,test=far_give_up,"rtl/top/mll_sequencer.sv:481: the value after 'far_heard_q <= 1'b0;' stuck at 1 in 'far_heard_q <= 1'b1;', in the logic of u_sequencer.far_heard_q"

=========  ====================  ==========
Draw       Before (CI, 2731002)  b2aec02
=========  ====================  ==========
all        28 of 30              29 of 30
control    19 of 20              19 of 20
=========  ====================  ==========

The two survivors left, a delay stage's clock-gate test enable and the reset value of ``next_seq``, are those that
the specification argues in its section Verification. ``make sim`` passed all 29 runs at -O0 (4 min 56 s), with
``skew_deskew`` at 5.9 s, ``far_retrain`` at 17.0 s and ``far_give_up`` at 36.1 s, and ``make sim
SIM_TOP=mll_top_rt`` passed all 29 as well. The same bench check, with ``--only design,bench -j 4``, passed on the
extended-reach top, the flit partition and the slice, whose twelve runs took 14.3 s, 13.3 s and 14.8 s.

Not run
-------

Coverage, the netlist simulations, the four-state simulator and the planted fault of release 1.2 were not run on
this bench. In sign-off's list the far end is in IDLE for 2,500 cycles only. The 12,000-cycle absence with its
restart on the time-out, the later cases of ``set_skew`` and its ack bound in timer and nak replays with lane 7
outside the set still run in ``make sim`` and CI alone. The stale init case runs on the default channels, not on
the long ones that ``far_retrain`` uses before it.
