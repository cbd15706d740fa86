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

  logic         bank0_enable;
  logic [511:0] bank0_data;

  // bank 0: the whole buffer at a depth of 64
  fakeram7_64x256 u_ram_low (
    .clk(clk),
    .ce_in(bank0_enable),
    .we_in(write_enable),
    .addr_in(addr[5:0]),
    .wd_in(write_data[255:0]),
    .rd_out(bank0_data[255:0])
  );

  fakeram7_64x256 u_ram_high (
    .clk(clk),
    .ce_in(bank0_enable),
    .we_in(write_enable),
    .addr_in(addr[5:0]),
    .wd_in(write_data[511:256]),
    .rd_out(bank0_data[511:256])
  );

  if (DEPTH == 64) begin : g_one_bank
    assign bank0_enable = enable;
    assign read_data = bank0_data;
  end else begin : g_two_banks
    logic         bank1_enable;
    logic [511:0] bank1_data;
    logic         read_bank;

    // bank by address bit 6, the bank of the last read kept for the output select
    assign bank0_enable = enable & !addr[6];
    assign bank1_enable = enable & addr[6];

    always_ff @(posedge clk) begin
      if (enable & !write_enable) begin
        read_bank <= addr[6];
      end
    end

    fakeram7_64x256 u_bank1_low (
      .clk(clk),
      .ce_in(bank1_enable),
      .we_in(write_enable),
      .addr_in(addr[5:0]),
      .wd_in(write_data[255:0]),
      .rd_out(bank1_data[255:0])
    );

    fakeram7_64x256 u_bank1_high (
      .clk(clk),
      .ce_in(bank1_enable),
      .we_in(write_enable),
      .addr_in(addr[5:0]),
      .wd_in(write_data[511:256]),
      .rd_out(bank1_data[511:256])
    );

    assign read_data = read_bank ? bank1_data : bank0_data;
  end

endmodule
