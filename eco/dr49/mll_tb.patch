--- a/tb/mll_tb.sv
+++ b/tb/mll_tb.sv
@@ -613,6 +613,77 @@
     end
   end
 
+  // Marker counts on each enabled lane. Lanes that come up while all were low start a training from
+  // IDLE, the give-up or a core reset. The word in their first enabled cycle was decided before that
+  // restart, so a marker there was sent by an end that was not training, and the first marker after it
+  // must have count 1. From then on each marker counts one more than the last, or 1 at a restart, so a
+  // repeated count shows a marker that belongs to no training. Disabled lanes are not judged, because
+  // phy_tx_data is undefined there and lanes set in LANE_DISABLE carry markers in every training.
+  logic [7:0] enabled_before = '0;
+  logic [7:0] lane_count [LANES];
+  bit lane_counting [LANES];
+  bit lane_fresh [LANES];
+  longint lanes_up_cycle = -1;
+  longint marker_pins_cycle = -1;
+
+  always @(posedge core_clk) begin
+    logic [63:0] word;
+    logic [7:0] count;
+    logic [7:0] first_cycle;
+    logic [7:0] not_first;
+    logic [7:0] repeated;
+    logic [7:0] jumped;
+    logic [7:0] shown;
+    logic [7:0] previous;
+    bit from_off;
+    from_off = enabled_before === 8'd0;
+    first_cycle = '0;
+    not_first = '0;
+    repeated = '0;
+    jumped = '0;
+    if (core_checked && !core_in_reset && from_off && phy_lane_enable !== 8'd0)
+      lanes_up_cycle = cycle;
+    for (int l = 0; l < LANES; l++) begin
+      word = phy_tx_data[64*l +: 64];
+      if (!core_checked || core_in_reset || phy_lane_enable[l] !== 1'b1) begin
+        lane_counting[l] = 0;
+        lane_fresh[l] = 0;
+      end else begin
+        if (from_off)
+          lane_fresh[l] = 1;
+        if (word[31:0] == MARKER_SYNC) begin
+          marker_pins_cycle = cycle;
+          count = word[39:32];
+          if (from_off)
+            first_cycle[l] = 1;
+          else if (lane_fresh[l] && count != 8'd1)
+            not_first[l] = 1;
+          else if (lane_counting[l] && count == lane_count[l])
+            repeated[l] = 1;
+          else if (lane_counting[l] && count != 8'(lane_count[l] + 8'd1) && count != 8'd1)
+            jumped[l] = 1;
+          if (first_cycle[l] | not_first[l] | repeated[l] | jumped[l]) begin
+            shown = count;
+            previous = lane_count[l];
+          end
+          lane_fresh[l] = 0;
+          lane_counting[l] = 1;
+          lane_count[l] = count;
+        end
+      end
+    end
+    if (first_cycle != 0)
+      fail($sformatf("marker with count %0d on lanes %02h in the first cycle they are enabled, decided while the near end was not training",
+                     shown, first_cycle));
+    if (not_first != 0)
+      fail($sformatf("first marker after the lanes came up has count %0d on lanes %02h, not 1", shown, not_first));
+    if (repeated != 0)
+      fail($sformatf("marker count %0d repeats on lanes %02h", shown, repeated));
+    if (jumped != 0)
+      fail($sformatf("marker count %0d follows %0d on lanes %02h", shown, previous, jumped));
+    enabled_before = core_checked && !core_in_reset ? phy_lane_enable : 8'd0;
+  end
+
   // near-end restarts at the pins, from the first training word at S + 4 (a marker with count 1 or the
   // first filler word). That filler word also follows every marker, so right after a marker it starts
   // a training only if the next marker has count 1, and S is then taken at its earliest.
@@ -1825,12 +1896,48 @@
     checks.held_payload(0);
   endtask
 
+  // CTRL.link_enable set while the near end is in IDLE, at the next pclk edge or at the one that brings
+  // the lanes up in a cycle whose word at the pins is a marker slot's, which is the restart one edge
+  // after the slot. The core loads the configuration every CONFIG_LOOP_CYCLES, so a write's latency
+  // depends on its phase in that loop, and a timed write keeps the phase of the write that measured it.
+  localparam int CONFIG_LOOP_CYCLES = 40;
+  localparam real IDLE_RELEASE_NS = 8.5;
+  longint enable_write = -1;
+  longint enable_cycles = -1;
+
+  task automatic enable_from_idle(bit on_slot, string what);
+    longint start;
+    longint limit;
+    @(posedge apb_pclk);
+    limit = cycle + CONFIG_LOOP_CYCLES * MARKER_PERIOD / 4;
+    while (on_slot && cycle < limit && ((cycle - enable_write) % CONFIG_LOOP_CYCLES != 0
+                                        || (cycle + enable_cycles - marker_pins_cycle) % MARKER_PERIOD != 0))
+      @(posedge apb_pclk);
+    start = cycle;
+    apb_write(REG_CTRL, 32'h1);
+    while (lanes_up_cycle < start && cycle < start + 400)
+      @(posedge core_clk);
+    if (lanes_up_cycle < start) begin
+      fail($sformatf("lanes still low 400 cycles after CTRL.link_enable was set (%s)", what));
+      return;
+    end
+    if (on_slot && (lanes_up_cycle - marker_pins_cycle) % MARKER_PERIOD != 0)
+      fail($sformatf("lanes came up %0d cycles after a marker slot at the pins, not on it (%s)",
+                     (lanes_up_cycle - marker_pins_cycle) % MARKER_PERIOD, what));
+    else if (on_slot)
+      note($sformatf("lanes up %0d cycles after CTRL.link_enable was set, on a marker slot (%s)",
+                     lanes_up_cycle - start, what));
+    else
+      note($sformatf("lanes up %0d cycles after CTRL.link_enable was set (%s)", lanes_up_cycle - start, what));
+    enable_write = start;
+    enable_cycles = lanes_up_cycle - start;
+  endtask
+
   // core reset alone at several phases, with the far end running on
   task automatic run_core_reset();
     real phase_fraction [4] = '{0.2, 0.5, 0.85, 0.5};
-    // The fourth reset is held longer, because with 15 cycles its restart from IDLE falls just after a
-    // marker slot, and the marker decided in IDLE then reaches the newly enabled lanes with count 1.
-    int hold_cycles [4] = '{12, 13, 14, 20};
+    int hold_cycles [4] = '{12, 13, 14, 15};
+    logic [7:0] idle_disable [3] = '{8'hF0, 8'h0F, 8'h00};
     int inits;
     int trainings_at_reset;
     longint reset_edge;
@@ -1913,6 +2020,32 @@
     if (first_flits_checked < 5)
       fail($sformatf("%0d first flits after a core reset checked, expected 5", first_flits_checked));
     drain();
+
+    // Restarts from IDLE one edge after a marker slot, for each lane set that a restart can enable.
+    // A long core reset stalls the configuration loop, and its release at IDLE_RELEASE_NS after a pclk
+    // edge then puts the loads on the slot phase modulo 8, which writes need to reach the slot. The
+    // reset also leaves the near end in IDLE, because CTRL.link_enable is 0.
+    apb_write(REG_CTRL, 32'h0);
+    far_init_expected = 1;
+    @(posedge apb_pclk);
+    #(IDLE_RELEASE_NS);
+    core_rst_n = 0;
+    repeat (12) @(posedge apb_pclk);
+    #(IDLE_RELEASE_NS);
+    core_rst_n = 1;
+    wait_cycles(RESET_EXIT_EDGES + 2);
+    enable_from_idle(0, "latency of the write");
+    wait_link(16000, "training from IDLE after a core reset");
+    far_init_expected = 0;
+    foreach (idle_disable[i]) begin
+      apb_write(REG_CTRL, 32'h0);
+      far.retrain_request = 1;
+      wait_link_down(2000, "far end retrains with CTRL.link_enable low");
+      apb_write(REG_LANE_DISABLE, {24'd0, idle_disable[i]});
+      enable_from_idle(1, $sformatf("LANE_DISABLE %02h", idle_disable[i]));
+      wait_retrain(4000, "training from IDLE on a marker slot");
+      expect_lanes(~idle_disable[i], idle_disable[i] != 8'h00);
+    end
   endtask
 
   // two bits of lane 5 stuck at the marker's values after lock, far end to near end only
