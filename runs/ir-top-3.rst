Static drop of the top at the bump plan
=======================================

Run ir-top-3 is ``signoff run signoff/mll_top.toml --only ir`` on route-mll_top-5, the first top routed in the
3:1 outline. It is also the first run that feeds the grid at the specification's bump plan (50 um a rail, VSS
offset 25 um, 16 um landings, written into ``signoff/mll_top.bumps.toml`` by ``scripts/bump_sources.py``) rather
than along every M9 strap.

A first try of the same check on a development route of this outline, with M7 straps at 5.4 um over the
partitions but M8 and M9 still at 10 um and the flit partition's M6 pins at 5.4 um, read 2.58% on VDD at the flit
partition's pin and 2.03% on VSS in ``u_lane_pair0``. Each 16 um landing met one or two M9 straps of its rail, and
the flit partition still drew its current through pins twice as far apart as the slice's. M8 and M9 at 5.4 um give
each landing three straps a rail (360 and 345 feed points), and the flit partition's pins now stand every 2.7 um.

::

    pass drop/VDD: 1.1116 % (at most 2), 7.78 mV at trunk_root (219.942, 92.07)
    pass drop/VSS: 1.0397 % (at most 2), 7.28 mV at trunk_root (219.942, 92.34)
    fail pending/*: nothing fails under the pending row mll_top:ir: remove the row

=====================================  ===============  ===============
Grid                                   VDD              VSS
=====================================  ===============  ===============
signoff-mll_top-4, all M9 fed          2.12%            2.15%
development route, bump plan           2.58%            2.03%
route-mll_top-5 (ir-top-3)             1.11%            1.04%
=====================================  ===============  ===============

The worst point is now the trunk's root buffer in the band, one of the top's own cells, and no longer a partition
pin. The pending row was removed. The partitions' own drop (slice 0.34% in signoff-mll_lane_pair-5) adds below
their pins, so the flat drop to a slice cell stays under 1.5%. Not run here: the whole sign-off of this layout.
