Clean sign-off with the RVT hold cells, stopped
===============================================

Run signoff-clean-4 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit 0abf22d (the RVT
hold delay cells of flit-hold-3) with an empty build folder. Both partitions passed:

::

    SIGNOFF PASS mll_lane_pair-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mll_flit-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================  ===============  ===============
Figure            mll_lane_pair    mll_flit
================  ===============  ===============
setup WNS, SS     +2.6 ps          +78.8 ps
hold WNS          +1.8 ps          +8.5 ps
cell area         1,418.7 um2      2,691.6 um2
================  ===============  ===============

The top's sign-off passed 25 groups up to ``mutants`` and failed ``electrical``, on the slew of the scan enable at
ten pins of the crossbar's receive registers at SS, in both modes:

::

    FAIL  electrical   11 of 13 items passed, 807 s
            fail slew/func/SS: 10 pins over; worst u_xbar_rx.flit_q[361]$_DFFE_PP_/SE 0.3555 ns (at most 0.32)
            fail slew/shift/SS: 10 pins over; worst u_xbar_rx.flit_q[361]$_DFFE_PP_/SE 0.3555 ns (at most 0.32)

The flow's own timing of that routed top, with the same extracted parasitics, reported no slew miss. Both modes hold
``scan_en`` and ``scan_mode`` constant by case analysis, and timing computes no slew on a constant net, so the flow
neither saw nor repaired the scan enable tree. With the two ports freed the flow's timing shows the same ten pins
(362 ps against 320). The slice and the flit partition had the same blind spot and passed by their margins alone.

The run was stopped in the top's ``drc`` for two reasons: the failure above, and the replay read fix (DR-32), which
changes the flit partition's RTL after the clone. The fix for the slew is in the flow: electrical repair at
placement and at global route, and the ECO stage's check on the routed parasitics, free the test ports for their
own timing and hold them again afterwards (``repair_design_all_nets`` in ``flow/common/timing.tcl``). The ECO stage
now also repairs slew and load misses that it finds on the routed wires.
