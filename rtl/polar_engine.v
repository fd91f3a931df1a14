// Polar engine partition: rate recovery, channel buffer, list decoder and result chain hop.
module polar_engine #(
  parameter LIST_SIZE = 4
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [2:0]  engine_id,

  // Dispatch
  input  wire        dispatch_valid,
  input  wire        dispatch_half,
  input  wire [1:0]  dispatch_desc_n,
  input  wire [7:0]  dispatch_desc_k,
  input  wire [10:0] dispatch_desc_e,
  input  wire [1:0]  dispatch_desc_rm,
  input  wire [30:0] dispatch_desc_cinit,
  input  wire [63:0] dispatch_desc_rnti,
  input  wire [3:0]  dispatch_desc_rnti_mask,
  input  wire [15:0] dispatch_desc_threshold,
  input  wire [23:0] dispatch_desc_tag,
  output wire [1:0]  dispatch_free,

  // LLR beats
  input  wire        llr_valid,
  input  wire [95:0] llr_data,
  input  wire        llr_desc_half,
  input  wire [4:0]  llr_desc_group,
  input  wire [3:0]  llr_desc_lane,
  input  wire [4:0]  llr_desc_count,
  input  wire [1:0]  llr_desc_copy,
  input  wire        llr_desc_last,
  input  wire        llr_desc_end,

  // Result chain
  input  wire        chain_in_valid,
  input  wire        chain_in_last,
  input  wire [63:0] chain_in_data,
  output wire        chain_in_stop,
  output wire        chain_out_valid,
  output wire        chain_out_last,
  output wire [63:0] chain_out_data,
  input  wire        chain_out_stop,

  // Scan
  input  wire        scan_en,
  input  wire        scan_mode,
  input  wire [1:0]  scan_in,
  output wire [1:0]  scan_out
);

  // PORT FLOPS
  reg        engine_rst_n;
  reg [2:0]  engine_number;

  always @(posedge clk) begin
    engine_rst_n  <= rst_n;
    engine_number <= engine_id;
  end

  reg        dispatch_valid_q;
  reg        dispatch_half_q;
  reg [1:0]  dispatch_n_q;
  reg [7:0]  dispatch_k_q;
  reg [10:0] dispatch_e_q;
  reg [1:0]  dispatch_rm_q;
  reg [30:0] dispatch_cinit_q;
  reg [63:0] dispatch_rnti_q;
  reg [3:0]  dispatch_rnti_mask_q;
  reg [15:0] dispatch_threshold_q;
  reg [23:0] dispatch_tag_q;

  reg        llr_valid_q;
  reg [95:0] llr_data_q;
  reg        llr_half_q;
  reg [4:0]  llr_group_q;
  reg [3:0]  llr_lane_q;
  reg [4:0]  llr_count_q;
  reg [1:0]  llr_copy_q;
  reg        llr_last_q;
  reg        llr_end_q;

  always @(posedge clk) begin
    if (!engine_rst_n) begin
      dispatch_valid_q <= 1'b0;
      llr_valid_q      <= 1'b0;
    end else begin
      dispatch_valid_q <= dispatch_valid;
      llr_valid_q      <= llr_valid;
    end
  end

  always @(posedge clk) begin
    dispatch_half_q      <= dispatch_half;
    dispatch_n_q         <= dispatch_desc_n;
    dispatch_k_q         <= dispatch_desc_k;
    dispatch_e_q         <= dispatch_desc_e;
    dispatch_rm_q        <= dispatch_desc_rm;
    dispatch_cinit_q     <= dispatch_desc_cinit;
    dispatch_rnti_q      <= dispatch_desc_rnti;
    dispatch_rnti_mask_q <= dispatch_desc_rnti_mask;
    dispatch_threshold_q <= dispatch_desc_threshold;
    dispatch_tag_q       <= dispatch_desc_tag;
    llr_data_q           <= llr_data;
    llr_half_q           <= llr_desc_half;
    llr_group_q          <= llr_desc_group;
    llr_lane_q           <= llr_desc_lane;
    llr_count_q          <= llr_desc_count;
    llr_copy_q           <= llr_desc_copy;
    llr_last_q           <= llr_desc_last;
    llr_end_q            <= llr_desc_end;
  end

  // RATE RECOVERY
  wire        cb_wen;
  wire [6:0]  cb_waddr;
  wire [63:0] cb_wdata;
  wire [63:0] cb_wmask;
  wire        fill_done;
  wire        fill_done_half;

  rate_recovery u_rate_recovery (
    .clk             (clk),
    .rst_n           (engine_rst_n),
    .dispatch_valid  (dispatch_valid_q),
    .dispatch_n_code (dispatch_n_q),
    .dispatch_e      (dispatch_e_q),
    .dispatch_rm     (dispatch_rm_q),
    .dispatch_cinit  (dispatch_cinit_q),
    .llr_valid       (llr_valid_q),
    .llr_data        (llr_data_q),
    .llr_half        (llr_half_q),
    .llr_group       (llr_group_q),
    .llr_lane        (llr_lane_q),
    .llr_count       (llr_count_q),
    .llr_copy        (llr_copy_q),
    .llr_last        (llr_last_q),
    .llr_end         (llr_end_q),
    .cb_wen          (cb_wen),
    .cb_waddr        (cb_waddr),
    .cb_wdata        (cb_wdata),
    .cb_wmask        (cb_wmask),
    .fill_done       (fill_done),
    .fill_done_half  (fill_done_half),
    .scan_en         (scan_en)
  );

  // CHANNEL BUFFER
  wire        cb_ren;
  wire [6:0]  cb_raddr;
  wire [63:0] cb_rdata;

  channel_buffer u_channel_buffer (
    .clk     (clk),
    .ren     (cb_ren),
    .raddr   (cb_raddr),
    .rdata   (cb_rdata),
    .wen     (cb_wen),
    .waddr   (cb_waddr),
    .wdata   (cb_wdata),
    .wmask   (cb_wmask),
    .scan_en (scan_en)
  );

  // HALVES
  wire         decoder_busy;
  wire         decoder_start;
  wire         decoder_start_half;
  wire [1:0]   decode_n_code;
  wire [7:0]   decode_k;
  wire [10:0]  decode_e;
  wire [1:0]   decode_rm;
  wire [63:0]  decode_rnti;
  wire [3:0]   decode_rnti_mask;
  wire [15:0]  decode_threshold;
  wire [23:0]  decode_tag;
  wire         header_sent;
  wire         result_taken;

  engine_halves u_engine_halves (
    .clk                (clk),
    .rst_n              (engine_rst_n),
    .dispatch_valid     (dispatch_valid_q),
    .dispatch_half      (dispatch_half_q),
    .dispatch_n_code    (dispatch_n_q),
    .dispatch_k         (dispatch_k_q),
    .dispatch_e         (dispatch_e_q),
    .dispatch_rm        (dispatch_rm_q),
    .dispatch_rnti      (dispatch_rnti_q),
    .dispatch_rnti_mask (dispatch_rnti_mask_q),
    .dispatch_threshold (dispatch_threshold_q),
    .dispatch_tag       (dispatch_tag_q),
    .dispatch_free      (dispatch_free),
    .fill_done          (fill_done),
    .fill_done_half     (fill_done_half),
    .decoder_busy       (decoder_busy),
    .start              (decoder_start),
    .start_half         (decoder_start_half),
    .decode_n_code      (decode_n_code),
    .decode_k           (decode_k),
    .decode_e           (decode_e),
    .decode_rm          (decode_rm),
    .decode_rnti        (decode_rnti),
    .decode_rnti_mask   (decode_rnti_mask),
    .decode_threshold   (decode_threshold),
    .decode_tag         (decode_tag),
    .header_sent        (header_sent),
    .result_taken       (result_taken),
    .scan_en            (scan_en)
  );

  // LIST DECODER
  wire         result_valid;
  wire         result_detected;
  wire [1:0]   result_rnti;
  wire [1:0]   result_outcome;
  wire [139:0] result_payload;
  wire [10:0]  result_cycles;

  list_decoder #(
    .LIST_SIZE (LIST_SIZE)
  ) u_list_decoder (
    .clk             (clk),
    .rst_n           (engine_rst_n),
    .start           (decoder_start),
    .start_half      (decoder_start_half),
    .n_code          (decode_n_code),
    .k               (decode_k),
    .e               (decode_e),
    .rm              (decode_rm),
    .rnti            (decode_rnti),
    .rnti_mask       (decode_rnti_mask),
    .threshold       (decode_threshold),
    .busy            (decoder_busy),
    .cb_ren          (cb_ren),
    .cb_raddr        (cb_raddr),
    .cb_rdata        (cb_rdata),
    .result_valid    (result_valid),
    .result_taken    (result_taken),
    .result_detected (result_detected),
    .result_rnti     (result_rnti),
    .result_outcome  (result_outcome),
    .result_payload  (result_payload),
    .result_cycles   (result_cycles),
    .scan_en         (scan_en)
  );

  // RESULT PACKET
  wire        packet_valid;
  wire        packet_last;
  wire [63:0] packet_data;
  wire        packet_accept;

  result_packer u_result_packer (
    .clk             (clk),
    .rst_n           (engine_rst_n),
    .engine_id       (engine_number),
    .result_valid    (result_valid),
    .result_detected (result_detected),
    .result_rnti     (result_rnti),
    .result_outcome  (result_outcome),
    .result_payload  (result_payload),
    .result_cycles   (result_cycles),
    .result_taken    (result_taken),
    .decode_k        (decode_k),
    .decode_tag      (decode_tag),
    .packet_valid    (packet_valid),
    .packet_last     (packet_last),
    .packet_data     (packet_data),
    .packet_accept   (packet_accept),
    .header_sent     (header_sent)
  );

  // RESULT CHAIN
  chain_stage u_chain_stage (
    .clk             (clk),
    .rst_n           (engine_rst_n),
    .chain_in_valid  (chain_in_valid),
    .chain_in_last   (chain_in_last),
    .chain_in_data   (chain_in_data),
    .chain_in_stop   (chain_in_stop),
    .chain_out_valid (chain_out_valid),
    .chain_out_last  (chain_out_last),
    .chain_out_data  (chain_out_data),
    .chain_out_stop  (chain_out_stop),
    .local_valid     (packet_valid),
    .local_last      (packet_last),
    .local_data      (packet_data),
    .local_accept    (packet_accept),
    .scan_en         (scan_en)
  );

  // SCAN
  // The chains are stitched after synthesis, so the RTL only ties the outputs low.
  assign scan_out = 2'b00;

endmodule
