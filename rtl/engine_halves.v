// Descriptor bookkeeping of the two channel-buffer halves and the hand-over to the decoder core.
module engine_halves (
  input  wire         clk,
  input  wire         rst_n,

  // Dispatch (engine port flops)
  input  wire         dispatch_valid,
  input  wire         dispatch_half,
  input  wire [1:0]   dispatch_n_code,
  input  wire [7:0]   dispatch_k,
  input  wire [10:0]  dispatch_e,
  input  wire [1:0]   dispatch_rm,
  input  wire [63:0]  dispatch_rnti,
  input  wire [3:0]   dispatch_rnti_mask,
  input  wire [15:0]  dispatch_threshold,
  input  wire [23:0]  dispatch_tag,
  output reg  [1:0]   dispatch_free,

  input  wire         fill_done,
  input  wire         fill_done_half,

  // Decoder core
  input  wire         decoder_busy,
  output reg          start,
  output reg          start_half,
  output wire [1:0]   decode_n_code,
  output wire [7:0]   decode_k,
  output wire [10:0]  decode_e,
  output wire [1:0]   decode_rm,
  output wire [63:0]  decode_rnti,
  output wire [3:0]   decode_rnti_mask,
  output wire [15:0]  decode_threshold,
  output wire [23:0]  decode_tag,

  input  wire         header_sent,      // result header of the decoding half entered the chain stage
  input  wire         result_taken,

  input  wire         scan_en
);

  localparam [1:0] HALF_FREE     = 2'd0;
  localparam [1:0] HALF_FILLING  = 2'd1;
  localparam [1:0] HALF_FULL     = 2'd2;
  localparam [1:0] HALF_DECODING = 2'd3;

  // DESCRIPTORS
  wire [1:0]  n_code     [0:1];
  wire [7:0]  k          [0:1];
  wire [10:0] e          [0:1];
  wire [1:0]  rm         [0:1];
  wire [63:0] rnti       [0:1];
  wire [3:0]  rnti_mask  [0:1];
  wire [15:0] threshold  [0:1];
  wire [23:0] tag        [0:1];

  genvar half;
  generate
    for (half = 0; half < 2; half = half + 1) begin : g_half
      wire       half_clk;
      wire       rnti_clk;
      reg [1:0]  n_code_q;
      reg [7:0]  k_q;
      reg [10:0] e_q;
      reg [1:0]  rm_q;
      reg [63:0] rnti_q;
      reg [3:0]  rnti_mask_q;
      reg [15:0] threshold_q;
      reg [23:0] tag_q;

      // The RNTIs have a gate of their own, which keeps each gated branch to about 64 flops
      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (dispatch_valid && dispatch_half == half),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
      );

      clock_gate u_rnti_gate (
        .clk         (clk),
        .enable      (dispatch_valid && dispatch_half == half),
        .test_enable (scan_en),
        .gated_clk   (rnti_clk)
      );

      always @(posedge half_clk) begin
        n_code_q    <= dispatch_n_code;
        k_q         <= dispatch_k;
        e_q         <= dispatch_e;
        rm_q        <= dispatch_rm;
        rnti_mask_q <= dispatch_rnti_mask;
        threshold_q <= dispatch_threshold;
        tag_q       <= dispatch_tag;
      end

      always @(posedge rnti_clk) begin
        rnti_q <= dispatch_rnti;
      end

      assign n_code[half]    = n_code_q;
      assign k[half]         = k_q;
      assign e[half]         = e_q;
      assign rm[half]        = rm_q;
      assign rnti[half]      = rnti_q;
      assign rnti_mask[half] = rnti_mask_q;
      assign threshold[half] = threshold_q;
      assign tag[half]       = tag_q;
    end
  endgenerate

  // HALF STATES
  // Fills never overlap, so fills end in dispatch order and the older of two full halves is the one
  // that was not dispatched last.
  reg [1:0] state [0:1];
  reg       last_dispatched;
  reg       decoder_active;
  reg       decoding_half;

  wire full_0     = (state[0] == HALF_FULL);
  wire full_1     = (state[1] == HALF_FULL);
  wire start_next = !decoder_active && !decoder_busy && (full_0 || full_1);
  wire next_half  = (full_0 && full_1) ? !last_dispatched : full_1;

  reg [1:0] state_next [0:1];

  integer h;
  always @(*) begin
    for (h = 0; h < 2; h = h + 1) begin
      state_next[h] = state[h];
      if (dispatch_valid && dispatch_half == h[0]) begin
        state_next[h] = HALF_FILLING;
      end else if (fill_done && fill_done_half == h[0] && state[h] == HALF_FILLING) begin
        state_next[h] = HALF_FULL;
      end else if (start_next && next_half == h[0]) begin
        state_next[h] = HALF_DECODING;
      end else if (header_sent && decoding_half == h[0] && state[h] == HALF_DECODING) begin
        state_next[h] = HALF_FREE;
      end
    end
  end

  wire filling_next = (state_next[0] == HALF_FILLING) || (state_next[1] == HALF_FILLING);

  always @(posedge clk) begin
    if (!rst_n) begin
      state[0]        <= HALF_FREE;
      state[1]        <= HALF_FREE;
      last_dispatched <= 1'b0;
      decoder_active  <= 1'b0;
      start           <= 1'b0;
      dispatch_free   <= 2'b00;
    end else begin
      state[0] <= state_next[0];
      state[1] <= state_next[1];
      if (dispatch_valid) begin
        last_dispatched <= dispatch_half;
      end
      if (start_next) begin
        decoder_active <= 1'b1;
      end else if (result_taken) begin
        decoder_active <= 1'b0;
      end
      start            <= start_next;
      dispatch_free[0] <= (state_next[0] == HALF_FREE) && !filling_next;
      dispatch_free[1] <= (state_next[1] == HALF_FREE) && !filling_next;
    end
  end

  always @(posedge clk) begin
    if (start_next) begin
      start_half    <= next_half;
      decoding_half <= next_half;
    end
  end

  // DECODER FIELDS
  // The decoding half keeps its descriptor until its header has left, so these stay stable for the core.
  assign decode_n_code    = n_code[decoding_half];
  assign decode_k         = k[decoding_half];
  assign decode_e         = e[decoding_half];
  assign decode_rm        = rm[decoding_half];
  assign decode_rnti      = rnti[decoding_half];
  assign decode_rnti_mask = rnti_mask[decoding_half];
  assign decode_threshold = threshold[decoding_half];
  assign decode_tag       = tag[decoding_half];

endmodule
