Mutants of the partitions
=========================

Run ``mutants-2`` is ``signoff run signoff/mll_flit.toml --only mutants`` and
``signoff run signoff/mll_lane_pair.toml --only mutants`` on the RTL of commit fe3bb08 with the bench described
below. Each partition is tested where it stands, by the top's bench (instances ``dut.u_flit`` and
``dut.u_lane_pair0``). A lane-pair mutant sits in the module, so it acts in all four slices, lanes a (0, 2, 4, 6)
and lanes b (1, 3, 5, 7) alike. The partitions' design files list eleven of the twelve runs (``lane_drop`` is not
among them), so every new test is placed in one of those eleven.

===================  ===============================  =================================  =====================
Level                All modules, before and after    Control logic, before and after    Out folder
===================  ===============================  =================================  =====================
``mll_flit``         24 of 30, 27 of 30               18 of 20, 19 of 20                 ``build/pm_flit_4``
``mll_lane_pair``    24 of 30, 28 of 30               15 of 20, 15 of 20                 ``build/pm_lp_4``
``mll_top``          26 of 30, 26 of 30               19 of 20, 19 of 20                 ``build/pm_top``
===================  ===============================  =================================  =====================

The bars are 26 of 30 and 14 of 20. The top keeps the survivors listed in ``mutants-1``. The earlier partition
draws are in ``build/pm_flit_1`` and ``build/pm_lp_1``.

Bench changes
-------------

The receive CRC check let two syndrome bits (17 and 26) stick at 0 unseen, because the only corruption on the way
in flipped one payload bit, whose syndrome has many bits set. The up channel can now flip any bits of a whole flit
at full width, and ``crc_replay`` sends 64 payloads, each with one bit of the CRC field or of the header flipped.
Every one must be answered with exactly one nak, and ``CRC_ERRORS`` must count them all. A flit with a good CRC
and type 2'b00 or 2'b11 must also be answered with a nak and must not count as a CRC error.

The credit check on new payloads let a zero credit room through as long as the ready register held the payload
back, which it does except for a payload already in the input register at an initialisation. The far end now
checks every payload it accepts against the last credit it has sent since its own initialisation, so a payload that
arrives before any credit was sent fails. ``apb_reset`` ends with a far end reset in mid-traffic, with the status
of lane 0 dropping in the same cycle, so that the near end retrains at once with a payload in its input register.
The far end's first six flits after that training fail their CRC, and the near end must wait for the first good
header before it sends the held payload. The near end's first credit field must equal ``CREDIT_INIT``.

The sync search dropped a lane at some offsets only (the reduction term for offset 17, and constants for single
offsets in the sync compare and the lowest-match encoder), and the runs used bit offsets 0, 1 and 63 alone.
``offsets`` now ends with 16 trainings on an idle link, with up-channel bit offsets that give every a lane and every
b lane all 64 offsets, four lanes of each kind a training. Every training must end at full width.

Survivors
---------

============================================  ========================================================================
Mutant                                        Why no test catches it
============================================  ========================================================================
``mll_flit``: reset of ``u_tx.nak_pending``   A core reset sets the init flag, so ``seq_link_init`` clears the
lost                                          register on entry to DONE, before ``seq_link_active`` rises. Until then
                                              the register reaches only the header in R3, which the slices replace
                                              with training words. No top output can differ. The partition's proof
                                              drives ``seq_link_init`` and ``seq_link_active`` freely and does not
                                              replace it.
``mll_flit``: reset of ``u_rx.expected_seq``  The same holds. The register feeds the ack field and the acceptance of
lost                                          a received flit, and flit reception starts only after ACTIVE, after
                                              ``seq_link_init`` has cleared it.
``mll_flit``: ``credit_room[7]`` stuck at 0   It differs only when the far end's credit lies 128 to 255 ahead of the
in the credit check for R2                    payloads sent while the input register holds a payload. The ready
                                              register checks the same bit correctly, an initialisation sets both
                                              counts to 0, and a far end that keeps the credit rules grants at most
                                              127 ahead, so the room never exceeds 127.
``mll_lane_pair``: ``candidate_valid_q`` of   Every lane still locks at its offset in all twelve runs with the
the b lanes inverted                          mutant in, the 16 offset trainings included. The change can only move
                                              the cycle at which a lane locks, and the specification bounds the
                                              training time without fixing the cycle of the entry to CHECK.
``mll_lane_pair``: ``lock_confirm`` stuck at  The marker that confirms a lock is not reported, and every later marker
0 in the b lanes' ``marker_now``              at that offset is. The sequencer uses markers from CHECK on, and a lane
                                              locks in ALIGN in every training. Only a lane that locks on the last
                                              far marker of CHECK would show it, which needs the wire to heal within
                                              one marker period of a point the specification does not fix.
============================================  ========================================================================

In the flit partition's control draw (19 of 20 caught) the one survivor is ``link_active & !link_init`` stuck at 1
in the R2 load condition. A payload then leaves the input register while the link trains, takes a sequence number
and is written to the replay buffer. After a retrain the replay sends it in order, as the held payload would have
been sent. At an initialisation it is lost, which the specification allows for an initialisation that the far end
asks for, and no other initialisation finds a payload in the input register.

The control draw of the slice keeps five survivors (15 of 20 caught). They are the lock-confirm condition of the
a lanes stuck at 1, the marker-field load enable stuck at 1 (the fields change between markers, and the sequencer
reads them only with ``seq_marker_seen``), two of the ``align_clear`` conditions of the search, and the enable of a
bypass-stage clock gate stuck at 1, which costs power only. They were not analysed further.

The twelve runs take 7.8 s together in the simulator (``make sim``), against 6.1 s before. The four-state and
gate-level runs of the new bench were not run.
