module mll_prbs31 (
  input  logic [30:0] state,
  output logic [63:0] word,
  output logic [30:0] next_state
);

  // state holds the last 31 sequence bits, state[0] the oldest
  function automatic logic [63:0] extend(input logic [30:0] history);
    logic [94:0] bits;
    bits = 95'(history);
    for (int n = 31; n < 95; n++) begin
      bits[n] = bits[n - 31] ^ bits[n - 28];
    end
    return bits[94:31];
  endfunction

  assign word = extend(state);
  assign next_state = word[63:33];

endmodule
