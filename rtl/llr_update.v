// Crossbar from the path memories and eight f/g units per path, with the rate-0 penalty sums.
module llr_update #(
  parameter LIST_SIZE = 4,
  parameter PW        = (LIST_SIZE > 4) ? 3 : (LIST_SIZE > 2) ? 2 : 1
) (
  input  wire                      clk,
  input  wire                      rst_n,

  // CROSSBAR STAGE
  input  wire                      xbar_valid,
  input  wire                      xbar_hi,
  input  wire                      xbar_root,
  input  wire [3:0]                xbar_level,
  input  wire [7:0]                root_zero,
  input  wire [7:0]                root_max,
  input  wire [5*LIST_SIZE*PW-1:0] pointer,      // levels 4 to 8
  input  wire [64*LIST_SIZE-1:0]   mem_rdata,
  input  wire [63:0]               cb_rdata,

  // UPDATE STAGE
  input  wire                      calc_valid,
  input  wire                      calc_g,
  input  wire [8*LIST_SIZE-1:0]    beta,
  output wire [64*LIST_SIZE-1:0]   out_word,

  // LANES 0 TO 3 FOR THE LEAF
  input  wire                      leaf_mode,
  input  wire [32*LIST_SIZE-1:0]   lane_a,
  input  wire [32*LIST_SIZE-1:0]   lane_b,
  input  wire [4*LIST_SIZE-1:0]    lane_u,
  output wire [32*LIST_SIZE-1:0]   lane_f,
  output wire [32*LIST_SIZE-1:0]   lane_g,

  // RATE-0 PENALTY
  input  wire                      pen_valid,
  output reg                       node_pen_valid,
  output reg  [10*LIST_SIZE-1:0]   node_pen,

  input  wire                      scan_en
);


  // LLRs below the root are sign and magnitude, bit 7 set for a negative value
  function [7:0] f_min;
    input [7:0] a;
    input [7:0] b;
    begin
      f_min = {a[7] ^ b[7], (a[6:0] <= b[6:0]) ? a[6:0] : b[6:0]};
    end
  endfunction

  function [7:0] g_sum;
    input [7:0] a;
    input [7:0] b;
    input       subtract;
    reg         sign_a;
    reg   [7:0] total;
    reg   [7:0] b_minus_a;
    reg   [6:0] a_minus_b;
    begin
      sign_a    = a[7] ^ subtract;
      total     = {1'b0, a[6:0]} + {1'b0, b[6:0]};
      b_minus_a = {1'b0, b[6:0]} - {1'b0, a[6:0]};
      a_minus_b = a[6:0] - b[6:0];
      if (sign_a == b[7]) begin
        g_sum = {b[7], total[7] ? 7'h7F : total[6:0]};
      end else if (!b_minus_a[7]) begin
        g_sum = {b[7], b_minus_a[6:0]};
      end else begin
        g_sum = {sign_a, a_minus_b};
      end
    end
  endfunction

  // Root word in sign and magnitude, punctured lanes 0 and shortened lanes +127, -128 read as -127
  reg [63:0] root_word;
  reg [7:0]  root_llr;
  integer lane;
  always @(*) begin
    for (lane = 0; lane < 8; lane = lane + 1) begin
      root_llr = cb_rdata[8 * lane +: 8];
      root_word[8 * lane +: 8] = root_zero[lane] ? 8'h00 :
                                 root_max[lane]  ? 8'h7F :
                                 root_llr[7]     ? {1'b1, 7'd0 - root_llr[6:0] - {6'd0, root_llr[6:0] == 7'd0}} : root_llr;
    end
  end

  wire [63:0] low_word  [0:LIST_SIZE-1];
  reg  [63:0] high_word [0:LIST_SIZE-1];

  wire [64*LIST_SIZE-1:0] xbar_word;
  wire [64*LIST_SIZE-1:0] next_out;
  wire [10*LIST_SIZE-1:0] next_pen;

  genvar p;
  genvar k;
  generate
    for (p = 0; p < LIST_SIZE; p = p + 1) begin : g_path
      // CROSSBAR
      reg [PW-1:0] source;
      always @(*) begin
        case (xbar_level)
          4'd4:    source = pointer[(0 * LIST_SIZE + p) * PW +: PW];
          4'd5:    source = pointer[(1 * LIST_SIZE + p) * PW +: PW];
          4'd6:    source = pointer[(2 * LIST_SIZE + p) * PW +: PW];
          4'd7:    source = pointer[(3 * LIST_SIZE + p) * PW +: PW];
          default: source = pointer[(4 * LIST_SIZE + p) * PW +: PW];
        endcase
      end
      assign xbar_word[64 * p +: 64] = xbar_root ? root_word : mem_rdata[64 * source +: 64];

      // F/G UNITS
      for (k = 0; k < 8; k = k + 1) begin : g_lane
        wire       lent = leaf_mode && k < 4;
        wire [7:0] a    = lent ? lane_a[32 * p + 8 * (k % 4) +: 8] : low_word[p][8 * k +: 8];
        wire [7:0] b    = lent ? lane_b[32 * p + 8 * (k % 4) +: 8] : high_word[p][8 * k +: 8];
        wire       u    = lent ? lane_u[4 * p + (k % 4)] : beta[8 * p + k];
        wire [7:0] f    = f_min(a, b);
        wire [7:0] g    = g_sum(a, b, u);
        assign next_out[64 * p + 8 * k +: 8] = calc_g ? g : f;
        if (k < 4) begin : g_lent
          assign lane_f[32 * p + 8 * k +: 8] = f;
          assign lane_g[32 * p + 8 * k +: 8] = g;
        end
      end

      // PENALTY, magnitudes of the negative LLRs summed in a tree
      wire [6:0] m0 = out_word[64 * p + 7]  ? out_word[64 * p +: 7]      : 7'd0;
      wire [6:0] m1 = out_word[64 * p + 15] ? out_word[64 * p + 8 +: 7]  : 7'd0;
      wire [6:0] m2 = out_word[64 * p + 23] ? out_word[64 * p + 16 +: 7] : 7'd0;
      wire [6:0] m3 = out_word[64 * p + 31] ? out_word[64 * p + 24 +: 7] : 7'd0;
      wire [6:0] m4 = out_word[64 * p + 39] ? out_word[64 * p + 32 +: 7] : 7'd0;
      wire [6:0] m5 = out_word[64 * p + 47] ? out_word[64 * p + 40 +: 7] : 7'd0;
      wire [6:0] m6 = out_word[64 * p + 55] ? out_word[64 * p + 48 +: 7] : 7'd0;
      wire [6:0] m7 = out_word[64 * p + 63] ? out_word[64 * p + 56 +: 7] : 7'd0;
      wire [7:0] pair0 = {1'b0, m0} + {1'b0, m1};
      wire [7:0] pair1 = {1'b0, m2} + {1'b0, m3};
      wire [7:0] pair2 = {1'b0, m4} + {1'b0, m5};
      wire [7:0] pair3 = {1'b0, m6} + {1'b0, m7};
      wire [8:0] quad0 = {1'b0, pair0} + {1'b0, pair1};
      wire [8:0] quad1 = {1'b0, pair2} + {1'b0, pair3};
      wire [9:0] penalty = {1'b0, quad0} + {1'b0, quad1};
      assign next_pen[10 * p +: 10] = penalty;
    end
  endgenerate

  // WORD REGISTERS
  // One gate per path keeps each gated branch to 64 flops, so it is no deeper than the free tree.
  genvar word_path;
  generate
    for (word_path = 0; word_path < LIST_SIZE; word_path = word_path + 1) begin : g_word
      wire       low_clk;
      wire       out_clk;
      reg [63:0] low_value;
      reg [63:0] out_value;

      clock_gate u_low_gate (
        .clk         (clk),
        .enable      (xbar_valid && !xbar_hi),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
      );

      clock_gate u_out_gate (
        .clk         (clk),
        .enable      (calc_valid),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
      );

      always @(posedge low_clk) begin
        low_value <= xbar_word[64 * word_path +: 64];
      end

      always @(posedge out_clk) begin
        out_value <= next_out[64 * word_path +: 64];
      end

      assign low_word[word_path]               = low_value;
      assign out_word[64 * word_path +: 64]    = out_value;
    end
  endgenerate

  integer path;
  always @(posedge clk) begin
    for (path = 0; path < LIST_SIZE; path = path + 1) begin
      high_word[path] <= xbar_word[64 * path +: 64];
    end
    node_pen <= next_pen;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      node_pen_valid <= 1'b0;
    end else begin
      node_pen_valid <= pen_valid;
    end
  end

endmodule
