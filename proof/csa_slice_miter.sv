// ============================================================================
// csa_slice_miter.sv
// Released and changed bank slice side by side
// ============================================================================

// Both slices are read with csa_mem as a blackbox whose instances become
// ports (yosys expose -evert), named u_<macro>_<pin>. The read data of each
// macro is one free word that feeds both copies. This covers the real macros,
// because two macros that start with the same contents and get the same
// requests every cycle return the same read data, and the requests are among
// the compared ports below.
module csa_slice_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        op_valid,
  input  logic        op_indirect,
  input  logic        op_write,
  input  logic        op_replay,
  input  logic [63:0] op_data,
  input  logic        sweep_write,
  input  logic [6:0]  sweep_row,
  input  logic [23:0] init_rate,
  input  logic [7:0]  init_window,
  input  logic        close_room,
  input  logic        result_valid,
  input  logic [8:0]  result_ctx,
  input  logic [23:0] result_rate,
  input  logic        queue_hit,
  input  logic [23:0] queue_rate,
  input  logic        drain_valid,
  input  logic [6:0]  drain_row,
  input  logic [23:0] drain_rate,
  input  logic [63:0] read_low,
  input  logic [63:0] read_high,
  input  logic [63:0] read_mark,
  input  logic [63:0] read_rtt
);

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  // The slice needs rst_n low for 4 rising edges (Timberline-CSA
  // Specification, section 13). Flops without reset start free in each copy
  // and are equal only once the reset has loaded them, so nothing is compared
  // before that. rst_n stays free afterwards, so later resets are covered.
  localparam int RESET_EDGES = 4;

  logic [2:0] reset_edges = 3'd0;
  logic       checking;

  always_ff @(posedge clk) begin
    if (reset_edges != 3'(RESET_EDGES)) reset_edges <= reset_edges + 3'd1;
  end

  assign checking = reset_edges == 3'(RESET_EDGES);

  always_comb begin
    if (!checking) assume (!rst_n);
  end

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------

  `define SLICE_PORTS(side) \
    logic        side``_queue_take; \
    logic        side``_read_valid; \
    logic [6:0]  side``_read_row; \
    logic        side``_drain_taken; \
    logic        side``_close_valid; \
    logic [8:0]  side``_close_ctx; \
    logic [2:0]  side``_close_path; \
    logic        side``_close_trim; \
    logic [7:0]  side``_close_pkts; \
    logic [23:0] side``_close_acked; \
    logic [23:0] side``_close_marked; \
    logic [23:0] side``_close_rate; \
    logic [63:0] side``_close_mark; \
    logic [63:0] side``_close_rtt; \
    logic        side``_close_deferred; \
    logic        side``_pending_set; \
    logic        side``_pending_clear; \
    logic        side``_duplicate; \
    logic        side``_ind_done; \
    logic [31:0] side``_ind_rdata;

  `define MACRO_PORTS(side, macro) \
    logic        side``_``macro``_clk; \
    logic        side``_``macro``_read_enable; \
    logic [6:0]  side``_``macro``_read_row; \
    logic        side``_``macro``_write_enable; \
    logic [6:0]  side``_``macro``_write_row; \
    logic [63:0] side``_``macro``_write_data; \
    logic [63:0] side``_``macro``_write_mask;

  `SLICE_PORTS(reference)
  `SLICE_PORTS(candidate)
  `MACRO_PORTS(reference, record_low)
  `MACRO_PORTS(reference, record_high)
  `MACRO_PORTS(reference, history_mark)
  `MACRO_PORTS(reference, history_rtt)
  `MACRO_PORTS(candidate, record_low)
  `MACRO_PORTS(candidate, record_high)
  `MACRO_PORTS(candidate, history_mark)
  `MACRO_PORTS(candidate, history_rtt)

  `define SLICE_CONNECT(side) \
    .clk                        (clk), \
    .rst_n                      (rst_n), \
    .scan_en                    (scan_en), \
    .op_valid                   (op_valid), \
    .op_indirect                (op_indirect), \
    .op_write                   (op_write), \
    .op_replay                  (op_replay), \
    .op_data                    (op_data), \
    .sweep_write                (sweep_write), \
    .sweep_row                  (sweep_row), \
    .init_rate                  (init_rate), \
    .init_window                (init_window), \
    .close_room                 (close_room), \
    .result_valid               (result_valid), \
    .result_ctx                 (result_ctx), \
    .result_rate                (result_rate), \
    .queue_hit                  (queue_hit), \
    .queue_rate                 (queue_rate), \
    .queue_take                 (side``_queue_take), \
    .read_valid                 (side``_read_valid), \
    .read_row                   (side``_read_row), \
    .drain_valid                (drain_valid), \
    .drain_row                  (drain_row), \
    .drain_rate                 (drain_rate), \
    .drain_taken                (side``_drain_taken), \
    .close_valid                (side``_close_valid), \
    .close_ctx                  (side``_close_ctx), \
    .close_path                 (side``_close_path), \
    .close_trim                 (side``_close_trim), \
    .close_pkts                 (side``_close_pkts), \
    .close_acked                (side``_close_acked), \
    .close_marked               (side``_close_marked), \
    .close_rate                 (side``_close_rate), \
    .close_mark                 (side``_close_mark), \
    .close_rtt                  (side``_close_rtt), \
    .close_deferred             (side``_close_deferred), \
    .pending_set                (side``_pending_set), \
    .pending_clear              (side``_pending_clear), \
    .duplicate                  (side``_duplicate), \
    .ind_done                   (side``_ind_done), \
    .ind_rdata                  (side``_ind_rdata), \
    .u_record_low_read_data     (read_low), \
    .u_record_high_read_data    (read_high), \
    .u_history_mark_read_data   (read_mark), \
    .u_history_rtt_read_data    (read_rtt), \
    `MACRO_CONNECT(side, record_low), \
    `MACRO_CONNECT(side, record_high), \
    `MACRO_CONNECT(side, history_mark), \
    `MACRO_CONNECT(side, history_rtt)

  `define MACRO_CONNECT(side, macro) \
    .u_``macro``_clk            (side``_``macro``_clk), \
    .u_``macro``_read_enable    (side``_``macro``_read_enable), \
    .u_``macro``_read_row       (side``_``macro``_read_row), \
    .u_``macro``_write_enable   (side``_``macro``_write_enable), \
    .u_``macro``_write_row      (side``_``macro``_write_row), \
    .u_``macro``_write_data     (side``_``macro``_write_data), \
    .u_``macro``_write_mask     (side``_``macro``_write_mask)

  csa_bank_slice_reference reference (
    `SLICE_CONNECT(reference)
  );

  csa_bank_slice candidate (
    `SLICE_CONNECT(candidate)
  );

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------

  `define SAME(name) \
    if (checking) same_``name: assert (reference_``name == candidate_``name);

  `define SAME_MACRO(macro) \
    `SAME(macro``_clk) \
    `SAME(macro``_read_enable) \
    `SAME(macro``_read_row) \
    `SAME(macro``_write_enable) \
    `SAME(macro``_write_row) \
    `SAME(macro``_write_data) \
    `SAME(macro``_write_mask)

  always_comb begin
    `SAME(queue_take)
    `SAME(read_valid)
    `SAME(read_row)
    `SAME(drain_taken)
    `SAME(close_valid)
    `SAME(close_ctx)
    `SAME(close_path)
    `SAME(close_trim)
    `SAME(close_pkts)
    `SAME(close_acked)
    `SAME(close_marked)
    `SAME(close_rate)
    `SAME(close_mark)
    `SAME(close_rtt)
    `SAME(close_deferred)
    `SAME(pending_set)
    `SAME(pending_clear)
    `SAME(duplicate)
    `SAME(ind_done)
    `SAME(ind_rdata)
    `SAME_MACRO(record_low)
    `SAME_MACRO(record_high)
    `SAME_MACRO(history_mark)
    `SAME_MACRO(history_rtt)
  end

endmodule
