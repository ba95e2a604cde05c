--- a/model/csa_model_pkg.sv
+++ b/model/csa_model_pkg.sv
@@ -425,6 +425,9 @@
       close.kind   = CLOSE_NONE;
       counters[COUNT_EVENTS]++;
 
+      // Every event writes reserved bit 63 as 0, a duplicate as well
+      record_high[event_fields.ctx][63] = 1'b0;
+
       low      = record_low[event_fields.ctx];
       high     = record_high[event_fields.ctx];
       cum_ack  = low[15:0];
@@ -495,10 +498,13 @@
       return close;
     endfunction
 
-    // Replay operation of one context: a close only if one is pending
+    // Replay operation of one context: reserved bit 63 written as 0, a close
+    // only if one is pending
     function csa_close_t apply_replay(logic [8:0] ctx);
       csa_close_t  close;
       logic [63:0] high;
+      record_high[ctx][63] = 1'b0;
+
       high             = record_high[ctx];
       close.outcome    = OUTCOME_COUNTED;
       close.ctx        = ctx;
@@ -632,9 +638,9 @@
       mask  = word % 2 == 1 ? {32'hFFFFFFFF, 32'd0} : {32'd0, 32'hFFFFFFFF};
       value = {data, data};
 
-      // trim_pending, close_pending and last_path are read-only
+      // valid, trim_done, trim_pending, close_pending and last_path are kept
       if (word == 3) begin
-        mask[62:58] = 5'd0;
+        mask[62:56] = 7'd0;
       end
       case (word / 2)
         0:       record_low[ctx]   = (record_low[ctx] & ~mask) | (value & mask);
