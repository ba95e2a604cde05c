--- a/model/csa_model_pkg.sv
+++ b/model/csa_model_pkg.sv
@@ -200,7 +200,8 @@
     fraction = mark_fraction(close.win_acked, close.win_marked);
     gain_product = {8'd0, fraction} * {10'd0, factor_cfg.md_gain};
 
-    if (close.kind == CLOSE_TRIM) begin
+    // A TRIM_FACTOR of 0 turns the forced decrease of a trim close off
+    if (close.kind == CLOSE_TRIM && factor_cfg.trim_factor != 9'd0) begin
       factor   = factor_cfg.trim_factor;
       step     = 24'd0;
       decrease = 1'b1;
