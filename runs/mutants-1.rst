Mutants of the top-level testbench
==================================

Run ``mutants-1`` is ``signoff run signoff/mll_top.toml --only mutants`` on the RTL and bench of commit c210e57.
The draw over all modules catches 26 of 30 (bar 26), and the draw in control logic 19 of 20 (bar 14).

The first draw, on the bench of commit 5419e5a, caught 24 of 30. The survivors then were three mutants of the
round-trip measurement, a crossbar select of lane 4, a clock gate's test enable, the reset value of the fallback
decay timer and, in control logic, the reset value of ``next_seq``. Two bench changes followed: ``ROUND_TRIP`` is
now checked exactly after every training, with far-end marker phases and flights that make the echo lag up to
three markers (catches the send-time write condition), and every lane outside the lane set must carry zeros in
flit mode, with a scattered lane set of 0, 5, 6 and 7 (catches the lane 4 select).

Survivors
---------

================================================  ===================================================================
Mutant                                            Why no test catches it
================================================  ===================================================================
``far_seen_q`` stuck at 1 in the round-trip       It changes a sample only just after a restart, when stale far marker
sample valid                                      fields carry echo 1 with a phase past ALIGN. Only an 8,192-cycle
                                                  time-out ends a training that early, and a locked far end sends
                                                  higher echoes meanwhile.
test enable of a bypass-stage clock gate stuck    The stages in use run for hundreds of cycles before any received
at 1                                              word is used, so a stale word never reaches an output. Power only.
bit 1 of the decay timer's reset value            The fallback level decays 2 cycles early. A test must time a retrain
                                                  cause to the cycle about 65,534 cycles after ACTIVE, which depends
                                                  on internal latency that the specification does not state.
bit 0 of the ``sent_valid`` index inverted        It drops only an early sample with echo 1 or 2. With fixed wires
                                                  every valid sample of a training has the same value, so the largest
                                                  does not change.
reset value of ``next_seq`` bit 2 (control)       Link initialisation sets ``next_seq`` before any flit is sent; the
                                                  proof did not finish, so it counts as a survivor.
================================================  ===================================================================

The bench's twelve runs take 6.1 s together in the simulator (``make sim``). The four-state and gate-level runs of
the new bench were not run.
