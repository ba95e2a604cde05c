// ============================================================================
// csa_divide_steps.sv
// Restoring radix-2 divide steps, combinational
// ============================================================================

module csa_divide_steps #(
  parameter int REMAINDER_WIDTH = 24,
  parameter int DIVISOR_WIDTH   = 24,
  parameter int STEPS           = 1
) (
  input  logic [REMAINDER_WIDTH-1:0] remainder_in,
  input  logic [DIVISOR_WIDTH-1:0]   divisor,
  output logic [REMAINDER_WIDTH-1:0] remainder_out,
  output logic [STEPS-1:0]           quotient
);

  // The remainder must stay below the divisor and the divisor must not exceed
  // 2^REMAINDER_WIDTH. The difference then fits REMAINDER_WIDTH + 1 bits, so
  // its top bit alone tells whether the divisor was subtracted.
  logic [REMAINDER_WIDTH-1:0] chain      [0:STEPS];
  logic [REMAINDER_WIDTH:0]   doubled    [0:STEPS-1];
  logic [REMAINDER_WIDTH:0]   difference [0:STEPS-1];

  assign chain[0] = remainder_in;

  for (genvar step = 0; step < STEPS; step++) begin : g_step
    assign doubled[step]    = {chain[step], 1'b0};
    assign difference[step] = doubled[step] - (REMAINDER_WIDTH + 1)'(divisor);

    // Quotient bits leave most significant first
    assign quotient[STEPS-1-step] = ~difference[step][REMAINDER_WIDTH];

    assign chain[step+1] = difference[step][REMAINDER_WIDTH] ? doubled[step][REMAINDER_WIDTH-1:0]
                                                             : difference[step][REMAINDER_WIDTH-1:0];
  end

  assign remainder_out = chain[STEPS];

endmodule
