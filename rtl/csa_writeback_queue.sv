// ============================================================================
// csa_writeback_queue.sv
// Rate write-back queue with merge lookup and bank drain
// ============================================================================

module csa_writeback_queue (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // Result bus
  input  logic            result_valid,
  input  logic [8:0]      result_ctx,
  input  logic [23:0]     result_rate,

  // Lookup of the operation in cycle 3
  input  logic [3:0]      lookup_valid,
  input  logic [3:0][6:0] lookup_row,
  output logic            queue_hit,
  output logic [23:0]     queue_rate,
  input  logic [3:0]      queue_take,

  // Drain, one port per bank
  input  logic [3:0]      read_valid,
  input  logic [3:0][6:0] read_row,
  output logic [3:0]      drain_valid,
  output logic [3:0][6:0] drain_row,
  output logic [3:0][23:0] drain_rate,
  input  logic [3:0]      drain_taken,

  output logic [4:0]      queue_count
);

  localparam int DEPTH = 24;

  logic [DEPTH-1:0]       entry_valid;
  logic [8:0]       entry_ctx  [DEPTH];
  logic [23:0]      entry_rate [DEPTH];

  // ==========================================================================
  // Lookup
  // ==========================================================================

  logic [8:0]       lookup_ctx;
  logic [DEPTH-1:0] lookup_match;

  // At most one slice holds an operation in cycle 3
  always_comb begin
    lookup_ctx = 9'd0;
    for (int b = 0; b < 4; b++) begin
      if (lookup_valid[b]) begin
        lookup_ctx = lookup_ctx | {lookup_row[b], 2'(b)};
      end
    end
  end

  always_comb begin
    queue_rate = 24'd0;
    for (int i = 0; i < DEPTH; i++) begin
      lookup_match[i] = entry_valid[i] & (entry_ctx[i] == lookup_ctx);
      queue_rate      = queue_rate | (entry_rate[i] & {24{lookup_match[i]}});
    end
  end

  assign queue_hit = |lookup_match;

  // ==========================================================================
  // Drain selection, lowest entry of the bank first
  // ==========================================================================

  logic [3:0][DEPTH-1:0] drain_remove_bank;
  logic [DEPTH-1:0]      drain_remove;

  for (genvar b = 0; b < 4; b++) begin : g_drain
    logic [DEPTH-1:0] eligible;
    logic [DEPTH-1:0] select;
    logic [6:0]       row;
    logic [23:0]      rate;

    // An entry never drains into the row that its bank reads at the same edge
    always_comb begin
      for (int i = 0; i < DEPTH; i++) begin
        eligible[i] = entry_valid[i] & (entry_ctx[i][1:0] == 2'(b))
                    & ~(read_valid[b] & (entry_ctx[i][8:2] == read_row[b]));
      end
    end

    // Lowest eligible entry, built from one OR tree per entry because an
    // increment-based select maps to a ripple chain on the write-data path
    for (genvar i = 0; i < DEPTH; i++) begin : g_select
      if (i == 0) begin : g_first
        assign select[i] = eligible[i];
      end else begin : g_rest
        assign select[i] = eligible[i] & ~(|eligible[i-1:0]);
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

    assign drain_valid[b]       = |eligible;
    assign drain_row[b]         = row;
    assign drain_rate[b]        = rate;
    assign drain_remove_bank[b] = select & {DEPTH{drain_taken[b]}};
  end

  assign drain_remove = drain_remove_bank[0] | drain_remove_bank[1] | drain_remove_bank[2] | drain_remove_bank[3];

  // ==========================================================================
  // Insert or replace
  // ==========================================================================

  logic [DEPTH-1:0] result_match;
  logic [DEPTH-1:0] allocate;
  logic [DEPTH-1:0] entry_load;
  logic [DEPTH-1:0] entry_remove;
  logic             replace;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      result_match[i] = entry_valid[i] & (entry_ctx[i] == result_ctx);
    end
  end

  // The reservation rule keeps a free entry for every result that needs one
  assign replace      = |result_match;
  for (genvar i = 0; i < DEPTH; i++) begin : g_allocate
    if (i == 0) begin : g_first
      assign allocate[i] = ~entry_valid[i] & result_valid & ~replace;
    end else begin : g_rest
      assign allocate[i] = ~entry_valid[i] & (&entry_valid[i-1:0]) & result_valid & ~replace;
    end
  end

  assign entry_load   = (result_match & {DEPTH{result_valid}}) | allocate;
  assign entry_remove = (lookup_match & {DEPTH{|queue_take}}) | drain_remove;

  // ==========================================================================
  // Entries
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~entry_remove) | entry_load;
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
  // Occupancy
  // ==========================================================================

  always_comb begin
    queue_count = 5'd0;
    for (int i = 0; i < DEPTH; i++) begin
      queue_count = queue_count + 5'(entry_valid[i]);
    end
  end

endmodule
