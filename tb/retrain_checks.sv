module retrain_checks
  import mll_tb_pkg::*;
(
  input logic         core_clk,
  input logic [511:0] phy_tx_data,
  input logic [7:0]   phy_lane_enable,
  input logic [511:0] phy_rx_data,
  input logic [511:0] far_tx_data
);

  // flits from this end's ACTIVE marker at the pins
  localparam int HELD_FLIT = 3;

  function automatic int lowest_enabled();
    for (int l = 0; l < LANES; l++)
      if (phy_lane_enable[l] === 1'b1)
        return l;
    return -1;
  endfunction

  task automatic wait_restart(int restarts, int limit, string what);
    longint start;
    start = mll_tb.cycle;
    while (mll_tb.near_restarts == restarts) begin
      @(posedge core_clk);
      if (mll_tb.cycle - start > limit) begin
        mll_tb.fail($sformatf("near end did not restart in %0d cycles (%s)", limit, what));
        mll_tb.finish_run();
      end
    end
  endtask

  // A lane that stays dark until late in ALIGN locks in CHECK on its first two clean far markers. The
  // second one, which confirms the lock, is the lane's only marker before the good mask is sampled, and
  // it arrives about one marker period before that sample. The lane's delay then rests on that marker
  // alone, and the lane must still be advertised.
  task automatic late_lock(int lane);
    int reference;
    int restarts;
    longint restart;
    longint start;
    logic [63:0] word;
    logic [7:0] first_count;
    logic [7:0] last_dark;
    bit found;

    reference = lane == 0 ? 1 : 0;
    if (mll_tb.far.half_width || mll_tb.far.lane_set != 8'hFF)
      mll_tb.fail("late lock needs the link at full width");
    restarts = mll_tb.near_restarts;
    mll_tb.request_retrain();
    wait_restart(restarts, 2000, "RETRAIN before the late lock");
    restart = mll_tb.near_restart;
    @(negedge core_clk);
    mll_tb.up.stuck_mask[lane] = '1;
    mll_tb.up.stuck_value[lane] = '0;

    // The first lock of the training is on the second far marker that arrives 16 cycles or more after
    // the restart. The far end starts its own training on this end's markers, so none comes earlier.
    found = 0;
    start = mll_tb.cycle;
    while (!found) begin
      @(posedge core_clk);
      word = phy_rx_data[64*reference +: 64];
      if (word[31:0] == MARKER_SYNC) begin
        if (mll_tb.cycle - restart < 16)
          mll_tb.fail($sformatf("far marker %0d at the pins %0d cycles after the restart, too early to place the late lock",
                                word[39:32], mll_tb.cycle - restart));
        first_count = word[39:32];
        found = 1;
      end else if (mll_tb.cycle - start > 2000) begin
        mll_tb.fail("no far marker after the restart");
        mll_tb.finish_run();
      end
    end

    // ALIGN then lasts 256 cycles from that lock and CHECK 1,024, so the mask is sampled about 20
    // periods after the first lock. The lane's first clean marker is 18 periods after it, and the
    // marker that confirms the lane's lock 19.
    last_dark = first_count + 8'd18;
    found = 0;
    start = mll_tb.cycle;
    while (!found) begin
      @(negedge core_clk);
      word = far_tx_data[64*lane +: 64];
      if (word[31:0] == MARKER_SYNC && word[39:32] == last_dark)
        found = 1;
      else if (mll_tb.cycle - start > 2000) begin
        mll_tb.fail($sformatf("far end sent no marker with count %0d", last_dark));
        mll_tb.finish_run();
      end
    end
    @(negedge core_clk);
    mll_tb.up.stuck_mask[lane] = '0;
    mll_tb.note($sformatf("lane %0d dark from the restart at %0d to far marker %0d, the first lock on marker %0d",
                          lane, restart, last_dark, 8'(first_count + 8'd1)));

    mll_tb.wait_retrain(mll_tb.retrain_bound() + 2000, $sformatf("retrain with lane %0d locking late", lane));
    if (mll_tb.near_mask != 8'hFF)
      mll_tb.fail($sformatf("near end advertised %02h with lane %0d locked late in CHECK, expected ff",
                            mll_tb.near_mask, lane));
    mll_tb.expect_lanes(8'hFF, 0);
  endtask

  // A payload transferred at the restart edge, or at the edge after it, waits in R1 through the
  // training. With nothing to replay it enters R2 at the first edge at which the crossbar takes R3 with
  // the link active, which is once this end's ACTIVE marker is decided and the training is complete.
  // When completion comes first, the third flit after this end's ACTIVE marker carries it (the null
  // flits in R3 and R2 go first); otherwise it comes as many flits later as completion is late.
  // The restart comes from a drop of lane status, whose latency a first drop measures.
  task automatic held_payload(int lane);
    longint dropped;
    longint restarted;
    longint first;
    longint start;
    longint handshake;
    int lag;
    int gap;
    int position;
    int active_lane;
    int unsigned index;
    longint active_cycle;
    longint far_active_cycle;
    int expected;
    int rx_lane;
    logic [63:0] word;
    logic [63:0] rx_previous [8];

    if (mll_tb.far.half_width || mll_tb.far.lane_set != 8'hFF)
      mll_tb.fail("held payload needs the link at full width");
    mll_tb.to_far_on = 0;
    mll_tb.from_far_on = 0;
    start = mll_tb.cycle;
    while (mll_tb.to_far.outstanding() > 0 || mll_tb.from_far.outstanding() > 0) begin
      @(posedge core_clk);
      if (mll_tb.cycle - start > 4000) begin
        mll_tb.fail("traffic did not drain before the held payload");
        return;
      end
    end
    mll_tb.wait_cycles(300);

    // restart latency of a drop
    mll_tb.lane_status_drop(lane, mll_tb.cycle + 2, dropped, restarted);
    lag = int'(restarted - dropped);
    mll_tb.wait_retrain(4000, $sformatf("retrain after lane %0d status dropped", lane));
    mll_tb.wait_cycles(300);

    // one payload offered to the restart edge alone
    gap = mll_tb.to_far_gap;
    mll_tb.to_far_gap = 1000000;
    index = mll_tb.to_far_index;
    first = mll_tb.cycle + 4;
    fork
      mll_tb.lane_status_drop(lane, first, dropped, restarted);
      begin
        @(negedge core_clk);
        while (mll_tb.cycle < first + lag - 1)
          @(negedge core_clk);
        @(posedge core_clk);
        mll_tb.to_far_on = 1;
      end
    join
    start = mll_tb.cycle;
    while (!mll_tb.handshake_cycle.exists(index) && mll_tb.cycle - start < 100)
      @(posedge core_clk);
    mll_tb.to_far_on = 0;
    mll_tb.to_far_gap = gap;
    mll_tb.to_far_gap_count = 0;
    if (!mll_tb.handshake_cycle.exists(index)) begin
      mll_tb.fail($sformatf("payload %0d offered at the restart was not transferred", index));
      return;
    end
    handshake = mll_tb.handshake_cycle[index];
    if (handshake != restarted && handshake != restarted + 1) begin
      mll_tb.fail($sformatf("payload %0d transferred at edge %0d, not at the restart edge %0d or the next",
                            index, handshake, restarted));
      return;
    end

    // this end's ACTIVE marker, then the first payload flit behind it on the lane of flit slot 0
    active_cycle = -1;
    far_active_cycle = -1;
    position = -1;
    start = mll_tb.cycle;
    while (position < 0) begin
      @(posedge core_clk);
      rx_lane = mll_tb.latest_up_lane(mll_tb.phy_lane_enable);
      if (far_active_cycle < 0 && mll_tb.active_marker_ends(mll_tb.phy_rx_data[64*rx_lane +: 64], rx_previous[rx_lane]))
        far_active_cycle = mll_tb.cycle;
      for (int l = 0; l < 8; l++)
        rx_previous[l] = mll_tb.phy_rx_data[64*l +: 64];
      if (mll_tb.cycle - start > mll_tb.retrain_bound() + 2000) begin
        mll_tb.fail($sformatf("payload %0d not seen after the retrain", index));
        return;
      end
      active_lane = lowest_enabled();
      if (active_lane < 0)
        continue;
      word = phy_tx_data[64*active_lane +: 64];
      if (active_cycle < 0) begin
        if (word[31:0] == MARKER_SYNC && word[46:44] == PHASE_ACTIVE)
          active_cycle = mll_tb.cycle;
      end else if (word[1:0] == TYPE_PAYLOAD)
        position = int'(mll_tb.cycle - active_cycle);
    end
    // completion and the link's activation, counted from the PHY's sample of the far ACTIVE marker on
    // the latest lane, against the decision of this end's ACTIVE marker
    expected = HELD_FLIT;
    if (far_active_cycle < 0)
      mll_tb.fail("far ACTIVE marker not seen at the PHY inputs before the held payload");
    else if (far_active_cycle + mll_tb.COMPLETE_EDGES > active_cycle - mll_tb.MARKER_OUT_EDGES + 1)
      expected = HELD_FLIT + int'(far_active_cycle + mll_tb.COMPLETE_EDGES - (active_cycle - mll_tb.MARKER_OUT_EDGES + 1));
    if (word[63:32] != index)
      mll_tb.fail($sformatf("first payload after the retrain is %0d, expected %0d, held through it",
                            word[63:32], index));
    else if (position != expected)
      mll_tb.fail($sformatf("payload %0d, transferred %0d edges after the restart, is flit %0d after the ACTIVE marker, expected %0d",
                            index, handshake - restarted, position, expected));
    else
      mll_tb.note($sformatf("payload %0d, transferred %0d edges after the restart, is flit %0d after the ACTIVE marker",
                            index, handshake - restarted, position));
    mll_tb.drain();
  endtask

endmodule
