-- one rule firing is one core clock edge of the transmit flit unit

const
  -- set by make model: 64 for the base, 128 for the derivative
  REPLAY_DEPTH: 64;

  -- the space is scaled from 256 and keeps the depth's share of it
  SEQ_SPACE: (REPLAY_DEPTH = 64) ? 8 : 4;
  WINDOW: 2;
  CREDIT_INIT: 2;
  ID_SPACE: 8;
  TIMER_LOAD: 2;
  FIELD_SPACE: 4;

  -- edges from an ack to the last flit at or before it leaving R3
  FULL_BOUND: 3;
  HALF_BOUND: 6;

  -- set by make model BROKEN=1: a replayed flit keeps the ack and credit
  -- fields it was first sent with
  BROKEN_RULE: false;

type
  seq_t: 0..SEQ_SPACE-1;
  field_t: 0..FIELD_SPACE-1;
  distance_t: 0..SEQ_SPACE;
  id_t: 0..ID_SPACE-1;
  id_distance_t: 0..ID_SPACE;
  entry_t: 0..WINDOW-1;
  kind_t: enum { NULL_FLIT, NEW, REPLAY };
  width_t: enum { FULL, HALF };
  far_t: enum { NO_HEADER, ACK, NAK };
  age_t: 0..HALF_BOUND+1;

  flit_t: record
    kind: kind_t;
    seq: seq_t;
    id: id_t;
    ack: field_t;
    credit: field_t;
    first: boolean;
    -- edges since an ack covered the flit, undefined until one does
    acked_age: age_t;
  end;

  entry_record_t: record
    seq: seq_t;
    id: id_t;
    ack: field_t;
    credit: field_t;
  end;

var
  width: width_t;
  take_phase: boolean;

  -- input register and its skid entry
  input_count: 0..2;
  input_id: array [0..1] of id_t;
  ctrl_tx_ready: boolean;

  -- header stage and flit output register
  header_stage: flit_t;
  output_stage: flit_t;

  -- replay buffer, its read port and control
  replay_buffer: array [entry_t] of entry_record_t;
  read_valid: boolean;
  read_data: entry_record_t;
  read_first: boolean;
  read_acked_age: age_t;
  next_seq: seq_t;
  acked: seq_t;
  replaying: boolean;
  replay_seq: seq_t;
  timer: 0..TIMER_LOAD;
  credits: 0..CREDIT_INIT;

  -- receive side fields for the header
  rx_ack: field_t;
  rx_credit: field_t;

  -- checker state
  accept_id: id_t;
  entry_valid: array [entry_t] of boolean;
  far_expected: seq_t;
  new_id: id_t;
  acked_id: id_t;
  last_id: id_t;
  last_ack: field_t;
  last_credit: field_t;
  replay_fresh: boolean;

function distance(origin: seq_t; target: seq_t): distance_t;
begin
  return (target + SEQ_SPACE - origin) % SEQ_SPACE;
end;

function next(s: seq_t): seq_t;
begin
  return (s + 1) % SEQ_SPACE;
end;

function field_distance(origin: field_t; target: field_t): field_t;
begin
  return (target + FIELD_SPACE - origin) % FIELD_SPACE;
end;

function id_distance(origin: id_t; target: id_t): id_distance_t;
begin
  return (target + ID_SPACE - origin) % ID_SPACE;
end;

function next_id(i: id_t): id_t;
begin
  return (i + 1) % ID_SPACE;
end;

function previous(s: seq_t): seq_t;
begin
  return (s + SEQ_SPACE - 1) % SEQ_SPACE;
end;

procedure set_null(var flit: flit_t);
begin
  undefine flit;
  flit.kind := NULL_FLIT;
end;

-- flit leaves for the crossbar
-- the fields were current when the flit left the header stage, one cycle
-- before the take at full width and two at half width
procedure check_output(flit: flit_t);
var
  base: id_t;
  age: distance_t;
begin
  age := (width = FULL) ? 1 : 2;
  assert field_distance(last_ack, flit.ack) <= age
         & field_distance(flit.ack, rx_ack) <= age
    "ack field stale";
  assert field_distance(last_credit, flit.credit) <= age
         & field_distance(flit.credit, rx_credit) <= age
    "credit field stale";
  last_ack := flit.ack;
  last_credit := flit.credit;

  if flit.kind != NULL_FLIT then
    assert isundefined(flit.acked_age)
           | flit.acked_age <= ((width = FULL) ? FULL_BOUND : HALF_BOUND)
      "flit at or before an ack leaves R3 too late";
    -- the far end holds everything through the ack, so a flit may follow
    -- either the previous flit or the ack, and only the first flit of a
    -- replay may step back
    -- The order is checked on identities, which are not scaled with the
    -- sequence numbers, because at a window of half the space a gap and a
    -- step back have the same sequence distance.
    if id_distance(acked_id, new_id) < id_distance(last_id, new_id) then
      base := acked_id;
    else
      base := last_id;
    end;
    if flit.id != next_id(base) & flit.id != next_id(last_id) then
      assert flit.kind = REPLAY & flit.first & id_distance(flit.id, base) <= WINDOW
        "sequence gap or unrequested replay";
    end;
    assert id_distance(flit.id, new_id) <= WINDOW & flit.id != new_id
           | flit.id = new_id & flit.kind = NEW
      "flit ahead of the payloads accepted";
    assert flit.seq = flit.id % SEQ_SPACE
      "payload does not match its sequence number";
    if flit.id = new_id then
      new_id := next_id(new_id);
    end;
    last_id := flit.id;
  end;
end;

function older(age: age_t): age_t;
begin
  if age = HALF_BOUND + 1 then
    return age;
  end;
  return age + 1;
end;

-- a flit whose sequence number the ack has just freed starts its age
procedure mark_acked(var flit: flit_t; from: seq_t; through: seq_t);
begin
  if flit.kind != NULL_FLIT & isundefined(flit.acked_age)
     & distance(from, flit.seq) >= 1
     & distance(from, flit.seq) <= distance(from, through) then
    flit.acked_age := 0;
  end;
end;

procedure start_replay(from: seq_t);
begin
  timer := TIMER_LOAD;
  replaying := true;
  replay_seq := from;
  replay_fresh := true;
  read_valid := false;
  undefine read_data;
  undefine read_first;
  undefine read_acked_age;
end;

startstate "full width"
begin
  width := FULL;
  take_phase := true;
  input_count := 0;
  undefine input_id;
  ctrl_tx_ready := true;
  set_null(header_stage);
  header_stage.ack := 0;
  header_stage.credit := 0;
  set_null(output_stage);
  output_stage.ack := 0;
  output_stage.credit := 0;
  undefine replay_buffer;
  read_valid := false;
  undefine read_data;
  undefine read_acked_age;
  next_seq := 0;
  acked := SEQ_SPACE - 1;
  replaying := false;
  undefine replay_seq;
  timer := TIMER_LOAD;
  credits := CREDIT_INIT;
  rx_ack := 0;
  rx_credit := 0;
  accept_id := 0;
  for e: entry_t do
    entry_valid[e] := false;
  end;
  far_expected := 0;
  new_id := 0;
  acked_id := ID_SPACE - 1;
  last_id := ID_SPACE - 1;
  last_ack := 0;
  last_credit := 0;
  replay_fresh := false;
  undefine read_first;
end;

startstate "half width"
begin
  width := HALF;
  take_phase := false;
  input_count := 0;
  undefine input_id;
  ctrl_tx_ready := true;
  set_null(header_stage);
  header_stage.ack := 0;
  header_stage.credit := 0;
  set_null(output_stage);
  output_stage.ack := 0;
  output_stage.credit := 0;
  undefine replay_buffer;
  read_valid := false;
  undefine read_data;
  undefine read_acked_age;
  next_seq := 0;
  acked := SEQ_SPACE - 1;
  replaying := false;
  undefine replay_seq;
  timer := TIMER_LOAD;
  credits := CREDIT_INIT;
  rx_ack := 0;
  rx_credit := 0;
  accept_id := 0;
  for e: entry_t do
    entry_valid[e] := false;
  end;
  far_expected := 0;
  new_id := 0;
  acked_id := ID_SPACE - 1;
  last_id := ID_SPACE - 1;
  last_ack := 0;
  last_credit := 0;
  replay_fresh := false;
  undefine read_first;
end;

-- the far end returns credit between edges
rule "far end returns a credit"
  credits < CREDIT_INIT
==>
begin
  credits := credits + 1;
end;

-- inputs that cannot change the outcome are tied off to halve the rules
ruleset ctrl_tx_valid: boolean; far: far_t; far_value: seq_t;
        delivered: boolean; rx_step: boolean do
  rule "clock edge"
    (far != NO_HEADER | far_value = 0)
    & (far = NO_HEADER
       | distance(acked, far_value) <= distance(acked, previous(far_expected)))
    & (ctrl_tx_ready | !ctrl_tx_valid)
    & (!delivered
       | (width = FULL | take_phase) & output_stage.kind != NULL_FLIT
         & output_stage.seq = far_expected)
  ==>
  var
    take: boolean;
    unwritten: boolean;
    loaded: flit_t;
    issue_read: boolean;
    pointer: seq_t;
    acked_before: seq_t;
    decided: boolean;
    input_pop: boolean;
    progress: boolean;
    count_next: 0..2;
  begin
    -- ages of the flits in the pipeline
    if !isundefined(output_stage.acked_age) then
      output_stage.acked_age := older(output_stage.acked_age);
    end;
    if !isundefined(header_stage.acked_age) then
      header_stage.acked_age := older(header_stage.acked_age);
    end;
    if read_valid & !isundefined(read_acked_age) then
      read_acked_age := older(read_acked_age);
    end;

    -- crossbar handshake
    take := width = FULL | take_phase;
    if take then
      check_output(output_stage);
      if delivered then
        far_expected := next(far_expected);
      end;
    end;

    -- R2 before the edge, for the read below
    unwritten := header_stage.kind = NEW;

    -- header stage into the output register, with the replay write
    if take then
      output_stage := header_stage;
      if !(BROKEN_RULE & header_stage.kind = REPLAY) then
        output_stage.ack := rx_ack;
        output_stage.credit := rx_credit;
      end;
      if header_stage.kind = NEW then
        assert !entry_valid[header_stage.seq % WINDOW]
          "replay entry overwritten before its ack";
        replay_buffer[header_stage.seq % WINDOW].seq := header_stage.seq;
        replay_buffer[header_stage.seq % WINDOW].id := header_stage.id;
        if BROKEN_RULE then
          replay_buffer[header_stage.seq % WINDOW].ack := rx_ack;
          replay_buffer[header_stage.seq % WINDOW].credit := rx_credit;
        end;
        entry_valid[header_stage.seq % WINDOW] := true;
      end;
    end;

    -- next header stage content: replay data, then new payload, else null
    input_pop := false;
    if take then
      if read_valid then
        loaded.kind := REPLAY;
        loaded.seq := read_data.seq;
        loaded.id := read_data.id;
        loaded.first := read_first;
        if isundefined(read_acked_age) then
          undefine loaded.acked_age;
        else
          loaded.acked_age := read_acked_age;
        end;
        if BROKEN_RULE then
          loaded.ack := read_data.ack;
          loaded.credit := read_data.credit;
        else
          undefine loaded.ack;
          undefine loaded.credit;
        end;
        header_stage := loaded;
      elsif !replaying & input_count > 0 & credits > 0
            & distance(next(acked), next_seq) < WINDOW then
        header_stage.kind := NEW;
        header_stage.seq := next_seq;
        header_stage.id := input_id[0];
        undefine header_stage.ack;
        undefine header_stage.credit;
        undefine header_stage.first;
        undefine header_stage.acked_age;
        next_seq := next(next_seq);
        credits := credits - 1;
        input_pop := true;
      else
        set_null(header_stage);
      end;
    end;

    -- a nak, or the timer, that starts a replay at this edge
    progress := far != NO_HEADER & far_value != acked;
    decided := far = NAK & next(far_value) != next_seq
               | far != NAK & !progress & timer = 0
                 & distance(next(acked), next_seq) != 0;

    -- replay read
    -- no read at the edge that decides a replay, while R2 held a new payload
    -- before the edge (numbered but not yet written), or at an edge at which
    -- the header stage does not move
    issue_read := replaying & !decided & !unwritten & replay_seq != next_seq
                  & take;
    if replaying then
      pointer := replay_seq;
    else
      undefine pointer;
    end;
    if issue_read then
      assert entry_valid[replay_seq % WINDOW]
             & replay_buffer[replay_seq % WINDOW].seq = replay_seq
        "replay reads an entry not yet written or already freed";
      read_valid := true;
      read_data := replay_buffer[replay_seq % WINDOW];
      read_first := replay_fresh;
      undefine read_acked_age;
      replay_fresh := false;
      replay_seq := next(replay_seq);
    elsif take then
      read_valid := false;
      undefine read_data;
      undefine read_first;
      undefine read_acked_age;
    end;

    -- ack or nak from the receive side, taken after the read
    acked_before := acked;
    if progress then
      while acked != far_value do
        acked := next(acked);
        acked_id := next_id(acked_id);
        entry_valid[acked % WINDOW] := false;
        undefine replay_buffer[acked % WINDOW];
      end;
      mark_acked(output_stage, acked_before, acked);
      mark_acked(header_stage, acked_before, acked);
      if read_valid & isundefined(read_acked_age)
         & distance(acked_before, read_data.seq) >= 1
         & distance(acked_before, read_data.seq) <= distance(acked_before, acked) then
        read_acked_age := 0;
      end;
      -- an ack that frees the entry at the pointer before the read moves the
      -- pointer past the ack
      if replaying & !decided
         & distance(next(acked_before), pointer)
           <= distance(next(acked_before), acked) then
        replay_seq := next(acked);
      end;
    end;
    if decided then
      start_replay(next(acked));
    end;

    -- a replay ends when its pointer reaches the next sequence number and
    -- no read data waits
    if replaying & !read_valid & replay_seq = next_seq then
      replaying := false;
      undefine replay_seq;
      replay_fresh := false;
    end;

    -- replay timer
    if distance(next(acked), next_seq) = 0 | progress | far = NAK | decided then
      timer := TIMER_LOAD;
    else
      timer := timer - 1;
    end;

    -- controller handshake and the registered ready
    count_next := input_count;
    if input_pop then
      if input_count = 2 then
        input_id[0] := input_id[1];
      else
        undefine input_id[0];
      end;
      undefine input_id[1];
      count_next := count_next - 1;
    end;
    if ctrl_tx_valid & ctrl_tx_ready then
      assert count_next < 2 "accepted payload has no register";
      input_id[count_next] := accept_id;
      accept_id := next_id(accept_id);
      count_next := count_next + 1;
    end;
    input_count := count_next;
    ctrl_tx_ready := count_next < 2;

    -- receive side fields for the next header
    if rx_step then
      rx_ack := (rx_ack + 1) % FIELD_SPACE;
      rx_credit := (rx_credit + 1) % FIELD_SPACE;
    end;

    if width = HALF then
      take_phase := !take_phase;
    end;
  end;
end;

invariant "window within the replay buffer"
  distance(next(acked), next_seq) <= WINDOW;

invariant "accepted payloads within reach of the sequence space"
  id_distance(new_id, accept_id) <= 4;
