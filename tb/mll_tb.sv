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

`ifdef MLL_RT
  `define MLL_TB_DUT mll_top_rt
`else
  `define MLL_TB_DUT mll_top
`endif

  `MLL_TB_DUT dut (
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

  bit finished = 0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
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
  int from_far_gap = 0;
  int from_far_gap_count = 0;

  always @(posedge core_clk) begin
    int unsigned next_index;
    next_index = from_far_index;
    if (far_host_tx_valid && far_host_tx_ready) begin
      from_far.accept(from_far_index, cycle, far_accepts_droppable);
      next_index++;
      from_far_gap_count = from_far_gap;
    end else if (from_far_gap_count > 0)
      from_far_gap_count--;
    from_far_index <= next_index;
    far_host_tx_valid <= from_far_on && far_rst_n && from_far_gap_count == 0;
    far_host_tx_payload <= from_far.expected_payload(next_index);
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
  int rx_latency_count = 0;
  int tx_latency_min = 1000;
  int tx_latency_max = -1;
  bit latency_on = 0;

  task automatic latency_clear();
    rx_latency_min = 1000;
    rx_latency_max = -1;
    rx_latency_count = 0;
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
        rx_latency_count++;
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
  longint first_marker_cycles [$];
  logic [7:0] first_marker_echoes [$];
  logic [23:0] last_marker_info = '1;
  int near_trainings = 0;
  logic [7:0] near_mask = '0;
  int near_mask_training = 0;
  longint near_check_pins = -1;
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
          first_marker_cycles.push_back(cycle);
          first_marker_echoes.push_back(word[62:55]);
          near_trainings++;
          near_training_cycle = cycle;
          near_check_pins = -1;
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
        if (word[46:44] == PHASE_CHECK && near_check_pins < 0)
          near_check_pins = cycle;
        near_phase = word[46:44];
        near_count = word[39:32];
        near_sent_cycle[word[39:32]] = cycle;
        if (word[46:44] == PHASE_MASK) begin
          near_mask = word[54:47];
          near_mask_training = near_trainings;
        end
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

  // ctrl_link_up must stay high while link_hold names the event under way
  string link_hold = "";
  bit link_hold_broken = 0;

  always @(posedge core_clk)
    if (link_hold != "" && !link_hold_broken && ctrl_link_up !== 1'b1) begin
      link_hold_broken = 1;
      fail($sformatf("ctrl_link_up fell during %s, with no far marker with init, give-up or restart to IDLE", link_hold));
    end

  // The same at power-up, in a run that asks for it. Compared with 0, not tested for X, so that a
  // register still unknown in the four-state simulator fails, and so does one that powers up at 1 in
  // a two-state one.
  bit apb_powerup_check = 0;
  int apb_powerup_edges = 0;

  always @(posedge apb_pclk)
    if (apb_powerup_check && !apb_checked && apb_preset_n === 1'b0) begin
      apb_powerup_edges++;
      if (apb_powerup_edges >= 4 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_irq !== 1'b0))
        fail($sformatf("power-up: apb_pready %b, apb_pslverr %b and apb_irq %b at rising edge %0d after the one that first sampled apb_preset_n low, all low from edge 2 on",
                       apb_pready, apb_pslverr, apb_irq, apb_powerup_edges - 1));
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

  // Marker counts on each enabled lane. Lanes that come up while all were low start a training from
  // IDLE, the give-up or a core reset. The word in their first enabled cycle was decided before that
  // restart, so a marker there was sent by an end that was not training, and the first marker after it
  // must have count 1. From then on each marker counts one more than the last, or 1 at a restart, so a
  // repeated count shows a marker that belongs to no training. Disabled lanes are not judged, because
  // phy_tx_data is undefined there and lanes set in LANE_DISABLE carry markers in every training.
  logic [7:0] enabled_before = '0;
  logic [7:0] lane_count [LANES];
  bit lane_counting [LANES];
  bit lane_fresh [LANES];
  longint lanes_up_cycle = -1;
  longint marker_pins_cycle = -1;

  always @(posedge core_clk) begin
    logic [63:0] word;
    logic [7:0] count;
    logic [7:0] first_cycle;
    logic [7:0] not_first;
    logic [7:0] repeated;
    logic [7:0] jumped;
    logic [7:0] shown;
    logic [7:0] previous;
    bit from_off;
    from_off = enabled_before === 8'd0;
    first_cycle = '0;
    not_first = '0;
    repeated = '0;
    jumped = '0;
    if (core_checked && !core_in_reset && from_off && phy_lane_enable !== 8'd0)
      lanes_up_cycle = cycle;
    for (int l = 0; l < LANES; l++) begin
      word = phy_tx_data[64*l +: 64];
      if (!core_checked || core_in_reset || phy_lane_enable[l] !== 1'b1) begin
        lane_counting[l] = 0;
        lane_fresh[l] = 0;
      end else begin
        if (from_off)
          lane_fresh[l] = 1;
        if (word[31:0] == MARKER_SYNC) begin
          marker_pins_cycle = cycle;
          count = word[39:32];
          if (from_off)
            first_cycle[l] = 1;
          else if (lane_fresh[l] && count != 8'd1)
            not_first[l] = 1;
          else if (lane_counting[l] && count == lane_count[l])
            repeated[l] = 1;
          else if (lane_counting[l] && count != 8'(lane_count[l] + 8'd1) && count != 8'd1)
            jumped[l] = 1;
          if (first_cycle[l] | not_first[l] | repeated[l] | jumped[l]) begin
            shown = count;
            previous = lane_count[l];
          end
          lane_fresh[l] = 0;
          lane_counting[l] = 1;
          lane_count[l] = count;
        end
      end
    end
    if (first_cycle != 0)
      fail($sformatf("marker with count %0d on lanes %02h in the first cycle they are enabled, decided while the near end was not training",
                     shown, first_cycle));
    if (not_first != 0)
      fail($sformatf("first marker after the lanes came up has count %0d on lanes %02h, not 1", shown, not_first));
    if (repeated != 0)
      fail($sformatf("marker count %0d repeats on lanes %02h", shown, repeated));
    if (jumped != 0)
      fail($sformatf("marker count %0d follows %0d on lanes %02h", shown, previous, jumped));
    enabled_before = core_checked && !core_in_reset ? phy_lane_enable : 8'd0;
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
    if (freed_watch && freed_due_valid && 8'(freed_due.ack - seq) < 8'(REPLAY_WINDOW)) begin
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
            if (tx_replaying && 8'(entry.ack - tx_replayed) >= 8'(ACK_AHEAD)
                && 8'(entry.ack - tx_replayed) < 8'(REPLAY_WINDOW))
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
      if (tx_seq_valid && !(8'(seq - tx_newest) >= 8'd1 && 8'(seq - tx_newest) <= 8'(REPLAY_WINDOW)) && !tx_replaying)
        replays_on_wire++;
      tx_replaying = tx_seq_valid && !(8'(seq - tx_newest) >= 8'd1 && 8'(seq - tx_newest) <= 8'(REPLAY_WINDOW));
      if (tx_replaying)
        tx_replayed = seq;
      else
        tx_newest = seq;
      tx_seq_valid = 1;
      freed_flit_out(seq);

      // an ack more than a window behind the newest flit has been overtaken by acks that were not
      // counted, from damaged flits or from a training
      if (ack_active_valid && 8'(tx_newest - ack_active.ack) > 8'(REPLAY_WINDOW))
        ack_active_valid = 0;
      if (ack_active_valid && 8'(ack_active.ack - seq) < 8'(REPLAY_WINDOW))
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

  // Lowest of the usable lanes whose far markers arrive last. A lane is usable when it is enabled at
  // both ends, its status is high and it lies within MAX_DELAY of the latest usable lane, and where
  // lanes split into groups further apart the group with most lanes wins, on a tie the one whose latest
  // lane has the lowest number.
  function automatic int latest_up_lane(logic [7:0] enabled);
    int lane;
    int reach;
    int best_reach;
    logic [7:0] usable;
    usable = enabled & phy_rx_lane_ok & ~far.lane_disable;
    if (usable === 8'd0 || $isunknown(usable))
      usable = enabled;
    lane = -1;
    best_reach = 0;
    for (int l = 0; l < LANES; l++)
      if (usable[l] === 1'b1) begin
        reach = 0;
        for (int k = 0; k < LANES; k++)
          if (usable[k] === 1'b1 && flight_up(k) <= flight_up(l) && flight_up(l) - flight_up(k) <= MAX_DELAY)
            reach++;
        if (lane < 0 || reach > best_reach) begin
          lane = l;
          best_reach = reach;
        end
      end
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
    lone_flit_timer();
    drain();
  endtask

  // Every near payload is lost at the far end and every far nak on the way back, so that neither ack
  // nor nak returns and only the replay timer starts replays. Two timer replays are timed, and the
  // losses stop before a third, since the fourth start without progress would retrain the link.
  task automatic lose_acks(bit on);
    down.corrupt_mode = on ? down.CORRUPT_PAYLOADS : down.CORRUPT_OFF;
    down.corrupt_count = 1000000;
    up.corrupt_mode = on ? up.CORRUPT_NAK : up.CORRUPT_OFF;
    up.corrupt_count = 1000000;
  endtask

  // A single payload on an idle link, lost at the far end with its nak, so that exactly one flit is
  // outstanding and neither ack nor nak returns. Its timer starts 5 cycles before the flit is at the
  // pins and runs out T + 1 edges after the start, and the first flit of the replay reaches the pins 7
  // cycles after that decision, so the replay follows the first copy by exactly T + 3 at full width.
  // Both copies are timed where the down channel corrupts them, at the pins.
  task automatic lone_flit_timer();
    string what;
    longint handshakes;
    longint copies [$];
    int corrupted;
    int load;
    int interval;
    int trainings;
    logic [31:0] data;
    what = "one flit outstanding, its ack and nak lost";
    apb_read(REG_ROUND_TRIP, data);
    load = int'(data[13:0]);
    apb_read(REG_REPLAY_TIMER, data);
    load += int'(data[15:0]);
    wait_cycles(300);
    trainings = near_trainings;
    corrupted = down.corrupted_payloads;
    lose_acks(1);

    // one handshake, then valid stays low
    to_far_gap = 1000000;
    handshakes = to_far_handshakes;
    to_far_on = 1;
    repeat (200)
      if (to_far_handshakes == handshakes)
        @(posedge core_clk);
    to_far_on = 0;
    to_far_gap = 0;
    to_far_gap_count = 0;

    repeat (load + 200) begin
      @(negedge core_clk);
      if (down.corrupted_payloads != corrupted) begin
        copies.push_back(cycle);
        corrupted = down.corrupted_payloads;
      end
      if (copies.size() == 2)
        break;
    end
    lose_acks(0);
    if (to_far_handshakes != handshakes + 1)
      fail($sformatf("%s: %0d handshakes, expected one", what, to_far_handshakes - handshakes));
    if (copies.size() < 2)
      fail($sformatf("%s: %0d copies at the pins in %0d cycles, expected the flit and its timer replay", what,
                     copies.size(), load + 200));
    else begin
      interval = int'(copies[1] - copies[0]);
      if (interval != load + 3)
        fail($sformatf("%s: timer replay %0d cycles after the flit at the pins, expected %0d with the timer load ROUND_TRIP + REPLAY_TIMER at %0d",
                       what, interval, load + 3, load));
      else
        note($sformatf("%s: timer replay %0d cycles after the flit at the pins, load %0d", what, interval, load));
    end
    wait_cycles(2 * load + 200);
    if (to_far.outstanding() != 0)
      fail($sformatf("%s: the payload was not delivered after the losses stopped", what));
    if (near_trainings != trainings)
      fail($sformatf("%s: the timer replays led to a retrain", what));
  endtask

  // CTRL.link_enable set while the near end is in IDLE, at the next pclk edge or at the one that brings
  // the lanes up in a cycle whose word at the pins is a marker slot's, which is the restart one edge
  // after the slot. The core loads the configuration every CONFIG_LOOP_CYCLES, so a write's latency
  // depends on its phase in that loop, and a timed write keeps the phase of the write that measured it.
  localparam int CONFIG_LOOP_CYCLES = 40;
  localparam real IDLE_RELEASE_NS = 8.5;
  longint enable_write = -1;
  longint enable_cycles = -1;

  task automatic enable_from_idle(bit on_slot, string what);
    longint start;
    longint limit;
    @(posedge apb_pclk);
    limit = cycle + CONFIG_LOOP_CYCLES * MARKER_PERIOD / 4;
    while (on_slot && cycle < limit && ((cycle - enable_write) % CONFIG_LOOP_CYCLES != 0
                                        || (cycle + enable_cycles - marker_pins_cycle) % MARKER_PERIOD != 0))
      @(posedge apb_pclk);
    start = cycle;
    apb_write(REG_CTRL, 32'h1);
    while (lanes_up_cycle < start && cycle < start + 400)
      @(posedge core_clk);
    if (lanes_up_cycle < start) begin
      fail($sformatf("lanes still low 400 cycles after CTRL.link_enable was set (%s)", what));
      return;
    end
    if (on_slot && (lanes_up_cycle - marker_pins_cycle) % MARKER_PERIOD != 0)
      fail($sformatf("lanes came up %0d cycles after a marker slot at the pins, not on it (%s)",
                     (lanes_up_cycle - marker_pins_cycle) % MARKER_PERIOD, what));
    else if (on_slot)
      note($sformatf("lanes up %0d cycles after CTRL.link_enable was set, on a marker slot (%s)",
                     lanes_up_cycle - start, what));
    else
      note($sformatf("lanes up %0d cycles after CTRL.link_enable was set (%s)", lanes_up_cycle - start, what));
    enable_write = start;
    enable_cycles = lanes_up_cycle - start;
  endtask

  // core reset alone at several phases, with the far end running on
  task automatic run_core_reset();
    real phase_fraction [4] = '{0.2, 0.5, 0.85, 0.5};
    int hold_cycles [4] = '{12, 13, 14, 15};
    logic [7:0] idle_disable [3] = '{8'hF0, 8'h0F, 8'h00};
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

    // Restarts from IDLE one edge after a marker slot, for each lane set that a restart can enable.
    // A long core reset stalls the configuration loop, and its release at IDLE_RELEASE_NS after a pclk
    // edge then puts the loads on the slot phase modulo 8, which writes need to reach the slot. The
    // reset also leaves the near end in IDLE, because CTRL.link_enable is 0.
    apb_write(REG_CTRL, 32'h0);
    far_init_expected = 1;
    @(posedge apb_pclk);
    #(IDLE_RELEASE_NS);
    core_rst_n = 0;
    repeat (12) @(posedge apb_pclk);
    #(IDLE_RELEASE_NS);
    core_rst_n = 1;
    wait_cycles(RESET_EXIT_EDGES + 2);
    enable_from_idle(0, "latency of the write");
    wait_link(16000, "training from IDLE after a core reset");
    far_init_expected = 0;
    foreach (idle_disable[i]) begin
      apb_write(REG_CTRL, 32'h0);
      far.retrain_request = 1;
      wait_link_down(2000, "far end retrains with CTRL.link_enable low");
      apb_write(REG_LANE_DISABLE, {24'd0, idle_disable[i]});
      enable_from_idle(1, $sformatf("LANE_DISABLE %02h", idle_disable[i]));
      wait_retrain(4000, "training from IDLE on a marker slot");
      expect_lanes(~idle_disable[i], idle_disable[i] != 8'h00);
    end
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

    // the second case of short_select, from this link at full width
    apb_write(REG_CTRL, 32'h3);
    short_select_retrain(0, "trainings that fail at SELECT after a link at full width");
  endtask

  // A retrain while far payloads carry a rotated marker word in slots 4 and 5, which half width
  // places on the two lowest lanes of the set. With one payload in every second flit the sync pattern
  // comes every 4 cycles at one offset, 8 bits from the markers' own, and is absent from the second
  // word after each match. No lane may lock on it: one training, the same lanes and the link kept up.
  localparam int SYNC_FILL_PAYLOADS = 100;
  bit sync_fill_watch = 0;
  int sync_fill_trainings = 0;
  longint sync_fill_last [2] = '{-1, -1};
  int sync_fill_spacing [2] = '{0, 0};

  always @(posedge core_clk)
    if (sync_fill_watch && far.trainings_started == sync_fill_trainings)
      for (int l = 0; l < 2; l++)
        if (phy_rx_data[64*l +: 64] == from_far.fill_word) begin
          if (sync_fill_last[l] >= 0 && (sync_fill_spacing[l] == 0 || cycle - sync_fill_last[l] < sync_fill_spacing[l]))
            sync_fill_spacing[l] = int'(cycle - sync_fill_last[l]);
          sync_fill_last[l] = cycle;
        end

  task automatic sync_fill_retrain(logic [7:0] lanes);
    logic [63:0] marker;
    int restarts;
    string what;
    marker = make_marker(8'd1, 3'd0, 1'b1, PHASE_ALIGN, 8'd0, 8'd0);
    from_far.fill_word = {marker[55:0], marker[63:56]};
    from_far.fill_lanes = 8'h30;
    from_far.fill_first = from_far_index + 4;
    from_far.fill_last = from_far.fill_first + SYNC_FILL_PAYLOADS - 1;
    from_far_gap = 3;
    sync_fill_last = '{-1, -1};
    sync_fill_spacing = '{0, 0};
    sync_fill_trainings = far.trainings_started;
    sync_fill_watch = 1;
    wait_cycles(60);
    restarts = near_restarts;
    what = "a retrain with far payloads that repeat a rotated marker word on lanes 0 and 1";
    link_hold = what;
    link_hold_broken = 0;
    request_retrain();
    wait_retrain(4000, what);
    link_hold = "";
    sync_fill_watch = 0;
    from_far_gap = 0;

    // up to the far restart the pattern must outlast a marker period after this end's restart, or no
    // lock on it was possible
    for (int l = 0; l < 2; l++)
      if (sync_fill_last[l] < near_restart + 72 || sync_fill_spacing[l] != 4)
        fail($sformatf("%s: on lane %0d the rotated marker words came every %0d cycles, the last at edge %0d, restart at %0d",
                       what, l, sync_fill_spacing[l], sync_fill_last[l], near_restart));
    note($sformatf("%s: restart at edge %0d, last words at %0d and %0d before the far restart", what, near_restart,
                   sync_fill_last[0], sync_fill_last[1]));
    if (near_restarts - restarts != 1)
      fail($sformatf("%s: %0d near-end trainings, expected 1", what, near_restarts - restarts));
    expect_lanes(lanes, 1);
  endtask

  // half width from the first training, full traffic both ways
  task automatic run_half(logic [7:0] lane_disable, logic [7:0] lanes, bit sync_fill = 0);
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
    if (sync_fill)
      sync_fill_retrain(lanes);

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

  // cases that sign-off's runs share with runs of their own

  // the payload register loads 6 edges after the PHY samples the flit's last bit, and the controller
  // samples it one edge later
  localparam int RX_LATENCY_BYPASS = CHECK_DELAY + 1;

  // the latest far marker at the pins on each lane, and the count of them, while far_marker_watch is
  // set, because the search on every lane and offset slows every run
  bit far_marker_watch = 0;
  logic [63:0] far_last_marker [LANES];
  int far_lane_markers [LANES] = '{default: 0};
  logic [63:0] far_seen_previous [LANES];

  always @(posedge core_clk) begin
    logic [127:0] window;
    for (int l = 0; l < LANES; l++) begin
      window = {phy_rx_data[64*l +: 64], far_seen_previous[l]};
      far_seen_previous[l] = phy_rx_data[64*l +: 64];
      for (int o = 0; o < 64 && far_marker_watch; o++)
        if (window[95 - o -: 32] == MARKER_SYNC) begin
          far_last_marker[l] = window[127 - o -: 64];
          far_lane_markers[l]++;
          break;
        end
    end
  end

  // With up lane 5 the latest, this end listens to it. The far end is reset under traffic and its
  // initialising training completes on a far ACTIVE marker with init. The far end then retrains with
  // lane 5 disabled, so its new markers, without init, reach every lane but 5, and the last far marker
  // on lane 5 is still that ACTIVE marker. Only a far marker with init in the new training may drop
  // ctrl_link_up, so the retrain must keep the link up and initialise nothing.
  localparam int STALE_LANE = 5;

  task automatic stale_init_retrain();
    string what;
    int restarts;
    int credit_steps;
    int ack_steps;
    int lane_markers;
    int sent;
    int delivered;
    logic [63:0] marker;
    far_marker_watch = 1;

    // far end reset under traffic, so that both ends initialise
    far_init_expected = 1;
    @(negedge core_clk);
    to_far_on = 0;
    far_rst_n = 0;
    wait_cycles(2);
    to_far.mark_all_droppable();
    from_far.mark_all_droppable();
    wait_cycles(30);
    @(negedge core_clk);
    far_rst_n = 1;
    wait_link_down(4000, "far end reset");
    wait_link(8000, "training after the far end reset");
    far_init_expected = 0;
    expect_lanes(8'hFF, 0);
    to_far_on = 1;
    from_far_on = 1;
    wait_cycles(400);

    marker = far_last_marker[STALE_LANE];
    note($sformatf("last far marker on lane %0d before the retrain: count %0d, phase %0d, init %0d; round trip taken on lane %0d",
                   STALE_LANE, marker[39:32], marker[46:44], marker[43], round_trip_lane));
    if (marker[46:44] != PHASE_ACTIVE || marker[43] !== 1'b1 || round_trip_lane != STALE_LANE)
      fail($sformatf("stimulus: lane %0d must be the latest and its last far marker an ACTIVE marker with init",
                     STALE_LANE));

    what = $sformatf("a far retrain with lane %0d in its LANE_DISABLE, after an initialising training", STALE_LANE);
    restarts = near_restarts;
    credit_steps = far.far_credit_steps_back;
    ack_steps = far.far_ack_steps_back;
    lane_markers = far_lane_markers[STALE_LANE];
    link_hold = what;
    link_hold_broken = 0;
    far.lane_disable = 8'(1 << STALE_LANE);
    far.retrain_request = 1;
    wait_retrain(6000, what);
    link_hold = "";
    note($sformatf("%s: near restart at edge %0d, %0d near trainings, ctrl_link_up %0s", what, near_restart,
                   near_restarts - restarts, link_hold_broken ? "fell" : "stayed high"));
    if (far_lane_markers[STALE_LANE] != lane_markers)
      fail($sformatf("stimulus: %0d far markers reached lane %0d in the retrain",
                     far_lane_markers[STALE_LANE] - lane_markers, STALE_LANE));
    if (near_restarts - restarts != 1)
      fail($sformatf("%s: %0d near-end trainings, expected 1", what, near_restarts - restarts));
    expect_lanes(8'h0F, 1);
    check_status(8'h0F, 1, 0);

    // no initialisation: the near end's ack and credit totals run on, and payloads keep flowing
    sent = to_far.arrived;
    delivered = from_far.arrived;
    wait_cycles(500);
    if (far.far_credit_steps_back != credit_steps || far.far_ack_steps_back != ack_steps)
      fail($sformatf("%s: the near end's credit total stepped back %0d times and its ack %0d times, as at an initialisation",
                     what, far.far_credit_steps_back - credit_steps, far.far_ack_steps_back - ack_steps));
    if (to_far.arrived == sent || from_far.arrived == delivered)
      fail($sformatf("%s: %0d payloads reached the far end and %0d this end in 500 cycles after it", what,
                     to_far.arrived - sent, from_far.arrived - delivered));
    far_marker_watch = 0;
  endtask

  // The far end goes to IDLE under traffic (its CTRL.link_enable 0 and RETRAIN) and sends nothing. This
  // end's replays fail, it retrains and waits in ALIGN, restarting on the time-out if the far end stays
  // away long enough. The far end kept its link state, so when it comes back no lane has failed, and the
  // link must return at full width on level 0 with ctrl_link_up high throughout.
  localparam int FAR_AWAY_SHORT = 2500;
  localparam int FAR_AWAY_LONG = 12000;

  task automatic far_idle_return(int away, int timeouts, string what);
    int restarts;
    int trainings;
    int lit;
    longint gone;
    longint first;
    logic [31:0] data;
    restarts = near_restarts;
    trainings = far.trainings_started;
    link_hold = what;
    link_hold_broken = 0;
    @(negedge core_clk);
    far.link_enable = 0;
    far.retrain_request = 1;
    gone = cycle;
    lit = 0;
    repeat (away) begin
      @(posedge core_clk);
      if (cycle > gone + 2 && far_tx_lane_enable != 8'd0)
        lit++;
    end
    @(negedge core_clk);
    far.link_enable = 1;

    first = -1;
    foreach (near_restart_log[i])
      if (near_restart_log[i] > gone && first < 0)
        first = near_restart_log[i];
    note($sformatf("%s: %0d near restarts, the first %0d cycles after the far end left", what,
                   near_restarts - restarts, first < 0 ? -1 : first - gone));
    if (lit != 0 || far.trainings_started != trainings || far.idle != 1'b1)
      fail($sformatf("stimulus: the far end was not in IDLE with its lanes off for %0d cycles", away));
    if (near_restarts - restarts != 1 + timeouts)
      fail($sformatf("%s: %0d near-end restarts while the far end was away, expected %0d for the replay failures and %0d on the time-out",
                     what, near_restarts - restarts, 1 + timeouts, timeouts));

    wait_link(8000, what);
    link_hold = "";
    apb_read(REG_STATUS, data);
    note($sformatf("%s: STATUS %08h, lanes %02h, fallback level %0d", what, data, data[15:8], data[25:24]));
    expect_lanes(8'hFF, 0);
    check_status(8'hFF, 0, 0);
    if (phy_lane_enable !== 8'hFF)
      fail($sformatf("%s: phy_lane_enable is %02h, expected ff", what, phy_lane_enable));
    wait_cycles(500);
  endtask

  // receive latency over a window of traffic, against 7 edges from the latest lane of the set, or 9
  // through the deskew buffer
  task automatic expect_set_latency(string what);
    int expected;
    expected = RX_LATENCY_BYPASS + (near_deskew() ? DESKEW_EXTRA : 0);
    latency_clear();
    latency_on = 1;
    wait_cycles(1000);
    latency_on = 0;
    note($sformatf("%s: receive latency %0d to %0d cycles over %0d flits, expected %0d from the latest lane of %02h",
                   what, rx_latency_min, rx_latency_max, rx_latency_count, expected, far.lane_set));
    if (rx_latency_count < 300)
      fail($sformatf("%s: only %0d flits timed", what, rx_latency_count));
    if (rx_latency_min != expected || rx_latency_max != expected)
      fail($sformatf("%s: receive latency %0d to %0d cycles, expected %0d from the latest lane of %02h", what,
                     rx_latency_min, rx_latency_max, expected, far.lane_set));
  endtask

  // Up lanes 0 to 6 within 3 cycles and lane 7 18 cycles behind them, with the far end failing lane 6 in
  // its lane test (a stuck reserved bit), so that F is bf, G ff, and lane 7 is in G and F but outside the
  // lane set, lanes 0 to 3. The set's receive latency must not count lane 7.
  localparam logic [63:0] STUCK_RESERVED = 64'h8000_0000_0000_0000;

  task automatic outside_set_retrain();
    int close_skews [8] = '{0, 1, 2, 3, 0, 1, 2, 21};
    string what;
    logic [31:0] data;
    what = "lanes 0 to 3 within 3 cycles, lane 7 18 behind, far end failing lane 6";
    for (int l = 0; l < LANES; l++) begin
      up.skew[l] = close_skews[l];
      down.skew[l] = 0;
    end
    down.stuck_mask[6] = STUCK_RESERVED;
    down.stuck_value[6] = STUCK_RESERVED;
    retrain_both();
    wait_retrain(6000, what);
    if (near_mask != 8'hFF || far.far_mask != 8'hFF || far.good_mask != 8'hBF)
      fail($sformatf("stimulus: near end advertised %02h and far end %02h, expected ff and bf", near_mask,
                     far.good_mask));
    expect_lanes(8'h0F, 1);
    check_status(8'h0F, 1, 0);
    apb_read(REG_LANE_DELAY, data);
    note($sformatf("%s: LANE_DELAY reads %03h", what, data[8:0]));
    to_far_on = 1;
    from_far_on = 1;
    wait_cycles(300);
    expect_set_latency(what);
    drain();
    down.stuck_mask[6] = '0;
  endtask

  // G and F share fewer than four lanes at SELECT. Up lanes 0 to 2 fail this end's lane test, so G is f8,
  // and down lanes 3 to 5 fail the far end's, so F is c7: the two share lanes 6 and 7 alone. Neither mask
  // lies within one half and both ends are at level 0, so each training fails at SELECT with no step and
  // the fourth gives up at fallback level 0 (specification, Fallback). STATUS.half_width holds the width of
  // the lane set taken at the last entry to DONE, which a training that fails at SELECT does not change:
  // 0 from a core reset on, then full width after a link on lanes ff, then half width after one on 0f.
  localparam logic [7:0] SHORT_UP_BAD = 8'h07;
  localparam logic [7:0] SHORT_DOWN_BAD = 8'h38;

  task automatic short_select_faults(bit on);
    for (int l = 0; l < LANES; l++) begin
      up.stuck_mask[l] = (on && SHORT_UP_BAD[l]) ? STUCK_RESERVED : '0;
      up.stuck_value[l] = STUCK_RESERVED;
      down.stuck_mask[l] = (on && SHORT_DOWN_BAD[l]) ? STUCK_RESERVED : '0;
      down.stuck_value[l] = STUCK_RESERVED;
    end
  endtask

  // STATUS in the second failing training, the near end's training number second, and after the give-up.
  // ctrl_link_up stays high through the trainings after a link. G need not reach the pins, because this end
  // can leave MASK before its next marker slot, so the far mask c7 in STATUS at the give-up is what shows
  // that the last training reached SELECT.
  task automatic short_select_give_up(int second, bit up, bit half, string what);
    logic [31:0] data;
    logic [31:0] expected;
    longint start;
    start = cycle;
    while (near_trainings < second) begin
      @(posedge core_clk);
      if (cycle - start > 2 * TRAINING_TIMEOUT) begin
        fail($sformatf("%s: near end started no second training in %0d cycles", what, 2 * TRAINING_TIMEOUT));
        finish_run();
      end
    end
    if (far.good_mask != 8'hC7)
      fail($sformatf("%s: stimulus: far end advertised %02h, expected c7", what, far.good_mask));
    apb_read(REG_STATUS, data);
    note($sformatf("%s: STATUS %08h in the second training", what, data));
    if (data[0] !== up || data[1] !== half || data[15:8] !== 8'h00 || data[6:4] === 3'd7)
      fail($sformatf("%s: STATUS reads %08h in the training after a failed SELECT, expected link_up %0d, half_width %0d, no active lanes, a training phase",
                     what, data, up, half));
    start = cycle;
    while (apb_irq !== 1'b1) begin
      @(posedge core_clk);
      if (cycle - start > 4 * TRAINING_TIMEOUT) begin
        fail($sformatf("%s: no give-up within %0d cycles", what, 4 * TRAINING_TIMEOUT));
        finish_run();
      end
    end
    note($sformatf("%s: give-up %0d cycles after the second training started", what, cycle - start));
    wait_cycles(10);
    expected = {6'd0, 2'd0, 8'hC7, 8'h00, 1'b0, 3'd7, 1'b0, 1'b0, half, 1'b0};
    apb_read(REG_STATUS, data);
    if (data !== expected)
      fail($sformatf("%s: STATUS reads %08h after the give-up, expected %08h (half_width %0d, far mask c7, fallback 0)",
                     what, data, expected, half));
    if (phy_lane_enable !== 8'd0)
      fail($sformatf("%s: phy_lane_enable is %02h after the give-up", what, phy_lane_enable));
    apb_write(REG_IRQ_STATUS, 32'h1);
  endtask

  // from the give-up, both ends retrain on healthy lanes, less the up lanes in stuck
  task automatic short_select_link(logic [7:0] stuck, logic [7:0] lanes, bit half, string what);
    short_select_faults(0);
    for (int l = 0; l < LANES; l++) begin
      up.stuck_mask[l] = stuck[l] ? STUCK_RESERVED : '0;
      up.stuck_value[l] = STUCK_RESERVED;
    end
    retrain_both();
    wait_retrain(6000, what);
    expect_lanes(lanes, half);
    check_status(lanes, half, 0);
  endtask

  // from a link, both ends retrain and the faults come on once both train
  task automatic short_select_retrain(bit half, string what);
    int trainings;
    trainings = near_trainings;
    retrain_both();
    wait_near_training(trainings, 2000, what);
    short_select_faults(1);
    short_select_give_up(trainings + 2, 1, half, what);
  endtask

  // no give-up at either end
  task automatic expect_no_give_up(int far_give_ups, string what);
    logic [31:0] data;
    apb_read(REG_IRQ_STATUS, data);
    if (data[0] !== 1'b0)
      fail($sformatf("%s: IRQ_STATUS[0] set, the near end gave up with every lane healthy", what));
    if (far.give_ups != far_give_ups)
      fail($sformatf("%s: the far end gave up with every lane healthy", what));
  endtask

  // Every far flit, payload or null, arrives with one bit inverted in its last word on one up lane,
  // while markers and filler arrive intact and pass the lane test. The far end sends no payloads and
  // this end one every second cycle, so only this end's replays fail. The far end answers each of
  // its retrains, so the level must rise from the lane set that both ends shared: lanes 0 to 3 at
  // level 1 for a bad lane 7, and then lanes 4 to 7 at level 2 for a bad lane 2.
  localparam logic [63:0] FLIT_BIT = 64'h0000_0100_0000_0000;
  localparam int FLITS_BAD_STEP_CYCLES = 12000;

  task automatic bad_far_flits(int lane);
    string what;
    logic [7:0] lanes;
    int levels;
    int restarts;
    int far_trainings;
    int far_failures;
    int far_give_ups;
    int flips;
    int gap;
    longint start;
    longint first_restart;
    bit irq_seen;
    logic [31:0] data;
    logic [31:0] replays;
    what = $sformatf("every far flit with a bit inverted on up lane %0d", lane);
    levels = lane < 4 ? 2 : 1;

    // full width, nothing unacknowledged at either end
    drain();
    wait_cycles(200);
    if (far.unacked() != 0 || (tx_seq_valid && (!pins_ack_valid || pins_ack != tx_newest)))
      fail($sformatf("%s: stimulus: %0d far flits unacknowledged, near ack %0d at the pins against newest payload %0d",
                     what, far.unacked(), pins_ack, tx_newest));
    expect_lanes(8'hFF, 0);
    check_status(8'hFF, 0, 0);
    apb_write(REG_CTRL, 32'h3);
    far_failures = far.replay_failures;
    far_give_ups = far.give_ups;

    // this end sends every second cycle, the far end nothing
    gap = to_far_gap;
    to_far_gap = 1;
    to_far_on = 1;
    wait_cycles(100);
    link_hold = what;
    link_hold_broken = 0;
    irq_seen = 0;
    flips = up.flit_end_flips;
    up.flit_end_flip[lane] = FLIT_BIT;

    // one replay failure and one fallback step each
    for (int step = 1; step <= levels; step++) begin
      lanes = step == 1 ? 8'h0F : 8'hF0;
      restarts = near_restarts;
      far_trainings = far.trainings_started;
      start = cycle;
      first_restart = -1;
      while (!(near_restarts > restarts && ctrl_link_up === 1'b1 && far.training_done && far.link_up
               && far.lane_set == lanes)) begin
        @(posedge core_clk);
        if (first_restart < 0 && near_restarts > restarts)
          first_restart = near_restart;
        if (apb_irq !== 1'b0 && !irq_seen) begin
          irq_seen = 1;
          fail($sformatf("%s: apb_irq rose in fallback step %0d", what, step));
        end
        if (cycle - start > FLITS_BAD_STEP_CYCLES) begin
          apb_read(REG_STATUS, data);
          fail($sformatf("%s: link not on lanes %02h at level %0d within %0d cycles of step %0d, after %0d near restarts: lanes %02h %s width, STATUS %08h, fallback %0d, ack %0d at the pins against newest payload %0d",
                         what, lanes, step, FLITS_BAD_STEP_CYCLES, step, near_restarts - restarts, far.lane_set,
                         far.half_width ? "half" : "full", data, data[25:24], pins_ack, tx_newest));
          up.flit_end_flip[lane] = '0;
          link_hold = "";
          finish_run();
        end
      end
      note($sformatf("%s: step %0d, near restart %0d cycles after its start, far restart %0d after that, link up on lanes %02h after %0d",
                     what, step, first_restart - start, far_restart - first_restart, far.lane_set, cycle - start));
      if (near_restarts - restarts != 1 || far.trainings_started - far_trainings != 1)
        fail($sformatf("%s: step %0d took %0d near and %0d far trainings, expected one each", what, step,
                       near_restarts - restarts, far.trainings_started - far_trainings));
      if (far.replay_failures != far_failures || far.fallback_level != 0)
        fail($sformatf("%s: stimulus: the far end had %0d replay failures and stands at level %0d", what,
                       far.replay_failures - far_failures, far.fallback_level));
      expect_lanes(lanes, 1);
      check_status(lanes, 1, step);
      if (phy_lane_enable !== lanes)
        fail($sformatf("%s: phy_lane_enable is %02h, expected %02h", what, phy_lane_enable, lanes));
      wait_cycles(300);
    end

    // every payload of this end acknowledged and delivered
    drain();
    wait_cycles(200);
    if (!pins_ack_valid || pins_ack != tx_newest)
      fail($sformatf("%s: ack %0d at the pins, newest payload %0d", what, pins_ack, tx_newest));
    apb_read(REG_REPLAYS, replays);
    restarts = near_restarts;
    wait_cycles(1000);
    apb_read(REG_REPLAYS, data);
    if (data != replays || near_restarts != restarts)
      fail($sformatf("%s: REPLAYS went from %0d to %0d and %0d trainings started after the drain", what, replays,
                     data, near_restarts - restarts));
    note($sformatf("%s: %0d flit words inverted, ack %0d at the pins", what, up.flit_end_flips - flips, pins_ack));
    if (up.flit_end_flips == flips)
      fail($sformatf("%s: stimulus: no far flit was inverted", what));
    up.flit_end_flip[lane] = '0;
    link_hold = "";
    if (apb_irq !== 1'b0)
      fail($sformatf("%s: apb_irq high", what));
    expect_no_give_up(far_give_ups, what);
    apb_write(REG_CTRL, 32'h1);
    to_far_gap = gap;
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
    split_windows();
    outside_set_retrain();
  endtask

  // Up lanes 0 to 3 within a cycle of each other and lanes 4 to 7 56 to 60 cycles behind them, so the
  // windows of lane 0 and lane 7 hold four lanes each and no window holds both groups. On the tie the
  // window whose latest lane has the lower number gives G and the delays.
  task automatic split_windows();
    int lane_skews [8] = '{1, 0, 0, 0, 57, 57, 57, 60};
    string what;
    int trainings;
    logic [31:0] data;
    what = "lanes 0 to 3 and 4 to 7 in two windows of four";
    for (int l = 0; l < LANES; l++)
      up.skew[l] = lane_skews[l];
    trainings = near_trainings;
    retrain_both();
    wait_retrain(4000, what);
    if (near_trainings != trainings + 1)
      fail($sformatf("%s: %0d trainings, expected one", what, near_trainings - trainings));
    if (near_mask != 8'h0F)
      fail($sformatf("%s: near end advertised %02h, expected 0f from the window of lane 0, which ties with that of lane 7",
                     what, near_mask));
    expect_lanes(8'h0F, 1);
    check_status(8'h0F, 1, 0);
    apb_read(REG_LANE_DELAY, data);
    if (data[8:0] !== 9'h001)
      fail($sformatf("%s: LANE_DELAY reads %03h, expected 001 on the flop bypass from lanes 0 to 3", what, data[8:0]));
  endtask

  // A payload transferred at the last edge before a restart at which the crossbar took a flit, or
  // later, has not entered the header stage, because R2 advances only as the crossbar takes R3 while
  // the link is active. An initialisation empties only the replay buffer, so these payloads must
  // arrive. At half width with the restart in the first cycle of a flit, that edge is the one before
  // the restart.
  task automatic keep_held_payloads(longint dropped, bit half);
    longint restart;
    longint held_from;
    int unsigned first_held;
    restart = -1;
    foreach (near_restart_log[i])
      if (restart < 0 && near_restart_log[i] >= dropped)
        restart = near_restart_log[i];
    if (restart < 0) begin
      fail("no near-end restart seen after the lane-status drop");
      return;
    end
    held_from = half ? restart - 1 : restart;
    first_held = to_far_index;
    for (int unsigned i = to_far_index; i > 0; i--)
      if (handshake_cycle.exists(i - 1) && handshake_cycle[i - 1] >= held_from)
        first_held = i - 1;
    if (first_held == to_far_index || handshake_cycle[first_held] != held_from) begin
      fail($sformatf("no transfer at edge %0d, the last edge before the restart at %0d at which the crossbar took a flit",
                     held_from, restart));
      return;
    end
    to_far.keep_from(first_held);
    note($sformatf("restart at edge %0d, payloads %0d to %0d held ahead of the header stage", restart, first_held,
                   to_far_index - 1));
  endtask

  // lane 3 disabled survives a core reset, an APB reset leaves the link running, and a far end
  // reset initialises it again
  task automatic run_apb_reset();
    logic [31:0] data;
    bit error;
    int trainings;
    int inits;
    longint dropped;
    bit half;
    int received;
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

    // far end reset in mid-traffic, at half width on lanes 0, 1, 2 and 4
    // Lane 0 status glitches in the same cycle, so that the near end retrains at once with payloads
    // still held ahead of the header stage. The glitch comes two cycles after a transfer, which puts
    // the restart in the first cycle of a flit here. The specification gives no latency from the
    // lane status to the restart, so the held payloads are found from the restart at the pins.
    // The far end grants no credit at its initialisation, and its first flits after the training fail
    // their CRC, so the near end must hold those payloads until the far end grants credit.
    far_init_expected = 1;
    far.credit_held = 64;
    to_far.mark_all_droppable();
    from_far.mark_all_droppable();
    wait (last_handshake_cycle == cycle - 1);
    repeat (2) @(negedge core_clk);
    far_rst_n = 0;
    phy_rx_lane_ok[0] = 0;
    dropped = cycle;
    half = far.half_width;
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
    keep_held_payloads(dropped, half);

    // credit granted 200 cycles after link-up
    received = far.payloads_received;
    wait_cycles(200);
    if (far.payloads_received != received)
      fail($sformatf("%0d payloads arrived while the far end granted no credit", far.payloads_received - received));
    far.credit_held = 0;
    far.release_credit = 1;
    expect_lanes(8'hFF, 0);
    if (far.first_far_credit != 8'(regs.credit_init))
      fail($sformatf("near end granted %0d credits after the far end reset, CREDIT_INIT is %0d",
                     far.first_far_credit, regs.credit_init));
    wait_cycles(300);
    drain();

    // the first case of far_flits_bad
    bad_far_flits(7);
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

    // a far retrain after an initialising training, on the default channels with up lane 5 the latest
    up.flight = 2;
    down.flight = 2;
    far.marker_phase_offset = 0;
    up.skew[STALE_LANE] = 10;
    retrain_both();
    wait_retrain(6000, $sformatf("retrain with up lane %0d 10 cycles late", STALE_LANE));
    wait_cycles(300);
    stale_init_retrain();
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

    // far end in IDLE under traffic, far short of a give-up
    to_far_on = 1;
    from_far_on = 1;
    wait_cycles(300);
    far_idle_return(FAR_AWAY_SHORT, 0, $sformatf("far end in IDLE for %0d cycles under traffic", FAR_AWAY_SHORT));
    drain();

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

  // the runs beyond sign-off's twelve, built by make sim alone, which keeps the sign-off bench small enough to
  // compile in reasonable time
`ifdef MLL_BENCH_MORE_RUNS

  // a training completed by the far end after the given count and the link up at both ends, or a
  // failure that lets the run go on to its next case
  task automatic wait_link_or_fail(int limit, string what, output bit linked, input int completions = -1);
    longint start;
    start = cycle;
    linked = 1;
    while (!(ctrl_link_up === 1'b1 && far.training_done && far.link_up && far.trainings_completed > completions)) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("link not up after %0d cycles (%s)", limit, what));
        linked = 0;
        return;
      end
    end
    note($sformatf("link up after %0d cycles (%s), lanes %02h, %s width", cycle - start, what, far.lane_set,
                   far.half_width ? "half" : "full"));
  endtask

  // Both ends reset together, so that each starts again on level 0 whatever an earlier case left. A
  // RETRAIN request would not do, because a retrain from ACTIVE keeps the level.
  task automatic fresh_link(string what);
    to_far_on = 0;
    from_far_on = 0;
    wait_cycles(4);
    to_far.mark_all_droppable();
    from_far.mark_all_droppable();
    dut_accepts_droppable = 1;
    far_init_expected = 1;
    @(negedge core_clk);
    core_rst_n = 0;
    far_rst_n = 0;
    wait_cycles(16);
    @(negedge core_clk);
    core_rst_n = 1;
    far_rst_n = 1;
    wait_link(8000, what);
    far_init_expected = 0;
    apb_write(REG_IRQ_STATUS, 32'h1);
    to_far_on = 1;
    from_far_on = 1;
    wait_cycles(300);
  endtask

  // every payload flit of one end lost at the other until the first end retrains, then the link
  task automatic replay_failure(bit near_end, string what, int limit, output bit linked);
    int trainings;
    int completions;
    completions = far.trainings_completed;
    if (near_end) begin
      trainings = near_trainings;
      down.corrupt_mode = down.CORRUPT_PAYLOADS;
      down.corrupt_count = 1000000;
      wait_near_training(trainings, 6000, what);
      down.corrupt_mode = down.CORRUPT_OFF;
    end else begin
      trainings = far.trainings_started;
      up.corrupt_mode = up.CORRUPT_PAYLOADS;
      up.corrupt_count = 1000000;
      wait_until_training(trainings, 6000, what);
      up.corrupt_mode = up.CORRUPT_OFF;
    end
    wait_link_or_fail(limit, what, linked, completions);
  endtask

  // the near level read back against the far end's
  task automatic expect_levels_agree(string what);
    logic [31:0] data;
    apb_read(REG_STATUS, data);
    note($sformatf("%s: STATUS %08h, far end on level %0d", what, data, far.fallback_level));
    if (data[0] !== 1'b1 || data[6:4] !== PHASE_ACTIVE)
      fail($sformatf("%s: STATUS reads %08h, no link on healthy lanes", what, data));
    if (int'(data[25:24]) != far.fallback_level)
      fail($sformatf("%s: fallback levels differ, near %0d and far %0d", what, data[25:24], far.fallback_level));
  endtask

  // A far-end core reset held past four replay timer periods, with payloads outstanding, makes the
  // near end's replays fail. The far end comes back with init, and its lost state explains the
  // failures, so no lane has failed and the link must come back at full width on level 0, three times
  // within one level period. Then replay failures at each end in turn, in both orders: the end that
  // steps is not the end that stepped before, and the link must come back on good lanes with the two
  // levels equal.
  localparam int FAR_RESET_CYCLES = 700;

  task automatic run_replay_level();
    int far_give_ups;
    int restarts;
    int inits;
    bit linked;
    string what;
    logic [31:0] data;
    start_up();
    wait_link(6000, "first training");
    far_init_expected = 0;
    far_give_ups = far.give_ups;
    to_far_on = 1;
    from_far_on = 1;
    wait_cycles(300);

    for (int round = 1; round <= 3; round++) begin
      what = $sformatf("far-end reset %0d of 3 with payloads outstanding", round);
      restarts = near_restarts;
      inits = far.link_inits;
      far_init_expected = 1;
      @(negedge core_clk);
      to_far_on = 0;
      far_rst_n = 0;
      wait_cycles(2);
      to_far.mark_all_droppable();
      from_far.mark_all_droppable();
      wait_cycles(FAR_RESET_CYCLES - 2);
      if (near_restarts == restarts)
        fail($sformatf("%s: no near-end retrain while the far end was held in reset for %0d cycles", what,
                       FAR_RESET_CYCLES));
      @(negedge core_clk);
      far_rst_n = 1;
      wait_link_or_fail(8000, what, linked, 0);
      if (!linked)
        break;
      far_init_expected = 0;
      expect_lanes(8'hFF, 0);
      apb_read(REG_STATUS, data);
      if (data[1] !== 1'b0 || data[15:8] !== 8'hFF || data[25:24] !== 2'd0)
        fail($sformatf("%s: STATUS reads %08h, expected full width on lanes ff at fallback level 0, since no lane failed",
                       what, data));
      expect_no_give_up(far_give_ups, what);
      to_far_on = 1;
      from_far_on = 1;
      wait_cycles(400);
    end

    // near end first, then the far end on the lanes 0 to 3 that the near end's step left
    fresh_link("reset of both ends before the replay failures");
    far_give_ups = far.give_ups;
    what = "replay failures at the near end, then at the far end";
    replay_failure(1, "replay failures at the near end", 8000, linked);
    if (linked) begin
      expect_lanes(8'h0F, 1);
      wait_cycles(300);
      replay_failure(0, what, 12000, linked);
    end
    if (linked) begin
      wait_cycles(300);
      expect_levels_agree(what);
    end
    expect_no_give_up(far_give_ups, what);

    // the far end first, then the near end
    fresh_link("reset of both ends before the replay failures in the other order");
    far_give_ups = far.give_ups;
    what = "replay failures at the far end, then at the near end";
    replay_failure(0, "replay failures at the far end", 8000, linked);
    if (linked) begin
      expect_lanes(8'h0F, 1);
      wait_cycles(300);
      replay_failure(1, what, 12000, linked);
    end
    if (linked) begin
      wait_cycles(300);
      expect_levels_agree(what);
    end else begin
      apb_read(REG_STATUS, data);
      note($sformatf("%s: STATUS reads %08h", what, data));
    end
    expect_no_give_up(far_give_ups, what);
    if (linked)
      drain();
  endtask

  // both ends reset together, so that both initialise
  task automatic reset_both_ends(string what);
    to_far_on = 0;
    from_far_on = 0;
    wait_cycles(4);
    to_far.mark_all_droppable();
    from_far.mark_all_droppable();
    dut_accepts_droppable = 1;
    far_init_expected = 1;
    @(negedge core_clk);
    core_rst_n = 0;
    far_rst_n = 0;
    wait_cycles(12);
    @(negedge core_clk);
    core_rst_n = 1;
    far_rst_n = 1;
    wait_link(6000, what);
    far_init_expected = 0;
  endtask

  // Far payloads whose lane words look like training words. Lane 5 comes last, so this end listens
  // for far markers there.
  localparam int LISTEN_LANE = 5;

  task automatic run_payload_sync();
    int unsigned index;
    longint seen;
    longint handshakes;
    int restarts;
    int trainings;
    int delivered;
    up.skew[LISTEN_LANE] = 2;
    start_up();
    wait_link(6000, "first training");
    far_init_expected = 0;
    to_far_on = 1;
    from_far_on = 1;
    wait_cycles(300);

    // one far flit whose word on the lane listened to is a marker with init
    restarts = near_restarts;
    trainings = far.trainings_started;
    handshakes = to_far_handshakes;
    delivered = from_far.arrived;
    index = from_far_index + 4;
    from_far.fill_word = make_marker(8'd23, 3'(LISTEN_LANE), 1'b1, PHASE_ACTIVE, 8'hFF, 8'd0);
    from_far.fill_lanes = 8'(1 << LISTEN_LANE);
    from_far.fill_first = index;
    from_far.fill_last = index;
    link_hold = $sformatf("far payload %0d, whose lane %0d word is a marker with init", index, LISTEN_LANE);
    link_hold_broken = 0;
    seen = -1;
    repeat (600) begin
      @(posedge core_clk);
      if (seen < 0 && phy_rx_data[64*LISTEN_LANE +: 64] == from_far.fill_word)
        seen = cycle;
    end
    link_hold = "";
    if (seen < 0)
      fail($sformatf("the marker word of far payload %0d never reached lane %0d at the pins", index, LISTEN_LANE));
    else
      note($sformatf("marker word of far payload %0d sampled on lane %0d at edge %0d", index, LISTEN_LANE, seen));
    if (near_restarts != restarts || far.trainings_started != trainings)
      fail("a far payload word that looks like a marker started a training");
    if (to_far_handshakes - handshakes < 300 || from_far.arrived - delivered < 300)
      fail($sformatf("traffic slowed around a far payload that looks like a marker: %0d sent and %0d delivered in 600 cycles",
                     to_far_handshakes - handshakes, from_far.arrived - delivered));
    reset_both_ends("both ends reset");

    // far payloads repeat a rotated marker word on lanes 1 to 6, so that every lane but 0 and 7 can
    // lock on them, then on lanes 2 to 4 alone, so that the training can still complete
    fill_retrain(8'h7E);
    reset_both_ends("both ends reset again");
    fill_retrain(8'h1C);
    drain();
  endtask

  // Far payloads repeat a marker word with init, rotated by 8 bits, on the given lanes, one payload
  // every two cycles so that they span more than a marker period after the restart. Then lane 7
  // status drops.
  task automatic fill_retrain(logic [7:0] lanes);
    logic [63:0] marker;
    longint dropped;
    longint restarted;
    int restarts;
    int sent;
    int delivered;
    to_far_on = 1;
    from_far_on = 1;
    marker = make_marker(8'd1, 3'd0, 1'b1, PHASE_ALIGN, 8'd0, 8'd0);
    from_far.fill_word = {marker[55:0], marker[63:56]};
    from_far.fill_lanes = lanes;
    from_far.fill_first = from_far_index + 4;
    from_far.fill_last = '1;
    from_far_gap = 1;
    wait_cycles(300);
    restarts = near_restarts;
    link_hold = $sformatf("a retrain on the loss of lane 7 status, far payloads carrying a rotated marker word with init on lanes %02h",
                          lanes);
    link_hold_broken = 0;
    lane_status_drop(7, cycle + 1, dropped, restarted);
    wait_retrain(12000, $sformatf("retrain on the loss of lane 7 status, fill on lanes %02h", lanes));
    wait_cycles(20);
    link_hold = "";
    if (near_restarts - restarts != 1)
      fail($sformatf("%0d near-end trainings for one loss of lane 7 status, far payloads carrying a rotated marker word on lanes %02h, expected 1",
                     near_restarts - restarts, lanes));
    expect_lanes(8'hFF, 0);

    // both ends still agree on sequence numbers
    sent = to_far.arrived;
    delivered = from_far.arrived;
    wait_cycles(500);
    if (to_far.arrived == sent || from_far.arrived == delivered)
      fail($sformatf("after the retrain %0d payloads reached the far end and %0d this end in 500 cycles, so the ends disagree on sequence numbers",
                     to_far.arrived - sent, from_far.arrived - delivered));
    from_far_gap = 0;
  endtask

  // A restart at each phase of this end's marker slot, from the loss of a lane's status in ACTIVE. The
  // first marker of a training is decided within 63 cycles of its restart, before any lane can lock,
  // so it must echo 0.
  task automatic run_echo_phases();
    logic [63:0] covered;
    longint slot;
    longint first;
    longint dropped;
    longint restarted;
    int phase;
    bit found;
    start_up();
    wait_link(6000, "first training");
    far_init_expected = 0;
    covered = '0;
    for (int step = 0; step < MARKER_PERIOD; step++) begin
      slot = marker_pins_cycle;
      first = cycle + 1;
      first += ((step - (first - slot)) % MARKER_PERIOD + MARKER_PERIOD) % MARKER_PERIOD;
      lane_status_drop(2, first, dropped, restarted);
      phase = int'(((restarted + RESTART_PINS - slot) % MARKER_PERIOD + MARKER_PERIOD) % MARKER_PERIOD);
      covered[phase] = 1;
      wait_retrain(4000, $sformatf("retrain from phase %0d of the marker slot", phase));
      found = 0;
      foreach (first_marker_cycles[i])
        if (!found && first_marker_cycles[i] > restarted) begin
          found = 1;
          if (first_marker_echoes[i] != 8'd0)
            fail($sformatf("restart at edge %0d, phase %0d of the marker slot: its count-1 marker at edge %0d echoes %0d, expected 0",
                           restarted, phase, first_marker_cycles[i], first_marker_echoes[i]));
        end
      if (!found)
        fail($sformatf("no marker with count 1 after the restart at edge %0d", restarted));
    end
    if (covered != '1)
      fail($sformatf("restarts fell on phases %016h of the marker slot, not all 64", covered));
  endtask

  // apb_irq at power-up, then at an APB reset after a give-up with the interrupt enabled
  task automatic run_apb_irq();
    logic [31:0] data;
    longint start;
    int edges;
    apb_powerup_check = 1;
    repeat (6) @(posedge apb_pclk);

    // three candidate lanes, so that every training fails
    start_up(8'h1F, 32'h3);
    start = cycle;
    while (apb_irq !== 1'b1) begin
      @(posedge core_clk);
      if (cycle - start > 4 * TRAINING_TIMEOUT + 2000) begin
        fail("no give-up with three candidate lanes");
        finish_run();
      end
    end
    note($sformatf("apb_irq high %0d cycles after the core reset", cycle - start));
    apb_read(REG_IRQ_STATUS, data);
    if (data[0] !== 1'b1)
      fail($sformatf("IRQ_STATUS reads %08h with apb_irq high", data));
    apb_read(REG_STATUS, data);
    if (data[0] !== 1'b0 || data[6:4] !== 3'd7)
      fail($sformatf("STATUS reads %08h after the give-up", data));

    // APB reset, held for six edges
    @(posedge apb_pclk);
    #(pclk_period_ns / 3.0);
    apb_preset_n = 0;
    regs.apb_reset();
    note("APB reset asserted");
    edges = 0;
    repeat (6) begin
      @(posedge apb_pclk);
      edges++;
      if (edges >= 4 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_irq !== 1'b0))
        fail($sformatf("apb_pready %b, apb_pslverr %b and apb_irq %b at rising edge %0d after the one that sampled apb_preset_n low, all low from edge 2 on",
                       apb_pready, apb_pslverr, apb_irq, edges - 1));
    end
    #(pclk_period_ns / 3.0);
    apb_preset_n = 1;
    note("APB reset released");
    repeat (8) begin
      @(posedge apb_pclk);
      if (apb_irq !== 1'b0)
        fail("apb_irq high after the APB reset cleared CTRL.irq_enable");
    end
    apb_check(REG_CTRL);
    apb_check(REG_LANE_DISABLE);
  endtask

  // Controller port in a training: no transfer from a restart until the far end's ACTIVE marker has
  // been received, which is 4 edges after the PHY samples its last bit on the latest lane of the set at
  // the earliest, and ctrl_tx_ready low whenever ctrl_link_up is low.
  localparam int COMPLETE_EARLIEST = 4;
  bit ready_watch = 0;
  int ready_restarts_seen = 0;
  bit ready_training = 0;
  logic [7:0] ready_active_lanes = '0;
  longint ready_far_active = -1;
  longint ready_near_active = -1;
  longint ready_first_early = -1;
  int ready_early = 0;
  int ready_early_total = 0;
  int ready_link_low = 0;
  int ready_link_low_total = 0;
  longint ready_link_low_first = -1;
  logic [63:0] ready_rx_previous [LANES];

  task automatic ready_training_report();
    if (ready_early > 0)
      fail($sformatf("%0d transfers at ctrl_tx in a training, the first at edge %0d, before the far ACTIVE marker at the pins at %0d was received (near ACTIVE marker at %0d)",
                     ready_early, ready_first_early, ready_far_active, ready_near_active));
    else if (ready_far_active >= 0)
      note($sformatf("no transfer at ctrl_tx before the far ACTIVE marker at the pins at %0d was received (near ACTIVE marker at %0d)",
                     ready_far_active, ready_near_active));
    ready_early = 0;
  endtask

  always @(posedge core_clk) begin
    logic [63:0] word;
    int lane;
    bit handshake;
    handshake = ctrl_tx_valid === 1'b1 && ctrl_tx_ready === 1'b1;
    if (ready_watch && near_restarts != ready_restarts_seen) begin
      ready_restarts_seen = near_restarts;
      if (ready_training)
        ready_training_report();
      ready_training = 1;
      ready_active_lanes = '0;
      ready_far_active = -1;
      ready_near_active = -1;
      ready_first_early = -1;
    end
    for (int l = 0; l < LANES; l++) begin
      if (ready_training && active_marker_ends(phy_rx_data[64*l +: 64], ready_rx_previous[l]))
        ready_active_lanes[l] = 1'b1;
      ready_rx_previous[l] = phy_rx_data[64*l +: 64];
    end
    lane = lowest_set_lane(phy_lane_enable);
    word = phy_tx_data[64*lane +: 64];
    if (ready_training && ready_near_active < 0 && phy_lane_enable[lane] === 1'b1 && word[31:0] == MARKER_SYNC
        && word[46:44] == PHASE_ACTIVE)
      ready_near_active = cycle;
    if (ready_training && ready_far_active < 0 && far.lane_set != 8'd0
        && (far.lane_set & ~ready_active_lanes) == 8'd0)
      ready_far_active = cycle;
    if (ready_training && handshake && (ready_far_active < 0 || cycle <= ready_far_active + COMPLETE_EARLIEST)) begin
      if (ready_early == 0)
        ready_first_early = cycle;
      ready_early++;
      ready_early_total++;
    end
    if (ready_training && ready_far_active >= 0 && cycle > ready_far_active + COMPLETE_EARLIEST) begin
      ready_training = 0;
      ready_training_report();
    end

    if (ready_watch && core_checked && !core_in_reset && ctrl_link_up === 1'b0 && ctrl_tx_ready !== 1'b0) begin
      if (ready_link_low == 0)
        ready_link_low_first = cycle;
      ready_link_low++;
      ready_link_low_total++;
    end else if (ready_link_low > 0 && ctrl_link_up === 1'b1) begin
      fail($sformatf("ctrl_tx_ready high in %0d cycles with ctrl_link_up low, the first at edge %0d", ready_link_low,
                     ready_link_low_first));
      ready_link_low = 0;
    end
  end

  // retrains with the far end's marker slots late against the near end's, so that the near end's
  // ACTIVE marker goes out before the far ACTIVE marker arrives
  task automatic ready_retrain(int far_slots, string what);
    far.marker_phase_offset = far_slots;
    request_retrain();
    wait_retrain(6000, what);
    wait_cycles(300);
  endtask

  // The far ACTIVE marker reaches the pins about 62 cycles less the far slot offset after the near one,
  // so these offsets put it 30 to 60 cycles after.
  task automatic run_port_ready();
    int far_slots [3] = '{10, 20, 30};
    int trainings;
    int unsigned index;
    bit linked;
    start_up();
    wait_link(6000, "first training");
    far_init_expected = 0;
    ready_restarts_seen = near_restarts;
    ready_watch = 1;
    to_far_on = 1;
    from_far_on = 1;
    wait_cycles(300);

    // a RETRAIN with payloads flowing
    foreach (far_slots[i])
      ready_retrain(far_slots[i], $sformatf("RETRAIN, far marker slots %0d cycles on", far_slots[i]));

    // replay failures with every lane healthy until the near end gives up at fallback level 3, then a
    // RETRAIN with payloads offered
    far.fallback_enable = 0;
    replay_failure(1, "first replay failure", 8000, linked);
    if (linked)
      replay_failure(1, "second replay failure", 8000, linked);
    if (!linked)
      finish_run();
    // One payload alone is lost this time, so that the replay after the RETRAIN is one flit long and
    // leaves ctrl_tx_ready free to rise before the far ACTIVE marker.
    drain();
    trainings = near_trainings;
    down.corrupt_mode = down.CORRUPT_PAYLOADS;
    down.corrupt_count = 1000000;
    index = to_far_index;
    to_far_gap = 1000000;
    to_far_on = 1;
    wait (to_far_index != index);
    to_far_on = 0;
    to_far_gap = 0;
    to_far_gap_count = 0;
    wait_near_training(trainings, 6000, "third replay failure");
    down.corrupt_mode = down.CORRUPT_OFF;
    wait_link_down(4000, "give-up after the third replay failure");
    wait_cycles(200);
    far.fallback_enable = 1;
    to_far_on = 1;
    from_far_on = 1;
    far.marker_phase_offset = 10;
    request_retrain();
    wait_link(8000, "RETRAIN after the give-up");
    expect_lanes(8'hFF, 0);
    wait_cycles(300);

    // The far end is reset with nothing outstanding and comes back with init. The near end drops
    // ctrl_link_up on its first marker, and payloads offered from then on must wait for the link.
    drain();
    wait_cycles(200);
    far_init_expected = 1;
    @(negedge core_clk);
    far_rst_n = 0;
    wait_cycles(8);
    @(negedge core_clk);
    far_rst_n = 1;
    wait_link_down(1000, "first far marker with init");
    to_far_on = 1;
    wait_link(8000, "training after a far-end reset");
    far_init_expected = 0;
    from_far_on = 1;
    wait_cycles(300);
    if (ready_link_low_total > 0 || ready_early_total > 0)
      fail($sformatf("controller port: %0d transfers before a training completed, ctrl_tx_ready high in %0d cycles with ctrl_link_up low",
                     ready_early_total, ready_link_low_total));
    drain();
  endtask

  task automatic wait_near_restart(int restarts, string what);
    longint start;
    start = cycle;
    while (near_restarts == restarts) begin
      @(posedge core_clk);
      if (cycle - start > 2000) begin
        fail($sformatf("no near restart in 2,000 cycles (%s)", what));
        finish_run();
      end
    end
  endtask

  // Replay starts on the wire, each a payload flit that does not follow the last one in sequence, and
  // the near end's latest ACTIVE marker at the pins. Flits are taken on the lanes enabled at that marker,
  // because the enables change at a restart while the last flit is still at the pins. At half width a
  // flit is taken at every cycle from the last two words, and only the aligned pair passes the CRC check.
  longint replay_wire_log [$];
  longint near_active_pins = -1;
  longint nak_wire_log [$];
  longint first_flit_cycle = -1;
  bit first_flit_nak = 0;
  logic [7:0] wire_lanes = '0;
  bit wire_seq_valid = 0;
  logic [7:0] wire_seq;
  logic [63:0] wire_previous [LANES];

  always @(posedge core_clk) begin
    logic [63:0] word;
    logic [511:0] flit;
    int lane_index [4];
    int found;
    bit flit_now;
    int lane;
    found = 0;
    for (int l = 0; l < LANES; l++)
      if (wire_lanes[l] && found < 4) begin
        lane_index[found] = l;
        found++;
      end
    flit_now = 0;
    if (wire_lanes == 8'hFF) begin
      flit = phy_tx_data;
      flit_now = 1;
    end else if (found == 4 && popcount8(wire_lanes) == 4) begin
      for (int k = 0; k < 4; k++) begin
        flit[64*k +: 64] = wire_previous[lane_index[k]];
        flit[256 + 64*k +: 64] = phy_tx_data[64*lane_index[k] +: 64];
      end
      flit_now = 1;
    end
    for (int l = 0; l < LANES; l++)
      wire_previous[l] = phy_tx_data[64*l +: 64];
    if (flit_now && (flit[1:0] == TYPE_PAYLOAD || flit[1:0] == TYPE_NULL) && flit[7:3] == 5'd0 && flit_crc_good(flit)) begin
      if (flit[2]) begin
        nak_wire_log.push_back(cycle);
        if (verbose)
          note($sformatf("nak header at the pins, ack %0d", flit[23:16]));
      end
      if (first_flit_cycle < 0 && near_active_pins >= 0 && cycle > near_active_pins) begin
        first_flit_cycle = cycle;
        first_flit_nak = flit[2];
      end
    end
    if (flit_now && flit[1:0] == TYPE_PAYLOAD && flit[7:3] == 5'd0 && payload_tagged(flit[479:32], DIR_TO_FAR)
        && flit_crc_good(flit)) begin
      if (wire_seq_valid && flit[15:8] != 8'(wire_seq + 8'd1))
        replay_wire_log.push_back(cycle);
      wire_seq = flit[15:8];
      wire_seq_valid = 1;
    end
    lane = lowest_set_lane(phy_lane_enable);
    word = phy_tx_data[64*lane +: 64];
    if (core_checked && phy_lane_enable[lane] === 1'b1 && word[31:0] == MARKER_SYNC && word[46:44] == PHASE_ACTIVE) begin
      near_active_pins = cycle;
      first_flit_cycle = -1;
      wire_lanes = phy_lane_enable;
    end
  end

  task automatic wait_wire_replays(int count, int limit, string what);
    longint start;
    start = cycle;
    while (replay_wire_log.size() < count) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d replays on the wire in %0d cycles, expected %0d", what, replay_wire_log.size(),
                       limit, count));
        return;
      end
    end
  endtask

  // the timer load is ROUND_TRIP + REPLAY_TIMER, and a timer replay shows at the pins a few cycles after
  // the expiry that starts it
  localparam int TIMER_EARLY = 2;
  localparam int TIMER_LATE = 16;

  task automatic expect_timer_interval(longint first, longint second, int load, string what);
    int interval;
    interval = int'(second - first);
    if (interval < load - TIMER_EARLY || interval > load + TIMER_LATE)
      fail($sformatf("%s: timer replays %0d cycles apart, the timer load ROUND_TRIP + REPLAY_TIMER is %0d", what,
                     interval, load));
    else
      note($sformatf("%s: timer replays %0d cycles apart, load %0d", what, interval, load));
  endtask

  task automatic set_replay_timer(int margin);
    apb_write(REG_REPLAY_TIMER, 32'(margin));
  endtask

  task automatic run_replay_timer();
    int far_slots [3] = '{50, 52, 54};
    int trainings;
    longint restart;
    int round_trip;
    bit linked;
    string what;
    logic [31:0] data;

    // REPLAY_TIMER 0 at half width with the far marker slots just after the near end's: a RETRAIN with
    // payloads outstanding must not end in replay failures
    start_up(8'h80, 32'h1, 32'd0);
    wait_link(6000, "first training");
    far_init_expected = 0;
    to_far_on = 1;
    from_far_on = 1;
    wait_cycles(300);
    foreach (far_slots[i]) begin
      what = $sformatf("RETRAIN at REPLAY_TIMER 0, half width, far marker slots %0d cycles on", far_slots[i]);
      far.marker_phase_offset = far_slots[i];
      trainings = near_trainings;
      request_retrain();
      wait_retrain(6000, what);
      wait_cycles(1500);
      apb_read(REG_ROUND_TRIP, data);
      note($sformatf("%s: ROUND_TRIP %0d", what, data[13:0]));
      if (near_trainings != trainings + 1) begin
        fail($sformatf("%s: %0d more trainings followed, the replay timer ran before the near end sent flits",
                       what, near_trainings - trainings - 1));
        fresh_link("reset of both ends after the replay failures");
      end else
        check_status(8'h0F, 1, 0);
    end

    // REPLAY_TIMER 24, then 300 written well before a RETRAIN that starts with nothing acknowledged:
    // the timer runs on the load taken at the entry to ACTIVE
    apb_write(REG_LANE_DISABLE, 32'h0);
    set_replay_timer(24);
    far.marker_phase_offset = 0;
    request_retrain();
    wait_retrain(6000, "RETRAIN to full width at REPLAY_TIMER 24");
    wait_cycles(300);
    set_replay_timer(300);
    wait_cycles(500);
    what = "RETRAIN after REPLAY_TIMER went from 24 to 300, nothing acknowledged";
    replay_wire_log.delete();
    lose_acks(1);
    wait_cycles(2);
    trainings = near_restarts;
    request_retrain();
    wait_near_restart(trainings, what);
    restart = near_restart;
    wait_retrain(6000, what);
    timer_after_retrain(restart, 300, what);

    drain();
  endtask

  // The replay after the retrain, then the first two timer replays, each a timer load after the one
  // before. Nothing is acknowledged, so the retrain replay starts the timer as the first flits go out.
  task automatic timer_after_retrain(longint restart, int margin, string what);
    longint start;
    longint timed [$];
    int load;
    logic [31:0] data;
    start = cycle;
    while (near_active_pins <= restart) begin
      @(posedge core_clk);
      if (cycle - start > 200) begin
        fail($sformatf("%s: no near ACTIVE marker", what));
        lose_acks(0);
        return;
      end
    end
    while (timed.size() < 3 && cycle - start < 2000) begin
      @(posedge core_clk);
      timed.delete();
      foreach (replay_wire_log[i])
        if (replay_wire_log[i] > near_active_pins)
          timed.push_back(replay_wire_log[i]);
    end
    lose_acks(0);
    apb_read(REG_ROUND_TRIP, data);
    load = int'(data[13:0]) + margin;
    if (timed.size() < 3)
      fail($sformatf("%s: %0d replays on the wire after the near ACTIVE marker at %0d in 2,000 cycles, expected the retrain's and two timer replays",
                     what, timed.size(), near_active_pins));
    else begin
      note($sformatf("%s: retrain replay %0d cycles after the near ACTIVE marker", what, timed[0] - near_active_pins));
      expect_timer_interval(timed[0], timed[1], load, {what, ", retrain replay to the first timer replay"});
      expect_timer_interval(timed[1], timed[2], load, {what, ", first to second timer replay"});
    end
    wait_cycles(600);
  endtask

  // two timer replays in a row on a running link
  task automatic timer_steady(int margin, string what);
    int load;
    logic [31:0] data;
    apb_read(REG_ROUND_TRIP, data);
    load = int'(data[13:0]) + margin;
    note($sformatf("%s: ROUND_TRIP %0d", what, data[13:0]));
    lose_acks(1);
    replay_wire_log.delete();
    wait_wire_replays(2, 3 * load + 200, what);
    lose_acks(0);
    if (replay_wire_log.size() >= 2)
      expect_timer_interval(replay_wire_log[0], replay_wire_log[1], load, what);
    wait_cycles(600);
  endtask

  // One far payload flit corrupted, and the edge at which the PHY samples its last word on the lane of
  // flit slot 0, one cycle after the corrupted word at half width.
  task automatic corrupt_far_flit(output longint arrival);
    up.corrupt_mode = up.CORRUPT_PAYLOADS;
    up.corrupt_count = 1;
    wait (up.corrupt_mode == up.CORRUPT_OFF);
    @(negedge core_clk);
    arrival = cycle - 1 + flight_up(up.header_lane) + (far.half_width ? 1 : 0);
  endtask

  // The nak for a corrupted far flit goes out in one header only, and a nak owed at the near ACTIVE
  // marker goes out in the first flit after it. The flit is checked 6 edges after its arrival, and a
  // header leaves R3 3 edges before the PHY samples it.
  localparam int CHECK_EDGES = 6;
  localparam int HEADER_EDGES = 3;

  task automatic expect_one_nak(longint arrival, longint restart, string what);
    int naks;
    longint first_nak;
    bit owed;
    naks = 0;
    first_nak = -1;
    foreach (nak_wire_log[i])
      if (nak_wire_log[i] > arrival) begin
        naks++;
        if (first_nak < 0)
          first_nak = nak_wire_log[i];
      end
    owed = first_nak < 0 || first_nak > restart + RESTART_PINS;
    if (naks != 1)
      fail($sformatf("%s: the nak for one corrupted far flit went out in %0d headers%s", what, naks,
                     first_nak >= 0 ? $sformatf(", the first at edge %0d", first_nak) : ""));
    else
      note($sformatf("%s: one nak, at edge %0d, near ACTIVE marker at %0d", what, first_nak, near_active_pins));
    if (owed && arrival + CHECK_EDGES + HEADER_EDGES < near_active_pins && first_nak != first_flit_cycle)
      fail($sformatf("%s: a nak owed at the near ACTIVE marker (edge %0d) is not in the first flit after it (edge %0d, nak bit %0b), first nak at %0d",
                     what, near_active_pins, first_flit_cycle, first_flit_nak, first_nak));
  endtask

  // a far flit checked k edges before a restart from a lane status drop
  task automatic nak_before_restart(int lag, int edges, string what);
    longint arrival;
    longint dropped;
    longint restarted;
    nak_wire_log.delete();
    corrupt_far_flit(arrival);
    lane_status_drop(0, arrival + CHECK_EDGES + edges - lag, dropped, restarted);
    note($sformatf("%s: corrupted flit at the pins at %0d, checked at %0d, restart at %0d", what, arrival,
                   arrival + CHECK_EDGES, restarted));
    wait_retrain(6000, what);
    wait_cycles(300);
    expect_one_nak(arrival, restarted, what);
  endtask

  task automatic run_nak_training();
    int restart_edges [3] = '{1, 2, 4};
    longint dropped;
    longint restarted;
    int lag;
    start_up();
    wait_link(6000, "first training");
    far_init_expected = 0;
    to_far_on = 1;
    from_far_on = 1;
    wait_cycles(300);

    // restart latency of a lane status drop
    lane_status_drop(0, cycle + 2, dropped, restarted);
    lag = int'(restarted - dropped);
    wait_retrain(6000, "retrain after a drop of lane 0 status");
    wait_cycles(300);

    // a far flit corrupted in the last edges before a restart, at full width and at half width
    for (int width = 0; width < 2; width++) begin
      if (width == 1) begin
        apb_write(REG_LANE_DISABLE, 32'h80);
        request_retrain();
        wait_retrain(6000, "RETRAIN to half width");
        wait_cycles(300);
      end
      foreach (restart_edges[i])
        nak_before_restart(lag, restart_edges[i], $sformatf("%s width, far flit checked %0d edges before a restart",
                                                          width == 0 ? "full" : "half", restart_edges[i]));
    end

    drain();
  endtask

  // G as the near end advertises it, from its first MASK marker in the training after the given one.
  // A training with fewer than four lanes in G restarts without one.
  task automatic wait_near_mask(int trainings, int limit, string what, output bit sent);
    longint start;
    start = cycle;
    sent = 0;
    while (near_mask_training <= trainings) begin
      @(posedge core_clk);
      if (near_trainings > trainings + 1)
        return;
      if (cycle - start > limit) begin
        fail($sformatf("near end sent no MASK marker in %0d cycles (%s)", limit, what));
        finish_run();
      end
    end
    sent = 1;
  endtask

  // Lane 7 with its status low and its words 20 cycles behind lanes 0 to 6, which lie within 3 cycles
  // of each other. Lane 7 can never be in use, so the delays, the bypass, the receive latency, the ack
  // bound and the round trip all follow lanes 0 to 6.
  task automatic unusable_lane();
    int lane_skews [8] = '{0, 1, 2, 3, 0, 1, 2, 23};
    logic [31:0] data;
    for (int l = 0; l < LANES; l++)
      up.skew[l] = lane_skews[l];
    phy_rx_lane_ok[7] = 0;
    start_up();
    wait_link(6000, "lane 7 status low and 20 cycles late");
    far_init_expected = 0;
    if (near_mask != 8'h7F)
      fail($sformatf("near end advertised %02h with lane 7 status low, expected 7f", near_mask));
    expect_lanes(8'h0F, 1);
    check_status(8'h0F, 1, 0);
    apb_read(REG_LANE_DELAY, data);
    if (data[8:0] !== 9'h003)
      fail($sformatf("LANE_DELAY reads %03h with lanes 0 to 6 within 3 cycles of each other and lane 7 status low, expected 003 on the flop bypass",
                     data[8:0]));
    to_far_on = 1;
    from_far_on = 1;
    wait_cycles(300);
    latency_clear();
    latency_on = 1;
    wait_cycles(1000);
    latency_on = 0;
    if (rx_latency_min != RX_LATENCY_BYPASS || rx_latency_max != RX_LATENCY_BYPASS)
      fail($sformatf("receive latency %0d to %0d cycles on lanes 0f with lane 7 status low, expected %0d on the flop bypass",
                     rx_latency_min, rx_latency_max, RX_LATENCY_BYPASS));
    else
      note($sformatf("receive latency %0d cycles on lanes 0f with lane 7 status low", rx_latency_max));
    ack_jump_in_replay(0, "lane 7 status low, timer replay");
    ack_jump_in_replay(1, "lane 7 status low, nak replay");
    drain();
  endtask

  // One lane far out of step with the other seven, every lane healthy. Only that lane lies more than
  // MAX_DELAY cycles from the rest, so it alone is dropped and the link runs at half width.
  task automatic lone_lane(int lane, int late, string what);
    logic [7:0] good;
    logic [31:0] data;
    int trainings;
    bit sent;
    good = ~(8'd1 << lane);
    for (int l = 0; l < LANES; l++)
      up.skew[l] = late < 0 ? -late : 0;
    up.skew[lane] = late < 0 ? 0 : late;
    trainings = near_trainings;
    retrain_both();
    wait_near_mask(trainings, 4000, what, sent);
    if (!sent) begin
      fail($sformatf("%s: near end restarted at the end of CHECK with fewer than four lanes in G, where only lane %0d lies more than %0d cycles from the others",
                     what, lane, MAX_DELAY));
      finish_run();
      return;
    end
    if (near_mask != good) begin
      fail($sformatf("%s: near end advertised %02h, expected %02h, because lane %0d alone lies more than %0d cycles from the others",
                     what, near_mask, good, lane, MAX_DELAY));
      finish_run();
      return;
    end
    wait_retrain(4000, what);
    expect_lanes(lowest_four(good), 1);
    check_status(lowest_four(good), 1, 0);
    apb_read(REG_LANE_DELAY, data);
    if (data[8:0] !== 9'h000)
      fail($sformatf("%s: LANE_DELAY reads %03h, expected 000 on the flop bypass from the seven aligned lanes", what,
                     data[8:0]));
  endtask

  // far markers at the pins, by the edge that samples their last bit: every marker on each lane, the
  // latest with count 1, and the latest first filler word that follows no marker
  bit watch_on = 0;
  longint lane_markers [LANES][$];
  longint count_one_pins [LANES];
  longint filler_start_pins [LANES];
  logic [63:0] watch_previous [LANES];

  always @(posedge core_clk) begin
    logic [127:0] window;
    for (int l = 0; l < LANES && watch_on; l++) begin
      window = {phy_rx_data[64*l +: 64], watch_previous[l]};
      if (phy_rx_data[64*l +: 64] == FIRST_FILLER && watch_previous[l][31:0] != MARKER_SYNC)
        filler_start_pins[l] = cycle;
      watch_previous[l] = phy_rx_data[64*l +: 64];
      for (int o = 0; o < 64; o++)
        if (window[95 - o -: 32] == MARKER_SYNC) begin
          lane_markers[l].push_back(cycle);
          if (window[103 - o -: 8] == 8'd1)
            count_one_pins[l] = cycle;
          break;
        end
    end
  end

  // A lane locks on the second far marker that reaches its search after the restart's clear, and the
  // clear meets markers sampled CLEAR_PINS edges or more after the restart. Markers come every period
  // on a clean lane, so the lock is known once the first of them is. The near end enters CHECK
  // MARKER_IN_EDGES edges after the PHY samples the marker that locks its last candidate lane.
  localparam int CLEAR_PINS = 2;

  task automatic wait_locks(logic [7:0] lanes, longint from, output longint locked_at);
    longint start;
    longint first;
    bit known;
    start = cycle;
    known = 0;
    while (!known) begin
      @(posedge core_clk);
      known = 1;
      locked_at = -1;
      for (int l = 0; l < LANES; l++)
        if (lanes[l]) begin
          first = -1;
          foreach (lane_markers[l][i])
            if (lane_markers[l][i] >= from && first < 0)
              first = lane_markers[l][i];
          if (first < 0)
            known = 0;
          else if (first + MARKER_PERIOD > locked_at)
            locked_at = first + MARKER_PERIOD;
        end
      if (cycle - start > 1000) begin
        fail($sformatf("no far marker on lanes %02h from edge %0d", lanes, from));
        finish_run();
        return;
      end
    end
  endtask

  // the entry to CHECK lies in the marker period before the first near CHECK marker was decided
  task automatic check_entry_placed(longint entry, string what);
    if (near_check_pins < 0 || entry > near_check_pins - MARKER_OUT_EDGES
        || entry <= near_check_pins - MARKER_OUT_EDGES - MARKER_PERIOD)
      fail($sformatf("%s: bench placed the near entry to CHECK at %0d, but the first near CHECK marker reached the pins at %0d",
                     what, entry, near_check_pins));
  endtask

  // The far end restarts on a fault of its own while this end is in CHECK, keeping its filler and its
  // marker slots, so that its first marker with count 1 reaches lanes 0 to 6 before G is sampled and
  // lane 7, 44 cycles later, after it. Lane 7 is dark until lanes 0 to 6 have locked, so that it locks
  // last and G is sampled just after one of its markers. Every lane is healthy, so G must hold all eight.
  task automatic restart_across_sample();
    string what;
    longint locked_at;
    longint entry;
    longint sample;
    longint send;
    int trainings;
    bit sent;
    what = "far end restart in this end's CHECK";
    trainings = near_trainings;
    up.stuck_mask[7] = '1;
    up.stuck_value[7] = '0;
    request_retrain();
    wait_near_restart(near_restarts, what);
    wait_locks(8'h7F, near_restart + CLEAR_PINS, locked_at);
    while (cycle < locked_at)
      @(posedge core_clk);
    up.stuck_mask[7] = '0;
    wait_locks(8'h80, cycle, locked_at);
    entry = locked_at + MARKER_IN_EDGES;
    sample = entry + CHECK_CYCLES - 1;

    // the far marker whose lane 7 copy arrives CHECK_CYCLES after the locking one is the first of the
    // far end's new training
    send = locked_at + CHECK_CYCLES - flight_up(7);
    while (cycle < send - MARKER_PERIOD / 2)
      @(posedge core_clk);
    far.restart_request = 1;
    wait_near_mask(trainings, 4000, what, sent);
    check_entry_placed(entry, what);
    note($sformatf("%s: far marker with count 1 at the pins on lane 0 at %0d and on lane 7 at %0d, G sampled at %0d",
                   what, count_one_pins[0], count_one_pins[7], sample));
    if (!sent || near_mask != 8'hFF)
      fail($sformatf("%s: near end advertised %02h, expected ff: every lane is healthy, and the far end's first marker with count 1 reached lane 0 at %0d and lane 7 at %0d, with G sampled at %0d",
                     what, sent ? near_mask : 8'h00, count_one_pins[0], count_one_pins[7], sample));
    wait_retrain(8000, what);
    expect_lanes(8'hFF, 0);
  endtask

  // After this end's core reset in the far end's MASK, the far end restarts as this end enters
  // CHECK. Its filler restarts with the training, so the first training word after the restart is a
  // marker with count 1 or the first filler word, and with lane 7 40 cycles late that word reaches
  // lanes 0 to 6 before CHECK and lane 7 after it. Every lane is healthy, so G must hold all eight.
  task automatic filler_restart_across_check();
    string what;
    longint locked_at;
    longint entry;
    longint restart;
    int trainings;
    bit sent;
    what = "far end filler restart as this end enters CHECK";
    up.skew[7] = 40;
    retrain_both();
    wait_retrain(6000, "lane 7 40 cycles late");
    expect_lanes(8'hFF, 0);
    far.filler_restart = 1;
    far.retrain_request = 1;
    while (far.phase != PHASE_MASK)
      @(posedge core_clk);
    far_init_expected = 1;
    trainings = near_trainings;
    @(negedge core_clk);
    core_rst_n = 0;
    wait_cycles(12);
    @(negedge core_clk);
    core_rst_n = 1;
    wait_near_restart(near_restarts, what);
    wait_locks(8'hFF, near_restart + CLEAR_PINS, locked_at);
    entry = locked_at + MARKER_IN_EDGES;
    restart = entry - 20 - flight_up(0);
    while (cycle < restart)
      @(posedge core_clk);
    far.restart_request = 1;
    wait_near_mask(trainings, 4000, what, sent);
    check_entry_placed(entry, what);
    note($sformatf("%s: restarted filler at the pins on lane 0 at %0d and on lane 7 at %0d, CHECK entered at %0d",
                   what, filler_start_pins[0], filler_start_pins[7], entry));
    if (!sent || near_mask != 8'hFF)
      fail($sformatf("%s: near end advertised %02h, expected ff: every lane is healthy, and the far end's filler restarted with its training, reaching lane 0 at %0d and lane 7 at %0d, with CHECK entered at %0d",
                     what, sent ? near_mask : 8'h00, filler_start_pins[0], filler_start_pins[7], entry));
    wait_link(8000, what);
    far_init_expected = 0;
    expect_lanes(8'hFF, 0);
    far.filler_restart = 0;
  endtask

  // This end's core reset early in the far end's CHECK. Its lanes carry nothing until its training
  // starts again, and the far end's lane test skips those words and then takes the first training
  // word, which must be a marker with count 1 or the first filler word, since the filler restarts at
  // a restart without a marker.
  task automatic core_reset_in_far_check();
    string what;
    logic [7:0] failing;
    what = "this end's core reset in the far end's CHECK";
    up.skew[7] = 0;
    retrain_both();
    wait_retrain(6000, "every lane aligned");
    expect_lanes(8'hFF, 0);
    far.test_follows_restart = 1;
    far.retrain_request = 1;
    while (far.phase != PHASE_CHECK)
      @(posedge core_clk);
    wait_cycles(100);
    far_init_expected = 1;
    @(negedge core_clk);
    core_rst_n = 0;
    wait_cycles(12);
    @(negedge core_clk);
    core_rst_n = 1;
    while (far.phase == PHASE_CHECK)
      @(posedge core_clk);
    failing = far.test_error;
    if (far.good_mask != 8'hFF || failing != 8'h00) begin
      fail($sformatf("%s: far end's lane test failed on lanes %02h (G %02h), on lane %0d at %016h, a word after the restart that is neither a marker nor the first filler word nor a filler word that follows them",
                     what, failing, far.good_mask, lowest_set_lane(failing), far.test_error_word[lowest_set_lane(failing)]));
      finish_run();
      return;
    end
    wait_link(8000, what);
    far_init_expected = 0;
    expect_lanes(8'hFF, 0);
    far.test_follows_restart = 0;
  endtask

  // a restart of either end while the other is in CHECK
  task automatic run_far_restart();
    watch_on = 1;
    up.skew[7] = 44;
    start_up();
    wait_link(6000, "first training, lane 7 44 cycles late");
    far_init_expected = 0;
    expect_lanes(8'hFF, 0);
    restart_across_sample();
    filler_restart_across_check();
    core_reset_in_far_check();
  endtask

  // lane delays taken only from lanes that can be in use
  task automatic run_late_lane();
    logic [31:0] data;
    unusable_lane();
    phy_rx_lane_ok[7] = 1;
    lone_lane(0, 58, "lane 0 58 cycles late");
    lone_lane(0, 49, "lane 0 49 cycles late");
    lone_lane(0, 60, "lane 0 60 cycles late");
    lone_lane(5, 54, "lane 5 54 cycles late");
    lone_lane(0, -49, "lane 0 49 cycles early");
    apb_read(REG_IRQ_STATUS, data);
    if (data[0] !== 1'b0)
      fail("IRQ_STATUS shows a give-up with every lane healthy");
  endtask

  // far markers of the near end's current training at the pins of the latest up lane, each with the
  // sample it gives against the near marker it echoes
  typedef struct {
    longint pins;
    logic [2:0] phase;
    logic [7:0] echo;
    int sample;
  } far_marker_t;

  far_marker_t far_marker_log [$];
  int far_log_training = -1;
  logic [63:0] far_log_previous [LANES];

  always @(posedge core_clk) begin
    logic [127:0] window;
    logic [63:0] word;
    far_marker_t entry;
    bit found;
    if (near_trainings != far_log_training) begin
      far_marker_log.delete();
      far_log_training = near_trainings;
    end
    window = {phy_rx_data[64*round_trip_lane +: 64], far_log_previous[round_trip_lane]};
    for (int l = 0; l < LANES; l++)
      far_log_previous[l] = phy_rx_data[64*l +: 64];
    found = 0;
    for (int o = 0; o < 64 && !found; o++)
      if (window[95 - o -: 32] == MARKER_SYNC) begin
        word = window[127 - o -: 64];
        found = 1;
      end
    if (core_checked && found && near_trainings > 0) begin
      entry.pins = cycle;
      entry.phase = word[46:44];
      entry.echo = word[62:55];
      entry.sample = near_sent_cycle[entry.echo] >= 0 ? int'(cycle - near_sent_cycle[entry.echo]) + MARKER_PIPELINE : -1;
      far_marker_log.push_back(entry);
    end
  end

  task automatic show_far_markers(string what);
    string text;
    text = "";
    foreach (far_marker_log[i])
      text = {text, $sformatf(" %0d:%0d/%0d/%0d", far_marker_log[i].pins, far_marker_log[i].phase,
                              far_marker_log[i].echo, far_marker_log[i].sample)};
    note($sformatf("%s: far markers (pins:phase/echo/sample)%s", what, text));
  endtask

  // Far payloads whose lane 5 word is a marker with init, phase CHECK, count 200 and echo 9, sent over
  // about 64 cycles around a restart of this end on the loss of lane 7 status. Lane 5 comes 12
  // cycles last, so this end listens there and uses its deskew buffer. The words that reach the pins
  // just after the restart meet locks that the clear has not yet reached, and the far end replays the
  // same payloads after its ACTIVE marker, ahead of this end's receive flit mode.
  localparam int WORDS_LANE = 5;
  localparam int WORDS_PAYLOADS = 64;

  longint words_log [$];
  longint words_active = -1;
  bit words_watch = 0;

  always @(posedge core_clk) begin
    logic [63:0] word;
    word = phy_rx_data[64*WORDS_LANE +: 64];
    if (words_watch && word == from_far.fill_word)
      words_log.push_back(cycle);
    else if (words_watch && word[31:0] == MARKER_SYNC && word[46:44] == PHASE_ACTIVE)
      words_active = cycle;
  end

  task automatic words_retrain(int lead, string what);
    longint start;
    longint dropped;
    longint restarted;
    int restarts;
    int in_clear;
    int after_active;
    int sent;
    int delivered;
    bit found;
    from_far.fill_word = make_marker(8'd200, 3'(WORDS_LANE), 1'b1, PHASE_CHECK, 8'd0, 8'd9);
    from_far.fill_lanes = 8'(1 << WORDS_LANE);
    from_far.fill_first = from_far_index + 4;
    from_far.fill_last = from_far.fill_first + WORDS_PAYLOADS - 1;
    words_log.delete();
    words_watch = 1;
    start = cycle;
    while (words_log.size() == 0) begin
      @(posedge core_clk);
      if (cycle - start > 200) begin
        fail($sformatf("%s: no far payload word reached lane %0d at the pins", what, WORDS_LANE));
        return;
      end
    end
    restarts = near_restarts;
    words_active = -1;
    link_hold = what;
    link_hold_broken = 0;
    lane_status_drop(7, words_log[0] + lead, dropped, restarted);
    wait_retrain(6000, what);
    wait_cycles(20);
    link_hold = "";
    words_watch = 0;
    from_far.fill_last = 0;

    // the words met the restart and followed the far ACTIVE marker
    in_clear = 0;
    after_active = 0;
    foreach (words_log[i]) begin
      if (words_log[i] >= restarted && words_log[i] < restarted + 16)
        in_clear++;
      if (words_active > restarted && words_log[i] > words_active && words_log[i] <= words_active + 2)
        after_active++;
    end
    note($sformatf("%s: restart at %0d, %0d words at the pins in the 16 cycles after it, %0d in the 2 after the far ACTIVE marker at %0d",
                   what, restarted, in_clear, after_active, words_active));
    if (in_clear == 0 || after_active == 0)
      fail($sformatf("%s: the far payload words missed the restart or the far ACTIVE marker", what));
    if (near_restarts - restarts != 1)
      fail($sformatf("%s: %0d near-end trainings, expected 1", what, near_restarts - restarts));
    found = 0;
    foreach (first_marker_cycles[i])
      if (!found && first_marker_cycles[i] > restarted) begin
        found = 1;
        if (first_marker_echoes[i] != 8'd0)
          fail($sformatf("%s: the count-1 marker at edge %0d echoes %0d, expected 0", what, first_marker_cycles[i],
                         first_marker_echoes[i]));
      end
    if (!found)
      fail($sformatf("%s: no marker with count 1 after the restart at edge %0d", what, restarted));

    // both ends still agree on sequence numbers
    sent = to_far.arrived;
    delivered = from_far.arrived;
    wait_cycles(500);
    if (to_far.arrived == sent || from_far.arrived == delivered)
      fail($sformatf("%s: %0d payloads reached the far end and %0d this end in 500 cycles after the retrain", what,
                     to_far.arrived - sent, from_far.arrived - delivered));
  endtask

  task automatic run_flit_markers();
    up.skew[WORDS_LANE] = 12;
    start_up();
    wait_link(6000, "first training");
    far_init_expected = 0;
    to_far_on = 1;
    from_far_on = 1;
    wait_cycles(300);
    words_retrain(16, "loss of lane 7 status 16 cycles after the first far payload word");
    words_retrain(30, "loss of lane 7 status 30 cycles after the first far payload word");
    drain();
  endtask

  // The far end listens on its latest lane from the end of its CHECK, and down lane 7 comes 40 cycles
  // after the others, so each far slot falls between the two copies of a near marker. The first far
  // marker after the switch (MASK) repeats its echo, and the next (DONE) echoes the following near
  // marker a period later than before. That sample is the largest of the training, and the near end
  // takes it on the marker that moves it from DONE to ACTIVE. The long flights put the near entry to
  // MASK ahead of that far MASK marker.
  localparam int SAMPLE_MARGIN = 150;

  task automatic done_sample_retrain(int slot);
    int done_index;
    string what;
    what = $sformatf("RETRAIN, far marker slots %0d cycles on", slot);
    far.marker_phase_offset = slot;
    request_retrain();
    wait_retrain(6000, what);
    show_far_markers(what);
    done_index = -1;
    foreach (far_marker_log[i])
      if (done_index < 0 && far_marker_log[i].phase >= PHASE_DONE)
        done_index = i;
    if (done_index < 2 || far_marker_log[done_index].phase != PHASE_DONE
        || far_marker_log[done_index - 1].phase != PHASE_MASK
        || far_marker_log[done_index - 1].echo != far_marker_log[done_index - 2].echo
        || far_marker_log[done_index].echo != 8'(far_marker_log[done_index - 1].echo + 8'd1)
        || far_marker_log[done_index].sample != near_round_trip
        || far_marker_log[done_index].sample < far_marker_log[done_index - 2].sample + MARKER_PERIOD / 2)
      fail($sformatf("%s: the far MASK marker did not repeat its echo ahead of a DONE marker with the largest sample", what));
    timer_steady(SAMPLE_MARGIN, what);
  endtask

  task automatic run_done_sample();
    up.flight = 30;
    down.flight = 20;
    down.skew[7] = 40;
    far.listen_latest = 1;
    start_up(8'h00, 32'h1, 32'(SAMPLE_MARGIN));
    wait_link(6000, "first training");
    far_init_expected = 0;
    to_far_on = 1;
    from_far_on = 1;
    wait_cycles(300);
    done_sample_retrain(8);
    done_sample_retrain(24);
    drain();
  endtask

  // The far end does not use lane 7, so this end waits 256 cycles in ALIGN and enters MASK after the
  // far MASK markers have passed. It then enters DONE on the far DONE marker and ACTIVE on the far
  // ACTIVE marker, and with these slots that marker arrives well before this end's own. The far flit
  // after it is corrupted, so the nak is owed before this end sends its first flit.
  task automatic run_nak_half();
    int far_slots [3] = '{20, 36, 52};
    longint active_before;
    longint arrival;
    longint restart;
    int restarts;
    int completions;
    int margin;
    bit linked;
    string what;
    far.lane_disable = 8'h80;
    start_up();
    wait_link(6000, "first training");
    far_init_expected = 0;
    to_far_on = 1;
    from_far_on = 1;
    wait_cycles(300);
    foreach (far_slots[i]) begin
      what = $sformatf("half width, RETRAIN, far marker slots %0d cycles on", far_slots[i]);
      far.marker_phase_offset = far_slots[i];
      nak_wire_log.delete();
      active_before = far.active_marker_cycle;
      completions = far.trainings_completed;
      restarts = near_restarts;
      request_retrain();
      wait_near_restart(restarts, what);
      restart = near_restart;
      wait (far.active_marker_cycle != active_before);
      up.corrupt_mode = up.CORRUPT_ANY;
      up.corrupt_count = 1;
      wait (up.corrupt_mode == up.CORRUPT_OFF);
      @(negedge core_clk);
      arrival = cycle - 1 + flight_up(up.header_lane) + 1;
      wait_link_or_fail(6000, what, linked, completions);
      wait_cycles(300);
      margin = int'(near_active_pins - arrival) - CHECK_EDGES - HEADER_EDGES;
      note($sformatf("%s: corrupted far flit at the pins at %0d, near ACTIVE marker at %0d", what, arrival,
                     near_active_pins));
      if (margin <= 0)
        fail($sformatf("%s: the corrupted far flit was checked %0d cycles after the near header was due", what, -margin));
      expect_one_nak(arrival, restart, what);
    end
    drain();
  endtask

  // The far end retrains, and this end follows with lanes 0 to 4 of the up channel held at zero for
  // 450 cycles. Lane 5 locks first and ALIGN ends on its 256-cycle wait, so this end enters MASK one
  // cycle after it has seen a far MASK marker and sends a MASK marker of its own. It then enters DONE on
  // the far DONE marker and ACTIVE on the far ACTIVE marker, and with these far slots its own ACTIVE
  // marker leaves 36 or 52 cycles after that marker reaches the pins. Lanes 0 to 4 lock in CHECK, so
  // the width stays full, and lanes 5 to 7 come 2 cycles late, so that this end listens on lane 5.
  localparam int ECHO_LANE = 5;
  localparam int ECHO_HOLD = 450;
  localparam logic [7:0] ECHO_FLIT_COUNT = 8'd200;
  localparam int ECHO_PAYLOADS = 64;

  // A far word at the pins reaches the echo of the near ACTIVE marker when it comes at least this many
  // edges before that marker: 4 to the far-marker register, 4 from the sequencer to the pins, and margin.
  localparam int ECHO_LEAD = 12;

  bit echo_watch = 0;
  longint echo_far_active = -1;
  logic [7:0] echo_far_count;
  longint echo_near_active = -1;
  logic [7:0] echo_near_echo;
  longint echo_flit_words [$];

  always @(posedge core_clk) begin
    logic [63:0] word;
    int lane;
    if (echo_watch) begin
      word = phy_rx_data[64*ECHO_LANE +: 64];
      if (word == from_far.fill_word) begin
        echo_flit_words.push_back(cycle);
      end else if (echo_far_active < 0 && word[31:0] == MARKER_SYNC && word[46:44] == PHASE_ACTIVE) begin
        echo_far_active = cycle;
        echo_far_count = word[39:32];
      end
      lane = lowest_set_lane(phy_lane_enable);
      word = phy_tx_data[64*lane +: 64];
      if (echo_near_active < 0 && phy_lane_enable[lane] === 1'b1 && word[31:0] == MARKER_SYNC
          && word[46:44] == PHASE_ACTIVE) begin
        echo_near_active = cycle;
        echo_near_echo = word[62:55];
      end
    end
  end

  task automatic active_echo_retrain(int far_slots);
    string what;
    int restarts;
    int trainings;
    int early;
    what = $sformatf("far RETRAIN, far marker slots %0d cycles on", far_slots);

    // no far payload outstanding, so that no replay goes ahead of the new ones
    drain();
    wait_cycles(100);
    far.marker_phase_offset = far_slots;
    from_far.fill_first = from_far_index;
    from_far.fill_last = from_far_index + ECHO_PAYLOADS - 1;
    echo_flit_words.delete();
    echo_far_active = -1;
    echo_near_active = -1;
    echo_watch = 1;
    restarts = near_restarts;
    trainings = far.trainings_started;
    far.retrain_request = 1;
    wait (far.trainings_started != trainings);
    to_far_on = 1;
    from_far_on = 1;

    wait_near_restart(restarts, what);
    for (int l = 0; l < ECHO_LANE; l++) begin
      up.stuck_mask[l] = '1;
      up.stuck_value[l] = '0;
    end
    wait_cycles(ECHO_HOLD);
    for (int l = 0; l < ECHO_LANE; l++)
      up.stuck_mask[l] = '0;
    wait_retrain(6000, what);
    echo_watch = 0;

    early = 0;
    foreach (echo_flit_words[i])
      if (echo_flit_words[i] > echo_far_active && echo_flit_words[i] <= echo_near_active - ECHO_LEAD)
        early++;
    note($sformatf("%s: far ACTIVE marker with count %0d at the pins at %0d, near ACTIVE marker with echo %0d at %0d, %0d far words with count %0d in time for it",
                   what, echo_far_count, echo_far_active, echo_near_echo, echo_near_active, early, ECHO_FLIT_COUNT));
    if (near_restarts - restarts != 1)
      fail($sformatf("%s: %0d near-end trainings, expected 1", what, near_restarts - restarts));
    expect_lanes(8'hFF, 0);
    if (echo_far_active < 0 || echo_near_active <= echo_far_active || early == 0)
      fail($sformatf("%s: no far word with count %0d reached lane %0d at the pins between the far ACTIVE marker and %0d edges before the near one",
                     what, ECHO_FLIT_COUNT, ECHO_LANE, ECHO_LEAD));
    else if (echo_near_echo != echo_far_count)
      fail($sformatf("%s: the near ACTIVE marker at edge %0d echoes %0d, expected the far ACTIVE marker's count %0d",
                     what, echo_near_active, echo_near_echo, echo_far_count));
  endtask

  task automatic run_active_echo();
    for (int l = ECHO_LANE; l < LANES; l++)
      up.skew[l] = 2;
    start_up();
    wait_link(6000, "first training");
    far_init_expected = 0;

    // The word has phase DONE, not ACTIVE, so that the bench's own watchers of ACTIVE markers at the
    // pins do not take it. The sequencer loads the echo from a far marker of any phase.
    from_far.fill_word = make_marker(ECHO_FLIT_COUNT, 3'(ECHO_LANE), 1'b0, PHASE_DONE, 8'hFF, 8'd0);
    from_far.fill_lanes = 8'(1 << ECHO_LANE);
    to_far_on = 1;
    from_far_on = 1;
    wait_cycles(300);
    active_echo_retrain(36);
    active_echo_retrain(52);
    drain();
  endtask

  // up lane 5 10 cycles behind the others, so that it is listened to
  task automatic run_stale_far_init();
    up.skew[STALE_LANE] = 10;
    start_up();
    wait_link(6000, "first training");
    far_init_expected = 0;
    to_far_on = 1;
    from_far_on = 1;
    wait_cycles(300);
    stale_init_retrain();
    drain();
  endtask

  task automatic run_far_idle();
    start_up();
    wait_link(6000, "first training");
    far_init_expected = 0;
    to_far_on = 1;
    from_far_on = 1;
    wait_cycles(300);
    far_idle_return(FAR_AWAY_SHORT, 0, $sformatf("far end in IDLE for %0d cycles under traffic", FAR_AWAY_SHORT));
    drain();
    fresh_link("reset of both ends before the longer absence");
    far_idle_return(FAR_AWAY_LONG, 1, $sformatf("far end in IDLE for %0d cycles under traffic", FAR_AWAY_LONG));
    drain();
  endtask

  task automatic run_far_flits_bad();
    start_up();
    wait_link(6000, "first training");
    far_init_expected = 0;
    bad_far_flits(7);
    fresh_link("reset of both ends before the bad lane 2");
    bad_far_flits(2);
  endtask

  // Up lanes 0 to 6 within 3 cycles and lane 7 18 cycles behind them, then lanes 0 to 3 spread over 10
  // cycles and lane 7 18 behind the latest. The far end fails lane 6 in its lane test (a stuck reserved
  // bit), so F is bf, G ff, and lane 7 is in G and F but outside the lane set, lanes 0 to 3. Last, at
  // fallback level 2, lane 2 one cycle behind the set of lanes 4 to 7.
  task automatic run_set_skew();
    int close_skews [8] = '{0, 1, 2, 3, 0, 1, 2, 21};
    int spread_skews [8] = '{0, 4, 6, 10, 0, 2, 5, 28};
    string what;
    bit linked;
    logic [31:0] data;
    for (int l = 0; l < LANES; l++)
      up.skew[l] = close_skews[l];
    down.stuck_mask[6] = STUCK_RESERVED;
    down.stuck_value[6] = STUCK_RESERVED;
    start_up();
    wait_link(6000, "lane 7 18 cycles late, far end failing lane 6");
    far_init_expected = 0;
    if (near_mask != 8'hFF || far.far_mask != 8'hFF || far.good_mask != 8'hBF)
      fail($sformatf("stimulus: near end advertised %02h and far end %02h, expected ff and bf", near_mask,
                     far.good_mask));
    expect_lanes(8'h0F, 1);
    apb_read(REG_LANE_DELAY, data);
    note($sformatf("lanes 0 to 3 within 3 cycles, lane 7 21 behind lane 0: LANE_DELAY reads %03h", data[8:0]));
    to_far_on = 1;
    from_far_on = 1;
    wait_cycles(300);
    expect_set_latency("lanes 0 to 3 within 3 cycles, lane 7 18 behind");
    ack_jump_in_replay(0, "lane 7 outside the set, timer replay");
    ack_jump_in_replay(1, "lane 7 outside the set, nak replay");

    for (int l = 0; l < LANES; l++)
      up.skew[l] = spread_skews[l];
    retrain_both();
    wait_retrain(6000, "lanes 0 to 3 over 10 cycles, lane 7 18 behind");
    expect_lanes(8'h0F, 1);
    apb_read(REG_LANE_DELAY, data);
    note($sformatf("lanes 0 to 3 over 10 cycles, lane 7 18 behind lane 3: LANE_DELAY reads %03h", data[8:0]));
    wait_cycles(300);
    expect_set_latency("lanes 0 to 3 over 10 cycles, lane 7 18 behind");

    // lanes left out of G by the fallback level
    what = "fallback level 2, lane 2 one cycle behind lanes 4 to 7";
    down.stuck_mask[6] = '0;
    for (int l = 0; l < LANES; l++)
      up.skew[l] = l == 2 ? 1 : 0;
    retrain_both();
    wait_retrain(6000, "every lane healthy, lane 2 one cycle late");
    expect_lanes(8'hFF, 0);
    wait_cycles(300);
    expect_set_latency("full width, lane 2 one cycle late");
    replay_failure(1, "replay failures at full width, lane 2 one cycle late", 8000, linked);
    if (linked) begin
      expect_lanes(8'h0F, 1);
      check_status(8'h0F, 1, 1);
      wait_cycles(300);
      expect_set_latency("fallback level 1, lane 2 one cycle late");
      replay_failure(1, what, 8000, linked);
    end
    if (linked) begin
      expect_lanes(8'hF0, 1);
      check_status(8'hF0, 1, 2);
      wait_cycles(300);
      expect_set_latency(what);
      ack_jump_in_replay(1, {what, ", nak replay"});
    end
    drain();
  endtask

  task automatic run_short_select();
    short_select_faults(1);
    start_up(8'h00, 32'h3);
    short_select_give_up(2, 0, 0, "from the core reset");
    short_select_link(8'h00, 8'hFF, 0, "full width between the give-ups");
    far_init_expected = 0;
    short_select_retrain(0, "after a link at full width");
    short_select_link(8'h20, 8'h0F, 1, "half width on lanes 0 to 3, up lane 5 failing");
    short_select_retrain(1, "after a link at half width");
  endtask

`endif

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
      "half_low": run_half(8'h80, 8'h0F, 1);
      "half_high": run_half(8'h0F, 8'hF0);
      "skew_deskew": run_skew_deskew();
      "apb_reset": run_apb_reset();
      "offsets": run_offsets();
      "far_retrain": run_far_retrain();
      "done_ack": run_done_ack();
      "lane_drop": run_lane_drop();
`ifdef MLL_BENCH_MORE_RUNS
      "replay_level": run_replay_level();
      "late_lane": run_late_lane();
      "far_restart": run_far_restart();
      "port_ready": run_port_ready();
      "replay_timer": run_replay_timer();
      "nak_training": run_nak_training();
      "payload_sync": run_payload_sync();
      "echo_phases": begin
        watchdog_cycles = 200000;
        run_echo_phases();
      end
      "apb_irq": run_apb_irq();
      "done_sample": run_done_sample();
      "flit_markers": run_flit_markers();
      "nak_half": run_nak_half();
      "active_echo": run_active_echo();
      "stale_far_init": run_stale_far_init();
      "far_idle": run_far_idle();
      "far_flits_bad": run_far_flits_bad();
      "set_skew": run_set_skew();
      "short_select": run_short_select();
`endif
      "far_give_up": begin
        watchdog_cycles = 120000;
        run_far_give_up();
      end
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
