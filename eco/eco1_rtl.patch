--- a/rtl/csa_bank_slice.sv
+++ b/rtl/csa_bank_slice.sv
@@ -462,9 +462,10 @@
   // Cycle 3: indirect write overlay
   // ==========================================================================
 
-  // An indirect write leaves trim_pending, close_pending and last_path as
-  // they are, so that a read-modify-write racing with a deferral or a replay
-  // neither loses nor repeats a close.
+  // An indirect write leaves valid, trim_done, trim_pending, close_pending
+  // and last_path as they are, so that a read-modify-write racing with an
+  // event, a deferral or a replay neither counts a packet again nor loses or
+  // repeats a close.
   logic [63:0] low_base;
   logic [63:0] high_base;
   logic [63:0] mark_base;
@@ -480,7 +481,7 @@
         3'd0:    low_base[31:0]   = ind_wdata;
         3'd1:    low_base[63:32]  = ind_wdata;
         3'd2:    high_base[31:0]  = ind_wdata;
-        3'd3:    high_base[63:32] = {ind_wdata[31], high_word[62:58], ind_wdata[25:0]};
+        3'd3:    high_base[63:32] = {ind_wdata[31], high_word[62:56], ind_wdata[23:0]};
         3'd4:    mark_base[31:0]  = ind_wdata;
         3'd5:    mark_base[63:32] = ind_wdata;
         3'd6:    rtt_base[31:0]   = ind_wdata;
