Survivors of the mended flit partition's draw
=============================================

The mended transmitter drew a new set of mutants in run mends-1, and five of its 30 survived, one fewer than the
bar of 26 allows. Run ``mutants-6`` adds two checks to the far end reset of ``apb_reset`` and runs the draw again.
The two that are now caught were first made by hand in a scratch copy of the RTL under ``build/``, and the bench
was built on each in the simulator at -O0. The other three were run only in the sign-off's draw.

============================================================  ================================================
Mutant                                                        After
============================================================  ================================================
``credit_room[3]`` stuck at 1 in ``credit_ok``                caught by ``apb_reset``
``link_active`` stuck at 0 in the training term of            caught by ``apb_reset``
``advance``
reset of ``nak_pending`` lost                                 twelve runs pass, argued
bit 7 of ``replay_seq - acked_seq - 1`` stuck at 0            twelve runs pass, proved
reset of ``expected_seq`` lost                                twelve runs pass, argued
============================================================  ================================================

Credit at an initialisation
---------------------------

The credit mutant sends when the room is 0, which the conservative ``ctrl_tx_ready`` never allows while the far
end's credit only grows. Room 0 with a payload in R1 arises only after an initialisation, where the credit limit
is 0 until the first good header and R1 still holds the payload that it took as the link dropped. The far end
reset of ``apb_reset`` already left such a payload, but the far end sent its first good header long before that
payload could reach it, so its credit check passed. The far end now holds back its whole allowance at the
initialisation, as a far end whose controller still holds 64 received payloads, and grants it 200 cycles after
link-up. The design waits. The mutant sends at once::

   BENCH FAIL 8464000 far: payload seq 0 arrived with only 0 credits sent

Payloads held across an initialisation
--------------------------------------

The ``advance`` mutant differs only in a cycle in which the crossbar takes no flit, took none in the cycle before,
and the registered ``link_active`` is still high. At half width that is the cycle after a restart that falls in
the first cycle of a flit. The mutant then moves the payload in R1 into the header stage after the crossbar has
stopped, and a retrain replays it with the same number, which the far end cannot tell apart. An initialisation
tells them apart, because it empties the replay buffer and keeps R1. The lane-status glitch of the far end reset
now comes two cycles after a transfer, so the restart falls in the first cycle of a flit at half width (lanes 0,
1, 2 and 4), and the payloads transferred from the edge before the restart on must arrive::

   cycle 8503: restart at edge 7155, payloads 1127 to 1128 held ahead of the header stage
   BENCH FAIL 8734000 to_far: payload 1128 arrived, expected 1127 (out of order, duplicate or lost)

The specification gives no latency from a lane-status drop to the restart, so the run finds the restart at the
pins and fails when no transfer took place at the edge before it. With the glitch one cycle earlier, in a scratch
copy of the bench, the restart falls at the end of a flit and the run fails so::

   BENCH FAIL 8503000 cycle 8503: no transfer at edge 7153, the last edge before the restart at 7154 at which the crossbar took a flit

Survivors
---------

The three survivors change no output of ``mll_top``, and the specification's section Verification gives the
reasons (Replay offset, and Reset values overwritten by an initialisation). Every training after a core reset
enters DONE with the init flag set, and ``seq_link_init`` then clears ``nak_pending`` and ``expected_seq`` before the
first flit's header is built and before any flit is received. The bit of the replay offset is 0 whenever it is
read, since the entry rule holds the offset at 64 at most.

Results
-------

``signoff run signoff/mll_flit.toml --only mutants -j 6`` took 239 s::

   note: survivor 7 (all): rtl/flit/mll_flit_tx.sv:359: u_rx.core_rst_n stuck at 1 in 'nak_pending <= 1'b0;', in the logic of u_tx.nak_pending
   note: survivor 24 (all): rtl/flit/mll_flit_tx.sv:272: bit 7 of 'replay_seq - acked_seq' stuck at 0, in the logic of u_tx.replay_offset (Yosys's $sub, pin Y, bit 7 of 8)
   note: survivor 28 (all): rtl/flit/mll_flit_rx.sv:113: u_rx.core_rst_n stuck at 1 as the condition of 'if (!core_rst_n) begin', in the logic of u_rx.expected_seq

Its only failure was the pending row of the flit partition's mutants, which no longer fails, so the row is
removed. Run again without the row, the check passed in 236 s with the same three survivors.

The slice's and the top's draws were run again in the same way (284 s and 341 s), and both keep their counts.
The top's figures before are those of CI at fb968d1.

=================  =====================  =======  =======================  =======
Level              All, before            Now      Control, before          Now
=================  =====================  =======  =======================  =======
``mll_lane_pair``  29 of 30               29       16 of 20                 16
``mll_flit``       25 of 30               27       20 of 20                 20
``mll_top``        27 of 30               27       19 of 20                 19
=================  =====================  =======  =======================  =======

``apb_reset`` runs 200 cycles longer (9,019 against 8,819). The twelve sign-off runs took 153.4 s together at
-O0, against 155.5 s for the bench before, timed side by side on a shared machine, so the difference is below
the noise. ``make sim`` passes all 22 runs.
