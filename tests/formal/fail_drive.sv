// bound only for the runs that must fail
// After reset the link stays up, the controller always offers a payload, the
// crossbar always takes a flit, the timer never expires, and every far header
// acks nothing and grants the largest room ahead of next_seq. The window then
// fills as fast as the unit allows, and only the nak is left free, which
// keeps the long traces within reach of the solver.
module fail_drive #(
  parameter int DEPTH = 64
) (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        seq_link_active,
  input logic        link_init,
  input logic [15:0] replay_timeout,
  input logic        ctrl_tx_valid,
  input logic        xbar_tx_ready,
  input logic        far_header_valid,
  input logic [7:0]  far_ack,
  input logic [7:0]  far_credit,
  input logic [7:0]  next_seq
);
  localparam logic [7:0] ROOM = (DEPTH > 64) ? 8'd128 : 8'd127;

  logic started = 1'b0;

  always @(posedge core_clk) started <= 1'b1;

  always @(*) begin
    if (started) assume (core_rst_n);
    assume (seq_link_active);
    assume (!link_init);
    assume (replay_timeout == 16'hFFFF);
    assume (ctrl_tx_valid);
    assume (xbar_tx_ready);
    assume (far_header_valid);
    assume (far_ack == 8'hFF);
    assume (far_credit == next_seq + ROOM);
  end
endmodule

bind mll_flit_tx fail_drive #(.DEPTH(REPLAY_DEPTH)) drive (.*);
