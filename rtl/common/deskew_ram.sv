module deskew_ram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  logic ram_clk;

  // The regfile's clock pins take energy at every edge, enabled or not, so
  // its clock stops while neither port is enabled.
  clock_gate u_gate (
    .clk(clk),
    .enable(write_enable || read_enable),
    .test_enable(test_enable),
    .gated_clk(ram_clk)
  );

  fakeregfile_64x64 u_ram (
    .wclk(ram_clk),
    .wen_in(write_enable),
    .waddr_in(write_addr),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rclk(ram_clk),
    .ren_in(read_enable),
    .raddr_in(read_addr),
    .rdata_out(read_data)
  );

endmodule
