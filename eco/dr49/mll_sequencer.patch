diff --git a/rtl/top/mll_sequencer.sv b/rtl/top/mll_sequencer.sv
index 870967f..c56ac26 100644
--- a/rtl/top/mll_sequencer.sv
+++ b/rtl/top/mll_sequencer.sv
@@ -517,7 +517,9 @@ module mll_sequencer
       tx_flow_q <= 1'b0;
     end else begin
       tx_train_q <= train_next;
-      tx_marker_q <= slot_next && train_next;
+      // A marker is decided only in a training state. IDLE and FAILED send nothing, and a marker decided there
+      // would reach the pins on the lanes that a restart in the next cycle enables (DR-49).
+      tx_marker_q <= slot_next && train_next && (state != IDLE) && (state != FAILED);
       tx_info_q[3] <= init_pending;
       tx_info_q[6:4] <= marker_phase;
       tx_mask_valid_q <= (marker_phase >= PHASE_MASK);
