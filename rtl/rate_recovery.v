// Rate recovery: descrambles the LLR beats of a fill, sums the copies of each group and writes the channel buffer.
module rate_recovery (
  input  wire        clk,
  input  wire        rst_n,

  // Dispatch (engine port flops)
  input  wire        dispatch_valid,
  input  wire [1:0]  dispatch_n_code,
  input  wire [10:0] dispatch_e,
  input  wire [1:0]  dispatch_rm,
  input  wire [30:0] dispatch_cinit,

  // LLR beats (engine port flops)
  input  wire        llr_valid,
  input  wire [95:0] llr_data,
  input  wire        llr_half,
  input  wire [4:0]  llr_group,
  input  wire [3:0]  llr_lane,
  input  wire [4:0]  llr_count,
  input  wire [1:0]  llr_copy,
  input  wire        llr_last,
  input  wire        llr_end,

  // Channel buffer write port
  output reg         cb_wen,
  output reg  [6:0]  cb_waddr,
  output reg  [63:0] cb_wdata,
  output wire [63:0] cb_wmask,

  output reg         fill_done,        // one cycle after the last word of the fill is written
  output reg         fill_done_half,

  input  wire        scan_en
);

  localparam [1:0] RM_SHORTENING = 2'd2;

  // Sub-block interleaver pattern P(i) of TS 38.212 Table 5.4.1.1-1
  function [4:0] subblock_pattern;
    input [4:0] i;
    begin
      case (i)
        5'd0:  subblock_pattern = 5'd0;
        5'd1:  subblock_pattern = 5'd1;
        5'd2:  subblock_pattern = 5'd2;
        5'd3:  subblock_pattern = 5'd4;
        5'd4:  subblock_pattern = 5'd3;
        5'd5:  subblock_pattern = 5'd5;
        5'd6:  subblock_pattern = 5'd6;
        5'd7:  subblock_pattern = 5'd7;
        5'd8:  subblock_pattern = 5'd8;
        5'd9:  subblock_pattern = 5'd16;
        5'd10: subblock_pattern = 5'd9;
        5'd11: subblock_pattern = 5'd17;
        5'd12: subblock_pattern = 5'd10;
        5'd13: subblock_pattern = 5'd18;
        5'd14: subblock_pattern = 5'd11;
        5'd15: subblock_pattern = 5'd19;
        5'd16: subblock_pattern = 5'd12;
        5'd17: subblock_pattern = 5'd20;
        5'd18: subblock_pattern = 5'd13;
        5'd19: subblock_pattern = 5'd21;
        5'd20: subblock_pattern = 5'd14;
        5'd21: subblock_pattern = 5'd22;
        5'd22: subblock_pattern = 5'd15;
        5'd23: subblock_pattern = 5'd23;
        5'd24: subblock_pattern = 5'd24;
        5'd25: subblock_pattern = 5'd25;
        5'd26: subblock_pattern = 5'd26;
        5'd27: subblock_pattern = 5'd28;
        5'd28: subblock_pattern = 5'd27;
        5'd29: subblock_pattern = 5'd29;
        5'd30: subblock_pattern = 5'd30;
        default: subblock_pattern = 5'd31;
      endcase
    end
  endfunction

  // FILL SETTINGS
  reg [1:0] n_code;
  reg [1:0] rm;

  always @(posedge clk) begin
    if (dispatch_valid) begin
      n_code <= dispatch_n_code;
      rm     <= dispatch_rm;
    end
  end

  // SCRAMBLING SEQUENCE
  wire        group_close = llr_valid && (llr_last || llr_end);
  wire [15:0] sequence_bits;

  gold_sequence u_gold_sequence (
    .clk           (clk),
    .rst_n         (rst_n),
    .setup         (dispatch_valid),
    .setup_n_code  (dispatch_n_code),
    .setup_e       (dispatch_e),
    .setup_rm      (dispatch_rm),
    .setup_cinit   (dispatch_cinit),
    .advance       (group_close),
    .copy          (llr_copy),
    .sequence_bits (sequence_bits),
    .ready         ()
  );

  // STAGE 1: LANE ALIGNMENT
  wire [95:0]  limited;
  wire [95:0]  shifted   = limited << (llr_lane * 6);
  wire [15:0]  lane_mask = (16'hffff >> (5'd16 - llr_count)) << llr_lane;

  genvar j;
  generate
    for (j = 0; j < 16; j = j + 1) begin : limit
      wire [5:0] value = llr_data[6*j +: 6];
      assign limited[6*j +: 6] = (value == 6'b100000) ? 6'b100001 : value;
    end
  endgenerate

  reg         s1_valid;
  reg         s1_close;
  reg         s1_end;
  reg         s1_half;
  reg [4:0]   s1_group;
  reg [95:0]  s1_llr;
  reg [15:0]  s1_mask;
  reg [15:0]  s1_flip;

  always @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= llr_valid;
    end
  end

  always @(posedge clk) begin
    s1_close <= llr_last || llr_end;
    s1_end   <= llr_end;
    s1_half  <= llr_half;
    s1_group <= llr_group;
    s1_llr   <= shifted;
    s1_mask  <= lane_mask;
    s1_flip  <= sequence_bits;
  end

  // STAGE 2: DESCRAMBLE AND COMBINE
  // The accumulator holds the open group, and lanes that no beat reached keep their touched bit low.
  reg         group_open;
  reg [127:0] sum;
  reg [15:0]  touched;
  reg         s2_write;
  reg         s2_end;
  reg         s2_half;
  reg [4:0]   s2_block_a;
  reg [4:0]   s2_block_b;
  wire        combine_clk;
  wire        sum_clk;

  // The upper half of the sums has a gate of its own, which keeps each gated branch to about 80 flops
  clock_gate u_combine_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (combine_clk)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  generate
    for (j = 0; j < 16; j = j + 1) begin : combine
      wire signed [8:0] llr      = {{3{s1_llr[6*j + 5]}}, s1_llr[6*j +: 6]};
      wire signed [8:0] previous = group_open ? {sum[8*j + 7], sum[8*j +: 8]} : 9'sd0;
      wire signed [8:0] total    = s1_flip[j] ? (previous - llr) : (previous + llr);
      wire        [7:0] limited_total = (total > 9'sd127)  ? 8'h7f :
                                        (total < -9'sd127) ? 8'h81 : total[7:0];

      if (j < 8) begin : low
        always @(posedge combine_clk) begin
          sum[8*j +: 8] <= s1_mask[j] ? limited_total : previous[7:0];
        end
      end else begin : high
        always @(posedge sum_clk) begin
          sum[8*j +: 8] <= s1_mask[j] ? limited_total : previous[7:0];
        end
      end
    end
  endgenerate

  wire [4:0] index_a = (n_code == 2'd2) ? s1_group : {s1_group[3:0], 1'b0};
  wire [4:0] index_b = {s1_group[3:0], 1'b1};

  always @(posedge clk) begin
    if (!rst_n) begin
      group_open <= 1'b0;
      s2_write   <= 1'b0;
    end else begin
      if (s1_valid) begin
        group_open <= !s1_close;
      end
      s2_write <= s1_valid && s1_close;
    end
  end

  // These hold until the next beat reaches this stage, at least two cycles later, so the second word of
  // a group is still formed from them a cycle after the first.
  always @(posedge combine_clk) begin
    touched    <= (group_open ? touched : 16'd0) | s1_mask;
    s2_end     <= s1_end;
    s2_half    <= s1_half;
    s2_block_a <= subblock_pattern(index_a);
    s2_block_b <= subblock_pattern(index_b);
  end

  // STAGE 3: SUB-BLOCK DEINTERLEAVE
  // Lanes that no beat reached are punctured (0) or shortened (+127), depending on the mode.
  wire [7:0]   missing = (rm == RM_SHORTENING) ? 8'h7f : 8'h00;
  wire [127:0] lanes;

  generate
    for (j = 0; j < 16; j = j + 1) begin : fill
      assign lanes[8*j +: 8] = touched[j] ? sum[8*j +: 8] : missing;
    end
  endgenerate

  // At N = 128 each group holds two blocks of four LLRs, and the block's half-word is placed in both
  // halves of the data so that only the mask depends on the block index.
  reg  [6:0]  address_a;
  reg  [6:0]  address_b;
  reg  [63:0] data_a;
  reg  [63:0] data_b;
  reg  [1:0]  mask_a;
  reg  [1:0]  mask_b;

  always @(*) begin
    case (n_code)
      2'd0: begin
        address_a = {s2_half, 2'b00, s2_block_a[4:1]};
        address_b = {s2_half, 2'b00, s2_block_b[4:1]};
        data_a    = {lanes[31:0], lanes[31:0]};
        data_b    = {lanes[63:32], lanes[63:32]};
        mask_a    = s2_block_a[0] ? 2'b10 : 2'b01;
        mask_b    = s2_block_b[0] ? 2'b10 : 2'b01;
      end
      2'd1: begin
        address_a = {s2_half, 1'b0, s2_block_a};
        address_b = {s2_half, 1'b0, s2_block_b};
        data_a    = lanes[63:0];
        data_b    = lanes[127:64];
        mask_a    = 2'b11;
        mask_b    = 2'b11;
      end
      default: begin
        address_a = {s2_half, s2_block_a, 1'b0};
        address_b = {s2_half, s2_block_a, 1'b1};
        data_a    = lanes[63:0];
        data_b    = lanes[127:64];
        mask_a    = 2'b11;
        mask_b    = 2'b11;
      end
    endcase
  end

  // WRITE PORT
  reg       second_pending;
  reg [1:0] write_mask;
  reg       write_end;

  always @(posedge clk) begin
    if (!rst_n) begin
      cb_wen         <= 1'b0;
      second_pending <= 1'b0;
      write_end      <= 1'b0;
      fill_done      <= 1'b0;
    end else begin
      cb_wen         <= s2_write || second_pending;
      second_pending <= s2_write;
      write_end      <= second_pending && s2_end;
      fill_done      <= write_end;
    end
  end

  wire word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (s2_write || second_pending),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always @(posedge word_clk) begin
    cb_waddr   <= s2_write ? address_a : address_b;
    cb_wdata   <= s2_write ? data_a : data_b;
    write_mask <= s2_write ? mask_a : mask_b;
    if (s2_write) begin
      fill_done_half <= s2_half;
    end
  end

  assign cb_wmask = {{32{write_mask[1]}}, {32{write_mask[0]}}};

endmodule
