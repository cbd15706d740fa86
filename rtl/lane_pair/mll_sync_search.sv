module mll_sync_search
  import mll_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [94:0] search_window,
  input  logic [63:0] aligned_word,
  input  logic        align_clear,
  output logic [5:0]  offset,
  output logic        locked,
  output logic        lock_confirm
);

  localparam logic [63:0] SECOND_FILLER = 64'h0FFF_0000_1C70_0000;

  logic [63:0] match;
  logic [63:0] match_q;
  logic [5:0]  lowest_match;
  logic        candidate_valid_q;
  logic [5:0]  candidate_q;
  logic [5:0]  count_q;
  logic        locked_q;
  logic        check;
  logic        filler_miss;
  logic        take;

  // sync compare at every offset, offset 0 being the current word
  always_comb begin
    for (int o = 0; o < 64; o++) begin
      match[o] = (search_window[(63 - o) +: 32] == MARKER_SYNC);
    end
  end

  always_ff @(posedge core_clk) begin
    match_q <= match;
  end

  // lowest matching offset
  always_comb begin
    lowest_match = '0;
    for (int o = 63; o >= 0; o--) begin
      if (match_q[o]) begin
        lowest_match = 6'(o);
      end
    end
  end

  // a candidate is dropped unless the second word after its match is the second filler word, because
  // payload data can carry the sync pattern at a steady offset
  assign filler_miss = candidate_valid_q && (count_q == 6'd1) && (aligned_word != SECOND_FILLER);

  // second match 64 cycles after the first confirms the candidate
  assign check = candidate_valid_q && (count_q == 6'd63);
  assign lock_confirm = check && match_q[candidate_q];
  assign take = !locked_q && (!candidate_valid_q || (check && !lock_confirm) || filler_miss) && (match_q != '0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      locked_q <= 1'b0;
      candidate_valid_q <= 1'b0;
      candidate_q <= '0;
      count_q <= '0;
    end else if (align_clear) begin
      locked_q <= 1'b0;
      candidate_valid_q <= 1'b0;
    end else if (lock_confirm) begin
      locked_q <= 1'b1;
      candidate_valid_q <= 1'b0;
    end else if (take) begin
      candidate_valid_q <= 1'b1;
      candidate_q <= lowest_match;
      count_q <= '0;
    end else if (check || filler_miss) begin
      candidate_valid_q <= 1'b0;
    end else if (candidate_valid_q) begin
      count_q <= count_q + 6'd1;
    end
  end

  assign offset = candidate_q;
  assign locked = locked_q;

endmodule
