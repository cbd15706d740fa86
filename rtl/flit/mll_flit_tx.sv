module mll_flit_tx
  import mll_pkg::*;
  import mll_flit_crc_pkg::*;
#(
  parameter int REPLAY_DEPTH = 64
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,

  input  logic                    ctrl_tx_valid,
  output logic                    ctrl_tx_ready,
  input  logic [PAYLOAD_BITS-1:0] ctrl_tx_payload,

  output logic [FLIT_BITS-1:0]    xbar_tx_flit,
  input  logic                    xbar_tx_ready,

  input  logic                    seq_link_active,
  input  logic                    link_init,
  input  logic [15:0]             replay_timeout,

  input  logic                    far_header_valid,
  input  logic                    far_nak,
  input  logic [7:0]              far_ack,
  input  logic [7:0]              far_credit,
  input  logic                    nak_request,
  input  logic [7:0]              ack_number,
  input  logic [7:0]              credit_granted,

  output logic                    seq_replay_start,
  output logic                    seq_replay_fail
);

  localparam int ENTRY_SEQ = PAYLOAD_BITS;
  localparam int ENTRY_CRC = PAYLOAD_BITS + 8;
  localparam int ENTRY_USED = PAYLOAD_BITS + 8 + CRC_BITS;
  localparam int ADDR_BITS = $clog2(REPLAY_DEPTH);
  // at 128 the far end may grant a room of 128, the whole window
  localparam bit ROOM_128 = REPLAY_DEPTH > 64;

  logic                    link_active;
  logic                    advance;
  logic                    xbar_tx_ready_q;
  logic                    advance_expected;

  logic                    r1_clk;
  logic                    r1_valid;
  logic [PAYLOAD_BITS-1:0] r1_payload;
  logic                    skid_clk;
  logic                    skid_valid;
  logic [PAYLOAD_BITS-1:0] skid_payload;
  logic                    accept;
  logic                    r1_load;
  logic                    skid_load;
  logic                    r1_valid_next;
  logic                    skid_valid_next;
  logic [1:0]              payloads_needed;
  logic                    credit_allows;
  logic                    entry_allows;
  logic [CRC_BITS-1:0]     payload_crc;

  logic [7:0]              next_seq;
  logic [7:0]              acked_seq;
  logic [7:0]              far_limit;
  logic [7:0]              outstanding;
  logic [7:0]              credit_room;
  logic                    credit_ok;
  logic                    entry_ok;
  logic [7:0]              ack_offset;
  logic                    ack_in_window;
  logic                    ack_progress;
  logic [7:0]              acked_seq_next;
  logic [7:0]              outstanding_next;

  logic [15:0]             replay_timer;
  logic                    timer_expired;
  logic                    nak_replay;
  logic                    replay_trigger;
  logic [1:0]              replay_count;

  logic                    replay_active;
  logic                    read_pending;
  logic [7:0]              replay_seq;
  logic                    write_now;
  logic                    read_now;
  logic                    read_pending_next;
  logic [7:0]              replay_seq_next;
  logic [7:0]              replay_offset;
  logic                    ack_passes_replay;
  logic [7:0]              replay_seq_acked;
  logic [7:0]              replay_seq_held;
  logic [7:0]              replay_seq_stepped;
  logic                    ack_ends_replay;
  logic                    pointer_at_end;
  logic                    replay_at_end;

  logic                    take_new;
  logic                    take_replay;
  logic                    send_new;

  logic                    ram_enable;
  logic [ADDR_BITS-1:0]    ram_addr;
  logic [FLIT_BITS-1:0]    ram_write_data;
  logic [FLIT_BITS-1:0]    ram_read_data;

  logic                    r2_clk;
  logic [PAYLOAD_BITS-1:0] r2_payload;
  logic [CRC_BITS-1:0]     r2_crc;
  logic                    r2_is_payload;
  logic [7:0]              r2_seq;
  logic                    r2_unwritten;

  logic                    nak_pending;
  logic                    nak_sent;
  logic [HEADER_BITS-1:0]  header;
  logic [CRC_BITS-1:0]     header_crc;
  logic                    r3_clk;

  // link state
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      link_active <= 1'b0;
      xbar_tx_ready_q <= 1'b0;
    end else begin
      link_active <= seq_link_active;
      xbar_tx_ready_q <= xbar_tx_ready;
    end
  end

  // R2 and R3 keep loading null flits while the link is not active, so the first
  // flit offered carries a current header. Once flits flow they load only when the
  // crossbar takes R3, because a half-width flit is taken over two cycles.
  assign advance = xbar_tx_ready | (!link_active & !xbar_tx_ready_q);

  // input register with one skid entry behind the registered ready
  assign accept = ctrl_tx_valid & ctrl_tx_ready;
  assign r1_load = (accept & (!r1_valid | send_new)) | (send_new & skid_valid);
  assign skid_load = accept & r1_valid & (skid_valid | !send_new);
  assign r1_valid_next = r1_load | (r1_valid & !send_new);
  assign skid_valid_next = skid_load | (skid_valid & !send_new);

  // ready for the next cycle
  // Ready is raised only for a cycle in which the crossbar is expected to take a flit,
  // which paces the controller at half width. The skid entry catches a payload whose
  // drain is stopped by a replay, an initialisation or the link dropping into training.
  assign advance_expected = !xbar_tx_ready | xbar_tx_ready_q;
  assign payloads_needed = 2'd1 + {1'b0, send_new} + {1'b0, r1_valid_next};
  assign credit_allows = (!credit_room[7] | (ROOM_128 & (credit_room == 8'd128))) & (credit_room >= {6'd0, payloads_needed});
  assign entry_allows = outstanding <= 8'(REPLAY_DEPTH) - {6'd0, payloads_needed};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      r1_valid <= 1'b0;
      skid_valid <= 1'b0;
      ctrl_tx_ready <= 1'b0;
    end else begin
      r1_valid <= r1_valid_next;
      skid_valid <= skid_valid_next;
      ctrl_tx_ready <= seq_link_active & !link_init & !replay_active & advance_expected & !skid_valid_next & credit_allows & entry_allows;
    end
  end

  clock_gate u_r1_gate (
    .clk(core_clk),
    .enable(r1_load),
    .test_enable(scan_en),
    .gated_clk(r1_clk)
  );

  clock_gate u_skid_gate (
    .clk(core_clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge r1_clk) begin
    r1_payload <= skid_valid ? skid_payload : ctrl_tx_payload;
  end

  always_ff @(posedge skid_clk) begin
    skid_payload <= ctrl_tx_payload;
  end

  // payload part of the crc
  for (genvar j = 0; j < CRC_BITS; j++) begin : g_payload_crc
    assign payload_crc[j] = ^(r1_payload & CRC_ROWS[j][MESSAGE_BITS-1:HEADER_BITS]);
  end

  // credit and replay window
  assign outstanding = next_seq - acked_seq - 8'd1;
  assign credit_room = far_limit - next_seq;
  assign credit_ok = (credit_room != 8'd0) & (!credit_room[7] | (ROOM_128 & (credit_room == 8'd128)));
  assign entry_ok = outstanding < 8'(REPLAY_DEPTH);

  // ack and nak from the far end
  assign ack_offset = far_ack - acked_seq;
  assign ack_in_window = far_header_valid & (ack_offset <= outstanding);
  assign ack_progress = ack_in_window & (ack_offset != 8'd0);
  assign acked_seq_next = ack_in_window ? far_ack : acked_seq;
  assign outstanding_next = next_seq - acked_seq_next - 8'd1;
  assign nak_replay = ack_in_window & far_nak & (ack_offset != outstanding);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      next_seq <= 8'd0;
      acked_seq <= 8'hFF;
      far_limit <= 8'd0;
    end else if (link_init) begin
      next_seq <= 8'd0;
      acked_seq <= 8'hFF;
      far_limit <= 8'd0;
    end else begin
      if (send_new) begin
        next_seq <= next_seq + 8'd1;
      end
      acked_seq <= acked_seq_next;
      if (far_header_valid) begin
        far_limit <= far_credit;
      end
    end
  end

  // replay timer
  assign timer_expired = (replay_timer == 16'd0) & (outstanding != 8'd0) & !ack_progress;
  assign replay_trigger = link_active & !link_init & (nak_replay | timer_expired);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      replay_timer <= 16'd0;
    end else if (link_init | !link_active | replay_trigger | ack_progress | (outstanding == 8'd0)) begin
      replay_timer <= replay_timeout;
    end else if (replay_timer != 16'd0) begin
      replay_timer <= replay_timer - 16'd1;
    end
  end

  // replay starts without ack progress
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      replay_count <= 2'd0;
      seq_replay_start <= 1'b0;
      seq_replay_fail <= 1'b0;
    end else begin
      seq_replay_start <= replay_trigger;
      seq_replay_fail <= replay_trigger & !ack_progress & (replay_count == 2'd3);
      if (link_init) begin
        replay_count <= 2'd0;
      end else if (ack_progress) begin
        replay_count <= {1'b0, replay_trigger};
      end else if (replay_trigger) begin
        replay_count <= replay_count + 2'd1;
      end
    end
  end

  // replay reads
  // A new payload is written as it leaves R2, and none enters R2 from a replay's
  // decision until its last read, so the only collision is that write against the
  // replay's first read. The read waits until R2 holds no unwritten payload, which
  // also keeps the address select off the crossbar ready.
  // A read is issued only at an edge at which R2 advances, so that its data never
  // waits while an ack frees its entry, as before this end's own ACTIVE marker.
  assign write_now = r2_unwritten & advance;
  assign read_now = replay_active & link_active & !replay_trigger & !r2_unwritten & (replay_seq != next_seq) & advance;
  assign read_pending_next = read_now | (read_pending & !advance);

  // an ack that frees the entry at the pointer moves the pointer to the ack plus one,
  // which ends the replay when the ack covers every outstanding entry
  // the compares take registers only and the read makes the last select, which keeps
  // xbar_tx_ready off the compares
  assign replay_offset = replay_seq - acked_seq - 8'd1;
  assign ack_passes_replay = replay_active & ack_progress & (replay_offset < ack_offset);
  assign replay_seq_acked = far_ack + 8'd1;
  assign replay_seq_held = ack_passes_replay ? replay_seq_acked : replay_seq;
  assign replay_seq_stepped = ack_passes_replay ? replay_seq_acked : replay_seq + 8'd1;
  assign replay_seq_next = read_now ? replay_seq_stepped : replay_seq_held;
  assign ack_ends_replay = (ack_offset == outstanding);
  assign pointer_at_end = (replay_seq == next_seq);
  assign replay_at_end = (ack_passes_replay & ack_ends_replay) | (!ack_passes_replay & pointer_at_end);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      replay_active <= 1'b0;
      read_pending <= 1'b0;
      replay_seq <= 8'd0;
    end else if (link_init) begin
      replay_active <= 1'b0;
      read_pending <= 1'b0;
      replay_seq <= 8'd0;
    end else if (!link_active) begin
      replay_active <= outstanding_next != 8'd0;
      read_pending <= 1'b0;
      replay_seq <= acked_seq_next + 8'd1;
    end else if (replay_trigger) begin
      replay_active <= 1'b1;
      read_pending <= 1'b0;
      replay_seq <= acked_seq_next + 8'd1;
    end else begin
      replay_active <= replay_active & (read_pending_next | !replay_at_end);
      read_pending <= read_pending_next;
      replay_seq <= replay_seq_next;
    end
  end

  assign ram_enable = write_now | read_now;
  assign ram_addr = r2_unwritten ? r2_seq[ADDR_BITS-1:0] : replay_seq[ADDR_BITS-1:0];
  assign ram_write_data = {{(FLIT_BITS - ENTRY_USED){1'b0}}, r2_crc, r2_seq, r2_payload};

  replay_ram #(
    .DEPTH(REPLAY_DEPTH)
  ) u_replay_ram (
    .clk(core_clk),
    .enable(ram_enable),
    .write_enable(write_now),
    .addr(ram_addr),
    .write_data(ram_write_data),
    .read_data(ram_read_data)
  );

  // R2 source: replay entry, new payload or null
  assign take_replay = read_pending;
  assign take_new = link_active & !link_init & !replay_active & !replay_trigger & r1_valid & credit_ok & entry_ok;
  assign send_new = advance & take_new;

  clock_gate u_r2_gate (
    .clk(core_clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    r2_payload <= ({PAYLOAD_BITS{take_replay}} & ram_read_data[PAYLOAD_BITS-1:0]) | ({PAYLOAD_BITS{take_new}} & r1_payload);
    r2_crc <= ({CRC_BITS{take_replay}} & ram_read_data[ENTRY_CRC +: CRC_BITS]) | ({CRC_BITS{take_new}} & payload_crc);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      r2_is_payload <= 1'b0;
      r2_seq <= 8'd0;
      r2_unwritten <= 1'b0;
    end else begin
      if (advance) begin
        r2_unwritten <= take_new;
        r2_is_payload <= take_replay | take_new;
        r2_seq <= ({8{take_replay}} & ram_read_data[ENTRY_SEQ +: 8]) | ({8{take_new}} & next_seq);
      end
    end
  end

  // nak goes out in one header
  // The nak stays pending until the crossbar takes a header that carries it, so a nak
  // in R3 when the link drops goes out after the training.
  assign nak_sent = xbar_tx_ready & xbar_tx_flit[2];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      nak_pending <= 1'b0;
    end else if (link_init) begin
      nak_pending <= 1'b0;
    end else if (nak_request) begin
      nak_pending <= 1'b1;
    end else if (nak_sent) begin
      nak_pending <= 1'b0;
    end
  end

  // header and crc
  assign header = {credit_granted, ack_number, r2_seq, 5'd0, nak_pending & !nak_sent, r2_is_payload ? FLIT_PAYLOAD : FLIT_NULL};

  for (genvar j = 0; j < CRC_BITS; j++) begin : g_header_crc
    assign header_crc[j] = ^(header & CRC_ROWS[j][HEADER_BITS-1:0]) ^ r2_crc[j] ^ CRC_ZERO[j];
  end

  clock_gate u_r3_gate (
    .clk(core_clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(r3_clk)
  );

  always_ff @(posedge r3_clk) begin
    xbar_tx_flit <= {header_crc, r2_payload, header};
  end

endmodule
