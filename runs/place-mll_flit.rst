Placement of the flit partition
===============================

Runs place-mll_flit-1 to -3 took the flit partition from the synthesised netlist through floorplan,
power grid, scan swap, global placement, scan stitching, detailed placement and repair, with the constraints in
``constraints/mll_flit/func.sdc``. The netlist was a copy of ``build/mll_flit/synth/synth.v`` (12,332 cells, 3,473
registers, sha256 a165af32d2409f22...), passed as ``NETLIST_mll_flit`` so that synthesis did not rerun under the
layout. Timing is at SS (0.63 V, 100 C) with 5% derates, 30 ps of setup uncertainty, ideal clocks and placement
parasitics. The replay SRAMs have a typical view only, so paths through them are estimates with a 10% derate.

.. image:: place-mll_flit.png

The picture shows the placed flit partition of signoff-clean-7 (commit 35b4f9e; ``4_place.def``, drawn by ``make
picture-mll_flit``), not a run of this record: die 208.116 x 52.11 um, 54% of the core in cells and memories at
placement, the placer's routing estimate 1.12 of the target in its fullest 1% of gcells, and at placement a worst
setup slack of +123.8 ps at SS with ideal clocks (hold is repaired after the tree). The runs below are of the first
placement, on an earlier netlist.

Results
-------

=========================  ====================  ====================
Figure                     place-mll_flit-1      place-mll_flit-2
=========================  ====================  ====================
setup repair               none                  ``repair_timing``
WNS at SS                  +51.0 ps              +119.3 ps
TNS at SS                  0                     0
die                        208.06 x 52.11 um     208.06 x 52.11 um
start utilisation          52.2%                 52.2%
placed utilisation         54%                   54.4%
cells (no taps)            not recorded          14,994
global placement overflow  0.0996                0.0996
scan chains                8, 428 to 435 flops   8, 428 to 435 flops
=========================  ====================  ====================

Both runs meet the -50 ps limit. Run place-mll_flit-3 repeated run 2 once the placement stage was made to fail
below -50 ps, and gave the same figures. The setup repair was added to every level for the top's sake (see the top's
record) and also widens the flit partition's margin. The worst path after it runs from ``u_tx.acked_seq[0]``
through the credit and replay-window arithmetic (a carry chain of ``FAx1`` cells) to the transmit control.

Outline
-------

In a trial on a stand-in netlist with the partition's ports and SRAMs, the core was 48.6 um high, the SRAMs filled the whole height, and
the rows ended at them. OpenROAD takes the core of a DEF from its rows, so the check read 76.1% for a design placed
at 52%. The core is now 49.95 um high with full-width rows above the SRAMs, and the check reads 52.2%.

Floorplan check
---------------

``make check-floorplan`` passes on this run. It was seen to fail once on a bad input: the settings in
``tests/cases/floorplan_wrong_pin_side/settings.tcl`` put the ``xbar_`` ports on the north edge.

::

    LEVEL=mll_flit DEF=build/mll_flit/4_place.def START_DEF=build/mll_flit/3_scan.def \
      SETTINGS=tests/cases/floorplan_wrong_pin_side/settings.tcl openroad -exit -no_init scripts/check_floorplan.tcl
    FAIL settings put xbar_* on the bottom edge
    FAIL pins on their sides (1026 wrong: {xbar_rx_flit[0] on bottom, wanted top} ...
    check_floorplan mll_flit: 2 failed

It exits 1.

Not checked
-----------

Hold was not repaired: the -29.1 ps is with ideal clocks before the tree. No global route was run, so routing
congestion over the 1,026 crossbar pins on the south edge is not yet known. ``signoff run --early`` was not run on
this DEF. The netlist was not proved equal to the RTL after the scan swap.
