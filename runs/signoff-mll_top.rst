Sign-off of the top
===================

Runs signoff-mll_top-1 to -3 are whole sign-offs of ``mll_top`` by ``signoff run signoff/mll_top.toml`` into
``build/signoff/mll_top-final``. Run 1 judged route-mll_top-3, the first top routed to GDS, inside the partitions
of route-mll_lane_pair-7 and route-mll_flit-6, at commit f436350 with the layout files of those runs uncommitted.
Run 2 judged route-mll_top-4, which adds hold repair to the scan shift bound, at ee28028 with the same uncommitted
layout files, after the partitions' second runs. Run 3 judged route-mll_top-4 again at fe3bb08, with the
configuration of commit 352c559 and the pending list of this record, after the partitions' third runs. Each took
24 minutes, 16 of them in the deck.

Verdict
-------

::

    run 1: SIGNOFF FAIL mll_top-final (not signed off): 4 passed; failed: coverage, mutants, gatesim, equiv, rtl,
           placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks,
           electrical, sdc, constrained, exceptions, goals; open: structure, crossings, slack, levels, record
    run 2: SIGNOFF FAIL mll_top-final (not signed off): 25 passed; failed: ir; open: structure, crossings,
           levels, record
    run 3: SIGNOFF OPEN mll_top-final (not signed off): 27 passed; open: ir, levels, record

In run 1 the testbench passed all 16 of its items, with coverage, mutants and gate simulation after it, and every
group listed as failed failed only on its row of ``signoff/pending``, under which nothing failed any more at the
top. Those rows were removed before run 2, whose 25 groups pass outright. Run 3 passes 27 groups, structure and
crossings among them, and stays open on the drop, the levels and the record, each under its row.

================================  ======================  ======================
Figure                            signoff-mll_top-1       signoff-mll_top-2
================================  ======================  ======================
setup slack, func, SS             +32.9 ps                +34.3 ps
hold slack, func, FF              +6.3 ps                 +7.6 ps
hold slack, shift, FF / TT        -20.9 ps / -11.0 ps     +5.7 ps / +15.7 ps
clock latency / skew at SS        176.9 ps / 7.8 ps       176.7 ps / 7.8 ps
port skew                         1.9 ps                  2.1 ps
power (workload)                  9.40 mW                 112.1 mW
static drop                       0.51%                   2.15%
router violations, DRC            0, 0 (78,949 stock)     0, 0 (79,736 stock)
cell area / utilization           2,651 um2 / 50.2%       2,726 um2 / 50.3%
full and half rate throughput     1,000 and 500 flits per 1,000 cycles
latency, transmit / receive       6 / 7 cycles
================================  ======================  ======================

Clock latency and skew count the top's own registers. Power and drop at the top include each partition copy at
the power of its own run, which the partitions' first runs could not give, since their bench did not build.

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
``core_clk`` and ``apb_pclk`` inputs alike. Route-mll_top-4 repaired to it. The flow's own timing of its final
database in shift mode at FF read +14.6 ps on the same path, and run 2 passes hold in every mode and corner:

=========================  =====================  =====================
Figure                     route-mll_top-3        route-mll_top-4
=========================  =====================  =====================
WNS at SS (flow, final)    +25.8 ps               +41.3 ps
hold at FF (flow, final)   +8.2 ps                +8.1 ps
sign-off hold, shift FF    -20.9 ps               +5.7 ps
hold buffers               85 (0.2%)              1,020 (2.2%)
router violations          0                      0
=========================  =====================  =====================

Other failing items
-------------------

Static drop exceeds the top's limit of 2% in run 2::

    fail drop/VDD: 2.1194 % (at most 2), 14.8 mV at u_flit (182.655, 124.337)
    fail drop/VSS: 2.1477 % (at most 2), 15 mV at u_lane_pair3 (322.53, 25.573)

The supply is fed over the M9 straps. Of the 112 mW, 102 mW are drawn by the partitions through their M6 supply
pins, which the top's M7 straps reach only every 10.8 um, and that is the likely limit. A denser M7 over the
partitions in the top's macro grid is the next trial, to be judged by ``signoff run signoff/mll_top.toml --only
ir`` with its own ``--out``. It was not run for lack of time.

Structure finds three constant outputs and 16 unread inputs on the APB port::

    fail constant_output: 3 constant outputs not listed under [[allow]] what = "constant_output":
    apb_prdata[28], apb_prdata[29], apb_prdata[31]
    fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": apb_pwdata[16], ...

No register field is written above bit 15, and every read word holds 0 in those three bits. The configuration
listed none of them under ``[[allow]]``.

Crossings finds one crossing that no entry names, and an entry that names a register with no crossing::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_apb_regs.config_hold_q[32] (apb_pclk) to
    u_core_regs.retrain_q (core_clk)
    fail synchroniser/u_apb_regs.config_request_q: u_apb_regs.retrain_toggle_q: matches no crossing that an
    earlier entry has not taken

Bit 32 of the configuration copy now carries the retrain request, which the core loads into ``retrain_q`` on the
synchronized request edge, while the qualified entry named only ``config_q`` as its target, and the synchronizer
entry still listed ``retrain_toggle_q``. Commit 352c559, made while run 2 was running, names the retrain path,
drops the toggle and lists the unused APB bits under ``[[allow]]``. ``signoff run signoff/mll_top.toml --only
structure,crossings --out build/signoff-top-logic`` at fe3bb08 then found nothing failing under either row, so
both rows have been removed. Run 3 confirms both.

Levels stays open while the partitions' own runs do not say PASS: in run 2 it read the partitions' second runs,
which said FAIL. Their third runs still say FAIL, on the mutants rows that they outlived, and without those rows
the slice stays open on its drop and both on the record. The record check stays open until a whole run is made
with ``--record``.

Not run
-------

Flat timing across the levels is not part of this command and is recorded with the project's own checks. No fix of
the drop was tried.

Run 4
-----

Run 4 (``signoff run signoff/mll_top.toml --record``, commit 1182b69, on route-mll_top-4 inside the signed-off
flit partition and the slice of route-mll_lane_pair-7) wrote the top's main figures to ``runs/signoff.csv`` and
ended::

    SIGNOFF FAIL mll_top-final (not signed off): 27 passed; failed: record; open: ir, levels

Record failed only on its pending row, now removed. Structure and crossings pass with the configuration of
commit 352c559. What stays open::

    fail drop/VDD: 2.1194 % (at most 2), 14.8 mV at u_flit (182.655, 124.337)
    fail drop/VSS: 2.1477 % (at most 2), 15 mV at u_lane_pair3 (322.53, 25.573)
    fail mll_lane_pair: build/signoff/mll_lane_pair-final/report.json says FAIL

Setup +34.3 ps at SS, hold +5.7 ps at FF, power 112.1 mW on the workload, and the six bench goals pass.
