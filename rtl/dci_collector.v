// DCI collector, which turns result packets from the end of the chain into DCI output packets.
module dci_collector (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // End of the result chain
  input  wire        chain_valid,
  input  wire        chain_last,
  input  wire [63:0] chain_data,
  output reg         chain_stop,

  // Slot
  input  wire        slot_start,
  input  wire        list_done,
  input  wire [8:0]  list_count,
  input  wire        list_overflow,
  input  wire [27:0] slot_numbers,      // SLOT_NUMBER of carrier c in bits 7c+6:7c

  // DCI output
  output reg         dci_valid,
  input  wire        dci_ready,
  output reg  [63:0] dci_data,
  output reg         dci_last,

  // Status
  output reg         cycles_valid,
  output reg  [2:0]  cycles_engine,
  output reg  [10:0] cycles_value,
  output reg         slot_done_taken,
  output reg         slot_done_overflow
);

  // Stop the last engine once three beats are held. An engine that launches from the cycle after its
  // port flop takes the stop sends at most three more beats, so the eight entries leave room for an
  // engine that reacts up to two cycles later still.
  localparam STOP_LEVEL = 3;

  // CHAIN INPUT
  reg        input_valid;
  reg        input_last;
  reg [63:0] input_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= chain_valid;
    end
  end

  always @(posedge clk) begin
    input_last <= chain_last;
    input_data <= chain_data;
  end

  // FIFO
  wire        head_valid;
  wire [64:0] head;
  wire [3:0]  fifo_count;
  wire        pop;

  result_fifo #(
    .WIDTH      (65),
    .DEPTH_LOG2 (3)
  ) u_result_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (input_valid),
    .push_data  ({input_last, input_data}),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head),
    .count      (fifo_count)
  );

  wire [4:0] held_beats = {1'b0, fifo_count} + {4'd0, input_valid};

  always @(posedge clk) begin
    if (!rst_n) begin
      chain_stop <= 1'b0;
    end else begin
      chain_stop <= (held_beats >= STOP_LEVEL);
    end
  end

  // RESULT HEADER FIELDS
  wire        head_last     = head[64];
  wire [63:0] head_data     = head[63:0];
  wire        head_detected = head_data[59];
  wire [1:0]  head_rnti     = head_data[58:57];
  wire [7:0]  head_payload_size = head_data[54:47];
  wire [2:0]  head_engine   = head_data[46:44];
  wire [10:0] head_cycles   = head_data[43:33];
  wire [1:0]  tag_carrier   = head_data[23:22];
  wire [1:0]  tag_search_space = head_data[21:20];
  wire [2:0]  tag_level     = head_data[19:17];
  wire [2:0]  tag_candidate = head_data[16:14];
  wire        tag_size      = head_data[13];
  wire [6:0]  tag_first_cce = head_data[12:6];

  wire [6:0] slot_number = slot_numbers[tag_carrier*7 +: 7];

  wire [63:0] dci_header = {1'b0, 3'd1, tag_carrier, tag_search_space, tag_level, tag_candidate, tag_size,
                            tag_first_cce, head_rnti, head_payload_size, head_engine, head_cycles,
                            slot_number, 11'd0};

  // SLOT ACCOUNTING
  reg       marker_pending;
  reg       in_packet;                   // payload beats of a DCI are being forwarded
  reg       slot_active;
  reg       list_restarted;              // list_done seen low since the slot start
  reg [8:0] ended_count;
  reg [8:0] ended_count_plus_one;        // ended_count + 1, kept in a register of its own
  reg [8:0] sent_count;
  reg [8:0] sent_count_plus_one;         // sent_count + 1, likewise
  reg       output_is_slot_done;

  wire slot_done_ready = slot_active & list_restarted & list_done & (ended_count == list_count) & ~in_packet;

  wire [63:0] slot_done_beat = {1'b0, 3'd2, ended_count, sent_count, list_overflow, 41'd0};
  wire [63:0] marker_beat    = {1'b1, 63'd0};

  // OUTPUT SELECTION
  // Headers of decodings without a DCI are dropped whether or not the output is free. The choice of the
  // next beat depends on registers only, and dci_ready joins it last, through output_free: dci_ready has
  // 45% of the period left after its input budget (timing report of top run T4, where the choice and the
  // counters below were built after it).
  wire output_free  = ~dci_valid | dci_ready;
  wire header_ready = head_valid & ~in_packet;

  wire pick_marker    = marker_pending;
  wire pick_payload   = ~marker_pending & in_packet & head_valid;
  wire pick_slot_done = ~marker_pending & slot_done_ready;
  wire pick_header    = ~marker_pending & ~slot_done_ready & header_ready & head_detected;

  wire send_marker    = output_free & pick_marker;
  wire send_payload   = output_free & pick_payload;
  wire send_slot_done = output_free & pick_slot_done;
  wire send_header    = output_free & pick_header;
  wire drop_header    = header_ready & ~head_detected;
  wire header_taken   = send_header | drop_header;

  assign pop = send_payload | header_taken;

  always @(posedge clk) begin
    if (!rst_n) begin
      dci_valid <= 1'b0;
      dci_data <= 64'd0;
      dci_last <= 1'b0;
      output_is_slot_done <= 1'b0;
    end else if (output_free) begin
      dci_valid <= pick_marker | pick_payload | pick_slot_done | pick_header;
      output_is_slot_done <= pick_slot_done;
      if (pick_marker) begin
        dci_data <= marker_beat;
        dci_last <= 1'b1;
      end else if (pick_payload) begin
        dci_data <= head_data;
        dci_last <= head_last;
      end else if (pick_slot_done) begin
        dci_data <= slot_done_beat;
        dci_last <= 1'b1;
      end else if (pick_header) begin
        dci_data <= dci_header;
        dci_last <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      marker_pending <= 1'b1;
      in_packet <= 1'b0;
    end else begin
      if (send_marker) begin
        marker_pending <= 1'b0;
      end
      if (send_header) begin
        in_packet <= 1'b1;
      end else if (send_payload && head_last) begin
        in_packet <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      list_restarted <= 1'b0;
      ended_count <= 9'd0;
      ended_count_plus_one <= 9'd1;
      sent_count <= 9'd0;
      sent_count_plus_one <= 9'd1;
    end else if (slot_start) begin
      slot_active <= 1'b1;
      list_restarted <= 1'b0;
      ended_count <= 9'd0;
      ended_count_plus_one <= 9'd1;
      sent_count <= 9'd0;
      sent_count_plus_one <= 9'd1;
    end else begin
      if (send_slot_done) begin
        slot_active <= 1'b0;
      end
      if (!list_done) begin
        list_restarted <= 1'b1;
      end
      if (header_taken) begin
        ended_count <= ended_count_plus_one;
        ended_count_plus_one <= ended_count_plus_one + 9'd1;
      end
      if (send_header) begin
        sent_count <= sent_count_plus_one;
        sent_count_plus_one <= sent_count_plus_one + 9'd1;
      end
    end
  end

  // STATUS UPDATES
  always @(posedge clk) begin
    if (!rst_n) begin
      cycles_valid <= 1'b0;
      slot_done_taken <= 1'b0;
    end else begin
      cycles_valid <= header_taken;
      slot_done_taken <= dci_valid & dci_ready & output_is_slot_done;
    end
  end

  always @(posedge clk) begin
    cycles_engine <= head_engine;
    cycles_value <= head_cycles;
    slot_done_overflow <= dci_data[41];
  end

endmodule
