Base layouts from the derivative's tree
=======================================

Commit 2114279 makes the replay depth, the kept marker times and the credit allowance parameters of the units and
moves the bodies of ``mll_flit`` and ``mll_top`` into include files that the derivative's tops share. The base's
layouts of every level were built once from that tree, in an empty build folder at eight threads, and their final
files were held to the sums of release 1.4's record::

    make -j2 THREADS=8 gds-mll_lane_pair gds-mll_flit
    make THREADS=8 gds-mll_top
    make check-base-LEVEL BASE_RECORD=runs/release-1.4.rst

::

    PASS check_base mll_lane_pair: final.def, final.gds, final.v in build/mll_lane_pair equal runs/release-1.4.rst
    PASS check_base mll_flit: final.def, final.gds, final.v in build/mll_flit equal runs/release-1.4.rst
    PASS check_base mll_top: final.def, final.gds, final.v in build/mll_top equal runs/release-1.4.rst

Every level's final DEF, GDS and netlist keeps release 1.4's sums, so no base level needs signing off again for
this change. The synthesized netlists of the three levels were already byte-identical to release 1.4's at the same
commit. The partitions took about a minute each and the top two minutes.

The tree then held, beside commit 2114279, only the uncommitted change of ``scripts/drc_windows.py`` and
``mk/report.mk`` that commit 3fe9c2e lands, neither of which the layout reads. A later change to a stage script
that the base shares needs the same check again.
