module replay_ram #(
  parameter int DEPTH = 64
) (
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] addr,
  input  logic [511:0]             write_data,
  output logic [511:0]             read_data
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
