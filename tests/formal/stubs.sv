module replay_ram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [5:0]   addr,
  input  logic [511:0] write_data,
  output logic [511:0] read_data
);
endmodule

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule
