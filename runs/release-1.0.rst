Release 1.0
===========

Release 1.0 is commit 0c31f30, released from the databases of its clean run although the design was not signed
off. This record is written after the release, from runs/signoff-clean-3.rst and the run table; no run was repeated
for it. A tag ``v1.0`` was named in the README of that time, but the repository carries no tag, so this record and
the commit hash are the release's only reference.

Clean run
---------

signoff-clean-3: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of 0c31f30 with an empty build
folder, 79 minutes to the end of the top's sign-off, then ``make -k views checks`` in the same checkout
(7 minutes).

=================  =====================================================================================
Level              Verdict of the clean run
=================  =====================================================================================
``mll_lane_pair``  SIGNOFF PASS, 28 passed
``mll_flit``       SIGNOFF PASS, 28 passed
``mll_top``        SIGNOFF FAIL, 27 passed; failed: levels (a stale pending row, then removed) and goals
                   (the locked goal ``aspect_ratio``, which named figures that no run measured; it then
                   stood in signoff/pending)
=================  =====================================================================================

Own checks: flat timing, clock, scan, X after reset, memory pins and bumps passed; the cell check failed on the
flit partition's hold buffers, 8.34% of its cell area against 8% (4.77% over the design).

Release runs
------------

``signoff run --release`` in the same checkout, each level into its own folder:

=================  ======================================================  =========
Level              Verdict under the release bars                          Run time
=================  ======================================================  =========
``mll_lane_pair``  SIGNOFF PASS, 29 passed (release-mll_lane_pair-1)       13.7 min
``mll_flit``       SIGNOFF PASS, 29 passed (release-mll_flit-1)            15.4 min
``mll_top``        not run, since the top did not pass
=================  ======================================================  =========

What stayed open
----------------

* The top was not signed off: the locked aspect-ratio goal could not be evaluated as written.
* The flit partition's hold-buffer share was over the 8% that the own check holds each level to.
* No release run of the top.
* The points then listed under Open points in the specification.

Later changes
-------------

Commits after 0c31f30 changed the flit partition's RTL (the replay read of DR-32), its hold delay cells and the
repair of every level. signoff-clean-6 at be66e19 judged them, and the flit partition's release run on that commit
passed (release-mll_flit-2, 24 minutes); the slice's was stopped unfinished and gave no verdict. No release was cut
from be66e19. Release 1.1 follows in runs/release-1.1.rst.
