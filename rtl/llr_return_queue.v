// LLR return queue at the north edge, with the in-order descriptor FIFO of the outstanding requests.
module llr_return_queue (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         descriptor_push,
  input  wire [21:0]  descriptor_in,       // {engine, half, group, lane, count, copy, last, end}
  input  wire         llr_rsp_valid,
  input  wire [95:0]  llr_rsp_data,
  output reg          return_dropped,
  output wire         beat_leaves,         // also returns the beat's credit
  output wire [7:0]   llr_valid,
  output wire [95:0]  llr_data,
  output wire         llr_desc_half,
  output wire [4:0]   llr_desc_group,
  output wire [3:0]   llr_desc_lane,
  output wire [4:0]   llr_desc_count,
  output wire [1:0]   llr_desc_copy,
  output wire         llr_desc_last,
  output wire         llr_desc_end,
  output wire [2:0]   beat_engine
);

  // DESCRIPTOR FIFO
  // One entry for every request whose beat has not yet left, whether outstanding or queued
  reg [21:0] descriptors [0:7];
  reg [2:0]  descriptor_write;
  reg [2:0]  descriptor_read;

  // BEAT QUEUE
  reg [95:0] beats [0:7];
  reg [2:0]  beat_write;
  reg [2:0]  beat_read;
  reg [3:0]  beat_count;

  reg        previous_valid;
  reg [2:0]  previous_engine;

  // REQUESTS AT THE UPSTREAM
  // The upstream samples a request two edges after its push, and its return reaches this queue through
  // the input register, so a request is awaited from the third edge after its push. A return that comes
  // earlier answers nothing and is dropped.
  reg [2:0]  push_delay;
  reg [3:0]  awaited;

  wire [21:0] head         = descriptors[descriptor_read];
  wire        outstanding  = (awaited != 4'd0);
  wire        queue_empty  = (beat_count == 4'd0);
  wire        accept       = llr_rsp_valid & outstanding & rst_n;

  // An engine writes two buffer words for each beat, so it never gets beats in two cycles in a row
  wire        engine_ready = ~previous_valid | (previous_engine != head[21:19]);

  assign beat_leaves = engine_ready & (queue_empty ? accept : 1'b1);
  wire   enqueue     = accept & ~(queue_empty & engine_ready);

  assign beat_engine    = head[21:19];
  assign llr_valid      = beat_leaves ? (8'd1 << head[21:19]) : 8'd0;
  assign llr_data       = queue_empty ? llr_rsp_data : beats[beat_read];
  assign llr_desc_half  = head[18];
  assign llr_desc_group = head[17:13];
  assign llr_desc_lane  = head[12:9];
  assign llr_desc_count = head[8:4];
  assign llr_desc_copy  = head[3:2];
  assign llr_desc_last  = head[1];
  assign llr_desc_end   = head[0];

  // POINTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      descriptor_write <= 3'd0;
      descriptor_read  <= 3'd0;
      beat_write       <= 3'd0;
      beat_read        <= 3'd0;
      beat_count       <= 4'd0;
      previous_valid   <= 1'b0;
      previous_engine  <= 3'd0;
      push_delay       <= 3'd0;
      awaited          <= 4'd0;
    end else begin
      push_delay <= {push_delay[1:0], descriptor_push};
      awaited    <= awaited + {3'd0, push_delay[2]} - {3'd0, accept};

      if (descriptor_push)
        descriptor_write <= descriptor_write + 3'd1;
      if (beat_leaves)
        descriptor_read <= descriptor_read + 3'd1;

      if (enqueue)
        beat_write <= beat_write + 3'd1;
      if (beat_leaves & ~queue_empty)
        beat_read <= beat_read + 3'd1;
      beat_count <= beat_count + {3'd0, enqueue} - {3'd0, beat_leaves & ~queue_empty};

      previous_valid  <= beat_leaves;
      previous_engine <= head[21:19];
    end
  end

  // STORAGE
  always @(posedge clk) begin
    if (descriptor_push)
      descriptors[descriptor_write] <= descriptor_in;
    if (enqueue)
      beats[beat_write] <= llr_rsp_data;
  end

  // A return with nothing outstanding, or one during reset, is dropped without a credit
  always @(posedge clk)
    return_dropped <= llr_rsp_valid & ~accept;

endmodule
