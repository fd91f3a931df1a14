// Partial sums of the left siblings on the current branch, shared by pointer, and the g input words.
module partial_sum #(
  parameter LIST_SIZE = 4,
  parameter PW        = (LIST_SIZE > 4) ? 3 : (LIST_SIZE > 2) ? 2 : 1
) (
  input  wire                      clk,
  input  wire                      beta_valid,
  input  wire [4:0]                beta_word,
  input  wire [3:0]                beta_level,   // level of the left child
  input  wire [3:0]                beta_floor,   // lowest level of its right branch
  input  wire                      beta_leaf,    // the branch ends in a decoded leaf
  // Stored pointers and leaf bits are used, because the clone of the last leaf bit is applied in the
  // cycle after a g operation starts, one cycle before its first partial-sum word is formed
  input  wire [6*LIST_SIZE*PW-1:0] pointer,
  input  wire [8*LIST_SIZE-1:0]    leaf_bits,
  output reg  [8*LIST_SIZE-1:0]    beta,
  input  wire                      scan_en
);

  localparam SLOT_BITS = 248;               // levels 3 to 7, 2^l bits from offset 2^l - 8

  wire [SLOT_BITS-1:0] slot [0:LIST_SIZE-1];
  wire [8*LIST_SIZE-1:0] next_beta;

  // WORD OF EVERY SLOT AND LEVEL
  wire [40*LIST_SIZE-1:0] slot_word;        // slot s, level l at (s * 5 + l - 3) * 8

  genvar s;
  genvar level;
  generate
    for (s = 0; s < LIST_SIZE; s = s + 1) begin : g_slot
      for (level = 3; level < 8; level = level + 1) begin : g_level
        wire [4:0] index = beta_word & ((5'd1 << (level - 3)) - 5'd1);
        assign slot_word[(s * 5 + level - 3) * 8 +: 8] = slot[s][(1 << level) - 8 + 8 * index +: 8];
      end
    end
  endgenerate

  // BETA OF THE LEFT CHILD
  // A left child's sums are rebuilt word by word from the stored sums of the left siblings along its
  // rightmost branch, from the floor level up, plus the last leaf when the branch ends in one. The rebuilt
  // word is stored as well, because the right subtree overwrites the levels below.

  genvar p;
  generate
    for (p = 0; p < LIST_SIZE; p = p + 1) begin : g_path
      wire [7:0] u = leaf_bits[8 * p +: 8];

      // Partial sums of a decoded leaf, x(c) = xor of u(r) over r covering c
      wire [7:0] leaf_beta;
      assign leaf_beta[0] = ^u;
      assign leaf_beta[1] = u[1] ^ u[3] ^ u[5] ^ u[7];
      assign leaf_beta[2] = u[2] ^ u[3] ^ u[6] ^ u[7];
      assign leaf_beta[3] = u[3] ^ u[7];
      assign leaf_beta[4] = u[4] ^ u[5] ^ u[6] ^ u[7];
      assign leaf_beta[5] = u[5] ^ u[7];
      assign leaf_beta[6] = u[6] ^ u[7];
      assign leaf_beta[7] = u[7];

      reg [7:0] word;
      integer   l;
      always @(*) begin
        word = beta_leaf ? leaf_beta : 8'd0;
        for (l = 3; l < 8; l = l + 1) begin
          if (l >= beta_floor && l < beta_level && !beta_word[l - 3]) begin
            word = word ^ slot_word[(pointer[((l - 3) * LIST_SIZE + p) * PW +: PW] * 5 + l - 3) * 8 +: 8];
          end
        end
      end

      assign next_beta[8 * p +: 8] = word;
    end
  endgenerate

  // SLOTS
  // Each level and word has its own clock gate, shared by the paths. The new sums go to the path's own
  // slot, and the pointer table points the level at it.
  always @(posedge clk) begin
    beta <= next_beta;
  end

  genvar word_index;
  generate
    for (level = 3; level < 8; level = level + 1) begin : g_store_level
      for (word_index = 0; word_index < (1 << (level - 3)); word_index = word_index + 1) begin : g_word
        wire                   word_clk;
        reg [8*LIST_SIZE-1:0] sums;

        clock_gate u_clock_gate (
          .clk         (clk),
          .enable      (beta_valid && beta_level == level && beta_word[3:0] == word_index),
          .test_enable (scan_en),
          .gated_clk   (word_clk)
        );

        always @(posedge word_clk) begin
          sums <= next_beta;
        end

        for (s = 0; s < LIST_SIZE; s = s + 1) begin : g_slot
          assign slot[s][(1 << level) - 8 + 8 * word_index +: 8] = sums[8 * s +: 8];
        end
      end
    end
  endgenerate

endmodule
