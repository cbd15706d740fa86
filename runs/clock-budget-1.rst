Clock latency budget against the built tree
===========================================

The budget of checks-1 missed flat extracted timing by more than 25 ps in 10 rows: the top's registers arrived at
169 to 177 ps against 220, the flit partition's pin at 67 ps against 150, and the flit partition's sinks early
with it. Runs route-top-dev-1 and route-top-dev-3 routed the top of the 3:1 outline, and ``make check-clock`` read
them flat with the routed partitions (slice of signoff-mll_lane_pair-5, flit partition at that time).

route-top-dev-1, with the tree as it stood, put the flit partition's replay SRAMs 102 ps before the latest slice
register, over the skew limit::

    FAIL skew 102.1 ps, from u_flit/u_tx.u_replay_ram.u_ram_low/clk (141.3) to
         u_lane_pair2/u_lane_a.u_delay.g_stage[3].stage_q[3]$_DFF_P_/CLK (243.3), limit 100 ps

The flit partition hangs on the root through its own tap, so its SRAMs (clocked from near its pin by design) were
the earliest sinks of the domain. Two delay buffers ahead of the flit partition's tap, and one ahead of the taps
of the top's registers and clock gates, move both later without touching the slices' branch. One buffer on the
flit branch (dev-2) left 98.6 ps of skew, two (dev-3) 81.1 ps.

The budget rows were then set to what the tree gives, and the partition port budgets derived from them again
(Partition port budgets). The top's registers moved from 220 to 200 ps, which brings the top's earliest launch to
13 ps after the slice's mean register clock, so the slice's crossbar input minimum fell from 30 to 10 ps and its
output minimum rose from -30 to 0. The slice was routed again on those constraints, and route-mll_top-5 on the
result.

==============================================  ==========  ===========  ================  ================
Row (ps from the top pin)                       checks-1    Budget now   route-top-dev-3   route-mll_top-5
==============================================  ==========  ===========  ================  ================
slice clock pins                                110.7-113   120          117.1-121.2       123.9-127.6
flit partition clock pin                        67.2        95           92.4              98.8
top crossbar registers                          169.2-176.8 200          197.1-205.0       198.4-210.0
slice PHY output registers                      in row      180          174.0-184.1       181.1-190.8
slice internal registers                        197.7-234.7 226          205.3-248.5       212.0-254.6
flit replay SRAM clock pins                     142.5-144.6 171          167.4-169.5       172.4-174.4
flit internal registers                         185.5-208.1 225          210.4-233.0       228.8-238.2
skew over the core domain                       92.2        100 (limit)  81.1              82.1
==============================================  ==========  ===========  ================  ================

On route-mll_top-5 every row but the slice's internal registers landed within 25 ps. Those span 42 ps inside
each slice (own pin 84 to 127 ps), so the row's own figure was moved from 108 to 106 ps, the middle of the span.
Flat timing of the same layout meets setup with +29.9 ps at SS and hold with +8.1 ps at FF in both modes.
