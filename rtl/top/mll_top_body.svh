// Ports and logic of the top, shared by the base (mll_top) and the
// extended-reach top (mll_top_rt). Each sets ahead of it the replay depth,
// the marker send times kept, the ID and the credit allowance's width and
// largest value, and names its flit partition in MLL_FLIT_PARTITION.
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  input  logic                    ctrl_tx_valid,
  output logic                    ctrl_tx_ready,
  input  logic [PAYLOAD_BITS-1:0] ctrl_tx_payload,
  output logic                    ctrl_rx_valid,
  output logic [PAYLOAD_BITS-1:0] ctrl_rx_payload,
  output logic                    ctrl_link_up,

  input  logic [FLIT_BITS-1:0]    phy_rx_data,
  output logic [FLIT_BITS-1:0]    phy_tx_data,
  input  logic [LANES-1:0]        phy_rx_lane_ok,
  output logic [LANES-1:0]        phy_lane_enable,

  input  logic                    apb_pclk,
  input  logic                    apb_preset_n,
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,
  output logic                    apb_irq,

  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  logic                  core_rst_sync_n;
  logic                  core_rst_q_n;
  logic                  flit_tx_ready;
  logic                  flit_rx_valid;
  logic                  apb_rst_sync_n;
  logic                  apb_rst_q_n;

  logic [FLIT_BITS-1:0]  tx_flit;
  logic                  tx_flit_ready;
  logic [FLIT_BITS-1:0]  rx_flit;
  logic                  rx_flit_valid;
  logic                  rx_flit_mode;
  logic [FLIT_BITS-1:0]  tx_lane_data;
  logic [FLIT_BITS-1:0]  rx_lane_data;
  logic [LANES-1:0]      rx_lane_marker;

  logic                  seq_tx_train;
  logic                  seq_tx_marker;
  logic [23:0]           seq_tx_info;
  logic [7:0]            seq_tx_count;
  logic [LANES-1:0]      seq_lane_enable;
  logic                  seq_align_clear;
  logic [6*LANES-1:0]    seq_rx_delay;
  logic                  seq_use_deskew;
  logic                  seq_test_clear;
  logic                  seq_test_enable;
  logic [LANES-1:0]      seq_lane_ok;
  logic [LANES-1:0]      seq_lane_locked;
  logic [LANES-1:0]      seq_marker_seen;
  logic [32*LANES-1:0]   seq_marker_info;
  logic [LANES-1:0]      seq_test_error;

  logic                  seq_link_up;
  logic                  seq_link_active;
  logic                  seq_link_init;
  logic [15:0]           seq_replay_timeout;
  logic [7:0]            seq_credit_init;
  logic                  seq_good_flit;
  logic                  seq_crc_error;
  logic                  seq_replay_start;
  logic                  seq_replay_fail;

  logic                  timing_clear;
  logic                  timing_measure;
  logic                  timing_hold;
  logic [LANES-1:0]      timing_lanes;
  logic [LANES-1:0]      listen;
  logic                  far_seen;
  logic [31:0]           far_info;
  logic [LANES-1:0]      marker_init;
  logic [6*LANES-1:0]    measured_delay;
  logic [LANES-1:0]      measured_ok;
  logic                  measured_deskew;
  logic [5:0]            measured_max;
  logic [LANES-1:0]      latest_lane;
  logic [13:0]           round_trip;

  logic [LANES-1:0]      lane_set;
  logic                  half_width;
  logic                  rx_armed;
  logic                  tx_flow;

  logic                  config_valid;
  logic                  link_enable;
  logic [LANES-1:0]      lane_disable;
  logic [15:0]           replay_margin;
  logic                  retrain_request;
  logic [2:0]            status_phase;
  logic [LANES-1:0]      status_lanes;
  logic [LANES-1:0]      far_mask;
  logic [5:0]            delay_max;
  logic [1:0]            fallback;
  logic                  give_up;
  logic                  retrain_event;

  logic                  config_request;
  logic [CREDIT_BITS+25:0] config_hold;
  logic                  config_acknowledge;
  logic                  status_request;
  logic [2:0]            status_select;
  logic                  status_acknowledge;
  logic [25:0]           status_data;

  // core reset, one register that every level shares
  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_sync_n)
  );

  always_ff @(posedge core_clk) begin
    core_rst_q_n <= core_rst_sync_n;
  end

  // bus reset
  reset_sync u_apb_reset_sync (
    .clk(apb_pclk),
    .rst_in_n(apb_preset_n),
    .scan_mode(scan_mode),
    .rst_out_n(apb_rst_sync_n)
  );

  always_ff @(posedge apb_pclk) begin
    apb_rst_q_n <= apb_rst_sync_n;
  end

  // lane-pair slices
  mll_lane_pair u_lane_pair0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_q_n),
    .lane_base(3'd0),
    .phy_rx_data(phy_rx_data[127:0]),
    .phy_tx_data(phy_tx_data[127:0]),
    .phy_rx_lane_ok(phy_rx_lane_ok[1:0]),
    .phy_lane_enable(phy_lane_enable[1:0]),
    .xbar_tx_data(tx_lane_data[127:0]),
    .xbar_rx_data(rx_lane_data[127:0]),
    .xbar_rx_marker(rx_lane_marker[1:0]),
    .seq_tx_train(seq_tx_train),
    .seq_tx_marker(seq_tx_marker),
    .seq_tx_info(seq_tx_info),
    .seq_tx_count(seq_tx_count),
    .seq_lane_enable(seq_lane_enable[1:0]),
    .seq_align_clear(seq_align_clear),
    .seq_rx_delay(seq_rx_delay[11:0]),
    .seq_use_deskew(seq_use_deskew),
    .seq_test_clear(seq_test_clear),
    .seq_test_enable(seq_test_enable),
    .seq_lane_ok(seq_lane_ok[1:0]),
    .seq_lane_locked(seq_lane_locked[1:0]),
    .seq_marker_seen(seq_marker_seen[1:0]),
    .seq_marker_info(seq_marker_info[63:0]),
    .seq_test_error(seq_test_error[1:0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  mll_lane_pair u_lane_pair1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_q_n),
    .lane_base(3'd2),
    .phy_rx_data(phy_rx_data[255:128]),
    .phy_tx_data(phy_tx_data[255:128]),
    .phy_rx_lane_ok(phy_rx_lane_ok[3:2]),
    .phy_lane_enable(phy_lane_enable[3:2]),
    .xbar_tx_data(tx_lane_data[255:128]),
    .xbar_rx_data(rx_lane_data[255:128]),
    .xbar_rx_marker(rx_lane_marker[3:2]),
    .seq_tx_train(seq_tx_train),
    .seq_tx_marker(seq_tx_marker),
    .seq_tx_info(seq_tx_info),
    .seq_tx_count(seq_tx_count),
    .seq_lane_enable(seq_lane_enable[3:2]),
    .seq_align_clear(seq_align_clear),
    .seq_rx_delay(seq_rx_delay[23:12]),
    .seq_use_deskew(seq_use_deskew),
    .seq_test_clear(seq_test_clear),
    .seq_test_enable(seq_test_enable),
    .seq_lane_ok(seq_lane_ok[3:2]),
    .seq_lane_locked(seq_lane_locked[3:2]),
    .seq_marker_seen(seq_marker_seen[3:2]),
    .seq_marker_info(seq_marker_info[127:64]),
    .seq_test_error(seq_test_error[3:2]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  mll_lane_pair u_lane_pair2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_q_n),
    .lane_base(3'd4),
    .phy_rx_data(phy_rx_data[383:256]),
    .phy_tx_data(phy_tx_data[383:256]),
    .phy_rx_lane_ok(phy_rx_lane_ok[5:4]),
    .phy_lane_enable(phy_lane_enable[5:4]),
    .xbar_tx_data(tx_lane_data[383:256]),
    .xbar_rx_data(rx_lane_data[383:256]),
    .xbar_rx_marker(rx_lane_marker[5:4]),
    .seq_tx_train(seq_tx_train),
    .seq_tx_marker(seq_tx_marker),
    .seq_tx_info(seq_tx_info),
    .seq_tx_count(seq_tx_count),
    .seq_lane_enable(seq_lane_enable[5:4]),
    .seq_align_clear(seq_align_clear),
    .seq_rx_delay(seq_rx_delay[35:24]),
    .seq_use_deskew(seq_use_deskew),
    .seq_test_clear(seq_test_clear),
    .seq_test_enable(seq_test_enable),
    .seq_lane_ok(seq_lane_ok[5:4]),
    .seq_lane_locked(seq_lane_locked[5:4]),
    .seq_marker_seen(seq_marker_seen[5:4]),
    .seq_marker_info(seq_marker_info[191:128]),
    .seq_test_error(seq_test_error[5:4]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  mll_lane_pair u_lane_pair3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_q_n),
    .lane_base(3'd6),
    .phy_rx_data(phy_rx_data[511:384]),
    .phy_tx_data(phy_tx_data[511:384]),
    .phy_rx_lane_ok(phy_rx_lane_ok[7:6]),
    .phy_lane_enable(phy_lane_enable[7:6]),
    .xbar_tx_data(tx_lane_data[511:384]),
    .xbar_rx_data(rx_lane_data[511:384]),
    .xbar_rx_marker(rx_lane_marker[7:6]),
    .seq_tx_train(seq_tx_train),
    .seq_tx_marker(seq_tx_marker),
    .seq_tx_info(seq_tx_info),
    .seq_tx_count(seq_tx_count),
    .seq_lane_enable(seq_lane_enable[7:6]),
    .seq_align_clear(seq_align_clear),
    .seq_rx_delay(seq_rx_delay[47:36]),
    .seq_use_deskew(seq_use_deskew),
    .seq_test_clear(seq_test_clear),
    .seq_test_enable(seq_test_enable),
    .seq_lane_ok(seq_lane_ok[7:6]),
    .seq_lane_locked(seq_lane_locked[7:6]),
    .seq_marker_seen(seq_marker_seen[7:6]),
    .seq_marker_info(seq_marker_info[255:192]),
    .seq_test_error(seq_test_error[7:6]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // flit partition
  `MLL_FLIT_PARTITION u_flit (
    .core_clk(core_clk),
    .core_rst_n(core_rst_q_n),
    .ctrl_tx_valid(ctrl_tx_valid),
    .ctrl_tx_ready(flit_tx_ready),
    .ctrl_tx_payload(ctrl_tx_payload),
    .ctrl_rx_valid(flit_rx_valid),
    .ctrl_rx_payload(ctrl_rx_payload),
    .ctrl_link_up(ctrl_link_up),
    .xbar_tx_flit(tx_flit),
    .xbar_tx_ready(tx_flit_ready),
    .xbar_rx_flit(rx_flit),
    .xbar_rx_valid(rx_flit_valid),
    .seq_link_up(seq_link_up),
    .seq_link_active(seq_link_active),
    .seq_link_init(seq_link_init),
    .seq_replay_timeout(seq_replay_timeout),
    .seq_credit_init(seq_credit_init),
    .seq_good_flit(seq_good_flit),
    .seq_crc_error(seq_crc_error),
    .seq_replay_start(seq_replay_start),
    .seq_replay_fail(seq_replay_fail),
    .scan_en(scan_en),
    .scan_in(scan_in[4*LANE_PAIR_CHAINS +: FLIT_CHAINS]),
    .scan_out(scan_out[4*LANE_PAIR_CHAINS +: FLIT_CHAINS])
  );

  // handshake outputs
  // Both fall one edge before the partition's own flops are reset, because the
  // registered reset reaches the flit partition's synchronous reset a cycle later
  // than it reaches this gate; no handshake then lands on the edge that resets the
  // logic behind the port.
  assign ctrl_tx_ready = flit_tx_ready & core_rst_q_n;
  assign ctrl_rx_valid = flit_rx_valid & core_rst_q_n;

  // lane crossbar
  mll_xbar_tx u_xbar_tx (
    .core_clk(core_clk),
    .core_rst_n(core_rst_q_n),
    .lane_set(lane_set),
    .half_width(half_width),
    .flow(tx_flow),
    .flit(tx_flit),
    .flit_ready(tx_flit_ready),
    .lane_data(tx_lane_data)
  );

  mll_xbar_rx u_xbar_rx (
    .core_clk(core_clk),
    .core_rst_n(core_rst_q_n),
    .lane_set(lane_set),
    .half_width(half_width),
    .armed(rx_armed),
    .lane_data(rx_lane_data),
    .lane_marker(rx_lane_marker),
    .flit_mode(rx_flit_mode),
    .flit(rx_flit),
    .flit_valid(rx_flit_valid)
  );

  // training and lane repair
  mll_lane_timing #(
    .MARKERS_KEPT(MARKERS_KEPT)
  ) u_lane_timing (
    .core_clk(core_clk),
    .core_rst_n(core_rst_q_n),
    .clear(timing_clear),
    .measure(timing_measure),
    .hold(timing_hold),
    .measured_lanes(timing_lanes),
    .listen(listen),
    .marker_seen(seq_marker_seen),
    .marker_info(seq_marker_info),
    .marker_sent(seq_tx_marker),
    .sent_count(seq_tx_count),
    .far_seen(far_seen),
    .far_info(far_info),
    .delay(measured_delay),
    .delay_ok(measured_ok),
    .deskew(measured_deskew),
    .delay_max(measured_max),
    .latest_lane(latest_lane),
    .round_trip(round_trip)
  );

  // init flag of each lane's latest marker
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      marker_init[n] = seq_marker_info[32 * n + 11];
    end
  end

  mll_sequencer u_sequencer (
    .core_clk(core_clk),
    .core_rst_n(core_rst_q_n),
    .config_valid(config_valid),
    .link_enable(link_enable),
    .lane_disable(lane_disable),
    .replay_margin(replay_margin),
    .retrain_request(retrain_request),
    .lane_ok(seq_lane_ok),
    .lane_locked(seq_lane_locked),
    .marker_seen(seq_marker_seen),
    .marker_init(marker_init),
    .test_error(seq_test_error),
    .tx_train(seq_tx_train),
    .tx_marker(seq_tx_marker),
    .tx_info(seq_tx_info),
    .tx_count(seq_tx_count),
    .lane_enable(seq_lane_enable),
    .align_clear(seq_align_clear),
    .test_clear(seq_test_clear),
    .test_enable(seq_test_enable),
    .rx_delay(seq_rx_delay),
    .rx_deskew(seq_use_deskew),
    .timing_clear(timing_clear),
    .timing_measure(timing_measure),
    .timing_hold(timing_hold),
    .timing_lanes(timing_lanes),
    .listen(listen),
    .far_seen(far_seen),
    .far_info(far_info),
    .measured_delay(measured_delay),
    .measured_ok(measured_ok),
    .measured_deskew(measured_deskew),
    .measured_max(measured_max),
    .latest_lane(latest_lane),
    .round_trip(round_trip),
    .lane_set(lane_set),
    .half_width(half_width),
    .rx_armed(rx_armed),
    .rx_flit_mode(rx_flit_mode),
    .tx_flow(tx_flow),
    .good_flit(seq_good_flit),
    .replay_fail(seq_replay_fail),
    .link_up(seq_link_up),
    .link_active(seq_link_active),
    .link_init(seq_link_init),
    .replay_timeout(seq_replay_timeout),
    .status_phase(status_phase),
    .status_lanes(status_lanes),
    .far_mask(far_mask),
    .delay_max(delay_max),
    .fallback(fallback),
    .give_up(give_up),
    .retrain_event(retrain_event)
  );

  // registers and their crossing
  mll_core_regs #(
    .CREDIT_BITS(CREDIT_BITS),
    .CREDIT_RESET(REPLAY_DEPTH)
  ) u_core_regs (
    .core_clk(core_clk),
    .core_rst_n(core_rst_q_n),
    .config_request(config_request),
    .config_hold(config_hold),
    .config_acknowledge(config_acknowledge),
    .status_request(status_request),
    .status_select(status_select),
    .status_acknowledge(status_acknowledge),
    .status_data(status_data),
    .config_valid(config_valid),
    .link_enable(link_enable),
    .lane_disable(lane_disable),
    .replay_margin(replay_margin),
    .credit_init(seq_credit_init),
    .retrain_request(retrain_request),
    .link_up(seq_link_up),
    .half_width(half_width),
    .deskew(seq_use_deskew),
    .phase(status_phase),
    .active_lanes(status_lanes),
    .far_mask(far_mask),
    .fallback(fallback),
    .round_trip(round_trip),
    .delay_max(delay_max),
    .crc_error(seq_crc_error),
    .replay_start(seq_replay_start),
    .retrain_event(retrain_event)
  );

  mll_apb_regs #(
    .ID_VALUE(ID_VALUE),
    .CREDIT_BITS(CREDIT_BITS),
    .CREDIT_RESET(REPLAY_DEPTH),
    .CREDIT_MAX(CREDIT_MAX)
  ) u_apb_regs (
    .apb_pclk(apb_pclk),
    .apb_rst_n(apb_rst_q_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .core_rst_n(core_rst_q_n),
    .config_request(config_request),
    .config_hold(config_hold),
    .config_acknowledge(config_acknowledge),
    .status_request(status_request),
    .status_select(status_select),
    .status_acknowledge(status_acknowledge),
    .status_data(status_data),
    .give_up(give_up)
  );

  // scan chains are stitched in layout
  // the top's own chains are stitched in the layout
  assign scan_out[SCAN_CHAINS-1:4*LANE_PAIR_CHAINS+FLIT_CHAINS] = '0;
