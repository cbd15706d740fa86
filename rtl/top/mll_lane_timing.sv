module mll_lane_timing
  import mll_pkg::*;
#(
  parameter int MARKERS_KEPT = 4
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 clear,
  input  logic                 measure,
  input  logic                 hold,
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

  function automatic logic [3:0] lane_count(logic [LANES-1:0] lanes);
    logic [3:0] count;
    count = '0;
    for (int n = 0; n < LANES; n++) begin
      count = count + 4'(lanes[n]);
    end
    return count;
  endfunction

  // pairwise, so that the compares stay three deep
  function automatic logic [5:0] largest(logic [LANES-1:0][5:0] values);
    logic [3:0][5:0] four;
    logic [1:0][5:0] two;
    for (int i = 0; i < 4; i++) begin
      four[i] = (values[2 * i] > values[2 * i + 1]) ? values[2 * i] : values[2 * i + 1];
    end
    for (int i = 0; i < 2; i++) begin
      two[i] = (four[2 * i] > four[2 * i + 1]) ? four[2 * i] : four[2 * i + 1];
    end
    return (two[0] > two[1]) ? two[0] : two[1];
  endfunction

  logic [13:0]            cycle_count;
  logic [LANES-1:0][13:0] arrival_next;
  logic [LANES-1:0][13:0] arrival_q;
  logic [LANES-1:0]       arrival_valid_q;
  logic [LANES-1:0]       moved;
  logic [5:0]             settle_q;
  logic [3:0]             step_q;
  logic [3:0]             reference_step;
  logic [3:0]             window_step;
  logic [2:0]             probe;
  logic [13:0]            reference_q;
  logic                   reference_valid_q;
  logic [LANES-1:0][13:0] difference;
  logic [LANES-1:0]       in_window;
  logic [LANES-1:0]       window_q;
  logic [3:0]             window_count;
  logic                   window_better;
  logic [3:0]             best_count_q;
  logic [2:0]             best_lane_q;
  logic [2:0]             anchor_q;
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
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      arrival_next[n] = {cycle_count[13:6] - marker_info[32 * n +: 8], cycle_count[5:0]};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int n = 0; n < LANES; n++) begin
      if (marker_seen[n]) begin
        arrival_q[n] <= arrival_next[n];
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

  // A far restart starts the count at 1 again, which moves a lane's arrival by a multiple of 64 when the
  // first marker of the new training reaches it, one lane after another. Results are kept until no
  // measured lane has moved for 64 cycles, so that every lane is compared within one far training.
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      moved[n] = marker_seen[n] && arrival_valid_q[n] && measured_lanes[n] && (arrival_next[n][5:0] == arrival_q[n][5:0]) && (arrival_next[n][13:6] != arrival_q[n][13:6]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clear) begin
      settle_q <= '0;
    end else if (moved != '0) begin
      settle_q <= '1;
    end else if (settle_q != '0) begin
      settle_q <= settle_q - 6'd1;
    end
  end

  // Each lane in turn is taken as the latest of a window of 48 cycles, and the window with the most
  // measured lanes wins, the lowest lane on a tie. Steps 0 to 7 count the windows and steps 8 to 15
  // measure every lane against the winner, one register stage and two behind the step.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      step_q <= '0;
    end else begin
      step_q <= step_q + 4'd1;
    end
  end

  assign probe = step_q[3] ? anchor_q : step_q[2:0];
  assign reference_step = step_q - 4'd1;
  assign window_step = step_q - 4'd2;

  always_ff @(posedge core_clk) begin
    reference_q <= arrival_q[probe];
    reference_valid_q <= measured_lanes[probe] && arrival_valid_q[probe];
  end

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      difference[n] = reference_q - arrival_q[n];
      in_window[n] = reference_valid_q && measured_lanes[n] && arrival_valid_q[n] && (difference[n][13:6] == '0) && (difference[n][5:0] <= 6'(MAX_DESKEW));
    end
  end

  always_ff @(posedge core_clk) begin
    window_q <= in_window;
  end

  assign window_count = lane_count(window_q);
  assign window_better = (window_step[2:0] == 3'd0) || (window_count > best_count_q);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      best_count_q <= '0;
      best_lane_q <= '0;
      anchor_q <= '0;
    end else if (!window_step[3]) begin
      if (window_better) begin
        best_count_q <= window_count;
        best_lane_q <= window_step[2:0];
      end
      if (window_step[2:0] == 3'd7) begin
        anchor_q <= window_better ? 3'd7 : best_lane_q;
      end
    end
  end

  // Lane delays against the winner, and the path choice. They are held from the end of CHECK, so that the
  // lane listened to stays the latest lane of the delays in use.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      delay_q <= '0;
      delay_ok_q <= '0;
      deskew_q <= 1'b0;
      latest_lane_q <= '0;
    end else if (reference_step[3] && (settle_q == '0) && !hold) begin
      deskew_q <= 1'b0;
      for (int n = 0; n < LANES; n++) begin
        delay_ok_q[n] <= in_window[n];
        delay_q[n] <= in_window[n] ? difference[n][5:0] : 6'd0;
        latest_lane_q[n] <= in_window[n] && (difference[n][5:0] == 6'd0);
        if (in_window[n] && (difference[n][5:0] >= 6'(BYPASS_DEPTH))) begin
          deskew_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      delay_max_q <= '0;
    end else begin
      delay_max_q <= largest(delay_q);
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
