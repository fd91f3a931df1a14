// Result chain hop: forwards whole packets from the previous engine and inserts the engine's own.
module chain_stage (
  input  wire        clk,
  input  wire        rst_n,

  // Previous hop (engine ports)
  input  wire        chain_in_valid,
  input  wire        chain_in_last,
  input  wire [63:0] chain_in_data,
  output reg         chain_in_stop,

  // Next hop (engine ports)
  output reg         chain_out_valid,
  output reg         chain_out_last,
  output reg  [63:0] chain_out_data,
  input  wire        chain_out_stop,

  // Local packet
  input  wire        local_valid,
  input  wire        local_last,
  input  wire [63:0] local_data,
  output wire        local_accept,

  input  wire        scan_en
);

  // Once the stop register rises, up to three more beats are written here: they were launched before the
  // previous hop saw the stop through its port flop. Stopping at two held beats therefore fills at most
  // five entries, and the sixth is margin.
  localparam DEPTH      = 6;
  localparam STOP_LEVEL = 2;

  // PORT FLOPS
  reg        in_valid;
  reg        in_last;
  reg [63:0] in_data;
  reg        out_stop;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      out_stop <= 1'b1;
    end else begin
      in_valid <= chain_in_valid;
      out_stop <= chain_out_stop;
    end
  end

  always @(posedge clk) begin
    in_last <= chain_in_last;
    in_data <= chain_in_data;
  end

  // UPSTREAM FIFO
  wire [64:0] entries [0:DEPTH-1];
  reg [2:0]  write_pointer;
  reg [2:0]  read_pointer;
  reg [2:0]  count;

  wire        upstream_valid = (count != 3'd0);
  wire [64:0] upstream_head  = entries[read_pointer];
  wire        pop;

  wire [2:0]  count_next = count + {2'd0, in_valid} - {2'd0, pop};

  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      wire       entry_clk;
      reg [64:0] value;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (in_valid && write_pointer == entry),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        value <= {in_last, in_data};
      end

      assign entries[entry] = value;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 3'd0;
      chain_in_stop <= 1'b1;
    end else begin
      if (in_valid) begin
        write_pointer <= (write_pointer == DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
      end
      count         <= count_next;
      chain_in_stop <= (count_next >= STOP_LEVEL);
    end
  end

  // PACKET ARBITRATION
  // At a packet boundary with both sides waiting, the side that did not send the previous packet goes
  // first, so neither starves.
  reg in_packet;
  reg packet_local;
  reg previous_local;

  wire choose_local = in_packet ? packet_local : (local_valid && (!upstream_valid || !previous_local));
  wire beat_valid   = choose_local ? local_valid : upstream_valid;
  wire beat_last    = choose_local ? local_last : upstream_head[64];
  wire launch       = beat_valid && !out_stop;

  assign pop          = launch && !choose_local;
  assign local_accept = launch && choose_local;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_packet       <= 1'b0;
      packet_local    <= 1'b0;
      previous_local  <= 1'b0;
      chain_out_valid <= 1'b0;
    end else begin
      chain_out_valid <= launch;
      if (launch) begin
        in_packet    <= !beat_last;
        packet_local <= choose_local;
        if (beat_last) begin
          previous_local <= choose_local;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (launch) begin
      chain_out_last <= beat_last;
      chain_out_data <= choose_local ? local_data : upstream_head[63:0];
    end
  end

endmodule
