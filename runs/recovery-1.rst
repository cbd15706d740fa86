Power and area recovery, step by step
=====================================

Run ``recovery-1`` is the series of work builds that took release 1.3's layouts (baseline-1) to release 1.4's flow,
one change at a time, each built from synthesis to GDS with eight threads and judged with ``make
report-power-area``, ``make report-hold-groups``, the flow's own logs and, where a margin was at stake, the own
flat timing and clock checks. The release's figures are those of its clean run (runs/release-1.4.rst). Areas are
standard-cell areas in um2, a slice per copy; leakage is at SS.

Delay cells for hold alone
--------------------------

Every level had freed its delay cells for all of its repairs, so resizing gave port and repair buffers the
smallest buffer-like cell, ``HB1xp67``. With ``repair_hold`` they are freed for hold repair alone. Partitions only,
commit 9925430's flow against release 1.3:

====================================  ===========  ===========
Figure (check-cells)                  Release 1.3  Step
====================================  ===========  ===========
flit partition, delay cells by type   10.54%       8.74%
flit partition, hold buffers by name  6.82%        7.29%
slice, delay cells by type            5.98%        4.60%
slice, hold buffers by name           3.73%        3.48%
====================================  ===========  ===========

Hold repair still resizes some input port buffers into delay cells (604 in the flit partition), which the check
now counts. The top, which had 1,901 delay cells under other names in release 1.3, has none in the final flow.

Gating the regfiles' clocks
---------------------------

The slice's regfiles now run on a clock gate (specification, RTL freeze). A power-only sign-off of the work build
(``--only power,slack``) gave the slice 8.45 mW on the workload against 19.42 mW in release 1.3, with setup
+2.8 ps and hold +3.3 ps; the flit partition, not changed, 24.92 mW against 25.06 mW. The regfile clock pins moved
from 195 to 228.6 to 240.0 ps from the top pin at SS, and the hold repair on the regfile's inputs from 140 to 174
cells a slice. A gate first placed by the placer left the regfile 40 ps later still at FF (79.6 ps through the
gate); placed beside its regfile and sized to ICGx4 SLVT it gives 48.9 ps at FF.

Minimum input delays at FF
--------------------------

The partitions' minima were taken from flat timing at FF (port-minima-1). Delay cells by path group, before and
after, with the top rebuilt on the new partitions:

============================  ======  ======
Group                         Before  After
============================  ======  ======
flit, controller inputs       83.5    53.0
flit, crossbar inputs         52.9    41.5
top, controller inputs        0       38.9
slice, crossbar inputs        12.3    8.1
============================  ======  ======

The top took up part of the controller inputs' delay: the data must still wait for the flit partition's gated port
registers, which its tree clocks about 25 ps after its mean. Moving those registers earlier would move the same hold
need onto their paths into R2, through one AND-OR level, and was not done.

RVT delay cells at every level
------------------------------

The slice and the top took RVT delay cells for hold, as the flit partition had since flit-hold-3. Hold repair by
name: slice 61.6 to 50.6, top 127.4 to 100.9; design 11,310.7 to 11,253.8.

Plain PHY input buffers
-----------------------

The top's PHY input port buffers were BUFx6f SLVT like its PHY output buffers, while flat timing leaves the PHY
inputs about 270 ps of setup at SS and their shift-mode hold needs delay. As the top's plain port buffer
(BUFx2 LVT): top 2,902.0 to 2,789.9 (port buffers 224.4 to 185.3, hold repair 113.7 to 63.2). That placement
gave the register tree a BUFx8 level, and the top's registers came 20 ps later (latest 216.9 ps), so that the clock
order missed its 5 ps by 6.4 ps; with BUFx12f at every level the latest is 198.8 ps and the order +10.8 ps. The top
then came to 2,824.7.

Vt by slack
-----------

The Vt stage's own report, before and after the swap on one database (final work build, leakage from the router's
power report at SS with the memories' typical leakage included):

==============  =======  =========================  ==============  ============  ==============
Level           Swapped  Held                       Setup, ps       Hold, ps      Leakage, uW
==============  =======  =========================  ==============  ============  ==============
slice           6,890    1,744, 1,530 at the ports  +2.4 -> +2.4    +6.3 -> +6.1  431.1 -> 367.7
flit partition  5,117    3,460, 4,532 at the ports  +51.3 -> +48.3  +7.3 -> +7.3  463.9 -> 409.7
top             18,569   5,787, all registers       +34.4 -> +34.4  +8.2 -> +8.4  581.9 -> 348.8
==============  =======  =========================  ==============  ============  ==============

Its first versions were judged and mended on the top: swapping every cell over 60 ps and back under 40 ps left the
top's worst path 4.8 ps worse, with none of its own cells swapped. A swapped cell beside the path slowed it by its
larger input load and, through the timer's slowest-input rule, by its slower output slew at the path's other
inputs; swapped registers moved their leaves' clocks and their own hold time. The final stage holds the neighbours
of every path under 40 ps, the registers on their leaves and, in the top, every register, and its last guard takes
swaps back along the worst setup and hold paths. A partition's port paths are held too: with its delay cells swapped,
a slice scan input path ran 20 ps under the flat margin of release 1.3.

Scan hops
---------

The chains have been reordered by clock leaf at the clock tree stage (``reorder_chains_by_leaf``) since the first
routed layouts (b2b8db8), so that a hop joins registers of one leaf. In the release's layouts the delay cells on
scan hops are 4.4, 4.0 and 5.0 um2 (slice, flit partition, top; 0.3% of each level or less), and
nothing was changed for them. In the same layouts the delay cells by path group are, in um2: slice crossbar inputs
7.8, PHY inputs 15.6, register pairs 24.0 (nearly all on the delay line's stage-to-stage paths, one of which
keeps 31.6 ps of hold at FF with its cell; which corner or round asked for them was not traced); flit controller
inputs 52.5, crossbar inputs 40.0, register pairs 23.9; top controller inputs 36.3, PHY inputs 56.3 (scan shift),
reset none.

Sizing
------

The router's power recovery (``repair_timing -recover_power 100`` with a 20 ps setup margin) on the placed slice
and flit partition took nothing back (it undid its own changes on the slice, which saved no area), and no own sizing
stage was written. Sizing down off the critical paths is not part of this release.

The top's route gate
--------------------

One top placement left the congestion report with an entry at capacity 18 and usage 17, which the route stage's
gate counted as overflow although the router reported none. The gate now counts entries whose usage exceeds their
capacity; a made-up report with one edge over, one under and one without figures counts 2.

Work builds at the end of the series
------------------------------------

Design cell area 11,172.8 um2 (slice 1,432.5, flit partition 2,618.1, top 2,824.7), 3.60% under release 1.3;
leakage of the standard cells at SS 1,203.3 uW, 40.8% under; delay cells by type 4.7%, 5.1% and 3.5% of each
level; flat timing +33.9 ps setup at SS and +8.1 ps hold at FF; insertion 268.2 ps, skew 82.2 ps, order +10.8 ps.
