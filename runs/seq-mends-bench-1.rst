Bench runs of the sequencer mends
=================================

Run ``seq-mends-bench-1`` adds three bench runs for three faults of the sequencer and shows each failing on the RTL
of commit b13c53d and passing on that of 79ccfab. The bench of 2731002 was built in the simulator at -O0 in both
configurations (``make sim-build`` and ``make sim-build SIM_TOP=mll_top_rt``) and the three runs were started by
hand with ``+test=NAME +period_ns=1``, as was the whole list on b13c53d, with ``make sim``'s pass rule. On 2731002,
with the mends, ``make sim`` ran the whole list in both configurations, and ``make test-rt`` ran sign-off's design
and bench checks on the extended-reach top.

Faults and runs
---------------

``stale_far_init``. After an initialising training, the last far marker on the lane listened to is the far ACTIVE
marker, which carries init. A far retrain with that lane disabled at the far end sends no marker there, so the
sequencer still held that init bit and dropped ``ctrl_link_up`` when it entered training on the other lanes'
markers. Nothing was initialised, and the link rose again at completion. The mend takes init from the markers that
start the training.

``far_idle``. A far end in IDLE under traffic makes this end's replays fail, and the training for replay failures
found every lane good in its lane test, so the level rose and the link came back on lanes 0 to 3. The mend counts
the failures toward the level only when a good far flit arrived after the replay start, so a silent far end no
longer steps the level. Both absences fail the same way, 2,500 cycles and 12,000 cycles with one restart on the
time-out.

``set_skew``. Lanes outside the lane set kept their place in the delay window, so the set's lanes waited for a later
lane outside it. With lane 7 in G and F but outside the set, lanes 0 to 3 went through the deskew buffer with lane
7's delay. At level 2, lane 2 still set the delays of lanes 4 to 7. The mend takes the delays against the latest
lane of the set and chooses the path from the set alone.

First failing lines on b13c53d, the same in both configurations::

   BENCH FAIL 3786000 cycle 3785: ctrl_link_up fell during a far retrain with lane 5 in its LANE_DISABLE, after an initialising training, with no far marker with init, give-up or restart to IDLE
   BENCH FAIL 5733000 cycle 5733: link on lanes 0f half width, expected ff full width
   BENCH FAIL 2893000 cycle 2892: lanes 0 to 3 within 3 cycles, lane 7 18 behind: receive latency 27 to 27 cycles, expected 7 from the latest lane of 0f

In ``set_skew`` on b13c53d the ack bound also failed 22 times in the timer replay, for example::

   BENCH FAIL 3117000 cycle 3116: payload flit seq 138 sent 17 cycles after ack 188 reached the pins, more than 15

Results
-------

==================================================  ==============================  ==============================
Case                                                b13c53d                         79ccfab
==================================================  ==============================  ==============================
far retrain after an initialising training          ``ctrl_link_up`` falls at the   high throughout, one training,
                                                    restart (edge 3785)             lanes 0f
far end in IDLE, 2,500 cycles                       lanes 0f, level 1, ``STATUS``   lanes ff, level 0, ``STATUS``
                                                    01ff0f43                        00ffff41
far end in IDLE, 12,000 cycles                      lanes 0f, level 1               lanes ff, level 0
receive latency, lane 7 outside the set, lanes 0    27 cycles, ``LANE_DELAY`` 115   7 cycles, ``LANE_DELAY`` 003
to 3 within 3 cycles
receive latency, lanes 0 to 3 over 10 cycles        27 cycles, ``LANE_DELAY`` 11c   9 cycles, ``LANE_DELAY`` 10a
receive latency, level 2, lane 2 one cycle late     8 cycles                        7 cycles
ack bound in the replays, lane 7 outside the set    22 flits late (16 to 18 cycles  none late
                                                    against 15 and 17)
the 29 runs, base top                               26 pass, the 3 new fail         29 pass
the 29 runs, extended-reach top                     26 pass, the 3 new fail         29 pass
==================================================  ==============================  ==============================

``make test-rt`` passed design (14 items) and bench (16 items, 227 s), the first sign-off bench of the
extended-reach top.

Not run
-------

The four-state simulator (``make sim-4state``), the netlist simulations and the mutant draws were not run on this
bench. The far end model grants its default allowance of 64 credits in both configurations, so the runs of the
extended-reach top do not reach its 128-credit full rate at long loops.
