module mll_sequencer
  import mll_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  input  logic                 config_valid,
  input  logic                 link_enable,
  input  logic [LANES-1:0]     lane_disable,
  input  logic [15:0]          replay_margin,
  input  logic                 retrain_request,

  input  logic [LANES-1:0]     lane_ok,
  input  logic [LANES-1:0]     lane_locked,
  input  logic [LANES-1:0]     marker_seen,
  input  logic [LANES-1:0]     marker_init,
  input  logic [LANES-1:0]     test_error,
  output logic                 tx_train,
  output logic                 tx_marker,
  output logic [23:0]          tx_info,
  output logic [7:0]           tx_count,
  output logic [LANES-1:0]     lane_enable,
  output logic                 align_clear,
  output logic                 test_clear,
  output logic                 test_enable,
  output logic [6*LANES-1:0]   rx_delay,
  output logic                 rx_deskew,

  output logic                 timing_clear,
  output logic                 timing_measure,
  output logic                 timing_hold,
  output logic [LANES-1:0]     timing_lanes,
  output logic [LANES-1:0]     listen,
  input  logic                 far_seen,
  input  logic [31:0]          far_info,
  input  logic [6*LANES-1:0]   measured_delay,
  input  logic [LANES-1:0]     measured_ok,
  input  logic                 measured_deskew,
  input  logic [5:0]           measured_max,
  input  logic [LANES-1:0]     latest_lane,
  input  logic [13:0]          round_trip,

  output logic [LANES-1:0]     lane_set,
  output logic                 half_width,
  output logic                 rx_armed,
  input  logic                 rx_flit_mode,
  output logic                 tx_flow,

  input  logic                 good_flit,
  input  logic                 replay_fail,
  output logic                 link_up,
  output logic                 link_active,
  output logic                 link_init,
  output logic [15:0]          replay_timeout,

  output logic [2:0]           status_phase,
  output logic [LANES-1:0]     status_lanes,
  output logic [LANES-1:0]     far_mask,
  output logic [5:0]           delay_max,
  output logic [1:0]           fallback,
  output logic                 give_up,
  output logic                 retrain_event
);

  localparam logic [2:0] STATUS_STOPPED = 3'd7;
  localparam logic [12:0] ANSWER_CYCLES = 13'd1024;

  typedef enum logic [2:0] {
    IDLE,
    ALIGN,
    CHECK,
    MASK,
    SELECT,
    DONE,
    ACTIVE,
    FAILED
  } state_t;

  function automatic logic [3:0] lane_count(logic [LANES-1:0] lanes);
    logic [3:0] count;
    count = '0;
    for (int n = 0; n < LANES; n++) begin
      count = count + 4'(lanes[n]);
    end
    return count;
  endfunction

  function automatic logic [LANES-1:0] lowest_four(logic [LANES-1:0] lanes);
    logic [LANES-1:0] kept;
    logic [3:0] count;
    kept = '0;
    count = '0;
    for (int n = 0; n < LANES; n++) begin
      if (lanes[n] && (count < 4'd4)) begin
        kept[n] = 1'b1;
      end
      count = count + 4'(lanes[n]);
    end
    return kept;
  endfunction

  function automatic logic [LANES-1:0] level_lanes(logic [1:0] level);
    case (level)
      2'd0: return 8'hFF;
      2'd1: return 8'h0F;
      2'd2: return 8'hF0;
      default: return 8'h00;
    endcase
  endfunction

  // pairwise, so that the compares stay three deep
  function automatic logic [5:0] smallest(logic [LANES-1:0][5:0] values);
    logic [3:0][5:0] four;
    logic [1:0][5:0] two;
    for (int i = 0; i < 4; i++) begin
      four[i] = (values[2 * i] < values[2 * i + 1]) ? values[2 * i] : values[2 * i + 1];
    end
    for (int i = 0; i < 2; i++) begin
      two[i] = (four[2 * i] < four[2 * i + 1]) ? four[2 * i] : four[2 * i + 1];
    end
    return (two[0] < two[1]) ? two[0] : two[1];
  endfunction

  function automatic logic [5:0] largest(logic [LANES-1:0][5:0] values);
    logic [3:0][5:0] four;
    logic [1:0][5:0] two;
    for (int i = 0; i < 4; i++) begin
      four[i] = (values[2 * i] > values[2 * i + 1]) ? values[2 * i] : values[2 * i + 1];
    end
    for (int i = 0; i < 2; i++) begin
      two[i] = (four[2 * i] > four[2 * i + 1]) ? four[2 * i] : four[2 * i + 1];
    end
    return (two[0] > two[1]) ? two[0] : two[1];
  endfunction

  function automatic logic [LANES-1:0] lowest_one(logic [LANES-1:0] lanes);
    logic [LANES-1:0] kept;
    kept = '0;
    for (int n = LANES - 1; n >= 0; n--) begin
      if (lanes[n]) begin
        kept = '0;
        kept[n] = 1'b1;
      end
    end
    return kept;
  endfunction

  state_t               state;
  state_t               state_next;
  logic                 restart;
  logic [5:0]           slot_timer;
  logic                 slot_next;
  logic [12:0]          train_timer;
  logic                 timeout;
  logic [10:0]          step_timer;
  logic [15:0]          decay_timer;
  logic                 lock_seen;
  logic [LANES-1:0]     candidate;
  logic [LANES-1:0]     locked_candidate;
  logic                 align_done;
  logic                 check_sample;
  logic                 check_done;
  logic [LANES-1:0]     fallback_lanes;
  logic [LANES-1:0]     good_base_q;
  logic                 covers_previous;
  logic                 check_raise;
  logic [1:0]           check_level;
  logic                 good_short;
  logic [LANES-1:0]     good_q;
  logic [LANES-1:0]     far_good_q;
  logic [LANES-1:0]     shared;
  logic                 shared_full;
  logic                 shared_short;
  logic                 lanes_short;
  logic                 fallback_short;
  logic [1:0]           shared_level;
  logic [1:0]           raise_from;
  logic [1:0]           far_level;
  logic                 far_level_differs;
  logic                 cause_replay;
  logic                 unanswered;
  logic [LANES-1:0]     disable_q;
  logic [1:0]           fallback_q;
  logic                 init_pending;
  logic                 far_init_seen;
  logic                 far_current;
  logic                 far_active_q;
  logic                 far_at_mask;
  logic                 far_at_done;
  logic                 far_restarted;
  logic                 far_mask_changed;
  logic                 marker_pending;
  logic                 send_active;
  logic                 active_sent_q;
  logic                 train_next;
  logic [2:0]           marker_phase;
  logic [7:0]           echo_q;
  logic                 lane_fall;
  logic [LANES-1:0]     stale_armed;
  logic [LANES-1:0][5:0] stale_slot;
  logic                 stale_q;
  logic                 stale_init_q;
  logic                 retrain_trigger;
  logic [LANES-1:0]     listen_mask;
  logic [LANES-1:0]     listen_latest;
  logic [16:0]          timeout_sum;
  logic                 training_open;
  logic [1:0]           failed_trainings;

  logic                 tx_train_q;
  logic                 tx_marker_q;
  logic [6:3]           tx_info_q;
  logic [22:15]         tx_echo_q;
  logic                 tx_mask_valid_q;
  logic [7:0]           tx_count_q;
  logic [LANES-1:0]     lane_enable_q;
  logic                 align_clear_q;
  logic                 test_clear_q;
  logic                 test_enable_q;
  logic [6*LANES-1:0]   rx_delay_q;
  logic                 rx_deskew_q;
  logic [5:0]           delay_max_q;
  logic [1:0]           rebase_q;
  logic [LANES-1:0][5:0] lane_delay;
  logic [LANES-1:0][5:0] set_delay_high;
  logic [LANES-1:0][5:0] set_delay_low;
  logic [5:0]           set_delay_min_q;
  logic [5:0]           set_delay_max_q;
  logic [LANES-1:0]     timing_lanes_q;
  logic [LANES-1:0]     listen_q;
  logic [LANES-1:0]     lane_set_q;
  logic [LANES-1:0]     step_set_q;
  logic                 half_width_q;
  logic                 rx_armed_q;
  logic                 tx_flow_q;
  logic                 link_up_q;
  logic                 complete_q;
  logic                 link_active_q;
  logic                 link_init_q;
  logic [15:0]          replay_timeout_q;
  logic [2:0]           status_phase_q;
  logic [LANES-1:0]     status_lanes_q;
  logic                 give_up_q;
  logic                 trained_q;
  logic                 retrain_event_q;

  // marker slots, one every 64 cycles on every enabled lane
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_timer <= '0;
    end else begin
      slot_timer <= slot_timer + 6'd1;
    end
  end

  assign slot_next = (slot_timer == 6'd63);

  // far marker fields
  assign far_at_mask = far_seen && (far_info[14:12] >= PHASE_MASK) && (far_info[14:12] <= PHASE_ACTIVE);
  assign far_at_done = far_seen && (far_info[14:12] >= PHASE_DONE) && (far_info[14:12] <= PHASE_ACTIVE);
  assign far_restarted = far_seen && (far_info[14:12] < PHASE_MASK);
  assign far_mask_changed = far_seen && (far_info[22:15] != far_good_q);

  // like locks, far markers count from 16 cycles after the restart, because a lock held until
  // seq_align_clear reaches the slices can still report the far end's flit words
  assign far_current = far_seen && (train_timer >= 13'd16);

  // lane masks
  assign candidate = ~disable_q;
  assign locked_candidate = lane_locked & candidate;
  assign fallback_lanes = level_lanes(fallback_q);
  assign shared = good_q & far_good_q;
  assign shared_full = (shared == '1);
  assign shared_short = (lane_count(shared) < 4'd4);
  assign good_short = (lane_count(good_q) < 4'd4);

  // both ends step on from the lane set they shared, so their levels agree even when only one saw the failures
  always_comb begin
    case (step_set_q)
      8'h0F: shared_level = 2'd1;
      8'hF0: shared_level = 2'd2;
      default: shared_level = 2'd0;
    endcase
  end

  assign raise_from = (fallback_q > shared_level) ? fallback_q : shared_level;

  // end of CHECK in a training for replay failures: the level rises when the test failed no lane in use,
  // unless the far end sent init, because its lost state then explains the failures
  assign covers_previous = ((lane_set_q & ~(good_base_q & fallback_lanes)) == '0);
  assign check_raise = cause_replay && covers_previous && !far_init_seen;

  // A far end that sends nothing (IDLE, reset, given up) also makes the replays fail, so a training counts
  // as one for replay failures only when the far end answers its restart: a lane locks within 1,024 cycles.
  // A far end in ACTIVE locks one within 259 + 2L. A training that times out has not been answered either.
  assign unanswered = (train_timer == ANSWER_CYCLES) && !lock_seen;
  assign check_level = check_raise ? (raise_from + 2'd1) : fallback_q;

  // level shown by a far mask within one half
  always_comb begin
    if ((far_good_q != '0) && ((far_good_q & 8'hF0) == '0)) begin
      far_level = 2'd1;
    end else if ((far_good_q != '0) && ((far_good_q & 8'h0F) == '0)) begin
      far_level = 2'd2;
    end else begin
      far_level = 2'd0;
    end
  end

  assign far_level_differs = (state == SELECT) && (far_level != 2'd0) && (far_level != fallback_q);

  // A fallback step that leaves fewer than four lanes counts as failed, so the next step is tried. When F
  // shows another level, only one end stepped, so the training restarts at the higher level without a step.
  assign lanes_short = ((state == MASK) && good_short) || ((state == SELECT) && shared_short);
  assign fallback_short = lanes_short && (fallback_q != 2'd0) && !far_level_differs;

  // phase exits
  assign timeout = (train_timer == '1);
  assign align_done = lock_seen && (((candidate & ~lane_locked) == '0) || (step_timer >= 11'd256));
  assign check_sample = (step_timer == 11'd1022);
  assign check_done = (step_timer == 11'd1023);
  assign lane_fall = (lane_set_q & ~lane_ok) != '0;
  assign retrain_trigger = lane_fall || replay_fail || retrain_request || stale_q;
  assign send_active = (state == ACTIVE) && marker_pending && slot_next;

  // a training is open from its restart until it completes
  assign training_open = (state != IDLE) && (state != FAILED) && !((state == ACTIVE) && rx_flit_mode);

  always_comb begin
    state_next = state;
    restart = 1'b0;
    case (state)
      IDLE: begin
        if (config_valid && link_enable) begin
          restart = 1'b1;
        end
      end
      ALIGN: begin
        if (timeout) begin
          restart = 1'b1;
        end else if (align_done) begin
          state_next = CHECK;
        end
      end
      CHECK: begin
        if (timeout) begin
          restart = 1'b1;
        end else if (check_done && check_raise && (raise_from == 2'd2)) begin
          state_next = FAILED;
        end else if (check_done) begin
          state_next = MASK;
        end
      end
      MASK: begin
        if (fallback_short && (raise_from == 2'd2)) begin
          state_next = FAILED;
        end else if (timeout || lanes_short) begin
          restart = 1'b1;
        end else if (far_at_mask) begin
          state_next = SELECT;
        end
      end
      SELECT: begin
        if (fallback_short && (raise_from == 2'd2)) begin
          state_next = FAILED;
        end else if (lanes_short) begin
          restart = 1'b1;
        end else begin
          state_next = DONE;
        end
      end
      // a far end that went back to ALIGN, or now sends another mask, is in a later training
      DONE: begin
        if (timeout || far_restarted || (far_at_done && far_mask_changed)) begin
          restart = 1'b1;
        end else if (far_at_done || rx_flit_mode) begin
          state_next = ACTIVE;
        end
      end
      // after the far ACTIVE marker the lane words are flits, which reach far_seen ahead of receive
      // flit mode through the deskew buffer, so they must not restart the training
      ACTIVE: begin
        if (retrain_trigger) begin
          restart = 1'b1;
        end else if (!rx_flit_mode && (timeout || (far_restarted && !far_active_q))) begin
          restart = 1'b1;
        end
      end
      FAILED: begin
        if (retrain_request) begin
          restart = 1'b1;
        end
      end
    endcase
    // the restart that would end the fourth failed training in a row gives up instead
    if (restart && training_open && (failed_trainings == 2'd3)) begin
      restart = 1'b0;
      state_next = FAILED;
    end
    if (restart && !link_enable) begin
      restart = 1'b0;
      state_next = IDLE;
    end
    if (restart) begin
      state_next = ALIGN;
    end
  end

  // state and timers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      train_timer <= '0;
      step_timer <= '0;
      lock_seen <= 1'b0;
      failed_trainings <= '0;
    end else begin
      state <= state_next;
      if (restart) begin
        train_timer <= '0;
      end else if ((state != ACTIVE) || !rx_flit_mode) begin
        train_timer <= train_timer + 13'd1;
      end
      if ((state_next != state) || restart) begin
        step_timer <= '0;
      end else if ((state == ALIGN) && !lock_seen) begin
        step_timer <= '0;
      end else if (step_timer != '1) begin
        step_timer <= step_timer + 11'd1;
      end
      if (restart) begin
        lock_seen <= 1'b0;
      end else if ((state == ALIGN) && (locked_candidate != '0) && (train_timer >= 13'd16)) begin
        lock_seen <= 1'b1;
      end
      if (!training_open) begin
        failed_trainings <= '0;
      end else if (restart) begin
        failed_trainings <= failed_trainings + 2'd1;
      end
    end
  end

  // lane masks of the training
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      good_q <= '0;
      good_base_q <= '0;
      far_good_q <= '0;
      lane_set_q <= '0;
      half_width_q <= 1'b0;
    end else begin
      if (restart) begin
        good_q <= '0;
        far_good_q <= '0;
      end
      if ((state == CHECK) && check_sample) begin
        good_base_q <= locked_candidate & lane_ok & ~test_error & measured_ok;
      end
      if ((state == CHECK) && (state_next == MASK)) begin
        good_q <= good_base_q & level_lanes(check_level);
      end
      if ((state == MASK) && (state_next == SELECT)) begin
        far_good_q <= far_info[22:15];
      end
      if ((state == SELECT) && (state_next == DONE)) begin
        lane_set_q <= shared_full ? shared : lowest_four(shared);
        half_width_q <= !shared_full;
      end
    end
  end

  // retrain cause and fallback level
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cause_replay <= 1'b0;
      fallback_q <= '0;
      step_set_q <= '1;
      decay_timer <= '0;
      disable_q <= '0;
    end else begin
      if ((state == ACTIVE) && restart) begin
        cause_replay <= replay_fail;
      end else if (((state == CHECK) && check_done) || (state == FAILED) || unanswered) begin
        cause_replay <= 1'b0;
      end
      if ((state == SELECT) && (state_next == DONE)) begin
        step_set_q <= shared_full ? shared : lowest_four(shared);
      end else if ((state == ACTIVE) && (decay_timer == '1)) begin
        step_set_q <= '1;
      end
      if ((state == CHECK) && check_done) begin
        fallback_q <= check_level;
      end else if (fallback_short) begin
        fallback_q <= raise_from + 2'd1;
      end else if (lanes_short && far_level_differs && (far_level > fallback_q)) begin
        fallback_q <= far_level;
      end else if ((state == FAILED) && (state_next != FAILED)) begin
        fallback_q <= '0;
      end else if ((state == ACTIVE) && (decay_timer == '1)) begin
        fallback_q <= '0;
      end
      if (restart) begin
        disable_q <= lane_disable;
      end
      if (state != ACTIVE) begin
        decay_timer <= '0;
      end else if (decay_timer != '1) begin
        decay_timer <= decay_timer + 16'd1;
      end
    end
  end

  // link initialisation
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      init_pending <= 1'b1;
      far_init_seen <= 1'b0;
      echo_q <= '0;
    end else begin
      if ((state == ACTIVE) && rx_flit_mode) begin
        init_pending <= 1'b0;
      end
      if (restart || ((state == ACTIVE) && rx_flit_mode)) begin
        far_init_seen <= 1'b0;
      end else if (far_current && far_info[11] && (state != ACTIVE)) begin
        far_init_seen <= 1'b1;
      end
      // after the far ACTIVE marker the lane words are flits, so the echo of this end's own ACTIVE
      // marker stays that marker's count
      if (restart) begin
        echo_q <= '0;
      end else if (far_current && !far_active_q) begin
        echo_q <= far_info[7:0];
      end
    end
  end

  // far ACTIVE marker of this training
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      far_active_q <= 1'b0;
    end else begin
      far_active_q <= ((state_next == DONE) || (state_next == ACTIVE)) && (far_active_q || (far_seen && (far_info[14:12] == PHASE_ACTIVE)));
    end
  end

  // far end training while this end is in flit mode
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stale_armed <= '0;
      stale_slot <= '0;
      stale_q <= 1'b0;
      stale_init_q <= 1'b0;
    end else begin
      stale_q <= 1'b0;
      stale_init_q <= 1'b0;
      for (int n = 0; n < LANES; n++) begin
        if ((state != ACTIVE) || !rx_flit_mode || !lane_set_q[n]) begin
          stale_armed[n] <= 1'b0;
        end else if (marker_seen[n]) begin
          stale_armed[n] <= 1'b1;
          stale_slot[n] <= slot_timer;
          if (stale_armed[n] && (stale_slot[n] == slot_timer)) begin
            stale_q <= 1'b1;
            if (marker_init[n]) begin
              stale_init_q <= 1'b1;
            end
          end
        end else if (good_flit) begin
          stale_armed[n] <= 1'b0;
        end
      end
    end
  end

  // marker and filler words; flits follow from the cycle after the ACTIVE marker
  assign train_next = !((tx_flow_q || active_sent_q) && (state_next == ACTIVE));

  always_comb begin
    case (state_next)
      CHECK: marker_phase = PHASE_CHECK;
      MASK: marker_phase = PHASE_MASK;
      SELECT: marker_phase = PHASE_MASK;
      DONE: marker_phase = PHASE_DONE;
      ACTIVE: marker_phase = send_active ? PHASE_ACTIVE : PHASE_DONE;
      default: marker_phase = PHASE_ALIGN;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tx_train_q <= 1'b1;
      tx_marker_q <= 1'b0;
      tx_info_q <= '0;
      tx_mask_valid_q <= 1'b0;
      tx_echo_q <= '0;
      tx_count_q <= 8'd1;
      marker_pending <= 1'b0;
      active_sent_q <= 1'b0;
      tx_flow_q <= 1'b0;
    end else begin
      tx_train_q <= train_next;
      // A marker is decided only in a training state. IDLE and FAILED send nothing, and a marker decided there
      // would reach the pins on the lanes that a restart in the next cycle enables (DR-49).
      tx_marker_q <= slot_next && train_next && (state != IDLE) && (state != FAILED);
      tx_info_q[3] <= init_pending;
      tx_info_q[6:4] <= marker_phase;
      tx_mask_valid_q <= (marker_phase >= PHASE_MASK);
      // the first marker after a restart echoes 0, because echo_q clears on the same edge
      tx_echo_q <= restart ? '0 : echo_q;
      if (restart) begin
        tx_count_q <= 8'd1;
      end else if (tx_marker_q) begin
        tx_count_q <= tx_count_q + 8'd1;
      end
      if ((state == DONE) && (state_next == ACTIVE)) begin
        marker_pending <= 1'b1;
      end else if (send_active || (state_next != ACTIVE)) begin
        marker_pending <= 1'b0;
      end
      active_sent_q <= send_active;
      tx_flow_q <= !train_next;
    end
  end

  // lane and slice controls
  always_comb begin
    case (state)
      ALIGN: listen_mask = locked_candidate;
      CHECK: listen_mask = locked_candidate;
      MASK: listen_mask = good_q;
      SELECT: listen_mask = lane_set_q;
      DONE: listen_mask = lane_set_q;
      ACTIVE: listen_mask = lane_set_q;
      default: listen_mask = '0;
    endcase
  end

  // the latest lane is preferred, so that the round trip and the echo include the skew
  assign listen_latest = listen_mask & latest_lane;

  // Once the lane set is known, its latest lane becomes the reference of the delays, two edges after
  // entry to DONE. Far flits follow the far ACTIVE marker, which answers this end's DONE marker, so none
  // is in the delay lines yet.
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      lane_delay[n] = rx_delay_q[6 * n +: 6];
      set_delay_high[n] = lane_set_q[n] ? lane_delay[n] : 6'd0;
      set_delay_low[n] = lane_set_q[n] ? lane_delay[n] : 6'd63;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rebase_q <= '0;
    end else begin
      rebase_q <= restart ? 2'b00 : {rebase_q[0], (state == SELECT) && (state_next == DONE)};
    end
  end

  always_ff @(posedge core_clk) begin
    if (rebase_q[0]) begin
      set_delay_min_q <= smallest(set_delay_low);
      set_delay_max_q <= largest(set_delay_high);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lane_enable_q <= '0;
      align_clear_q <= 1'b0;
      test_clear_q <= 1'b0;
      test_enable_q <= 1'b0;
      rx_delay_q <= '0;
      rx_deskew_q <= 1'b0;
      delay_max_q <= '0;
      timing_lanes_q <= '0;
      listen_q <= '0;
      rx_armed_q <= 1'b0;
    end else begin
      case (state_next)
        IDLE: lane_enable_q <= '0;
        FAILED: lane_enable_q <= '0;
        ACTIVE: lane_enable_q <= lane_set_q;
        default: lane_enable_q <= restart ? ~lane_disable : ~disable_q;
      endcase
      align_clear_q <= restart;
      test_clear_q <= (state == ALIGN) && (state_next == CHECK);
      test_enable_q <= (state_next == CHECK);
      // delays and G come from one measurement
      if ((state == CHECK) && check_sample) begin
        rx_delay_q <= measured_delay;
        rx_deskew_q <= measured_deskew;
        delay_max_q <= measured_max;
      end else if (rebase_q[1]) begin
        for (int n = 0; n < LANES; n++) begin
          rx_delay_q[6 * n +: 6] <= lane_set_q[n] ? (lane_delay[n] - set_delay_min_q) : 6'd0;
        end
        rx_deskew_q <= ((set_delay_max_q - set_delay_min_q) >= 6'(BYPASS_DEPTH));
        delay_max_q <= set_delay_max_q - set_delay_min_q;
      end
      // only lanes that can be in use set the delays
      timing_lanes_q <= locked_candidate & lane_ok & ~test_error;
      listen_q <= lowest_one((listen_latest != '0) ? listen_latest : listen_mask);
      rx_armed_q <= (state_next == DONE) || (state_next == ACTIVE);
    end
  end

  // link state toward the flit partition
  assign timeout_sum = {3'd0, round_trip} + {1'b0, replay_margin};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      link_up_q <= 1'b0;
      complete_q <= 1'b0;
      link_active_q <= 1'b0;
      link_init_q <= 1'b0;
      replay_timeout_q <= '0;
    end else begin
      if ((state_next == IDLE) || (state_next == FAILED)) begin
        link_up_q <= 1'b0;
      // a far init drops the link only with the restart of the stale check, and only from the markers
      // that made it, because one word with the sync pattern at a locked offset can be payload
      end else if (stale_init_q) begin
        link_up_q <= 1'b0;
      end else if ((state_next != ACTIVE) && (init_pending || far_init_seen)) begin
        link_up_q <= 1'b0;
      end else if ((state == ACTIVE) && (state_next == ACTIVE) && rx_flit_mode && !complete_q) begin
        link_up_q <= 1'b1;
      end
      if (state_next != ACTIVE) begin
        complete_q <= 1'b0;
      end else if ((state == ACTIVE) && rx_flit_mode) begin
        complete_q <= 1'b1;
      end
      // flits flow from the cycle after the ACTIVE marker, and the training is complete
      link_active_q <= (state_next == ACTIVE) && complete_q && (send_active || active_sent_q || tx_flow_q);
      link_init_q <= (state == SELECT) && (state_next == DONE) && (init_pending || far_init_seen);
      if (!link_active_q) begin
        replay_timeout_q <= timeout_sum[16] ? 16'hFFFF : timeout_sum[15:0];
      end
    end
  end

  // status
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_phase_q <= STATUS_STOPPED;
      status_lanes_q <= '0;
      give_up_q <= 1'b0;
      trained_q <= 1'b0;
      retrain_event_q <= 1'b0;
    end else begin
      case (state_next)
        IDLE: status_phase_q <= STATUS_STOPPED;
        FAILED: status_phase_q <= STATUS_STOPPED;
        ACTIVE: status_phase_q <= PHASE_ACTIVE;
        default: status_phase_q <= marker_phase;
      endcase
      status_lanes_q <= (state_next == ACTIVE) ? lane_set_q : 8'd0;
      give_up_q <= (state_next == FAILED);
      if (restart) begin
        trained_q <= 1'b1;
      end
      retrain_event_q <= restart && trained_q;
    end
  end

  assign tx_train = tx_train_q;
  assign tx_marker = tx_marker_q;
  // the mask comes straight from G, which is written on the same edge as the phase that sends it
  assign tx_info = {1'b0, tx_echo_q, good_q & {LANES{tx_mask_valid_q}}, tx_info_q, 3'b000};
  assign tx_count = tx_count_q;
  assign lane_enable = lane_enable_q;
  assign align_clear = align_clear_q;
  assign test_clear = test_clear_q;
  assign test_enable = test_enable_q;
  assign rx_delay = rx_delay_q;
  assign rx_deskew = rx_deskew_q;
  assign timing_clear = align_clear_q;
  assign timing_measure = (state == CHECK) || (state == MASK) || (state == SELECT) || (state == DONE);
  assign timing_hold = (state == MASK) || (state == SELECT) || (state == DONE) || (state == ACTIVE);
  assign timing_lanes = timing_lanes_q;
  assign listen = listen_q;
  assign lane_set = lane_set_q;
  assign half_width = half_width_q;
  assign rx_armed = rx_armed_q;
  assign tx_flow = tx_flow_q;
  assign link_up = link_up_q;
  assign link_active = link_active_q;
  assign link_init = link_init_q;
  assign replay_timeout = replay_timeout_q;
  assign status_phase = status_phase_q;
  assign status_lanes = status_lanes_q;
  assign far_mask = far_good_q;
  assign delay_max = delay_max_q;
  assign fallback = fallback_q;
  assign give_up = give_up_q;
  assign retrain_event = retrain_event_q;

endmodule
