module mll_flit_rx
  import mll_pkg::*;
  import mll_flit_crc_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,

  input  logic [FLIT_BITS-1:0]    xbar_rx_flit,
  input  logic                    xbar_rx_valid,

  output logic                    ctrl_rx_valid,
  output logic [PAYLOAD_BITS-1:0] ctrl_rx_payload,

  input  logic                    link_init,
  input  logic [7:0]              credit_init,

  output logic                    seq_good_flit,
  output logic                    seq_crc_error,

  output logic                    far_header_valid,
  output logic                    far_nak,
  output logic [7:0]              far_ack,
  output logic [7:0]              far_credit,
  output logic                    nak_request,
  output logic [7:0]              ack_number,
  output logic [7:0]              credit_granted
);

  logic                    r5_clk;
  logic                    r5_valid;
  logic [FLIT_BITS-1:0]    r5_flit;
  logic [CRC_BITS-1:0]     syndrome;

  logic                    r6_clk;
  logic                    r6_valid;
  logic [1:0]              r6_type;
  logic                    r6_nak;
  logic [7:0]              r6_seq;
  logic [7:0]              r6_ack;
  logic [7:0]              r6_credit;
  logic [PAYLOAD_BITS-1:0] r6_payload;
  logic [CRC_BITS-1:0]     r6_syndrome;

  logic                    crc_good;
  logic                    type_payload;
  logic                    type_null;
  logic                    header_good;
  logic [7:0]              expected_seq;
  logic [7:0]              seq_offset;
  logic                    seq_newer;
  logic                    flit_bad;
  logic                    accept;
  logic                    nak_outstanding;
  logic                    r7_clk;

  // R5 input register
  clock_gate u_r5_gate (
    .clk(core_clk),
    .enable(xbar_rx_valid),
    .test_enable(scan_en),
    .gated_clk(r5_clk)
  );

  always_ff @(posedge r5_clk) begin
    r5_flit <= xbar_rx_flit;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      r5_valid <= 1'b0;
      r6_valid <= 1'b0;
    end else begin
      r5_valid <= xbar_rx_valid;
      r6_valid <= r5_valid;
    end
  end

  // crc syndrome, zero for a good flit
  for (genvar j = 0; j < CRC_BITS; j++) begin : g_syndrome
    assign syndrome[j] = ^(r5_flit[MESSAGE_BITS-1:0] & CRC_ROWS[j]) ^ r5_flit[MESSAGE_BITS + j] ^ CRC_ZERO[j];
  end

  // R6 syndrome and header fields
  clock_gate u_r6_gate (
    .clk(core_clk),
    .enable(r5_valid),
    .test_enable(scan_en),
    .gated_clk(r6_clk)
  );

  always_ff @(posedge r6_clk) begin
    r6_type <= r5_flit[1:0];
    r6_nak <= r5_flit[2];
    r6_seq <= r5_flit[15:8];
    r6_ack <= r5_flit[23:16];
    r6_credit <= r5_flit[31:24];
    r6_payload <= r5_flit[MESSAGE_BITS-1:HEADER_BITS];
    r6_syndrome <= syndrome;
  end

  // crc, type and sequence checks
  assign crc_good = r6_syndrome == '0;
  assign type_payload = r6_type == FLIT_PAYLOAD;
  assign type_null = r6_type == FLIT_NULL;
  assign header_good = r6_valid & crc_good & (type_payload | type_null);
  assign seq_offset = r6_seq - expected_seq;
  assign seq_newer = type_payload & (seq_offset != 8'd0) & !seq_offset[7];
  assign accept = header_good & type_payload & (seq_offset == 8'd0);
  assign flit_bad = r6_valid & (!header_good | seq_newer);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      expected_seq <= 8'd0;
      credit_granted <= 8'd0;
      nak_outstanding <= 1'b0;
    end else if (link_init) begin
      expected_seq <= 8'd0;
      credit_granted <= credit_init;
      nak_outstanding <= 1'b0;
    end else if (accept) begin
      expected_seq <= expected_seq + 8'd1;
      credit_granted <= credit_granted + 8'd1;
      nak_outstanding <= 1'b0;
    end else if (flit_bad) begin
      nak_outstanding <= 1'b1;
    end
  end

  assign ack_number = expected_seq - 8'd1;

  // far-end header fields, taken by the transmitter at the edge that loads R7
  assign far_header_valid = header_good;
  assign far_nak = r6_nak;
  assign far_ack = r6_ack;
  assign far_credit = r6_credit;
  assign nak_request = flit_bad & !nak_outstanding;

  // R7 status
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ctrl_rx_valid <= 1'b0;
      seq_good_flit <= 1'b0;
      seq_crc_error <= 1'b0;
    end else begin
      ctrl_rx_valid <= accept;
      seq_good_flit <= header_good;
      seq_crc_error <= r6_valid & !crc_good;
    end
  end

  // R7 payload
  clock_gate u_r7_gate (
    .clk(core_clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(r7_clk)
  );

  always_ff @(posedge r7_clk) begin
    ctrl_rx_payload <= r6_payload;
  end

endmodule
