model-rt-1: protocol models and the replay offset's proof at depth 128
=====================================================================

The two Murphi models and the replay offset's proof ran at the base's depth of 64 only. Both now take the replay
depth as a parameter. ``make model`` runs each model at 64 and 128, ``make prove`` proves the properties on
``mll_flit_tx`` with ``REPLAY_DEPTH`` 64 and 128, and two targets hold the runs that must fail: ``make
model-window`` (the message model at 129) and ``make prove-fails`` (the offset bound at 64 and 128 and the window
at 129). The RTL is that of commit 2114279, which later commits have not changed. No fault was found in it, and
no counterexample was found at 128.

Before this run ``make prove`` did not elaborate. The proof's stub of ``replay_ram`` had no ``DEPTH`` parameter,
which ``mll_flit_tx`` passes since the depth became a parameter::

   mll_flit_tx.sv:309:6: error: parameter 'DEPTH' does not exist in 'replay_ram' [-Wundefined-param-override]
   SBY [prove] DONE (ERROR, rc=16)

With the stub mended, the old wrong-bit task ended undecided, not failed, so the negation in CI passed on an
induction step alone::

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned FAIL for induction
   DONE (UNKNOWN, rc=4)

The runs that must fail are now bounded runs that pass only on a reached counterexample of a named assertion.
A first attempt with every input free reached step 115 of 140 in an hour and was cut by its time-out, which
failed the target as it must. The must-fail runs now fix the link up, the crossbar ready, the controller valid,
the timer off and the far end's headers (no ack, the largest room), and leave the nak free. A second hazard was
found on the way. The SystemVerilog reader drives an undriven variable with x, and the optimizer then gave each
use of it a value of its own, so the free expected sequence number of the far end differed between two
assertions. In a small case an assertion ``c == a`` with ``c = (a - 3) + 3`` failed. Turning x bits into free
inputs before ``prep`` gives the variable one value, and the same case passes.

The message model checks, at both depths, that the receiver's half-space rule agrees with the truth, taken from
payload identities that are counted modulo 8 and not scaled. The pipeline model checks order on identities for
the same reason. At 64 both models explore exactly the states of the models before the change.

Results
-------

Models, two threads each, in the order run::

   link_messages-64    No error found.  5838184 states, 66699879 rules fired in 155s.
   link_messages-128   No error found.  5837331 states, 66695414 rules fired in 166s.
   tx_pipeline-64      No error found.  1834278 states, 25422024 rules fired in 171s.
   tx_pipeline-128     No error found.  1834278 states, 25422024 rules fired in 106s.
   link_messages-129-window
       Assertion failed: ...:335.9-338.62: duplicate and flit after a loss told apart wrongly
       7869 states, 39211 rules fired in 0s.

Broken rules (``make model-broken``)::

   link_messages-64-broken    ack outside the sender's window   63752 states
   link_messages-128-broken   ack outside the sender's window   54496 states
   tx_pipeline-64-broken      ack field stale                   25043 states
   tx_pipeline-128-broken     ack field stale                   25748 states

Proof (``make prove``, then ``make prove-fails``)::

   PASS prove-replay-offset (prove at depth 64)
   PASS prove-replay-offset (prove at depth 128)
   failed assertion mll_flit_tx.\props.offset_top_bit at replay_offset_props.sv:63.7-63.58 step 133
   PASS prove-fail-wrong_bit_64 (counterexample as expected)
   failed assertion mll_flit_tx.\props.offset_top_bit at replay_offset_props.sv:63.7-63.58 step 261
   PASS prove-fail-wrong_bit_128 (counterexample as expected)
   failed assertion mll_flit_tx.\props.duplicate_told at replay_offset_props.sv:68.7-68.77 step 132
   failed assertion mll_flit_tx.\props.loss_told at replay_offset_props.sv:69.7-69.68 step 132
   PASS prove-fail-window_129 (counterexample as expected)

At step 132 of the depth-129 trace ``acked_seq`` is 255 and 128 flits are outstanding. The far end still expects
0, and the new flit with seq 128 is 128 ahead, so bit 7 of its offset marks it as a duplicate. The message
model's trace at 129 is the same case scaled: payloads 0 to 2 sent, 0 dropped, and 2 taken for a duplicate.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - message model
     - depth 64 only, 5,838,184 states, 153 s
     - depths 64 and 128, 155 s and 166 s, no error
   * - pipeline model
     - depth 64 only, 1,834,278 states, 163 s
     - depths 64 and 128, 171 s and 106 s, no error
   * - window one past the bound
     - not checked
     - message model and proof at 129 fail as required
   * - ``make prove``
     - elaboration error
     - passes at 64 and 128 in 13 s
   * - wrong bit
     - undecided (induction only)
     - counterexample at steps 133 and 261
   * - ``make model`` with an absolute ``MODEL_DIR``
     - checker not found (exit 127)
     - runs

Checks of the checks
--------------------

Each assertion of the proof at 128 was seen to fail on an altered copy of ``mll_flit_tx``, made in the build folder
and not kept:

.. list-table::
   :header-rows: 1

   * - Change to the copy
     - Failed assertion
   * - a room of 128 not accepted (the base's credit rule)
     - ``credit_read``, step 2
   * - an ack one past the window taken
     - ``outstanding_bound``, step 2
   * - acks up to 6 behind taken
     - ``stale_ack_refused``, step 1
   * - the replay pointer stepped by 2
     - ``offset_within_outstanding``, step 7 (bounded run of 12 steps)

The duplicate and loss checks fail at 129 and the offset bit at 64 and 128, as listed above. The window target
was seen to fail on a model that has no window break (``tx_pipeline-128-window``, exit 0, "window break NOT
detected").

What stays open
---------------

* The proof restates the far end's rule (bit 7 of ``seq - expected``) and does not bind ``mll_flit_rx``.
* The message model's ordered channels produce no stale ack, so the stale-ack rule rests on the proof alone.
* The pipeline model keeps credit as a counter, so the 8-bit room at 128 is checked by the message model and the
  proof only.
* That the credit room and the outstanding count of one far header add up to the allowance, which keeps the window
  at 128 with a far end of 128 whatever the depth, rests on reasoning.
* ``make prove-fails`` takes about 8 minutes, and CI runs only the first wrong-bit task through
  ``PROVE_TASK=wrong_bit``.
