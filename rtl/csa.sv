// ============================================================================
// csa.sv
// Timberline-CSA congestion signal aggregator top level
// ============================================================================

module csa #(
  parameter int WEIGHT_LANES = 8
) (
  // Event link
  input  logic        ev_valid,
  input  logic [63:0] ev_data,
  output logic        ev_ready,

  // Rate update
  output logic        rate_valid,
  output logic [8:0]  rate_ctx,
  output logic [47:0] rate_data,

  // Weight vector
  output logic        wt_valid,
  output logic [8:0]  wt_ctx,
  output logic [63:0] wt_data,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Clocks and resets
  input  logic        clk_core,
  input  logic        clk_fabric,
  input  logic        rst_core_n,
  input  logic        rst_fabric_n,

  // Scan
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // The chains are stitched in the layout
  assign scan_out = 16'd0;

  // ==========================================================================
  // Nets
  // ==========================================================================

  logic        rst_n;

  // Configuration
  logic [7:0]  md_gain;
  logic [23:0] ai_step;
  logic [8:0]  trim_factor;
  logic [23:0] rate_min;
  logic [23:0] rate_max;
  logic [23:0] init_rate;
  logic [7:0]  init_window;

  // Indirect access
  logic        core_ready;
  logic        ind_req;
  logic        ind_write;
  logic [8:0]  ind_ctx;
  logic [2:0]  ind_word;
  logic [31:0] ind_wdata;
  logic        ind_ack;
  logic [31:0] ind_rdata;

  // Counters
  logic [31:0] count_events;
  logic [31:0] count_duplicates;
  logic [31:0] count_closes;
  logic [31:0] count_deferred;
  logic [31:0] count_trim_closes;
  logic        event_accepted;

  // Ingress register and sweep
  logic        op_valid;
  logic        op_indirect;
  logic        op_write;
  logic        op_replay;
  logic [63:0] op_data;
  logic        sweep_write;
  logic [6:0]  sweep_row;

  // Result bus
  logic        result_valid;
  logic [8:0]  result_ctx;
  logic [23:0] result_rate;
  logic        next_valid;
  logic [8:0]  next_ctx;
  logic [4:0]  in_flight;

  // Slices
  logic             queue_hit;
  logic [23:0]      queue_rate;
  logic [3:0]       queue_take;
  logic [3:0]       read_valid;
  logic [3:0][6:0]  read_row;
  logic [3:0]       drain_valid;
  logic [3:0][6:0]  drain_row;
  logic [3:0][23:0] drain_rate;
  logic [3:0]       drain_taken;
  logic [4:0]       queue_count;
  logic             queue_allocated;
  logic [2:0]       queue_removed;
  logic             result_replaces;
  logic             close_room;

  logic [3:0]       slice_close;
  logic [3:0][8:0]  slice_ctx;
  logic [3:0][2:0]  slice_path;
  logic [3:0]       slice_trim;
  logic [3:0][7:0]  slice_pkts;
  logic [3:0][23:0] slice_acked;
  logic [3:0][23:0] slice_marked;
  logic [3:0][23:0] slice_rate;
  logic [3:0][63:0] slice_mark;
  logic [3:0][63:0] slice_rtt;
  logic [3:0]       slice_deferred;
  logic [3:0]       slice_pending_set;
  logic [3:0]       slice_pending_clear;
  logic [3:0]       slice_duplicate;
  logic [3:0]       slice_ind_done;
  logic [3:0][31:0] slice_ind_rdata;

  // Replay unit
  logic        unit_hold;
  logic        unit_load;
  logic [8:0]  unit_ctx;

  // Close merge register
  logic        close_valid;
  logic [8:0]  close_ctx;
  logic [2:0]  close_path;
  logic        close_trim;
  logic [7:0]  close_pkts;
  logic [23:0] close_acked;
  logic [23:0] close_marked;
  logic [23:0] close_rate;
  logic [63:0] close_mark;
  logic [63:0] close_rtt;

  // ==========================================================================
  // Register block
  // ==========================================================================

  csa_regs u_regs (
    .clk_fabric        (clk_fabric),
    .rst_fabric_n      (rst_fabric_n),
    .scan_en           (scan_en),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .md_gain           (md_gain),
    .ai_step           (ai_step),
    .trim_factor       (trim_factor),
    .rate_min          (rate_min),
    .rate_max          (rate_max),
    .init_rate         (init_rate),
    .init_window       (init_window),
    .core_ready        (core_ready),
    .count_events      (count_events),
    .count_duplicates  (count_duplicates),
    .count_closes      (count_closes),
    .count_deferred    (count_deferred),
    .count_trim_closes (count_trim_closes),
    .ind_req           (ind_req),
    .ind_write         (ind_write),
    .ind_ctx           (ind_ctx),
    .ind_word          (ind_word),
    .ind_wdata         (ind_wdata),
    .ind_ack           (ind_ack),
    .ind_rdata         (ind_rdata)
  );

  // ==========================================================================
  // Event ingress
  // ==========================================================================

  csa_ingress u_ingress (
    .clk             (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .rst_n           (rst_n),
    .ev_valid        (ev_valid),
    .ev_data         (ev_data),
    .ev_ready        (ev_ready),
    .ind_req         (ind_req),
    .ind_write       (ind_write),
    .ind_ctx         (ind_ctx),
    .ind_word        (ind_word),
    .ind_wdata       (ind_wdata),
    .ind_ack         (ind_ack),
    .ind_rdata       (ind_rdata),
    .slice_ind_done  (slice_ind_done),
    .slice_ind_rdata (slice_ind_rdata),
    .unit_hold       (unit_hold),
    .unit_load       (unit_load),
    .unit_ctx        (unit_ctx),
    .op_valid        (op_valid),
    .op_indirect     (op_indirect),
    .op_write        (op_write),
    .op_replay       (op_replay),
    .op_data         (op_data),
    .event_accepted  (event_accepted),
    .sweep_write     (sweep_write),
    .sweep_row       (sweep_row),
    .core_ready      (core_ready)
  );

  // ==========================================================================
  // Bank slices
  // ==========================================================================

  for (genvar b = 0; b < 4; b++) begin : g_bank
    csa_bank_slice #(
      .BANK (2'(b))
    ) u_slice (
      .clk            (clk_core),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .op_valid       (op_valid),
      .op_indirect    (op_indirect),
      .op_write       (op_write),
      .op_replay      (op_replay),
      .op_data        (op_data),
      .sweep_write    (sweep_write),
      .sweep_row      (sweep_row),
      .init_rate      (init_rate),
      .init_window    (init_window),
      .close_room     (close_room),
      .result_valid   (result_valid),
      .result_ctx     (result_ctx),
      .result_rate    (result_rate),
      .queue_hit      (queue_hit),
      .queue_rate     (queue_rate),
      .queue_take     (queue_take[b]),
      .read_valid     (read_valid[b]),
      .read_row       (read_row[b]),
      .drain_valid    (drain_valid[b]),
      .drain_row      (drain_row[b]),
      .drain_rate     (drain_rate[b]),
      .drain_taken    (drain_taken[b]),
      .close_valid    (slice_close[b]),
      .close_ctx      (slice_ctx[b]),
      .close_path     (slice_path[b]),
      .close_trim     (slice_trim[b]),
      .close_pkts     (slice_pkts[b]),
      .close_acked    (slice_acked[b]),
      .close_marked   (slice_marked[b]),
      .close_rate     (slice_rate[b]),
      .close_mark     (slice_mark[b]),
      .close_rtt      (slice_rtt[b]),
      .close_deferred (slice_deferred[b]),
      .pending_set    (slice_pending_set[b]),
      .pending_clear  (slice_pending_clear[b]),
      .duplicate      (slice_duplicate[b]),
      .ind_done       (slice_ind_done[b]),
      .ind_rdata      (slice_ind_rdata[b])
    );
  end

  // ==========================================================================
  // Write-back queue
  // ==========================================================================

  csa_writeback_queue u_queue (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .result_valid       (result_valid),
    .result_ctx         (result_ctx),
    .result_rate        (result_rate),
    .next_valid         (next_valid),
    .next_ctx           (next_ctx),
    .op_valid           (op_valid),
    .op_ctx             (op_data[8:0]),
    .read_valid         (read_valid),
    .read_row           (read_row),
    .queue_hit          (queue_hit),
    .queue_rate         (queue_rate),
    .queue_take         (queue_take),
    .drain_valid        (drain_valid),
    .drain_row          (drain_row),
    .drain_rate         (drain_rate),
    .drain_taken        (drain_taken),
    .queue_count        (queue_count),
    .queue_allocated    (queue_allocated),
    .queue_removed      (queue_removed),
    .result_replaces    (result_replaces)
  );

  // ==========================================================================
  // Deferred closes and replay
  // ==========================================================================

  csa_replay u_replay (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pending_set   (slice_pending_set),
    .pending_clear (slice_pending_clear),
    .slice_ctx     (slice_ctx),
    .unit_hold     (unit_hold),
    .unit_load     (unit_load),
    .unit_ctx      (unit_ctx)
  );

  // ==========================================================================
  // Close merge
  // ==========================================================================

  csa_close_merge #(
    .WEIGHT_LANES (WEIGHT_LANES)
  ) u_close_merge (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .slice_valid        (slice_close),
    .slice_ctx          (slice_ctx),
    .slice_path         (slice_path),
    .slice_trim         (slice_trim),
    .slice_pkts         (slice_pkts),
    .slice_acked        (slice_acked),
    .slice_marked       (slice_marked),
    .slice_rate         (slice_rate),
    .slice_mark         (slice_mark),
    .slice_rtt          (slice_rtt),
    .result_valid       (result_valid),
    .result_ctx         (result_ctx),
    .result_rate        (result_rate),
    .queue_count        (queue_count),
    .queue_allocated    (queue_allocated),
    .queue_removed      (queue_removed),
    .queue_take         (queue_take),
    .drain_taken        (drain_taken),
    .result_replaces    (result_replaces),
    .in_flight          (in_flight),
    .close_room         (close_room),
    .close_valid        (close_valid),
    .close_ctx          (close_ctx),
    .close_path         (close_path),
    .close_trim         (close_trim),
    .close_pkts         (close_pkts),
    .close_acked        (close_acked),
    .close_marked       (close_marked),
    .close_rate         (close_rate),
    .close_mark         (close_mark),
    .close_rtt          (close_rtt)
  );

  // ==========================================================================
  // Rate engine
  // ==========================================================================

  csa_rate_engine u_rate_engine (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .close_valid  (close_valid),
    .close_ctx    (close_ctx),
    .close_path   (close_path),
    .close_trim   (close_trim),
    .close_pkts   (close_pkts),
    .close_acked  (close_acked),
    .close_marked (close_marked),
    .close_rate   (close_rate),
    .md_gain      (md_gain),
    .ai_step      (ai_step),
    .trim_factor  (trim_factor),
    .rate_min     (rate_min),
    .rate_max     (rate_max),
    .result_valid (result_valid),
    .result_ctx   (result_ctx),
    .result_rate  (result_rate),
    .next_valid   (next_valid),
    .next_ctx     (next_ctx),
    .rate_valid   (rate_valid),
    .rate_ctx     (rate_ctx),
    .rate_data    (rate_data),
    .in_flight    (in_flight)
  );

  // ==========================================================================
  // Weight lanes
  // ==========================================================================

  csa_weight_lanes #(
    .WEIGHT_LANES (WEIGHT_LANES)
  ) u_weight_lanes (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (close_valid),
    .in_ctx   (close_ctx),
    .in_mark  (close_mark),
    .in_rtt   (close_rtt),
    .wt_valid (wt_valid),
    .wt_ctx   (wt_ctx),
    .wt_data  (wt_data)
  );

  // ==========================================================================
  // Counters
  // ==========================================================================

  csa_counters u_counters (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .event_accepted    (event_accepted),
    .slice_duplicate   (slice_duplicate),
    .slice_close       (slice_close),
    .slice_trim        (slice_trim),
    .slice_deferred    (slice_deferred),
    .count_events      (count_events),
    .count_duplicates  (count_duplicates),
    .count_closes      (count_closes),
    .count_deferred    (count_deferred),
    .count_trim_closes (count_trim_closes)
  );

endmodule
