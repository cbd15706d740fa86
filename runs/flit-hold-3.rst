RVT hold delay cells in the flit partition
=========================================

The flit partition's hold buffers were 8.34% of its cell area in signoff-clean-3, over the 8% of the Layers and Vt
table (flit-hold-1). A hold profile of that run's tree-stage database before hold repair
(``flow/trial/hold_profile.tcl``, FF, slack under 5 ps) shows where the need comes from:

=============================================  ==========  ==========  =======================
Launch and capture                             Endpoints   Mean slack  Worst slack
=============================================  ==========  ==========  =======================
``ctrl_tx_*`` port to ``skid_payload``         448         -44.1 ps    -49.0 ps
``ctrl_tx_*`` port to ``r1_payload``           448         -25.8 ps    -31.8 ps
``xbar_rx_*`` port to ``r5`` registers         508         -15.2 ps    -21.7 ps
``r6`` to ``r7`` registers (receive)           45          -0.9 ps     -4.7 ps
other ports to ungated registers               27          -2.4 ps     -9.5 ps
other register pairs                           4           -3.5 ps    -5.8 ps
=============================================  ==========  ==========  =======================

Nearly all of it is the port budget: a controller input may arrive 20 ps before the partition's mean clock and a
crossbar input at the mean, while the port registers behind their clock gates are clocked about 100 ps after the
pin at FF. The repair already shares the delay ahead of the fan-out (one chain per ``ctrl_tx_payload`` bit, then one
cell to ``skid_payload``). The delay itself is needed, so the fix is to buy it in less area: the kit's RVT delay
cells have the LVT footprints and about 20% more delay (HB4xp67 at FF with a light load: 37.8 ps RVT, 31.6 ps LVT,
both 0.102 um2).

The flit partition's ``hold_cells`` are now the RVT HB1 to HB4. Every session loads the RVT INVBUF Liberty beside
the LVT and SLVT ones and holds every other RVT cell back (``set_dont_use *_ASAP7_75t_R``), the flit's fill list has
the RVT fillers (the filler placer stopped with DPL-0050 without them), and the GDS merge, the LEF lists, the cell
models of the netlist checks, the equivalence check's Liberty and ``check-cells`` take the RVT cells. A new test case
(``cells_rvt_hold``) shows that ``check-cells`` counts RVT hold buffers.

==========================================  ==================  ==================
Figure (flit partition)                     signoff-clean-3     flit-hold-3
==========================================  ==================  ==================
hold buffers, cells                         3,333               2,891
hold buffers, area                          227.1 um2           200.3 um2
share of cell area (``make check-cells``)   8.34%               7.44%
hold WNS at FF, flow                        +8.7 ps             +8.5 ps
setup WNS at SS, flow                       +63.9 ps            +63.9 ps
==========================================  ==================  ==================

The whole sign-off of the flit partition on this layout (signoff-mll_flit-6, at commit d4a06e2 in the working
build) passed every check but ``record``, because the setup slack moved from the recorded 114.8 ps to 78.8 ps,
beyond the record's 20 ps. The RVT cells on the controller input paths are slower at SS as well, and those paths
keep ample margin. Hold at FF is +8.5 ps there. The project's own checks on that build with the top rebuilt on it
(``make -k views checks``) all passed: flat timing setup +31.7 ps at SS and hold +7.9 ps at FF, skew 76.7 ps,
every budget row within 25 ps, hold buffers 7.44% of the flit partition's cell area and 4.14% of the whole design.

::

    FAIL  record       31 of 32 items passed, 0 s
            fail setup_slack_ns: 0.078818, recorded as 0.11481 (within 0.02)
    SIGNOFF FAIL mll_flit-final (not signed off): 28 passed; failed: record; not applicable: frozen, antenna,
                 rebuilt, levels, faults

The slice and the top keep their LVT hold cells. Loading the RVT Liberty moved their results slightly all the same
(the slice's route-stage hold buffers went from 915 to 749). The clean run that follows records the new figures.
