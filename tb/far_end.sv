module far_end
  import mll_tb_pkg::*;
#(
  parameter string NAME = "far"
) (
  input  logic         clk,
  input  logic         rst_n,

  output logic [511:0] tx_data,
  output logic [7:0]   tx_lane_enable,
  output logic [7:0]   tx_tag_valid,
  output logic [31:0]  tx_tag_index,
  output logic [7:0]   tx_mark_valid,
  output logic [31:0]  tx_mark,
  input  logic [511:0] rx_data,
  input  logic [7:0]   rx_lane_ok,

  input  logic         host_tx_valid,
  output logic         host_tx_ready,
  input  logic [447:0] host_tx_payload,
  output logic         host_rx_valid,
  output logic [447:0] host_rx_payload,
  output logic         link_up
);

  // settings the bench may change at any time
  int credit_init = 64;
  int drain_interval = 1;
  int replay_margin = 64;
  int check_delay = CHECK_DELAY;
  int header_delay = HEADER_DELAY;
  int nak_delay = HEADER_DELAY;
  int check_extra = 0;

  // added to every credit field sent; above CREDIT_MAX it breaks the credit rule on purpose
  int credit_overgrant = 0;

  // credits kept back at the next initialisation, as by a far end whose controller still holds that
  // many received payloads; release_credit grants them
  int credit_held = 0;
  bit release_credit = 0;

  // a nak that names the ack its header would carry, held back by header_delay, in place of expected - 1
  bit nak_ack_lags = 0;
  int transmit_delay = TRANSMIT_DELAY;
  int marker_phase_offset = 0;
  logic [7:0] lane_disable = '0;
  bit fallback_enable = 1;

  // CTRL.link_enable: a restart while it is 0 goes to IDLE, which sends nothing and keeps the link
  // state, and the end leaves IDLE for a training once it is 1 again
  bit link_enable = 1;

  bit verbose = 0;
  initial void'($value$plusargs("verbose=%d", verbose));

  // one-shot requests
  bit retrain_request = 0;
  bit restart_request = 0;
  bit fail_next_training = 0;

  // The filler restarts at every restart, so that the first training word after it is a marker with
  // count 1 or the first filler word. Otherwise it runs on over a restart, as in this design.
  bit filler_restart = 0;

  // The lane test follows a restart of the near end. A lane that carries nothing (all zeros, which no
  // filler word is) is skipped, and the first filler word restarts the generator as a marker does,
  // so the first training word after a restart must be a marker or that word.
  bit test_follows_restart = 0;

  // The echo follows one lane, as in this design: the lowest locked lane until the delays are taken
  // at the end of CHECK, then the latest lane of G. Otherwise the earliest copy of each marker on any
  // lane sets it.
  bit listen_latest = 0;
  bit stale_active_marker = 0;
  bit done_copies = 0;
  int insert_bad_flits = 0;
  logic [511:0] bad_flit_pattern = '0;

  // deliberate protocol faults, used only to show that the checks fire
  bit fault_duplicate = 0;
  bit fault_drop = 0;
  bit fault_corrupt = 0;

  // observation
  int errors = 0;
  longint cycle = 0;
  logic [2:0] phase;
  bit training_done;
  bit half_width;
  bit use_deskew;
  logic [7:0] lane_set;
  logic [7:0] good_mask;
  logic [7:0] far_mask;
  logic [7:0] locked;
  logic [7:0] test_error;
  logic [63:0] test_error_word [LANES];
  int delay [LANES];
  int largest_delay;
  int round_trip;
  int fallback_level;
  int failed_trainings;
  int give_ups = 0;
  bit gave_up;
  bit idle;
  bit active_marker_sent;
  int link_inits = 0;
  int trainings_started = 0;
  int trainings_completed = 0;
  int crc_errors = 0;
  int naks_sent = 0;
  int naks_received = 0;
  int replays = 0;
  int timer_replays = 0;
  int replay_failures = 0;
  int duplicates = 0;
  int overflows = 0;
  int payloads_received = 0;
  int payloads_sent = 0;
  int far_credit_steps_back = 0;
  int far_ack_steps_back = 0;
  int far_init_markers = 0;
  longint active_marker_cycle = -1;
  logic [7:0] first_far_credit;
  logic [7:0] last_ack_sent;
  longint last_ack_total;
  longint last_credit_total;
  logic [7:0] accepted_ack [int unsigned];
  longint accepted_cycle [int unsigned];
  longint training_start;
  longint completed_cycle = -1;
  longint last_init_cycle = -1;
  int retrain_reason;

  // alignment and deskew
  logic [63:0] prev_raw [LANES];
  int offset [LANES];
  int candidate_offset [LANES];
  longint candidate_time [LANES];
  logic [63:0] aligned [LANES];
  logic [63:0] history [LANES][64];
  logic [63:0] deskewed [LANES];
  int arrival [LANES];
  bit arrival_valid [LANES];

  // lane test
  logic [94:0] first_filler = prbs_step('1);
  logic [30:0] test_state [LANES];
  int filler_count [LANES];
  bit test_enable;
  bit delays_known;
  int listen_lane;

  // training
  int tx_slot;
  logic [7:0] tx_marker_count;
  logic [30:0] tx_prbs;
  logic [15:0] flit_serial;
  longint sent_time [256];
  logic [7:0] echo_count;
  longint first_lock_time;
  longint check_start;
  bit init_flag;
  bit far_init_seen;
  bit active_marker_pending;
  bit flits_on;
  bit rx_framing;
  bit rx_second_half;
  logic [255:0] rx_first_half;
  bit tx_second_half;
  logic [511:0] tx_flit;
  bit tx_flit_payload;
  bit tx_flit_good;
  int tx_flit_index;
  bit training_for_replay;
  logic [7:0] previous_lane_set;
  longint active_cycles;
  longint last_marker_time [LANES];
  bit marker_gap_armed [LANES];

  // link state
  logic [7:0] next_seq;
  logic [7:0] acked_through;
  logic [7:0] far_credit;
  logic [7:0] sent_count;
  logic [7:0] expected;
  logic [7:0] granted;
  bit nak_outstanding;
  bit nak_pending;
  longint nak_due;
  logic [447:0] replay_payload [256];
  bit replaying;
  logic [7:0] replay_seq;
  int replay_timer;
  int replays_without_progress;
  int buffer_limit;
  longint accepted_total;
  longint granted_total;
  longint ack_history [512];
  longint credit_history [512];
  logic [7:0] last_far_credit;
  logic [7:0] last_far_ack;
  bit last_far_valid;
  logic [7:0] credit_sent;
  bit credit_sent_valid;
  int credit_withheld = 0;

  typedef struct {
    logic [511:0] flit;
    longint due;
  } timed_flit_t;

  typedef struct {
    logic [447:0] payload;
    longint due;
  } timed_payload_t;

  timed_flit_t check_queue [$];
  timed_payload_t transmit_pipeline [$];
  logic [447:0] tx_queue [$];
  logic [447:0] rx_buffer [$];
  int drain_timer;

  task automatic report_error(string text);
    errors++;
    $display("BENCH FAIL %0t %s: %s", $time, NAME, text);
  endtask

  task automatic note(string text);
    if (verbose)
      $display("%0t %s cycle %0d: %s", $time, NAME, cycle, text);
  endtask

  function automatic logic [7:0] fallback_mask(int level);
    case (level)
      0: return 8'hFF;
      1: return 8'h0F;
      2: return 8'hF0;
      default: return 8'h00;
    endcase
  endfunction

  // level of a lane set: 1 for lanes 0 to 3, 2 for lanes 4 to 7, otherwise 0
  function automatic int set_level(logic [7:0] lanes);
    return lanes == 8'h0F ? 1 : (lanes == 8'hF0 ? 2 : 0);
  endfunction

  // level that a far mask within one half shows
  function automatic int mask_level(logic [7:0] mask);
    if (mask != 8'd0 && (mask & 8'hF0) == 8'd0)
      return 1;
    if (mask != 8'd0 && (mask & 8'h0F) == 8'd0)
      return 2;
    return 0;
  endfunction

  function automatic int next_level();
    return (fallback_level > set_level(previous_lane_set) ? fallback_level : set_level(previous_lane_set)) + 1;
  endfunction

  // Too few lanes at SELECT. A far mask that shows another level means that only one end stepped, so
  // this end takes the higher of the two levels and trains again without a step. Otherwise a level above
  // 0 counts a failed step.
  task automatic select_failed();
    int shown;
    shown = mask_level(far_mask);
    if (fallback_enable && shown != 0 && shown != fallback_level) begin
      if (shown > fallback_level)
        fallback_level = shown;
      note($sformatf("too few lanes at select, far mask %02h, level %0d", far_mask, fallback_level));
      start_training(5);
    end else if (fallback_enable && fallback_level > 0) begin
      fallback_level = next_level();
      note($sformatf("failed fallback step, level %0d", fallback_level));
      if (fallback_level >= 3)
        give_up();
      else
        start_training(5);
    end else begin
      note("too few lanes at select");
      start_training(5);
    end
  endtask

  function automatic int unacked();
    return int'(8'(next_seq - 8'(acked_through + 8'd1)));
  endfunction

  function automatic bit credit_allows(int extra);
    logic [7:0] room;
    room = 8'(far_credit - 8'(sent_count + 8'(extra)));
    return room >= 8'd1 && room <= 8'(CREDIT_MAX);
  endfunction

  task automatic link_init();
    next_seq = 8'd0;
    acked_through = 8'd255;
    last_ack_sent = 8'd255;
    far_credit = 8'd0;
    sent_count = 8'd0;
    expected = 8'd0;

    // payloads still held keep their entries, so the new allowance is smaller by as many
    buffer_limit = credit_init > CREDIT_MAX ? CREDIT_MAX : credit_init;
    credit_withheld = credit_held < buffer_limit - rx_buffer.size() ? credit_held : buffer_limit - rx_buffer.size();
    granted = 8'(buffer_limit - rx_buffer.size() - credit_withheld);

    nak_outstanding = 0;
    nak_pending = 0;
    replaying = 0;
    replay_timer = 0;
    replays_without_progress = 0;
    check_queue.delete();
    accepted_total = 0;
    granted_total = longint'(granted);
    last_ack_total = 0;
    last_credit_total = granted_total;
    for (int i = 0; i < 512; i++) begin
      ack_history[i] = 0;
      credit_history[i] = granted_total;
    end
    last_far_valid = 0;
    credit_sent_valid = 0;
    link_inits++;
    last_init_cycle = cycle;
    note("link initialisation");
  endtask

  task automatic enter_idle();
    idle = 1;
    link_up = 0;
    phase = PHASE_ALIGN;
    flits_on = 0;
    rx_framing = 0;
    training_done = 0;
    active_marker_pending = 0;
    active_marker_sent = 0;
    failed_trainings = 0;
    tx_prbs = '1;
    note("idle");
  endtask

  task automatic give_up();
    gave_up = 1;
    link_up = 0;
    phase = PHASE_ALIGN;
    flits_on = 0;
    training_done = 0;
    failed_trainings = 0;
    give_ups++;
  endtask

  // a restart before completion ends a failed training, and one from reset or a completed link none
  task automatic start_training(int reason);
    if (gave_up)
      return;
    if (reason != 0 && !training_done) begin
      failed_trainings++;
      if (failed_trainings >= 4) begin
        note("fourth failed training in a row, link given up");
        give_up();
        return;
      end
    end
    if (!link_enable) begin
      enter_idle();
      return;
    end
    idle = 0;
    phase = PHASE_ALIGN;
    training_done = 0;
    retrain_reason = reason;
    training_start = cycle;
    first_lock_time = -1;
    active_marker_pending = 0;
    active_marker_sent = 0;
    flits_on = 0;
    rx_framing = 0;
    far_init_seen = 0;
    test_enable = 0;
    delays_known = 0;
    round_trip = 0;
    echo_count = 8'd0;
    tx_marker_count = 8'd1;
    check_queue.delete();
    trainings_started++;
    for (int l = 0; l < LANES; l++) begin
      locked[l] = 0;
      candidate_offset[l] = -1;
      arrival_valid[l] = 0;
      test_error[l] = 0;
      marker_gap_armed[l] = 0;
    end
    for (int i = 0; i < 256; i++)
      sent_time[i] = -100000;
    if (filler_restart)
      tx_prbs = '1;
    training_for_replay = reason == 2;
    note($sformatf("training starts, reason %0d", reason));
  endtask

  task automatic reset_model();
    cycle = 0;
    half_width = 0;
    use_deskew = 0;
    lane_set = '0;
    good_mask = '0;
    far_mask = '0;
    fallback_level = 0;
    failed_trainings = 0;
    gave_up = 0;
    idle = 0;
    link_up = 0;
    init_flag = 1;
    flit_serial = '0;
    tx_slot = marker_phase_offset % MARKER_PERIOD;
    tx_prbs = '1;
    largest_delay = 0;
    for (int l = 0; l < LANES; l++) begin
      prev_raw[l] = '0;
      delay[l] = 0;
      test_state[l] = '1;
      filler_count[l] = 64;
      for (int d = 0; d < 64; d++)
        history[l][d] = '0;
    end
    tx_second_half = 0;
    rx_second_half = 0;
    previous_lane_set = 8'hFF;
    active_cycles = 0;
    tx_queue.delete();
    transmit_pipeline.delete();
    rx_buffer.delete();
    drain_timer = 0;
    link_init();
    link_inits = 0;
    trainings_started = 0;
    start_training(0);
  endtask

  task automatic begin_replay(bit from_timer);
    if (unacked() == 0)
      return;
    replays++;
    if (from_timer)
      timer_replays++;
    replays_without_progress++;
    replay_timer = round_trip + replay_margin;
    if (replays_without_progress >= REPLAY_LIMIT) begin
      replays_without_progress = 0;
      replay_failures++;
      note("four replays without progress");
      if (phase == PHASE_ACTIVE)
        start_training(2);
      return;
    end
    replaying = 1;
    replay_seq = 8'(acked_through + 8'd1);
  endtask

  // a flit, checked CHECK_DELAY cycles after its last word was sampled
  task automatic check_flit(logic [511:0] flit);
    logic [1:0] kind;
    logic [7:0] seq;
    logic [7:0] ack;
    logic [7:0] credit;
    bit nak;
    kind = flit[1:0];
    nak = flit[2];
    seq = flit[15:8];
    ack = flit[23:16];
    credit = flit[31:24];
    if (!flit_crc_good(flit) || !(kind == TYPE_PAYLOAD || kind == TYPE_NULL)) begin
      crc_errors++;
      if (!nak_outstanding) begin
        nak_outstanding = 1;
        nak_pending = 1;
        nak_due = cycle + nak_delay;
      end
      return;
    end

    for (int l = 0; l < LANES; l++)
      marker_gap_armed[l] = 0;

    // the far end's running totals never step back
    if (!last_far_valid)
      first_far_credit = credit;
    if (last_far_valid && 8'(credit - last_far_credit) > 8'd127)
      far_credit_steps_back++;
    if (last_far_valid && 8'(ack - last_far_ack) > 8'd127)
      far_ack_steps_back++;
    last_far_credit = credit;
    last_far_ack = ack;
    last_far_valid = 1;
    far_credit = credit;

    if (8'(ack - acked_through) <= 8'(next_seq - 8'd1 - acked_through)) begin
      if (ack != acked_through) begin
        acked_through = ack;
        replays_without_progress = 0;
        replay_timer = round_trip + replay_margin;
        if (replaying && 8'(replay_seq - 8'(acked_through + 8'd1)) > 8'(next_seq - 8'(acked_through + 8'd1)))
          replay_seq = 8'(acked_through + 8'd1);
        if (unacked() == 0)
          replaying = 0;
      end
      if (nak) begin
        naks_received++;
        begin_replay(0);
      end
    end

    if (kind == TYPE_PAYLOAD) begin
      if (seq == expected) begin
        // the near end can hold no credit beyond the last one this end has sent
        if (!credit_sent_valid || 8'(credit_sent - seq) < 8'd1 || 8'(credit_sent - seq) > 8'(CREDIT_MAX)) begin
          report_error($sformatf("payload seq %0d arrived with %s", seq, credit_sent_valid ?
                                 $sformatf("only %0d credits sent", credit_sent) : "no credit sent since initialisation"));
        end
        if (8'(seq - last_ack_sent) > 8'(REPLAY_WINDOW))
          report_error($sformatf("payload seq %0d is more than %0d past the last ack sent, %0d", seq, REPLAY_WINDOW,
                                 last_ack_sent));
        if (rx_buffer.size() >= buffer_limit) begin
          overflows++;
          report_error($sformatf("receive buffer overflow, %0d payloads held against %0d credits",
                                 rx_buffer.size(), buffer_limit));
        end
        accepted_ack[flit[63:32]] = ack;
        accepted_cycle[flit[63:32]] = cycle;
        if (!(fault_drop && payloads_received == 100))
          rx_buffer.push_back(flit[479:32] ^ (fault_corrupt && payloads_received == 100 ? 448'd1 << 200 : 448'd0));
        if (fault_duplicate && payloads_received == 100)
          rx_buffer.push_back(flit[479:32]);
        expected = 8'(expected + 8'd1);
        accepted_total++;
        nak_outstanding = 0;
        payloads_received++;
      end else if (8'(expected - seq) >= 8'd1 && 8'(expected - seq) <= 8'd128) begin
        duplicates++;
      end else if (8'(seq - last_ack_sent) > 8'(REPLAY_WINDOW)) begin
        report_error($sformatf("payload seq %0d is more than %0d past the last ack sent, %0d", seq, REPLAY_WINDOW,
                               last_ack_sent));
      end else if (!nak_outstanding) begin
        nak_outstanding = 1;
        nak_pending = 1;
        nak_due = cycle + nak_delay;
      end
    end
  endtask

  function automatic logic [511:0] build_flit();
    logic [1:0] kind;
    logic [7:0] seq;
    logic [447:0] payload;
    bit nak;
    logic [7:0] ack;
    logic [7:0] credit;

    tx_flit_payload = 0;
    tx_flit_good = insert_bad_flits == 0;
    if (insert_bad_flits > 0) begin
      insert_bad_flits--;
      return bad_flit_pattern;
    end

    // running totals, so that a longer delay set on the fly never sends older values again
    if (ack_history[header_delay] > last_ack_total)
      last_ack_total = ack_history[header_delay];
    if (credit_history[header_delay] > last_credit_total)
      last_credit_total = credit_history[header_delay];
    ack = 8'(last_ack_total - 1);
    credit = 8'(last_credit_total + credit_overgrant);
    last_ack_sent = ack;
    nak = 0;
    if (nak_pending && cycle >= nak_due) begin
      nak = 1;
      if (!nak_ack_lags)
        ack = 8'(expected - 8'd1);
      nak_pending = 0;
      naks_sent++;
    end

    if (replaying) begin
      kind = TYPE_PAYLOAD;
      seq = replay_seq;
      payload = replay_payload[seq];
      replay_seq = 8'(replay_seq + 8'd1);
      if (replay_seq == next_seq)
        replaying = 0;
    end else if (tx_queue.size() > 0 && credit_allows(0) && unacked() < REPLAY_WINDOW) begin
      kind = TYPE_PAYLOAD;
      seq = next_seq;
      payload = tx_queue.pop_front();
      replay_payload[seq] = payload;
      if (unacked() == 0)
        replay_timer = round_trip + replay_margin;
      next_seq = 8'(next_seq + 8'd1);
      sent_count = 8'(sent_count + 8'd1);
      payloads_sent++;
    end else begin
      kind = TYPE_NULL;
      seq = 8'd0;
      payload = '0;
    end
    // the arrival check holds the near end to the credits really granted
    credit_sent = 8'(last_credit_total);
    credit_sent_valid = 1;
    if (kind == TYPE_PAYLOAD) begin
      tx_flit_payload = 1;
      tx_flit_index = int'(payload[31:0]);
    end
    return seal_flit({payload, make_header(kind, nak, seq, ack, credit)});
  endfunction

  task automatic training_complete();
    training_done = 1;
    failed_trainings = 0;
    init_flag = 0;
    link_up = 1;
    active_cycles = 0;
    trainings_completed++;
    completed_cycle = cycle;
    previous_lane_set = lane_set;
    for (int l = 0; l < LANES; l++)
      marker_gap_armed[l] = 0;
    note($sformatf("training complete, lanes %02h, round trip %0d", lane_set, round_trip));
  endtask

  always @(posedge clk) begin
    logic [63:0] rx_word [LANES];
    logic [127:0] window;
    logic [63:0] candidate;
    logic [63:0] word;
    logic [63:0] filler;
    logic [63:0] expected_filler;
    int match;
    bit marker_now [LANES];
    logic [7:0] candidates;
    logic [7:0] lanes_now;
    int reference;
    int relative [LANES];
    int latest;
    int lowest;
    int lane_index [4];
    int found;
    logic [511:0] out_data;
    logic [7:0] out_enable;
    logic [7:0] out_tag;
    logic [7:0] out_mark;
    logic [511:0] flit;
    timed_flit_t timed;
    timed_payload_t entry;
    int reserved;
    bit handshake;

    if (!rst_n) begin
      reset_model();
      tx_data <= '0;
      tx_lane_enable <= '0;
      tx_tag_valid <= '0;
      tx_tag_index <= '0;
      tx_mark_valid <= '0;
      tx_mark <= '0;
      host_tx_ready <= 0;
      host_rx_valid <= 0;
      host_rx_payload <= '0;
    end else begin
      cycle++;

      // controller side transfer, and the ready for the next edge
      handshake = host_tx_valid && host_tx_ready;
      if (handshake) begin
        entry.payload = host_tx_payload;
        entry.due = cycle + transmit_delay;
        transmit_pipeline.push_back(entry);
      end
      reserved = transmit_pipeline.size() + tx_queue.size();
      host_tx_ready <= link_up && flits_on && !replaying && tx_queue.size() == 0
                       && unacked() + reserved < REPLAY_WINDOW && credit_allows(reserved) && !(half_width && handshake);
      while (transmit_pipeline.size() > 0 && transmit_pipeline[0].due <= cycle)
        tx_queue.push_back(transmit_pipeline.pop_front().payload);

      // bit alignment, lane test and deskew
      for (int l = 0; l < LANES; l++) begin
        rx_word[l] = rx_data[64*l +: 64];
        window = {rx_word[l], prev_raw[l]};
        prev_raw[l] = rx_word[l];
        marker_now[l] = 0;
        if (!locked[l]) begin
          match = -1;
          for (int o = 0; o < 64; o++) begin
            candidate = window[127 - o -: 64];
            if (match < 0 && candidate[31:0] == MARKER_SYNC)
              match = o;
          end
          if (match >= 0) begin
            if (candidate_offset[l] == match && cycle - candidate_time[l] == MARKER_PERIOD) begin
              locked[l] = 1;
              offset[l] = match;
              note($sformatf("lane %0d locked at offset %0d", l, match));
            end else begin
              candidate_offset[l] = match;
              candidate_time[l] = cycle;
            end
          end
        end
        aligned[l] = locked[l] ? window[127 - offset[l] -: 64] : 64'd0;
        if (locked[l] && aligned[l][31:0] == MARKER_SYNC) begin
          marker_now[l] = 1;
          test_state[l] = '1;
          filler_count[l] = 0;
        end else if (locked[l] && test_follows_restart && aligned[l] == 64'd0) begin
          // switched off at the near end
        end else if (locked[l] && test_follows_restart && aligned[l] == first_filler[63:0]) begin
          test_state[l] = first_filler[94:64];
          filler_count[l] = 1;
        end else if (locked[l] && filler_count[l] < MARKER_PERIOD - 1) begin
          {test_state[l], expected_filler} = prbs_step(test_state[l]);
          if (test_enable && expected_filler != aligned[l] && !test_error[l]) begin
            test_error[l] = 1;
            test_error_word[l] = aligned[l];
          end
          filler_count[l]++;
        end
        for (int d = 63; d > 0; d--)
          history[l][d] = history[l][d - 1];
        history[l][0] = aligned[l];
        deskewed[l] = history[l][delay[l] + (use_deskew ? DESKEW_EXTRA : 0)];
      end

      // marker fields, before deskew
      listen_lane = -1;
      for (int l = LANES - 1; l >= 0; l--)
        if (delays_known ? good_mask[l] && delay[l] == 0 : locked[l])
          listen_lane = l;
      for (int l = 0; l < LANES; l++) begin
        if (marker_now[l]) begin
          word = aligned[l];
          if (phase != PHASE_ACTIVE || !rx_framing) begin
            if (!listen_latest || l == listen_lane)
              echo_count = word[39:32];
            if (word[43])
              far_init_seen = 1;
          end
          if (word[43] && link_up && training_done) begin
            far_init_markers++;
            link_up = 0;
            note("far end lost its state, link down");
          end
          if (phase != PHASE_ACTIVE && word[62:55] != 8'd0 && 8'(tx_marker_count - 8'd1 - word[62:55]) < 8'd4
              && cycle - sent_time[word[62:55]] > round_trip)
            round_trip = int'(cycle - sent_time[word[62:55]]);
          if (phase == PHASE_CHECK) begin
            arrival[l] = int'((((cycle - 64 * longint'(word[39:32])) % 16384) + 16384) % 16384);
            arrival_valid[l] = 1;
          end
          // counted only once the training has completed: a late lane's copy of the far DONE
          // marker and the far ACTIVE marker arrive 64 cycles apart with no flit between
          if (training_done && lane_set[l]) begin
            if (marker_gap_armed[l] && cycle - last_marker_time[l] == MARKER_PERIOD) begin
              note($sformatf("two markers on lane %0d with no good flit, far end is training", l));
              start_training(4);
              break;
            end
            marker_gap_armed[l] = 1;
            last_marker_time[l] = cycle;
          end
        end
      end

      // sequencer, stopped while the end has given up or is in IDLE
      candidates = ~lane_disable;
      case (gave_up || idle ? 3'd7 : phase)
        PHASE_ALIGN: begin
          if ((locked & candidates) != 0) begin
            if (first_lock_time < 0)
              first_lock_time = cycle;
            if ((locked & candidates) == candidates || cycle - first_lock_time >= ALIGN_WAIT_CYCLES) begin
              phase = PHASE_CHECK;
              note($sformatf("check, locked %02h", locked));
              check_start = cycle;
              test_enable = 1;
              for (int l = 0; l < LANES; l++) begin
                test_error[l] = 0;
                arrival_valid[l] = 0;
              end
            end
          end
        end
        PHASE_CHECK: begin
          if (cycle - check_start >= CHECK_CYCLES + check_extra) begin
            test_enable = 0;

            // lane delays from the CHECK markers, applied before MASK
            reference = -1;
            for (int l = 0; l < LANES; l++)
              if (arrival_valid[l] && reference < 0)
                reference = arrival[l];
            latest = -100000;
            for (int l = 0; l < LANES; l++)
              if (arrival_valid[l]) begin
                relative[l] = ((arrival[l] - reference + 8192 + 16384) % 16384) - 8192;
                if (relative[l] > latest)
                  latest = relative[l];
              end
            good_mask = locked & rx_lane_ok & ~lane_disable & ~test_error;
            use_deskew = 0;
            largest_delay = 0;
            for (int l = 0; l < LANES; l++) begin
              delay[l] = arrival_valid[l] ? latest - relative[l] : 0;
              if (!arrival_valid[l])
                good_mask[l] = 0;
              if (delay[l] > MAX_DELAY) begin
                good_mask[l] = 0;
                delay[l] = 0;
              end
              if (good_mask[l] && delay[l] >= BYPASS_DEPTH)
                use_deskew = 1;
              if (good_mask[l] && delay[l] > largest_delay)
                largest_delay = delay[l];
            end

            // the level rises when G, narrowed by the current level, still holds the last lane set, and
            // the new level then narrows G
            if (fallback_enable && training_for_replay
                && (good_mask & fallback_mask(fallback_level) & previous_lane_set) == previous_lane_set) begin
              fallback_level = next_level();
              note($sformatf("fallback level %0d", fallback_level));
            end
            good_mask = good_mask & fallback_mask(fallback_level);
            delays_known = 1;
            training_for_replay = 0;
            if (fallback_level >= 3) begin
              give_up();
              note("link given up");
            end else if (popcount8(good_mask) < 4) begin
              note($sformatf("too few lanes at mask, good %02h, test errors %02h", good_mask, test_error));
              if (fallback_enable && fallback_level > 0) begin
                fallback_level = next_level();
                if (fallback_level >= 3)
                  give_up();
                else
                  start_training(5);
              end else
                start_training(5);
            end else begin
              phase = PHASE_MASK;
              note($sformatf("mask, good %02h, test errors %02h, largest delay %0d", good_mask, test_error,
                             largest_delay));
            end
          end
        end
        PHASE_MASK: begin
          for (int l = 0; l < LANES; l++)
            if (phase == PHASE_MASK && marker_now[l] && good_mask[l] && aligned[l][46:44] >= PHASE_MASK
                && aligned[l][46:44] <= PHASE_ACTIVE) begin
              far_mask = aligned[l][54:47];
              if (popcount8(good_mask & far_mask) < 4)
                select_failed();
              else begin
                phase = PHASE_DONE;
                note($sformatf("done, far mask %02h", far_mask));
              end
            end
        end
        PHASE_DONE: begin
          for (int l = 0; l < LANES; l++)
            if (phase == PHASE_DONE && marker_now[l] && good_mask[l] && aligned[l][46:44] >= PHASE_DONE
                && aligned[l][46:44] <= PHASE_ACTIVE) begin
              // the mask is taken again from this marker, in case the far end restarted its
              // training after our MASK phase and narrowed its mask
              far_mask = aligned[l][54:47];
              lanes_now = good_mask & far_mask;
              if (popcount8(lanes_now) < 4) begin
                note("training failed, fewer than four lanes");
                start_training(5);
              end else if (fail_next_training) begin
                fail_next_training = 0;
                note("training abandoned on request");
                start_training(6);
              end else begin
                half_width = popcount8(lanes_now) < 8;
                lane_set = half_width ? lowest_four(lanes_now) : lanes_now;
                phase = PHASE_ACTIVE;
                active_marker_pending = 1;
                for (int m = 0; m < LANES; m++)
                  marker_gap_armed[m] = 0;
                if (init_flag || far_init_seen)
                  link_init();
                else if (unacked() != 0) begin
                  replaying = 1;
                  replay_seq = 8'(acked_through + 8'd1);
                end
                nak_outstanding = 0;
                nak_pending = 0;
                note($sformatf("active on lanes %02h", lane_set));
              end
            end
        end
        default: begin
        end
      endcase

      // flit reception, from the word after the far end's ACTIVE marker
      lowest = -1;
      for (int l = LANES - 1; l >= 0; l--)
        if (lane_set[l])
          lowest = l;
      found = 0;
      for (int l = 0; l < LANES; l++)
        if (lane_set[l] && found < 4) begin
          lane_index[found] = l;
          found++;
        end
      if (phase == PHASE_ACTIVE && rx_framing) begin
        if (!half_width) begin
          for (int l = 0; l < LANES; l++)
            flit[64*l +: 64] = deskewed[l];
          timed.flit = flit;
          timed.due = cycle + check_delay;
          check_queue.push_back(timed);
        end else if (!rx_second_half) begin
          for (int k = 0; k < 4; k++)
            rx_first_half[64*k +: 64] = deskewed[lane_index[k]];
          rx_second_half = 1;
        end else begin
          for (int k = 0; k < 4; k++)
            flit[256 + 64*k +: 64] = deskewed[lane_index[k]];
          flit[255:0] = rx_first_half;
          rx_second_half = 0;
          timed.flit = flit;
          timed.due = cycle + check_delay;
          check_queue.push_back(timed);
        end
      end
      if (phase == PHASE_ACTIVE && lowest >= 0 && !rx_framing && deskewed[lowest][31:0] == MARKER_SYNC
          && deskewed[lowest][46:44] == PHASE_ACTIVE) begin
        rx_framing = 1;
        rx_second_half = 0;
        for (int l = 0; l < LANES; l++)
          if (lane_set[l] && (deskewed[l][31:0] != MARKER_SYNC || deskewed[l][39:32] != deskewed[lowest][39:32]))
            report_error($sformatf("ACTIVE marker not aligned across lanes %0d and %0d", lowest, l));
        if (active_marker_sent)
          training_complete();
      end
      while (check_queue.size() > 0 && check_queue[0].due <= cycle)
        check_flit(check_queue.pop_front().flit);

      // training entry
      if (phase == PHASE_ACTIVE && (lane_set & ~rx_lane_ok) != 0)
        start_training(1);
      // a restart on a fault of its own, in any phase
      if (restart_request) begin
        restart_request = 0;
        note("restart on a fault of its own");
        start_training(8);
      end
      if (retrain_request) begin
        retrain_request = 0;
        fallback_level = 0;
        failed_trainings = 0;
        if (gave_up) begin
          gave_up = 0;
          start_training(0);
        end else if (phase == PHASE_ACTIVE)
          start_training(3);
      end
      if (phase == PHASE_ACTIVE && training_done) begin
        active_cycles++;
        if (active_cycles >= FALLBACK_CLEAR_CYCLES)
          fallback_level = 0;
      end
      if (idle && link_enable) begin
        note("leaves idle");
        start_training(0);
      end
      if (!training_done && !gave_up && !idle && cycle - training_start >= TRAINING_TIMEOUT) begin
        note("training timed out");
        start_training(7);
      end

      // replay timer
      if (flits_on && unacked() != 0 && !replaying) begin
        if (replay_timer > 0)
          replay_timer--;
        else begin
          note("replay timer expired");
          begin_replay(1);
        end
      end

      // receive buffer, drained at the set rate, each credit returned with its payload's ack
      host_rx_valid <= 0;
      if (drain_timer > 0)
        drain_timer--;
      if (drain_interval > 0 && drain_timer == 0 && rx_buffer.size() > 0) begin
        host_rx_valid <= 1;
        host_rx_payload <= rx_buffer.pop_front();
        granted = 8'(granted + 8'd1);
        granted_total++;
        drain_timer = drain_interval - 1;
      end
      if (release_credit) begin
        release_credit = 0;
        granted = 8'(granted + 8'(credit_withheld));
        granted_total += credit_withheld;
        credit_withheld = 0;
      end

      // ack and credit as they reach the header stage
      for (int i = 511; i > 0; i--) begin
        ack_history[i] = ack_history[i - 1];
        credit_history[i] = credit_history[i - 1];
      end
      ack_history[0] = accepted_total;
      credit_history[0] = granted_total;

      // transmit
      out_data = '0;
      out_tag = '0;
      out_mark = '0;
      out_enable = gave_up || idle ? 8'd0 : (active_marker_sent ? lane_set : ~lane_disable);
      if (flits_on) begin
        if (!half_width) begin
          tx_flit = build_flit();
          out_data = tx_flit;
          out_tag = tx_flit_payload ? lane_set : 8'd0;
          out_mark = lane_set;
        end else if (!tx_second_half) begin
          tx_flit = build_flit();
          for (int k = 0; k < 4; k++)
            out_data[64*lane_index[k] +: 64] = tx_flit[64*k +: 64];
          tx_second_half = 1;
        end else begin
          for (int k = 0; k < 4; k++)
            out_data[64*lane_index[k] +: 64] = tx_flit[256 + 64*k +: 64];
          out_tag = tx_flit_payload ? lane_set : 8'd0;
          out_mark = lane_set;
          tx_second_half = 0;
        end
      end else if (!gave_up && !idle) begin
        // in place of its ACTIVE marker, a marker of an abandoned training with phase CHECK and echo 1
        if (tx_slot == 0 && active_marker_pending && stale_active_marker) begin
          stale_active_marker = 0;
          for (int l = 0; l < LANES; l++)
            out_data[64*l +: 64] = make_marker(tx_marker_count, 3'(l), init_flag, PHASE_CHECK, 8'd0, 8'd1);
          note("stale CHECK marker with echo 1 in place of the ACTIVE marker");
          start_training(6);
          tx_prbs = '1;
        // two cycles after each MASK or DONE marker a copy with phase DONE, and the filler starts again
        end else if (tx_slot == 2 && done_copies && (phase == PHASE_MASK || phase == PHASE_DONE)) begin
          for (int l = 0; l < LANES; l++)
            out_data[64*l +: 64] = make_marker(8'(tx_marker_count - 8'd1), 3'(l), init_flag, PHASE_DONE, good_mask,
                                               echo_count);
          tx_prbs = '1;
        end else if (tx_slot == 0) begin
          sent_time[tx_marker_count] = cycle;
          for (int l = 0; l < LANES; l++)
            out_data[64*l +: 64] = make_marker(tx_marker_count, 3'(l), init_flag, phase,
                                               phase >= PHASE_MASK ? good_mask : 8'd0, echo_count);
          tx_marker_count = 8'(tx_marker_count + 8'd1);
          if (tx_marker_count == 8'd0)
            tx_marker_count = 8'd1;
          tx_prbs = '1;
          if (active_marker_pending) begin
            active_marker_pending = 0;
            active_marker_sent = 1;
            active_marker_cycle = cycle;
            flits_on = 1;
            tx_second_half = 0;
            out_enable = lane_set;
            if (rx_framing)
              training_complete();
          end
        end else begin
          {tx_prbs, filler} = prbs_step(tx_prbs);
          for (int l = 0; l < LANES; l++)
            out_data[64*l +: 64] = filler;
        end
      end
      tx_slot = int'((longint'(marker_phase_offset) + cycle) % MARKER_PERIOD);
      for (int l = 0; l < LANES; l++)
        if (!out_enable[l])
          out_data[64*l +: 64] = '0;
      tx_data <= out_data;
      tx_lane_enable <= out_enable;
      tx_tag_valid <= out_tag;
      tx_tag_index <= tx_flit_index;

      // every flit is marked on its last word with its ack, nak and lane count, and whether it
      // was built intact
      tx_mark_valid <= out_mark;
      if (out_mark != 0) begin
        tx_mark <= {flit_serial, 2'd0, 4'(popcount8(lane_set)), tx_flit_good, tx_flit[2], tx_flit[23:16]};
        flit_serial = 16'(flit_serial + 16'd1);
      end

    end
  end

endmodule
