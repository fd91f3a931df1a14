// Successive-cancellation list decoder core of the polar engine.
module list_decoder #(
  parameter LIST_SIZE = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         start,
  input  wire         start_half,
  input  wire [1:0]   n_code,
  input  wire [7:0]   k,
  input  wire [10:0]  e,
  input  wire [1:0]   rm,
  input  wire [63:0]  rnti,
  input  wire [3:0]   rnti_mask,
  input  wire [15:0]  threshold,
  output wire         busy,
  output wire         cb_ren,
  output wire [6:0]   cb_raddr,
  input  wire [63:0]  cb_rdata,
  output reg          result_valid,
  input  wire         result_taken,
  output reg          result_detected,
  output reg  [1:0]   result_rnti,
  output reg  [1:0]   result_outcome,
  output wire [139:0] result_payload,
  output reg  [10:0]  result_cycles,
  input  wire         scan_en
);

  localparam PW = (LIST_SIZE > 4) ? 3 : (LIST_SIZE > 2) ? 2 : 1;

  // REQUEST
  // The request is registered once here and its fields stay still until the next start, so the units
  // read them directly and the wide start-up fanout begins at a flop.
  wire        core_busy;
  reg         start_q;
  reg         half_q;
  reg  [1:0]  n_code_q;
  reg  [7:0]  k_q;
  reg  [10:0] e_q;
  reg  [1:0]  rm_q;
  reg  [63:0] rnti_q;
  reg  [3:0]  rnti_mask_q;
  reg  [15:0] threshold_q;

  assign busy = core_busy || start_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= start && !busy;
    end
  end

  // The RNTIs have a gate of their own, which keeps each gated branch to about 64 flops
  wire request_clk;
  wire rnti_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (start && !busy),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  clock_gate u_rnti_gate (
    .clk         (clk),
    .enable      (start && !busy),
    .test_enable (scan_en),
    .gated_clk   (rnti_clk)
  );

  always @(posedge request_clk) begin
    half_q      <= start_half;
    n_code_q    <= n_code;
    k_q         <= k;
    e_q         <= e;
    rm_q        <= rm;
    rnti_mask_q <= rnti_mask;
    threshold_q <= threshold;
  end

  always @(posedge rnti_clk) begin
    rnti_q <= rnti;
  end

  wire decode_start = start_q;

  // CONTROL
  wire        mask_done;
  wire        crc_ready;
  wire [3:0]  query_level;
  wire [8:0]  query_pos;
  wire        query_info;
  wire [5:0]  leaf_word;
  wire [7:0]  leaf_info;
  wire [4:0]  queue_count;
  wire        mem_ren;
  wire [5:0]  mem_raddr;
  wire        xbar_valid;
  wire        xbar_hi;
  wire        xbar_root;
  wire [3:0]  xbar_level;
  wire [7:0]  root_zero;
  wire [7:0]  root_max;
  wire        beta_valid;
  wire [4:0]  beta_word;
  wire [3:0]  beta_level;
  wire [3:0]  beta_floor;
  wire        beta_leaf;
  wire        calc_valid;
  wire        calc_g;
  wire        mem_wen;
  wire [5:0]  mem_waddr;
  wire        slot_write;
  wire        pen_valid;
  wire        ptr_set;
  wire [3:0]  ptr_set_level;
  wire        leaf_active;
  wire        leaf_active_next;
  wire [4:0]  leaf_step_next;
  wire [2:0]  step_bit;
  wire        sort_first;
  wire        sort_second;
  wire        frozen_decision;
  wire [2:0]  perm_bitpos;
  wire        term_crc;
  wire        term_threshold;
  wire        final_start;
  wire        final_done;
  wire        finish;
  wire [1:0]  finish_outcome;
  wire [10:0] cycle_count;

  engine_control u_engine_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (decode_start),
    .start_half      (half_q),
    .n_code          (n_code_q),
    .e               (e_q),
    .rm              (rm_q),
    .busy            (core_busy),
    .cycle_count     (cycle_count),
    .mask_done       (mask_done),
    .crc_ready       (crc_ready),
    .query_level     (query_level),
    .query_pos       (query_pos),
    .query_info      (query_info),
    .leaf_word       (leaf_word),
    .leaf_info       (leaf_info),
    .queue_count     (queue_count),
    .mem_ren         (mem_ren),
    .mem_raddr       (mem_raddr),
    .cb_ren          (cb_ren),
    .cb_raddr        (cb_raddr),
    .xbar_valid      (xbar_valid),
    .xbar_hi         (xbar_hi),
    .xbar_root       (xbar_root),
    .xbar_level      (xbar_level),
    .root_zero       (root_zero),
    .root_max        (root_max),
    .beta_valid      (beta_valid),
    .beta_word       (beta_word),
    .beta_level      (beta_level),
    .beta_floor      (beta_floor),
    .beta_leaf       (beta_leaf),
    .calc_valid      (calc_valid),
    .calc_g          (calc_g),
    .mem_wen         (mem_wen),
    .mem_waddr       (mem_waddr),
    .slot_write      (slot_write),
    .pen_valid       (pen_valid),
    .ptr_set         (ptr_set),
    .ptr_set_level   (ptr_set_level),
    .leaf_active     (leaf_active),
    .leaf_active_next (leaf_active_next),
    .leaf_step_next  (leaf_step_next),
    .step_bit        (step_bit),
    .sort_first      (sort_first),
    .sort_second     (sort_second),
    .frozen_decision (frozen_decision),
    .perm_bitpos     (perm_bitpos),
    .term_crc        (term_crc),
    .term_threshold  (term_threshold),
    .final_start     (final_start),
    .final_done      (final_done),
    .finish          (finish),
    .finish_outcome  (finish_outcome),
    .result_taken    (result_taken)
  );

  // FROZEN SET AND BIT ORDER
  frozen_set u_frozen_set (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (decode_start),
    .n_code      (n_code_q),
    .k           (k_q),
    .e           (e_q),
    .rm          (rm_q),
    .done        (mask_done),
    .query_level (query_level),
    .query_pos   (query_pos),
    .query_info  (query_info),
    .leaf_word   (leaf_word),
    .leaf_info   (leaf_info)
  );

  wire       head_payload;
  wire [7:0] head_index;
  wire [7:0] head_offset;
  wire       queue_pop;

  info_queue u_info_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (decode_start),
    .k            (k_q),
    .pop          (queue_pop),
    .count        (queue_count),
    .head_payload (head_payload),
    .head_index   (head_index),
    .head_offset  (head_offset)
  );

  // PATH STATE
  wire                      perm_valid;
  wire [2*LIST_SIZE*LIST_SIZE-1:0] perm_cand;
  wire [LIST_SIZE*LIST_SIZE-1:0]   perm_parent;
  wire [LIST_SIZE-1:0]      perm_bit;
  wire [2*LIST_SIZE-1:0]    cand_fail;
  wire [LIST_SIZE-1:0]      path_fail;
  wire [4*LIST_SIZE-1:0]    path_rnti;
  wire [140*LIST_SIZE-1:0]  path_payload;
  wire [5*LIST_SIZE*PW-1:0] pointer;
  wire [6*LIST_SIZE*PW-1:0] pointer_stored;
  wire [8*LIST_SIZE-1:0]    lambda;
  wire [8*LIST_SIZE-1:0]    leaf_bits;
  wire [8*LIST_SIZE-1:0]    beta;
  wire [64*LIST_SIZE-1:0]   out_word;
  wire [64*LIST_SIZE-1:0]   mem_rdata;
  wire                      node_pen_valid;
  wire [10*LIST_SIZE-1:0]   node_pen;
  wire                      final_found;
  wire [32*LIST_SIZE-1:0]   lane_a;
  wire [32*LIST_SIZE-1:0]   lane_b;
  wire [4*LIST_SIZE-1:0]    lane_u;
  wire [32*LIST_SIZE-1:0]   lane_f;
  wire [32*LIST_SIZE-1:0]   lane_g;
  wire [PW-1:0]             final_path;

  crc_check #(.LIST_SIZE(LIST_SIZE)) u_crc_check (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (decode_start),
    .k            (k_q),
    .rnti         (rnti_q),
    .rnti_mask    (rnti_mask_q),
    .ready        (crc_ready),
    .head_payload (head_payload),
    .head_index   (head_index),
    .head_offset  (head_offset),
    .pop          (queue_pop),
    .sort_first   (sort_first),
    .sort_second  (sort_second),
    .perm_valid   (perm_valid),
    .perm_cand    (perm_cand),
    .perm_parent  (perm_parent),
    .perm_bit     (perm_bit),
    .cand_fail    (cand_fail),
    .path_fail    (path_fail),
    .path_rnti    (path_rnti),
    .path_payload (path_payload)
  );

  path_sorter #(.LIST_SIZE(LIST_SIZE)) u_path_sorter (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (decode_start),
    .threshold       (threshold_q),
    .sort_first      (sort_first),
    .sort_second     (sort_second),
    .frozen_decision (frozen_decision),
    .lambda          (lambda),
    .cand_fail       (cand_fail),
    .node_pen_valid  (node_pen_valid),
    .node_pen        (node_pen),
    .perm_valid      (perm_valid),
    .perm_cand       (perm_cand),
    .perm_parent     (perm_parent),
    .perm_bit        (perm_bit),
    .term_crc        (term_crc),
    .term_threshold  (term_threshold),
    .final_start     (final_start),
    .path_fail       (path_fail),
    .final_done      (final_done),
    .final_found     (final_found),
    .final_path      (final_path)
  );

  pointer_table #(.LIST_SIZE(LIST_SIZE)) u_pointer_table (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (decode_start),
    .perm_parent (perm_parent),
    .set_valid  (ptr_set),
    .set_level  (ptr_set_level),
    .view       (pointer),
    .stored     (pointer_stored)
  );

  leaf_update #(.LIST_SIZE(LIST_SIZE)) u_leaf_update (
    .clk         (clk),
    .leaf_active_next (leaf_active_next),
    .leaf_step_next   (leaf_step_next),
    .step_bit    (step_bit),
    .out_word    (out_word),
    .slot_write  (slot_write),
    .slot_ptr    (pointer_stored[0 +: LIST_SIZE*PW]),
    .perm_parent (perm_parent),
    .perm_bit    (perm_bit),
    .perm_bitpos (perm_bitpos),
    .lambda      (lambda),
    .bits_stored (leaf_bits),
    .lane_a      (lane_a),
    .lane_b      (lane_b),
    .lane_u      (lane_u),
    .lane_f      (lane_f),
    .lane_g      (lane_g),
    .scan_en     (scan_en)
  );

  partial_sum #(.LIST_SIZE(LIST_SIZE)) u_partial_sum (
    .clk        (clk),
    .beta_valid (beta_valid),
    .beta_word  (beta_word),
    .beta_level (beta_level),
    .beta_floor (beta_floor),
    .beta_leaf  (beta_leaf),
    .pointer    (pointer_stored),
    .leaf_bits  (leaf_bits),
    .beta       (beta),
    .scan_en    (scan_en)
  );

  llr_update #(.LIST_SIZE(LIST_SIZE)) u_llr_update (
    .clk            (clk),
    .rst_n          (rst_n),
    .xbar_valid     (xbar_valid),
    .xbar_hi        (xbar_hi),
    .xbar_root      (xbar_root),
    .xbar_level     (xbar_level),
    .root_zero      (root_zero),
    .root_max       (root_max),
    .pointer        (pointer),
    .mem_rdata      (mem_rdata),
    .cb_rdata       (cb_rdata),
    .calc_valid     (calc_valid),
    .calc_g         (calc_g),
    .beta           (beta),
    .out_word       (out_word),
    .leaf_mode      (leaf_active),
    .lane_a         (lane_a),
    .lane_b         (lane_b),
    .lane_u         (lane_u),
    .lane_f         (lane_f),
    .lane_g         (lane_g),
    .pen_valid      (pen_valid),
    .node_pen_valid (node_pen_valid),
    .node_pen       (node_pen),
    .scan_en        (scan_en)
  );

  // PATH MEMORIES, one per path, addressed in lockstep
  genvar macro;
  generate
    for (macro = 0; macro < LIST_SIZE; macro = macro + 1) begin : g_memory
      path_memory u_path_memory (
        .clk     (clk),
        .ren     (mem_ren),
        .raddr   (mem_raddr),
        .rdata   (mem_rdata[64 * macro +: 64]),
        .wen     (mem_wen),
        .waddr   (mem_waddr),
        .wdata   (out_word[64 * macro +: 64]),
        .scan_en (scan_en)
      );
    end
  endgenerate

  // RESULT
  wire [3:0]   best_rnti    = path_rnti[4 * final_path +: 4];
  wire [1:0]   best_index   = best_rnti[0] ? 2'd0 : best_rnti[1] ? 2'd1 : best_rnti[2] ? 2'd2 : 2'd3;
  wire         unused_rnti  = best_rnti[3];    // a path that passed keeps at least one RNTI
  wire         detected     = (finish_outcome == 2'd0) && final_found;

  always @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (finish) begin
      result_valid <= 1'b1;
    end else if (result_taken) begin
      result_valid <= 1'b0;
    end
  end

  // The path state holds still until the next start, which waits for the result to be taken
  assign result_payload = result_detected ? path_payload[140 * final_path +: 140] : 140'd0;

  always @(posedge clk) begin
    if (finish) begin
      result_detected <= detected;
      result_rnti     <= detected ? best_index : 2'd0;
      result_outcome  <= (finish_outcome != 2'd0) ? finish_outcome : (final_found ? 2'd0 : 2'd3);
      result_cycles   <= (cycle_count == 11'h7FF) ? cycle_count : cycle_count + 11'd1;
    end
  end

endmodule
