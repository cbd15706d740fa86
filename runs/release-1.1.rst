Release 1.1
===========

Release 1.1 is commit 35b4f9e. Every level gives SIGNOFF PASS in its clean run and under the release bars, on that
one commit and checkout. The commits after 35b4f9e add only documents and run records, this one among them, and
runs/signoff.csv as the clean run renewed it.

Clean run
---------

signoff-clean-7 (runs/signoff-clean-7.rst): ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of
35b4f9e beside the lock, with an empty build folder, on a 15-core machine. 90.7 minutes, exit 0.

=================  ====================================================================================
Level              Verdict of the clean run
=================  ====================================================================================
``mll_lane_pair``  SIGNOFF PASS, 28 passed; record not applicable under ``--record``
``mll_flit``       SIGNOFF PASS, 28 passed; record not applicable under ``--record``
``mll_top``        SIGNOFF PASS, 29 passed; record not applicable under ``--record``
=================  ====================================================================================

Own checks, all PASS: flat timing (setup +26.6 ps at SS, hold +8.1 ps at FF, func and shift), clock (insertion
265.7 ps, skew 73.7 ps, all 14 budget rows within 25 ps, order for hold +15.3 ps against 5 ps), cells (SLVT 4.7%,
hold buffers 4.23% of the design, 7.42% of the flit partition), scan (44 chains), X after reset, memory pins, bumps.

Release runs
------------

After the clean run, ``signoff run signoff/LEVEL.toml --release`` ran on each level of the same checkout, each into
its own folder: the two partitions side by side with seven threads each, then the top alone with twelve. Each
compared runs/signoff.csv as the clean run had renewed it in that checkout.

=================  ===========================================================  =========
Level              Verdict under the release bars                               Run time
=================  ===========================================================  =========
``mll_lane_pair``  SIGNOFF PASS, 29 passed, record included                     14.6 min
                   (release-mll_lane_pair-2)
``mll_flit``       SIGNOFF PASS, 29 passed, record included                     16.2 min
                   (release-mll_flit-3)
``mll_top``        SIGNOFF PASS, 30 passed, record included                     33.8 min
                   (release-mll_top-1)
=================  ===========================================================  =========

The last lines of the three runs::

    SIGNOFF PASS mll_lane_pair-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mll_flit-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mll_top-final: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures under the release bars equal the clean run's: setup +2.4, +128.5 and +20.2 ps, hold +2.7, +9.0 and +4.7
ps, drop 0.34%, 0.40% and 1.22%, for the slice, the flit partition and the top; the top's aspect ratio is 2.894
and its power 112.6 mW.

Thin margins at this release: the slice's PHY output path keeps +2.4 ps of setup at SS and +2.7 ps of hold at FF in
scan shift, and the flit partition's hold buffers are 7.42% of its cell area against 8%.

What stays open
---------------

* The points under Open points in the specification (doc/plan.rst): the flit partition's hold-buffer share, which
  has moved by about a point with small layout changes; the slice's 5 ps PHY window; the single gcell edge of
  margin in the crossbar band; the tree builder's levels above the given leaves of the top's register branch; the
  transmit pipeline model's nak-edge payload; and mutants that no short run reaches.
* The top's DRC ran on sign-off's sample of 141 of its 704 windows, at the clean run and at the release run alike;
  the other windows were not checked.
* Power and drop count the memories at their Liberty figures, and the memories have typical timing views only.

The hand-off views of every level were built by the clean run (``make views``); doc/integration.rst describes them.
