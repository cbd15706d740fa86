Global route of the top floorplan
=================================

Runs groute-mll_top-1 to -5 routed the placed top globally with the four slices and the flit partition as
abstracts, to confirm that the crossbar band carries the crossing wires without overflow. Signals route on M2 to
M7 and clocks on M4 to M7, and every layer keeps 75% of its tracks, as the platform's global-route settings give.
The router then keeps 74% of M4, 68% of M6 and 68% of M7 after the power straps. ``make trial-groute`` runs the
top's floorplan, power grid, scan and placement stages into ``build/trial/top`` and the route
(``flow/trial/groute.tcl``) into ``build/trial/groute``.

Run 1 routed the checkpoint of place-mll_top-4. Runs 2 to 4 rebuilt the top from the netlists in ``build/`` at
commit 08d1e2c with the slice and top RTL not yet committed (08d1e2c-dirty): top ``synth.v`` sha256
3b332afdc9f312dd (9,909 cells), slice views from ``synth.v`` 4a0b3c08710ddebb (6,328 cells) and flit views from
a165af32d2409f22 (12,332 cells). These ran from copies of the files, passed to make as ``NETLIST_mll_top``,
``TOP_BLOCK_LEFS`` and ``TOP_BLOCK_LIBS``, since ``build/`` changed during the runs. Run 5 repeated run 4 on the products in ``build/`` at 513ab11-dirty, after
``BYPASS_DEPTH`` went to 8: top 6173125c6cf83562 (10,182 cells) and slice 478fffc6e0660af7 (7,738 cells).

.. image:: floorplan_top.png

The picture shows runs 2 (upper) and 4 (lower), one pixel a gcell of 0.57 um, coloured by the fullest of M4, M6
and M7 against its capacity: blue empty, green 40%, yellow 70%, red full and magenta over. White outlines are the
partitions. It is drawn by ``flow/trial/congestion_map.py`` from the router's guides with one strap share a
layer, so it reads a little fuller than the router (135 gcells just over in run 4, where the router finds none).

Results
-------

==========================  ====================  ====================  ====================  ====================
Figure                      groute-mll_top-2      groute-mll_top-3      groute-mll_top-4      groute-mll_top-5
==========================  ====================  ====================  ====================  ====================
controller strip            none                  4 um                  4 um                  4 um
partition halo              1 um                  1 um                  2 um                  2 um
die                         341.28 x 148.23 um    341.28 x 152.28 um    341.28 x 152.28 um    366.98 x 155.25 um
WNS at placement            +61.5 ps              +186.0 ps             +111.2 ps             +141.8 ps
overflow M2 / M4 / M6       257 / 157 / 215       0 / 1 / 0             0 / 0 / 0             0 / 0 / 0
overflow M7                 39,228                0                     0                     0
overflow, total             39,857                1                     0                     0
overflowing gcells in band  174                   1                     0                     0
M7 demand                   186,962               21,406                21,085                22,021
tightest place (um)         200% (120.8, 95.8)    100% (122.0, 45.6)    97% (166.4, 78.7)     99% (179.0, 62.7)
==========================  ====================  ====================  ====================  ====================

Run 1, on the checkpoint of place-mll_top-4, gave 40,067 tracks of overflow (39,234 on M7) and 169 overflowing
gcells in the band, the same picture as run 2.

Band use
--------

``band.rpt`` counts the nets whose M2, M4 or M6 guides cross a vertical cut through the band, against the layer's
tracks in the band's 50 um.

=====  ==================  ==================  ==================  ==================
Layer  Cut at 85.3 um      Cut at 170.6 um     Cut at 256.0 um     Centre, run 5
=====  ==================  ==================  ==================  ==================
M2     130 of 1,298        602 of 1,298        118 of 1,298        567 of 1,298
M4     226 of 1,042 (22%)  643 of 1,042 (62%)  201 of 1,042 (19%)  627 of 1,043 (60%)
M6     132 of 782 (17%)    356 of 782 (46%)    119 of 782 (15%)    358 of 782 (46%)
=====  ==================  ==================  ==================  ==================

The first three columns are run 4. At the centre, M4 is at 83% and M6 at 67% of what the router keeps of them.

Cause
-----

In runs 1 and 2 nearly all of the overflow was vertical, over the flit partition, and the rest in the band's top
rows under it. The congestion report names the controller nets::

    violation type: Horizontal congestion
        srcs: net:ctrl_rx_payload[0] net:ctrl_rx_payload[10] ... net:ctrl_tx_payload[52] net:net1107 ...
        comment: capacity:26 usage:37 congestion:11
        bbox = (102.6000, 147.6300) - (103.1700, 148.2300) on Layer -

The flit partition stood flush with the core's north edge, so the only rows near the controller ports were in the
band and the flanks. Of the 900 controller port buffers, 801 were placed between y = 90 and 95 um, at the top of
the band. Each controller net ran from its pin on the north edge over the 52 um partition on M7 to its buffer and
back to the partition's north pin, which put 1,800 M7 crossings over the 141 um of controller pins.

A controller strip of 4 um, as wide as the PHY strip, now lies between the flit partition and the north core edge
(``ctrl_strip`` in ``flow/mll_top/settings.tcl``, and the core height and flit position in
``flow/mll_top/floorplan.tcl``). M7 demand fell ninefold and the overflow to one track in run 3. The die is 4.05 um
taller.

That track lay in one gcell at (125.4, 45.0) on M4, on the edge of ``u_lane_pair1`` between its middle pins. The
nets there were the sequencer's nets to ``seq_marker_info`` and ``repair_timing`` buffers placed 1 to 2 um above
the slice with horizontal hops of 30 to 50 um. The guides counted 12 and 16 M4 tracks in the two gcell rows next to
the slice's edge against 6 to 10 further up. The partition halo is now 2 um (``block_halo``), so the rows next to
every partition edge hold pin access and no cells, and run 4 has no overflow.

The band's centre stays the fullest place, at 97% in run 4 and 99% in run 5, where the crossbar's cells gather
between x = 105 and 185 um. With the wider slices of run 5 the band still routes.

The floorplan check (``scripts/check_floorplan.tcl``) passes on the placement of run 4. The outline table and the
halo row in the floorplan document still give the earlier figures.

Band check
----------

``flow/trial/groute.tcl`` fails when the router's congestion report lists an overflowing gcell between the slices'
north edges and the flit partition. It passes on run 4 and was seen to fail on the placement of run 3::

    overflowing gcells in the band: 1
    Error: groute.tcl, 91 global route overflows in the crossbar band (1 gcells)

Not checked
-----------

No detailed route was run, so the 97 to 99% at the band's centre is not known to route clean. The 25% adjustment
is the platform's setting, not a measured figure. ``signoff run --early``, hold and flat timing were not run on
these placements, and the WNS figures are at placement with ideal clocks.
