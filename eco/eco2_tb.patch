--- a/tb/csa_tb.sv
+++ b/tb/csa_tb.sv
@@ -230,6 +230,7 @@
 
   int             closes_taken [CONTEXTS];
   int             rate_updates [CONTEXTS];
+  logic [47:0]    last_rate [CONTEXTS];
   int             last_replay [CONTEXTS];
 
   // Replay units and deferred closes
@@ -937,6 +938,7 @@
       end
       if (rate_valid === 1'b1) begin
         rate_updates[rate_ctx]++;
+        last_rate[rate_ctx] = rate_data;
       end
       if (latency_probe && rate_valid === 1'b1 && latency_edges[rate_ctx].size() > 0) begin
         s = t - latency_edges[rate_ctx].pop_front();
@@ -1655,6 +1657,86 @@
     end
   endfunction
 
+  // Counted event of ctx with the given acked and marked bytes
+  function automatic logic [63:0] sized_event(logic [8:0] ctx, logic [12:0] acked, logic [12:0] marked,
+                                              bit trim);
+    csa_event_t fields;
+    fields        = unpack_event(make_event(ctx, counted_seq(ctx, 0), trim));
+    fields.acked  = acked;
+    fields.marked = marked;
+    return pack_event(fields);
+  endfunction
+
+  // Trim close of a fresh context at the given TRIM_FACTOR. The window sums
+  // at the close are 10000 acked and twice marks marked bytes. A second
+  // trimmed event in the same window must not close it again.
+  task automatic trim_close_case(logic [8:0] ctx, logic [8:0] trim_factor, logic [12:0] marks);
+    logic [31:0] value;
+    logic [23:0] rate_before;
+    logic [31:0] trims;
+    logic [31:0] trims_after;
+    int          updates;
+    logic [9:0]  fraction;
+    logic [8:0]  factor;
+    logic [23:0] step;
+    bit          decrease;
+    logic [63:0] expected;
+    logic [47:0] update;
+
+    reg_write(ADDR_TRIM_FACTOR, {23'd0, trim_factor});
+    set_window(ctx, 8'd16);
+    ind_read(ctx, 2, value);
+    rate_before = value[23:0];
+    reg_read(ADDR_TRIM_CLOSES, trims);
+    updates = rate_updates[ctx];
+
+    push_event(sized_event(ctx, 13'd4000, marks, 1'b0));
+    push_event(sized_event(ctx, 13'd4000, marks, 1'b0));
+    push_event(sized_event(ctx, 13'd2000, 13'd0, 1'b1));
+    push_event(sized_event(ctx, 13'd2000, 13'd0, 1'b1));
+    drain();
+    reg_read(ADDR_TRIM_CLOSES, trims_after);
+    ind_check_all(ctx);
+
+    // Rate law of the close
+    fraction = 10'((32'(marks) * 2048) / 10000);
+    if (trim_factor != 9'd0) begin
+      factor   = trim_factor;
+      step     = 24'd0;
+      decrease = 1'b1;
+    end else if (fraction != 10'd0) begin
+      factor   = 9'(256 - ((32'(fraction) * 32'(fabric_config.md_gain)) >> 10));
+      step     = 24'd0;
+      decrease = 1'b1;
+    end else begin
+      factor   = 9'd256;
+      step     = fabric_config.ai_step;
+      decrease = 1'b0;
+    end
+    expected = ((64'(rate_before) * 64'(factor)) >> 8) + 64'(step);
+    update   = last_rate[ctx];
+
+    if (rate_updates[ctx] - updates != 1 || trims_after - trims != 1) begin
+      fail($sformatf("trim close of ctx %0d at TRIM_FACTOR %0d: %0d rate updates of the context, TRIM_CLOSES rose by %0d, expected 1 and 1",
+                     ctx, trim_factor, rate_updates[ctx] - updates, trims_after - trims));
+    end else if (update[23:0] !== expected[23:0] || update[33:24] !== fraction || update[34] !== decrease ||
+                 update[35] !== 1'b1) begin
+      fail($sformatf("trim close of ctx %0d at TRIM_FACTOR %0d, F = %0d, input rate %06h: rate update %012h, expected rate %06h, decrease %0d and trim close",
+                     ctx, trim_factor, fraction, rate_before, update, expected[23:0], decrease));
+    end
+  endtask
+
+  // TRIM_FACTOR at 0 with and without marks, then at a non-zero value again
+  task automatic trim_factor_zero(logic [8:0] hot);
+    reg_write(ADDR_MD_GAIN, 32'h0000_0080);
+    reg_write(ADDR_AI_STEP, 32'h0000_0400);
+    reg_write(ADDR_RATE_MIN, 32'h0000_0100);
+    reg_write(ADDR_RATE_MAX, 32'h00FF_FFFF);
+    trim_close_case({7'(hot[8:2] + 7'd2), hot[1:0]}, 9'd0, 13'd1000);
+    trim_close_case({7'(hot[8:2] + 7'd3), hot[1:0]}, 9'd0, 13'd0);
+    trim_close_case({7'(hot[8:2] + 7'd4), hot[1:0]}, 9'h0C0, 13'd0);
+  endtask
+
   // One context closing in every cycle, with trims, duplicates and clamps
   task automatic test_hot_context();
     logic [8:0] hot;
@@ -1706,6 +1788,7 @@
     end
     drain();
     ind_check_all(hot);
+    trim_factor_zero(hot);
     check_all_counters();
     if (model.counters[COUNT_DEFERRED] != 0) begin
       fail($sformatf("hot context: %0d closes deferred", model.counters[COUNT_DEFERRED]));
@@ -3138,6 +3221,7 @@
       held_seq[c]     = 16'd0;
       closes_taken[c] = 0;
       rate_updates[c] = 0;
+      last_rate[c]    = 48'd0;
       last_replay[c]  = -1;
       never_deferred[c] = 1'b0;
     end
