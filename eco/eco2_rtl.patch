diff -ruN a/rtl/csa_rate_engine.sv b/rtl/csa_rate_engine.sv
--- a/rtl/csa_rate_engine.sv
+++ b/rtl/csa_rate_engine.sv
@@ -262,10 +262,18 @@
   logic [23:0] bound_max;
   logic        bound_crossed;
 
+  // A TRIM_FACTOR of zero turns the trim's forced decrease off (ECO 2 of
+  // release 1.4): a trim close then takes its factor and step from the mark
+  // fraction, as a close without a trim does. The stage's own trim bit, which
+  // the later stages and the result read, is unchanged.
+  logic        trim_forced;
+
+  assign trim_forced = g_stage[16].trim & (trim_factor != '0);
+
   always_ff @(posedge g_stage[17].gated_clk) begin
     factor_fraction <= fraction;
-    factor_decrease <= g_stage[16].trim | ~fraction_zero;
-    if (g_stage[16].trim) begin
+    factor_decrease <= trim_forced | ~fraction_zero;
+    if (trim_forced) begin
       factor <= trim_factor;
       step   <= '0;
     end else if (fraction_zero) begin
