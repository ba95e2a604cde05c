// ============================================================================
// csa_writeback_queue.sv
// Rate write-back queue with merge lookup and bank drain
// ============================================================================

module csa_writeback_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Result bus
  input  logic             result_valid,
  input  logic [8:0]       result_ctx,
  input  logic [23:0]      result_rate,

  // Result of the next cycle, from the engine's last stage
  input  logic             next_valid,
  input  logic [8:0]       next_ctx,

  // Ingress register, the row each bank reads at the next edge
  input  logic             op_valid,
  input  logic [8:0]       op_ctx,

  // Slice registers in cycle 2, the row each bank reads at this edge
  input  logic [3:0]       read_valid,
  input  logic [3:0][6:0]  read_row,

  // Lookup result for the operation in cycle 3
  output logic             queue_hit,
  output logic [23:0]      queue_rate,
  input  logic [3:0]       queue_take,

  // Drain, one port per bank
  output logic [3:0]       drain_valid,
  output logic [3:0][6:0]  drain_row,
  output logic [3:0][23:0] drain_rate,
  input  logic [3:0]       drain_taken,

  // Entries in use and their change at this edge
  output logic [4:0]       queue_count,
  output logic             queue_allocated,
  output logic [2:0]       queue_removed,
  output logic             result_replaces
);

  localparam int DEPTH = 24;

  logic [DEPTH-1:0] entry_valid;
  logic [8:0]       entry_ctx  [DEPTH];
  logic [23:0]      entry_rate [DEPTH];

  // ==========================================================================
  // Insert or replace
  // ==========================================================================

  logic [DEPTH-1:0] result_match;
  logic [DEPTH-1:0] entry_remove;
  logic [DEPTH-1:0] entry_free;
  logic [DEPTH-1:0] allocate;
  logic [DEPTH-1:0] entry_load;
  logic             replace;

  // A result takes the lowest entry that is free after this edge's removals.
  // The claim rule keeps such an entry for every result that needs one.
  assign entry_free = ~entry_valid | entry_remove;

  for (genvar i = 0; i < DEPTH; i++) begin : g_allocate
    if (i == 0) begin : g_first
      assign allocate[i] = entry_free[i] & result_valid & ~replace;
    end else begin : g_rest
      assign allocate[i] = entry_free[i] & ~(|entry_free[i-1:0]) & result_valid & ~replace;
    end
  end

  assign entry_load = (result_match & {DEPTH{result_valid}}) | allocate;

  // The match of the result against the entries is made a cycle early from
  // the engine's last stage and the entries as they stand after this edge,
  // so no compare lies between the result register and the allocation.
  logic [DEPTH-1:0] next_match_entry;
  logic             next_match_result;
  logic [DEPTH-1:0] result_match_next;

  assign next_match_result = result_ctx == next_ctx;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      next_match_entry[i]  = entry_ctx[i] == next_ctx;
      result_match_next[i] = next_valid & ((entry_valid[i] & ~entry_remove[i] & next_match_entry[i])
                                         | (entry_load[i] & next_match_result));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_match <= '0;
      replace      <= 1'b0;
    end else begin
      result_match <= result_match_next;
      replace      <= |result_match_next;
    end
  end

  assign result_replaces = replace;

  // ==========================================================================
  // Removal and next state
  // ==========================================================================

  logic [DEPTH-1:0]      stage_match;
  logic [DEPTH-1:0]      take_remove;
  logic [3:0][DEPTH-1:0] drain_select;
  logic [DEPTH-1:0]      drain_remove;
  logic [DEPTH-1:0]      entry_valid_next;

  assign take_remove = stage_match & {DEPTH{|queue_take}};

  always_comb begin
    drain_remove = '0;
    for (int b = 0; b < 4; b++) begin
      drain_remove = drain_remove | (drain_select[b] & {DEPTH{drain_taken[b]}});
    end
  end

  // A result for an entry that leaves at the same edge loads it again
  assign entry_remove     = take_remove | drain_remove;
  assign entry_valid_next = (entry_valid & ~entry_remove) | entry_load;

  // ==========================================================================
  // Lookup in cycle 2
  // ==========================================================================

  // The lookup is made for the operation in cycle 2 against the entries as
  // they will stand after this edge, so the loads and removals of this edge
  // are applied to the compare. The operation then finds its hit and rate in
  // registers in cycle 3.
  logic [8:0]       lookup_ctx;
  logic             lookup_valid;
  logic [DEPTH-1:0] lookup_match;
  logic             result_hit;
  logic [DEPTH-1:0] stage_match_next;
  logic             stage_hit_next;
  logic [23:0]      stage_rate_next;
  logic [23:0]      entry_rate_hit;
  logic             stage_clk;

  // At most one slice holds an operation in cycle 2
  always_comb begin
    lookup_ctx = 9'd0;
    for (int b = 0; b < 4; b++) begin
      lookup_ctx = lookup_ctx | ({read_row[b], 2'(b)} & {9{read_valid[b]}});
    end
  end

  assign lookup_valid = |read_valid;
  assign result_hit   = result_valid & (result_ctx == lookup_ctx);

  always_comb begin
    entry_rate_hit = 24'd0;
    for (int i = 0; i < DEPTH; i++) begin
      lookup_match[i] = entry_valid[i] & (entry_ctx[i] == lookup_ctx);
      entry_rate_hit  = entry_rate_hit | (entry_rate[i] & {24{lookup_match[i]}});
    end
  end

  assign stage_match_next = result_hit ? entry_load : (lookup_match & ~entry_remove);
  assign stage_hit_next   = result_hit | (|(lookup_match & ~entry_remove));
  assign stage_rate_next  = result_hit ? result_rate : entry_rate_hit;

  csa_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .reset_n     (rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_match <= stage_match_next;
    queue_hit   <= stage_hit_next;
    queue_rate  <= stage_rate_next;
  end

  // ==========================================================================
  // Drain selection in the cycle before, lowest entry of the bank first
  // ==========================================================================

  // The select is made against the entries after this edge and the row that
  // each bank reads at the next edge, which the ingress register holds now.
  // An entry never drains into the row that its bank reads at the same edge.
  logic [DEPTH-1:0] op_match;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      op_match[i] = op_valid & (entry_load[i] ? (result_ctx == op_ctx) : (entry_ctx[i] == op_ctx));
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_drain
    logic [DEPTH-1:0] eligible;
    logic [DEPTH-1:0] select_next;
    logic [DEPTH-1:0] select;
    logic             pending;
    logic [6:0]       row;
    logic [23:0]      rate;

    always_comb begin
      for (int i = 0; i < DEPTH; i++) begin
        eligible[i] = entry_valid_next[i] & ~op_match[i]
                    & ((entry_load[i] ? result_ctx[1:0] : entry_ctx[i][1:0]) == 2'(b));
      end
    end

    // Lowest eligible entry, one OR tree per entry
    for (genvar i = 0; i < DEPTH; i++) begin : g_select
      if (i == 0) begin : g_first
        assign select_next[i] = eligible[i];
      end else begin : g_rest
        assign select_next[i] = eligible[i] & ~(|eligible[i-1:0]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select <= '0;
        pending <= 1'b0;
      end else begin
        select <= select_next;
        pending <= |eligible;
      end
    end

    always_comb begin
      row  = 7'd0;
      rate = 24'd0;
      for (int i = 0; i < DEPTH; i++) begin
        row  = row  | (entry_ctx[i][8:2] & {7{select[i]}});
        rate = rate | (entry_rate[i] & {24{select[i]}});
      end
    end

    assign drain_select[b] = select;
    assign drain_valid[b]  = pending;
    assign drain_row[b]    = row;
    assign drain_rate[b] = rate;
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid_next;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [8:0]  ctx;
    logic [23:0] rate;

    csa_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .reset_n     (rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      ctx  <= result_ctx;
      rate <= result_rate;
    end

    assign entry_ctx[i]  = ctx;
    assign entry_rate[i] = rate;
  end

  // ==========================================================================
  // Occupancy after this edge
  // ==========================================================================

  // The count follows the loads and removals of the edge, so no sum over
  // the entries stands behind the removal decisions. A removed entry that a
  // result loads again stays in use, and the take and the drains never
  // remove the same entry, because no entry drains into the row being read.
  logic       take_gone;
  logic [3:0] drain_gone;

  assign queue_allocated = result_valid & ~replace;
  assign take_gone = (|queue_take) & ~(|(stage_match & result_match & {DEPTH{result_valid}}));

  for (genvar b = 0; b < 4; b++) begin : g_gone
    assign drain_gone[b] = drain_taken[b] & ~(|(drain_select[b] & result_match & {DEPTH{result_valid}}));
  end

  assign queue_removed = 3'(take_gone) + 3'(drain_gone[0]) + 3'(drain_gone[1]) + 3'(drain_gone[2]) + 3'(drain_gone[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 5'd0;
    end else begin
      queue_count <= queue_count + 5'(queue_allocated) - 5'(queue_removed);
    end
  end

endmodule
