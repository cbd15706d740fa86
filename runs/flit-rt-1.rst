First pass of mll_flit_rt
=========================

``make THREADS=8 gds-mll_flit_rt views-mll_flit_rt`` from the synthesized netlist of run synth-rt-1, then
``signoff run signoff/mll_flit_rt.toml -j 6``. The floorplan is the base's script driven by the settings of
flow/mll_flit_rt: at 52% the core is 344.74 x 49.95 um (die 346.90 x 52.11, cells 2,730 um2 by the flow's netlist
area and four SRAMs of 6,224 um2), so the flanks in the top come to 45.9 um, not the plan's 53. Each half's SRAMs
face a 20 um column.

.. image:: flit-rt-1.png
   :width: 600

Placed timing at SS with scan flops, OCV and uncertainty: worst setup +72.5 ps. Global route: no gcell edge short
of tracks, but 3,208 edges exceed the adjusted capacity by 3,279 tracks (the base partition: 176 by 196). The excess
lies over the inner SRAMs, about 1,900 tracks at x 250 to 300 um and 940 at x 40 to 90 um, where the write data
and the read data of each half cross the inner SRAM on M6. Moving each half's R2 data bits into its column would
halve those crossings. Detailed route: 0 violations, setup +22.0 ps, hold +8.3 ps.

Sign-off::

    SIGNOFF FAIL mll_flit_rt-final (not signed off): 21 passed; failed: bench, mutants, gatesim, power, ir,
    electrical, record

``electrical`` fails on 19 pins over the 0.32 ns slew at SS (worst 0.345 ns). ``bench``, ``gatesim``,
``mutants``, ``power`` and ``ir`` fail because the bench does not yet instantiate ``mll_flit_rt`` under the MLL_RT
define (``mll_flit_rt must stand as mll_tb.dut.u_flit; found: none``), and ``record`` because runs/signoff.csv has
no row for the level. DRC (default draw), LVS, routing, equivalence, setup and hold in every mode and corner pass.

The eco, Vt and finish stages of this build read an interim settings file that lacked the floorplan variables, so
the next make reruns every stage from the committed settings. The base levels built with the changed floorplan
script and spare tables keep release 1.4's sums (``check-base-mll_flit`` and ``check-base-mll_lane_pair`` pass in a
fresh clone).
