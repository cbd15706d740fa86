Rebuild of release 1.3
======================

Run ``rebuild-1.3-1`` is ``make rebuild-1.3`` in the work build at commit 2bb9253, with an empty
``build/release-1.3``. The target checks out 09cde37 in a worktree (``build/release-1.3/worktree``) and runs its
make for ``gds-mll_lane_pair``, ``gds-mll_flit`` and ``gds-eco`` with two jobs and eight threads. That make builds
both partitions from 09cde37's tree, rebuilds release 1.2's top from 1b66b75 in a worktree of its own as the ECO's
base, and routes the ECO on it. The target then holds the final DEF, GDS and netlist of every level to the sums
table of runs/release-1.3.rst.

::

    PASS check_base mll_lane_pair: final.def, final.gds, final.v in build/mll_lane_pair equal runs/release-1.2.rst
    PASS check_base mll_flit: final.def, final.gds, final.v in build/mll_flit equal runs/release-1.2.rst
    PASS check_base mll_top: final.def, final.gds, final.v in build/base/mll_top equal runs/release-1.2.rst
    PASS check_base mll_lane_pair: final.def, final.gds, final.v in build/release-1.3/worktree/build/mll_lane_pair equal runs/release-1.3.rst
    PASS check_base mll_flit: final.def, final.gds, final.v in build/release-1.3/worktree/build/mll_flit equal runs/release-1.3.rst
    PASS check_base mll_top_eco: final.def, final.gds, final.v in build/release-1.3/worktree/build/mll_top_eco equal runs/release-1.3.rst
    PASS rebuild-1.3: every level's final files equal runs/release-1.3.rst

The first three lines are the checks that 09cde37's own make runs on its base; the last four are this target's.
The whole rebuild took about 3 minutes. The check reads the record's sums table, which carries a note column after
the sum; the case ``base_good_note`` shows that such a table is read, and ``base_sums_wrong`` still fails.

The databases of this rebuild are those on which baseline-1 measured release 1.3's power and area.
