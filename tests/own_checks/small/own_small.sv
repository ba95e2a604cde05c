// ============================================================================
// own_small.sv
// Two-clock test block with two register-file macros
// ============================================================================

module own_small (
  input  logic        clk_core,
  input  logic        clk_fabric,
  input  logic        rst_core_n,
  input  logic        rst_fabric_n,
  input  logic [7:0]  core_in,
  output logic [7:0]  core_out,
  input  logic [7:0]  fabric_in,
  output logic [7:0]  fabric_out,
  output logic [63:0] read_data
);

  logic [7:0][7:0]  core_stage;
  logic [3:0][7:0]  fabric_stage;
  logic [6:0]       row;
  logic [63:0]      read_low;
  logic [63:0]      read_high;

  // Core shift register
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_stage <= '0;
      row        <= '0;
    end else begin
      core_stage <= {core_stage[6:0], core_in ^ fabric_stage[3]};
      row        <= row + 7'd1;
    end
  end

  assign core_out = core_stage[7];

  // Fabric shift register
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      fabric_stage <= '0;
    end else begin
      fabric_stage <= {fabric_stage[2:0], fabric_in};
    end
  end

  assign fabric_out = fabric_stage[3];

  // Macros
  fakeregfile_128x64 u_low (
    .rclk      (clk_core),
    .wclk      (clk_core),
    .ren_in    (core_stage[1][0]),
    .raddr_in  (row),
    .rdata_out (read_low),
    .wen_in    (core_stage[2][0]),
    .waddr_in  (core_stage[3][6:0]),
    .wdata_in  ({8{core_stage[4]}}),
    .wmask_in  ({8{core_stage[5]}})
  );

  fakeregfile_128x64 u_high (
    .rclk      (clk_core),
    .wclk      (clk_core),
    .ren_in    (core_stage[1][1]),
    .raddr_in  (core_stage[6][6:0]),
    .rdata_out (read_high),
    .wen_in    (core_stage[2][1]),
    .waddr_in  (row),
    .wdata_in  ({8{core_stage[7]}}),
    .wmask_in  ({8{core_stage[0]}})
  );

  always_ff @(posedge clk_core) begin
    read_data <= read_low ^ read_high;
  end

endmodule
