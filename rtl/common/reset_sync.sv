module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  // assertion is synchronised as well as release, so every output that the reset
  // clears changes on a clock edge and never inside the receiver's setup window
  logic stage1_n;
  logic stage2_n;
  logic scan_mode_n;

  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
  end

  // scan bypass built from kit cells: synthesis merged a plain mux with a
  // consensus term that kept the raw reset on a gate outside scan mode
  INVx1_ASAP7_75t_L u_scan_mode_inv (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1(scan_mode),
    .A2(rst_in_n),
    .B1(scan_mode_n),
    .B2(stage2_n),
    .Y(rst_out_n)
  );

endmodule
