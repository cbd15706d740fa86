The top's register branch: trace and fix
========================================

In signoff-clean-6 (commit be66e19) the top's crossbar and sequencer registers arrived 8 to 17 ps after their
200 ps row in flat timing, 20 ps later at the tree stage than in signoff-clean-3 (commit 0c31f30), while the
partitions' clock pins moved by under 1 ps. This record traces that to its cause and gives the runs of the fix:
top-tree-1 and top-tree-2, which rebuilt the top from its floorplan to GDS in the work build inside the
partitions of signoff-clean-6 (``make gds-mll_top THREADS=8``), then ran ``make check-clock``, ``make
check-flat-timing`` and ``signoff run signoff/mll_top.toml --only slack,electrical,clocks`` into a folder of its own.
The partitions were not rebuilt; their figures are those of signoff-clean-6.

Trace
-----

Every trace run repeats the top's tree stage (``flow/mll_top/cts.tcl`` of be66e19, in a scratch copy of the flow)
on a placed database of one of the clean runs, with one input changed at a time, four threads each. The branch is
the tree builder's part below ``register_tap``, as its log reports it at SS with estimated wires. The register
figure is the mean late arrival of the top's 2,070 ``core_clk`` registers at the end of the stage, from the top
pin.

===========  ===============  ==================  =======================================  ===============  =========
Trace run    Placement        Other inputs        Leaves of the register branch            Branch at SS     Registers
===========  ===============  ==================  =======================================  ===============  =========
clean-3      signoff-clean-3  as built            60 ``BUFx12f``, about 35 registers each  106.1-111.1 ps   215.1 ps
clean-6      signoff-clean-6  as built            182: 169 ``BUFx4``, 11 ``BUFx8``, 2      123.3-130.1 ps   234.9 ps
                                                  ``BUFx12f``, about 11 registers each
B            signoff-clean-6  no RVT Liberty      as clean-6                               123.3-130.1 ps
D            signoff-clean-6  clean-3 views       as clean-6                               123.3-130.1 ps
E            signoff-clean-3  clean-6 views       as clean-3                               106.1-111.1 ps   215.1 ps
F            signoff-clean-6  ``-no_timing``      195 buffers                              138.3-144.9 ps
===========  ===============  ==================  =======================================  ===============  =========

The placement decides the branch; neither the partitions' views (D, E), the RVT Liberty (B) nor the data paths (F)
do. The tree builder picks the leaves' cell and load from the placement, and on the clean-6 placement it took many
small leaves. Its wire grew from 3,219 to 3,538 um. The clock gates hang on ``gate_tap`` directly, and the trees on
their outputs and on ``apb_pclk`` changed by a buffer.

The placement itself changed for these reasons, each found by placing the top again from an earlier stage with the
flow of be66e19:

==========  ==========================================================  ======================  ===============  =========
Trace run   From                                                        First repair in global  Branch at SS     Registers
                                                                        placement
==========  ==========================================================  ======================  ===============  =========
clean-3     as built                                                    700.4 um2               106.1-111.1 ps   215.1 ps
P2          clean-3's scanned database and views, be66e19's placement   700.4 um2               109.8-114.4 ps   219.7 ps
            and tree stages
P1          as P2 with clean-6's views                                  699.0 um2               115.6-121.1 ps   224.9 ps
Q           be66e19's flow without the RVT library, from the netlist    699.0 um2               115.6-121.1 ps
            with clean-6's views
clean-6     as built                                                    661.9 um2               123.3-130.1 ps   234.9 ps
==========  ==========================================================  ======================  ===============  =========

* The electrical repair of commit 25b2dbe, which frees the test ports at placement and buffers the scan enable
  tree, and the later stages of be66e19 put the branch 3.7 ps later on the same placement (P2).
* The partitions' new views, after the RVT hold cells and the global-route hold margin of the flit partition
  (d4a06e2, c764d05), put it another 5.8 ps later (P1).
* The RVT cell library that d4a06e2 reads into every level's database for the flit's hold cells changed the top's
  global placement from its first timing-driven repair (700.4 to 661.9 um2), and on that placement the tree builder
  switched to small leaves: another 8.2 ps on the branch and 10 ps at the registers. Without the RVT library the
  flow gives P1's placement and branch to the tenth of a picosecond (Q).

The cause is therefore the tree builder's free choice of leaves, which a change of placement that the library
brought switched from about 35 registers on a ``BUFx12f`` to about 11 on a ``BUFx4``. The top's hold cells are
LVT, so the library serves no cell of the top, but any other change of placement could switch the leaves the same
way.

Fix
---

The top's tree stage now gives the tree builder the leaves' cell (``tree_leaf_cell``, ``BUFx12f_ASAP7_75t_SL``)
and their largest load (``tree_leaf_sinks``, 36 registers), as ``-sink_clustering_buffer`` and
``-sink_clustering_size``. On the same tree stage of be66e19:

===========  ===========================================  ============  ===============  =========
Trace run    Placement, bound                             Buffers       Branch at SS     Registers
===========  ===========================================  ============  ===============  =========
I            clean-6, 36 registers                        78            108.1-116.0 ps   220.3 ps
J            clean-3, 36 registers                        93            110.1-117.4 ps   222.5 ps
K            clean-6, 24 registers                        96            108.6-122.0 ps   222.7 ps
L            clean-6, 30 registers                        162           106.7-116.2 ps   217.9 ps
M            clean-6, 36 registers, 26 ps slew aim        90            116.3-121.0 ps   226.5 ps
G            clean-6, ``BUFx12f`` leaves                  85            116.3-122.3 ps   226.7 ps
N3           clean-3, 36 registers and ``BUFx12f``        74            105.8-111.2 ps
N6           clean-6, 36 registers and ``BUFx12f``        80            109.6-114.3 ps
===========  ===========================================  ============  ===============  =========

A bound on the count alone left the cell to the builder: on the placement with the new PHY port buffers (below) it
took ``BUFx8`` leaves of about 24 registers and a branch of 113.6 to 123.0 ps. With the cell and the count given,
the branch lies within 6 ps over every placement tried, and 36 registers keep the three levels of clean-3.

The top's binding path in its own sign-off ran through ``output1514``, a ``BUFx2_ASAP7_75t_L`` (31.7 ps), although
the PHY output budget takes SLVT port buffers. ``buffer_ports`` puts a ``BUFx3`` SLVT cell on every port, and
repair then sized those with slack down: on the worst PHY output of signoff-clean-3 (``phy_lane_enable[6]``) the
buffer was still a ``BUFx3`` SLVT (22.2 ps), in signoff-clean-6 a ``BUFx2`` LVT. The 1,040 PHY port buffers are now ``BUFx6f_ASAP7_75t_SL``
(``phy_port_buffer_cell``) and held against repair.

Runs
----

==========  ==============================  ==========================================================================
Run         Flow                            Change
==========  ==============================  ==========================================================================
top-tree-1  52a0a06 with the uncommitted    leaves of ``BUFx12f`` and at most 36 registers; PHY port buffers
            changes of 2437efa, unheld      ``BUFx6f`` SLVT, not yet held
            buffers
top-tree-2  2437efa, run before its commit  as top-tree-1, with the PHY port buffers held
==========  ==============================  ==========================================================================

===========================================  ===============  ===============  ===============
Figure                                       signoff-clean-6  top-tree-1       top-tree-2
===========================================  ===============  ===============  ===============
register branch at SS, tree stage            123.3-130.1 ps   110.4-115.9 ps   105.9-112.3 ps
top registers at the tree stage, mean        234.9 ps         221.0 ps         215.7 ps
top crossbar registers, flat (row 200)       208.5-216.6 ps   193.9-200.0 ps   191.0-196.4 ps
top sequencer and other registers, flat      209.6-215.3 ps   195.4-200.0 ps   191.1-195.5 ps
earliest slice crossbar-facing register      211.8 ps         208.1 ps         211.7 ps
earliest flit crossbar-facing register       210.3 ps         213.9 ps         213.5 ps
order, least margin (check: 5 ps)            -6.3 ps          +8.1 ps          +15.3 ps
top's own sign-off, setup at SS              +4.1 ps          +10.7 ps         +20.2 ps
top's own sign-off, hold                     +6.9 ps          not read         +4.7 ps
flat setup at SS / hold at FF                +14.9 / +8.2 ps  +19.7 / +8.1 ps  +26.6 / +8.1 ps
insertion, skew (flat)                       269.5, 80.5 ps   264.7, 72.4 ps   265.7, 73.7 ps
top hold buffers                             1,719 cells      1,614 cells      1,685 cells
===========================================  ===============  ===============  ===============

In top-tree-1 the PHY output buffer of ``phy_lane_enable[4]`` was back at ``BUFx2`` LVT after repair (31.7 ps), so
the top's own setup rose only by what the earlier branch gave; holding the buffers in top-tree-2 took it to
+20.2 ps. The order check ran on top-tree-1 with its failing case (doc/checks.rst). The clean run of the release
commit rebuilds this layout from an empty folder; its figures are in its own record.

Five worst setup paths in top-tree-2:

=========================================================  =================================  ========
Start point                                                End point                          Slack
=========================================================  =================================  ========
top's own sign-off, func, SS
``u_lane_pair2`` (slice view)                              ``phy_lane_enable[4]``             +20.2 ps
``u_lane_pair3`` (slice view)                              ``phy_lane_enable[6]``             +20.8 ps
``u_lane_pair2`` (slice view)                              ``phy_tx_data[258]``               +21.1 ps
``u_lane_pair2`` (slice view)                              ``phy_tx_data[260]``               +21.2 ps
``u_lane_pair2`` (slice view)                              ``phy_tx_data[256]``               +21.4 ps
flat timing, func, SS
``u_lane_timing.arrival_q[70]``                            ``u_lane_timing.relative_q[47]``   +26.6 ps
``u_lane_pair2/u_lane_a.lane_enable_q``                    ``phy_lane_enable[4]``             +31.7 ps
``u_lane_pair3/u_lane_a.lane_enable_q``                    ``phy_lane_enable[6]``             +32.2 ps
``u_lane_pair2/u_lane_a.tx_inverted_q[2]``                 ``phy_tx_data[258]``               +32.6 ps
``u_lane_pair2/u_lane_a.tx_inverted_q[4]``                 ``phy_tx_data[260]``               +32.7 ps
=========================================================  =================================  ========

Thin margins at these runs, unchanged since the partitions were not rebuilt: the slice's PHY output path +2.4 ps of
setup at SS and +2.7 ps of hold at FF in shift, and the flit partition's hold buffers at 7.42% of its cell area
(signoff-clean-6).

Not run: the trace runs stopped at the tree stage, and top-tree-1 and -2 had no whole sign-off; DRC, LVS, the drop
and the mutants of this layout are in the clean run's record.
