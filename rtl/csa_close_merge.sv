// ============================================================================
// csa_close_merge.sv
// Close merge register and queue entry claim
// ============================================================================

module csa_close_merge #(
  parameter int WEIGHT_LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Slice close registers
  input  logic [3:0]       slice_valid,
  input  logic [3:0][8:0]  slice_ctx,
  input  logic [3:0][2:0]  slice_path,
  input  logic [3:0]       slice_trim,
  input  logic [3:0][7:0]  slice_pkts,
  input  logic [3:0][23:0] slice_acked,
  input  logic [3:0][23:0] slice_marked,
  input  logic [3:0][23:0] slice_rate,
  input  logic [3:0][63:0] slice_mark,
  input  logic [3:0][63:0] slice_rtt,

  // Result bus
  input  logic             result_valid,
  input  logic [8:0]       result_ctx,
  input  logic [23:0]      result_rate,

  // Claim
  input  logic [4:0]       queue_count,
  input  logic             queue_allocated,
  input  logic [2:0]       queue_removed,
  input  logic [3:0]       queue_take,
  input  logic [3:0]       drain_taken,
  input  logic             result_replaces,
  input  logic [4:0]       in_flight,
  output logic             close_room,

  // Rate engine
  output logic             close_valid,
  output logic [8:0]       close_ctx,
  output logic [2:0]       close_path,
  output logic             close_trim,
  output logic [7:0]       close_pkts,
  output logic [23:0]      close_acked,
  output logic [23:0]      close_marked,
  output logic [23:0]      close_rate,

  // Weight lanes
  output logic [63:0]      close_mark,
  output logic [63:0]      close_rtt
);

  localparam int QUEUE_DEPTH = 24;

  // ==========================================================================
  // Cycle 4: select the one valid close
  // ==========================================================================

  logic        any_close;
  logic [8:0]  ctx_in;
  logic [2:0]  path_in;
  logic        trim_in;
  logic [7:0]  pkts_in;
  logic [23:0] acked_in;
  logic [23:0] marked_in;
  logic [23:0] rate_in;
  logic [63:0] mark_in;
  logic [63:0] rtt_in;
  logic [23:0] rate_snooped;

  assign any_close = |slice_valid;

  always_comb begin
    ctx_in    = '0;
    path_in   = '0;
    trim_in   = 1'b0;
    pkts_in   = '0;
    acked_in  = '0;
    marked_in = '0;
    rate_in   = '0;
    mark_in   = '0;
    rtt_in    = '0;
    for (int b = 0; b < 4; b++) begin
      ctx_in    = ctx_in    | (slice_ctx[b]    & {9{slice_valid[b]}});
      path_in   = path_in   | (slice_path[b]   & {3{slice_valid[b]}});
      trim_in   = trim_in   | (slice_trim[b]   & slice_valid[b]);
      pkts_in   = pkts_in   | (slice_pkts[b]   & {8{slice_valid[b]}});
      acked_in  = acked_in  | (slice_acked[b]  & {24{slice_valid[b]}});
      marked_in = marked_in | (slice_marked[b] & {24{slice_valid[b]}});
      rate_in   = rate_in   | (slice_rate[b]   & {24{slice_valid[b]}});
      mark_in   = mark_in   | (slice_mark[b]   & {64{slice_valid[b]}});
      rtt_in    = rtt_in    | (slice_rtt[b]    & {64{slice_valid[b]}});
    end
  end

  // Newer result of the same context
  assign rate_snooped = (result_valid & (result_ctx == ctx_in)) ? result_rate : rate_in;

  // ==========================================================================
  // Cycle 5: merge register
  // ==========================================================================

  logic        merge_clk;

  csa_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (any_close),
    .reset_n     (rst_n),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= any_close;
    end
  end

  always_ff @(posedge merge_clk) begin
    close_ctx    <= ctx_in;
    close_path   <= path_in;
    close_trim   <= trim_in;
    close_pkts   <= pkts_in;
    close_acked  <= acked_in;
    close_marked <= marked_in;
    close_rate   <= rate_snooped;
    close_mark   <= mark_in;
    close_rtt    <= rtt_in;
  end

  // ==========================================================================
  // Queue entry claim
  // ==========================================================================

  // The entries in use and the closes in the merge register and the engine
  // are known one cycle ahead, so the compare is registered. Only a close in
  // a slice close register is added late, by choosing between two results.
  // The queue's allocation and removals of this edge arrive late too, so the
  // compare is made for every outcome and one result is chosen.
  logic [5:0]      reserved_before;
  logic [7:0]      clear_after [2];
  logic [7:0]      close_after [2];
  logic            room_clear;
  logic            room_after_close;
  logic            claim_room;
  logic            claim_ends;
  logic            lanes_free;

  assign reserved_before = 6'(queue_count) + 6'(in_flight) + 6'(close_valid) + 6'(any_close) - 6'(result_valid);

  always_comb begin
    for (int allocated = 0; allocated < 2; allocated++) begin
      for (int removed = 0; removed < 8; removed++) begin
        clear_after[allocated][removed] = reserved_before + 6'(allocated) < 6'(QUEUE_DEPTH + removed);
        close_after[allocated][removed] = reserved_before + 6'(allocated) < 6'(QUEUE_DEPTH - 1 + removed);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_clear       <= 1'b1;
      room_after_close <= 1'b1;
    end else begin
      room_clear       <= clear_after[queue_allocated][queue_removed];
      room_after_close <= close_after[queue_allocated][queue_removed];
    end
  end

  assign claim_room = any_close ? room_after_close : room_clear;

  // A full claim still takes the close when a merge or drain frees an entry
  // at the deciding edge, or when the result register replaces a queued rate.
  // The replace is registered by the queue, and the merge and drains follow
  // from registers of this cycle, so the read data does not wait for them.
  assign claim_ends = (|queue_take) | (|drain_taken) | result_replaces;

  // With fewer than eight weight lanes a close in a slice close register
  // keeps the lanes busy for the next cycle.
  assign lanes_free = (WEIGHT_LANES >= 8) | ~any_close;
  assign close_room = lanes_free & (claim_room | claim_ends);

endmodule
