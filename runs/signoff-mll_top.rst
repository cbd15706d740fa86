Sign-off of the top
===================

Run signoff-mll_top-1 is the first whole sign-off of ``mll_top``, by ``signoff run signoff/mll_top.toml`` into
``build/signoff/mll_top-final``. It judged route-mll_top-3, the first top routed to GDS, inside the partitions of
route-mll_lane_pair-7 and route-mll_flit-6, at commit f436350 with the layout files of those runs uncommitted
(f436350-dirty). It took 24 minutes, 16 of them in the deck.

Verdict
-------

::

    SIGNOFF FAIL mll_top-final (not signed off): 4 passed; failed: coverage, mutants, gatesim, equiv, rtl,
    placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks, electrical, sdc,
    constrained, exceptions, goals; open: structure, crossings, slack, levels, record

The testbench passed all 16 of its items, with coverage, mutants and gate simulation after it. Every group listed
as failed fails only on its row of ``signoff/pending``, under which nothing failed any more at the top, and those
rows have been removed. The open groups hold real misses.

================================  ==============================================
Figure                            signoff-mll_top-1
================================  ==============================================
setup slack, func, SS             +32.9 ps
hold slack, func, FF              +6.3 ps
hold slack, shift, FF / TT        -20.9 ps / -11.0 ps
clock latency / skew at SS        176.9 ps / 7.8 ps (the top's own registers)
port skew                         1.9 ps
power (workload)                  9.40 mW
static drop                       3.6 mV (0.51%)
router violations, DRC            0, 0 (78,949 stock markers)
cell area / utilization           2,651 um2 / 50.2%
full and half rate throughput     1,000 and 500 flits per 1,000 cycles
latency, transmit / receive       6 / 7 cycles
================================  ==============================================

Hold in scan shift
------------------

Hold missed in scan shift at FF and TT::

    fail hold/shift/FF: -0.020857 ns (at least 0), phy_rx_lane_ok[5] to u_lane_pair2/phy_rx_lane_ok[1];
    520 of 6596 endpoints miss, by 6.718 ns in all

In shift every input counts from its domain's mean register clock with a minimum of 0. In the functional mode the
PHY inputs are held 650 ps after the pin's edge, so a PHY input reaches its slice pin through little more than the
port buffer, and the slices' PHY input pins want up to 39 ps of hold at FF. The top's flow repaired hold on the
functional constraints alone, where the partitions' flows already add the shift bound. A new file,
``flow/mll_top/shift_bound.tcl``, adds it in the clock tree, global route and detailed route stages, for
``core_clk`` and ``apb_pclk`` inputs alike. Route-mll_top-4 repaired to it, and the flow's own timing of its final
database in shift mode at FF reads +14.6 ps on the same path and +8.1 ps at worst:

=========================  =====================  =====================
Figure                     route-mll_top-3        route-mll_top-4
=========================  =====================  =====================
WNS at SS (flow, final)    +25.8 ps               +41.3 ps
hold at FF (flow, final)   +8.2 ps                +8.1 ps
sign-off hold, shift FF    -20.9 ps               see run 2
hold buffers               85 (0.2%)              1,020 (2.2%)
router violations          0                      0
=========================  =====================  =====================

Other failing items
-------------------

Structure finds three constant outputs and 16 unread inputs on the APB port::

    fail constant_output: 3 constant outputs not listed under [[allow]] what = "constant_output":
    apb_prdata[28], apb_prdata[29], apb_prdata[31]
    fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": apb_pwdata[16], ...

No register field is written above bit 15, and every read word holds 0 in those three bits. The configuration
lists none of them under ``[[allow]]``.

Crossings finds one crossing that no entry names, and an entry that names a register with no crossing::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_apb_regs.config_hold_q[32] (apb_pclk) to
    u_core_regs.retrain_q (core_clk)
    fail synchroniser/u_apb_regs.config_request_q: u_apb_regs.retrain_toggle_q: matches no crossing that an
    earlier entry has not taken

Bit 32 of the configuration copy now carries the retrain request, which the core loads into ``retrain_q`` on the
synchronized request edge, while the qualified entry names only ``config_q`` as its target. The synchronizer
entry still lists ``retrain_toggle_q``.

Levels stays open while the partitions' own runs say FAIL. The record check stays open until a whole run is made
with ``--record``.

Not run
-------

Signoff-mll_top-1 judged the top before the shift hold repair. Flat timing across the levels is not part of this
command and is recorded with the project's own checks.
