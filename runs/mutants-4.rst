Mutants that no short run reached
=================================

Run ``mutants-4`` takes the survivors that runs mutants-1 to mutants-3 and signoff-clean-7 left in the round-trip
sample, the decay of the fallback level, the flit partition's reset values, the replay offset and a delay-line
clock gate, one at a time. Each was made by hand in a scratch copy of the RTL of commit 84ebddb with the one change
(``build/tb_mut4/mutants/``). The bench was run on it before and after the bench changes below, in the simulator
that sign-off uses (``build/tb_mut4/m_NAME_old`` and ``m_NAME_new``) or, for the mutants that survive, in the
four-state simulator (``build/tb_mut4/mutants/NAME/4state``). Five are now caught. The other four cannot change
an output of ``mll_top`` for inputs that keep the specification, and its Verification section gives the reasons.

=============================================================  ==========================  =========================
Mutant                                                         Before                      After
=============================================================  ==========================  =========================
``decay_timer`` loads 2 outside ACTIVE (``mll_sequencer``)     13 of 13 runs pass          caught by ``crc_replay``
``far_seen_q`` stuck at 1 in the round-trip sample valid       13 of 13 runs pass          caught by ``far_retrain``
``far_info_q[23]`` inverted in the ``sent_valid_q`` index      13 of 13 runs pass          caught by ``far_retrain``
reset of ``nak_pending`` lost                                  survivor, mutants-3         caught by ``core_reset``
reset of ``expected_seq`` lost                                 survivor, mutants-3         caught by ``core_reset``
bit 7 of ``replay_seq - acked_seq - 1`` stuck at 0             survivor, mutants-3         13 of 13 pass, proved
``next_seq`` reset to 4                                        survivor, signoff-clean-7   13 of 13 pass, argued
flit ``replay_timeout`` reset to 8                             survivor, signoff-clean-5   13 of 13 pass, argued
test enable of delay-line stage 3's clock gate at 1            survivor, signoff-clean-7   13 of 13 pass, argued
=============================================================  ==========================  =========================

The mutant that signoff-clean-7 lists as a bit of the decay timer's reset value sits on the load
``decay_timer <= '0`` outside ACTIVE, not on the reset, so the level returns to 0 two cycles early, after 65,534
cycles in ACTIVE. The reset value itself is replaced at the first edge after the reset.

Decay of the fallback level
---------------------------

``crc_replay`` now restarts a training at level 1 just before the level returns to 0. The entry to ACTIVE is found
from the markers at the pins, and a drop of lane 0's status is timed, from the latency that an earlier drop
measured, to restart the training 65,534 cycles after it::

   cycle 94995: lane 0 status dropped at edge 94987, 1 edges before the restart at 94988, 65534 cycles after the entry to ACTIVE at 29454

The design keeps level 1 and retrains on lanes 0 to 3. The mutant has already returned to 0::

   BENCH FAIL 96523000 cycle 96523: link on lanes ff full width, expected 0f half width
   BENCH FAIL 96583000 cycle 96583: STATUS fallback level 0, expected 1

To see that the bench places the entry to ACTIVE to the cycle, the drop was moved in a scratch copy of the bench
and run on the design in the four-state simulator (``build/tb_mut4/edge``). At 65,535 cycles the design keeps the
level, and at 65,536 it retrains at full width, as the specification's 65,536 cycles require.

Round-trip samples
------------------

The ``far_seen_q`` mutant takes a sample at every cycle in which the far-marker register holds a marker with echo
1, not ALIGN, and the previous echo is 0. That happens only when this end restarts with such a marker in the
register and reaches CHECK before the next far marker arrives. ``far_retrain`` now has a far end that sends, in
place of its ACTIVE marker, a marker with phase CHECK and echo 1 and starts a new training. This end restarts on
it 4 edges later and relocks, and the marker that completes the lock is not taken, so the stale marker stays in
the register through the first cycles of CHECK::

   cycle 19753: stale far marker at edge 18348, near end restarted at 18352
   BENCH FAIL 19753000 cycle 19753: ROUND_TRIP reads 132, expected 69 from the markers at the pins

The ``sent_valid_q`` index mutant drops a sample with echo 1 while fewer than four markers have been sent, or echo
2 while two have. A far end of this design echoes 1 only if it was already locked when this end restarted, so
``far_retrain`` now makes one: the far end abandons a training in DONE while a stuck bit spoils the sync field on
up lane 0, the lane this end listens to, so this end stays in DONE while the far end trains again on its DONE
markers. When lane 0 is clean this end restarts on a far CHECK marker, and with 100 cycles of flight down the far
end's echo of this end's first marker arrives in this end's CHECK after its third marker. One cycle taken off the
up channel then makes that the largest sample::

   cycle 25353: round trip sample 151 with echo 1, later samples at most 150
   BENCH FAIL 25353000 cycle 25353: ROUND_TRIP reads 150, expected 151 from the markers at the pins

This case needed a change to the bench's own sample rule. The bench took every far marker on the latest lane as
the previous far marker, while the design takes far markers only on the lane it listens to, which it chooses one
cycle after a lock, so it never takes the marker that completes the lock. The bench now forgets the previous echo
when a marker of this end shows echo 0 (no far marker received) at least 16 cycles after the last far marker. The
specification leaves open whether that marker counts, and the Open points now list it. With the old rule the
bench rejects the sample with echo 1, which the design takes, so the run fails on the design as well as on the
mutant (``round trip sample of the far marker with echo 1 is -1``).

Reset values read before the initialisation
-------------------------------------------

Mutants-2 and mutants-3 took the lost resets of ``nak_pending`` and ``expected_seq`` as harmless, because the entry
to DONE clears both two edges later, before the link reaches flit mode. That holds only while DONE lasts two
cycles or more. The header register R3 reloads at every edge until the partition's registered ``link_active``
rises, so when DONE lasts one cycle its last load, at the edge where the initialisation acts, still reads the old
values, and the first flit carries them. ``core_reset`` now has a fourth reset that acts at the edge that checks a
corrupted far flit, so that the reset meets a nak request, and a far end that follows each MASK or DONE marker
with a DONE marker two cycles later::

   BENCH FAIL 13000000 cycle 12999: first flit after a core reset carries ack 255 and nak 1, expected 255 and 0
   BENCH FAIL 13000000 cycle 12999: first flit after a core reset carries ack 37 and nak 0, expected 255 and 0

The first line is the ``nak_pending`` mutant and the second the ``expected_seq`` mutant. The design sends ack 255
and nak 0. That training fails, since this end never sends a DONE marker, and the far end's copies stop before the
next one. The lost reset of ``next_seq`` stays harmless in this case too, since a null flit carries sequence
number 0 and every other reader of ``next_seq`` waits for the registered ``link_active``.

With the fourth reset held 15 cycles, as the earlier rounds' pattern gave, the design failed the run's
``RETRAINS`` check::

   BENCH FAIL 22123000 cycle 22123: RETRAINS reads 00000001 after 3 trainings since the reset

The restart from IDLE came right after a marker slot. The sequencer had decided a marker with count 1 and
phase ALIGN in IDLE, and it reached ``phy_tx_data`` on the lanes that the restart had just enabled, just before the
first training word, so the training showed count 1 twice at the pins. ``RETRAINS`` counted right, and the
bench counted one training too many. An end in IDLE sends nothing (specification, Sequencer states), so this looks
like a fault of the design. It did no harm in this run, where the far end trained on. The RTL is frozen, so the
run now holds that reset 20 cycles, and the case is listed as not checked.

Equivalent mutants
------------------

A k-induction proof of two bounds on ``mll_flit_tx`` alone, with free inputs and the replay SRAM's data free
(``tests/formal/replay_offset.sby``, run by ``make prove`` and in CI), shows the replay offset bit never set where
it is read: the outstanding count is at most 64, and while a replay runs the offset is at most the outstanding
count. Both pass at depth 1 in 1 s. The same proof with bit 6 in place of bit 7 fails its induction step, as it
must, since an offset of 64 is reachable (``make prove PROVE_TASK=wrong_bit``, which CI requires to fail).

The reset values of ``next_seq``, of the flit partition's ``replay_timeout`` and of ``decay_timer``, and the
delay-line clock gate, are argued from the RTL in the specification, section Verification. The clock gate's
argument needs a far end that keeps the spacing of the training words. The synthesised slice netlist
(``build/mll_lane_pair/synth.v``) was read to check that the delay-line stage flops have no enable of their own:
each is a ``DFFHQNx1`` on the gate's ``GCLK`` with its data from the previous stage through an inverter.

Bench runs
----------

No run was added or swapped, so the twelve runs of sign-off and the partitions' design files are unchanged. All
thirteen runs pass in the simulator that sign-off uses (``make sim SIM_DIR=build/tb_mut4/sim``, 15 s together) and
in the four-state simulator (``make sim-4state``). The three changed runs, each alone on one core while sign-off
ran beside them:

===============  ================  ==============  =============  ==============
Run              Cycles, before    Cycles, after   Time, before   Time, after
===============  ================  ==============  =============  ==============
``core_reset``   11,080            22,140          0.4 s          0.7 s
``crc_replay``   96,541            165,085         2.5 s          4.2 s
``far_retrain``  24,114            32,865          0.6 s          0.8 s
===============  ================  ==============  =============  ==============

The fourth round of ``core_reset`` includes one training that fails on the time-out, which doubles the run.

Sign-off's draw
---------------

``signoff run signoff/mll_top.toml --only mutants -j 4 --out build/tb_mut4_top`` and the same for ``mll_flit``
(``build/tb_mut4_flit``) ran on the final bench, 7.0 and 4.7 minutes::

   PASS  mutants      2 of 2 items passed, 422 s
           note: survivor 13 (all): rtl/common/clock_gate.sv:8: ... test_enable stuck at 1 at pin SE of u_lane_pair3.u_lane_b.u_delay.g_stage[3].u_gate.u_icg
           note: survivor 93 (control): rtl/flit/mll_flit_tx.sv:198: bit 2 of a constant inverted in 'if (!core_rst_n) begin', in the logic of u_flit.u_tx.next_seq

==================  ===============================  =================================  =========================
Level               All modules, before and after    Control logic, before and after    Out folder
==================  ===============================  =================================  =========================
``mll_top``         26 of 30, 29 of 30               19 of 20, 19 of 20                 ``build/tb_mut4_top``
``mll_flit``        26 of 30, 29 of 30               19 of 20, 19 of 20                 ``build/tb_mut4_flit``
==================  ===============================  =================================  =========================

The figures before are signoff-clean-7's. At the top, ``crc_replay`` catches the decay mutant (26) and
``far_retrain`` the two round-trip mutants (1 and 28). In the flit partition, ``core_reset`` catches the lost
resets of ``nak_pending`` (7) and ``expected_seq`` (28), and ``workload`` catches ``credit_room[7]`` stuck at 0 in
the credit check (10) with its 130-credit over-grant (``credit field 130 too high: 0 payloads held after 300
cycles``). That check was in the bench of signoff-clean-7, where the mutant survived, and the reason was not
looked into. The survivors left are the clock gate and ``next_seq`` at the top, and the replay offset and
``link_active & !link_init`` stuck at 1 in ``take_new`` (control) in the flit partition. The last one is the
survivor of mutants-2 and mutants-3 and was not part of this run. The scores are 96.7% and 95% at both levels,
against 86.7% and 95% in signoff-clean-7.

Not run
-------

The equivalent mutants were run by hand in the four-state simulator only. The slice's mutation draw was not
run. The ``far_seen_q`` and ``sent_valid_q`` index
mutants were built in the simulator that sign-off uses with the bench before the last change (the fourth reset of
``core_reset`` and the first-flit check), and on the final bench only in the four-state simulator, which gives the
same failing lines. The gate-level runs of the new bench were not run.
