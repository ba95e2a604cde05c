--- a/model/csa_model_pkg.sv
+++ b/model/csa_model_pkg.sv
@@ -632,9 +632,9 @@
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
