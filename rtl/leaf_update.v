// Leaf LLRs of the size-8 nodes down to the bit decisions, per path in registers.
module leaf_update #(
  parameter LIST_SIZE = 4,
  parameter PW        = (LIST_SIZE > 4) ? 3 : (LIST_SIZE > 2) ? 2 : 1
) (
  input  wire                      clk,
  input  wire                      leaf_active_next,
  input  wire [4:0]                leaf_step_next,
  input  wire [2:0]                step_bit,
  input  wire [64*LIST_SIZE-1:0]   out_word,     // size-8 node LLRs from the update stage
  input  wire                      slot_write,
  input  wire [PW*LIST_SIZE-1:0]   slot_ptr,     // stored pointers of level 3, read only at G3 when no clone is pending
  input  wire [LIST_SIZE*LIST_SIZE-1:0] perm_parent,
  input  wire [LIST_SIZE-1:0]      perm_bit,
  input  wire [2:0]                perm_bitpos,
  output wire [8*LIST_SIZE-1:0]    lambda,
  output wire [8*LIST_SIZE-1:0]    bits_stored,

  // Lanes 0 to 3 of the update stage, lent to the leaf
  output wire [32*LIST_SIZE-1:0]   lane_a,
  output wire [32*LIST_SIZE-1:0]   lane_b,
  output wire [4*LIST_SIZE-1:0]    lane_u,
  input  wire [32*LIST_SIZE-1:0]   lane_f,
  input  wire [32*LIST_SIZE-1:0]   lane_g,
  input  wire                      scan_en
);

  // Steps between the decisions
  localparam STEP_L0 = 5'd0;
  localparam STEP_L1 = 5'd1;
  localparam STEP_L2 = 5'd2;
  localparam STEP_G1 = 5'd5;
  localparam STEP_L3 = 5'd6;
  localparam STEP_G3 = 5'd10;                // after a pause, so no sort reorders the pointers it reads
  localparam STEP_L4 = 5'd11;
  localparam STEP_L5 = 5'd12;
  localparam STEP_G5 = 5'd15;
  localparam STEP_L6 = 5'd16;

  localparam STATE_BITS = 32 + 16 + 8 + 8 + 8 + 8;

  // STORAGE
  wire [63:0] slot     [0:LIST_SIZE-1];    // size-8 node LLRs, shared by pointer
  reg [31:0] alpha4    [0:LIST_SIZE-1];
  reg [15:0] alpha2    [0:LIST_SIZE-1];
  reg [7:0]  lam       [0:LIST_SIZE-1];    // LLR of an even bit
  reg [7:0]  lam_plus  [0:LIST_SIZE-1];    // LLR of the odd bit after a 0
  reg [7:0]  lam_minus [0:LIST_SIZE-1];    // LLR of the odd bit after a 1
  reg [7:0]  bits      [0:LIST_SIZE-1];

  wire [STATE_BITS*LIST_SIZE-1:0] next_state;

  genvar slot_path;
  generate
    for (slot_path = 0; slot_path < LIST_SIZE; slot_path = slot_path + 1) begin : g_slot
      wire       slot_clk;
      reg [63:0] value;

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_write),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        value <= out_word[64 * slot_path +: 64];
      end

      assign slot[slot_path] = value;
    end
  endgenerate

  integer path;

  // Step classes, decoded a cycle ahead and kept per path to keep the select fanout short
  wire [5:0] next_class;
  assign next_class[0] = leaf_active_next && leaf_step_next == STEP_L0;
  assign next_class[1] = leaf_active_next && (leaf_step_next == STEP_L1 || leaf_step_next == STEP_L4);
  assign next_class[2] = leaf_active_next && (leaf_step_next == STEP_L2 || leaf_step_next == STEP_L3 ||
                                              leaf_step_next == STEP_L5 || leaf_step_next == STEP_L6);
  assign next_class[3] = leaf_active_next && leaf_step_next == STEP_G1;
  assign next_class[4] = leaf_active_next && leaf_step_next == STEP_G5;
  assign next_class[5] = leaf_active_next && leaf_step_next == STEP_G3;

  genvar p;
  generate
    for (p = 0; p < LIST_SIZE; p = p + 1) begin : g_path
      reg  [5:0] step_class;
      always @(posedge clk) begin
        step_class <= next_class;
      end
      wire is_l0    = step_class[0];
      wire is_l14   = step_class[1];
      wire is_lam   = step_class[2];
      wire is_g1    = step_class[3];
      wire is_g5    = step_class[4];
      wire is_g3    = step_class[5];

      // VIEW
      // alpha2 and the even-bit LLR are always rewritten before a sort can reorder the paths
      reg  [31:0] v_alpha4;
      reg  [7:0]  v_lam_plus;
      reg  [7:0]  v_lam_minus;
      reg  [7:0]  v_bits;
      integer     source;
      always @(*) begin
        v_alpha4    = 32'd0;
        v_lam_plus  = 8'd0;
        v_lam_minus = 8'd0;
        v_bits      = {7'd0, perm_bit[p]} << perm_bitpos;
        for (source = 0; source < LIST_SIZE; source = source + 1) begin
          if (perm_parent[p * LIST_SIZE + source]) begin
            v_alpha4    = v_alpha4 | alpha4[source];
            v_lam_plus  = v_lam_plus | lam_plus[source];
            v_lam_minus = v_lam_minus | lam_minus[source];
            v_bits      = v_bits | bits[source];
          end
        end
      end
      wire [15:0] own_alpha2  = alpha2[p];
      wire [7:0]  own_lam     = lam[p];
      wire [63:0] v_alpha8    = slot[slot_ptr[p * PW +: PW]];
      wire [63:0] fresh       = out_word[64 * p +: 64];

      // Decision LLR of the current bit
      wire prior = v_bits[step_bit - 3'd1];
      assign lambda[8 * p +: 8]    = step_bit[0] ? (prior ? v_lam_minus : v_lam_plus) : own_lam;
      assign bits_stored[8 * p +: 8] = bits[p];

      // LANE OPERANDS
      reg [7:0] a0, b0, a1, b1, a2, b2, a3, b3;
      reg [3:0] u;
      always @(*) begin
        a0 = v_alpha8[7:0];   b0 = v_alpha8[39:32];
        a1 = v_alpha8[15:8];  b1 = v_alpha8[47:40];
        a2 = v_alpha8[23:16]; b2 = v_alpha8[55:48];
        a3 = v_alpha8[31:24]; b3 = v_alpha8[63:56];
        u  = {v_bits[3], v_bits[2] ^ v_bits[3], v_bits[1] ^ v_bits[3], ^v_bits[3:0]};
        if (is_l0) begin
          a0 = fresh[7:0];   b0 = fresh[39:32];
          a1 = fresh[15:8];  b1 = fresh[47:40];
          a2 = fresh[23:16]; b2 = fresh[55:48];
          a3 = fresh[31:24]; b3 = fresh[63:56];
        end
        if (is_l14 || is_g1 || is_g5) begin
          a0 = v_alpha4[7:0];  b0 = v_alpha4[23:16];
          a1 = v_alpha4[15:8]; b1 = v_alpha4[31:24];
        end
        if (is_g1) begin
          u = {2'b00, v_bits[1], v_bits[0] ^ v_bits[1]};
        end
        if (is_g5) begin
          u = {2'b00, v_bits[5], v_bits[4] ^ v_bits[5]};
        end
        if (is_lam) begin
          a0 = own_alpha2[7:0]; b0 = own_alpha2[15:8];
          a1 = own_alpha2[7:0]; b1 = own_alpha2[15:8];
          u  = 4'b0010;
        end
      end

      assign lane_a[32 * p +: 32] = {a3, a2, a1, a0};
      assign lane_b[32 * p +: 32] = {b3, b2, b1, b0};
      assign lane_u[4 * p +: 4]   = u;

      wire [7:0] f0 = lane_f[32 * p +: 8];
      wire [7:0] f1 = lane_f[32 * p + 8 +: 8];
      wire [7:0] f2 = lane_f[32 * p + 16 +: 8];
      wire [7:0] f3 = lane_f[32 * p + 24 +: 8];
      wire [7:0] g0 = lane_g[32 * p +: 8];
      wire [7:0] g1 = lane_g[32 * p + 8 +: 8];
      wire [7:0] g2 = lane_g[32 * p + 16 +: 8];
      wire [7:0] g3 = lane_g[32 * p + 24 +: 8];

      // NEXT STATE
      reg [31:0] next_alpha4;
      reg [15:0] next_alpha2;
      reg [7:0]  next_lam;
      reg [7:0]  next_lam_plus;
      reg [7:0]  next_lam_minus;
      reg [7:0]  next_bits;
      always @(*) begin
        next_alpha4    = v_alpha4;
        next_alpha2    = own_alpha2;
        next_lam       = own_lam;
        next_lam_plus  = v_lam_plus;
        next_lam_minus = v_lam_minus;
        next_bits      = v_bits;
        if (is_l0) begin
          next_alpha4 = {f3, f2, f1, f0};
          next_bits   = 8'd0;
        end
        if (is_l14) begin
          next_alpha2 = {f1, f0};
        end
        if (is_lam) begin
          next_lam       = f0;
          next_lam_plus  = g0;
          next_lam_minus = g1;
        end
        if (is_g1 || is_g5) begin
          next_alpha2 = {g1, g0};
        end
        if (is_g3) begin
          next_alpha4 = {g3, g2, g1, g0};
        end
      end

      assign next_state[STATE_BITS * p +: STATE_BITS] = {next_alpha4, next_alpha2, next_lam, next_lam_plus,
                                                         next_lam_minus, next_bits};
    end
  endgenerate

  always @(posedge clk) begin
    for (path = 0; path < LIST_SIZE; path = path + 1) begin
      {alpha4[path], alpha2[path], lam[path], lam_plus[path], lam_minus[path], bits[path]} <=
        next_state[STATE_BITS * path +: STATE_BITS];
    end
  end

endmodule
