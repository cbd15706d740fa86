module mll_lane
  import mll_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [2:0]  lane_number,
  input  logic [63:0] phy_rx_data,
  output logic [63:0] phy_tx_data,
  input  logic        phy_rx_lane_ok,
  output logic        phy_lane_enable,
  input  logic [63:0] xbar_tx_data,
  output logic [63:0] xbar_rx_data,
  output logic        xbar_rx_marker,
  input  logic        tx_train,
  input  logic        tx_marker,
  input  logic [23:3] tx_info,
  input  logic [7:0]  tx_count,
  input  logic [63:0] tx_filler,
  input  logic        seq_lane_enable,
  input  logic        align_clear,
  input  logic [5:0]  seq_rx_delay,
  input  logic        use_deskew,
  input  logic        test_enable,
  input  logic        test_clear,
  output logic        seq_lane_ok,
  output logic        seq_lane_locked,
  output logic        seq_marker_seen,
  output logic [31:0] seq_marker_info,
  output logic        seq_test_error
);

  logic [63:0]  rx_q;
  logic [63:1]  rx_previous_q;
  logic [126:0] window;
  logic [63:0]  aligned_q;
  logic [5:0]   offset;
  logic         locked;
  logic         lock_confirm;
  logic         aligned_sync;
  logic         marker_now;
  logic         marker_seen_q;
  logic [31:0]  marker_info_q;
  logic [5:0]   delay_q;
  logic [63:0]  marker_word;
  logic [63:0]  lane_q;
  logic [63:0]  tx_inverted_q;
  logic         lane_enable_q;
  logic         lane_ok_q;

  // receive input register and window
  always_ff @(posedge core_clk) begin
    rx_q <= phy_rx_data;
    rx_previous_q <= rx_q[63:1];
  end

  // bit 0 of the previous word never belongs to a word that ends in the current one
  assign window = {rx_q, rx_previous_q};

  mll_sync_search u_search (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .search_window(window[94:0]),
    .aligned_word(aligned_q),
    .align_clear(align_clear),
    .offset(offset),
    .locked(locked),
    .lock_confirm(lock_confirm)
  );

  // bit alignment register
  always_ff @(posedge core_clk) begin
    aligned_q <= 64'(window >> (6'd63 - offset));
  end

  // marker at the locked offset
  assign aligned_sync = (aligned_q[31:0] == MARKER_SYNC);
  assign marker_now = (locked && aligned_sync) || lock_confirm;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      marker_seen_q <= 1'b0;
      marker_info_q <= '0;
    end else begin
      marker_seen_q <= marker_now;
      if (marker_now) begin
        marker_info_q <= aligned_q[63:32];
      end
    end
  end

  // lane delay
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      delay_q <= '0;
    end else begin
      delay_q <= seq_rx_delay;
    end
  end

  mll_lane_delay u_delay (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .aligned_word(aligned_q),
    .delay(delay_q),
    .use_deskew(use_deskew),
    .rx_data(xbar_rx_data),
    .rx_marker(xbar_rx_marker)
  );

  mll_lane_test u_test (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .aligned_word(aligned_q),
    .aligned_sync(aligned_sync),
    .locked(locked),
    .test_enable(test_enable),
    .test_clear(test_clear),
    .test_error(seq_test_error)
  );

  // transmit lane and output registers
  assign marker_word = {tx_info[23:3], lane_number, tx_count, MARKER_SYNC};

  always_ff @(posedge core_clk) begin
    if (!tx_train) begin
      lane_q <= xbar_tx_data;
    end else if (tx_marker) begin
      lane_q <= marker_word;
    end else begin
      lane_q <= tx_filler;
    end
    tx_inverted_q <= ~lane_q;
  end

  // lane status
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lane_enable_q <= 1'b0;
      lane_ok_q <= 1'b0;
    end else begin
      lane_enable_q <= seq_lane_enable;
      lane_ok_q <= phy_rx_lane_ok;
    end
  end

  // the output register stores the complement, because the kit's scan flop has
  // only an inverted output and the PHY output path has no room for an inverter
  assign phy_tx_data = ~tx_inverted_q;
  assign phy_lane_enable = lane_enable_q;
  assign seq_lane_ok = lane_ok_q;
  assign seq_lane_locked = locked;
  assign seq_marker_seen = marker_seen_q;
  assign seq_marker_info = marker_info_q;

endmodule
