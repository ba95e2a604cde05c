// ============================================================================
// csa_reset_bench.sv
// Four-state check of the control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module csa_reset_bench;

  localparam real HALF_PERIOD  = 0.5555;
  localparam real SAMPLE_AHEAD = 0.010;
  localparam int  RESET_EDGES  = 4;
  localparam int  RUN_CYCLES   = 400;
  localparam int  EVENT_COUNT  = 10;
  localparam int  REPORT_LIMIT = 20;

  logic        clk_core;
  logic        clk_fabric;
  logic        rst_core_n;
  logic        rst_fabric_n;
  logic        ev_valid;
  logic [63:0] ev_data;
  logic        ev_ready;
  logic        rate_valid;
  logic [8:0]  rate_ctx;
  logic [47:0] rate_data;
  logic        wt_valid;
  logic [8:0]  wt_ctx;
  logic [63:0] wt_data;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  csa dut (
    .ev_valid      (ev_valid),
    .ev_data       (ev_data),
    .ev_ready      (ev_ready),
    .rate_valid    (rate_valid),
    .rate_ctx      (rate_ctx),
    .rate_data     (rate_data),
    .wt_valid      (wt_valid),
    .wt_ctx        (wt_ctx),
    .wt_data       (wt_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks with aligned rising edges
  initial begin
    clk_core   = 1'b0;
    clk_fabric = 1'b0;
    forever begin
      #(HALF_PERIOD);
      clk_core   = 1'b1;
      clk_fabric = ~clk_fabric;
      #(HALF_PERIOD);
      clk_core = 1'b0;
    end
  end

  // Idle inputs
  initial begin
    ev_valid   = 1'b0;
    ev_data    = '0;
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    scan_en    = 1'b0;
    scan_in    = '0;
  end

  // Resets held for the minimum number of edges of their own clock
  int core_reset_edges;
  int fabric_reset_edges;

  initial begin
    rst_core_n = 1'b0;
    core_reset_edges = 0;
    while (core_reset_edges < RESET_EDGES) begin
      @(posedge clk_core);
      core_reset_edges++;
    end
    @(negedge clk_core);
    rst_core_n = 1'b1;
  end

  initial begin
    rst_fabric_n = 1'b0;
    fabric_reset_edges = 0;
    while (fabric_reset_edges < RESET_EDGES) begin
      @(posedge clk_fabric);
      fabric_reset_edges++;
    end
    @(negedge clk_core);
    rst_fabric_n = 1'b1;
  end

  // Events of one context, enough for a window close
  int sent;

  function automatic logic [63:0] event_word(int index);
    logic [63:0] word;
    word        = '0;
    word[8:0]   = 9'd5;
    word[11:9]  = 3'(index % 3);
    word[27:12] = 16'(index);
    word[40:28] = 13'd1500;
    word[53:41] = (index % 2) ? 13'd1500 : 13'd0;
    word[62:54] = 9'(40 + index);
    return word;
  endfunction

  initial begin
    sent = 0;
    wait (rst_core_n && rst_fabric_n);
    while (sent < EVENT_COUNT) begin
      @(negedge clk_core);
      ev_valid = 1'b1;
      ev_data  = event_word(sent);
      @(posedge clk_core);
      if (ev_ready === 1'b1) begin
        sent++;
      end
    end
    @(negedge clk_core);
    ev_valid = 1'b0;
    ev_data  = '0;
  end

  // Sampling just ahead of each rising edge
  int samples;
  int unknown;
  int rate_updates;
  int weight_vectors;

  task automatic check(string name, logic value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= REPORT_LIMIT) begin
        $display("UNKNOWN %0t %s %b", $time, name, value);
      end
    end
  endtask

  initial begin
    samples        = 0;
    unknown        = 0;
    rate_updates   = 0;
    weight_vectors = 0;
    wait (rst_core_n && rst_fabric_n);
    repeat (RUN_CYCLES) begin
      @(negedge clk_core);
      #(HALF_PERIOD - SAMPLE_AHEAD);
      check("ev_ready", ev_ready);
      check("rate_valid", rate_valid);
      check("wt_valid", wt_valid);
      if (clk_fabric === 1'b0) begin
        check("ahb_hreadyout", ahb_hreadyout);
        check("ahb_hresp", ahb_hresp);
      end
      if (rate_valid === 1'b1) rate_updates++;
      if (wt_valid === 1'b1) weight_vectors++;
    end
    $display("RESET_BENCH samples=%0d unknown=%0d events=%0d rate_updates=%0d weight_vectors=%0d",
             samples, unknown, sent, rate_updates, weight_vectors);
    $finish;
  end

endmodule
