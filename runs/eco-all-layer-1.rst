All-layer build of the fixed RTL
================================

Run ``eco-all-layer-1`` shows that the flow still builds the top from the RTL once the ECO's patches join the tree,
as they will for the next all-layer tape-out. In a fresh clone of commit 52a4a01, ``make eco-apply`` applied
``eco/dr49``'s two patches to ``rtl/`` and ``tb/``, and ``make gds-mll_top THREADS=4`` built every level from the
RTL to GDS. ``signoff run signoff/mll_top.toml --only equiv,rtl,slack,electrical,routing -j 4`` then judged the top.

===========  ==================================================================
Check        Result
===========  ==================================================================
equiv        PASS, the routed netlist against the fixed RTL's synthesis
rtl          PASS, against the fixed RTL
slack        PASS: setup +22.2 ps (func, SS), hold +7.9 ps (func and shift, FF)
electrical   PASS
routing      PASS, 0 router violations
===========  ==================================================================

The flow's own ECO stage met timing with nothing to repair (setup +27.2 ps, hold +8.3 ps on its extraction).
Against release 1.2's top, built the same way (signoff-clean-8: setup +24.3 ps, hold +6.5 ps), the new synthesis
and placement move the top's slacks by about 2 ps. The other checks of a whole sign-off, DRC among them, were not
run on this build. The release's top is the ECO, not this build.
