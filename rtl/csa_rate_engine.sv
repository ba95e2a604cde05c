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
  output logic        next_valid,
  output logic [8:0]  next_ctx,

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
  // Decrease product, cycles 14 to 16
  // ==========================================================================

  // Three rows into two
  function automatic logic [71:0] compress(input logic [35:0] first,
                                           input logic [35:0] second,
                                           input logic [35:0] third);
    logic [35:0] sum;
    logic [35:0] carry;
    sum   = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {sum, carry};
  endfunction

  // The product P = F * MD_GAIN is built while the divider runs. Quotient
  // bits 9 to 2 are reduced to two rows in cycle 14, bit 1 is added and the
  // sum resolved in cycle 15, and bit 0 only decides a carry in cycle 16. A
  // saturated fraction is 1023, so all its bits are forced to one.
  logic [9:2]  early_bits;
  logic [35:0] gain_row [2:9];
  logic [35:0] gain_level1 [0:5];
  logic [35:0] gain_level2 [0:3];
  logic [35:0] gain_level3 [0:2];
  logic [35:0] gain_level4 [0:1];

  assign early_bits = g_divide[14].quotient[9:2] | {8{g_divide[14].saturate}};

  for (genvar i = 2; i <= 9; i++) begin : g_gain_row
    assign gain_row[i] = early_bits[i] ? 36'(md_gain) << i : '0;
  end

  assign {gain_level1[0], gain_level1[1]} = compress(gain_row[2], gain_row[3], gain_row[4]);
  assign {gain_level1[2], gain_level1[3]} = compress(gain_row[5], gain_row[6], gain_row[7]);
  assign {gain_level1[4], gain_level1[5]} = {gain_row[8], gain_row[9]};
  assign {gain_level2[0], gain_level2[1]} = compress(gain_level1[0], gain_level1[1], gain_level1[2]);
  assign {gain_level2[2], gain_level2[3]} = compress(gain_level1[3], gain_level1[4], gain_level1[5]);
  assign {gain_level3[0], gain_level3[1]} = compress(gain_level2[0], gain_level2[1], gain_level2[2]);
  assign gain_level3[2]                   = gain_level2[3];
  assign {gain_level4[0], gain_level4[1]} = compress(gain_level3[0], gain_level3[1], gain_level3[2]);

  // MD_GAIN is sampled with the rows and travels with the close, so that
  // bits 1 and 0 use the same value
  logic [17:0] gain_sum;
  logic [17:0] gain_carry;
  logic [7:0]  gain_early;

  always_ff @(posedge g_stage[15].gated_clk) begin
    gain_sum   <= 18'(gain_level4[0]);
    gain_carry <= 18'(gain_level4[1]);
    gain_early <= md_gain;
  end

  logic        bit_one;
  logic [35:0] gain_level5 [0:1];
  logic [17:0] gain_upper;
  logic [7:0]  gain_sample;

  assign bit_one = g_divide[15].quotient[1] | g_divide[15].saturate;

  assign {gain_level5[0], gain_level5[1]} = compress(36'(gain_sum), 36'(gain_carry),
                                                     bit_one ? 36'(gain_early) << 1 : '0);

  always_ff @(posedge g_stage[16].gated_clk) begin
    gain_upper  <= 18'(gain_level5[0]) + 18'(gain_level5[1]);
    gain_sample <= gain_early;
  end

  // With P = 1024 a + b from bits 9 to 1, bit 0 adds MD_GAIN to b and raises a
  // by one when b + MD_GAIN reaches 1024. The factor 256 - a - carry is then
  // ~a + 1 - carry, as a is at most 254.
  logic       gain_carry_out;
  logic [8:0] product_factor;
  logic       fraction_zero;

  assign gain_carry_out = fraction[0] & (11'(gain_upper[9:0]) + 11'(gain_sample) >= 11'd1024);
  assign product_factor = {1'b0, ~gain_upper[17:10]} + {8'b0, ~gain_carry_out};
  assign fraction_zero  = fraction == '0;

  // ==========================================================================
  // Factor, step and clamp bounds, cycle 16
  // ==========================================================================

  // AI_STEP, TRIM_FACTOR and both clamp bounds are sampled here, so that one
  // close never mixes an old and a new RATE_MIN or RATE_MAX.
  logic [9:0]  factor_fraction;
  logic        factor_decrease;
  logic [8:0]  factor;
  logic [23:0] step;
  logic [23:0] bound_min;
  logic [23:0] bound_max;
  logic        bound_crossed;

  always_ff @(posedge g_stage[17].gated_clk) begin
    factor_fraction <= fraction;
    factor_decrease <= g_stage[16].trim | ~fraction_zero;
    if (g_stage[16].trim) begin
      factor <= trim_factor;
      step   <= '0;
    end else if (fraction_zero) begin
      factor <= 9'd256;
      step   <= ai_step;
    end else begin
      factor <= product_factor;
      step   <= '0;
    end
    bound_min     <= rate_min;
    bound_max     <= rate_max;
    bound_crossed <= rate_min > rate_max;
  end

  // ==========================================================================
  // Booth digits and adder rows, cycle 17
  // ==========================================================================

  // Everything that does not depend on the rate is prepared here, so that
  // cycle 18 holds only the multiplier, the final adds and the clamp.
  logic forward;

  assign forward = g_stage[18].valid && g_stage[18].ctx == g_stage[17].ctx;

  // Radix-4 Booth digits of the factor, d[k] = -2 f[2k+1] + f[2k] + f[2k-1].
  // The top digit is never negative because the factor is unsigned.
  logic [10:0] factor_padded;
  logic [4:0]  digit_one;
  logic [4:0]  digit_two;
  logic [4:0]  digit_negative;

  assign factor_padded = {1'b0, factor, 1'b0};

  for (genvar k = 0; k < 5; k++) begin : g_digit
    logic [2:0] triplet;

    assign triplet           = factor_padded[2*k +: 3];
    assign digit_one[k]      = triplet[1] ^ triplet[0];
    assign digit_two[k]      = triplet == 3'b100 || triplet == 3'b011;
    assign digit_negative[k] = triplet[2] & ~(triplet[1] & triplet[0]);
  end

  // Each Booth row carries ~negative above its top bit instead of a sign
  // extension. The sum of the constants that this leaves, -2^25 * (1 + 4 +
  // 16 + 64 + 256), is added once through the offset rows.
  localparam logic [35:0] BOOTH_OFFSET = 36'h0 - (36'd341 << 25);

  // The offset rows hold 256 * (step - bound) + BOOTH_OFFSET. Their low
  // eight bits are zero, so the sums are formed on bits 35 to 8 from the
  // inverted bound, with its +1 folded into the constant. When RATE_MIN is
  // above RATE_MAX the RATE_MAX row is replaced by 2^34 + BOOTH_OFFSET, which
  // keeps its tree positive, because the rate is then RATE_MAX whatever the
  // product.
  localparam logic [35:0] OFFSET_HIGH = 36'(BOOTH_OFFSET[35:8]);

  logic [35:0] below_level [0:1];
  logic [35:0] above_level [0:1];
  logic [27:0] below_high;
  logic [27:0] above_high;

  assign {below_level[0], below_level[1]} = compress(36'(step), 36'(~{4'b0, bound_min}), OFFSET_HIGH + 36'd1);
  assign {above_level[0], above_level[1]} = compress(36'(step), 36'(~{4'b0, bound_max}), OFFSET_HIGH);

  assign below_high = 28'(below_level[0]) + 28'(below_level[1]);
  assign above_high = 28'(above_level[0]) + 28'(above_level[1]);

  logic [9:0]  update_fraction;
  logic        update_decrease;
  logic [4:0]  select_one_forward;
  logic [4:0]  select_two_forward;
  logic [4:0]  select_one_stage;
  logic [4:0]  select_two_stage;
  logic [4:0]  row_negative;
  logic [35:0] update_row;
  logic [35:0] below_row;
  logic [35:0] above_row;
  logic [23:0] clamp_min;
  logic [23:0] clamp_max;

  always_ff @(posedge g_stage[18].gated_clk) begin
    update_fraction    <= factor_fraction;
    update_decrease    <= factor_decrease;
    select_one_forward <= digit_one & {5{forward}};
    select_two_forward <= digit_two & {5{forward}};
    select_one_stage   <= digit_one & {5{~forward}};
    select_two_stage   <= digit_two & {5{~forward}};
    row_negative       <= digit_negative;
    update_row         <= {4'b0, step, 8'b0} + BOOTH_OFFSET;
    below_row          <= {below_high, 8'b0};
    above_row          <= bound_crossed ? (36'd1 << 34) + BOOTH_OFFSET : {above_high, 8'b0};
    clamp_min          <= bound_min;
    clamp_max          <= bound_max;
  end

  // ==========================================================================
  // Rate update, cycle 18
  // ==========================================================================

  // The forward takes the result of the previous cycle when it belongs to the
  // same context, so that closes of one context in consecutive cycles chain.
  // That loop through the multiplier and clamp must close in one cycle, so
  // the forward select is folded into the Booth select and the clamp compares
  // are made from their own adder trees beside the final add.
  logic [35:0] partial [0:4];

  for (genvar k = 0; k < 5; k++) begin : g_partial
    logic [24:0] magnitude;
    logic [35:0] row;

    assign magnitude = ({25{select_one_forward[k]}} & {1'b0, result_rate})
                     | ({25{select_two_forward[k]}} & {result_rate, 1'b0})
                     | ({25{select_one_stage[k]}} & {1'b0, g_stage[18].rate})
                     | ({25{select_two_stage[k]}} & {g_stage[18].rate, 1'b0});

    assign row = 36'({~row_negative[k], magnitude ^ {25{row_negative[k]}}}) << (2 * k);

    // The +1 of a negative row goes into the free bit below the next row
    if (k == 0) begin : g_lowest
      assign partial[k] = row;
    end else begin : g_upper
      assign partial[k] = row | (36'(row_negative[k-1]) << (2 * k - 2));
    end
  end

  // Adder trees for the update, the RATE_MIN compare and the RATE_MAX compare.
  // With P = rate * factor + 256 * step, the new rate is P >> 8. It is below
  // RATE_MIN when P - 256 * RATE_MIN < 0 and above RATE_MAX when
  // P - 256 * (RATE_MAX + 1) >= 0.
  logic [35:0] shared_sum;
  logic [35:0] shared_carry;
  logic [35:0] offset_row [0:2];
  logic [35:0] tree_sum   [0:2];
  logic [35:0] tree_carry [0:2];

  assign {shared_sum, shared_carry} = compress(partial[0], partial[1], partial[2]);

  assign offset_row[0] = update_row;
  assign offset_row[1] = below_row;
  assign offset_row[2] = above_row;

  for (genvar tree = 0; tree < 3; tree++) begin : g_tree
    logic [35:0] first_sum;
    logic [35:0] first_carry;
    logic [35:0] second_sum;
    logic [35:0] second_carry;

    assign {first_sum, first_carry}           = compress(partial[3], partial[4], offset_row[tree]);
    assign {second_sum, second_carry}         = compress(shared_sum, shared_carry, first_sum);
    assign {tree_sum[tree], tree_carry[tree]} = compress(second_sum, second_carry, first_carry);
  end

  logic [23:0] new_rate;
  logic        below_min;
  logic        above_max;
  logic [23:0] clamped_rate;

  assign new_rate  = 24'((tree_sum[0] + tree_carry[0]) >> 8);
  assign below_min = 1'((tree_sum[1] + tree_carry[1]) >> 35);
  assign above_max = ~1'((tree_sum[2] + tree_carry[2]) >> 35);

  // Clamp
  always_comb begin
    if (above_max) begin
      clamped_rate = clamp_max;
    end else if (below_min) begin
      clamped_rate = clamp_min;
    end else begin
      clamped_rate = new_rate;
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
  assign next_valid  = g_stage[18].valid;
  assign next_ctx    = g_stage[18].ctx;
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
