Bench case of DR-49
===================

Run ``dr49-bench-1`` tests the ECO's bench (``eco/dr49/mll_tb.patch``) on release 1.2's sequencer, in RTL and in
release 1.2's top netlist, and on the fixed sequencer.

The case is the end of the ``core_reset`` run, so the bench keeps its twelve runs. With ``CTRL.link_enable`` at 0
a long core reset is released 8.5 ns after an ``apb_pclk`` edge, which leaves the end in IDLE. An untimed write of
``CTRL`` measures how long a write takes to bring the lanes up. Then, for ``LANE_DISABLE`` at F0, 0F and 00, the
end goes back to IDLE and the write is timed so that the lanes come up on a marker slot. The run fails if a restart
misses the slot, so a drift of the timing cannot pass unseen. A check in every run fails on a marker in the first
cycle that lanes are enabled after all eight were low, on a first count other than 1 after such a lane-up, and on
a count that repeats or skips. Lanes outside ``phy_lane_enable`` are not judged, because the interface leaves
``phy_tx_data`` undefined there. The fourth reset of ``core_reset`` is held 15 cycles again.

The configuration reaches the core on a loop that loads every 40 cycles in the bench, so a write takes effect 45
to 75 cycles later, depending on its phase in that loop. After start-up no write of any existing run can land on a
slot, and the 8.5 ns release sets the phase that can. Both figures were found in simulation and are not in the
specification.

===========================  ==============================================================  ========  ============
Case                         Command                                                         Time      Result
===========================  ==============================================================  ========  ============
release 1.2's RTL            the bench's Verilator build with 1b66b75's                      10.1 s    ``core_reset``
                             ``mll_sequencer.sv``, each run's plusargs                       (runs)    fails, eleven
                                                                                                       pass
release 1.2's top netlist    ``signoff run ... --only gatesim -D layout=base12`` on a copy   5 min 47  ``core_reset``
                             of ``build/base/mll_top/final.def``                             s         fails from
                                                                                                       all four
                                                                                                       starts
fixed RTL                    ``signoff run ... --only design,bench``                         2 min 49  all twelve
                                                                                             s         runs pass
===========================  ==============================================================  ========  ============

The first failing line is the same in RTL and at gate level::

   BENCH FAIL 11714000 cycle 11713: marker with count 1 on lanes ff in the first cycle they are enabled, decided while the near end was not training
   BENCH FAIL 11778000 cycle 11777: marker count 1 repeats on lanes ff

The first is the fourth reset of the run, and the three timed restarts then fail the same way::

   BENCH FAIL 24224000 cycle 24223: marker with count 26 on lanes 0f in the first cycle they are enabled, decided while the near end was not training
   BENCH FAIL 26144000 cycle 26143: marker with count 27 on lanes f0 in the first cycle they are enabled, decided while the near end was not training
   BENCH FAIL 28064000 cycle 28063: marker with count 27 on lanes ff in the first cycle they are enabled, decided while the near end was not training

The first-cycle and repeat checks are thus seen to fail, and the first-count and skip checks failed on scratch
sequencers that restart the count at 2 or count by 2. With the fix, the fourth reset's lanes come up 44 cycles
after a slot, so the timed restarts alone exercise the case there. A restart one edge earlier, which would put an
IDLE marker in the second enabled cycle, is caught by the count checks, but no run times it.

The sign-off of the ECO plants release 1.2's sequencer in a copy as a fault in every run (``signoff/mll_top_eco.toml``),
and the bench must then fail ``core_reset``.
