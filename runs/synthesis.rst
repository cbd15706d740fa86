First synthesis of every level
==============================

Run ``synth-1``, 2026-12-20, at commit 3fc4234 with the slice and top RTL as it then stood in the working tree.
Each level was synthesized alone at 1.0 GHz against the SS libraries (0.63 V, 100 C), LVT and SLVT, with 8
threads:

.. code-block:: sh

   make synth        # synth-mll_lane_pair, synth-mll_flit, synth-mll_top

The partitions were built from their own functional constraints, and the top from its own with ``mll_lane_pair``
and ``mll_flit`` as black boxes. Each level took 2 to 4 s.

Cell counts
-----------

==================  =======  =======  =========  ===========  ==========  ===========  ==========
Level               Planned  Cells    Registers  Area, um2    Of planned  Slack, ps    SLVT cells
==================  =======  =======  =========  ===========  ==========  ===========  ==========
``mll_lane_pair``   18,000   6,328    1,544      1,354.6      35%         +12 (-25)    4.4%
``mll_flit``        22,000   12,332   3,473      5,017.0      56%         -26 (+3)     0.9%
``mll_top``         14,000   9,874    2,151      1,438.0      71%         0 (0)        0.6%
==================  =======  =======  =========  ===========  ==========  ===========  ==========

Areas include the SRAMs (two ``fakeregfile_64x64``, 458.6 um2, in the slice, and two ``fakeram7_64x256``,
3,034.8 um2, in the flit partition). The top's count includes the five partition instances and none of their
cells. The first slack is timed with ideal clocks and wires by fan-out. The figure in parentheses is the
synthesis estimate of the layout, with wires, a clock tree and port buffers, which the netlist was built to.

Unique logic comes to 28,534 cells against the planned 54,000, and the design as placed to 47,518 cells
(4 x 6,328 + 12,332 + 9,874) against 108,000.

The slice's worst estimated path runs from a transmit lane register (``u_lane_a.tx_q``) to ``phy_tx_data``. Its
output delay counts from the slice's clock pin, so the estimated clock tree of the whole slice counts against it.
The Clock latency budget gives those registers their own low-latency branch, 60 ps from the slice pin, which the
layout has to build. In the flit partition the worst estimated path ends at the CRC partial sums (``u_tx.r2_crc``),
and at the top in the round-trip measurement of ``u_lane_timing``.

Bypass depth
------------

The slice is about a third of its planned size. ``BYPASS_DEPTH`` was varied on a copy of the package under
``build/``, with the slice RTL of commit 1232024 and everything else as above:

==================  =======  =========  ===========  ===========  ===========
``BYPASS_DEPTH``    Cells    Registers  Area, um2    Slack, ps    Estimate, ps
==================  =======  =========  ===========  ===========  ===========
2                   5,655    1,288      1,246.5      +40          -21
4                   6,298    1,544      1,354.3      +26          -25
6                   6,974    1,800      1,461.2      -32          -28
8                   7,738    2,056      1,569.7      -24          -31
==================  =======  =========  ===========  ===========  ===========

Each cycle of depth adds 128 registers (64 a lane) and about 360 cells. At the largest allowed depth the slice has
7,738 cells, 43% of its plan, so no value from 2 to 8 brings it near 18,000. The size difference lies in the
plan's estimate and not in the parameter. From depth 6 on, the tap selection of the lane delay (from the deskew
select register to ``u_delay.rx_marker_q``) becomes the worst path with ideal clocks. By the estimate of the layout
the PHY output path stays the worst at every depth, 6 ps worse at depth 8 than at depth 4.

Second run at depth 8
---------------------

``BYPASS_DEPTH`` was then set to 8 in the package (commit 8d394e5), and ``make synth`` was run again (``synth-2``)
with the top RTL of the working tree:

==================  =======  =======  =========  ===========  ==========  ===========  ==========
Level               Planned  Cells    Registers  Area, um2    Of planned  Slack, ps    SLVT cells
==================  =======  =======  =========  ===========  ==========  ===========  ==========
``mll_lane_pair``   18,000   7,738    2,056      1,569.7      43%         -24 (-31)    3.7%
``mll_flit``        22,000   12,332   3,473      5,017.0      56%         -26 (+3)     0.9%
``mll_top``         14,000   10,182   2,204      1,472.3      73%         +3 (+6)      0.7%
==================  =======  =======  =========  ===========  ==========  ===========  ==========

Unique logic is now 30,252 cells against 54,000, and the design as placed 53,466 cells (4 x 7,738 + 12,332 +
10,182) against 108,000. The slice's worst estimated path is still its PHY output path (-31 ps), which needs the
low-latency clock branch of the Clock latency budget. With ideal clocks the worst is the lane delay's tap
selection (-24 ps), which the RTL has to shorten before layout.

Crossings of the top
--------------------

The crossing entries of the top's sign-off configuration were tried on the top's trial placement of the
``synth-2`` netlist, with the partitions' slow views standing in for all corners in a copy of the configuration
under ``build/``. Seven of eight items passed: every crossing between ``apb_pclk`` and ``core_clk`` matched its
synchroniser or qualified entry. The reset item failed. ``apb_preset_n`` reaches ``apb_rst_q_n`` and through it
the whole APB domain, because synthesis built the scan bypass of ``reset_sync`` as a multiplexer with its
consensus term, ``(rst_in_n | stage2_n)``, which ``scan_mode`` at 0 does not cut. The same form appeared for
``core_rst_n`` in ``synth-1``. The synthesized logic is correct; the check follows the held value through gates,
not their function. Building the bypass in ``reset_sync`` from kit cells would keep that form out of synthesis.

What was not run
----------------

Hold is not timed in synthesis. The top was not synthesized against the partitions' timing views, which did not
exist yet. No higher synthesis effort was tried, and no level reached a clock tree. The top RTL was not yet
committed during either run.

The early sign-off check of constraints passed on every level (``make early``, PARTIAL with lock, placement, sdc,
constrained and exceptions passing). It read each level's placed DEF from the first layout trial, and the top had
no partition timing views, so paths into and out of the partitions were not judged at the top.

The synthesized ``mll_flit`` netlist was proved equal to its RTL with scan outputs removed and ``scan_en`` held
at 0 (6 s), and so was its netlist after global placement (6 s). A copy of the placed netlist with one AND gate
turned into an OR gate gave no proof (exit 2), which fails as it must.
