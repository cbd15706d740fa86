module mll_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mll_tb_pkg::*;

  // with S the first edge that samples core_rst_n low, no transfer from S + 4 until the link is up
  // again, and with T the first edge that samples it high, the core leaves reset at T + 3
  localparam int RESET_ENTRY_EDGES = 4;
  localparam int RESET_EXIT_EDGES = 3;
  localparam int APB_SLVERR_PCLKS = 4;
  localparam int APB_CORE_PCLKS = 8;
  localparam int RX_LATENCY_LIMIT = 8;
  localparam int TX_LATENCY_LIMIT = 7;

  real period_ns = 1.0;
  real pclk_period_ns = 10.0;
  real pclk_offset_ns = 3.3;
  string test_name = "workload";
  longint watchdog_cycles = 60000;

  logic core_clk = 0;
  logic apb_pclk = 0;
  logic core_rst_n = 0;
  logic apb_preset_n = 0;
  logic far_rst_n = 0;

  logic ctrl_tx_valid = 0;
  logic ctrl_tx_ready;
  logic [447:0] ctrl_tx_payload = '0;
  logic ctrl_rx_valid;
  logic [447:0] ctrl_rx_payload;
  logic ctrl_link_up;
  logic [511:0] phy_rx_data;
  logic [511:0] phy_tx_data;
  logic [7:0] phy_rx_lane_ok = 8'hFF;
  logic [7:0] phy_lane_enable;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  logic [511:0] far_tx_data;
  logic [7:0] far_tx_lane_enable;
  logic [7:0] far_tx_tag_valid;
  logic [31:0] far_tx_tag_index;
  logic [7:0] far_tx_mark_valid;
  logic [31:0] far_tx_mark;
  logic [511:0] far_rx_data;
  logic [7:0] far_rx_lane_ok = 8'hFF;
  logic far_host_tx_valid = 0;
  logic far_host_tx_ready;
  logic [447:0] far_host_tx_payload = '0;
  logic far_host_rx_valid;
  logic [447:0] far_host_rx_payload;
  logic far_link_up;
  logic [7:0] up_tag_valid;
  logic [255:0] up_tag_index;
  logic [7:0] up_mark_valid;
  logic [255:0] up_mark;
  logic [7:0] down_tag_valid_unused;
  logic [255:0] down_tag_index_unused;
  logic [7:0] down_mark_valid_unused;
  logic [255:0] down_mark_unused;
  logic [511:0] down_gated;

  mll_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ctrl_tx_valid(ctrl_tx_valid),
    .ctrl_tx_ready(ctrl_tx_ready),
    .ctrl_tx_payload(ctrl_tx_payload),
    .ctrl_rx_valid(ctrl_rx_valid),
    .ctrl_rx_payload(ctrl_rx_payload),
    .ctrl_link_up(ctrl_link_up),
    .phy_rx_data(phy_rx_data),
    .phy_tx_data(phy_tx_data),
    .phy_rx_lane_ok(phy_rx_lane_ok),
    .phy_lane_enable(phy_lane_enable),
    .apb_pclk(apb_pclk),
    .apb_preset_n(apb_preset_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // a lane the near end switches off carries nothing
  always_comb
    for (int l = 0; l < LANES; l++)
      down_gated[64*l +: 64] = phy_lane_enable[l] === 1'b1 ? phy_tx_data[64*l +: 64] : 64'd0;

  lane_channel #(.NAME("down")) down (
    .clk(core_clk),
    .in_data(down_gated),
    .in_tag_valid(8'd0),
    .in_tag_index(32'd0),
    .in_mark_valid(8'd0),
    .in_mark(32'd0),
    .out_data(far_rx_data),
    .out_tag_valid(down_tag_valid_unused),
    .out_tag_index(down_tag_index_unused),
    .out_mark_valid(down_mark_valid_unused),
    .out_mark(down_mark_unused)
  );

  lane_channel #(.NAME("up")) up (
    .clk(core_clk),
    .in_data(far_tx_data),
    .in_tag_valid(far_tx_tag_valid),
    .in_tag_index(far_tx_tag_index),
    .in_mark_valid(far_tx_mark_valid),
    .in_mark(far_tx_mark),
    .out_data(phy_rx_data),
    .out_tag_valid(up_tag_valid),
    .out_tag_index(up_tag_index),
    .out_mark_valid(up_mark_valid),
    .out_mark(up_mark)
  );

  far_end #(.NAME("far")) far (
    .clk(core_clk),
    .rst_n(far_rst_n),
    .tx_data(far_tx_data),
    .tx_lane_enable(far_tx_lane_enable),
    .tx_tag_valid(far_tx_tag_valid),
    .tx_tag_index(far_tx_tag_index),
    .tx_mark_valid(far_tx_mark_valid),
    .tx_mark(far_tx_mark),
    .rx_data(far_rx_data),
    .rx_lane_ok(far_rx_lane_ok),
    .host_tx_valid(far_host_tx_valid),
    .host_tx_ready(far_host_tx_ready),
    .host_tx_payload(far_host_tx_payload),
    .host_rx_valid(far_host_rx_valid),
    .host_rx_payload(far_host_rx_payload),
    .link_up(far_link_up)
  );

  payload_scoreboard #(.NAME("to_far"), .DIRECTION(DIR_TO_FAR)) to_far ();
  payload_scoreboard #(.NAME("from_far"), .DIRECTION(DIR_FROM_FAR)) from_far ();
  register_model regs ();
  retrain_checks checks (.*);

  apb_master apb (
    .pclk(apb_pclk),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(pclk_offset_ns);
    forever begin
      #(pclk_period_ns / 2.0);
      apb_pclk = ~apb_pclk;
    end
  end

  // errors and the end of a run
  int errors = 0;
  longint cycle = 0;
  bit core_checked = 0;
  bit apb_checked = 0;

  // summaries of the retrain bound and the ack checks
  int bound_checked = 0;
  int bound_exempted = 0;
  int bound_worst_margin = 1000000;
  int acks_seen = 0;
  int acks_ahead = 0;

  task automatic fail(string text);
    errors++;
    $display("BENCH FAIL %0t cycle %0d: %s", $time, cycle, text);
  endtask

  task automatic note(string text);
    $display("%0t cycle %0d: %s", $time, cycle, text);
  endtask

  function automatic int total_errors();
    return errors + far.errors + to_far.errors + from_far.errors + regs.errors + apb.errors;
  endfunction

  task automatic finish_run();
    to_far.final_check();
    from_far.final_check();
    note($sformatf("to far: %0d accepted, %0d arrived, %0d lost in resets", to_far.accepted,
                   to_far.arrived, to_far.dropped));
    note($sformatf("from far: %0d accepted, %0d arrived, %0d lost in resets", from_far.accepted,
                   from_far.arrived, from_far.dropped));
    note($sformatf("far end: %0d trainings, %0d link initialisations, %0d crc errors, %0d naks sent, %0d naks received, %0d replays",
                   far.trainings_started, far.link_inits, far.crc_errors, far.naks_sent,
                   far.naks_received, far.replays));
    note($sformatf("retrain bound held on %0d trainings, smallest margin %0d cycles, %0d not bounded",
                   bound_checked, bound_worst_margin, bound_exempted));
    note($sformatf("%0d acks sampled at the pins, %0d of them ahead of a replay", acks_seen, acks_ahead));
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total_errors());
    $finish;
  endtask

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
    finish_run();
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // corruption aims at the lane that carries flit slot 0
  always @(posedge core_clk)
    for (int l = LANES - 1; l >= 0; l--)
      if (far.lane_set[l]) begin
        down.header_lane = l;
        up.header_lane = l;
      end

  // controller traffic into the near end
  bit to_far_on = 0;
  int to_far_gap = 0;
  int unsigned to_far_index = 0;
  int to_far_gap_count = 0;
  longint to_far_handshakes = 0;
  bit dut_accepts_droppable = 0;
  longint handshake_cycle [int unsigned];

  longint last_handshake_cycle = -10;

  always @(posedge core_clk) begin
    if (ctrl_tx_valid === 1'b1 && ctrl_tx_ready === 1'b1) begin
      if (cycle == last_handshake_cycle + 1 && far.half_width && far.training_done
          && cycle - far.completed_cycle > 100)
        fail("transfers at ctrl_tx in two consecutive cycles at half width");
      last_handshake_cycle = cycle;
      to_far.accept(to_far_index, cycle, dut_accepts_droppable);
      handshake_cycle[to_far_index] = cycle;
      to_far_index++;
      to_far_handshakes++;
      to_far_gap_count = to_far_gap;
    end else if (to_far_gap_count > 0)
      to_far_gap_count--;
  end

  always @(negedge core_clk) begin
    ctrl_tx_valid <= to_far_on && to_far_gap_count == 0;
    ctrl_tx_payload <= make_payload(DIR_TO_FAR, to_far_index);
  end

  // controller traffic into the far end
  bit from_far_on = 0;
  int unsigned from_far_index = 0;
  longint from_far_deliveries = 0;
  bit far_accepts_droppable = 0;

  always @(posedge core_clk) begin
    int unsigned next_index;
    next_index = from_far_index;
    if (far_host_tx_valid && far_host_tx_ready) begin
      from_far.accept(from_far_index, cycle, far_accepts_droppable);
      next_index++;
    end
    from_far_index <= next_index;
    far_host_tx_valid <= from_far_on && far_rst_n;
    far_host_tx_payload <= make_payload(DIR_FROM_FAR, next_index);
  end

  // deliveries, judged only once both ends have been reset
  always @(posedge core_clk) begin
    if (core_checked && far_host_rx_valid)
      to_far.arrive(far_host_rx_payload, cycle);
    if (core_checked && ctrl_rx_valid === 1'b1) begin
      from_far.arrive(ctrl_rx_payload, cycle);
      from_far_deliveries++;
    end
  end

  // latency, counted from the edge that samples the last bit of a flit on its latest lane
  longint rx_sample_cycle [int unsigned];
  bit seen_on_wire [int unsigned];
  int rx_latency_min = 1000;
  int rx_latency_max = -1;
  int tx_latency_min = 1000;
  int tx_latency_max = -1;
  bit latency_on = 0;

  task automatic latency_clear();
    rx_latency_min = 1000;
    rx_latency_max = -1;
    tx_latency_min = 1000;
    tx_latency_max = -1;
  endtask

  always @(posedge core_clk) begin
    logic [511:0] flit;
    int unsigned index;
    int latency;
    for (int l = 0; l < LANES; l++)
      if (up_tag_valid[l])
        rx_sample_cycle[up_tag_index[32*l +: 32]] = cycle;
    if (ctrl_rx_valid === 1'b1 && latency_on) begin
      index = ctrl_rx_payload[31:0];
      if (rx_sample_cycle.exists(index)) begin
        latency = int'(cycle - rx_sample_cycle[index]);
        if (latency < rx_latency_min)
          rx_latency_min = latency;
        if (latency > rx_latency_max)
          rx_latency_max = latency;
      end
    end

    // transmit latency at full width, from the first copy of each payload on the pins
    flit = phy_tx_data;
    if (latency_on && !far.half_width && flit[1:0] == TYPE_PAYLOAD && flit_crc_good(flit)
        && payload_tagged(flit[479:32], DIR_TO_FAR)) begin
      index = flit[63:32];
      if (!seen_on_wire.exists(index) && handshake_cycle.exists(index)) begin
        seen_on_wire[index] = 1;
        latency = int'(cycle - handshake_cycle[index]);
        if (latency < tx_latency_min)
          tx_latency_min = latency;
        if (latency > tx_latency_max)
          tx_latency_max = latency;
      end
    end
  end

  // near-end markers at its pins: trainings start with count 1, the phase never falls within a
  // training, and the mask is the one sent in MASK
  bit verbose = 0;
  logic [23:0] last_marker_info = '1;
  int near_trainings = 0;
  logic [7:0] near_mask = '0;
  logic [2:0] near_phase = '0;
  longint near_training_cycle = -1;
  longint near_sent_cycle [256];
  logic [7:0] near_count = '0;

  // the round trip the near end must measure is the largest valid sample of the training, each the
  // arrival of a far marker's last bit on the latest lane less the send of the marker it echoes,
  // both at the pins, plus 7 cycles of marker pipeline
  localparam int MARKER_PIPELINE = 7;
  int near_round_trip = 0;
  int round_trip_samples = 0;
  int round_trip_lane = 0;
  logic [7:0] far_previous_echo = '0;
  longint far_marker_cycle = -1000;
  logic [63:0] rx_previous [LANES];

  // A near marker with echo 0 shows that no far marker has been received in the training, so the
  // far markers before it were not received and none of them is the previous one. A far marker
  // that arrived less than ECHO_SETTLE cycles before it may not show in it yet.
  localparam int ECHO_SETTLE = 16;

  // the sample of a far marker with echo 1, then one cycle taken off the up channel
  bit early_watch = 0;
  int early_sample = -1;
  int later_sample = -1;
  longint shorten_at = -1;

  initial void'($value$plusargs("verbose=%d", verbose));

  always @(posedge core_clk) begin
    logic [63:0] word;
    logic [7:0] echo;
    logic [127:0] window;
    bit found;
    int sample;
    for (int l = 0; l < LANES; l++) begin
      word = phy_tx_data[64*l +: 64];
      if (core_checked && phy_lane_enable[l] === 1'b1 && word[31:0] == MARKER_SYNC) begin
        if (word[39:32] == 8'd1) begin
          near_trainings++;
          near_training_cycle = cycle;
          near_round_trip = 0;
          round_trip_samples = 0;
          far_previous_echo = '0;
          round_trip_lane = latest_up_lane(phy_lane_enable);
          near_phase = PHASE_ALIGN;
          for (int c = 0; c < 256; c++)
            near_sent_cycle[c] = -1;
        end else if (word[46:44] < near_phase)
          fail($sformatf("near marker phase fell from %0d to %0d within a training", near_phase, word[46:44]));
        if (word[62:55] == 8'd0 && cycle - far_marker_cycle >= ECHO_SETTLE)
          far_previous_echo = '0;
        near_phase = word[46:44];
        near_count = word[39:32];
        near_sent_cycle[word[39:32]] = cycle;
        if (word[46:44] == PHASE_MASK)
          near_mask = word[54:47];
        if (verbose && word[63:40] != last_marker_info)
          note($sformatf("near marker on lane %0d: count %0d init %0d phase %0d mask %02h echo %0d",
                         l, word[39:32], word[43], word[46:44], word[54:47], word[62:55]));
        last_marker_info = word[63:40];
        break;
      end
    end

    // far marker ending in this word of the latest lane, at the lowest offset that matches
    window = {phy_rx_data[64*round_trip_lane +: 64], rx_previous[round_trip_lane]};
    for (int l = 0; l < LANES; l++)
      rx_previous[l] = phy_rx_data[64*l +: 64];
    found = 0;
    for (int o = 0; o < 64 && !found; o++)
      if (window[95 - o -: 32] == MARKER_SYNC) begin
        word = window[127 - o -: 64];
        found = 1;
      end
    if (core_checked && found && near_trainings > 0) begin
      echo = word[62:55];
      sample = int'(cycle - near_sent_cycle[echo]) + MARKER_PIPELINE;
      if (near_phase inside {PHASE_CHECK, PHASE_MASK, PHASE_DONE} && word[46:44] != PHASE_ALIGN
          && echo == 8'(far_previous_echo + 8'd1) && near_sent_cycle[echo] >= 0 && 8'(near_count - echo) < 8'd4) begin
        round_trip_samples++;
        if (sample > near_round_trip)
          near_round_trip = sample;
        if (early_watch && early_sample >= 0 && sample > later_sample)
          later_sample = sample;
        if (early_watch && early_sample < 0 && echo == 8'd1) begin
          early_sample = sample;
          shorten_at = cycle + MARKER_PERIOD - 2;
        end
        if (verbose)
          note($sformatf("round trip sample %0d on lane %0d, echo %0d, near count %0d", sample,
                         round_trip_lane, echo, near_count));
      end
      far_previous_echo = echo;
      far_marker_cycle = cycle;
    end
  end

  // The up channel loses one word as the next far marker is due, the last filler word before it,
  // which the lane test skips. Every later sample is then one cycle shorter.
  always @(negedge core_clk)
    if (cycle == shorten_at)
      up.flight = up.flight - 1;

  // outputs are never unknown once each domain has been reset

  always @(posedge core_clk)
    if (core_checked) begin
      if ($isunknown(ctrl_tx_ready))
        fail("ctrl_tx_ready is unknown");
      if ($isunknown(ctrl_rx_valid))
        fail("ctrl_rx_valid is unknown");
      if ($isunknown(ctrl_link_up))
        fail("ctrl_link_up is unknown");
      if ($isunknown(phy_lane_enable))
        fail("phy_lane_enable is unknown");
    end

  always @(posedge apb_pclk)
    if (apb_checked) begin
      if ($isunknown(apb_pready))
        fail("apb_pready is unknown");
      if ($isunknown(apb_pslverr))
        fail("apb_pslverr is unknown");
      if ($isunknown(apb_irq))
        fail("apb_irq is unknown");
    end

  // APB reset: pready, pslverr and irq low from the edge after the second one that samples
  // apb_preset_n low to the second edge that samples it high
  int apb_low_edges = 0;
  int apb_high_edges = 3;

  always @(posedge apb_pclk) begin
    if (apb_preset_n === 1'b0) begin
      apb_low_edges++;
      apb_high_edges = 0;
    end else if (apb_high_edges < 3)
      apb_high_edges++;
    if (apb_checked && ((apb_preset_n === 1'b0 && apb_low_edges >= 4) || (apb_preset_n === 1'b1 && apb_high_edges <= 2 && apb_low_edges >= 4))) begin
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_irq !== 1'b0)
        fail($sformatf("APB outputs not low in APB reset: pready %b pslverr %b irq %b", apb_pready, apb_pslverr, apb_irq));
    end
    if (apb_preset_n === 1'b1 && apb_high_edges >= 3)
      apb_low_edges = 0;
  end

  // core reset: nothing moves at the controller port from edge S + 4 until the link is up again
  int reset_low_edges = 0;
  int reset_high_edges = 0;
  bit core_in_reset = 0;
  bit awaiting_link = 0;
  bit link_up_before = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      reset_low_edges++;
      reset_high_edges = 0;
      // scan_mode takes the two synchroniser stages out of the path
      if (reset_low_edges == (scan_mode === 1'b1 ? RESET_ENTRY_EDGES - 2 : RESET_ENTRY_EDGES) + 1) begin
        core_in_reset = 1;
        awaiting_link = 1;
      end
    end else if (core_in_reset) begin
      reset_high_edges++;
      if (reset_high_edges > RESET_EXIT_EDGES + 1)
        core_in_reset = 0;
      reset_low_edges = 0;
    end else
      reset_low_edges = 0;
    if (core_checked) begin
      if (awaiting_link && ctrl_tx_valid === 1'b1 && ctrl_tx_ready !== 1'b0)
        fail("transfer at ctrl_tx between a core reset and the next link-up");
      if (awaiting_link && ctrl_rx_valid !== 1'b0)
        fail("ctrl_rx_valid high between a core reset and the next link-up");
      if (core_in_reset && ctrl_link_up !== 1'b0)
        fail("ctrl_link_up high while the core is in reset");
      if (core_in_reset && reset_high_edges == 0 && phy_lane_enable !== 8'd0)
        fail("phy_lane_enable high while the core is in reset");
      if (ctrl_link_up === 1'b1 && !link_up_before && !(far.phase == PHASE_ACTIVE && far.active_marker_sent))
        fail("ctrl_link_up rose before the far end reached ACTIVE");
    end
    if (!core_in_reset && ctrl_link_up === 1'b1)
      awaiting_link = 0;
    link_up_before = ctrl_link_up === 1'b1;
  end

  // After a core reset the first flit carries ack 255 and no nak, unless a far payload was delivered
  // before it (specification, State after initialisation). Its header is on the lowest enabled lane in
  // the cycle after the ACTIVE marker, at either width.
  bit first_flit_due = 0;
  bit first_flit_next = 0;
  int first_flits_checked = 0;

  always @(posedge core_clk) begin
    logic [63:0] word;
    word = phy_tx_data[64*lowest_set_lane(phy_lane_enable) +: 64];
    if (core_in_reset) begin
      first_flit_due = 1;
      first_flit_next = 0;
    end else if (first_flit_due && core_checked) begin
      if (ctrl_rx_valid === 1'b1)
        first_flit_due = 0;
      else if (first_flit_next) begin
        first_flit_due = 0;
        first_flits_checked++;
        if (word[23:16] !== 8'hFF || word[2] !== 1'b0)
          fail($sformatf("first flit after a core reset carries ack %0d and nak %b, expected 255 and 0",
                         word[23:16], word[2]));
      end else if (phy_lane_enable !== 8'd0 && word[31:0] == MARKER_SYNC && word[46:44] == PHASE_ACTIVE)
        first_flit_next = 1;
    end
  end

  // a lane outside the lane set carries zeros from the cycle after the ACTIVE marker until the
  // first training word of the next training
  localparam logic [63:0] FIRST_FILLER = 64'h3F00_0000_7000_0000;
  bit flit_mode = 0;
  logic [7:0] flit_lanes = '0;

  always @(posedge core_clk) begin
    logic [63:0] word;
    bit training_word;
    bit active_marker;
    training_word = 0;
    active_marker = 0;
    for (int l = 0; l < LANES; l++) begin
      word = phy_tx_data[64*l +: 64];
      if (word[31:0] == MARKER_SYNC || word == FIRST_FILLER)
        training_word = 1;
      if (phy_lane_enable[l] === 1'b1 && word[31:0] == MARKER_SYNC && word[46:44] == PHASE_ACTIVE)
        active_marker = 1;
    end
    if (!core_checked || core_in_reset || training_word)
      flit_mode = 0;
    for (int l = 0; l < LANES; l++)
      if (flit_mode && !flit_lanes[l] && phy_tx_data[64*l +: 64] !== 64'd0)
        fail($sformatf("lane %0d is outside the lane set %02h but carries %016h", l, flit_lanes,
                       phy_tx_data[64*l +: 64]));
    if (core_checked && !core_in_reset && active_marker) begin
      flit_mode = 1;
      flit_lanes = phy_lane_enable;
    end
  end

  // near-end restarts at the pins, from the first training word at S + 4 (a marker with count 1 or the
  // first filler word). That filler word also follows every marker, so right after a marker it starts
  // a training only if the next marker has count 1, and S is then taken at its earliest.
  localparam int RESTART_PINS = 4;
  bit bound_watch = 0;
  bit acks_blocked = 0;
  bit acks_wait_restart = 0;
  int up_changes_seen = 0;
  longint near_restart = -1;
  int near_restarts = 0;
  longint near_restart_log [$];
  longint marker_one_log [$];
  longint ambiguous_start = -1;
  bit start_since_marker = 0;
  bit previous_marker = 0;
  bit previous_enabled = 0;

  task automatic near_restart_at(longint first_word);
    near_restart = first_word - RESTART_PINS;
    near_restarts++;
    near_restart_log.push_back(near_restart);
    bound_watch = 1;
    acks_drop_from(near_restart - 1);
    acks_blocked = 1;
    acks_wait_restart = 0;
    if (verbose)
      note($sformatf("near end restarted at edge %0d", near_restart));
  endtask

  always @(posedge core_clk) begin
    logic [63:0] word;
    int lane;
    bit marker;
    lane = -1;
    for (int l = LANES - 1; l >= 0; l--)
      if (phy_lane_enable[l] === 1'b1)
        lane = l;
    marker = 0;
    if (!core_checked || core_in_reset || lane < 0) begin
      ambiguous_start = -1;
      start_since_marker = 0;
    end else begin
      // lanes that come up from IDLE or the give-up start a training no later than their first word
      if (!previous_enabled)
        ambiguous_start = cycle;
      word = phy_tx_data[64*lane +: 64];
      if (word[31:0] == MARKER_SYNC) begin
        marker = 1;
        if (word[39:32] == 8'd1)
          marker_one_log.push_back(cycle);
        if (word[39:32] == 8'd1 && !start_since_marker)
          near_restart_at(ambiguous_start >= 0 ? ambiguous_start : cycle);
        start_since_marker = 0;
        ambiguous_start = -1;
      end else if (word == FIRST_FILLER) begin
        if (!previous_marker) begin
          near_restart_at(cycle);
          start_since_marker = 1;
          ambiguous_start = -1;
        end else if (!start_since_marker)
          ambiguous_start = cycle;
      end
    end
    previous_marker = marker;
    previous_enabled = core_checked && !core_in_reset && lane >= 0;
  end

  // far-end restarts, read half a cycle after the edge at which the model made them, with the first
  // training word taken as sampled at S + 4 like the near end's
  longint far_restart = -1;
  int far_trainings_seen = 0;
  longint far_give_up_edge = -1;
  int far_give_ups_seen = 0;

  always @(negedge core_clk) begin
    if (far_rst_n !== 1'b1 || far.trainings_started != far_trainings_seen) begin
      far_trainings_seen = far.trainings_started;
      far_restart = cycle - RESTART_PINS;
      bound_watch = 1;
    end
    if (far.give_ups != far_give_ups_seen) begin
      far_give_ups_seen = far.give_ups;
      far_give_up_edge = cycle - 1;
    end
  end

  // retrain bound: from S, the earlier of the two ends' last restarts, each end is complete 6 edges
  // after its PHY input samples the last bit of the far ACTIVE marker on the latest lane of the set.
  // It holds only when the second end restarts within 134 + L cycles of S, because a training that
  // one end starts alone is bounded by the time-out instead.
  localparam int SECOND_ENTRY = 134;
  localparam int COMPLETE_EDGES = 6;
  bit bound_pending = 0;
  longint bound_since;
  int far_completions_seen = 0;
  longint near_active_seen [LANES];
  longint far_active_seen [LANES];
  logic [63:0] near_rx_previous [LANES];
  logic [63:0] far_rx_previous [LANES];

  function automatic bit active_marker_ends(logic [63:0] current, logic [63:0] previous);
    logic [127:0] window;
    window = {current, previous};
    for (int o = 0; o < 64; o++)
      if (window[95 - o -: 32] == MARKER_SYNC)
        return window[110 - o -: 3] == PHASE_ACTIVE;
    return 0;
  endfunction

  always @(posedge core_clk) begin
    longint start;
    longint second;
    longint near_done;
    longint far_done;
    longint finish;
    int bound;
    bit arrived;
    if (bound_watch)
      for (int l = 0; l < LANES; l++) begin
        if (active_marker_ends(phy_rx_data[64*l +: 64], near_rx_previous[l]))
          near_active_seen[l] = cycle;
        if (active_marker_ends(far_rx_data[64*l +: 64], far_rx_previous[l]))
          far_active_seen[l] = cycle;
      end
    for (int l = 0; l < LANES; l++) begin
      near_rx_previous[l] = phy_rx_data[64*l +: 64];
      far_rx_previous[l] = far_rx_data[64*l +: 64];
    end
    if (far.trainings_completed != far_completions_seen) begin
      far_completions_seen = far.trainings_completed;
      bound_pending = core_checked;
      bound_since = cycle;
    end
    if (bound_pending) begin
      start = near_restart < far_restart ? near_restart : far_restart;
      second = near_restart < far_restart ? far_restart : near_restart;
      arrived = 1;
      near_done = -1;
      far_done = -1;
      for (int l = 0; l < LANES; l++)
        if (far.lane_set[l]) begin
          if (near_active_seen[l] <= start || far_active_seen[l] <= start)
            arrived = 0;
          if (near_active_seen[l] + COMPLETE_EDGES > near_done)
            near_done = near_active_seen[l] + COMPLETE_EDGES;
          if (far_active_seen[l] + COMPLETE_EDGES > far_done)
            far_done = far_active_seen[l] + COMPLETE_EDGES;
        end
      if (arrived) begin
        bound_pending = 0;
        bound_watch = 0;
        bound = retrain_bound();
        finish = near_done > far_done ? near_done : far_done;
        if (second - start > SECOND_ENTRY + retrain_latency()) begin
          bound_exempted++;
          note($sformatf("retrain from edge %0d complete at %0d, %0d cycles, not bounded: the %s end restarted %0d cycles later",
                         start, finish, finish - start, near_restart < far_restart ? "far" : "near", second - start));
        end else begin
          bound_checked++;
          if (int'(start + bound - finish) < bound_worst_margin)
            bound_worst_margin = int'(start + bound - finish);
          if (finish > start + bound)
            fail($sformatf("retrain from edge %0d complete at %0d (near end %0d, far end %0d), %0d cycles against the bound of %0d",
                           start, finish, near_done, far_done, finish - start, bound));
          else if (verbose)
            note($sformatf("retrain from edge %0d complete at %0d, %0d cycles, bound %0d", start, finish,
                           finish - start, bound));
        end
      end else if (cycle - bound_since > 1000) begin
        bound_pending = 0;
        fail("far end completed a training but the ACTIVE markers never reached both ends on every lane of the set");
      end
    end
  end

  // acks at the PHY input: each flit of the far end carries a mark on its last word on every lane of
  // its set, and the ack counts from the edge that samples it on the latest lane
  typedef struct {
    logic [7:0] ack;
    longint pins;
    int limit;
    int take;
  } ack_t;

  ack_t acks_due [$];
  ack_t ack_active;
  bit ack_active_valid = 0;
  int mark_lanes [int unsigned];
  int replays_on_wire = 0;

  // an ack this far ahead of the last replayed flit on the wire is ahead of the replay pointer at
  // either width, whose reads lead the pins by at most 12 cycles
  localparam int ACK_AHEAD = 16;
  bit tx_seq_valid = 0;
  logic [7:0] tx_newest;
  logic [7:0] tx_replayed;
  bit tx_replaying = 0;
  int ack_far_inits_seen = 0;
  logic [63:0] tx_previous [LANES];

  task automatic acks_drop_from(longint first_edge);
    while (acks_due.size() > 0 && acks_due[$].pins + acks_due[$].take >= first_edge)
      void'(acks_due.pop_back());
    if (ack_active_valid && ack_active.pins + ack_active.take >= first_edge)
      ack_active_valid = 0;
  endtask

  function automatic int lowest_set_lane(logic [7:0] lanes);
    for (int l = 0; l < LANES; l++)
      if (lanes[l])
        return l;
    return 0;
  endfunction

  // the near end's receive path uses the deskew buffer when a lane of the set lags by BYPASS_DEPTH
  function automatic bit near_deskew();
    int earliest;
    int latest;
    earliest = 1000;
    latest = -1;
    for (int l = 0; l < LANES; l++)
      if (far.lane_set[l]) begin
        if (flight_up(l) < earliest)
          earliest = flight_up(l);
        if (flight_up(l) > latest)
          latest = flight_up(l);
      end
    return latest - earliest >= BYPASS_DEPTH;
  endfunction

  // acks taken before the near end's first flit: the bound runs from the first far flit that carries
  // an ack, and once it has passed, no payload flit numbered at or before that ack may go out
  localparam int MARKER_OUT_EDGES = 4;
  localparam int MARKER_IN_EDGES = 4;

  bit freed_watch = 0;
  int freed_restarts_seen = 0;
  longint freed_near_done = -1;
  longint freed_near_active = -1;
  longint freed_far_done = -1;
  longint freed_far_active = -1;
  ack_t freed_first;
  bit freed_first_valid = 0;
  logic [7:0] pins_ack;
  bit pins_ack_valid = 0;
  ack_t freed_pending [$];
  ack_t freed_due;
  bit freed_due_valid = 0;
  int freed_resent = 0;
  int freed_worst = 0;
  logic [63:0] freed_rx_previous [LANES];

  task automatic freed_clear();
    freed_near_done = -1;
    freed_near_active = -1;
    freed_far_done = -1;
    freed_far_active = -1;
    freed_first_valid = 0;
    freed_pending.delete();
    freed_due_valid = 0;
  endtask

  // a far flit that repeats the last ack frees nothing, so only a new value is timed
  task automatic freed_ack_in(ack_t entry);
    if (freed_watch && (!pins_ack_valid || entry.ack != pins_ack)) begin
      if (!freed_first_valid) begin
        freed_first = entry;
        freed_first_valid = 1;
      end
      freed_pending.push_back(entry);
    end
    pins_ack = entry.ack;
    pins_ack_valid = 1;
  endtask

  task automatic freed_flit_out(logic [7:0] seq);
    int late;
    while (freed_pending.size() > 0 && freed_pending[0].pins + freed_pending[0].limit < cycle) begin
      freed_due = freed_pending.pop_front();
      freed_due_valid = 1;
    end
    if (freed_watch && freed_due_valid && 8'(freed_due.ack - seq) <= 8'd63) begin
      late = int'(cycle - freed_due.pins);
      freed_resent++;
      if (late > freed_worst)
        freed_worst = late;
      fail($sformatf("payload flit seq %0d sent %0d cycles after ack %0d first reached the pins, more than %0d, so its entry was already free",
                     seq, late, freed_due.ack, freed_due.limit));
    end
  endtask

  // near markers on phy_tx_data and far markers at phy_rx_data in the near end's current training
  always @(posedge core_clk) begin
    logic [63:0] word;
    logic [127:0] window;
    int lane;
    if (near_restarts != freed_restarts_seen) begin
      freed_restarts_seen = near_restarts;
      freed_clear();
    end
    lane = lowest_set_lane(phy_lane_enable);
    word = phy_tx_data[64*lane +: 64];
    if (freed_watch && phy_lane_enable[lane] === 1'b1 && word[31:0] == MARKER_SYNC) begin
      if (word[46:44] == PHASE_DONE && freed_near_done < 0)
        freed_near_done = cycle;
      if (word[46:44] == PHASE_ACTIVE && freed_near_active < 0)
        freed_near_active = cycle;
    end
    lane = latest_up_lane(phy_lane_enable);
    window = {phy_rx_data[64*lane +: 64], freed_rx_previous[lane]};
    for (int l = 0; l < LANES; l++)
      freed_rx_previous[l] = phy_rx_data[64*l +: 64];
    if (freed_watch && freed_far_active < 0)
      for (int o = 0; o < 64; o++)
        if (window[95 - o -: 32] == MARKER_SYNC) begin
          if (window[110 - o -: 3] == PHASE_DONE)
            freed_far_done = cycle;
          else if (window[110 - o -: 3] == PHASE_ACTIVE)
            freed_far_active = cycle;
          break;
        end
  end

  // the near end's entry to ACTIVE, from the pins. It enters on a far marker with phase DONE or ACTIVE,
  // 4 edges after its PHY input samples the marker's last bit on the lane listened to, and decides its
  // ACTIVE marker in the first slot after the entry, 4 edges before the PHY samples it. Far markers come
  // 64 cycles apart, so exactly one of them acts in the 64 edges before that decision.
  longint far_late_markers [$];
  longint near_active_entry = -1;
  int entry_restarts_seen = 0;
  logic [63:0] entry_rx_previous [LANES];

  always @(posedge core_clk) begin
    logic [63:0] word;
    logic [127:0] window;
    longint decided;
    int lane;
    int found;
    if (near_restarts != entry_restarts_seen) begin
      entry_restarts_seen = near_restarts;
      far_late_markers.delete();
      near_active_entry = -1;
    end
    lane = latest_up_lane(phy_lane_enable);
    window = {phy_rx_data[64*lane +: 64], entry_rx_previous[lane]};
    for (int l = 0; l < LANES; l++)
      entry_rx_previous[l] = phy_rx_data[64*l +: 64];
    for (int o = 0; o < 64; o++)
      if (window[95 - o -: 32] == MARKER_SYNC) begin
        if (window[110 - o -: 3] inside {PHASE_DONE, PHASE_ACTIVE})
          far_late_markers.push_back(cycle);
        break;
      end
    lane = lowest_set_lane(phy_lane_enable);
    word = phy_tx_data[64*lane +: 64];
    if (core_checked && near_active_entry == -1 && phy_lane_enable[lane] === 1'b1 && word[31:0] == MARKER_SYNC
        && word[46:44] == PHASE_ACTIVE) begin
      decided = cycle - MARKER_OUT_EDGES;
      found = 0;
      foreach (far_late_markers[i])
        if (far_late_markers[i] + MARKER_IN_EDGES >= decided - 64 && far_late_markers[i] + MARKER_IN_EDGES < decided) begin
          near_active_entry = far_late_markers[i] + MARKER_IN_EDGES;
          found++;
        end
      if (found != 1)
        near_active_entry = -2;
      if (verbose)
        note($sformatf("near ACTIVE marker decided at edge %0d, entry to ACTIVE at %0d", decided, near_active_entry));
    end
  end

  always @(posedge core_clk) begin
    logic [31:0] mark;
    int unsigned serial;
    logic [511:0] flit;
    logic [7:0] enabled;
    logic [7:0] seq;
    int lane_index [4];
    int found;
    ack_t entry;
    bit flit_now;

    if (!core_checked || core_in_reset || far_rst_n !== 1'b1 || far.link_inits != ack_far_inits_seen) begin
      ack_far_inits_seen = far.link_inits;
      acks_due.delete();
      ack_active_valid = 0;
      mark_lanes.delete();
      tx_seq_valid = 0;
      tx_replaying = 0;
    end

    // no ack is taken in a training, until the far end's ACTIVE marker has arrived
    if (up.setting_changes != up_changes_seen) begin
      up_changes_seen = up.setting_changes;
      acks_blocked = 1;
      acks_wait_restart = 1;
    end
    if (acks_blocked && !acks_wait_restart && near_active_seen[lowest_set_lane(far.lane_set)] > near_restart)
      acks_blocked = 0;

    // acks in, counted once the mark has shown on every lane of the flit
    for (int l = 0; l < LANES; l++)
      if (up_mark_valid[l] && !acks_blocked) begin
        mark = up_mark[32*l +: 32];
        serial = mark[31:16];
        mark_lanes[serial] = mark_lanes.exists(serial) ? mark_lanes[serial] + 1 : 1;
        if (mark_lanes[serial] == int'(mark[13:10])) begin
          mark_lanes.delete(serial);
          if (mark[9]) begin
            entry.ack = mark[7:0];
            entry.pins = cycle;
            entry.take = CHECK_DELAY + (near_deskew() ? DESKEW_EXTRA : 0);
            entry.limit = (mark[13:10] == 4'd4 ? 15 : 12) + (near_deskew() ? DESKEW_EXTRA : 0);
            acks_due.push_back(entry);
            freed_ack_in(entry);
            acks_seen++;
            if (tx_replaying && 8'(entry.ack - tx_replayed) >= 8'(ACK_AHEAD) && 8'(entry.ack - tx_replayed) <= 8'd63)
              acks_ahead++;
          end
        end
      end
    while (acks_due.size() > 0 && acks_due[0].pins + acks_due[0].limit < cycle) begin
      ack_active = acks_due.pop_front();
      ack_active_valid = 1;
    end

    // payload flits out, whole at full width and from two words on the lowest four lanes at half
    enabled = phy_lane_enable;
    found = 0;
    for (int l = 0; l < LANES; l++)
      if (enabled[l] === 1'b1 && found < 4) begin
        lane_index[found] = l;
        found++;
      end
    flit_now = 0;
    if (enabled === 8'hFF) begin
      flit = phy_tx_data;
      flit_now = 1;
    end else if (found == 4 && popcount8(enabled) == 4) begin
      for (int k = 0; k < 4; k++) begin
        flit[64*k +: 64] = tx_previous[lane_index[k]];
        flit[256 + 64*k +: 64] = phy_tx_data[64*lane_index[k] +: 64];
      end
      flit_now = 1;
    end
    for (int l = 0; l < LANES; l++)
      tx_previous[l] = phy_tx_data[64*l +: 64];
    if (flit_now && flit[1:0] == TYPE_PAYLOAD && flit[7:3] == 5'd0 && payload_tagged(flit[479:32], DIR_TO_FAR)
        && flit_crc_good(flit)) begin
      seq = flit[15:8];
      if (tx_seq_valid && !(8'(seq - tx_newest) >= 8'd1 && 8'(seq - tx_newest) <= 8'd64) && !tx_replaying)
        replays_on_wire++;
      tx_replaying = tx_seq_valid && !(8'(seq - tx_newest) >= 8'd1 && 8'(seq - tx_newest) <= 8'd64);
      if (tx_replaying)
        tx_replayed = seq;
      else
        tx_newest = seq;
      tx_seq_valid = 1;
      freed_flit_out(seq);

      // an ack more than a window behind the newest flit has been overtaken by acks that were not
      // counted, from damaged flits or from a training
      if (ack_active_valid && 8'(tx_newest - ack_active.ack) > 8'd64)
        ack_active_valid = 0;
      if (ack_active_valid && 8'(ack_active.ack - seq) <= 8'd63)
        fail($sformatf("payload flit seq %0d sent %0d cycles after ack %0d reached the pins, more than %0d",
                       seq, cycle - ack_active.pins, ack_active.ack, ack_active.limit));
    end
  end

  // the near end's accepts become safe again once its link is up
  always @(posedge core_clk)
    if (dut_accepts_droppable && ctrl_link_up === 1'b1 && !awaiting_link)
      dut_accepts_droppable <= 0;

  // the far end drops whatever it held at its own link initialisation
  int far_inits_seen = 0;
  bit far_init_expected = 1;

  always @(posedge core_clk) begin
    if (far.link_inits != far_inits_seen) begin
      far_inits_seen = far.link_inits;
      if (far_init_expected) begin
        from_far.mark_all_droppable();
        to_far.mark_all_droppable();
      end else if (core_checked)
        fail("far end initialised its link state without a reset of either end");
    end
  end

  // helpers
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    bit error;
    apb.write(address, data, error);
    regs.check_write(address, error);
    if (!error)
      regs.note_write(address, data);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    apb.read(address, data, error);
    regs.check_read(address, data, error);
  endtask

  task automatic apb_check(logic [11:0] address);
    logic [31:0] data;
    apb_read(address, data);
  endtask

  task automatic start_up(logic [7:0] lane_disable = 8'h00, logic [31:0] ctrl = 32'h1,
                          logic [31:0] replay_margin = 32'd64);
    core_rst_n = 0;
    apb_preset_n = 0;
    far_rst_n = 0;
    repeat (4) @(posedge apb_pclk);
    apb_preset_n = 1;
    repeat (4) @(posedge apb_pclk);
    apb_checked = 1;
    apb_check(REG_ID);
    if (lane_disable != 0)
      apb_write(REG_LANE_DISABLE, {24'd0, lane_disable});
    if (ctrl != 32'h1)
      apb_write(REG_CTRL, ctrl);
    if (replay_margin != 32'd64)
      apb_write(REG_REPLAY_TIMER, replay_margin);
    @(negedge core_clk);
    core_rst_n = 1;
    far_rst_n = 1;
    wait_cycles(RESET_EXIT_EDGES + 2);
    core_checked = 1;
  endtask

  task automatic wait_link(int limit, string what);
    longint start;
    start = cycle;
    while (!(ctrl_link_up === 1'b1 && far.training_done && far.link_up)) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("link not up after %0d cycles (%s)", limit, what));
        finish_run();
      end
    end
    note($sformatf("link up after %0d cycles (%s), lanes %02h, %s width, far round trip %0d", cycle - start,
                   what, far.lane_set, far.half_width ? "half" : "full", far.round_trip));
    check_round_trip();
  endtask

  task automatic drain(int limit = 4000);
    longint start;
    to_far_on = 0;
    from_far_on = 0;
    start = cycle;
    wait_cycles(4);
    while (to_far.outstanding() > 0 || from_far.outstanding() > 0) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("traffic did not drain in %0d cycles: %0d to far, %0d from far outstanding", limit,
                       to_far.outstanding(), from_far.outstanding()));
        return;
      end
    end
  endtask

  task automatic measure(int window, output int tx_per_kcycle, output int rx_per_kcycle);
    longint tx_start;
    longint rx_start;
    tx_start = to_far_handshakes;
    rx_start = from_far_deliveries;
    wait_cycles(window);
    tx_per_kcycle = int'((to_far_handshakes - tx_start) * 1000 / window);
    rx_per_kcycle = int'((from_far_deliveries - rx_start) * 1000 / window);
  endtask

  task automatic expect_lanes(logic [7:0] lanes, bit half);
    if (far.lane_set != lanes || far.half_width != half)
      fail($sformatf("link on lanes %02h %s width, expected %02h %s width", far.lane_set,
                     far.half_width ? "half" : "full", lanes, half ? "half" : "full"));
  endtask

  task automatic expect_at_least(string what, int value, int limit);
    if (value < limit)
      fail($sformatf("%s is %0d, below %0d", what, value, limit));
    else
      note($sformatf("%s is %0d (at least %0d)", what, value, limit));
  endtask

  task automatic expect_at_most(string what, int value, int limit);
    if (value > limit || value < 0)
      fail($sformatf("%s is %0d, above %0d", what, value, limit));
    else
      note($sformatf("%s is %0d (at most %0d)", what, value, limit));
  endtask

  task automatic check_status(logic [7:0] lanes, bit half, int fallback = -1);
    logic [31:0] data;
    apb_read(REG_STATUS, data);
    if (data[0] !== 1'b1 || data[1] !== half || data[15:8] !== lanes || data[6:4] !== PHASE_ACTIVE)
      fail($sformatf("STATUS reads %08h with the link up on lanes %02h", data, lanes));
    if (fallback >= 0 && data[25:24] != 2'(fallback))
      fail($sformatf("STATUS fallback level %0d, expected %0d", data[25:24], fallback));
  endtask

  task automatic check_core_read_in_reset(logic [31:0] data, bit error, int waited);
    if (waited > APB_CORE_PCLKS)
      fail($sformatf("core register access at a core reset took %0d wait states", waited));
    if (error && data !== 32'd0)
      fail("core register read with pslverr did not return 0");
  endtask

  task automatic check_counters_clear(int retrains = 0);
    logic [31:0] data;
    apb_read(REG_CRC_ERRORS, data);
    if (data !== 32'd0)
      fail($sformatf("CRC_ERRORS reads %08h after a clean training", data));
    apb_read(REG_REPLAYS, data);
    if (data !== 32'd0)
      fail($sformatf("REPLAYS reads %08h after a clean training", data));
    apb_read(REG_RETRAINS, data);
    if (data !== 32'(retrains))
      fail($sformatf("RETRAINS reads %08h after %0d trainings since the reset", data, retrains + 1));
  endtask

  task automatic check_round_trip();
    logic [31:0] data;
    apb_read(REG_ROUND_TRIP, data);
    if (data !== 32'(near_round_trip))
      fail($sformatf("ROUND_TRIP reads %0d, expected %0d from the markers at the pins", data, near_round_trip));
    else
      note($sformatf("ROUND_TRIP reads %0d from %0d samples on lane %0d", data, round_trip_samples, round_trip_lane));
  endtask

  task automatic wait_link_down(int limit, string what);
    longint start;
    start = cycle;
    while (ctrl_link_up !== 1'b0) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("ctrl_link_up still high after %0d cycles (%s)", limit, what));
        return;
      end
    end
  endtask

  task automatic wait_near_training(int trainings, int limit, string what);
    longint start;
    start = cycle;
    while (near_trainings == trainings) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("near end started no training in %0d cycles (%s)", limit, what));
        finish_run();
      end
    end
  endtask

  // the replay of the last corrupted payload carried a newer ack than the original
  task automatic check_refreshed();
    logic [7:0] seq;
    logic [7:0] ack;
    int unsigned index;
    seq = down.last_corrupted_word[15:8];
    ack = down.last_corrupted_word[23:16];
    index = down.last_corrupted_word[63:32];
    if (!far.accepted_ack.exists(index))
      fail($sformatf("payload %0d (seq %0d) was never accepted after its corruption", index, seq));
    else if (far.accepted_ack[index] == ack)
      fail($sformatf("payload seq %0d was replayed with its original ack %0d", seq, ack));
    else
      note($sformatf("payload seq %0d sent with ack %0d, replayed with ack %0d", seq, ack,
                     far.accepted_ack[index]));
  endtask

  task automatic wait_until_training(int trainings, int limit, string what);
    longint start;
    start = cycle;
    while (far.trainings_started == trainings) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("no training started in %0d cycles (%s)", limit, what));
        finish_run();
      end
    end
  endtask

  function automatic int flight_down(int lane);
    return down.flight + down.skew[lane] + 1 + (down.bit_offset[lane] > 0 ? 1 : 0);
  endfunction

  function automatic int flight_up(int lane);
    return up.flight + up.skew[lane] + 1 + (up.bit_offset[lane] > 0 ? 1 : 0);
  endfunction

  // lowest of the enabled lanes whose far markers arrive last
  function automatic int latest_up_lane(logic [7:0] enabled);
    int lane;
    lane = -1;
    for (int l = 0; l < LANES; l++)
      if (enabled[l] === 1'b1 && (lane < 0 || flight_up(l) > flight_up(lane)))
        lane = l;
    return lane < 0 ? 0 : lane;
  endfunction

  // 1,734 + 5L, with L 8 cycles of pipeline plus the latest flight of either direction
  function automatic int retrain_latency();
    int latest;
    latest = 0;
    for (int l = 0; l < LANES; l++) begin
      if (flight_down(l) > latest)
        latest = flight_down(l);
      if (flight_up(l) > latest)
        latest = flight_up(l);
    end
    return 8 + latest;
  endfunction

  function automatic int retrain_bound();
    int latest;
    latest = 0;
    for (int l = 0; l < LANES; l++) begin
      if (flight_down(l) > latest)
        latest = flight_down(l);
      if (flight_up(l) > latest)
        latest = flight_up(l);
    end
    return 1734 + 5 * retrain_latency();
  endfunction

  task automatic set_skew(int lane, int cycles);
    up.skew[lane] = cycles;
    down.skew[lane] = cycles;
  endtask

  // after a change to the wire both ends retrain at once, so that neither counts the damage as
  // replay failures and falls back to four lanes
  task automatic retrain_both();
    far.retrain_request = 1;
    request_retrain();
  endtask

  task automatic request_retrain();
    apb_write(REG_RETRAIN, 32'h1);
  endtask

  task automatic wait_retrain(int limit, string what);
    longint start;
    int trainings;
    start = cycle;
    trainings = far.trainings_completed;
    while (far.trainings_completed == trainings) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("no retrain completed in %0d cycles (%s)", limit, what));
        return;
      end
    end
    wait_link(limit, what);
  endtask

  // sustained traffic at full width, then at half width
  task automatic run_workload();
    int tx;
    int rx;
    int held;
    start_up();
    wait_link(6000, "first training");
    far_init_expected = 0;
    to_far_on = 1;
    from_far_on = 1;
    wait_cycles(300);
    latency_clear();
    latency_on = 1;
    measure(4000, tx, rx);
    latency_on = 0;
    $display("FIGURE full_tx_flits_per_kcycle %0d", tx);
    $display("FIGURE full_rx_flits_per_kcycle %0d", rx);
    $display("FIGURE rx_latency_cycles %0d", rx_latency_max);
    $display("FIGURE tx_latency_cycles %0d", tx_latency_max);
    expect_at_least("full width transmit flits per 1,000 cycles", tx, 1000);
    expect_at_least("full width receive flits per 1,000 cycles", rx, 1000);
    expect_at_most("receive latency", rx_latency_max, RX_LATENCY_LIMIT);
    expect_at_most("transmit latency", tx_latency_max, TX_LATENCY_LIMIT);
    if (rx_latency_min != rx_latency_max || tx_latency_min != tx_latency_max)
      fail($sformatf("latency varies: receive %0d to %0d, transmit %0d to %0d", rx_latency_min,
                     rx_latency_max, tx_latency_min, tx_latency_max));

    // A far end that grants more than 127 credits ahead breaks the credit rule. At full rate the
    // near end holds a payload in its input register when the field arrives, and it must keep it,
    // since (C - payloads_sent) mod 256 then lies above 127.
    far.credit_overgrant = 130;
    wait_cycles(300);
    held = to_far.outstanding();
    wait_cycles(500);
    if (held == 0 || to_far.outstanding() != held)
      fail($sformatf("credit field 130 too high: %0d payloads held after 300 cycles and %0d after 800",
                     held, to_far.outstanding()));
    else
      note($sformatf("credit field 130 too high: %0d payloads held and none sent", held));
    far.credit_overgrant = 0;
    wait_cycles(300);

    // lane 7 disabled, so the retrain ends at half width on lanes 0 to 3
    apb_write(REG_LANE_DISABLE, 32'h80);
    request_retrain();
    wait_retrain(4000, "retrain to half width");
    expect_lanes(8'h0F, 1);
    check_status(8'h0F, 1);
    wait_cycles(300);
    measure(3000, tx, rx);
    $display("FIGURE half_tx_flits_per_kcycle %0d", tx);
    $display("FIGURE half_rx_flits_per_kcycle %0d", rx);
    expect_at_least("half width transmit flits per 1,000 cycles", tx, 500);
    expect_at_least("half width receive flits per 1,000 cycles", rx, 500);
    drain();
  endtask

  // a restart at either of the last two edges before the level returns to 0
  localparam int KEEP_CYCLES = FALLBACK_CLEAR_CYCLES - 2;

  // lane status low for 8 cycles from edge first, or from the next edge, and the restart it causes
  task automatic lane_status_drop(int lane, longint first, output longint dropped, output longint restarted);
    int restarts;
    restarts = near_restarts;
    @(negedge core_clk);
    while (cycle < first)
      @(negedge core_clk);
    dropped = cycle;
    phy_rx_lane_ok[lane] = 0;
    repeat (8) @(negedge core_clk);
    phy_rx_lane_ok[lane] = 1;
    while (near_restarts == restarts) begin
      @(posedge core_clk);
      if (cycle - dropped > 200) begin
        fail($sformatf("no restart within 200 cycles of the drop of lane %0d status", lane));
        finish_run();
      end
    end
    restarted = near_restart;
  endtask

  // corrupted flits both ways, lost naks, bad flits and a replay failure
  task automatic run_crc_replay();
    int naks;
    int replays;
    int crc_errors;
    int trainings;
    int recovery;
    int round_trip;
    int unsigned lost_index;
    logic [7:0] lost_seq;
    longint lost_cycle;
    longint dropped;
    longint restarted;
    longint entry;
    int status_latency;
    logic [31:0] data;
    start_up(8'h00, 32'h1, 32'd300);
    wait_link(6000, "first training");
    far_init_expected = 0;
    check_counters_clear();
    to_far_on = 1;
    from_far_on = 1;
    wait_cycles(300);

    // one payload each way
    naks = far.naks_sent;
    down.corrupt_mode = down.CORRUPT_PAYLOADS;
    down.corrupt_count = 1;
    wait_cycles(300);
    if (far.naks_sent != naks + 1)
      fail($sformatf("far end sent %0d naks for one corrupted payload", far.naks_sent - naks));
    naks = far.naks_received;
    replays = far.replays;
    up.corrupt_mode = up.CORRUPT_PAYLOADS;
    up.corrupt_count = 1;
    wait_cycles(300);
    if (far.naks_received != naks + 1 || far.replays != replays + 1)
      fail($sformatf("near end answered one corrupted payload with %0d naks, %0d replays",
                     far.naks_received - naks, far.replays - replays));

    // every single bit of the CRC field and of the header, each in its own payload
    for (int b = 0; b < 64; b++) begin
      naks = far.naks_received;
      up.flit_flip = '0;
      up.flit_flip[b < 32 ? 480 + b : b - 32] = 1'b1;
      up.corrupt_mode = up.CORRUPT_PAYLOADS;
      up.corrupt_count = 1;
      wait (up.corrupt_mode == up.CORRUPT_OFF);
      wait_cycles(90);
      if (far.naks_received != naks + 1)
        fail($sformatf("near end answered a payload with %s bit %0d flipped with %0d naks",
                       b < 32 ? "CRC" : "header", b % 32, far.naks_received - naks));
    end
    up.flit_flip = '0;

    // the far end's nak is lost, so the near end's replay timer must recover, no sooner than
    // REPLAY_TIMER after the last ack progress and no later than a round trip after that
    apb_read(REG_ROUND_TRIP, data);
    round_trip = int'(data[15:0]);
    up.corrupt_mode = up.CORRUPT_NAK;
    up.corrupt_count = 1;
    down.corrupt_mode = down.CORRUPT_PAYLOADS;
    down.corrupt_count = 1;
    wait (down.corrupt_mode == down.CORRUPT_OFF);
    lost_index = down.last_corrupted_word[63:32];
    lost_cycle = far.cycle;
    wait_cycles(1200);
    if (up.corrupt_mode != up.CORRUPT_OFF)
      fail("no nak from the far end to lose");
    recovery = far.accepted_cycle.exists(lost_index) ? int'(far.accepted_cycle[lost_index] - lost_cycle) : -1;
    note($sformatf("lost nak recovered in %0d cycles, round trip %0d, margin 300", recovery, round_trip));
    if (recovery < 300 || recovery > round_trip + 300 + 100)
      fail($sformatf("replay timer recovered a lost nak in %0d cycles, round trip %0d and margin 300",
                     recovery, round_trip));

    // the near end's nak is lost, so the far end's timer recovers
    replays = far.timer_replays;
    down.corrupt_mode = down.CORRUPT_NAK;
    down.corrupt_count = 1;
    up.corrupt_mode = up.CORRUPT_PAYLOADS;
    up.corrupt_count = 1;
    wait_cycles(1200);
    if (down.corrupt_mode != down.CORRUPT_OFF)
      fail("no nak from the near end to lose");
    if (far.timer_replays != replays + 1)
      fail($sformatf("far end replay timer fired %0d times for one lost nak", far.timer_replays - replays));

    // an all-zero and an all-one flit must both be rejected
    naks = far.naks_received;
    far.bad_flit_pattern = '0;
    far.insert_bad_flits = 1;
    wait_cycles(200);
    if (far.naks_received != naks + 1)
      fail("the all-zero flit was not answered with a nak");
    naks = far.naks_received;
    far.bad_flit_pattern = '1;
    far.insert_bad_flits = 1;
    wait_cycles(200);
    if (far.naks_received != naks + 1)
      fail("the all-one flit was not answered with a nak");

    // a good CRC with type 2'b00 or 2'b11 is a bad flit too, but not a CRC error
    for (int i = 0; i < 2; i++) begin
      naks = far.naks_received;
      far.bad_flit_pattern = seal_flit({448'd0, make_header(i == 0 ? 2'b00 : 2'b11, 1'b0, 8'd0, 8'd0, 8'd0)});
      far.insert_bad_flits = 1;
      wait_cycles(200);
      if (far.naks_received != naks + 1)
        fail($sformatf("the flit of type %0d with a good CRC was not answered with a nak", i == 0 ? 0 : 3));
    end
    apb_read(REG_CRC_ERRORS, data);
    if (data[15:0] != 16'(up.corrupted + 2))
      fail($sformatf("CRC_ERRORS reads %0d, %0d flits were corrupted", data[15:0], up.corrupted + 2));
    // every corrupted payload from the near end costs it one replay, by nak or by timer
    apb_read(REG_REPLAYS, data);
    if (data[15:0] != 16'(down.corrupted_payloads))
      fail($sformatf("REPLAYS reads %0d after %0d corrupted payloads", data[15:0], down.corrupted_payloads));

    // three replays of one payload without progress, then a nak that also acknowledges: the
    // far end naks at once while its acks wait, so the nak is the first header to free entries
    trainings = near_trainings;
    far.nak_delay = 0;
    lost_seq = 8'(far.expected + 8'd40);
    down.corrupt_seq = lost_seq;
    down.corrupt_mode = down.CORRUPT_SEQ;
    down.corrupt_count = 3;
    wait (down.corrupt_mode == down.CORRUPT_OFF);
    wait_cycles(4);
    down.corrupt_seq = 8'(lost_seq + 8'd1);
    down.corrupt_mode = down.CORRUPT_SEQ;
    down.corrupt_count = 1;
    wait_cycles(2000);
    far.nak_delay = HEADER_DELAY;
    if (down.corrupt_mode != down.CORRUPT_OFF)
      fail("the payload after the thrice-lost one was never sent");
    if (near_trainings != trainings)
      fail("a nak that acknowledged entries counted as a fourth replay without progress");

    // every payload corrupted until the near end gives up on replays and retrains
    trainings = near_trainings;
    down.corrupt_mode = down.CORRUPT_PAYLOADS;
    down.corrupt_count = 1000000;
    wait_near_training(trainings, 6000, "retrain after replay failures");
    down.corrupt_mode = down.CORRUPT_OFF;
    wait_retrain(4000, "retrain after replay failures");
    if (near_trainings != trainings + 1)
      fail($sformatf("%0d near-end trainings after the replay failures, expected one", near_trainings - trainings));
    if (near_mask != 8'h0F)
      fail($sformatf("near end advertised %02h after replay failures with no failing lane, expected 0f", near_mask));
    expect_lanes(8'h0F, 1);
    check_status(8'h0F, 1, 1);
    apb_read(REG_RETRAINS, data);
    if (data[15:0] != 16'd1)
      fail($sformatf("RETRAINS reads %0d after one retrain", data[15:0]));
    wait_cycles(500);

    // a second replay failure with no failing lane moves to lanes 4 to 7, a third gives up
    far.fallback_enable = 0;
    apb_write(REG_CTRL, 32'h3);
    trainings = near_trainings;
    down.corrupt_mode = down.CORRUPT_PAYLOADS;
    down.corrupt_count = 1000000;
    wait_near_training(trainings, 6000, "second replay failure");
    down.corrupt_mode = down.CORRUPT_OFF;
    wait_retrain(6000, "retrain to lanes 4 to 7");
    expect_lanes(8'hF0, 1);
    check_status(8'hF0, 1, 2);
    wait_cycles(500);
    trainings = near_trainings;
    down.corrupt_mode = down.CORRUPT_PAYLOADS;
    down.corrupt_count = 1000000;
    wait_near_training(trainings, 6000, "third replay failure");
    down.corrupt_mode = down.CORRUPT_OFF;
    wait_link_down(4000, "give-up after the third replay failure");
    wait_cycles(100);
    if (phy_lane_enable !== 8'd0)
      fail($sformatf("phy_lane_enable is %02h after the link gave up", phy_lane_enable));
    apb_read(REG_STATUS, data);
    if (data[6:4] !== 3'd7 || data[25:24] !== 2'd3 || data[0] !== 1'b0)
      fail($sformatf("STATUS reads %08h after the link gave up", data));
    apb_read(REG_IRQ_STATUS, data);
    if (data[0] !== 1'b1 || apb_irq !== 1'b1)
      fail($sformatf("IRQ_STATUS reads %08h and apb_irq is %b after the link gave up", data, apb_irq));
    apb_write(REG_IRQ_STATUS, 32'h1);
    apb_read(REG_IRQ_STATUS, data);
    repeat (2) @(posedge apb_pclk);
    if (data[0] !== 1'b0 || apb_irq !== 1'b0)
      fail($sformatf("IRQ_STATUS reads %08h and apb_irq is %b after a write of 1", data, apb_irq));

    // a RETRAIN request returns the level to 0, and nothing is lost
    request_retrain();
    wait_link(12000, "retrain after give-up");
    expect_lanes(8'hFF, 0);
    check_status(8'hFF, 0, 0);
    wait_cycles(500);

    // the level returns to 0 after 65,536 cycles of ACTIVE with no replay failure, so the next
    // failure falls back to lanes 0 to 3 again
    trainings = near_trainings;
    down.corrupt_mode = down.CORRUPT_PAYLOADS;
    down.corrupt_count = 1000000;
    wait_near_training(trainings, 6000, "replay failure before the wait");
    down.corrupt_mode = down.CORRUPT_OFF;
    wait_retrain(6000, "retrain to lanes 0 to 3");
    check_status(8'h0F, 1, 1);

    // A restart after 65,534 cycles in ACTIVE keeps the level. The specification gives no latency
    // from phy_rx_lane_ok to the restart, so a first drop measures it, and the second is timed
    // from the entry to ACTIVE of the training that the first one started.
    lane_status_drop(0, 0, dropped, restarted);
    status_latency = int'(restarted - dropped);
    wait_retrain(6000, "retrain after a drop of lane 0 at level 1");
    expect_lanes(8'h0F, 1);
    check_status(8'h0F, 1, 1);
    entry = near_active_entry;
    if (entry < 0)
      fail("the entry to ACTIVE is not known from the markers at the pins");
    else begin
      lane_status_drop(0, entry + KEEP_CYCLES - status_latency, dropped, restarted);
      note($sformatf("lane 0 status dropped at edge %0d, %0d edges before the restart at %0d, %0d cycles after the entry to ACTIVE at %0d",
                     dropped, status_latency, restarted, restarted - entry, entry));
      if (restarted - entry < KEEP_CYCLES || restarted - entry >= FALLBACK_CLEAR_CYCLES)
        fail($sformatf("restart %0d cycles after the entry to ACTIVE, outside %0d to %0d", restarted - entry,
                       KEEP_CYCLES, FALLBACK_CLEAR_CYCLES - 1));
      wait_retrain(6000, "retrain just before the level returns to 0");
      expect_lanes(8'h0F, 1);
      check_status(8'h0F, 1, 1);
    end
    wait_cycles(FALLBACK_CLEAR_CYCLES + 200);
    check_status(8'h0F, 1, 0);
    trainings = near_trainings;
    down.corrupt_mode = down.CORRUPT_PAYLOADS;
    down.corrupt_count = 1000000;
    wait_near_training(trainings, 6000, "replay failure after the wait");
    down.corrupt_mode = down.CORRUPT_OFF;
    wait_retrain(6000, "retrain after the level returned to 0");
    expect_lanes(8'h0F, 1);
    check_status(8'h0F, 1, 1);
    drain();
  endtask

  // status of a lane falls on a lane in use, at either end
  task automatic run_lane_drop();
    int tx;
    int rx;
    logic [31:0] data;
    start_up();
    wait_link(6000, "first training");
    far_init_expected = 0;
    to_far_on = 1;
    from_far_on = 1;
    wait_cycles(300);
    phy_rx_lane_ok[2] = 0;
    wait_retrain(4000, "near end loses lane 2");
    expect_lanes(8'h1B, 1);
    check_status(8'h1B, 1, 0);
    if (near_mask != 8'hFB)
      fail($sformatf("near end advertised %02h without lane 2, expected fb", near_mask));
    wait_cycles(300);
    measure(2000, tx, rx);
    expect_at_least("transmit flits per 1,000 cycles without lane 2", tx, 500);
    expect_at_least("receive flits per 1,000 cycles without lane 2", rx, 500);

    // lane 2 returns quietly, then the far end loses lane 1
    phy_rx_lane_ok[2] = 1;
    wait_cycles(500);
    expect_lanes(8'h1B, 1);
    far_rx_lane_ok[1] = 0;
    wait_retrain(4000, "far end loses lane 1");
    expect_lanes(8'h1D, 1);
    check_status(8'h1D, 1, 0);
    apb_read(REG_STATUS, data);
    if (data[23:16] !== 8'hFD)
      fail($sformatf("STATUS far good mask %02h, expected fd", data[23:16]));
    wait_cycles(300);
    drain();
  endtask

  // a replayed flit carries the ack and credit of its own time
  // acks held back until a replay starts, by the timer or by a nak that names the held-back ack, then
  // let through at once, so that they free entries well ahead of the replay pointer
  task automatic ack_jump_in_replay(bit nak_started, string what);
    int ahead;
    int naks;
    int replays;
    int trainings;
    longint start;
    ahead = acks_ahead;
    naks = far.naks_sent;
    replays = replays_on_wire;
    trainings = near_trainings;
    far.header_delay = 220;
    wait_cycles(40);
    if (nak_started) begin
      far.nak_ack_lags = 1;
      down.corrupt_mode = down.CORRUPT_PAYLOADS;
      down.corrupt_count = 1;
    end
    start = cycle;
    while (replays_on_wire == replays && cycle - start < 1000)
      @(posedge core_clk);
    far.header_delay = HEADER_DELAY;
    far.nak_ack_lags = 0;
    if (replays_on_wire == replays)
      fail($sformatf("%s: no replay with the acks held back", what));
    else if (nak_started && far.naks_sent == naks)
      fail($sformatf("%s: the replay came before the nak", what));
    wait_cycles(600);
    if (acks_ahead == ahead)
      fail($sformatf("%s: no ack arrived ahead of the replay", what));
    if (near_trainings != trainings)
      fail($sformatf("%s: the held-back acks led to a retrain", what));
  endtask

  task automatic run_ack_refresh();
    int corrupted;
    int duplicates;
    start_up();
    wait_link(6000, "first training");
    far_init_expected = 0;
    to_far_on = 1;
    from_far_on = 1;
    wait_cycles(300);
    for (int i = 0; i < 6; i++) begin
      down.corrupt_mode = down.CORRUPT_PAYLOADS;
      down.corrupt_count = 1;
      wait_cycles(250 + 37 * i);
      check_refreshed();
    end

    // a lost nak holds the replay back for a whole timer period
    up.corrupt_mode = up.CORRUPT_NAK;
    up.corrupt_count = 1;
    down.corrupt_mode = down.CORRUPT_PAYLOADS;
    down.corrupt_count = 1;
    wait_cycles(1200);
    check_refreshed();
    corrupted = down.corrupted;
    if (far.crc_errors != corrupted)
      fail($sformatf("far end saw %0d CRC errors for %0d corrupted flits: a replay failed its CRC",
                     far.crc_errors, corrupted));
    if (far.far_credit_steps_back != 0)
      fail($sformatf("near end credit count stepped back %0d times", far.far_credit_steps_back));
    if (far.far_ack_steps_back != 0)
      fail($sformatf("near end ack stepped back %0d times", far.far_ack_steps_back));
    if (far.naks_sent < 6)
      fail($sformatf("far end sent only %0d naks", far.naks_sent));
    if (near_trainings != 1)
      fail($sformatf("%0d replays with ack progress between them led to a retrain", far.naks_sent));
    // acks held back past the replay timer: the near end's timer replays, and the acks for the
    // replayed entries arrive while the replay runs
    duplicates = far.duplicates;
    far.header_delay = 220;
    wait_cycles(1500);
    far.header_delay = HEADER_DELAY;
    wait_cycles(500);
    if (far.duplicates == duplicates)
      fail("acks held back for 220 cycles brought no timer replay");
    if (near_trainings != 1)
      fail("acks held back for 220 cycles led to a retrain");
    ack_jump_in_replay(0, "full width, timer replay");
    ack_jump_in_replay(1, "full width, nak replay");
    drain();
    if (far.far_credit_steps_back != 0 || far.far_ack_steps_back != 0)
      fail("near end credit or ack stepped back while draining");
    checks.held_payload(0);
  endtask

  // core reset alone at several phases, with the far end running on
  task automatic run_core_reset();
    real phase_fraction [4] = '{0.2, 0.5, 0.85, 0.5};
    // The fourth reset is held longer, because with 15 cycles its restart from IDLE falls just after a
    // marker slot, and the marker decided in IDLE then reaches the newly enabled lanes with count 1.
    int hold_cycles [4] = '{12, 13, 14, 20};
    int inits;
    int trainings_at_reset;
    longint reset_edge;
    logic [31:0] data;
    bit error;
    start_up();
    wait_link(6000, "first training");
    far_init_expected = 0;
    for (int round = 0; round < 4; round++) begin
      to_far_on = 1;
      from_far_on = 1;
      wait_cycles(400 + 53 * round);
      inits = far.link_inits;

      // the far end abandons the first training after the third reset
      if (round == 2)
        far.fail_next_training = 1;

      // After the fourth, a DONE marker follows each far MASK or DONE marker by two cycles, so this end
      // enters ACTIVE one cycle after DONE, before its initialisation has cleared the header state.
      far.done_copies = round == 3;
      if (round == 1) begin
        apb_write(REG_CREDIT_INIT, 32'd24);
        far.drain_interval = 3;
      end else
        far.drain_interval = 1;
      // The fourth reset acts at the edge that checks a corrupted far flit, S + 3 = P + 6 with P the
      // edge at which the PHY samples it, so that the reset meets a nak request.
      if (round == 3) begin
        up.corrupt_mode = up.CORRUPT_PAYLOADS;
        up.corrupt_count = 1;
        wait (up.corrupt_mode == up.CORRUPT_OFF);
        reset_edge = cycle + flight_up(up.header_lane) + CHECK_DELAY - (RESET_ENTRY_EDGES - 1);
        @(negedge core_clk);
        while (cycle < reset_edge)
          @(negedge core_clk);
      end else begin
        @(posedge core_clk);
        #(period_ns * phase_fraction[round]);
      end
      to_far.mark_all_droppable();
      from_far.mark_all_droppable();
      dut_accepts_droppable = 1;
      far_init_expected = 1;
      if (round == 0)
        scan_mode = 1;
      core_rst_n = 0;
      trainings_at_reset = near_trainings;
      note($sformatf("core reset asserted at %0.2f of the cycle%s", phase_fraction[round],
                     round == 0 ? ", synchronisers bypassed" : ""));
      wait_cycles(hold_cycles[round]);
      @(posedge core_clk);
      #(period_ns * phase_fraction[3 - round]);
      core_rst_n = 1;
      wait_cycles(4);
      scan_mode = 0;

      // an access in the first pclk after the reset ends
      @(posedge apb_pclk);
      apb.access(0, REG_STATUS, '0, data, error, 1);
      if (error && data !== 32'd0)
        fail("core register read with pslverr did not return 0");
      if (!error && data[0])
        fail("STATUS shows the link up right after a core reset");
      // that training fails, since this end sends no DONE marker, and the next one has no copies
      if (round == 3) begin
        wait (!first_flit_due);
        far.done_copies = 0;
      end
      wait_link(round >= 2 ? 16000 : 6000, "training after core reset");
      if (far.link_inits == inits)
        fail("far end did not initialise its link state after the core reset");
      far_init_expected = 0;
      wait_cycles(600);
      if (far.first_far_credit != 8'(regs.credit_init))
        fail($sformatf("near end granted %0d credits at initialisation, CREDIT_INIT is %0d",
                       far.first_far_credit, regs.credit_init));
      check_counters_clear(near_trainings - trainings_at_reset - 1);
    end
    if (first_flits_checked < 5)
      fail($sformatf("%0d first flits after a core reset checked, expected 5", first_flits_checked));
    drain();
  endtask

  // two bits of lane 5 stuck at the marker's values after lock, far end to near end only
  task automatic run_lane_stuck();
    int tx;
    int rx;
    int trainings;
    longint stuck_cycle;
    longint start;
    start_up();
    wait_link(6000, "first training");
    far_init_expected = 0;
    far.fallback_enable = 0;
    to_far_on = 1;
    from_far_on = 1;
    wait_cycles(300);
    trainings = far.trainings_started;
    stuck_cycle = cycle;
    up.stuck_mask[5] = 64'h3;
    up.stuck_value[5] = {62'd0, MARKER_SYNC[1:0]};
    wait_until_training(trainings, 8000, "retrain after lane 5 sticks");
    start = far.training_start;
    wait_retrain(retrain_bound() + 200, "retrain without lane 5");
    note($sformatf("lane 5 stuck at cycle %0d, retrain started at %0d and completed at %0d",
                   stuck_cycle, start, far.completed_cycle));
    expect_lanes(8'h0F, 1);
    check_status(8'h0F, 1, 0);
    if (near_mask != 8'hDF)
      fail($sformatf("near end advertised %02h with lane 5 stuck, expected df", near_mask));
    wait_cycles(300);
    measure(2000, tx, rx);
    expect_at_least("transmit flits per 1,000 cycles without lane 5", tx, 500);
    expect_at_least("receive flits per 1,000 cycles without lane 5", rx, 500);

    // each lane in turn sticks from the start of a training, and only that lane is dropped;
    // the bits stick once both ends train, so that no replay failure starts a fallback
    up.stuck_mask[5] = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      trainings = near_trainings;
      retrain_both();
      wait_near_training(trainings, 2000, $sformatf("retrain with lane %0d stuck", lane));
      up.stuck_mask[lane] = 64'h3;
      up.stuck_value[lane] = {62'd0, MARKER_SYNC[1:0]};
      wait_retrain(4000, $sformatf("retrain with lane %0d stuck", lane));
      if (near_mask != ~(8'd1 << lane))
        fail($sformatf("near end advertised %02h with lane %0d stuck", near_mask, lane));
      expect_lanes(lowest_four(~(8'd1 << lane)), 1);
      up.stuck_mask[lane] = '0;
      wait_cycles(200);
    end
    retrain_both();
    wait_retrain(4000, "retrain with every lane clean");
    expect_lanes(8'hFF, 0);
    if (near_mask != 8'hFF)
      fail($sformatf("near end advertised %02h with every lane clean", near_mask));
    checks.late_lock(1);
    drain();
  endtask

  // half width from the first training, full traffic both ways
  task automatic run_half(logic [7:0] lane_disable, logic [7:0] lanes);
    int tx;
    int rx;
    int crc_errors;
    start_up(lane_disable);
    wait_link(6000, "first training");
    far_init_expected = 0;
    expect_lanes(lanes, 1);
    check_status(lanes, 1);
    if (near_mask != ~lane_disable || far.far_mask != ~lane_disable)
      fail($sformatf("near end advertised %02h with LANE_DISABLE %02h", near_mask, lane_disable));
    if (phy_lane_enable !== lanes)
      fail($sformatf("phy_lane_enable is %02h at half width on %02h", phy_lane_enable, lanes));
    to_far_on = 1;
    from_far_on = 1;
    wait_cycles(300);
    measure(3000, tx, rx);
    expect_at_least("half width transmit flits per 1,000 cycles", tx, 500);
    expect_at_least("half width receive flits per 1,000 cycles", rx, 500);

    // single payloads lost both ways at half width, at varied phases of the two-cycle flit,
    // so that naks meet new payloads entering the header stage
    crc_errors = far.crc_errors;
    for (int i = 0; i < 12; i++) begin
      down.corrupt_mode = down.CORRUPT_PAYLOADS;
      down.corrupt_count = 1;
      up.corrupt_mode = up.CORRUPT_PAYLOADS;
      up.corrupt_count = 1;
      wait_cycles(150 + 7 * i);
    end
    if (far.crc_errors - crc_errors != 12)
      fail($sformatf("far end saw %0d CRC errors for 12 corrupted flits at half width", far.crc_errors - crc_errors));
    ack_jump_in_replay(0, "half width, timer replay");
    ack_jump_in_replay(1, "half width, nak replay");

    // scattered lane sets stripe the same way
    for (int i = 0; i < 3; i++) begin
      logic [7:0] disable_mask;
      logic [7:0] scattered [3] = '{8'h93, 8'h2D, 8'h1E};
      disable_mask = scattered[i];
      apb_write(REG_LANE_DISABLE, {24'd0, disable_mask});
      request_retrain();
      wait_retrain(4000, $sformatf("retrain with LANE_DISABLE %02h", disable_mask));
      expect_lanes(lowest_four(~disable_mask), 1);
      if (near_mask != ~disable_mask)
        fail($sformatf("near end advertised %02h with LANE_DISABLE %02h", near_mask, disable_mask));
      wait_cycles(200);
      measure(1000, tx, rx);
      expect_at_least($sformatf("transmit flits per 1,000 cycles on lanes %02h", lowest_four(~disable_mask)), tx, 500);
      expect_at_least($sformatf("receive flits per 1,000 cycles on lanes %02h", lowest_four(~disable_mask)), rx, 500);
    end
    drain();
  endtask

  // skew through the deskew buffer: the envelope's edge, then 48 cycles
  task automatic run_skew_deskew();
    int loop;
    int periods;
    longint tx_start;
    longint rx_start;
    int tx;
    int rx;
    logic [31:0] data;

    // near end on its deskew buffer, so full rate needs X of 48 at most:
    // 17 cycles of flight each way and 14 of far-end turnaround
    up.flight = 2;
    down.flight = 2;
    set_skew(3, 14);
    start_up();
    wait_link(6000, "first training with skew 14");
    far_init_expected = 0;
    expect_lanes(8'hFF, 0);
    apb_read(REG_LANE_DELAY, data);
    if (data[8] !== 1'b1 || data[5:0] != 6'd14)
      fail($sformatf("LANE_DELAY reads %03h with 14 cycles of skew", data[8:0]));
    to_far_on = 1;
    from_far_on = 1;
    wait_cycles(400);
    measure(3000, tx, rx);
    $display("FIGURE envelope_tx_flits_per_kcycle %0d", tx);
    $display("FIGURE envelope_rx_flits_per_kcycle %0d", rx);
    expect_at_least("transmit flits per 1,000 cycles at the envelope's edge", tx, 1000);
    expect_at_least("receive flits per 1,000 cycles at the envelope's edge", rx, 1000);

    // 48 cycles of skew: 64 flits per loop of T = 16 + X cycles
    set_skew(7, 48);
    retrain_both();
    wait_retrain(6000, "retrain with skew 48");
    expect_lanes(8'hFF, 0);
    apb_read(REG_LANE_DELAY, data);
    if (data[8] !== 1'b1 || data[5:0] != 6'd48)
      fail($sformatf("LANE_DELAY reads %03h with 48 cycles of skew", data[8:0]));
    loop = 16 + flight_down(7) + 14 + flight_up(7);
    wait_cycles(6 * loop);
    periods = 12;
    tx_start = to_far_handshakes;
    rx_start = from_far_deliveries;
    wait_cycles(periods * loop);
    tx = int'(to_far_handshakes - tx_start);
    rx = int'(from_far_deliveries - rx_start);
    $display("FIGURE deskew48_tx_flits_per_kcycle %0d", tx * 1000 / (periods * loop));
    $display("FIGURE deskew48_rx_flits_per_kcycle %0d", rx * 1000 / (periods * loop));
    note($sformatf("loop of %0d cycles, stated rate %0d flits per 1,000 cycles", loop, 64000 / loop));
    expect_at_least($sformatf("transmit flits in %0d loops at skew 48", periods), tx, 64 * periods);
    expect_at_least($sformatf("receive flits in %0d loops at skew 48", periods), rx, 64 * periods);
    drain();
  endtask

  // lane 3 disabled survives a core reset, an APB reset leaves the link running, and a far end
  // reset initialises it again
  task automatic run_apb_reset();
    logic [31:0] data;
    bit error;
    int trainings;
    int inits;
    start_up();
    wait_link(6000, "first training");
    far_init_expected = 0;
    to_far_on = 1;
    from_far_on = 1;
    apb_write(REG_LANE_DISABLE, 32'h08);
    apb_write(REG_REPLAY_TIMER, 32'd80);
    request_retrain();
    wait_retrain(4000, "retrain without lane 3");
    expect_lanes(8'h17, 1);
    wait_cycles(300);

    // core reset alone, with accesses in its first pclk and in the first after it
    inits = far.link_inits;
    @(posedge apb_pclk);
    #(pclk_period_ns / 4.0);
    to_far.mark_all_droppable();
    from_far.mark_all_droppable();
    dut_accepts_droppable = 1;
    far_init_expected = 1;
    core_rst_n = 0;
    note("core reset asserted");
    apb.access(1, REG_CREDIT_INIT, 32'd64, data, error, 1);
    regs.check_write(REG_CREDIT_INIT, error);
    regs.note_write(REG_CREDIT_INIT, 32'd64);
    apb.access(0, REG_STATUS, '0, data, error, 1);
    check_core_read_in_reset(data, error, apb.last_wait);
    repeat (3) @(posedge apb_pclk);
    apb.access(0, REG_ROUND_TRIP, '0, data, error, 0);
    if (error !== 1'b1 || data !== 32'd0)
      fail($sformatf("ROUND_TRIP read during core reset gave %08h, pslverr %0d", data, error));
    if (apb.last_wait > APB_SLVERR_PCLKS)
      fail($sformatf("core register read during core reset took %0d wait states", apb.last_wait));
    wait_cycles(20);
    @(negedge apb_pclk);
    core_rst_n = 1;
    @(posedge apb_pclk);
    apb.access(0, REG_STATUS, '0, data, error, 1);
    if (apb.last_wait > 8)
      fail($sformatf("first core read after core reset took %0d wait states", apb.last_wait));
    if (error && data !== 32'd0)
      fail("core register read with pslverr did not return 0");
    apb.access(1, REG_CTRL, 32'h1, data, error, 0);
    regs.check_write(REG_CTRL, error);
    wait_link(6000, "training after core reset");
    far_init_expected = 0;
    if (far.link_inits == inits)
      fail("far end did not initialise its link state after the core reset");
    expect_lanes(8'h17, 1);
    apb_check(REG_LANE_DISABLE);
    apb_check(REG_REPLAY_TIMER);
    apb_check(REG_CREDIT_INIT);
    wait_cycles(300);

    // APB reset alone in mid-traffic
    trainings = far.trainings_started;
    @(posedge apb_pclk);
    #(pclk_period_ns / 3.0);
    apb_preset_n = 0;
    note("APB reset asserted");
    regs.apb_reset();
    repeat (5) @(posedge apb_pclk);
    #(pclk_period_ns / 3.0);
    apb_preset_n = 1;
    note("APB reset released");
    @(posedge apb_pclk);
    apb.access(0, REG_ID, '0, data, error, 1);
    regs.check_read(REG_ID, data, error);
    apb_check(REG_LANE_DISABLE);
    apb_check(REG_CTRL);
    apb.access(0, REG_STATUS, '0, data, error, 0);
    if (error || data[0] !== 1'b1)
      fail($sformatf("STATUS after the APB reset reads %08h, pslverr %0d", data, error));
    wait_cycles(1000);
    if (ctrl_link_up !== 1'b1 || far.trainings_started != trainings)
      fail("the APB reset disturbed the link");

    // far end reset in mid-traffic
    // Lane 0 status glitches in the same cycle, so that the near end retrains at once with a payload
    // still held in its input register. The far end's first flits after the training fail their CRC,
    // and the near end must wait for a good header before it sends that payload.
    far_init_expected = 1;
    to_far.mark_all_droppable();
    from_far.mark_all_droppable();
    @(negedge core_clk);
    far_rst_n = 0;
    phy_rx_lane_ok[0] = 0;
    wait_cycles(4);
    @(negedge core_clk);
    far_rst_n = 1;
    far.bad_flit_pattern = '1;
    far.insert_bad_flits = 6;
    wait_cycles(8);
    phy_rx_lane_ok[0] = 1;
    wait_link(8000, "training after a far end reset");
    far_init_expected = 0;
    if (far.link_inits == 0)
      fail("far end did not initialise its link state after its reset");
    expect_lanes(8'hFF, 0);
    if (far.first_far_credit != 8'(regs.credit_init))
      fail($sformatf("near end granted %0d credits after the far end reset, CREDIT_INIT is %0d",
                     far.first_far_credit, regs.credit_init));
    wait_cycles(300);
    drain();
  endtask

  // latency at bit offsets 0, 1 and 63 and lane delays up to BYPASS_DEPTH - 1, a lane word that
  // straddles two wire words counting one cycle of delay
  task automatic run_offsets();
    int offset_sets [4][8] = '{
      '{0, 0, 0, 0, 0, 0, 0, 0},
      '{1, 1, 1, 1, 1, 1, 1, 1},
      '{63, 63, 63, 63, 63, 63, 63, 63},
      '{0, 1, 63, 0, 1, 63, 0, 1}};
    int skew_sets [4][8] = '{
      '{0, 0, 0, 0, 0, 0, 0, 0},
      '{0, 0, 0, 0, 0, 0, 0, 0},
      '{BYPASS_DEPTH - 1, 0, 0, 0, 0, 0, 0, 0},
      '{BYPASS_DEPTH - 1, BYPASS_DEPTH - 2, 0, 0, 1, BYPASS_DEPTH - 2, BYPASS_DEPTH - 1, 0}};
    start_up();
    wait_link(6000, "first training");
    far_init_expected = 0;
    for (int set = 0; set < 4; set++) begin
      for (int l = 0; l < LANES; l++) begin
        up.bit_offset[l] = offset_sets[set][l];
        up.skew[l] = skew_sets[set][l];
        down.bit_offset[l] = offset_sets[set][(l + 3) % LANES];
        down.skew[l] = skew_sets[set][(l + 3) % LANES];
      end
      if (set > 0) begin
        retrain_both();
        wait_retrain(6000, $sformatf("retrain with offset set %0d", set));
      end
      expect_lanes(8'hFF, 0);
      to_far_on = 1;
      from_far_on = 1;
      wait_cycles(200);
      latency_clear();
      latency_on = 1;
      wait_cycles(600);
      latency_on = 0;
      $display("FIGURE offsets%0d_rx_latency_cycles %0d", set, rx_latency_max);
      $display("FIGURE offsets%0d_tx_latency_cycles %0d", set, tx_latency_max);
      expect_at_most($sformatf("receive latency with offset set %0d", set), rx_latency_max, RX_LATENCY_LIMIT);
      expect_at_most($sformatf("transmit latency with offset set %0d", set), tx_latency_max, TX_LATENCY_LIMIT);
      if (rx_latency_min != rx_latency_max)
        fail($sformatf("receive latency varies from %0d to %0d", rx_latency_min, rx_latency_max));
    end
    drain();

    // every bit offset on both lanes of every slice, four of each a training, idle link
    for (int step = 0; step < 16; step++) begin
      for (int l = 0; l < LANES; l++) begin
        up.bit_offset[l] = (step + 16 * (l / 2) + 8 * (l % 2)) % 64;
        up.skew[l] = 0;
      end
      retrain_both();
      wait_retrain(6000, $sformatf("retrain with bit offsets from %0d", step));
      expect_lanes(8'hFF, 0);
    end
  endtask

  // The far end retrains under traffic with its marker slots a little after the near end's, so the near
  // end's DONE marker moves it to ACTIVE before its next slot and it sends no DONE marker that the near
  // end could meet in DONE. The near end then completes in DONE on the far ACTIVE marker and takes acks
  // until its own ACTIVE marker. No rule ties one end's marker slots to the other's, and either end may
  // retrain on a RETRAIN request, so this far end is legal.
  task automatic run_done_ack();
    int far_slots [2] = '{24, 52};
    string what;
    bit in_done;
    start_up();
    wait_link(6000, "first training");
    far_init_expected = 0;
    to_far_on = 1;
    from_far_on = 1;
    wait_cycles(300);
    for (int i = 0; i < 2; i++) begin
      what = $sformatf("far marker slots %0d cycles on", far_slots[i]);

      // the far end sends flits only, so its new slots show first in the retrain
      far.marker_phase_offset = far_slots[i];
      freed_resent = 0;
      freed_worst = 0;
      freed_watch = 1;
      far.retrain_request = 1;
      wait_retrain(4000, what);
      wait_cycles(300);
      freed_watch = 0;

      // a far DONE marker that acts before the near end decides its own DONE marker cannot end DONE
      in_done = freed_near_done >= 0 && freed_far_active > freed_near_done
                && freed_far_done + MARKER_IN_EDGES < freed_near_done - MARKER_OUT_EDGES;
      if (!in_done)
        fail($sformatf("%s: the near end was not in DONE at the far ACTIVE marker (near DONE marker at %0d, last far DONE marker at %0d, far ACTIVE marker at %0d)",
                       what, freed_near_done, freed_far_done, freed_far_active));
      else if (!freed_first_valid || freed_near_active < 0 || freed_first.pins + freed_first.limit >= freed_near_active + 1)
        fail($sformatf("%s: no ack reached the pins more than the bound before the near end's first flit", what));
      else
        note($sformatf("%s: far ACTIVE marker at %0d with the near end in DONE, ack %0d first at %0d, near ACTIVE marker at %0d, %0d payload flits sent after their entry was freed (latest %0d cycles after its ack)",
                       what, freed_far_active, freed_first.ack, freed_first.pins, freed_near_active, freed_resent,
                       freed_worst));
    end
    drain();
  endtask

  function automatic bit near_restarted_at(longint restart);
    foreach (near_restart_log[i])
      if (near_restart_log[i] == restart)
        return 1;
    return 0;
  endfunction

  // a far marker with phase CHECK and echo 1 on the lane listened to
  bit stale_watch = 0;
  longint stale_arrival = -1;
  logic [63:0] stale_rx_previous [LANES];

  always @(posedge core_clk) begin
    logic [127:0] window;
    int lane;
    lane = latest_up_lane(phy_lane_enable);
    window = {phy_rx_data[64*lane +: 64], stale_rx_previous[lane]};
    for (int l = 0; l < LANES; l++)
      stale_rx_previous[l] = phy_rx_data[64*l +: 64];
    if (stale_watch && stale_arrival < 0)
      for (int o = 0; o < 64; o++)
        if (window[95 - o -: 32] == MARKER_SYNC) begin
          if (window[110 - o -: 3] == PHASE_CHECK && window[126 - o -: 8] == 8'd1)
            stale_arrival = cycle;
          break;
        end
  end

  // retrains from either end while the other is idle, and a far end short of credit
  task automatic run_far_retrain();
    int long_up_flights [4] = '{35, 55, 85, 105};
    int long_down_flights [4] = '{24, 40, 64, 80};
    int far_marker_slots [4] = '{23, 51, 61, 25};
    int tx;
    int rx;
    int trainings;
    longint accepted;
    int overflows;
    logic [31:0] replays;
    logic [31:0] data;
    far.credit_init = 4;
    far.drain_interval = 8;
    start_up();
    wait_link(6000, "first training");
    far_init_expected = 0;

    // credit starvation: four credits, one drained every eight cycles
    to_far_on = 1;
    from_far_on = 1;
    wait_cycles(300);
    measure(2000, tx, rx);
    note($sformatf("starved: %0d transmit and %0d receive flits per 1,000 cycles", tx, rx));
    expect_at_least("transmit flits per 1,000 cycles on four credits drained every 8 cycles", tx, 100);
    expect_at_least("receive flits per 1,000 cycles while the far end is starved", rx, 1000);
    if (far.overflows != 0)
      fail("far end receive buffer overflowed");

    // A far end that grants more than 127 credits ahead breaks the credit rule. The near end's
    // room, (C - payloads_sent) mod 256, then lies above 127 and it must send no new payload.
    far.credit_overgrant = 130;
    wait_cycles(300);
    accepted = far.accepted_total;
    overflows = far.overflows;
    wait_cycles(1000);
    if (far.accepted_total != accepted || far.overflows != overflows)
      fail($sformatf("%0d payloads sent and %0d overflows while the far end granted 130 credits too many",
                     far.accepted_total - accepted, far.overflows - overflows));
    else
      note("no payload sent while the far end granted 130 credits too many");
    far.credit_overgrant = 0;
    wait_cycles(300);
    measure(2000, tx, rx);
    expect_at_least("transmit flits per 1,000 cycles once the credit field is back in the window", tx, 100);

    // an idle link has nothing to replay
    to_far_on = 0;
    from_far_on = 0;
    drain(2000);
    apb_read(REG_REPLAYS, data);
    replays = data;
    trainings = near_trainings;
    wait_cycles(1500);
    apb_read(REG_REPLAYS, data);
    if (data != replays || near_trainings != trainings)
      fail($sformatf("idle link: REPLAYS went from %0d to %0d and %0d trainings started", replays, data,
                     near_trainings - trainings));

    // the far end retrains on its own while the near end has nothing to send
    to_far_on = 0;
    from_far_on = 1;
    wait_cycles(200);
    far.retrain_request = 1;
    wait_retrain(4000, "far end retrain");
    wait_cycles(300);

    // the near end retrains while the far end has nothing to send
    to_far_on = 1;
    from_far_on = 0;
    wait_cycles(200);
    request_retrain();
    wait_retrain(4000, "near end retrain");
    wait_cycles(300);

    // link_enable low leaves the running link alone and holds a training back
    from_far_on = 1;
    apb_write(REG_CTRL, 32'h0);
    trainings = near_trainings;
    wait_cycles(600);
    if (ctrl_link_up !== 1'b1 || near_trainings != trainings)
      fail("clearing CTRL.link_enable disturbed the running link");
    far.retrain_request = 1;
    wait_cycles(1500);
    if (near_trainings != trainings)
      fail("near end started a training with CTRL.link_enable low");
    if (ctrl_link_up !== 1'b0)
      fail("ctrl_link_up high with the restart held in IDLE by CTRL.link_enable");
    apb_write(REG_CTRL, 32'h1);
    wait_retrain(10000, "training once CTRL.link_enable is set again");
    wait_cycles(300);

    // The far end abandons a training in place of its ACTIVE marker and leaves a marker with phase
    // CHECK and echo 1 on the lane listened to. The near end restarts on it, 4 edges after the marker's
    // last bit, and its next round trip holds only samples of far markers that arrive in that training.
    stale_arrival = -1;
    stale_watch = 1;
    far.stale_active_marker = 1;
    far.retrain_request = 1;
    wait_retrain(8000, "retrain after a stale far marker");
    stale_watch = 0;
    if (far.stale_active_marker)
      fail("the far end never came to send its ACTIVE marker");
    else if (stale_arrival < 0)
      fail("the stale far marker never reached the lane listened to");
    else if (!near_restarted_at(stale_arrival + MARKER_IN_EDGES))
      fail($sformatf("the near end did not restart 4 edges after the stale far marker at %0d", stale_arrival));
    else
      note($sformatf("stale far marker at edge %0d, near end restarted at %0d", stale_arrival,
                     stale_arrival + MARKER_IN_EDGES));
    wait_cycles(300);

    // The far end abandons a training in DONE while the sync field of up lane 0, the lane listened
    // to, is stuck, so the near end stays in DONE and the far end trains again on its DONE markers.
    // Once lane 0 is clean the near end restarts on a far CHECK marker. The far end keeps its lock and
    // echoes the near end's first marker, which the long down channel delays until the near end is
    // in CHECK with three markers sent, and that sample must be the largest of the training.
    up.flight = 20;
    down.flight = 100;
    retrain_both();
    wait_retrain(6000, "retrain with 20 cycles of flight up and 100 down");
    wait_cycles(300);
    far.fail_next_training = 1;
    far.retrain_request = 1;
    wait_cycles(2);
    wait (far.phase == PHASE_DONE);
    up.stuck_mask[0] = 64'h2;
    up.stuck_value[0] = 64'h2;
    wait (far.fail_next_training == 0);
    wait_cycles(2);
    wait (far.phase == PHASE_CHECK);
    wait_cycles(100);
    up.stuck_mask[0] = '0;
    early_sample = -1;
    later_sample = -1;
    early_watch = 1;
    wait_retrain(9000, "retrain after a far end abandoned its training");
    early_watch = 0;
    if (early_sample < 0 || later_sample < 0 || early_sample <= later_sample)
      fail($sformatf("round trip sample of the far marker with echo 1 is %0d, the largest after it %0d", early_sample,
                     later_sample));
    else
      note($sformatf("round trip sample %0d with echo 1, later samples at most %0d", early_sample, later_sample));
    wait_cycles(300);

    // long channels and moved far marker slots, so that the echo lags one to three markers
    for (int i = 0; i < 4; i++) begin
      up.flight = long_up_flights[i];
      down.flight = long_down_flights[i];
      far.marker_phase_offset = far_marker_slots[i];
      retrain_both();
      wait_retrain(6000, $sformatf("retrain with %0d cycles of flight up and %0d down", up.flight, down.flight));
      wait_cycles(200);
    end
    drain(6000);
  endtask

  // Against a silent far end the give-up edge G is exactly restart R + 32,768, and otherwise only
  // G <= deadline is known, so G is taken from the fall of ctrl_link_up. The value sampled at an edge
  // is the one after the edge before.
  bit irq_must_be_low = 0;
  realtime apb_edge_time = 0;

  always @(posedge apb_pclk) begin
    apb_edge_time = $realtime;
    if (irq_must_be_low && apb_irq !== 1'b0)
      fail("apb_irq high before the give-up");
  end

  task automatic expect_give_up(longint restart, bit exact, longint deadline, int retrains_before, string what);
    longint give_up;
    longint first_marker;
    realtime give_up_time;
    int apb_edges_passed;
    int trainings;
    logic [31:0] data;
    give_up = exact ? restart + 4 * TRAINING_TIMEOUT : -1;
    note($sformatf("%s: restart at edge %0d, give-up due %s edge %0d", what, restart, exact ? "at" : "by", exact ?
                   give_up : deadline));
    irq_must_be_low = 1;
    while (give_up < 0 || cycle <= give_up + 1) begin
      @(posedge core_clk);
      if (!exact && give_up < 0 && ctrl_link_up === 1'b0 && cycle > restart + RESTART_PINS)
        give_up = cycle - 2;
      if (give_up < 0 && cycle > deadline + 2) begin
        fail($sformatf("%s: ctrl_link_up still high at edge %0d, the give-up was due by %0d", what, cycle, deadline));
        give_up = deadline;
      end
      if (cycle > restart + RESTART_PINS && (give_up < 0 || cycle <= give_up)) begin
        if (ctrl_link_up !== 1'b1)
          fail($sformatf("%s: ctrl_link_up low at edge %0d, before the give-up at %0d", what, cycle, give_up));
        if (phy_lane_enable !== ~8'(regs.lane_disable))
          fail($sformatf("%s: phy_lane_enable %02h at edge %0d in a training", what, phy_lane_enable, cycle));
      end
      if (give_up >= 0 && cycle == (exact ? give_up : give_up + 2)) begin
        irq_must_be_low = 0;
        give_up_time = $realtime - (cycle - give_up) * period_ns;
        apb_edges_passed = apb_edge_time > give_up_time ? 1 : 0;
        fork
          begin
            repeat (4 - apb_edges_passed) @(posedge apb_pclk);
            #(pclk_period_ns / 10.0);
            if (apb_irq !== 1'b1)
              fail($sformatf("%s: apb_irq not high by the fourth apb_pclk edge after the give-up", what));
          end
        join_none
      end
    end
    irq_must_be_low = 0;
    if (!exact)
      note($sformatf("%s: gave up at edge %0d, %0d cycles after the restart", what, give_up, give_up - restart));

    // from edge G + 1 on, held until the next request
    repeat (400) begin
      @(posedge core_clk);
      if (ctrl_link_up !== 1'b0 || phy_lane_enable !== 8'd0) begin
        fail($sformatf("%s: ctrl_link_up %b and phy_lane_enable %02h at edge %0d, after the give-up at %0d", what,
                       ctrl_link_up, phy_lane_enable, cycle, give_up));
        break;
      end
    end

    // a restart inside a training shows at the pins only as the next marker with count 1, sampled 4
    // to 67 cycles after it, and the last of the four trainings ends on the time-out in either case
    trainings = 0;
    first_marker = -1;
    foreach (marker_one_log[i])
      if (marker_one_log[i] > restart + RESTART_PINS + MARKER_PERIOD - 1) begin
        trainings++;
        first_marker = marker_one_log[i];
        if (exact && (marker_one_log[i] < restart + trainings * TRAINING_TIMEOUT + RESTART_PINS
                      || marker_one_log[i] > restart + trainings * TRAINING_TIMEOUT + RESTART_PINS + MARKER_PERIOD - 1))
          fail($sformatf("%s: first marker of a training at edge %0d, expected %0d to %0d", what, marker_one_log[i],
                         restart + trainings * TRAINING_TIMEOUT + RESTART_PINS,
                         restart + trainings * TRAINING_TIMEOUT + RESTART_PINS + MARKER_PERIOD - 1));
      end
    if (trainings != 3)
      fail($sformatf("%s: %0d trainings after the one from edge %0d, expected 3", what, trainings, restart));
    else if (first_marker < give_up - TRAINING_TIMEOUT + RESTART_PINS
             || first_marker > give_up - TRAINING_TIMEOUT + RESTART_PINS + MARKER_PERIOD - 1)
      fail($sformatf("%s: the last training's first marker at edge %0d does not fit its time-out at %0d", what,
                     first_marker, give_up));

    apb_read(REG_STATUS, data);
    if (data[0] !== 1'b0 || data[6:4] !== 3'd7 || data[25:24] !== 2'd0)
      fail($sformatf("%s: STATUS reads %08h after the give-up, expected link_up 0, phase 7, fallback 0", what, data));
    apb_read(REG_RETRAINS, data);
    if (data[15:0] !== 16'(retrains_before + 4))
      fail($sformatf("%s: RETRAINS reads %0d after the give-up, expected %0d", what, data[15:0], retrains_before + 4));
    apb_read(REG_IRQ_STATUS, data);
    if (data[0] !== 1'b1 || apb_irq !== 1'b1)
      fail($sformatf("%s: IRQ_STATUS reads %08h and apb_irq is %b after the give-up", what, data, apb_irq));
    apb_write(REG_IRQ_STATUS, 32'h1);
    apb_read(REG_IRQ_STATUS, data);
    repeat (2) @(posedge apb_pclk);
    if (data[0] !== 1'b0 || apb_irq !== 1'b0)
      fail($sformatf("%s: IRQ_STATUS reads %08h and apb_irq is %b after a write of 1", what, data, apb_irq));
  endtask

  // lanes drop at either end, then the far end falls silent, and later gives up at fallback level 3,
  // and each time this end must give up after four failed trainings
  task automatic run_far_give_up();
    longint restart;
    longint silent;
    int restarts;
    int trainings;
    int retrains;
    logic [31:0] data;
    run_lane_drop();
    far_rx_lane_ok[1] = 1;
    retrain_both();
    wait_retrain(4000, "retrain with every lane back");
    expect_lanes(8'hFF, 0);
    apb_write(REG_CTRL, 32'h3);

    // far end held in reset under traffic: the replays fail and this end retrains
    apb_read(REG_RETRAINS, data);
    retrains = int'(data[15:0]);
    to_far_on = 1;
    from_far_on = 1;
    wait_cycles(200);
    far_init_expected = 1;
    to_far.mark_all_droppable();
    from_far.mark_all_droppable();
    restarts = near_restarts;
    @(negedge core_clk);
    far_rst_n = 0;
    from_far_on = 0;
    silent = cycle;
    while (near_restarts == restarts) begin
      @(posedge core_clk);
      if (cycle - silent > 4000) begin
        fail("no retrain in 4,000 cycles after the far end fell silent under traffic");
        finish_run();
      end
    end
    to_far_on = 0;
    restart = near_restart;
    expect_give_up(restart, 1, 0, retrains, "silent far end");

    // the far end comes back, and this end ignores it until a RETRAIN request
    @(negedge core_clk);
    far_rst_n = 1;
    repeat (3000) begin
      @(posedge core_clk);
      if (ctrl_link_up !== 1'b0 || phy_lane_enable !== 8'd0) begin
        fail("an end that gave up answered the far end's training");
        break;
      end
    end
    request_retrain();
    wait_link(6000, "RETRAIN after the give-up");
    far_init_expected = 0;
    expect_lanes(8'hFF, 0);
    check_status(8'hFF, 0, 0);
    wait_cycles(300);

    // the far end's replays fail three times with every lane good: lanes 0 to 3, lanes 4 to 7, give-up
    from_far_on = 1;
    for (int step = 1; step <= 3; step++) begin
      if (step == 3) begin
        apb_read(REG_RETRAINS, data);
        retrains = int'(data[15:0]);
      end
      trainings = far.trainings_started;
      restarts = near_restarts;
      up.corrupt_mode = up.CORRUPT_PAYLOADS;
      up.corrupt_count = 1000000;
      wait_until_training(trainings, 6000, $sformatf("far end replay failure %0d", step));
      up.corrupt_mode = up.CORRUPT_OFF;
      if (step < 3) begin
        wait_retrain(6000, $sformatf("retrain after far end replay failure %0d", step));
        expect_lanes(step == 1 ? 8'h0F : 8'hF0, 1);
        wait_cycles(500);
      end
    end
    from_far_on = 0;
    while (far.give_ups == 0 || far_give_up_edge < 0) begin
      @(posedge core_clk);
      if (far.trainings_started > trainings + 1) begin
        fail("far end did not give up at fallback level 3");
        finish_run();
      end
    end
    if (near_restarts != restarts + 1)
      fail($sformatf("%0d near-end restarts before the far end gave up, expected 1", near_restarts - restarts));
    restart = near_restart;
    note($sformatf("far end gave up at edge %0d", far_give_up_edge));
    expect_give_up(restart, 0, far_give_up_edge + 4 * TRAINING_TIMEOUT, retrains, "far end at fallback level 3");

    // both ends asked again
    retrain_both();
    wait_link(6000, "RETRAIN of both ends");
    expect_lanes(8'hFF, 0);
    check_status(8'hFF, 0, 0);
    drain();
  endtask

  // the bench's own CRC and filler against the vectors of the specification
  initial begin
    logic [479:0] message;
    logic [94:0] step;
    if (crc32_message('0) !== 32'h0412_8908)
      fail("CRC of 60 zero bytes is wrong");
    message = '0;
    message[31:0] = 32'h40FF_0002;
    if (crc32_message(message) !== 32'h51CE_A280)
      fail("CRC of the first null flit is wrong");
    message[31:0] = 32'h40FF_0001;
    for (int i = 0; i < 56; i++)
      message[32 + 8*i +: 8] = 8'(i);
    if (crc32_message(message) !== 32'hEDFF_818C)
      fail("CRC of the payload test flit is wrong");
    step = prbs_step('1);
    if (step[63:0] !== 64'h3F00_0000_7000_0000)
      fail("first filler word is wrong");
    step = prbs_step(step[94:64]);
    if (step[63:0] !== 64'h0FFF_0000_1C70_0000)
      fail("second filler word is wrong");
  end

  // a far end broken on purpose, to see the scoreboard or the retrain bound fail
  initial begin
    string fault;
    if ($value$plusargs("fault=%s", fault)) begin
      note($sformatf("far end broken on purpose: %s", fault));
      far.fault_duplicate = fault == "duplicate";
      far.fault_drop = fault == "drop";
      far.fault_corrupt = fault == "corrupt";
      far.check_extra = fault == "slow_check" ? 400 : 0;
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    note($sformatf("run %s, core period %0.3f ns", test_name, period_ns));
    case (test_name)
      "workload": run_workload();
      "crc_replay": begin
        watchdog_cycles = 200000;
        run_crc_replay();
      end
      "ack_refresh": run_ack_refresh();
      "core_reset": run_core_reset();
      "lane_stuck": run_lane_stuck();
      "half_low": run_half(8'h80, 8'h0F);
      "half_high": run_half(8'h0F, 8'hF0);
      "skew_deskew": run_skew_deskew();
      "apb_reset": run_apb_reset();
      "offsets": run_offsets();
      "far_retrain": run_far_retrain();
      "done_ack": run_done_ack();
      "lane_drop": run_lane_drop();
      "far_give_up": begin
        watchdog_cycles = 120000;
        run_far_give_up();
      end
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
