Reset path into the flit partition
==================================

Run ``reset-trace-1`` traces ``core_rst_n`` from the top's reset synchroniser into the flit partition on release
1.2's databases (the base build, whose sums equal runs/release-1.2.rst), in static timing sessions of the setup of
``make check-flat-timing``: flat at FF and SS with every partition copy, and the flit partition alone at FF with its
own constraints. The worst reset hold slack of the session alone, +31.5 ps, is within 0.1 ps of signoff-clean-8's
+31.6 ps. At SS the flat session reads the finish stage's parasitics and gives +57.4 ps for the worst setup path,
where the sign-off gives +64.8 ps on its own extraction, so the record quotes the sign-off for that path. The
session scripts were not committed.

========================================================  ========  ========
Flat, from the top's ``core_clk`` pin                     FF, ps    SS, ps
========================================================  ========  ========
``core_rst_q_n`` clock, early                             119.0     177.1
reset at the partition's first cell, earliest             209.5     334.7
partition's mean register clock                           147.4     231.0
reset after the partition's mean                          +62.1     +103.7
========================================================  ========  ========

The partition's budget sets the reset's minimum input delay to 0 ps against its mean register clock, so its own
timing launches the reset 72 ps before the top does at FF. Hold repair put ``hold5979`` (clock-tree stage) and
``hold7385`` (routed round) on the reset. The slacks without them, +6.2 ps alone and +70.8 ps flat, are the timed
slacks less each cell's delay on the path, not a timing run without the cells.

Of the 2,594 cells named ``hold*`` in release 1.2's partition, 53 lie on nets that carry the reset (52
``HB1xp67``, one ``HB2xp67``, 3.106 um2). Each is counted for the input whose path through it is worst for hold:
``hold7385`` on the reset tree and ``hold5979`` after a reset gate are there for the reset, and 51 after reset gates
pad the ``seq_`` and ``xbar_`` inputs that the same gates take. Release 1.1 (signoff-clean-7) had 41 of them, none
on the reset tree.
