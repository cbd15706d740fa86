// bound into mll_flit_tx at its REPLAY_DEPTH
// far_expected is left undriven, and the proof script makes it a free input.
// It stands for the far end's expected sequence number, which lies between
// acked_seq + 1 and next_seq. A replay read is checked at the edge that
// issues it, because the far end's range at the later send lies within the
// range at that edge.
module replay_offset_props #(
  parameter int DEPTH = 64,
  parameter bit ASK_TOP_BIT = 1'b0
) (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic [7:0] outstanding,
  input logic       replay_active,
  input logic [7:0] replay_offset,
  input logic [7:0] replay_seq,
  input logic [7:0] next_seq,
  input logic [7:0] acked_seq,
  input logic       read_now,
  input logic       send_new,
  input logic       far_header_valid,
  input logic [7:0] far_ack,
  input logic       ack_in_window,
  input logic [7:0] credit_room,
  input logic       credit_ok
);
  localparam int STALE_REACH = 127;
  localparam int ROOM_LIMIT = (DEPTH > 64) ? 128 : 127;

  logic       started = 1'b0;
  logic [7:0] far_expected;
  logic [7:0] far_offset;
  logic       far_in_window;
  logic [7:0] sent_seq;
  logic [7:0] sent_offset;
  logic [7:0] seen_offset;
  logic       seen_duplicate;
  logic       seen_newer;
  logic [7:0] ack_behind;

  always @(posedge core_clk) started <= 1'b1;
  always @(*) if (!started) assume (!core_rst_n);

  // flit sent at this edge, and where the far end would place it
  assign far_offset = far_expected - acked_seq - 8'd1;
  assign far_in_window = far_offset <= outstanding;
  assign sent_seq = read_now ? replay_seq : next_seq;
  assign sent_offset = sent_seq - acked_seq - 8'd1;
  assign seen_offset = sent_seq - far_expected;
  assign seen_duplicate = seen_offset[7];
  assign seen_newer = (seen_offset != 8'd0) & !seen_offset[7];

  assign ack_behind = acked_seq - far_ack;

  always @(*) if (started) begin
    outstanding_bound: assert (outstanding <= 8'(DEPTH));
    if (replay_active) begin
      offset_within_outstanding: assert (replay_offset <= outstanding);
    end
    // with the two bounds above this asks bit 6 to stay clear at 64 and bit 7
    // at 128, which must fail because an offset of the whole depth is reachable
    if (replay_active & ASK_TOP_BIT) begin
      offset_top_bit: assert (replay_offset < 8'(DEPTH));
    end

    // far end rule: offset bit 7 marks a duplicate, any other nonzero offset a loss
    if ((read_now | send_new) & far_in_window) begin
      duplicate_told: assert (seen_duplicate == (sent_offset < far_offset));
      loss_told: assert (seen_newer == (sent_offset > far_offset));
    end

    if (far_header_valid & (ack_behind != 8'd0) & (ack_behind <= 8'(STALE_REACH))) begin
      stale_ack_refused: assert (!ack_in_window);
    end

    // a far end that holds ROOM_LIMIT entries never grants more room than that
    if (credit_room <= 8'(ROOM_LIMIT)) begin
      credit_read: assert (credit_ok == (credit_room != 8'd0));
    end
  end
endmodule

`ifndef ASK_TOP_BIT
`define ASK_TOP_BIT 1'b0
`endif
bind mll_flit_tx replay_offset_props #(.DEPTH(REPLAY_DEPTH), .ASK_TOP_BIT(`ASK_TOP_BIT)) props (.*);
