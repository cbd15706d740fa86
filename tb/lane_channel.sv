module lane_channel
  import mll_tb_pkg::*;
#(
  parameter string NAME = "channel"
) (
  input  logic         clk,
  input  logic [511:0] in_data,
  input  logic [7:0]   in_tag_valid,
  input  logic [31:0]  in_tag_index,
  input  logic [7:0]   in_mark_valid,
  input  logic [31:0]  in_mark,
  output logic [511:0] out_data,
  output logic [7:0]   out_tag_valid,
  output logic [255:0] out_tag_index,
  output logic [7:0]   out_mark_valid,
  output logic [255:0] out_mark
);

  localparam int DEPTH = 128;

  // wire settings
  int flight = 2;
  int skew [LANES] = '{default: 0};
  int bit_offset [LANES] = '{default: 0};

  // stuck bits, applied before the bit offset
  logic [63:0] stuck_mask [LANES] = '{default: '0};
  logic [63:0] stuck_value [LANES] = '{default: '0};

  // header corruption on the lane that carries flit slot 0
  int header_lane = 0;
  int corrupt_mode = 0;
  int corrupt_count = 0;
  logic [7:0] corrupt_seq = '0;
  logic [63:0] corrupt_flip = 64'h0000_0100_0000_0000;
  // at full width, a flip over the whole flit in place of corrupt_flip
  logic [511:0] flit_flip = '0;
  int corrupted = 0;
  int corrupted_payloads = 0;
  logic [63:0] last_corrupted_word;

  // bits inverted in the last word of every flit on a lane, payload or null, which is every flit word
  // at full width and the second of two at half width. Markers and filler carry no mark and pass intact.
  logic [63:0] flit_end_flip [LANES] = '{default: '0};
  int flit_end_flips = 0;

  // a change of flight, skew or bit offset garbles the words in flight, counted here
  int setting_changes = 0;
  int previous_setting [LANES];

  localparam int CORRUPT_OFF = 0;
  localparam int CORRUPT_SEQ = 1;
  localparam int CORRUPT_NAK = 2;
  localparam int CORRUPT_PAYLOADS = 3;
  localparam int CORRUPT_ANY = 4;

  // bit of a mark that says the flit left the far end intact
  localparam int MARK_GOOD = 9;

  logic [63:0] history [LANES][DEPTH];
  bit tag_history [LANES][DEPTH];
  logic [31:0] index_history [DEPTH];
  bit mark_history [LANES][DEPTH];
  logic [31:0] mark_index_history [DEPTH];
  bit damaged_before = 0;
  logic [511:0] next_data = '0;
  logic [7:0] next_tag_valid = '0;
  logic [255:0] next_tag_index = '0;
  logic [7:0] next_mark_valid = '0;
  logic [255:0] next_mark = '0;

  initial
    for (int d = 0; d < DEPTH; d++) begin
      index_history[d] = '0;
      mark_index_history[d] = '0;
      for (int l = 0; l < LANES; l++) begin
        history[l][d] = '0;
        tag_history[l][d] = 0;
        mark_history[l][d] = 0;
      end
    end

  function automatic bit header_matches(logic [63:0] word);
    bit legal;
    legal = (word[1:0] == TYPE_PAYLOAD || word[1:0] == TYPE_NULL) && word[7:3] == 5'd0;
    case (corrupt_mode)
      CORRUPT_SEQ: return word[1:0] == TYPE_PAYLOAD && word[7:3] == 5'd0 && word[15:8] == corrupt_seq;
      CORRUPT_NAK: return legal && word[2];
      CORRUPT_PAYLOADS: return word[1:0] == TYPE_PAYLOAD && word[7:3] == 5'd0;
      CORRUPT_ANY: return legal;
      default: return 0;
    endcase
  endfunction

  always @(posedge clk) begin
    logic [63:0] word;
    logic [63:0] flip [LANES];
    logic [31:0] mark;
    bit damaged;
    int lag;
    int shift;
    damaged = 0;
    for (int l = 0; l < LANES; l++) begin
      flip[l] = '0;
      if (previous_setting[l] != 1000 * (flight + skew[l]) + bit_offset[l]) begin
        previous_setting[l] = 1000 * (flight + skew[l]) + bit_offset[l];
        setting_changes++;
      end
    end
    word = in_data[64*header_lane +: 64];
    if (corrupt_mode != CORRUPT_OFF && header_matches(word)) begin
      last_corrupted_word = word;
      if (flit_flip != '0)
        for (int l = 0; l < LANES; l++)
          flip[l] = flit_flip[64*l +: 64];
      else
        flip[header_lane] = corrupt_flip;
      word = word ^ flip[header_lane];
      corrupted++;
      if (word[1:0] == TYPE_PAYLOAD)
        corrupted_payloads++;
      corrupt_count--;
      if (corrupt_count <= 0)
        corrupt_mode = CORRUPT_OFF;
    end
    for (int l = 0; l < LANES; l++) begin
      word = in_data[64*l +: 64] ^ flip[l];
      if (in_mark_valid[l] && flit_end_flip[l] != '0) begin
        word = word ^ flit_end_flip[l];
        flit_end_flips++;
      end
      word = (word & ~stuck_mask[l]) | (stuck_value[l] & stuck_mask[l]);
      if (word != in_data[64*l +: 64])
        damaged = 1;
      for (int d = DEPTH - 1; d > 0; d--) begin
        history[l][d] = history[l][d - 1];
        tag_history[l][d] = tag_history[l][d - 1];
        mark_history[l][d] = mark_history[l][d - 1];
      end
      history[l][0] = word;
      tag_history[l][0] = in_tag_valid[l];
      mark_history[l][0] = in_mark_valid[l];
    end

    // a half-width flit spans two words, so damage to either clears its mark
    mark = in_mark;
    if (damaged || damaged_before)
      mark[MARK_GOOD] = 1'b0;
    damaged_before = damaged;
    for (int d = DEPTH - 1; d > 0; d--) begin
      index_history[d] = index_history[d - 1];
      mark_index_history[d] = mark_index_history[d - 1];
    end
    index_history[0] = in_tag_index;
    mark_index_history[0] = mark;

    // a lane word that straddles two wire words shows its last bit one cycle later
    for (int l = 0; l < LANES; l++) begin
      lag = flight + skew[l];
      if (lag > DEPTH - 2)
        lag = DEPTH - 2;
      shift = bit_offset[l];
      if (shift == 0) begin
        next_data[64*l +: 64] = history[l][lag];
        next_tag_valid[l] = tag_history[l][lag];
        next_tag_index[32*l +: 32] = index_history[lag];
        next_mark_valid[l] = mark_history[l][lag];
        next_mark[32*l +: 32] = mark_index_history[lag];
      end else begin
        next_data[64*l +: 64] = (history[l][lag] << shift) | (history[l][lag + 1] >> (64 - shift));
        next_tag_valid[l] = tag_history[l][lag + 1];
        next_tag_index[32*l +: 32] = index_history[lag + 1];
        next_mark_valid[l] = mark_history[l][lag + 1];
        next_mark[32*l +: 32] = mark_index_history[lag + 1];
      end
    end
  end

  // drive half a cycle after the sampling edge to keep clear of the receiver's edge
  always @(negedge clk) begin
    out_data <= next_data;
    out_tag_valid <= next_tag_valid;
    out_tag_index <= next_tag_index;
    out_mark_valid <= next_mark_valid;
    out_mark <= next_mark;
  end

endmodule
