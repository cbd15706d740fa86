Base RTL against release 1.4
============================

Commit 2114279 made the replay depth, the kept marker times and the credit allowance parameters of the units and
moved the bodies of ``mll_flit`` and ``mll_top`` into include files that the extended-reach levels share. The base
at depth 64 must stay the released design, so its RTL was proved equal to that of release 1.4 (commit 0a5614c)
level by level. The RTL under test is that of commit 2114279, which the later commits up to 262f0e7 leave unchanged.

Each level is read as synthesis reads it, from the file list and black boxes of its own tree's ``mk/synth.mk``. In
``mll_flit`` the two SRAMs are boxes, compared at their pins, and the other library cells that the RTL places (the
clock gates) are read by their Liberty functions. In ``mll_top`` the four slices and the flit partition are the
boxes, and their ports must agree between the two trees. The release's sources are taken with ``git archive`` into
the build folder and are never kept in the tree. The equivalence checker reads word-level cells only on its
reference side, so each tree gives a word-level reference and also a copy lowered to generic gates by Yosys's
``techmap``, with no optimisation. The proof runs both ways, each tree's reference against the other tree's lowered
copy. It pairs the registers one to one by name and compares them from the first cycle, with no constant on any
input (``scan_en`` included) and with every clock of the level (``core_clk``, and ``apb_pclk`` at the top). Only
exit 0 of both directions passes, so a difference, a refusal, no answer or the wall-clock budget of 900 s fails the
target.

The commands, at two threads in the build folder ``/var/cache/paonia-mll/equiv/run-1``::

    make equiv-base EQUIV_BASE_DIR=/var/cache/paonia-mll/equiv/run-1 THREADS=2
    make equiv-base-cases EQUIV_BASE_DIR=/var/cache/paonia-mll/equiv/run-1 THREADS=2

::

    PASS equiv-base mll_flit: equal to release 0a5614c
    PASS equiv-base mll_top: equal to release 0a5614c
    PASS equiv-base case equiv_flit_clamp_128: mll_flit differs from release 0a5614c, as it must
    PASS equiv-base case equiv_top_credit_reset: mll_top differs from release 0a5614c, as it must

``make equiv-base`` took 23 s and ``make equiv-base-cases`` 33 s of wall time, most of it in writing the
references and lowering them.

Results
-------

=========  ================================  ==============  ==========  ===================  ==========
Level      Candidate RTL                     Registers       Compare     Result, both         Proof time
                                             paired          points      directions           (each way)
=========  ================================  ==============  ==========  ===================  ==========
mll_flit   commit 2114279                    3,480 of 3,480  1,526       equal                3 s
mll_top    commit 2114279                    2,183 of 2,211  3,319       equal                2 s
mll_flit   ``equiv_flit_clamp_128`` patch                    1,526       differs at cycle 6   6 s
mll_top    ``equiv_top_credit_reset`` patch                  3,319       differs at cycle 14  5 s
=========  ================================  ==============  ==========  ===================  ==========

The flit partition's 3,480 storage elements are its 3,473 flops and its 7 clock gates, and all of them pair. The
top's references of the two trees are identical byte for byte, while the flit partition's differ in their order
and names, which the proof takes in.

The two cases in ``tests/cases`` patch a copy of the new tree. ``equiv_flit_clamp_128`` sets the base's clamp of
``seq_credit_init`` to 128, the derivative's. Both directions find a trace in which ``xbar_tx_flit[24]`` differs 6
cycles after the start. ``equiv_top_credit_reset`` resets the APB copy of ``CREDIT_INIT`` to 127 (``CREDIT_MAX``)
in place of 64. Both directions find a trace in which the flit partition's pin ``u_flit.seq_credit_init[5]``
differs after 14 cycles. Each case must end as a difference (exit 1), and any other outcome fails it.

Open points and limits
----------------------

* 28 flops of the top pair with nothing, the same in both trees: bits 1 to 3, 5 to 7, 10, 11, 14, 15, 19, 23, 40,
  44, 48, 49, 52, 53, 56 to 58 and 60 to 62 of ``u_xbar_tx.select_q``, and bits 8 to 10 and 31 of
  ``u_lane_timing.far_info_q``. Nothing reads them, so they reach no output and no pin of a box, and the proof
  covers every flop that does.
* The top's RTL holds constant unknown values in the default arms of its choices. The lowered copy takes 0 there,
  and it must agree with the other tree's reference whatever that reference's unknown values hold. Both
  directions passing shows that no such value reaches an output in either tree.
* The lowering rests on Yosys's ``techmap``. Each lowered copy is checked against the other tree's own
  reference, so an error of the lowering would have to appear the same way in both trees to go unseen.
* The checker's guard against glitches on clocks and resets is a best-effort one here, and clock-domain crossings
  are not judged. They belong to the sign-off's crossing check.
* ``mll_lane_pair`` is a box in the top's proof and was not proved here. Its RTL files are unchanged between the
  two commits.
* This proves the RTL only. The base's synthesized and final netlists are compared by their sums in the record of
  the base layouts built from the derivative's tree, and ``mll_flit_rt`` and ``mll_top_rt`` differ from the base by
  design and were not compared.
* ``equiv-base`` and ``equiv-base-cases`` are not in CI.
