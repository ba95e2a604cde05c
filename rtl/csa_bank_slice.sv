// ============================================================================
// csa_bank_slice.sv
// Read-modify-write pipeline of one bank and its macros
// ============================================================================

module csa_bank_slice #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Ingress register
  input  logic        op_valid,
  input  logic        op_indirect,
  input  logic        op_write,
  input  logic        op_replay,
  input  logic [63:0] op_data,

  // Initialization sweep
  input  logic        sweep_write,
  input  logic [6:0]  sweep_row,
  input  logic [23:0] init_rate,
  input  logic [7:0]  init_window,

  // Close claim and result bus
  input  logic        close_room,
  input  logic        result_valid,
  input  logic [8:0]  result_ctx,
  input  logic [23:0] result_rate,

  // Write-back queue
  input  logic        queue_hit,
  input  logic [23:0] queue_rate,
  output logic        queue_take,
  output logic        read_valid,
  output logic [6:0]  read_row,
  input  logic        drain_valid,
  input  logic [6:0]  drain_row,
  input  logic [23:0] drain_rate,
  output logic        drain_taken,

  // Close register
  output logic        close_valid,
  output logic [8:0]  close_ctx,
  output logic [2:0]  close_path,
  output logic        close_trim,
  output logic [7:0]  close_pkts,
  output logic [23:0] close_acked,
  output logic [23:0] close_marked,
  output logic [23:0] close_rate,
  output logic [63:0] close_mark,
  output logic [63:0] close_rtt,

  // Counter flags and pending close changes
  output logic        close_deferred,
  output logic        pending_set,
  output logic        pending_clear,
  output logic        duplicate,

  // Indirect access completion
  output logic        ind_done,
  output logic [31:0] ind_rdata
);

  // ==========================================================================
  // Cycle 2: slice register and macro read address
  // ==========================================================================

  logic        slice_load;
  logic        slice_clk;
  logic        slice_valid;
  logic        slice_indirect;
  logic        slice_write;
  logic        slice_replay;
  logic [63:2] slice_data;
  logic [6:0]  slice_row;
  logic        slice_writes_high;
  logic        same_row_next;

  assign slice_load = op_valid & (op_data[1:0] == BANK);

  csa_clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (slice_load),
    .reset_n     (rst_n),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  // same_row_next flags the operations in cycles 2 and 3 as one row. It is
  // compared a cycle early because the write and drain choice wait for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid   <= 1'b0;
      same_row_next <= 1'b0;
    end else begin
      slice_valid   <= slice_load;
      same_row_next <= slice_load & slice_valid & (op_data[8:2] == slice_row);
    end
  end

  always_ff @(posedge slice_clk) begin
    slice_indirect <= op_indirect;
    slice_write    <= op_write;
    slice_replay   <= op_replay;
    slice_data     <= op_data[63:2];
  end

  // Indirect operations carry the word in the path field and the write data
  // in the upper half of the event word.
  assign slice_row         = slice_data[8:2];
  assign slice_writes_high = slice_valid & (~slice_indirect | (slice_write & (slice_data[11:10] == 2'b01)));

  assign read_valid = slice_valid;
  assign read_row   = slice_row;

  // ==========================================================================
  // Cycle 3 register
  // ==========================================================================

  logic        stage_clk;
  logic        stage_valid;
  logic        stage_indirect;
  logic        stage_write;
  logic        stage_replay;
  logic [63:2] stage_data;
  logic [15:0] stage_seq_next;
  logic [11:0] stage_seq_below;
  logic [10:0] stage_seq_upper;
  logic        stage_forward;
  logic        stage_after_elided;
  logic        stage_writes_high;
  logic        stage_rate_write;
  logic [7:0]  stage_lane;
  logic        stage_marked_any;
  logic [6:0]  stage_row;
  logic        high_elided;

  assign stage_row = stage_data[8:2];

  csa_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (slice_valid),
    .reset_n     (rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= slice_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_indirect     <= slice_indirect;
    stage_write        <= slice_write;
    stage_replay       <= slice_replay;
    stage_data         <= slice_data;
    stage_seq_next     <= slice_data[27:12] + 16'd1;
    stage_seq_below    <= slice_data[27:16] - 12'd1;
    stage_seq_upper    <= 11'((slice_data[27:12] + 16'd33) >> 5);
    stage_forward      <= same_row_next;
    stage_after_elided <= high_elided;
    stage_writes_high  <= slice_writes_high;
    stage_rate_write   <= slice_indirect & slice_write & (slice_data[11:9] == 3'd2);
    stage_lane         <= 8'd1 << slice_data[11:9];
    stage_marked_any   <= slice_data[53:41] != 13'd0;
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [63:0] read_low;
  logic [63:0] read_high;
  logic [63:0] read_mark;
  logic [63:0] read_rtt;
  logic        low_enable;
  logic        high_enable;
  logic        mark_enable;
  logic        rtt_enable;
  logic [6:0]  write_row;
  logic [6:0]  high_row;
  logic [63:0] low_data;
  logic [63:0] high_data;
  logic [63:0] mark_data;
  logic [63:0] rtt_data;
  logic [63:0] high_mask;

  csa_mem u_record_low (
    .clk          (clk),
    .read_enable  (slice_valid),
    .read_row     (slice_row),
    .read_data    (read_low),
    .write_enable (low_enable),
    .write_row    (write_row),
    .write_data   (low_data),
    .write_mask   ({64{1'b1}})
  );

  csa_mem u_record_high (
    .clk          (clk),
    .read_enable  (slice_valid),
    .read_row     (slice_row),
    .read_data    (read_high),
    .write_enable (high_enable),
    .write_row    (high_row),
    .write_data   (high_data),
    .write_mask   (high_mask)
  );

  csa_mem u_history_mark (
    .clk          (clk),
    .read_enable  (slice_valid),
    .read_row     (slice_row),
    .read_data    (read_mark),
    .write_enable (mark_enable),
    .write_row    (write_row),
    .write_data   (mark_data),
    .write_mask   ({64{1'b1}})
  );

  csa_mem u_history_rtt (
    .clk          (clk),
    .read_enable  (slice_valid),
    .read_row     (slice_row),
    .read_data    (read_rtt),
    .write_enable (rtt_enable),
    .write_row    (write_row),
    .write_data   (rtt_data),
    .write_mask   ({64{1'b1}})
  );

  // ==========================================================================
  // Cycle 3: forward select
  // ==========================================================================

  logic [63:0] forward_low;
  logic [63:0] forward_high;
  logic [63:0] forward_mark;
  logic [63:0] forward_rtt;
  logic [63:0] low_word;
  logic [63:0] high_word;
  logic [63:0] mark_word;
  logic [63:0] rtt_word;

  assign low_word  = stage_forward ? forward_low  : read_low;
  assign high_word = stage_forward ? forward_high : read_high;
  assign mark_word = stage_forward ? forward_mark : read_mark;
  assign rtt_word  = stage_forward ? forward_rtt  : read_rtt;

  // Record fields
  logic [15:0] cum_ack;
  logic [15:0] bitmap;
  logic [23:0] win_acked;
  logic [7:0]  win_pkts;
  logic [23:0] rate;
  logic [23:0] win_marked;
  logic [7:0]  window_len;
  logic        context_valid;
  logic        trim_done;
  logic        trim_pending;
  logic        close_pending;
  logic [2:0]  last_path;

  assign cum_ack       = low_word[15:0];
  assign bitmap        = low_word[31:16];
  assign win_acked     = low_word[55:32];
  assign win_pkts      = low_word[63:56];
  assign rate          = high_word[23:0];
  assign win_marked    = high_word[47:24];
  assign window_len    = high_word[55:48];
  assign context_valid = high_word[56];
  assign trim_done     = high_word[57];
  assign trim_pending  = high_word[58];
  assign close_pending = high_word[59];
  assign last_path     = high_word[62:60];

  // Event fields
  logic [2:0]  path;
  logic [15:0] seq;
  logic [12:0] acked;
  logic [12:0] marked;
  logic [4:0]  rtt_step;
  logic        trim;
  logic        stage_event;
  logic        replay;
  logic        indirect_write;
  logic [2:0]  ind_word;
  logic [31:0] ind_wdata;

  assign path           = stage_data[11:9];
  assign seq            = stage_data[27:12];
  assign acked          = stage_data[40:28];
  assign marked         = stage_data[53:41];
  assign rtt_step       = stage_data[62:58];
  assign trim           = stage_data[63];
  assign stage_event    = stage_valid & ~stage_indirect & ~stage_replay;
  assign replay         = stage_valid & stage_replay;
  assign indirect_write = stage_valid & stage_indirect & stage_write;
  assign ind_word       = stage_data[11:9];
  assign ind_wdata      = stage_data[63:32];

  // ==========================================================================
  // Cycle 3: ingress filter
  // ==========================================================================

  logic        in_order;
  logic        in_bitmap;
  logic        behind;
  logic        jump;
  logic        seen;
  logic        nibble_borrow;
  logic [3:0]  bit_index;
  logic        duplicate_found;
  logic        counted;
  logic [16:0] first_gap;
  logic [5:0]  advance_low;
  logic [15:0] advance_ack;
  logic [15:0] bitmap_advanced;
  logic [15:0] cum_ack_next;
  logic [15:0] bitmap_next;

  // Unsigned compare in four levels. Synthesis maps a plain compare to a
  // ripple carry chain, which was the longest path from the macro read data.
  function automatic logic less_than(input logic [14:0] a, input logic [14:0] b);
    logic [15:0] below;
    logic [15:0] equal;
    below = {1'b0, ~a & b};
    equal = {1'b1, ~(a ^ b)};
    for (int span = 1; span < 16; span = span * 2) begin
      for (int low = 0; low < 16; low = low + 2 * span) begin
        below[low] = below[low + span] | (equal[low + span] & below[low]);
        equal[low] = equal[low + span] & equal[low];
      end
    end
    return below[0];
  endfunction

  // The distance d = seq - cum_ack is never formed as a whole, to keep the
  // read data path short. 1 <= d <= 16 holds when cum_ack - (seq - 16) lies
  // in 0 to 15, which is an equality test on the upper twelve bits against
  // seq or seq - 16 chosen by the borrow of the low nibble.
  assign in_order      = cum_ack == seq;
  assign nibble_borrow = cum_ack[3:0] < seq[3:0];
  assign in_bitmap     = nibble_borrow ? (cum_ack[15:4] == seq[15:4]) : (cum_ack[15:4] == stage_seq_below);
  assign behind        = seq[15] ^ cum_ack[15] ^ less_than(seq[14:0], cum_ack[14:0]);
  assign jump          = ~behind & ~in_order & ~in_bitmap;
  assign bit_index     = seq[3:0] + ~cum_ack[3:0];
  assign seen          = bitmap[bit_index];

  assign duplicate_found = context_valid & (behind | (in_bitmap & seen));
  assign counted         = stage_event & ~duplicate_found;

  // In-order advance past the trailing ones of the bitmap. The first gap is
  // kept one-hot and selects precomputed sums, so no count of the trailing
  // ones is formed and added after the read data arrives.
  assign first_gap      = ~{1'b0, bitmap} & ({1'b0, bitmap} + 17'd1);

  always_comb begin
    advance_low     = 6'd0;
    bitmap_advanced = 16'd0;
    for (int k = 0; k <= 16; k++) begin
      advance_low     = advance_low | (({1'b0, stage_seq_next[4:0]} + 6'(k)) & {6{first_gap[k]}});
      bitmap_advanced = bitmap_advanced | ((bitmap >> (k + 1)) & {16{first_gap[k]}});
    end
  end

  assign advance_ack = {advance_low[5] ? stage_seq_upper : stage_seq_next[15:5], advance_low[4:0]};

  always_comb begin
    cum_ack_next = cum_ack;
    bitmap_next  = bitmap;
    if (!context_valid || jump) begin
      cum_ack_next = stage_seq_next;
      bitmap_next  = 16'd0;
    end else if (in_order) begin
      cum_ack_next = advance_ack;
      bitmap_next  = bitmap_advanced;
    end else begin
      bitmap_next[bit_index] = 1'b1;
    end
  end

  // ==========================================================================
  // Cycle 3: window sums and close decision
  // ==========================================================================

  logic [7:0]  pkts_sum;
  logic [24:0] acked_total;
  logic [24:0] marked_total;
  logic [23:0] acked_sum;
  logic [23:0] marked_sum;
  logic        trim_request;
  logic        length_reached;
  logic        close_reason;
  logic        close_due;
  logic        close_request;
  logic        close_taken;
  logic        trim_done_next;
  logic        trim_pending_next;
  logic        close_pending_next;

  // A replay operation carries zero acked and marked bytes and no trim flag,
  // so the sums below give the record's own sums for it.
  assign pkts_sum     = (win_pkts == 8'hFF) ? 8'hFF : win_pkts + {7'd0, ~stage_replay};
  assign acked_total  = {1'b0, win_acked} + {12'd0, acked};
  assign marked_total = {1'b0, win_marked} + {12'd0, marked};
  assign acked_sum    = acked_total[24] ? 24'hFFFFFF : acked_total[23:0];
  assign marked_sum   = marked_total[24] ? 24'hFFFFFF : marked_total[23:0];

  // close_due leaves out the filter outcome, which only gates the writes.
  // A replay requests a close only for a pending one.
  assign trim_request   = (trim & ~trim_done) | trim_pending;
  assign length_reached = ({1'b0, win_pkts} + 9'd1) >= {1'b0, window_len};
  assign close_reason   = close_pending | (~stage_replay & (trim_request | length_reached));
  assign close_due      = close_reason & close_room;
  assign close_request  = (counted | replay) & close_reason;
  assign close_taken    = (counted | replay) & close_due;

  assign trim_done_next     = close_due ? trim_request : trim_done;
  assign trim_pending_next  = trim_request & ~close_room;
  assign close_pending_next = close_reason & ~close_room;

  // ==========================================================================
  // Cycle 3: path history
  // ==========================================================================

  logic [7:0]  mark_lane;
  logic [7:0]  rtt_lane;
  logic [7:0]  mark_lane_next;
  logic [7:0]  rtt_lane_next;
  logic [63:0] mark_counted;
  logic [63:0] rtt_counted;

  // Lanes are chosen by the path class decoded one-hot in cycle 2
  always_comb begin
    mark_lane = 8'd0;
    rtt_lane  = 8'd0;
    for (int p = 0; p < 8; p++) begin
      mark_lane = mark_lane | (mark_word[8*p +: 8] & {8{stage_lane[p]}});
      rtt_lane  = rtt_lane  | (rtt_word[8*p +: 8] & {8{stage_lane[p]}});
    end
  end

  assign mark_lane_next = mark_lane - (mark_lane >> 3) + (stage_marked_any ? 8'd31 : 8'd0);
  // The RTT sample enters as r >> 3 with r = rtt[8:1]
  assign rtt_lane_next  = rtt_lane - (rtt_lane >> 3) + {3'd0, rtt_step};

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      mark_counted[8*p +: 8] = stage_lane[p] ? mark_lane_next : mark_word[8*p +: 8];
      rtt_counted[8*p +: 8]  = stage_lane[p] ? rtt_lane_next : rtt_word[8*p +: 8];
    end
  end

  // ==========================================================================
  // Cycle 3: indirect write overlay
  // ==========================================================================

  // An indirect write leaves valid, trim_done, trim_pending, close_pending
  // and last_path as they are, so that a read-modify-write racing with an
  // event, a deferral or a replay neither counts a packet again nor loses or
  // repeats a close.
  logic [63:0] low_base;
  logic [63:0] high_base;
  logic [63:0] mark_base;
  logic [63:0] rtt_base;

  always_comb begin
    low_base  = low_word;
    high_base = high_word;
    mark_base = mark_word;
    rtt_base  = rtt_word;
    if (indirect_write) begin
      case (ind_word)
        3'd0:    low_base[31:0]   = ind_wdata;
        3'd1:    low_base[63:32]  = ind_wdata;
        3'd2:    high_base[31:0]  = ind_wdata;
        3'd3:    high_base[63:32] = {ind_wdata[31], high_word[62:56], ind_wdata[23:0]};
        3'd4:    mark_base[31:0]  = ind_wdata;
        3'd5:    mark_base[63:32] = ind_wdata;
        3'd6:    rtt_base[31:0]   = ind_wdata;
        default: rtt_base[63:32]  = ind_wdata;
      endcase
    end
  end

  // ==========================================================================
  // Cycle 3: new state
  // ==========================================================================

  logic [63:0] low_counted;
  logic [63:0] low_replay;
  logic [62:24] high_counted;
  logic        high_update;
  logic [63:0] low_next;
  logic [63:0] high_next;
  logic [63:0] mark_next;
  logic [63:0] rtt_next;

  assign low_counted[15:0]  = cum_ack_next;
  assign low_counted[31:16] = bitmap_next;
  assign low_counted[55:32] = close_due ? 24'd0 : acked_sum;
  assign low_counted[63:56] = close_due ? 8'd0 : pkts_sum;

  // A replay leaves the filter fields as they are
  assign low_replay = {low_counted[63:32], low_word[31:0]};

  assign high_counted[47:24] = close_due ? 24'd0 : marked_sum;
  assign high_counted[55:48] = window_len;
  assign high_counted[56]    = context_valid | ~stage_replay;
  assign high_counted[57]    = trim_done_next;
  assign high_counted[58]    = trim_pending_next;
  assign high_counted[59]    = close_pending_next;
  assign high_counted[62:60] = stage_replay ? last_path : path;

  // Reserved bits are written as zero by every event and replay
  assign high_update = counted | close_request;
  assign low_next    = counted ? low_counted : (stage_replay ? low_replay : low_base);
  assign high_next   = stage_indirect ? high_base : {1'b0, high_update ? high_counted : high_word[62:24], rate};

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      mark_next[8*p +: 8] = (counted & stage_lane[p]) ? mark_lane_next : mark_base[8*p +: 8];
      rtt_next[8*p +: 8]  = (counted & stage_lane[p]) ? rtt_lane_next : rtt_base[8*p +: 8];
    end
  end

  // ==========================================================================
  // Cycle 3: record high word, merge and drain
  // ==========================================================================

  // Every event writes its record high word, a duplicate with unchanged
  // contents, so that the drain choice does not wait for the ingress filter.
  // The write is left out when the next operation of this slice writes the
  // same row's high word one cycle later from the forwarding register. The
  // freed cycle goes to the drain, so one busy context cannot starve the
  // queue entries of its bank. A replay operation always writes, because its
  // room rests on a queued rate of its context merging at its deciding edge.
  logic        ind_rate_write;
  logic        high_due;
  logic        high_write;
  logic        merge;
  logic        rate_mask;
  logic [23:0] rate_written;
  logic [23:0] candidate_rate;
  logic        result_match;

  // The write choice is decoded in cycle 2, because the queue's removal
  // and occupancy follow from it in this cycle.
  assign ind_rate_write = stage_valid & stage_rate_write;
  assign high_due       = stage_valid & stage_writes_high;
  assign high_elided    = high_due & ~stage_replay & same_row_next & slice_writes_high;
  assign high_write     = high_due & ~high_elided;

  assign merge        = high_write & queue_hit & ~ind_rate_write;
  assign queue_take   = merge | (ind_rate_write & queue_hit);
  assign rate_mask    = merge | ind_rate_write | stage_after_elided;
  assign rate_written = merge ? queue_rate : high_next[23:0];
  assign drain_taken  = drain_valid & ~high_write;

  // Newest rate of the context
  assign result_match   = result_valid & (result_ctx == {stage_row, BANK});
  assign candidate_rate = result_match ? result_rate : (queue_hit ? queue_rate : rate);

  // ==========================================================================
  // Cycle 3: macro write ports
  // ==========================================================================

  // The low and history words take the counted update directly, because a
  // duplicate does not write them.
  assign write_row = sweep_write ? sweep_row : stage_row;
  assign high_row  = sweep_write ? sweep_row : (high_write ? stage_row : drain_row);

  assign low_enable  = sweep_write | counted | (replay & close_taken) | (indirect_write & (ind_word[2:1] == 2'b00));
  assign high_enable = sweep_write | high_write | drain_valid;
  assign mark_enable = sweep_write | counted | (indirect_write & (ind_word[2:1] == 2'b10));
  assign rtt_enable  = sweep_write | counted | (indirect_write & (ind_word[2:1] == 2'b11));

  always_comb begin
    if (sweep_write) begin
      low_data  = 64'd0;
      mark_data = 64'd0;
      rtt_data  = 64'd0;
    end else if (stage_indirect) begin
      low_data  = low_base;
      mark_data = mark_base;
      rtt_data  = rtt_base;
    end else begin
      low_data  = stage_replay ? low_replay : low_counted;
      mark_data = mark_counted;
      rtt_data  = rtt_counted;
    end
  end

  always_comb begin
    if (sweep_write) begin
      high_data = {8'd0, init_window, 24'd0, init_rate};
      high_mask = {64{1'b1}};
    end else if (high_write) begin
      high_data = {high_next[63:24], rate_written};
      high_mask = {{40{1'b1}}, {24{rate_mask}}};
    end else begin
      high_data = {high_next[63:24], drain_rate};
      high_mask = {40'd0, {24{1'b1}}};
    end
  end

  // ==========================================================================
  // Cycle 4: forwarding and close registers
  // ==========================================================================

  logic        hold_clk;
  logic [6:0]  close_row;

  csa_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .reset_n     (rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    forward_low   <= low_next;
    forward_high  <= {high_next[63:24], rate_written};
    forward_mark  <= mark_next;
    forward_rtt   <= rtt_next;
    close_row     <= stage_row;
    close_path    <= stage_replay ? last_path : path;
    close_trim    <= trim_request;
    close_pkts    <= pkts_sum;
    close_acked   <= acked_sum;
    close_marked  <= marked_sum;
    close_rate    <= candidate_rate;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid    <= 1'b0;
      close_deferred <= 1'b0;
      pending_set    <= 1'b0;
      pending_clear  <= 1'b0;
      duplicate      <= 1'b0;
      ind_done       <= 1'b0;
    end else begin
      close_valid    <= close_taken;
      close_deferred <= close_request & ~close_room;
      pending_set    <= close_request & ~close_room & ~close_pending;
      pending_clear  <= close_taken & close_pending;
      duplicate      <= stage_event & duplicate_found;
      ind_done       <= stage_valid & stage_indirect;
    end
  end

  assign close_ctx  = {close_row, BANK};
  assign close_mark = forward_mark;
  assign close_rtt  = forward_rtt;

  // Indirect read data, with the newest rate in the rate field. The word
  // number is the path field of an indirect operation, so close_path holds it.
  always_comb begin
    case (close_path)
      3'd0:    ind_rdata = forward_low[31:0];
      3'd1:    ind_rdata = forward_low[63:32];
      3'd2:    ind_rdata = {forward_high[31:24], close_rate};
      3'd3:    ind_rdata = forward_high[63:32];
      3'd4:    ind_rdata = forward_mark[31:0];
      3'd5:    ind_rdata = forward_mark[63:32];
      3'd6:    ind_rdata = forward_rtt[31:0];
      default: ind_rdata = forward_rtt[63:32];
    endcase
  end

endmodule
