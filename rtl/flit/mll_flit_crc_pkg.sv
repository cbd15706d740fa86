package mll_flit_crc_pkg;

  import mll_pkg::*;

  localparam int MESSAGE_BITS = HEADER_BITS + PAYLOAD_BITS;
  localparam logic [CRC_BITS-1:0] CRC_POLY_REFLECTED = 32'hEDB8_8320;

  // one zero bit through the reflected shift register
  function automatic logic [CRC_BITS-1:0] crc_shift(input logic [CRC_BITS-1:0] state);
    logic [CRC_BITS-1:0] shifted;
    shifted = {1'b0, state[CRC_BITS-1:1]};
    if (state[0]) begin
      shifted = shifted ^ CRC_POLY_REFLECTED;
    end
    return shifted;
  endfunction

  // row j selects the message bits that feed crc bit j, from a zero start state
  function automatic logic [CRC_BITS-1:0][MESSAGE_BITS-1:0] crc_rows();
    logic [CRC_BITS-1:0][MESSAGE_BITS-1:0] rows;
    logic [CRC_BITS-1:0] column;
    column = CRC_POLY_REFLECTED;
    for (int i = MESSAGE_BITS - 1; i >= 0; i--) begin
      for (int j = 0; j < CRC_BITS; j++) begin
        rows[j][i] = column[j];
      end
      column = crc_shift(column);
    end
    return rows;
  endfunction

  // crc of an all-zero message, seed and final inversion included
  function automatic logic [CRC_BITS-1:0] crc_of_zeros();
    logic [CRC_BITS-1:0] state;
    state = '1;
    for (int i = 0; i < MESSAGE_BITS; i++) begin
      state = crc_shift(state);
    end
    return ~state;
  endfunction

  localparam logic [CRC_BITS-1:0][MESSAGE_BITS-1:0] CRC_ROWS = crc_rows();
  localparam logic [CRC_BITS-1:0] CRC_ZERO = crc_of_zeros();

endpackage
