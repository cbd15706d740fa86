module mll_lane_timing
  import mll_pkg::*;
#(
  parameter int MARKERS_KEPT = 4
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 clear,
  input  logic                 measure,
  input  logic [LANES-1:0]     measured_lanes,
  input  logic [LANES-1:0]     listen,
  input  logic [LANES-1:0]     marker_seen,
  input  logic [32*LANES-1:0]  marker_info,
  input  logic                 marker_sent,
  input  logic [7:0]           sent_count,
  output logic                 far_seen,
  output logic [31:0]          far_info,
  output logic [6*LANES-1:0]   delay,
  output logic [LANES-1:0]     delay_ok,
  output logic                 deskew,
  output logic [5:0]           delay_max,
  output logic [LANES-1:0]     latest_lane,
  output logic [13:0]          round_trip
);

  localparam int MAX_DESKEW = 48;
  localparam int KEPT_BITS = $clog2(MARKERS_KEPT);

  // a valid flag and a value offset by 64, so that plain unsigned compares order them
  typedef struct packed {
    logic       valid;
    logic [6:0] value;
  } arrival_t;

  function automatic arrival_t later(arrival_t a, arrival_t b);
    if (!a.valid || (b.valid && (b.value > a.value))) begin
      return b;
    end
    return a;
  endfunction

  function automatic arrival_t earlier(arrival_t a, arrival_t b);
    if (!a.valid || (b.valid && (b.value < a.value))) begin
      return b;
    end
    return a;
  endfunction

  logic [13:0]            cycle_count;
  logic [LANES-1:0][13:0] arrival_q;
  logic [LANES-1:0]       arrival_valid_q;
  logic [LANES-1:0]       reference_lane;
  logic [13:0]            reference_next;
  logic [13:0]            reference_q;
  logic [LANES-1:0][13:0] difference;
  arrival_t [LANES-1:0]   relative_q;
  arrival_t [3:0]         latest4_q;
  arrival_t [3:0]         earliest4_q;
  arrival_t [1:0]         latest2_q;
  arrival_t [1:0]         earliest2_q;
  arrival_t               latest_q;
  arrival_t               earliest_q;
  logic [LANES-1:0][6:0]  lane_delay;
  logic [6:0]             spread;
  logic [LANES-1:0][5:0]  delay_q;
  logic [LANES-1:0]       delay_ok_q;
  logic                   deskew_q;
  logic [5:0]             delay_max_q;
  logic [LANES-1:0]       latest_lane_q;
  logic                   far_seen_q;
  logic [31:0]            far_info_q;
  logic [31:0]            far_info_next;
  logic [MARKERS_KEPT-1:0][13:0] sent_time_q;
  logic [MARKERS_KEPT-1:0]       sent_valid_q;
  logic [7:0]             last_count_q;
  logic [7:0]             echo;
  logic [7:0]             echo_age;
  logic [13:0]            sample;
  logic                   sample_valid;
  logic [7:0]             previous_echo_q;
  logic [13:0]            round_trip_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 14'd1;
    end
  end

  // marker arrival, less 64 cycles per marker count, so every lane of one far marker lands on one value
  always_ff @(posedge core_clk) begin
    for (int n = 0; n < LANES; n++) begin
      if (marker_seen[n]) begin
        arrival_q[n] <= {cycle_count[13:6] - marker_info[32 * n +: 8], cycle_count[5:0]};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clear) begin
      arrival_valid_q <= '0;
    end else begin
      arrival_valid_q <= arrival_valid_q | marker_seen;
    end
  end

  // offset of every lane from the lowest measured lane, which stays put while the listened lane moves
  always_comb begin
    reference_lane = '0;
    for (int n = LANES - 1; n >= 0; n--) begin
      if (measured_lanes[n]) begin
        reference_lane = '0;
        reference_lane[n] = 1'b1;
      end
    end
    reference_next = '0;
    for (int n = 0; n < LANES; n++) begin
      reference_next = reference_next | ({14{reference_lane[n]}} & arrival_q[n]);
    end
  end

  always_ff @(posedge core_clk) begin
    reference_q <= reference_next;
  end

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      difference[n] = arrival_q[n] - reference_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      relative_q <= '0;
    end else begin
      for (int n = 0; n < LANES; n++) begin
        relative_q[n].valid <= measured_lanes[n] && arrival_valid_q[n] && ((difference[n][13:6] == '0) || (difference[n][13:6] == '1));
        relative_q[n].value <= {!difference[n][6], difference[n][5:0]};
      end
    end
  end

  // latest and earliest lane, three register stages
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      latest4_q <= '0;
      earliest4_q <= '0;
      latest2_q <= '0;
      earliest2_q <= '0;
      latest_q <= '0;
      earliest_q <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        latest4_q[i] <= later(relative_q[2 * i], relative_q[2 * i + 1]);
        earliest4_q[i] <= earlier(relative_q[2 * i], relative_q[2 * i + 1]);
      end
      for (int i = 0; i < 2; i++) begin
        latest2_q[i] <= later(latest4_q[2 * i], latest4_q[2 * i + 1]);
        earliest2_q[i] <= earlier(earliest4_q[2 * i], earliest4_q[2 * i + 1]);
      end
      latest_q <= later(latest2_q[0], latest2_q[1]);
      earliest_q <= earlier(earliest2_q[0], earliest2_q[1]);
    end
  end

  // lane delays, and the path choice
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      lane_delay[n] = latest_q.value - relative_q[n].value;
    end
  end

  assign spread = latest_q.value - earliest_q.value;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      delay_q <= '0;
      delay_ok_q <= '0;
      deskew_q <= 1'b0;
      delay_max_q <= '0;
      latest_lane_q <= '0;
    end else begin
      for (int n = 0; n < LANES; n++) begin
        delay_ok_q[n] <= relative_q[n].valid && latest_q.valid && (lane_delay[n] <= 7'(MAX_DESKEW));
        delay_q[n] <= (lane_delay[n] <= 7'(MAX_DESKEW)) ? lane_delay[n][5:0] : 6'd0;
      end
      deskew_q <= latest_q.valid && earliest_q.valid && (spread >= 7'(BYPASS_DEPTH));
      delay_max_q <= !latest_q.valid ? 6'd0 : (spread > 7'd63) ? 6'd63 : spread[5:0];
      for (int n = 0; n < LANES; n++) begin
        latest_lane_q[n] <= relative_q[n].valid && latest_q.valid && (relative_q[n].value == latest_q.value);
      end
    end
  end

  // far marker on the listened lane
  always_comb begin
    far_info_next = '0;
    for (int n = 0; n < LANES; n++) begin
      far_info_next = far_info_next | ({32{listen[n]}} & marker_info[32 * n +: 32]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      far_seen_q <= 1'b0;
      far_info_q <= '0;
    end else begin
      far_seen_q <= (marker_seen & listen) != '0;
      if ((marker_seen & listen) != '0) begin
        far_info_q <= far_info_next;
      end
    end
  end

  // round trip from the echo field, over the last markers sent (four in the base). A sample is taken only when the
  // echo is one more than in the previous far marker, because a repeated or jumping echo comes from
  // an end that has just locked and may be stale. Samples count only once both ends have left ALIGN.
  always_ff @(posedge core_clk) begin
    if (marker_sent) begin
      sent_time_q[sent_count[KEPT_BITS-1:0]] <= cycle_count;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clear) begin
      sent_valid_q <= '0;
      last_count_q <= '0;
    end else if (marker_sent) begin
      sent_valid_q[sent_count[KEPT_BITS-1:0]] <= 1'b1;
      last_count_q <= sent_count;
    end
  end

  assign echo = far_info_q[30:23];
  assign echo_age = last_count_q - echo;
  assign sample = cycle_count - sent_time_q[echo[KEPT_BITS-1:0]];

  assign sample_valid = measure && far_seen_q && (far_info_q[14:12] != PHASE_ALIGN) && (echo == previous_echo_q + 8'd1) && sent_valid_q[echo[KEPT_BITS-1:0]] && (echo_age < 8'(MARKERS_KEPT));

  // The sample goes into the round trip at the edge that the sequencer acts on its marker, so the round
  // trip is final at the entry to ACTIVE.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clear) begin
      previous_echo_q <= '0;
      round_trip_q <= '0;
    end else begin
      if (far_seen_q) begin
        previous_echo_q <= echo;
      end
      if (sample_valid && (sample > round_trip_q)) begin
        round_trip_q <= sample;
      end
    end
  end

  assign far_seen = far_seen_q;
  assign far_info = far_info_q;
  assign delay = delay_q;
  assign delay_ok = delay_ok_q;
  assign deskew = deskew_q;
  assign delay_max = delay_max_q;
  assign latest_lane = latest_lane_q;
  assign round_trip = round_trip_q;

endmodule
