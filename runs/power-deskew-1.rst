Power of release 1.4 with every lane on the deskew path
=======================================================

Release 1.4's power was taken on the ``workload`` run, in which the deskew regfiles' clock gates never open. The
base design was measured again with the ``skew_deskew`` run as the workload, on release 1.4's final files (their
sums checked), in the configurations signoff/*_deskew_power.toml. A probe on the RTL showed that every slice selects
the deskew path 1,278 ns into the run and keeps it, so activity is counted from 1,300 ns::

    signoff run signoff/mll_lane_pair_deskew_power.toml --only power,ir --out ... -j 3   PASS power 18.588 mW
    signoff run signoff/mll_flit_deskew_power.toml --only power,ir --out ... -j 3        PASS power 26.066 mW
    signoff run signoff/mll_top_deskew_power.toml --only power,ir --out ... -j 3         PASS power 109.62 mW

============================  ============  ===============  ===========
Level                         ``workload``  ``skew_deskew``  Release 1.3
============================  ============  ===============  ===========
slice, each                   8.45 mW       18.59 mW         19.42 mW
flit partition                24.86 mW      26.07 mW         25.06 mW
top's own cells               9.52 mW       9.21 mW          10.69 mW
design                        68.16 mW      109.62 mW        113.43 mW
saving against release 1.3    39.9%         3.4%
============================  ============  ===============  ===========

With deskew in use, as in a retimed channel, the base's saving is 3.4%, since the regfiles' clocks then run. The
static drop on ``skew_deskew``: slice 0.39% (VSS at the PHY clock branch, the same figure and place as on
``workload``), flit partition 0.40%, top 1.27%, all within their limits.

The top's run was made in a scratch copy of the tree whose sign-off folder held the slice's ``workload`` report,
and the configuration's SRAM and partition power figures (``macro_mw``) stood in for the partitions, so its design
figure adds the partitions' ``skew_deskew`` runs to the top's own cells. The trace of the slice's drop between
releases 1.3 and 1.4 was started (release 1.3's slice rebuilt) and not finished.
