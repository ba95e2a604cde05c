// ============================================================================
// csa_counters.sv
// Event, duplicate, close and deferral counters
// ============================================================================

module csa_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        event_accepted,
  input  logic [3:0]  slice_duplicate,
  input  logic [3:0]  slice_close,
  input  logic [3:0]  slice_trim,
  input  logic [3:0]  slice_deferred,

  output logic [31:0] count_events,
  output logic [31:0] count_duplicates,
  output logic [31:0] count_closes,
  output logic [31:0] count_deferred,
  output logic [31:0] count_trim_closes
);

  logic [4:0]       increment;
  logic [31:0]      count [5];

  assign increment[0] = event_accepted;
  assign increment[1] = |slice_duplicate;
  assign increment[2] = |slice_close;
  assign increment[3] = |slice_deferred;
  assign increment[4] = |(slice_close & slice_trim);

  for (genvar i = 0; i < 5; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] value;

    csa_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (increment[i]),
      .reset_n     (rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        value <= 32'd0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign count[i] = value;
  end

  assign count_events      = count[0];
  assign count_duplicates  = count[1];
  assign count_closes      = count[2];
  assign count_deferred    = count[3];
  assign count_trim_closes = count[4];

endmodule
