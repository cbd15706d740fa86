Sign-off of the flit partition
==============================

Runs signoff-mll_flit-1 to -3 are whole sign-offs of ``mll_flit`` by ``signoff run signoff/mll_flit.toml``
into ``build/signoff/mll_flit-final``. Both judged the layout of route-mll_flit-6 (``final.def``,
``final.gds``), which make found unchanged, since no input of the partition has changed since that run. Run 1 ran
at commit 67bc69c, run 2 at b75af15, which gives each partition's configuration the other partition's memory
model, and run 3 at fe3bb08 with the pending list of this record. Every working tree held uncommitted files (layout
files of the slice and the top in runs 1 and 2, testbench changes in run 3), so the runs are recorded as -dirty. Each took five to six minutes.

Verdict
-------

::

    run 1: SIGNOFF FAIL mll_flit-final (not signed off): 3 passed; failed: bench, equiv, rtl, structure, crossings,
           placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical,
           sdc, constrained, exceptions; open: coverage, mutants, gatesim, power, ir, record
    run 2: SIGNOFF FAIL mll_flit-final (not signed off): 21 passed; failed: bench, coverage, gatesim, power, ir;
           open: mutants, record
    run 3: SIGNOFF FAIL mll_flit-final (not signed off): 26 passed; failed: mutants; open: record

In run 1 every check of the layout, timing and decks passed its own items, and each failed only on a row of
``signoff/pending`` under which nothing failed any more. The testbench did not build, because the configuration
named no model for the slices' regfile::

    ERROR bench        0 of 1 items passed, 44 s
            error run: the bench does not build: %Error-MODMISSING: rtl/common/deskew_ram.sv:11:3: Cannot find
            file containing module: 'fakeregfile_64x64'

The pending list was rewritten after run 1, with rows for the bench and the checks that need it at this level.
Commit b75af15 then added the model, and in run 2 the bench, coverage, gate simulation, power and drop passed
their own items, so those five rows fail as outlived. They have been removed.

================================  ==============================================
Figure                            signoff-mll_flit-2
================================  ==============================================
setup slack, func, SS             +127.2 ps
hold slack, func, FF              +5.9 ps
hold slack, shift, FF             +8.5 ps
clock latency / skew at SS        138.5 ps / 23.9 ps
power (workload)                  24.8 mW
static drop                       3.0 mV (0.43%)
router violations, DRC            0, 0 (17,598 stock markers in 12 rules)
cell area / utilization           2,706 um2 / 56.8%
================================  ==============================================

Failing items
-------------

In run 2 the mutants of the partition were caught at 80% against a bar of 85%::

    OPEN  mutants      1 of 2 items passed, 320 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

Survivors then included two bits of ``u_tx.credit_room`` in the credit check, two syndrome bits of the receive CRC,
and the reset of ``u_tx.nak_pending`` and ``u_rx.expected_seq``. Run 3 ran on the testbench of the working tree,
which held uncommitted changes, and caught 27 of 30 (90%), so its only failure is the outlived mutants row, now removed::

    FAIL  mutants      2 of 3 items passed, 378 s
            fail pending/*: nothing fails under the pending row mll_flit:mutants: remove the row

Every other check of run 3 passes, the drop at 3.0 mV (0.43%) among them. The record check stays open until a
whole run is made with ``--record``, which is the last item between this partition and a pass.

Not run
-------

The deck ran on 36 of the die's 126 windows. Paths through the SRAM rest on its typical-only view and are
estimates. Equivalence left 64 of 11,916 compare points (``u_rx.r6_syndrome``) to 20,000 random cycles.

Runs 4 and 5
------------

Run 4 (``signoff run signoff/mll_flit.toml --record``, commit 9b319f2 with the pending list narrowed) wrote the
partition's 30 main figures to ``runs/signoff.csv`` and failed only on the record row, which was then narrowed to
the levels without a row. Run 5, the same command without ``--record`` on the same layout, ended::

    SIGNOFF PASS mll_flit-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with setup +127.2 ps at SS, hold +5.9 ps at FF, mutants 27 of 30 and 19 of 20, coverage passing, static drop
0.43% and power 24.8 mW on the workload. The flit partition is signed off at this layout (route-mll_flit-6).
