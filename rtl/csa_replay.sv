// ============================================================================
// csa_replay.sv
// Deferred close list, pending counts and replay units
// ============================================================================

module csa_replay (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // Slice close registers, cycle 4
  input  logic [3:0]      pending_set,
  input  logic [3:0]      pending_clear,
  input  logic [3:0][8:0] slice_ctx,

  // Ingress
  output logic            unit_hold,
  output logic            unit_load,
  output logic [8:0]      unit_ctx
);

  localparam int LIST_LENGTH = 8;

  // The slices report a deferral or a taken pending close one cycle after
  // the deciding cycle. The registers below lag the state of the
  // specification by that cycle, and the state after the deciding edge is
  // formed from them and the slice flags wherever it is used.

  // ==========================================================================
  // Unit spacing
  // ==========================================================================

  logic [4:0] spacing;
  logic       unit_start;
  logic       unit_listed;
  logic       spacing_idle;
  logic       unit_second;
  logic       popped;

  // A unit starts in cycle u, holds ev_ready low in cycles u+1 and u+2 and
  // loads its replay operation at edge u+2
  assign spacing_idle = spacing == 5'd0;
  assign unit_second  = spacing == 5'd31;
  assign unit_load    = spacing == 5'd30;
  assign unit_hold    = unit_start | unit_second;
  assign popped       = unit_second & unit_listed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing <= 5'd0;
    end else if (unit_start) begin
      spacing <= 5'd31;
    end else if (!spacing_idle) begin
      spacing <= spacing - 5'd1;
    end
  end

  // ==========================================================================
  // Deferral reported by the slices
  // ==========================================================================

  logic       deferral;
  logic [8:0] deferral_ctx;

  always_comb begin
    deferral_ctx = 9'd0;
    for (int b = 0; b < 4; b++) begin
      deferral_ctx = deferral_ctx | (slice_ctx[b] & {9{pending_set[b]}});
    end
  end

  assign deferral = |pending_set;

  // ==========================================================================
  // Pending counts and overflow flag
  // ==========================================================================

  logic [3:0][7:0] pending_count;
  logic [3:0]      bank_pending;
  logic            overflow;
  logic            overflow_raise;
  logic            overflow_now;

  for (genvar b = 0; b < 4; b++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_count[b] <= 8'd0;
      end else if (pending_set[b]) begin
        pending_count[b] <= pending_count[b] + 8'd1;
      end else if (pending_clear[b]) begin
        pending_count[b] <= pending_count[b] - 8'd1;
      end
    end

    assign bank_pending[b] = pending_set[b] | ((pending_count[b] != 8'd0) & ~(pending_clear[b] & (pending_count[b] == 8'd1)));
  end

  // The flag register holds the flag as it stood in the deciding cycle, which
  // is the one that the append choice uses.
  assign overflow_now = (overflow | overflow_raise) & (|bank_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= overflow_now;
    end
  end

  // ==========================================================================
  // Deferred list
  // ==========================================================================

  // The list of the deciding cycle is the one held now plus the head that a
  // unit took at the deciding edge.
  logic [LIST_LENGTH-1:0] list_valid;
  logic [8:0]             list_ctx [LIST_LENGTH];
  logic [LIST_LENGTH-1:0] listed_match;
  logic                   listed;
  logic                   list_full;
  logic                   append;
  logic [LIST_LENGTH:0]   merged_valid;
  logic [8:0]             merged_ctx [LIST_LENGTH+1];
  logic                   pop;
  logic                   list_clk;

  always_comb begin
    for (int i = 0; i < LIST_LENGTH; i++) begin
      listed_match[i] = list_valid[i] & (list_ctx[i] == deferral_ctx);
    end
  end

  assign listed         = (|listed_match) | (popped & (unit_ctx == deferral_ctx));
  assign list_full      = list_valid[LIST_LENGTH-1] | (popped & list_valid[LIST_LENGTH-2]);
  assign append         = deferral & ~listed & ~overflow & ~list_full;
  assign overflow_raise = deferral & ~listed & ~overflow & list_full;

  // List after the deciding edge, with the append at the first free slot
  always_comb begin
    for (int i = 0; i < LIST_LENGTH; i++) begin
      if (i == 0) begin
        merged_valid[i] = list_valid[i] | append;
      end else begin
        merged_valid[i] = list_valid[i] | (append & list_valid[i-1]);
      end
      merged_ctx[i] = list_valid[i] ? list_ctx[i] : deferral_ctx;
    end
    merged_valid[LIST_LENGTH] = 1'b0;
    merged_ctx[LIST_LENGTH]   = 9'd0;
  end

  assign pop = unit_start & merged_valid[0];

  csa_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (append | pop),
    .reset_n     (rst_n),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_valid <= '0;
    end else if (pop) begin
      list_valid <= merged_valid[LIST_LENGTH:1];
    end else begin
      list_valid <= merged_valid[LIST_LENGTH-1:0];
    end
  end

  for (genvar i = 0; i < LIST_LENGTH; i++) begin : g_list
    always_ff @(posedge list_clk) begin
      list_ctx[i] <= pop ? merged_ctx[i+1] : merged_ctx[i];
    end
  end

  // ==========================================================================
  // Unit start and walk
  // ==========================================================================

  // A deferral that is not appended either finds the flag set or sets it,
  // or finds its context listed. A context taken at the previous edge is
  // the only listed one that the list no longer shows, and then the spacing
  // holds the unit back, so the deferral alone can stand for the list test.
  logic [8:0] walk;
  logic [8:0] walk_ctx;
  logic       walk_clk;
  logic       unit_clk;

  assign unit_start = spacing_idle & (list_valid[0] | deferral | (overflow & (|bank_pending)));

  // First context at or after the pointer whose bank holds a pending close
  always_comb begin
    walk_ctx = walk + 9'd3;
    for (int step = 2; step >= 0; step--) begin
      if (bank_pending[2'(walk[1:0] + 2'(step))]) begin
        walk_ctx = walk + 9'(step);
      end
    end
  end

  csa_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (unit_start & ~merged_valid[0]),
    .reset_n     (rst_n),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (!rst_n) begin
      walk <= 9'd0;
    end else begin
      walk <= walk_ctx + 9'd1;
    end
  end

  csa_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_start),
    .reset_n     (rst_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    unit_listed <= merged_valid[0];
    unit_ctx    <= merged_valid[0] ? merged_ctx[0] : walk_ctx;
  end

endmodule
