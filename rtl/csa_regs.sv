// ============================================================================
// csa_regs.sv
// AHB-Lite register block on the fabric clock
// ============================================================================

module csa_regs (
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic        scan_en,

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

  output logic [7:0]  md_gain,
  output logic [23:0] ai_step,
  output logic [8:0]  trim_factor,
  output logic [23:0] rate_min,
  output logic [23:0] rate_max,
  output logic [23:0] init_rate,
  output logic [7:0]  init_window,

  input  logic        core_ready,
  input  logic [31:0] count_events,
  input  logic [31:0] count_duplicates,
  input  logic [31:0] count_closes,
  input  logic [31:0] count_deferred,
  input  logic [31:0] count_trim_closes,

  output logic        ind_req,
  output logic        ind_write,
  output logic [8:0]  ind_ctx,
  output logic [2:0]  ind_word,
  output logic [31:0] ind_wdata,
  input  logic        ind_ack,
  input  logic [31:0] ind_rdata
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [31:0] ID_VALUE = 32'h4353_4101;

  localparam logic [11:0] OFFSET_ID          = 12'h000;
  localparam logic [11:0] OFFSET_STATUS      = 12'h004;
  localparam logic [11:0] OFFSET_MD_GAIN     = 12'h010;
  localparam logic [11:0] OFFSET_AI_STEP     = 12'h014;
  localparam logic [11:0] OFFSET_TRIM_FACTOR = 12'h018;
  localparam logic [11:0] OFFSET_RATE_MIN    = 12'h01C;
  localparam logic [11:0] OFFSET_RATE_MAX    = 12'h020;
  localparam logic [11:0] OFFSET_INIT_RATE   = 12'h024;
  localparam logic [11:0] OFFSET_INIT_WINDOW = 12'h028;
  localparam logic [11:0] OFFSET_EVENTS      = 12'h040;
  localparam logic [11:0] OFFSET_DUPLICATES  = 12'h044;
  localparam logic [11:0] OFFSET_CLOSES      = 12'h048;
  localparam logic [11:0] OFFSET_DEFERRED    = 12'h04C;
  localparam logic [11:0] OFFSET_TRIM_CLOSES = 12'h050;
  localparam logic [11:0] OFFSET_IND_CTX     = 12'h080;
  localparam logic [11:0] OFFSET_IND_DATA0   = 12'h100;

  localparam int FIELD_MD_GAIN     = 0;
  localparam int FIELD_AI_STEP     = 1;
  localparam int FIELD_TRIM_FACTOR = 2;
  localparam int FIELD_RATE_MIN    = 3;
  localparam int FIELD_RATE_MAX    = 4;
  localparam int FIELD_INIT_RATE   = 5;
  localparam int FIELD_INIT_WINDOW = 6;
  localparam int FIELD_IND_CTX     = 7;
  localparam int FIELD_COUNT       = 8;

  // ==========================================================================
  // Reset
  // ==========================================================================

  // The fabric reset is used without a pipeline flop, so that a transfer in
  // the first cycle after the reset ends is registered. It reaches about 200
  // flops within the fabric period.
  logic rst_n;

  assign rst_n = rst_fabric_n;

  // ==========================================================================
  // Address phase decode
  // ==========================================================================

  logic [11:0]            address;
  logic                   window_select;
  logic                   counter_select;
  logic [FIELD_COUNT-1:0] field_select;
  logic [31:0]            read_value;

  assign address       = {ahb_haddr[11:2], 2'b00};
  assign window_select = address[11:5] == OFFSET_IND_DATA0[11:5];

  always_comb begin
    counter_select = 1'b0;
    field_select   = '0;
    read_value     = '0;
    case (address)
      OFFSET_ID: begin
        read_value = ID_VALUE;
      end
      OFFSET_STATUS: begin
        read_value = {31'b0, core_ready};
      end
      OFFSET_MD_GAIN: begin
        field_select[FIELD_MD_GAIN] = 1'b1;
        read_value                  = {24'b0, md_gain};
      end
      OFFSET_AI_STEP: begin
        field_select[FIELD_AI_STEP] = 1'b1;
        read_value                  = {8'b0, ai_step};
      end
      OFFSET_TRIM_FACTOR: begin
        field_select[FIELD_TRIM_FACTOR] = 1'b1;
        read_value                      = {23'b0, trim_factor};
      end
      OFFSET_RATE_MIN: begin
        field_select[FIELD_RATE_MIN] = 1'b1;
        read_value                   = {8'b0, rate_min};
      end
      OFFSET_RATE_MAX: begin
        field_select[FIELD_RATE_MAX] = 1'b1;
        read_value                   = {8'b0, rate_max};
      end
      OFFSET_INIT_RATE: begin
        field_select[FIELD_INIT_RATE] = 1'b1;
        read_value                    = {8'b0, init_rate};
      end
      OFFSET_INIT_WINDOW: begin
        field_select[FIELD_INIT_WINDOW] = 1'b1;
        read_value                      = {24'b0, init_window};
      end
      OFFSET_EVENTS: begin
        counter_select = 1'b1;
        read_value     = count_events;
      end
      OFFSET_DUPLICATES: begin
        counter_select = 1'b1;
        read_value     = count_duplicates;
      end
      OFFSET_CLOSES: begin
        counter_select = 1'b1;
        read_value     = count_closes;
      end
      OFFSET_DEFERRED: begin
        counter_select = 1'b1;
        read_value     = count_deferred;
      end
      OFFSET_TRIM_CLOSES: begin
        counter_select = 1'b1;
        read_value     = count_trim_closes;
      end
      OFFSET_IND_CTX: begin
        field_select[FIELD_IND_CTX] = 1'b1;
        read_value                  = {23'b0, ind_ctx};
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Transfer start
  // ==========================================================================

  logic start;
  logic size_error;
  logic start_error;
  logic start_window;
  logic start_read;

  // ahb_hreadyout is part of the start so that a wrong ahb_hready from the
  // interconnect can never start a transfer inside a data phase of this slave.
  assign start        = ahb_hsel & ahb_hready & ahb_htrans[1] & ahb_hreadyout;
  assign size_error   = ahb_hsize != 3'b010;
  assign start_error  = start & (size_error | ((counter_select | window_select) & ~core_ready));
  assign start_window = start & ~size_error & window_select & core_ready;
  assign start_read   = start & ~ahb_hwrite;

  // ==========================================================================
  // Field write select
  // ==========================================================================

  logic [FIELD_COUNT-1:0] write_select;

  always_ff @(posedge clk_fabric) begin
    if (!rst_n) begin
      write_select <= '0;
    end else if (start & ~size_error & ahb_hwrite) begin
      write_select <= field_select;
    end else begin
      write_select <= '0;
    end
  end

  // ==========================================================================
  // Response and indirect request
  // ==========================================================================

  // With ahb_hreadyout low, ahb_hresp tells the first ERROR cycle apart from
  // a wait state of the indirect window.
  always_ff @(posedge clk_fabric) begin
    if (!rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ind_req       <= 1'b0;
    end else if (ahb_hreadyout) begin
      ahb_hreadyout <= ~(start_error | start_window);
      ahb_hresp     <= start_error;
    end else if (ahb_hresp) begin
      ahb_hreadyout <= 1'b1;
    end else if (!core_ready) begin
      ahb_hresp <= 1'b1;
      ind_req   <= 1'b0;
    end else if (ind_req & ind_ack) begin
      ahb_hreadyout <= 1'b1;
      ind_req       <= 1'b0;
    end else if (!ind_ack) begin
      ind_req <= 1'b1;
    end
  end

  logic window_wait;
  logic window_raise;
  logic window_done;

  assign window_wait  = ~ahb_hreadyout & ~ahb_hresp & core_ready;
  assign window_raise = window_wait & ~ind_req & ~ind_ack;
  assign window_done  = window_wait & ind_req & ind_ack;

  // ==========================================================================
  // Indirect request fields
  // ==========================================================================

  logic request_clk;
  logic wdata_clk;

  csa_clock_gate u_request_gate (
    .clk         (clk_fabric),
    .enable      (start_window),
    .reset_n     (rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    ind_word  <= ahb_haddr[4:2];
    ind_write <= ahb_hwrite;
  end

  // Write data is taken when the request is raised, which is always inside
  // the data phase, where the master holds ahb_hwdata through wait states.
  csa_clock_gate u_wdata_gate (
    .clk         (clk_fabric),
    .enable      (window_raise & ind_write),
    .reset_n     (rst_n),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    ind_wdata <= ahb_hwdata;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic        forward;
  logic        forward_nine_bits;
  logic        forward_wide;
  logic [31:0] forward_mask;
  logic [31:0] read_data;

  // A read right behind a write to the same field takes ahb_hwdata, because
  // the field flop loads at the same edge that registers the read.
  assign forward           = |(field_select & write_select);
  assign forward_nine_bits = write_select[FIELD_TRIM_FACTOR] | write_select[FIELD_IND_CTX];
  assign forward_wide      = write_select[FIELD_AI_STEP] | write_select[FIELD_RATE_MIN] | write_select[FIELD_RATE_MAX] | write_select[FIELD_INIT_RATE];
  assign forward_mask      = {8'b0, {15{forward_wide}}, forward_nine_bits | forward_wide, 8'hFF};

  assign read_data = forward ? ahb_hwdata & forward_mask : read_value;

  logic        hrdata_enable;
  logic [31:0] hrdata_next;

  assign hrdata_enable = start_read | (window_done & ~ind_write);
  assign hrdata_next   = ahb_hreadyout ? read_data : ind_rdata;

  csa_regs_field #(
    .WIDTH       (32),
    .RESET_VALUE (32'h0)
  ) u_hrdata (
    .clk      (clk_fabric),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .enable   (hrdata_enable),
    .data_in  (hrdata_next),
    .data_out (ahb_hrdata)
  );

  // ==========================================================================
  // Configuration fields
  // ==========================================================================

  csa_regs_field #(
    .WIDTH       (8),
    .RESET_VALUE (8'h80)
  ) u_md_gain (
    .clk      (clk_fabric),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .enable   (write_select[FIELD_MD_GAIN]),
    .data_in  (ahb_hwdata[7:0]),
    .data_out (md_gain)
  );

  csa_regs_field #(
    .WIDTH       (24),
    .RESET_VALUE (24'h000400)
  ) u_ai_step (
    .clk      (clk_fabric),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .enable   (write_select[FIELD_AI_STEP]),
    .data_in  (ahb_hwdata[23:0]),
    .data_out (ai_step)
  );

  csa_regs_field #(
    .WIDTH       (9),
    .RESET_VALUE (9'h080)
  ) u_trim_factor (
    .clk      (clk_fabric),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .enable   (write_select[FIELD_TRIM_FACTOR]),
    .data_in  (ahb_hwdata[8:0]),
    .data_out (trim_factor)
  );

  csa_regs_field #(
    .WIDTH       (24),
    .RESET_VALUE (24'h000100)
  ) u_rate_min (
    .clk      (clk_fabric),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .enable   (write_select[FIELD_RATE_MIN]),
    .data_in  (ahb_hwdata[23:0]),
    .data_out (rate_min)
  );

  csa_regs_field #(
    .WIDTH       (24),
    .RESET_VALUE (24'hFFFFFF)
  ) u_rate_max (
    .clk      (clk_fabric),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .enable   (write_select[FIELD_RATE_MAX]),
    .data_in  (ahb_hwdata[23:0]),
    .data_out (rate_max)
  );

  csa_regs_field #(
    .WIDTH       (24),
    .RESET_VALUE (24'h100000)
  ) u_init_rate (
    .clk      (clk_fabric),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .enable   (write_select[FIELD_INIT_RATE]),
    .data_in  (ahb_hwdata[23:0]),
    .data_out (init_rate)
  );

  csa_regs_field #(
    .WIDTH       (8),
    .RESET_VALUE (8'h08)
  ) u_init_window (
    .clk      (clk_fabric),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .enable   (write_select[FIELD_INIT_WINDOW]),
    .data_in  (ahb_hwdata[7:0]),
    .data_out (init_window)
  );

  csa_regs_field #(
    .WIDTH       (9),
    .RESET_VALUE (9'h000)
  ) u_ind_ctx (
    .clk      (clk_fabric),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .enable   (write_select[FIELD_IND_CTX]),
    .data_in  (ahb_hwdata[8:0]),
    .data_out (ind_ctx)
  );

endmodule
