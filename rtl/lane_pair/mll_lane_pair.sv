module mll_lane_pair
  import mll_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [2:0]   lane_base,
  input  logic [127:0] phy_rx_data,
  output logic [127:0] phy_tx_data,
  input  logic [1:0]   phy_rx_lane_ok,
  output logic [1:0]   phy_lane_enable,
  input  logic [127:0] xbar_tx_data,
  output logic [127:0] xbar_rx_data,
  output logic [1:0]   xbar_rx_marker,
  input  logic         seq_tx_train,
  input  logic         seq_tx_marker,
  input  logic [23:0]  seq_tx_info,
  input  logic [7:0]   seq_tx_count,
  input  logic [1:0]   seq_lane_enable,
  input  logic         seq_align_clear,
  input  logic [11:0]  seq_rx_delay,
  input  logic         seq_use_deskew,
  input  logic         seq_test_clear,
  input  logic         seq_test_enable,
  output logic [1:0]   seq_lane_ok,
  output logic [1:0]   seq_lane_locked,
  output logic [1:0]   seq_marker_seen,
  output logic [63:0]  seq_marker_info,
  output logic [1:0]   seq_test_error,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic        tx_train_q;
  logic        tx_marker_q;
  logic [23:3] tx_info_q;
  logic [7:0]  tx_count_q;
  logic        align_clear_q;
  logic        use_deskew_q;
  logic        test_enable_q;
  logic        test_clear_q;
  logic [30:0] filler_q;
  logic [30:0] filler_next;
  logic [63:0] filler_word;
  logic [2:0]  lane_number_b;

  // sequencer controls
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tx_train_q <= 1'b0;
      tx_marker_q <= 1'b0;
      tx_info_q <= '0;
      tx_count_q <= '0;
      align_clear_q <= 1'b0;
      use_deskew_q <= 1'b0;
      test_enable_q <= 1'b0;
      test_clear_q <= 1'b0;
    end else begin
      tx_train_q <= seq_tx_train;
      tx_marker_q <= seq_tx_marker;
      tx_info_q <= seq_tx_info[23:3];
      tx_count_q <= seq_tx_count;
      align_clear_q <= seq_align_clear;
      use_deskew_q <= seq_use_deskew;
      test_enable_q <= seq_test_enable;
      test_clear_q <= seq_test_clear;
    end
  end

  // Training filler, shared by both lanes. It starts again after flit mode and after a marker, and stays
  // at its start while both lanes are off, so that a lane comes up on filler word 1. A restart from a
  // training state keeps it running, so that a far end's lane test holds across that restart.
  mll_prbs31 u_filler (
    .state(filler_q),
    .word(filler_word),
    .next_state(filler_next)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      filler_q <= '1;
    end else if (!tx_train_q || tx_marker_q || (seq_lane_enable == '0)) begin
      filler_q <= '1;
    end else begin
      filler_q <= filler_next;
    end
  end

  assign lane_number_b = lane_base + 3'd1;

  mll_lane u_lane_a (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .lane_number(lane_base),
    .phy_rx_data(phy_rx_data[63:0]),
    .phy_tx_data(phy_tx_data[63:0]),
    .phy_rx_lane_ok(phy_rx_lane_ok[0]),
    .phy_lane_enable(phy_lane_enable[0]),
    .xbar_tx_data(xbar_tx_data[63:0]),
    .xbar_rx_data(xbar_rx_data[63:0]),
    .xbar_rx_marker(xbar_rx_marker[0]),
    .tx_train(tx_train_q),
    .tx_marker(tx_marker_q),
    .tx_info(tx_info_q),
    .tx_count(tx_count_q),
    .tx_filler(filler_word),
    .seq_lane_enable(seq_lane_enable[0]),
    .align_clear(align_clear_q),
    .seq_rx_delay(seq_rx_delay[5:0]),
    .use_deskew(use_deskew_q),
    .test_enable(test_enable_q),
    .test_clear(test_clear_q),
    .seq_lane_ok(seq_lane_ok[0]),
    .seq_lane_locked(seq_lane_locked[0]),
    .seq_marker_seen(seq_marker_seen[0]),
    .seq_marker_info(seq_marker_info[31:0]),
    .seq_test_error(seq_test_error[0])
  );

  mll_lane u_lane_b (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .lane_number(lane_number_b),
    .phy_rx_data(phy_rx_data[127:64]),
    .phy_tx_data(phy_tx_data[127:64]),
    .phy_rx_lane_ok(phy_rx_lane_ok[1]),
    .phy_lane_enable(phy_lane_enable[1]),
    .xbar_tx_data(xbar_tx_data[127:64]),
    .xbar_rx_data(xbar_rx_data[127:64]),
    .xbar_rx_marker(xbar_rx_marker[1]),
    .tx_train(tx_train_q),
    .tx_marker(tx_marker_q),
    .tx_info(tx_info_q),
    .tx_count(tx_count_q),
    .tx_filler(filler_word),
    .seq_lane_enable(seq_lane_enable[1]),
    .align_clear(align_clear_q),
    .seq_rx_delay(seq_rx_delay[11:6]),
    .use_deskew(use_deskew_q),
    .test_enable(test_enable_q),
    .test_clear(test_clear_q),
    .seq_lane_ok(seq_lane_ok[1]),
    .seq_lane_locked(seq_lane_locked[1]),
    .seq_marker_seen(seq_marker_seen[1]),
    .seq_marker_info(seq_marker_info[63:32]),
    .seq_test_error(seq_test_error[1])
  );

  // scan chains are stitched in layout
  assign scan_out = '0;

endmodule
