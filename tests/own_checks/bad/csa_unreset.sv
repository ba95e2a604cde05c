// ============================================================================
// csa_unreset.sv
// Stand-in top whose ev_ready flop has no reset
// ============================================================================

module csa (
  input  logic        ev_valid,
  input  logic [63:0] ev_data,
  output logic        ev_ready,
  output logic        rate_valid,
  output logic [8:0]  rate_ctx,
  output logic [47:0] rate_data,
  output logic        wt_valid,
  output logic [8:0]  wt_ctx,
  output logic [63:0] wt_data,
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
  input  logic        clk_core,
  input  logic        clk_fabric,
  input  logic        rst_core_n,
  input  logic        rst_fabric_n,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic ready_q;

  always_ff @(posedge clk_core) begin
    ready_q <= ready_q;
  end

  assign ev_ready      = ready_q;
  assign rate_valid    = 1'b0;
  assign rate_ctx      = '0;
  assign rate_data     = '0;
  assign wt_valid      = 1'b0;
  assign wt_ctx        = '0;
  assign wt_data       = '0;
  assign ahb_hrdata    = '0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;
  assign scan_out      = '0;

endmodule
