--- a/tb/csa_tb.sv
+++ b/tb/csa_tb.sv
@@ -769,6 +769,10 @@
 
   bit event_taken;
 
+  // Edge that first accepts probe_word, -1 until then
+  logic [63:0] probe_word;
+  int          probe_edge;
+
   // Weight outputs between vectors
   int          reset_high_samples;
   logic [8:0]  wt_ctx_before;
@@ -846,6 +850,9 @@
         if (latency_probe) begin
           latency_edges[ev_data[8:0]].push_back(t);
         end
+        if (probe_edge < 0 && ev_data === probe_word) begin
+          probe_edge = t;
+        end
       end
     end else begin
       owner = slot_owner(t);
@@ -2236,16 +2243,118 @@
     check_all_counters();
   endtask
 
+  // Stale write-back of IND_DATA3. The delay puts the write of lead 0 eleven
+  // slots after the trim close, and each cycle of lead moves it one slot
+  // earlier relative to the trim close.
+  localparam int WRITE_BACK_BEFORE = 6;
+  localparam int WRITE_BACK_AFTER  = 10;
+  localparam int WRITE_BACK_TRAIN  = 6;
+  localparam int WRITE_BACK_DELAY  = 4;
+  localparam int WRITE_BACK_LEADS  = 19;
+
+  // IND_DATA3 of a fresh context is read with trim_done 0, and with valid 0
+  // as well for stale_valid, and written back while the trim close and a
+  // train of trimmed events, or repeats of the trimmed packet, pass. The
+  // offset is the slot of the write less that of the trim close. trims and
+  // duplicates carry TRIM_CLOSES and DUPLICATES from one case to the next.
+  task automatic trim_write_back(logic [8:0] ctx, bit stale_valid, int lead, output int offset,
+                                 ref logic [31:0] trims, ref logic [31:0] duplicates);
+    logic [63:0] trimmed;
+    logic [31:0] value;
+    logic [31:0] trims_after;
+    logic [31:0] duplicates_after;
+    int          write_id;
+    int          repeats;
+    string       stale;
+
+    stale = stale_valid ? "valid and trim_done" : "trim_done";
+    set_window(ctx, 8'd64);
+    if (!stale_valid) begin
+      push_event(make_event(ctx, counted_seq(ctx, 0), 1'b0));
+      wait_events();
+    end
+    ind_read(ctx, 3, value);
+    require(value[25:24] == {1'b0, !stale_valid},
+            $sformatf("IND_DATA3 of ctx %0d read as %08h before the trim close", ctx, value));
+
+    // Trim close and train, write-back at a fixed fabric phase
+    trimmed    = make_event(ctx, counted_seq(ctx, 0), 1'b1);
+    probe_word = trimmed;
+    probe_edge = -1;
+    repeats    = 0;
+    align_fabric();
+    push_gap(lead);
+    push_event(trimmed);
+    for (int i = 1; i < WRITE_BACK_TRAIN; i++) begin
+      if (stale_valid) begin
+        push_event(trimmed);
+        repeats++;
+      end else begin
+        push_event(make_event(ctx, counted_seq(ctx, 0), 1'b1));
+      end
+    end
+    wait_core(WRITE_BACK_DELAY);
+    ind_write(ctx, 3, value);
+    write_id = access_next_id - 1;
+    wait_events();
+    push_event(make_event(ctx, counted_seq(ctx, 0), 1'b1));
+    drain();
+
+    offset = accesses[write_id].slot_edge - probe_edge;
+    reg_read(ADDR_TRIM_CLOSES, trims_after);
+    reg_read(ADDR_DUPLICATES, duplicates_after);
+    if (trims_after - trims != 1 || duplicates_after - duplicates != 32'(repeats)) begin
+      fail($sformatf("IND_DATA3 of ctx %0d written back with stale %s at slot offset %0d from the trim close: TRIM_CLOSES rose by %0d and DUPLICATES by %0d, expected 1 and %0d",
+                     ctx, stale, offset, trims_after - trims, duplicates_after - duplicates, repeats));
+    end
+    trims      = trims_after;
+    duplicates = duplicates_after;
+  endtask
+
   // Every indirect word, against events and rate write-back of the context
   task automatic test_indirect();
     logic [8:0]  ctx;
     logic [31:0] value;
     logic [8:0]  targets [6];
     logic [8:0]  fillers [8];
+    int          offset;
+    int          offset_low;
+    int          offset_high;
+    logic [31:0] trims;
+    logic [31:0] duplicates;
+    logic [31:0] reached [2];
+    string       stale;
 
     power_on(8'd2);
     targets = '{9'd0, 9'd1, 9'd2, 9'd3, 9'd510, 9'd511};
 
+    // Stale write-back of IND_DATA3 in each slot around the trim close
+    reached     = '{default: '0};
+    offset_low  = 0;
+    offset_high = 0;
+    reg_read(ADDR_TRIM_CLOSES, trims);
+    reg_read(ADDR_DUPLICATES, duplicates);
+    for (int lead = WRITE_BACK_LEADS - 1; lead >= 0; lead--) begin
+      for (int variant = 0; variant < 2; variant++) begin
+        trim_write_back(9'(40 + 2 * lead + variant), variant == 1, lead, offset, trims, duplicates);
+        if (offset >= -WRITE_BACK_BEFORE && offset <= WRITE_BACK_AFTER) begin
+          reached[variant][offset + WRITE_BACK_BEFORE] = 1'b1;
+        end
+        offset_low  = offset < offset_low ? offset : offset_low;
+        offset_high = offset > offset_high ? offset : offset_high;
+      end
+    end
+    for (int variant = 0; variant < 2; variant++) begin
+      stale = variant == 1 ? "valid and trim_done" : "trim_done";
+      for (int wanted = -WRITE_BACK_BEFORE; wanted <= WRITE_BACK_AFTER; wanted++) begin
+        require(wanted == 0 || reached[variant][wanted + WRITE_BACK_BEFORE],
+                $sformatf("no write-back of IND_DATA3 with stale %s at slot offset %0d from the trim close",
+                          stale, wanted));
+      end
+    end
+    $display("stale write-back of IND_DATA3: %0d cases, slot offsets %0d to %0d from the trim close",
+             2 * WRITE_BACK_LEADS, offset_low, offset_high);
+
     // Every word of contexts in every bank
     foreach (targets[i]) begin
       ind_check_all(targets[i]);
@@ -2780,6 +2889,8 @@
     event_next_id  = 0;
     event_driven_id = -1;
     event_taken    = 1'b0;
+    probe_word     = 64'd0;
+    probe_edge     = 0;
     reset_high_samples = 0;
     watchdog_limit = 60000;
     clear_replay_tracking();
