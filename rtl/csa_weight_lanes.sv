// ============================================================================
// csa_weight_lanes.sv
// Path score normalization into eight spraying weights
// ============================================================================

module csa_weight_lanes #(
  parameter int WEIGHT_LANES = 8  // 4 to 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [8:0]  in_ctx,
  input  logic [63:0] in_mark,
  input  logic [63:0] in_rtt,

  output logic        wt_valid,
  output logic [8:0]  wt_ctx,
  output logic [63:0] wt_data
);

  localparam int DIVIDE_STEPS  = 2;
  localparam int DIVIDE_STAGES = 8;
  localparam int SECOND_LANES  = 8 - WEIGHT_LANES;

  // ==========================================================================
  // Path penalties, cycle 5
  // ==========================================================================

  // Each score is kept as its penalty, mark_avg[p] + rtt_avg[p], which is
  // 512 - s_p and one bit narrower.
  logic [7:0][8:0] in_penalty;

  always_comb begin
    for (int path = 0; path < 8; path++) begin
      in_penalty[path] = 9'(in_mark[8*path +: 8]) + 9'(in_rtt[8*path +: 8]);
    end
  end

  // Penalty register
  logic            penalty_valid;
  logic            penalty_clk;
  logic [8:0]      penalty_ctx;
  logic [7:0][8:0] path_penalty;

  csa_clock_gate u_penalty_gate (
    .clk         (clk),
    .enable      (in_valid),
    .reset_n     (rst_n),
    .test_enable (scan_en),
    .gated_clk   (penalty_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      penalty_valid <= 1'b0;
    end else begin
      penalty_valid <= in_valid;
    end
  end

  always_ff @(posedge penalty_clk) begin
    penalty_ctx  <= in_ctx;
    path_penalty <= in_penalty;
  end

  // ==========================================================================
  // Score sum, cycle 6
  // ==========================================================================

  // Three rows into two
  function automatic logic [25:0] compress_sum(input logic [12:0] first,
                                               input logic [12:0] second,
                                               input logic [12:0] third);
    logic [12:0] sum;
    logic [12:0] carry;
    sum   = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {sum, carry};
  endfunction

  // S is the sum of 511 - penalty[p] plus 8. The inverted penalties and the
  // constant go through a carry-save tree, so the cycle holds one carry chain.
  logic [12:0] sum_row [0:8];
  logic [12:0] sum_level1 [0:5];
  logic [12:0] sum_level2 [0:3];
  logic [12:0] sum_level3 [0:1];
  logic [12:0] sum_level4 [0:1];
  logic [12:0] score_total;

  for (genvar path = 0; path < 8; path++) begin : g_sum_row
    assign sum_row[path] = {4'b0, ~path_penalty[path]};
  end

  assign sum_row[8] = 13'd8;

  assign {sum_level1[0], sum_level1[1]} = compress_sum(sum_row[0], sum_row[1], sum_row[2]);
  assign {sum_level1[2], sum_level1[3]} = compress_sum(sum_row[3], sum_row[4], sum_row[5]);
  assign {sum_level1[4], sum_level1[5]} = compress_sum(sum_row[6], sum_row[7], sum_row[8]);
  assign {sum_level2[0], sum_level2[1]} = compress_sum(sum_level1[0], sum_level1[1], sum_level1[2]);
  assign {sum_level2[2], sum_level2[3]} = compress_sum(sum_level1[3], sum_level1[4], sum_level1[5]);
  assign {sum_level3[0], sum_level3[1]} = compress_sum(sum_level2[0], sum_level2[1], sum_level2[2]);
  assign {sum_level4[0], sum_level4[1]} = compress_sum(sum_level3[0], sum_level3[1], sum_level2[3]);

  assign score_total = sum_level4[0] + sum_level4[1];

  // Score register
  logic            score_valid;
  logic            score_clk;
  logic [8:0]      score_ctx;
  logic [7:0][8:0] score_penalty;
  logic [12:0]     score_sum;

  csa_clock_gate u_score_gate (
    .clk         (clk),
    .enable      (penalty_valid),
    .reset_n     (rst_n),
    .test_enable (scan_en),
    .gated_clk   (score_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= penalty_valid;
    end
  end

  always_ff @(posedge score_clk) begin
    score_ctx     <= penalty_ctx;
    score_penalty <= path_penalty;
    score_sum     <= score_total;
  end

  // ==========================================================================
  // Reciprocal R = floor(2^20 / S)
  // ==========================================================================

  // The sum S is at least 16, so quotient bits above 16 are zero and the long
  // division starts at bit 16 with remainder 2^20 >> 17 = 8. Each stage takes
  // DIVIDE_STEPS bits and the first takes one more, because its remainder
  // starts from a constant. The last bit needs only a compare.
  for (genvar stage = 1; stage <= DIVIDE_STAGES; stage++) begin : g_reciprocal
    localparam int HIGH_BIT = (stage == 1) ? 16 : 15 - DIVIDE_STEPS * (stage - 1);
    localparam int LOW_BIT  = (stage == 1)             ? 16 - DIVIDE_STEPS :
                              (stage == DIVIDE_STAGES) ? 0 : HIGH_BIT - DIVIDE_STEPS + 1;

    logic            valid;
    logic            gated_clk;
    logic [8:0]      ctx;
    logic [16:0]     quotient;

    logic            source_valid;
    logic [8:0]      source_ctx;
    logic [7:0][8:0] source_penalty;
    logic [16:0]     source_quotient;
    logic [11:0]     source_remainder;
    logic [12:0]     source_sum;
    logic [HIGH_BIT:LOW_BIT] quotient_bits;

    if (stage == 1) begin : g_input
      assign source_valid     = score_valid;
      assign source_ctx       = score_ctx;
      assign source_penalty   = score_penalty;
      assign source_quotient  = '0;
      assign source_remainder = 12'd8;
      assign source_sum       = score_sum;
    end else begin : g_chain
      assign source_valid     = g_reciprocal[stage-1].valid;
      assign source_ctx       = g_reciprocal[stage-1].ctx;
      assign source_penalty   = g_reciprocal[stage-1].g_penalty.penalty;
      assign source_quotient  = g_reciprocal[stage-1].quotient;
      assign source_remainder = g_divide[stage-1].remainder;
      assign source_sum       = g_divide[stage-1].sum;
    end

    // Divide steps
    logic [11:0] next_remainder;

    if (stage < DIVIDE_STAGES) begin : g_steps
      csa_divide_steps #(
        .REMAINDER_WIDTH (12),
        .DIVISOR_WIDTH   (13),
        .STEPS           (HIGH_BIT - LOW_BIT + 1)
      ) u_steps (
        .remainder_in  (source_remainder),
        .divisor       (source_sum),
        .remainder_out (next_remainder),
        .quotient      (quotient_bits)
      );
    end else begin : g_last_steps
      logic [HIGH_BIT:1] upper_bits;

      csa_divide_steps #(
        .REMAINDER_WIDTH (12),
        .DIVISOR_WIDTH   (13),
        .STEPS           (HIGH_BIT)
      ) u_steps (
        .remainder_in  (source_remainder),
        .divisor       (source_sum),
        .remainder_out (next_remainder),
        .quotient      (upper_bits)
      );

      assign quotient_bits = {upper_bits, {next_remainder, 1'b0} >= source_sum};
    end

    // Stage register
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
      ctx      <= source_ctx;
      quotient <= source_quotient;
      quotient[HIGH_BIT:LOW_BIT] <= quotient_bits;
    end

    // The last stage turns penalties into scores for the lanes
    if (stage < DIVIDE_STAGES) begin : g_penalty
      logic [7:0][8:0] penalty;

      always_ff @(posedge gated_clk) begin
        penalty <= source_penalty;
      end
    end else begin : g_score
      logic [7:0][9:0] score;

      always_ff @(posedge gated_clk) begin
        for (int path = 0; path < 8; path++) begin
          score[path] <= 10'd512 - 10'(source_penalty[path]);
        end
      end
    end
  end

  // Divider state, not needed after the last stage
  for (genvar stage = 1; stage < DIVIDE_STAGES; stage++) begin : g_divide
    logic [11:0] remainder;
    logic [12:0] sum;

    always_ff @(posedge g_reciprocal[stage].gated_clk) begin
      remainder <= g_reciprocal[stage].next_remainder;
      sum       <= g_reciprocal[stage].source_sum;
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // Every s_p is below S because the other seven scores are at least 2, so
  // s_p * R stays below 2^20 and the weight never needs the clip at 255.
  logic            lane_valid;
  logic [8:0]      lane_ctx;
  logic [7:0][9:0] lane_score;
  logic [16:0]     reciprocal;

  logic [WEIGHT_LANES-1:0][7:0] lane_weight;

  assign lane_valid  = g_reciprocal[DIVIDE_STAGES].valid;
  assign lane_ctx    = g_reciprocal[DIVIDE_STAGES].ctx;
  assign lane_score  = g_reciprocal[DIVIDE_STAGES].g_score.score;
  assign reciprocal  = g_reciprocal[DIVIDE_STAGES].quotient;

  // Three rows into two
  function automatic logic [39:0] compress(input logic [19:0] first,
                                           input logic [19:0] second,
                                           input logic [19:0] third);
    logic [19:0] sum;
    logic [19:0] carry;
    sum   = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {sum, carry};
  endfunction

  for (genvar lane = 0; lane < WEIGHT_LANES; lane++) begin : g_lane
    logic [9:0]  score;
    logic [19:0] partial [0:8];

    if (lane < SECOND_LANES) begin : g_shared
      assign score = g_two_pass.second_pass ? lane_score[WEIGHT_LANES + lane] : lane_score[lane];
    end else begin : g_single
      assign score = lane_score[lane];
    end

    // Score bit 9 is set only for a score of 512, when the other bits are
    // clear, so its row shares the first row.
    assign partial[0] = (score[0] ? 20'(reciprocal) : '0) | (score[9] ? 20'(reciprocal) << 9 : '0);

    for (genvar i = 1; i < 9; i++) begin : g_partial
      assign partial[i] = score[i] ? 20'(reciprocal) << i : '0;
    end

    // Product tree, nine rows to two in four levels
    logic [19:0] level1_sum   [0:2];
    logic [19:0] level1_carry [0:2];
    logic [19:0] level2_sum   [0:1];
    logic [19:0] level2_carry [0:1];
    logic [19:0] level3_sum;
    logic [19:0] level3_carry;
    logic [19:0] product_sum;
    logic [19:0] product_carry;

    assign {level1_sum[0], level1_carry[0]} = compress(partial[0], partial[1], partial[2]);
    assign {level1_sum[1], level1_carry[1]} = compress(partial[3], partial[4], partial[5]);
    assign {level1_sum[2], level1_carry[2]} = compress(partial[6], partial[7], partial[8]);
    assign {level2_sum[0], level2_carry[0]} = compress(level1_sum[0], level1_carry[0], level1_sum[1]);
    assign {level2_sum[1], level2_carry[1]} = compress(level1_carry[1], level1_sum[2], level1_carry[2]);
    assign {level3_sum, level3_carry}       = compress(level2_sum[0], level2_carry[0], level2_sum[1]);
    assign {product_sum, product_carry}     = compress(level3_sum, level3_carry, level2_carry[1]);

    assign lane_weight[lane] = 8'((product_sum + product_carry) >> 12);
  end

  // ==========================================================================
  // Weight register
  // ==========================================================================

  if (WEIGHT_LANES == 8) begin : g_one_pass
    logic weight_clk;

    csa_clock_gate u_weight_gate (
      .clk         (clk),
      .enable      (lane_valid),
      .reset_n     (rst_n),
      .test_enable (scan_en),
      .gated_clk   (weight_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wt_valid <= 1'b0;
      end else begin
        wt_valid <= lane_valid;
      end
    end

    always_ff @(posedge weight_clk) begin
      wt_ctx  <= lane_ctx;
      wt_data <= lane_weight;
    end
  end else begin : g_two_pass
    // The lane stage holds its vector for a second cycle, because the close
    // logic sends at most one vector every two cycles. The low weights load
    // one cycle before wt_valid is asserted.
    logic                         second_pass;
    logic                         low_clk;
    logic                         high_clk;
    logic [WEIGHT_LANES-1:0][7:0] low_weight;
    logic [SECOND_LANES-1:0][7:0] high_weight;

    csa_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (lane_valid),
      .reset_n     (rst_n),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    csa_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (second_pass),
      .reset_n     (rst_n),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second_pass <= 1'b0;
        wt_valid    <= 1'b0;
      end else begin
        second_pass <= lane_valid;
        wt_valid    <= second_pass;
      end
    end

    always_ff @(posedge low_clk) begin
      low_weight <= lane_weight;
    end

    always_ff @(posedge high_clk) begin
      wt_ctx      <= lane_ctx;
      high_weight <= lane_weight[SECOND_LANES-1:0];
    end

    assign wt_data = {high_weight, low_weight};
  end

endmodule
