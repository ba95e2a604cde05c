// ============================================================================
// csa_rate_engine.sv
// Mark fraction divide and rate law pipeline
// ============================================================================

module csa_rate_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        close_valid,
  input  logic [8:0]  close_ctx,
  input  logic [2:0]  close_path,
  input  logic        close_trim,
  input  logic [7:0]  close_pkts,
  input  logic [23:0] close_acked,
  input  logic [23:0] close_marked,
  input  logic [23:0] close_rate,

  input  logic [7:0]  md_gain,
  input  logic [23:0] ai_step,
  input  logic [8:0]  trim_factor,
  input  logic [23:0] rate_min,
  input  logic [23:0] rate_max,

  output logic        result_valid,
  output logic [8:0]  result_ctx,
  output logic [23:0] result_rate,

  output logic        rate_valid,
  output logic [8:0]  rate_ctx,
  output logic [47:0] rate_data,

  output logic [4:0]  in_flight
);

  // ==========================================================================
  // Stage registers
  // ==========================================================================

  // Block g_stage[k] holds the close during pipeline cycle k. A result of the
  // same context leaving the engine replaces the candidate rate, because
  // results leave in the order in which their closes entered.
  logic        result_clk;
  logic [47:0] result_data;

  for (genvar k = 6; k <= 18; k++) begin : g_stage
    logic        valid;
    logic        gated_clk;
    logic [8:0]  ctx;
    logic [2:0]  path;
    logic        trim;
    logic [7:0]  pkts;
    logic [23:0] rate;

    logic        source_valid;
    logic [8:0]  source_ctx;
    logic [2:0]  source_path;
    logic        source_trim;
    logic [7:0]  source_pkts;
    logic [23:0] source_rate;

    if (k == 6) begin : g_input
      assign source_valid = close_valid;
      assign source_ctx   = close_ctx;
      assign source_path  = close_path;
      assign source_trim  = close_trim;
      assign source_pkts  = close_pkts;
      assign source_rate  = close_rate;
    end else begin : g_chain
      assign source_valid = g_stage[k-1].valid;
      assign source_ctx   = g_stage[k-1].ctx;
      assign source_path  = g_stage[k-1].path;
      assign source_trim  = g_stage[k-1].trim;
      assign source_pkts  = g_stage[k-1].pkts;
      assign source_rate  = g_stage[k-1].rate;
    end

    csa_clock_gate u_gate (
      .clk         (clk),
      .enable      (source_valid),
      .reset_n     (rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= source_valid;
      end
    end

    always_ff @(posedge gated_clk) begin
      ctx  <= source_ctx;
      path <= source_path;
      trim <= source_trim;
      pkts <= source_pkts;
      if (result_valid && result_ctx == source_ctx) begin
        rate <= result_rate;
      end else begin
        rate <= source_rate;
      end
    end
  end

  // ==========================================================================
  // Mark fraction divider, cycles 6 to 15
  // ==========================================================================

  // Block g_divide[k] holds the divider state during cycle k, with quotient
  // bits 9 down to 16 - k known and the lower ones still zero.
  for (genvar k = 6; k <= 15; k++) begin : g_divide
    logic [23:0] divisor;
    logic [23:0] remainder;
    logic        saturate;
    logic [9:1]  quotient;

    if (k == 6) begin : g_operands
      always_ff @(posedge g_stage[k].gated_clk) begin
        divisor   <= close_acked;
        remainder <= close_marked;
        saturate  <= close_marked >= close_acked;
        quotient  <= '0;
      end
    end else begin : g_step
      logic [23:0] next_remainder;
      logic [0:0]  quotient_bit;

      csa_divide_steps #(
        .REMAINDER_WIDTH (24),
        .DIVISOR_WIDTH   (24),
        .STEPS           (1)
      ) u_step (
        .remainder_in  (g_divide[k-1].remainder),
        .divisor       (g_divide[k-1].divisor),
        .remainder_out (next_remainder),
        .quotient      (quotient_bit)
      );

      always_ff @(posedge g_stage[k].gated_clk) begin
        divisor   <= g_divide[k-1].divisor;
        remainder <= next_remainder;
        saturate  <= g_divide[k-1].saturate;
        quotient  <= g_divide[k-1].quotient;
        quotient[16-k] <= quotient_bit;
      end
    end
  end

  // Last quotient bit and the special cases
  logic       last_quotient_bit;
  logic       acked_zero;
  logic [9:0] fraction;

  assign last_quotient_bit = {g_divide[15].remainder, 1'b0} >= {1'b0, g_divide[15].divisor};
  assign acked_zero        = g_divide[15].divisor == '0;

  always_ff @(posedge g_stage[16].gated_clk) begin
    if (acked_zero) begin
      fraction <= '0;
    end else if (g_divide[15].saturate) begin
      fraction <= '1;
    end else begin
      fraction <= {g_divide[15].quotient, last_quotient_bit};
    end
  end

  // ==========================================================================
  // Factor and step, cycles 16 and 17
  // ==========================================================================

  // Decrease amount
  logic [9:0] factor_fraction;
  logic [7:0] fraction_gain;

  always_ff @(posedge g_stage[17].gated_clk) begin
    factor_fraction <= fraction;
    fraction_gain   <= 8'((18'(fraction) * md_gain) >> 10);
  end

  // Factor, step and forward select
  logic       fraction_zero;
  logic [9:0] update_fraction;
  logic [8:0] update_factor;
  logic [23:0] update_step;
  logic       update_decrease;
  logic       update_forward;

  assign fraction_zero = factor_fraction == '0;

  always_ff @(posedge g_stage[18].gated_clk) begin
    update_fraction <= factor_fraction;
    update_decrease <= g_stage[17].trim | ~fraction_zero;
    update_forward  <= g_stage[18].valid && g_stage[18].ctx == g_stage[17].ctx;
    if (g_stage[17].trim) begin
      update_factor <= trim_factor;
      update_step   <= '0;
    end else if (fraction_zero) begin
      update_factor <= 9'd256;
      update_step   <= ai_step;
    end else begin
      update_factor <= 9'd256 - 9'(fraction_gain);
      update_step   <= '0;
    end
  end

  // ==========================================================================
  // Rate update, cycle 18
  // ==========================================================================

  // The forward takes the result of the previous cycle when it belongs to the
  // same context, so that closes of one context in consecutive cycles chain.
  // This loop through the multiplier and clamp is the critical path.
  logic [23:0] base_rate;
  logic [25:0] new_rate;
  logic        below_min;
  logic        above_max;
  logic        min_above_max;
  logic [23:0] clamped_rate;

  assign base_rate = update_forward ? result_rate : g_stage[18].rate;
  assign new_rate  = 26'((34'(base_rate) * update_factor + 34'({update_step, 8'b0})) >> 8);

  // Clamp
  assign below_min     = new_rate < 26'(rate_min);
  assign above_max     = new_rate > 26'(rate_max);
  assign min_above_max = rate_min > rate_max;

  always_comb begin
    if (above_max || min_above_max) begin
      clamped_rate = rate_max;
    end else if (below_min) begin
      clamped_rate = rate_min;
    end else begin
      clamped_rate = new_rate[23:0];
    end
  end

  // ==========================================================================
  // Result register, cycle 19
  // ==========================================================================

  csa_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (g_stage[18].valid),
    .reset_n     (rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= g_stage[18].valid;
    end
  end

  always_ff @(posedge result_clk) begin
    result_ctx  <= g_stage[18].ctx;
    result_data <= {g_stage[18].path,
                    g_stage[18].pkts,
                    below_min | above_max,
                    g_stage[18].trim,
                    update_decrease,
                    update_fraction,
                    clamped_rate};
  end

  assign result_rate = result_data[23:0];
  assign rate_valid  = result_valid;
  assign rate_ctx    = result_ctx;
  assign rate_data   = result_data;

  // ==========================================================================
  // Closes in flight
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 5'(close_valid) - 5'(result_valid);
    end
  end

endmodule
