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

  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
  end

  assign rst_out_n = scan_mode ? rst_in_n : stage2_n;

endmodule
