module mll_lane_test
  import mll_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [63:0] aligned_word,
  input  logic        aligned_sync,
  input  logic        locked,
  input  logic        test_enable,
  input  logic        test_clear,
  output logic        test_error
);

  localparam logic [63:0] FIRST_FILLER = 64'h3F00_0000_7000_0000;

  logic [30:0] prbs_q;
  logic [30:0] prbs_next;
  logic [63:0] expected_word;
  logic        first_filler;
  logic        mismatch;
  logic        test_error_q;

  mll_prbs31 u_prbs (
    .state(prbs_q),
    .word(expected_word),
    .next_state(prbs_next)
  );

  // Restart at every marker, and at filler word 1, which a far end sends first after a restart without
  // a marker. That word occurs nowhere else within a marker period.
  assign first_filler = (aligned_word == FIRST_FILLER);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      prbs_q <= '1;
    end else if (aligned_sync) begin
      prbs_q <= '1;
    end else if (first_filler) begin
      prbs_q <= FIRST_FILLER[63:33];
    end else begin
      prbs_q <= prbs_next;
    end
  end

  // filler compare, sticky until cleared
  // a lane locks on a marker, so the generator is in step from the first word checked
  assign mismatch = test_enable && locked && !aligned_sync && !first_filler && (aligned_word != expected_word);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      test_error_q <= 1'b0;
    end else begin
      test_error_q <= (test_error_q && !test_clear) || mismatch;
    end
  end

  assign test_error = test_error_q;

endmodule
