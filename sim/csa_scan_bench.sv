// ============================================================================
// csa_scan_bench.sv
// Shift of a random pattern through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module csa_scan_bench;

  localparam int  CHAINS       = 16;
  localparam int  MAX_CYCLES   = 8192;
  localparam int  EXTRA_CYCLES = 64;
  localparam real HALF_PERIOD  = 5.0;
  localparam real SAMPLE_AHEAD = 0.5;
  localparam int  REPORT_LIMIT = 4;

  logic        clk_core;
  logic        clk_fabric;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        ev_ready;
  logic        rate_valid;
  logic [8:0]  rate_ctx;
  logic [47:0] rate_data;
  logic        wt_valid;
  logic [8:0]  wt_ctx;
  logic [63:0] wt_data;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  csa dut (
    .ev_valid      (1'b0),
    .ev_data       (64'd0),
    .ev_ready      (ev_ready),
    .rate_valid    (rate_valid),
    .rate_ctx      (rate_ctx),
    .rate_data     (rate_data),
    .wt_valid      (wt_valid),
    .wt_ctx        (wt_ctx),
    .wt_data       (wt_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (1'b1),
    .rst_fabric_n  (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks at the shift period
  initial begin
    clk_core   = 1'b0;
    clk_fabric = 1'b0;
    forever begin
      #(HALF_PERIOD);
      clk_core   = 1'b1;
      clk_fabric = 1'b1;
      #(HALF_PERIOD);
      clk_core   = 1'b0;
      clk_fabric = 1'b0;
    end
  end

  // Chain lengths and inversions, one word per chain: bit 16 inverts
  logic [31:0] chain_info [CHAINS];
  logic [15:0] shifted [MAX_CYCLES];
  string       chain_file;
  int          length [CHAINS];
  int          checked [CHAINS];
  int          mismatches [CHAINS];
  int          longest;
  int          seed;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN_ERROR no +chains= file");
      $finish;
    end
    $readmemh(chain_file, chain_info);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain]     = chain_info[chain][15:0];
      checked[chain]    = 0;
      mismatches[chain] = 0;
      if (length[chain] > longest) longest = length[chain];
    end
    if (longest + EXTRA_CYCLES >= MAX_CYCLES) begin
      $display("SCAN_ERROR chain of %0d flops is longer than the bench", longest);
      $finish;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));

    scan_en = 1'b1;
    scan_in = '0;
    for (int cycle = 1; cycle <= longest + EXTRA_CYCLES; cycle++) begin
      @(negedge clk_core);
      scan_in         = 16'($random(seed));
      shifted[cycle]  = scan_in;
      #(HALF_PERIOD - SAMPLE_AHEAD);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle > length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (shifted[cycle - length[chain]][chain] ^ chain_info[chain][16])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT) begin
              $display("SCAN_MISMATCH chain=%0d cycle=%0d out=%b in=%b", chain, cycle, scan_out[chain],
                       shifted[cycle - length[chain]][chain]);
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN_CHAIN chain=%0d length=%0d invert=%0d checked=%0d mismatches=%0d",
               chain, length[chain], chain_info[chain][16], checked[chain], mismatches[chain]);
    end
    $finish;
  end

endmodule
