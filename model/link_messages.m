-- payload flows from the sender end to the receiver end; the receiver
-- returns null flits carrying ack, nak and credit

const
  -- set by make model: 64 for the base, 128 for the derivative, and 129,
  -- one past the bound that 8-bit fields allow, which must fail
  REPLAY_DEPTH: 64;

  -- the space is scaled from 256 and keeps the depth's share of it
  SEQ_SPACE: (REPLAY_DEPTH = 64) ? 8 : 4;
  WINDOW: (REPLAY_DEPTH = 129) ? 3 : 2;
  CREDIT_INIT: WINDOW;
  ID_SPACE: 8;

  -- largest credit room read as credit: the base takes 128 and up as
  -- negative, the derivative takes a room of the whole window
  ROOM_LIMIT: (REPLAY_DEPTH = 64) ? SEQ_SPACE / 2 - 1 : WINDOW;

  -- a window of 3 does not divide a space of 4, so that model keeps an entry
  -- for every sequence number and fails on the window rules alone
  ENTRIES: (REPLAY_DEPTH = 129) ? SEQ_SPACE : WINDOW;
  CHANNEL_DEPTH: 2;
  RESET_LIMIT: 2;
  REPLAY_LIMIT: 2;

  -- set by make model BROKEN=1: the init flag clears as soon as this end
  -- reaches ACTIVE, as the working rule first read
  BROKEN_RULE: false;

type
  seq_t: 0..SEQ_SPACE-1;
  distance_t: 0..SEQ_SPACE;
  id_t: 0..ID_SPACE-1;
  id_distance_t: 0..ID_SPACE;
  count_t: 0..CHANNEL_DEPTH;
  slot_t: 0..CHANNEL_DEPTH-1;
  entry_t: 0..ENTRIES-1;
  phase_t: enum { ACTIVE, TRAINING };
  kind_t: enum { PAYLOAD, NULL_FLIT, BAD };

  data_flit_t: record
    kind: kind_t;
    seq: seq_t;
    id: id_t;
  end;

  header_flit_t: record
    good: boolean;
    nak: boolean;
    ack: seq_t;
    credit: seq_t;
  end;

var
  -- sender end
  tx_phase: phase_t;
  tx_init: boolean;
  tx_next_seq: seq_t;
  tx_acked: seq_t;
  tx_buffer: array [entry_t] of id_t;
  tx_replaying: boolean;
  tx_replay_seq: seq_t;
  tx_credit_known: boolean;
  tx_far_credit: seq_t;
  tx_sent: seq_t;
  tx_replay_starts: 0..REPLAY_LIMIT-1;
  tx_next_id: id_t;

  -- receiver end
  rx_phase: phase_t;
  rx_init: boolean;
  rx_expected: seq_t;
  rx_nak_outstanding: boolean;
  rx_nak_due: boolean;
  rx_held: 0..CREDIT_INIT;
  rx_granted: seq_t;
  rx_expected_id: id_t;

  -- channels
  to_rx: array [slot_t] of data_flit_t;
  to_rx_count: count_t;
  to_tx: array [slot_t] of header_flit_t;
  to_tx_count: count_t;

  resets_left: 0..RESET_LIMIT;

function distance(origin: seq_t; target: seq_t): distance_t;
begin
  return (target + SEQ_SPACE - origin) % SEQ_SPACE;
end;

function next(s: seq_t): seq_t;
begin
  return (s + 1) % SEQ_SPACE;
end;

function id_distance(origin: id_t; target: id_t): id_distance_t;
begin
  return (target + ID_SPACE - origin) % ID_SPACE;
end;

function next_id(i: id_t): id_t;
begin
  return (i + 1) % ID_SPACE;
end;

function entry(s: seq_t): entry_t;
begin
  return s % ENTRIES;
end;

function unacked(): distance_t;
begin
  return distance(next(tx_acked), tx_next_seq);
end;

function credit_available(): boolean;
begin
  return tx_credit_known
       & distance(tx_sent, tx_far_credit) >= 1
       & distance(tx_sent, tx_far_credit) <= ROOM_LIMIT;
end;

-- channel handling
procedure push_data(kind: kind_t; seq: seq_t; id: id_t);
begin
  to_rx[to_rx_count].kind := kind;
  if kind = PAYLOAD then
    to_rx[to_rx_count].seq := seq;
    to_rx[to_rx_count].id := id;
  end;
  to_rx_count := to_rx_count + 1;
end;

procedure pop_data(slot: slot_t);
begin
  for i: slot_t do
    if i >= slot & i + 1 < to_rx_count then
      to_rx[i] := to_rx[i + 1];
    end;
  end;
  to_rx_count := to_rx_count - 1;
  undefine to_rx[to_rx_count];
end;

procedure pop_header(slot: slot_t);
begin
  for i: slot_t do
    if i >= slot & i + 1 < to_tx_count then
      to_tx[i] := to_tx[i + 1];
    end;
  end;
  to_tx_count := to_tx_count - 1;
  undefine to_tx[to_tx_count];
end;

procedure flush_to_rx();
begin
  undefine to_rx;
  to_rx_count := 0;
end;

procedure flush_to_tx();
begin
  undefine to_tx;
  to_tx_count := 0;
end;

-- link initialisation
procedure tx_link_init();
begin
  tx_next_seq := 0;
  tx_acked := SEQ_SPACE - 1;
  undefine tx_buffer;
  tx_replaying := false;
  undefine tx_replay_seq;
  tx_credit_known := false;
  undefine tx_far_credit;
  tx_sent := 0;
  tx_replay_starts := 0;
end;

procedure rx_link_init();
begin
  rx_expected := 0;
  rx_nak_outstanding := false;
  rx_nak_due := false;
  rx_granted := CREDIT_INIT - rx_held;
end;

procedure start_replay(from: seq_t);
begin
  if from != tx_next_seq then
    tx_replaying := true;
    tx_replay_seq := from;
    if tx_replay_starts = REPLAY_LIMIT - 1 then
      tx_phase := TRAINING;
      tx_replay_starts := 0;
      tx_replaying := false;
      undefine tx_replay_seq;
      flush_to_tx();
    else
      tx_replay_starts := tx_replay_starts + 1;
    end;
  end;
end;

startstate "power up"
begin
  tx_phase := TRAINING;
  tx_init := true;
  tx_next_id := 0;
  rx_expected_id := 0;
  rx_phase := TRAINING;
  rx_init := true;
  rx_held := 0;
  tx_link_init();
  rx_link_init();
  flush_to_rx();
  flush_to_tx();
  resets_left := RESET_LIMIT;
end;

-- sender
rule "sender new payload"
  tx_phase = ACTIVE & !tx_replaying & to_rx_count < CHANNEL_DEPTH
  & unacked() < WINDOW & credit_available()
==>
begin
  tx_buffer[entry(tx_next_seq)] := tx_next_id;
  push_data(PAYLOAD, tx_next_seq, tx_next_id);
  tx_next_seq := next(tx_next_seq);
  tx_sent := next(tx_sent);
  tx_next_id := next_id(tx_next_id);
end;

rule "sender replay"
  tx_phase = ACTIVE & tx_replaying & to_rx_count < CHANNEL_DEPTH
==>
begin
  assert !isundefined(tx_buffer[entry(tx_replay_seq)])
    "replay reads a freed entry";
  push_data(PAYLOAD, tx_replay_seq, tx_buffer[entry(tx_replay_seq)]);
  tx_replay_seq := next(tx_replay_seq);
  if tx_replay_seq = tx_next_seq then
    tx_replaying := false;
    undefine tx_replay_seq;
  end;
end;

rule "sender null"
  tx_phase = ACTIVE & !tx_replaying & to_rx_count < CHANNEL_DEPTH
==>
begin
  push_data(NULL_FLIT, 0, 0);
end;

rule "sender replay timer"
  tx_phase = ACTIVE & unacked() > 0
==>
begin
  start_replay(next(tx_acked));
end;

rule "sender takes header"
  to_tx_count > 0
==>
var
  flit: header_flit_t;
begin
  flit := to_tx[0];
  pop_header(0);
  if tx_phase = ACTIVE & flit.good then
    assert distance(tx_acked, flit.ack) <= unacked()
      "ack outside the sender's window";
    if tx_credit_known then
      assert distance(tx_sent, flit.credit) <= CREDIT_INIT
        "credit count beyond the receiver's allowance";
    end;

    -- free through the ack
    if flit.ack != tx_acked then
      while tx_acked != flit.ack do
        tx_acked := next(tx_acked);
        assert id_distance(tx_buffer[entry(tx_acked)], rx_expected_id) >= 1
               & id_distance(tx_buffer[entry(tx_acked)], rx_expected_id)
                 <= id_distance(tx_buffer[entry(tx_acked)], tx_next_id)
          "payload acknowledged before delivery";
        undefine tx_buffer[entry(tx_acked)];
      end;
      tx_replay_starts := 0;
      if tx_replaying
         & distance(next(tx_acked), tx_replay_seq)
           > distance(next(tx_acked), tx_next_seq) then
        tx_replay_seq := next(tx_acked);
        if tx_replay_seq = tx_next_seq then
          tx_replaying := false;
          undefine tx_replay_seq;
        end;
      end;
    end;

    tx_far_credit := flit.credit;
    tx_credit_known := true;
    if !BROKEN_RULE then
      tx_init := false;
    end;

    if flit.nak then
      start_replay(next(flit.ack));
    end;
  end;
end;

-- receiver
rule "receiver takes flit"
  to_rx_count > 0
==>
var
  flit: data_flit_t;
  ahead: distance_t;
begin
  flit := to_rx[0];
  pop_data(0);
  if rx_phase = ACTIVE then
    if flit.kind != BAD & !BROKEN_RULE then
      rx_init := false;
    end;
    if flit.kind = PAYLOAD then
      ahead := distance(rx_expected, flit.seq);

      -- identities are not scaled with the sequence numbers, so they tell a
      -- true duplicate from a flit after a loss
      if ahead != 0 then
        assert (ahead >= SEQ_SPACE / 2)
               = (id_distance(flit.id, rx_expected_id) >= 1
                  & id_distance(flit.id, rx_expected_id) <= ID_SPACE / 2)
          "duplicate and flit after a loss told apart wrongly";
      end;

      if ahead = 0 then
        assert flit.id = rx_expected_id "payload lost, repeated or out of order";
        assert rx_held < CREDIT_INIT "receiver buffer overrun";
        rx_held := rx_held + 1;
        rx_expected := next(rx_expected);
        rx_expected_id := next_id(rx_expected_id);
        rx_nak_outstanding := false;
      elsif ahead >= SEQ_SPACE / 2 then
        assert SEQ_SPACE - ahead <= WINDOW "duplicate older than the window";
      else
        assert ahead < WINDOW "payload ahead of the window";
        if !rx_nak_outstanding then
          rx_nak_due := true;
          rx_nak_outstanding := true;
        end;
      end;
    elsif flit.kind = BAD then
      if !rx_nak_outstanding then
        rx_nak_due := true;
        rx_nak_outstanding := true;
      end;
    end;
  end;
end;

rule "receiver header"
  rx_phase = ACTIVE & to_tx_count < CHANNEL_DEPTH
==>
begin
  to_tx[to_tx_count].good := true;
  to_tx[to_tx_count].nak := rx_nak_due;
  to_tx[to_tx_count].ack := (rx_expected + SEQ_SPACE - 1) % SEQ_SPACE;
  to_tx[to_tx_count].credit := rx_granted;
  to_tx_count := to_tx_count + 1;
  rx_nak_due := false;
end;

rule "receiver controller frees buffer"
  rx_held > 0
==>
begin
  rx_held := rx_held - 1;
  rx_granted := next(rx_granted);
end;

-- channel faults
ruleset slot: slot_t do
  rule "corrupt data flit"
    slot < to_rx_count & to_rx[slot].kind != BAD
  ==>
  begin
    to_rx[slot].kind := BAD;
    undefine to_rx[slot].seq;
    undefine to_rx[slot].id;
  end;

  rule "drop data flit"
    slot < to_rx_count
  ==>
  begin
    pop_data(slot);
  end;

  rule "corrupt header flit"
    slot < to_tx_count & to_tx[slot].good
  ==>
  begin
    to_tx[slot].good := false;
    undefine to_tx[slot].nak;
    undefine to_tx[slot].ack;
    undefine to_tx[slot].credit;
  end;

  rule "drop header flit"
    slot < to_tx_count
  ==>
  begin
    pop_header(slot);
  end;
end;

-- resets and training
rule "sender core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  tx_phase := TRAINING;
  tx_init := true;
  tx_link_init();
  flush_to_tx();
end;

rule "receiver core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  rx_phase := TRAINING;
  rx_init := true;
  rx_held := 0;
  rx_link_init();
  flush_to_rx();
end;

rule "sender retrains"
  tx_phase = ACTIVE
==>
begin
  tx_phase := TRAINING;
  flush_to_tx();
end;

rule "receiver retrains"
  rx_phase = ACTIVE
==>
begin
  rx_phase := TRAINING;
  flush_to_rx();
end;

-- a training ends only after the flits sent ahead of its markers have arrived
ruleset tx_completes: boolean; rx_completes: boolean do
  rule "training ends"
    tx_phase = TRAINING & rx_phase = TRAINING
    & to_rx_count = 0 & to_tx_count = 0
    & (tx_completes | rx_completes)
  ==>
  var
    init_seen: boolean;
  begin
    init_seen := tx_init | rx_init;

    -- the payloads an initialisation discards are gone from both channels
    -- and the replay buffer here, so identities restart with the sequence
    -- numbers to keep the state space small
    if init_seen & tx_completes & rx_completes then
      tx_next_id := 0;
      rx_expected_id := 0;
    end;
    if tx_completes then
      tx_phase := ACTIVE;
      if init_seen then
        tx_link_init();
      end;
      if BROKEN_RULE then
        tx_init := false;
      end;
    end;
    if rx_completes then
      rx_phase := ACTIVE;
      if init_seen then
        rx_link_init();
      end;
      if BROKEN_RULE then
        rx_init := false;
      end;
    end;
  end;
end;

-- properties
invariant "receiver buffer within the allowance"
  rx_held <= CREDIT_INIT;

invariant "window within the replay buffer"
  unacked() <= WINDOW;

liveness "link returns to idle with credit"
  tx_phase = ACTIVE & rx_phase = ACTIVE & !tx_init & !rx_init
  & unacked() = 0 & credit_available();
