// Ports and logic of the flit partition, shared by the base (mll_flit) and
// the extended-reach partition (mll_flit_rt), which set REPLAY_DEPTH ahead of it
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  input  logic                    ctrl_tx_valid,
  output logic                    ctrl_tx_ready,
  input  logic [PAYLOAD_BITS-1:0] ctrl_tx_payload,
  output logic                    ctrl_rx_valid,
  output logic [PAYLOAD_BITS-1:0] ctrl_rx_payload,
  output logic                    ctrl_link_up,

  output logic [FLIT_BITS-1:0]    xbar_tx_flit,
  input  logic                    xbar_tx_ready,
  input  logic [FLIT_BITS-1:0]    xbar_rx_flit,
  input  logic                    xbar_rx_valid,

  input  logic                    seq_link_up,
  input  logic                    seq_link_active,
  input  logic                    seq_link_init,
  input  logic [15:0]             seq_replay_timeout,
  input  logic [7:0]              seq_credit_init,
  output logic                    seq_good_flit,
  output logic                    seq_crc_error,
  output logic                    seq_replay_start,
  output logic                    seq_replay_fail,

  input  logic                    scan_en,
  input  logic [FLIT_CHAINS-1:0]  scan_in,
  output logic [FLIT_CHAINS-1:0]  scan_out
);

  logic        link_init;
  logic [15:0] replay_timeout;
  logic [7:0]  credit_init;

  logic        far_header_valid;
  logic        far_nak;
  logic [7:0]  far_ack;
  logic [7:0]  far_credit;
  logic        nak_request;
  logic [7:0]  ack_number;
  logic [7:0]  credit_granted;

  // sequencer port registers
  // Allowances above the largest are clamped so the credit window stays
  // unambiguous: 127 at a depth of 64, 128 at 128.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ctrl_link_up <= 1'b0;
      link_init <= 1'b0;
      replay_timeout <= 16'd0;
      credit_init <= 8'd0;
    end else begin
      ctrl_link_up <= seq_link_up;
      link_init <= seq_link_init;
      replay_timeout <= seq_replay_timeout;
      if (REPLAY_DEPTH > 64) begin
        credit_init <= (seq_credit_init > 8'd128) ? 8'd128 : seq_credit_init;
      end else begin
        credit_init <= seq_credit_init[7] ? 8'd127 : seq_credit_init;
      end
    end
  end

  mll_flit_tx #(
    .REPLAY_DEPTH(REPLAY_DEPTH)
  ) u_tx (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .ctrl_tx_valid(ctrl_tx_valid),
    .ctrl_tx_ready(ctrl_tx_ready),
    .ctrl_tx_payload(ctrl_tx_payload),
    .xbar_tx_flit(xbar_tx_flit),
    .xbar_tx_ready(xbar_tx_ready),
    .seq_link_active(seq_link_active),
    .link_init(link_init),
    .replay_timeout(replay_timeout),
    .far_header_valid(far_header_valid),
    .far_nak(far_nak),
    .far_ack(far_ack),
    .far_credit(far_credit),
    .nak_request(nak_request),
    .ack_number(ack_number),
    .credit_granted(credit_granted),
    .seq_replay_start(seq_replay_start),
    .seq_replay_fail(seq_replay_fail)
  );

  mll_flit_rx u_rx (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .xbar_rx_flit(xbar_rx_flit),
    .xbar_rx_valid(xbar_rx_valid),
    .ctrl_rx_valid(ctrl_rx_valid),
    .ctrl_rx_payload(ctrl_rx_payload),
    .link_init(link_init),
    .credit_init(credit_init),
    .seq_good_flit(seq_good_flit),
    .seq_crc_error(seq_crc_error),
    .far_header_valid(far_header_valid),
    .far_nak(far_nak),
    .far_ack(far_ack),
    .far_credit(far_credit),
    .nak_request(nak_request),
    .ack_number(ack_number),
    .credit_granted(credit_granted)
  );

  // chains are stitched in layout
  assign scan_out = '0;
