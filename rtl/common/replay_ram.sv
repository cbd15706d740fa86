module replay_ram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [5:0]   addr,
  input  logic [511:0] write_data,
  output logic [511:0] read_data
);

  fakeram7_64x256 u_ram_low (
    .clk(clk),
    .ce_in(enable),
    .we_in(write_enable),
    .addr_in(addr),
    .wd_in(write_data[255:0]),
    .rd_out(read_data[255:0])
  );

  fakeram7_64x256 u_ram_high (
    .clk(clk),
    .ce_in(enable),
    .we_in(write_enable),
    .addr_in(addr),
    .wd_in(write_data[511:256]),
    .rd_out(read_data[511:256])
  );

endmodule
