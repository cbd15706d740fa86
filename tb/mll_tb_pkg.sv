package mll_tb_pkg;

  localparam int LANES = 8;
  localparam int FLIT_BITS = 512;
  localparam int PAYLOAD_BITS = 448;
  localparam int BYPASS_DEPTH = mll_pkg::BYPASS_DEPTH;

  // the extended-reach top holds 128 flits and grants up to 128 credits
`ifdef MLL_RT
  localparam int REPLAY_WINDOW = 128;
  localparam int CREDIT_MAX = 128;
  localparam int CREDIT_INIT_RESET = 128;
  localparam logic [31:0] ID_VALUE = 32'h4D4C_5201;
`else
  localparam int REPLAY_WINDOW = 64;
  localparam int CREDIT_MAX = 127;
  localparam int CREDIT_INIT_RESET = 64;
  localparam logic [31:0] ID_VALUE = 32'h4D4C_4C01;
`endif

  localparam logic [31:0] MARKER_SYNC = 32'hB5C3_1E6D;
  localparam int MARKER_PERIOD = 64;

  localparam logic [2:0] PHASE_ALIGN = 3'd0;
  localparam logic [2:0] PHASE_CHECK = 3'd1;
  localparam logic [2:0] PHASE_MASK = 3'd2;
  localparam logic [2:0] PHASE_DONE = 3'd3;
  localparam logic [2:0] PHASE_ACTIVE = 3'd4;

  localparam logic [1:0] TYPE_PAYLOAD = 2'b01;
  localparam logic [1:0] TYPE_NULL = 2'b10;

  // training timing
  localparam int CHECK_CYCLES = 16 * MARKER_PERIOD;
  localparam int ALIGN_WAIT_CYCLES = 4 * MARKER_PERIOD;
  localparam int TRAINING_TIMEOUT = 8192;
  localparam int FALLBACK_CLEAR_CYCLES = 65536;
  localparam int REPLAY_LIMIT = 4;
  localparam int MAX_DELAY = 48;

  // pipeline of a far end built like the near end: 6 cycles from a flit at the pins to its
  // check, 6 from the check to the pins again, 6 from a transfer to the pins, 2 more with deskew
  localparam int CHECK_DELAY = 6;
  localparam int HEADER_DELAY = 5;
  localparam int TRANSMIT_DELAY = 5;
  localparam int DESKEW_EXTRA = 2;

  // directions, carried in every payload the bench makes
  localparam logic [3:0] DIR_TO_FAR = 4'h3;
  localparam logic [3:0] DIR_FROM_FAR = 4'hC;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_LANE_DISABLE = 12'h008;
  localparam logic [11:0] REG_REPLAY_TIMER = 12'h00C;
  localparam logic [11:0] REG_CREDIT_INIT = 12'h010;
  localparam logic [11:0] REG_RETRAIN = 12'h014;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h018;
  localparam logic [11:0] REG_STATUS = 12'h100;
  localparam logic [11:0] REG_CRC_ERRORS = 12'h104;
  localparam logic [11:0] REG_REPLAYS = 12'h108;
  localparam logic [11:0] REG_RETRAINS = 12'h10C;
  localparam logic [11:0] REG_ROUND_TRIP = 12'h110;
  localparam logic [11:0] REG_LANE_DELAY = 12'h114;

  // zlib crc32 over the 60 message bytes, byte i = flit[8i+7:8i]
  function automatic logic [31:0] crc32_message(input logic [479:0] message);
    logic [31:0] crc;
    logic [7:0] data;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 60; i++) begin
      data = message[8*i +: 8];
      crc = crc ^ {24'd0, data};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic logic [511:0] seal_flit(input logic [479:0] message);
    return {crc32_message(message), message};
  endfunction

  function automatic bit flit_crc_good(input logic [511:0] flit);
    return crc32_message(flit[479:0]) == flit[511:480];
  endfunction

  function automatic logic [31:0] make_header(input logic [1:0] kind, input bit nak,
                                              input logic [7:0] seq, input logic [7:0] ack,
                                              input logic [7:0] credit);
    return {credit, ack, seq, 5'd0, nak, kind};
  endfunction

  // PRBS-31 (x^31 + x^28 + 1), state r[0] the oldest bit, all ones after every marker.
  // The next state comes back above the word, because an inout state argument was
  // miscompiled by Verilator inside the far end.
  function automatic logic [94:0] prbs_step(input logic [30:0] state);
    logic [94:0] sequence_bits;
    sequence_bits[30:0] = state;
    for (int j = 0; j < 64; j++)
      sequence_bits[31 + j] = sequence_bits[j] ^ sequence_bits[j + 3];
    return {sequence_bits[94:64], sequence_bits[94:31]};
  endfunction

  function automatic logic [63:0] make_marker(input logic [7:0] count, input logic [2:0] lane,
                                              input bit init, input logic [2:0] phase,
                                              input logic [7:0] mask, input logic [7:0] echo);
    return {1'b0, echo, mask, phase, init, lane, count, MARKER_SYNC};
  endfunction

  // payloads are a pure function of direction and index, so a receiver can
  // rebuild what it must see from the index alone
  function automatic logic [447:0] make_payload(input logic [3:0] direction, input int unsigned index);
    logic [447:0] payload;
    logic [63:0] state;
    state = {direction, 28'h5A3C96E, index} ^ 64'h9E37_79B9_7F4A_7C15;
    for (int i = 0; i < 7; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      payload[64*i +: 64] = state;
    end
    payload[31:0] = index;
    payload[35:32] = direction;
    payload[63:36] = {~direction, 24'hC0FFEE};
    return payload;
  endfunction

  function automatic bit payload_tagged(input logic [447:0] payload, input logic [3:0] direction);
    return payload[35:32] == direction && payload[63:36] == {~direction, 24'hC0FFEE};
  endfunction

  function automatic int popcount8(input logic [7:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++)
      count += value[i];
    return count;
  endfunction

  function automatic logic [7:0] lowest_four(input logic [7:0] mask);
    logic [7:0] result;
    int taken;
    result = '0;
    taken = 0;
    for (int i = 0; i < 8; i++)
      if (mask[i] && taken < 4) begin
        result[i] = 1'b1;
        taken++;
      end
    return result;
  endfunction

endpackage
