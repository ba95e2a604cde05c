--- a/tb/csa_tb.sv
+++ b/tb/csa_tb.sv
@@ -229,6 +229,8 @@
   int             access_aborted;
 
   int             closes_taken [CONTEXTS];
+  int             rate_updates [CONTEXTS];
+  int             last_replay [CONTEXTS];
 
   // Replay units and deferred closes
   int             pending_deadline [int];
@@ -570,6 +572,7 @@
     csa_close_t close;
     bit         taken;
 
+    last_replay[ctx] = slot;
     close = model.apply_replay(ctx);
     if (close.kind == CLOSE_NONE) begin
       if (check && from_list) begin
@@ -769,6 +772,10 @@
 
   bit event_taken;
 
+  // Edge that first accepts probe_word, -1 until then
+  logic [63:0] probe_word;
+  int          probe_edge;
+
   // Weight outputs between vectors
   int          reset_high_samples;
   logic [8:0]  wt_ctx_before;
@@ -846,6 +853,9 @@
         if (latency_probe) begin
           latency_edges[ev_data[8:0]].push_back(t);
         end
+        if (probe_edge < 0 && ev_data === probe_word) begin
+          probe_edge = t;
+        end
       end
     end else begin
       owner = slot_owner(t);
@@ -925,6 +935,9 @@
       if (wt_valid === 1'b1) begin
         weights_received.push_back('{t, wt_ctx, wt_data});
       end
+      if (rate_valid === 1'b1) begin
+        rate_updates[rate_ctx]++;
+      end
       if (latency_probe && rate_valid === 1'b1 && latency_edges[rate_ctx].size() > 0) begin
         s = t - latency_edges[rate_ctx].pop_front();
         if (s > latency_worst) begin
@@ -2236,16 +2249,328 @@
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
+  // Bit 31 of IND_DATA3 is stored into reserved bit 63, kept across an event
+  // of another context of the bank and cleared by the next event of its own
+  // context, a duplicate as well
+  task automatic reserved_bit_event(logic [8:0] ctx, bit duplicate);
+    logic [8:0]  neighbour;
+    logic [31:0] value;
+    string       kind;
+
+    kind      = duplicate ? "a duplicate" : "a counted event";
+    neighbour = {7'(ctx[8:2] + 7'd1), ctx[1:0]};
+    push_event(make_event(ctx, counted_seq(ctx, 0), 1'b0));
+    drain();
+    ind_read(ctx, 3, value);
+    ind_write(ctx, 3, value | 32'h8000_0000);
+    push_event(counted_event(neighbour, 0));
+    drain();
+    ind_read(ctx, 3, value);
+    require(value[31], $sformatf("IND_DATA3 of ctx %0d read as %08h after a write of bit 31 and an event of ctx %0d",
+                                 ctx, value, neighbour));
+
+    if (duplicate) begin
+      push_event(make_event(ctx, next_seq[ctx] - 16'd1, 1'b0));
+    end else begin
+      push_event(make_event(ctx, counted_seq(ctx, 0), 1'b0));
+    end
+    drain();
+    ind_read(ctx, 3, value);
+    require(!value[31], $sformatf("IND_DATA3 of ctx %0d read as %08h after %s of the context", ctx, value, kind));
+  endtask
+
+  // Bank 0 saturated as in the contention run: idle contexts hold the
+  // write-back queue while the decoys alternate, so that a trim close of
+  // another bank-0 context is deferred and waits in the list behind them.
+  localparam int PENDING_IDLE   = 24;
+  localparam int PENDING_DECOYS = 5;
+  localparam int PENDING_LEAD   = 120;
+  localparam int PENDING_TRAIL  = 60;
+  localparam int PENDING_WAIT   = 600;
+
+  // One event of each idle context. With the window length of 2 of this run
+  // one round opens their windows and the next closes them.
+  function automatic void idle_events();
+    logic [8:0] idle;
+    for (int i = 0; i < PENDING_IDLE; i++) begin
+      idle = {7'(20 + i), 2'd0};
+      push_event(make_event(idle, counted_seq(idle, 0), 1'b0));
+    end
+  endfunction
+
+  function automatic void saturate_bank_zero(logic [8:0] ctx);
+    idle_events();
+    for (int i = 0; i < PENDING_LEAD + PENDING_TRAIL; i++) begin
+      if (i == PENDING_LEAD) begin
+        push_event(make_event(ctx, counted_seq(ctx, 0), 1'b1));
+      end
+      push_event(counted_event({7'(120 + i % PENDING_DECOYS), 2'd0}, 0));
+    end
+  endfunction
+
+  // The lagged model is checked against the design, so its close_pending
+  // tells the stimulus when the deferral or the close has happened
+  task automatic wait_pending(logic [8:0] ctx, bit wanted, output bit reached);
+    int limit;
+    limit = cycle + PENDING_WAIT;
+    while (model.record_high[ctx][59] != wanted && cycle < limit) begin
+      @(posedge clk_core);
+    end
+    reached = model.record_high[ctx][59] == wanted;
+  endtask
+
+  // IND_DATA3 of ctx is read before its trim close is deferred and written
+  // back after the deferral with bit 31 set, then read while the close is
+  // pending and written back after the replay close. Both write-backs carry
+  // stale trim_pending and close_pending. The close must be taken once, by
+  // the replay and as a trim close, and the replay must clear bit 31.
+  task automatic stale_pending_write_back(logic [8:0] ctx);
+    logic [31:0] fresh;
+    logic [31:0] pending;
+    logic [31:0] value;
+    logic [31:0] trims;
+    logic [31:0] trims_after;
+    int          updates;
+    int          read_id [2];
+    int          write_id [2];
+    int          deferral;
+    int          replay;
+    bit          reached;
+
+    set_window(ctx, 8'd64);
+    push_event(make_event(ctx, counted_seq(ctx, 0), 1'b0));
+    idle_events();
+    drain();
+    reg_read(ADDR_TRIM_CLOSES, trims);
+    updates = rate_updates[ctx];
+    ind_read(ctx, 3, fresh);
+    read_id[0] = access_next_id - 1;
+    allow_deferral = 1'b1;
+    saturate_bank_zero(ctx);
+
+    // Write-back after the deferral
+    wait_pending(ctx, 1'b1, reached);
+    require(reached, $sformatf("trim close of ctx %0d not deferred", ctx));
+    ind_write(ctx, 3, fresh | 32'h8000_0000);
+    write_id[0] = access_next_id - 1;
+    ind_read(ctx, 3, pending);
+    read_id[1] = access_next_id - 1;
+    require(pending[31] && pending[27:26] == 2'b11,
+            $sformatf("IND_DATA3 of ctx %0d read as %08h after a write-back of %08h from before the deferral",
+                      ctx, pending, fresh | 32'h8000_0000));
+
+    // Write-back after the replay close
+    wait_pending(ctx, 1'b0, reached);
+    require(reached, $sformatf("pending close of ctx %0d not taken", ctx));
+    ind_read(ctx, 3, value);
+    require(!value[31] && value[27:25] == 3'b001,
+            $sformatf("IND_DATA3 of ctx %0d read as %08h after the replay close", ctx, value));
+    ind_write(ctx, 3, pending);
+    write_id[1] = access_next_id - 1;
+    ind_read(ctx, 3, value);
+    require(value[31] && value[27:25] == 3'b001,
+            $sformatf("IND_DATA3 of ctx %0d read as %08h after a write-back of %08h from before the replay close",
+                      ctx, value, pending));
+
+    // Trim event with trim_done set, which requests no close
+    wait_events();
+    push_event(make_event(ctx, counted_seq(ctx, 0), 1'b1));
+    drain();
+    ind_read(ctx, 3, value);
+    require(!value[31] && value[27:25] == 3'b001,
+            $sformatf("IND_DATA3 of ctx %0d read as %08h after the trim event", ctx, value));
+    while (model.overflow || model.deferred_list.size() > 0) begin
+      wait_core(64);
+    end
+    drain();
+    allow_deferral = 1'b0;
+
+    // Order of deferral, replay and accesses, and the closes taken
+    deferral = pending_first[ctx];
+    replay   = last_replay[ctx];
+    require(accesses[read_id[0]].slot_edge < deferral && deferral < accesses[write_id[0]].slot_edge,
+            $sformatf("deferral of ctx %0d at slot %0d, not between the read at %0d and the write-back at %0d",
+                      ctx, deferral, accesses[read_id[0]].slot_edge, accesses[write_id[0]].slot_edge));
+    require(accesses[read_id[1]].slot_edge < replay && replay < accesses[write_id[1]].slot_edge,
+            $sformatf("replay of ctx %0d at slot %0d, not between the read at %0d and the write-back at %0d",
+                      ctx, replay, accesses[read_id[1]].slot_edge, accesses[write_id[1]].slot_edge));
+    reg_read(ADDR_TRIM_CLOSES, trims_after);
+    if (rate_updates[ctx] - updates != 1 || trims_after - trims != 1) begin
+      fail($sformatf("IND_DATA3 of ctx %0d written back with stale close_pending and trim_pending: %0d rate updates of the context, TRIM_CLOSES rose by %0d, expected 1 and 1",
+                     ctx, rate_updates[ctx] - updates, trims_after - trims));
+    end
+    $display("stale pending flags of IND_DATA3: deferral %0d slots after the read and %0d before the write-back, replay close %0d and %0d",
+             deferral - accesses[read_id[0]].slot_edge, accesses[write_id[0]].slot_edge - deferral,
+             replay - accesses[read_id[1]].slot_edge, accesses[write_id[1]].slot_edge - replay);
+  endtask
+
+  // The trim close of ctx is deferred and then taken by an event of ctx
+  // while ctx still waits in the list. Bit 31 is written before the unit
+  // reaches the entry, and the replay, which finds no close pending, must
+  // clear it.
+  task automatic reserved_bit_replay(logic [8:0] ctx);
+    logic [31:0] value;
+    int          updates;
+    int          read_id;
+    int          replay;
+    int          limit;
+    bit          reached;
+
+    set_window(ctx, 8'd64);
+    push_event(make_event(ctx, counted_seq(ctx, 0), 1'b0));
+    idle_events();
+    drain();
+    updates = rate_updates[ctx];
+    allow_deferral = 1'b1;
+    saturate_bank_zero(ctx);
+    wait_pending(ctx, 1'b1, reached);
+    require(reached, $sformatf("trim close of ctx %0d not deferred", ctx));
+
+    // Close taken by an event once the bank drains
+    wait_events();
+    push_gap(8);
+    push_event(make_event(ctx, counted_seq(ctx, 0), 1'b0));
+    wait_events();
+    ind_read(ctx, 3, value);
+    require(value[27:26] == 2'b00, $sformatf("IND_DATA3 of ctx %0d read as %08h after its event", ctx, value));
+    ind_write(ctx, 3, value | 32'h8000_0000);
+    ind_read(ctx, 3, value);
+    read_id = access_next_id - 1;
+    require(value[31], $sformatf("IND_DATA3 of ctx %0d read as %08h after a write of bit 31", ctx, value));
+
+    // Replay of the stale list entry, seen by the lagged model after the read
+    limit = cycle + PENDING_WAIT;
+    while ((accesses[read_id].slot_edge < 0 || last_replay[ctx] < accesses[read_id].slot_edge) && cycle < limit) begin
+      @(posedge clk_core);
+    end
+    replay = last_replay[ctx];
+    ind_read(ctx, 3, value);
+    require(!value[31], $sformatf("IND_DATA3 of ctx %0d read as %08h after the replay at slot %0d", ctx, value, replay));
+    while (model.overflow || model.deferred_list.size() > 0) begin
+      wait_core(64);
+    end
+    drain();
+    allow_deferral = 1'b0;
+
+    require(replay > accesses[read_id].slot_edge && rate_updates[ctx] - updates == 1,
+            $sformatf("ctx %0d: replay at slot %0d after the read at %0d, %0d rate updates of the context, expected 1",
+                      ctx, replay, accesses[read_id].slot_edge, rate_updates[ctx] - updates));
+    $display("reserved bit 63: replay with no close pending %0d slots after the read of bit 31",
+             replay - accesses[read_id].slot_edge);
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
@@ -2366,6 +2691,13 @@
       drain();
       ind_check(ctx, 2);
     end
+
+    // Reserved bit 63 against events and replay operations, stale pending
+    // flags against a deferral and a replay close
+    reserved_bit_event(9'd200, 1'b0);
+    reserved_bit_event(9'd201, 1'b1);
+    stale_pending_write_back(9'd504);
+    reserved_bit_replay(9'd508);
     check_all_counters();
   endtask
 
@@ -2780,6 +3112,8 @@
     event_next_id  = 0;
     event_driven_id = -1;
     event_taken    = 1'b0;
+    probe_word     = 64'd0;
+    probe_edge     = 0;
     reset_high_samples = 0;
     watchdog_limit = 60000;
     clear_replay_tracking();
@@ -2803,6 +3137,8 @@
       started[c]      = 1'b0;
       held_seq[c]     = 16'd0;
       closes_taken[c] = 0;
+      rate_updates[c] = 0;
+      last_replay[c]  = -1;
       never_deferred[c] = 1'b0;
     end
 
