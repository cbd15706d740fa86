Hold buffers in the flit partition
==================================

``make check-cells`` on the layouts of this outline reads 8.34% of the flit partition's cell area in hold buffers
(3,333 cells, 227.1 um2 of 2,722.1 um2), over the 8% that the check holds each level to, while the whole design
stays at 4.77%::

    mll_flit            1      10288  57.0%   19230   1.1%      3333     8.34%
    FAIL mll_flit: hold buffers 8.34% of cell area, limit 8%
    whole design                              85086   4.3%               4.77%

The buffers sit on 1,460 register D inputs, 272 SRAM write-data inputs, 90 scan inputs and the chains between them.
The tree stage adds 2,151, the repair at global route 596 and the routed round, which keeps a margin of 3 ps, 542.
Two trials on the flit partition's placed database of that layout, neither taken into the flow:

=========================================================  ===========  =============  =====================
Trial                                                      Buffers      Share          Hold WNS at FF (flow)
=========================================================  ===========  =============  =====================
as built                                                   3,333        8.34%          +8.7 ps
crossbar input minimum 5 ps (derived 9 ps)                 3,252        8.1%           +8.2 ps
routed hold margin 0 ps                                    2,968        7.6%           +5.4 ps
=========================================================  ===========  =============  =====================

A routed margin of 0 ps brings the share under the limit but leaves 5.4 ps of hold in the flow's own timing,
where flat timing has read a partition's hold some picoseconds worse than the partition alone. Neither trial has
been signed off or timed flat, so the miss stands in signoff/pending with its figure. A tree that keeps the
gated and ungated branches of the partition closer, so that fewer short paths need delay, is the fix at the cause
and has not been tried.
