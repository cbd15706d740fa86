module mll_lane_delay
  import mll_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [63:0] aligned_word,
  input  logic [5:0]  delay,
  input  logic        use_deskew,
  output logic [63:0] rx_data,
  output logic        rx_marker
);

  logic [BYPASS_DEPTH-1:0][63:0] tap;
  logic [63:0] bypass_word;
  logic [63:0] selected_word;
  logic [63:0] read_data;
  logic [5:0]  write_addr_q;
  logic [5:0]  read_addr_q;
  logic [63:0] rx_data_q;
  logic        rx_marker_q;

  // flop bypass
  assign tap[0] = aligned_word;

  for (genvar k = 1; k < BYPASS_DEPTH; k++) begin : g_stage
    logic stage_clk;
    logic [63:0] stage_q;

    // a stage is clocked only while its tap or a later one is selected
    clock_gate u_gate (
      .clk(core_clk),
      .enable(!use_deskew && (delay >= 6'(k))),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_q <= tap[k - 1];
    end

    assign tap[k] = stage_q;
  end

  // delays past the last tap take the last tap
  always_comb begin
    bypass_word = tap[BYPASS_DEPTH - 1];
    for (int k = 0; k < BYPASS_DEPTH - 1; k++) begin
      if (delay == 6'(k)) begin
        bypass_word = tap[k];
      end
    end
  end

  // deskew buffer
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_addr_q <= '0;
      read_addr_q <= '0;
    end else begin
      write_addr_q <= write_addr_q + 6'd1;
      read_addr_q <= write_addr_q - delay;
    end
  end

  // read and write enables follow the path select, so the regfile idles on the bypass path
  deskew_ram u_deskew_ram (
    .clk(core_clk),
    .test_enable(scan_en),
    .write_enable(use_deskew),
    .write_addr(write_addr_q),
    .write_data(aligned_word),
    .read_enable(use_deskew),
    .read_addr(read_addr_q),
    .read_data(read_data)
  );

  // bypass output register
  assign selected_word = use_deskew ? read_data : bypass_word;

  always_ff @(posedge core_clk) begin
    rx_data_q <= selected_word;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rx_marker_q <= 1'b0;
    end else begin
      rx_marker_q <= (selected_word[31:0] == MARKER_SYNC);
    end
  end

  assign rx_data = rx_data_q;
  assign rx_marker = rx_marker_q;

endmodule
