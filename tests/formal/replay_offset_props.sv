// bound into mll_flit_tx: while a replay runs, its offset stays within the
// outstanding count, which never passes the 64 replay entries, so offset
// bit BIT never sets; BIT = 6 must fail, since an offset of 64 is reachable
module replay_offset_props #(parameter int BIT = 7) (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic [7:0] outstanding,
  input logic       replay_active,
  input logic [7:0] replay_offset
);
  logic started = 1'b0;
  always @(posedge core_clk) started <= 1'b1;
  always @(*) if (!started) assume (!core_rst_n);
  always @(*) if (started) begin
    assert (outstanding <= 8'd64);
    if (replay_active) assert (replay_offset <= outstanding);
    if (replay_active) assert (!replay_offset[BIT]);
  end
endmodule

`ifndef OFFSET_BIT
`define OFFSET_BIT 7
`endif
bind mll_flit_tx replay_offset_props #(.BIT(`OFFSET_BIT)) props (.*);
