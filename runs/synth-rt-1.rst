First synthesis of the extended-reach levels
============================================

``make synth-mll_flit_rt`` and ``make synth-mll_top_rt`` at commit cc830c3, beside the base's netlists of the same
tree, which are byte-identical to release 1.4's. Slacks are by ideal clocks and wire loads by fan-out, before any
repair.

================  =============  ======  =========  ===========  ===========  ============
Level             Planned cells  Cells   Registers  Area, um2    Worst slack  Total slack
================  =============  ======  =========  ===========  ===========  ============
``mll_flit``      22,000         12,332  3,473      5,018.4      -46.6 ps     -667.1 ps
``mll_flit_rt``   22,000         15,472  3,474      8,546.0      -38.8 ps     -53.3 ps
``mll_top``       14,000         10,403  2,183      1,492.4      -30.7 ps     -406.5 ps
``mll_top_rt``    14,000         10,613  2,246      1,524.8      -26.7 ps     -281.3 ps
================  =============  ======  =========  ===========  ===========  ============

The flit partition's area includes its SRAMs of 1,556.1 um2 each, four in ``mll_flit_rt`` and two in
``mll_flit``, so its standard cells take 2,321.6 um2 against 1,906.2. The derivative's partition has 3,140 more cells for one more
register (the registered bank select) and the same count of flops elsewhere, since the counts and offsets stay 8
bits. The added cells are the 512-bit bank multiplexer of the read data and the banks' enables. The top gains 210
cells and 63 registers: four more kept marker send times of 14 bits with their valid bits (60), and one more bit
of allowance in the APB register, its held copy and the core's copy (3).

The flit partition stands at 70% of the plan's 22,000 cells and the top at 76% of its 14,000, both under the plan's
estimate as in the base. No logic is added to reach a count.

The worst path of ``mll_flit_rt`` runs from ``u_tx.next_seq[0]`` through the outstanding count and the nak and ack
window compare to ``u_tx.replay_active``, the same decision path that leads the base's partition (-46.6 ps there).
The bank select does not appear among its worst endpoints by ideal clocks, because its register is loaded at the
read and the multiplexer's path starts at the SRAM's output. Placed timing with the SRAMs' clock pins and the outer
SRAMs' branch gives the figure that decides whether the RTL changes. The top's worst endpoints are the sequencer's
``step_timer`` at -26.7 ps, as in the base top.
