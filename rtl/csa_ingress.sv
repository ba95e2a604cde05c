// ============================================================================
// csa_ingress.sv
// Event ingress, initialization sweep and indirect access
// ============================================================================

module csa_ingress (
  input  logic             clk,
  input  logic             rst_core_n,
  input  logic             scan_en,
  output logic             rst_n,

  // Event link
  input  logic             ev_valid,
  input  logic [63:0]      ev_data,
  output logic             ev_ready,

  // Indirect access, fabric side
  input  logic             ind_req,
  input  logic             ind_write,
  input  logic [8:0]       ind_ctx,
  input  logic [2:0]       ind_word,
  input  logic [31:0]      ind_wdata,
  output logic             ind_ack,
  output logic [31:0]      ind_rdata,

  // Indirect access completion from the slices
  input  logic [3:0]       slice_ind_done,
  input  logic [3:0][31:0] slice_ind_rdata,

  // Replay unit
  input  logic             unit_hold,
  input  logic             unit_load,
  input  logic [8:0]       unit_ctx,

  // Ingress register
  output logic             op_valid,
  output logic             op_indirect,
  output logic             op_write,
  output logic             op_replay,
  output logic [63:0]      op_data,
  output logic             event_accepted,

  // Initialization sweep
  output logic             sweep_write,
  output logic [6:0]       sweep_row,
  output logic             core_ready
);

  // ==========================================================================
  // Core reset pipeline
  // ==========================================================================

  always_ff @(posedge clk) begin
    rst_n <= rst_core_n;
  end

  // ==========================================================================
  // Initialization sweep
  // ==========================================================================

  logic sweep_active;
  logic sweep_last;
  logic sweep_clk;
  logic sweep_done_next;

  assign sweep_last      = sweep_active & (sweep_row == 7'd127);
  assign sweep_done_next = ~sweep_active | sweep_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
    end else if (sweep_last) begin
      sweep_active <= 1'b0;
    end
  end

  // The write strobe equals the active flag qualified by the reset pipeline
  // flop. It has a flop of its own because it selects every macro write port,
  // so it is reset from the raw port like the pipeline flop itself.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      sweep_write <= 1'b0;
    end else begin
      sweep_write <= ~rst_n | (sweep_active & ~sweep_last);
    end
  end

  csa_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_active),
    .reset_n     (rst_n),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (!rst_n) begin
      sweep_row <= 7'd0;
    end else begin
      sweep_row <= sweep_row + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= sweep_done_next;
    end
  end

  // ==========================================================================
  // Indirect access handshake
  // ==========================================================================

  logic ind_armed;
  logic ind_busy;
  logic ind_reserve;
  logic ind_start;
  logic ind_inject;
  logic ind_complete;
  logic rdata_clk;

  // A replay unit keeps the slots of its empty and replay operations
  assign ind_start    = core_ready & ind_armed & ind_req & ~ind_ack & ~ind_busy & ~unit_hold;
  assign ind_inject   = ind_reserve & ind_req;
  assign ind_complete = |slice_ind_done;

  // A request still high from before the reset is ignored until it drops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ind_armed <= 1'b0;
    end else if (!ind_req) begin
      ind_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ind_reserve <= 1'b0;
      ind_busy    <= 1'b0;
      ind_ack     <= 1'b0;
    end else begin
      ind_reserve <= ind_start;
      if (ind_start) begin
        ind_busy <= 1'b1;
      end else if (ind_complete || (ind_reserve && !ind_req)) begin
        ind_busy <= 1'b0;
      end
      if (ind_complete) begin
        ind_ack <= 1'b1;
      end else if (!ind_req) begin
        ind_ack <= 1'b0;
      end
    end
  end

  csa_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (ind_complete),
    .reset_n     (rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      ind_rdata <= 32'd0;
    end else begin
      ind_rdata <= (slice_ind_rdata[0] & {32{slice_ind_done[0]}})
                 | (slice_ind_rdata[1] & {32{slice_ind_done[1]}})
                 | (slice_ind_rdata[2] & {32{slice_ind_done[2]}})
                 | (slice_ind_rdata[3] & {32{slice_ind_done[3]}});
    end
  end

  // ==========================================================================
  // Event ready
  // ==========================================================================

  // The raw reset port also clears ready, so that no event is accepted at
  // the edge after the reset pipeline flop has seen the reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_core_n) begin
      ev_ready <= 1'b0;
    end else begin
      ev_ready <= sweep_done_next & ~ind_start & ~unit_hold;
    end
  end

  // ==========================================================================
  // Ingress register
  // ==========================================================================

  logic accept;
  logic op_load;
  logic op_clk;

  assign accept  = ev_valid & ev_ready;
  assign op_load = accept | ind_inject | unit_load;

  csa_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (op_load),
    .reset_n     (rst_n),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= op_load;
    end
  end

  // An indirect operation carries the word in the path field and the write
  // data in the upper half of the event word. A replay operation carries its
  // context with every other field zero.
  always_ff @(posedge op_clk) begin
    op_indirect <= ind_reserve;
    op_write    <= ind_reserve & ind_write;
    op_replay   <= unit_load;
    if (ind_reserve) begin
      op_data <= {ind_wdata, 20'd0, ind_word, ind_ctx};
    end else if (unit_load) begin
      op_data <= {55'd0, unit_ctx};
    end else begin
      op_data <= ev_data;
    end
  end

  assign event_accepted = op_valid & ~op_indirect & ~op_replay;

endmodule
