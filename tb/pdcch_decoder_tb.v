`timescale 1ns / 1ps

module pdcch_decoder_tb;

  // CLOCK

  real period_ns;
  reg  clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.01725;
    end
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  integer cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT

  reg         rst_n;
  wire        llr_req_valid;
  wire [15:0] llr_req_addr;
  reg         llr_rsp_valid = 1'b0;
  reg  [95:0] llr_rsp_data = 96'd0;
  wire        dci_valid;
  reg         dci_ready = 1'b0;
  wire [63:0] dci_data;
  wire        dci_last;
  reg         axi_aclken = 1'b0;
  reg         axi_aresetn;
  reg         axi_awvalid;
  wire        axi_awready;
  reg  [15:0] axi_awaddr;
  reg         axi_wvalid;
  wire        axi_wready;
  reg  [31:0] axi_wdata;
  reg  [3:0]  axi_wstrb;
  wire        axi_bvalid;
  reg         axi_bready;
  wire [1:0]  axi_bresp;
  reg         axi_arvalid;
  wire        axi_arready;
  reg  [15:0] axi_araddr;
  wire        axi_rvalid;
  reg         axi_rready;
  wire [31:0] axi_rdata;
  wire [1:0]  axi_rresp;
  reg         scan_en;
  reg         scan_mode;
  reg  [17:0] scan_in;
  wire [17:0] scan_out;

  pdcch_decoder dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .llr_req_valid (llr_req_valid),
    .llr_req_addr  (llr_req_addr),
    .llr_rsp_valid (llr_rsp_valid),
    .llr_rsp_data  (llr_rsp_data),
    .dci_valid     (dci_valid),
    .dci_ready     (dci_ready),
    .dci_data      (dci_data),
    .dci_last      (dci_last),
    .axi_aclken    (axi_aclken),
    .axi_aresetn   (axi_aresetn),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CONSTANTS

  localparam [15:0] REG_ID             = 16'h0000;
  localparam [15:0] REG_CONTROL        = 16'h0004;
  localparam [15:0] REG_STATUS         = 16'h0008;
  localparam [15:0] REG_ERROR          = 16'h000C;
  localparam [15:0] REG_THRESHOLD      = 16'h0010;
  localparam [15:0] REG_CARRIER_ENABLE = 16'h0014;
  localparam [15:0] REG_DROP_COUNT     = 16'h0018;
  localparam [31:0] ID_VALUE           = 32'h5044_4343;

  localparam [1:0] OKAY   = 2'd0;
  localparam [1:0] SLVERR = 2'd2;

  localparam [63:0] RESET_MARKER  = 64'h8000_0000_0000_0000;
  localparam [63:0] TIMING_FIELDS = 64'h0000_0000_FFFC_0000;  // engine and decode cycles of a DCI header
  localparam [63:0] EMPTY_SLOT    = 64'h2000_0000_0000_0000;

  localparam RETURN_TIME     = 40;   // upstream worst return time T
  localparam CREDITS         = 8;
  localparam CORE_RESET_MIN  = 48;
  localparam AXI_RESET_MIN   = 16;   // 8 AXI cycles
  localparam AXI_TIMEOUT     = 4000;
  localparam MAX_BEATS       = 4096;
  localparam MAX_PACKETS     = 1024;
  localparam MAX_WRITES      = 1024;
  localparam MAX_HEADERS     = 64;    // per engine and slot

  localparam UPSTREAM_RANDOM = 0;
  localparam UPSTREAM_BURST  = 1;
  localparam UPSTREAM_MIXED  = 2;

  localparam READY_HIGH      = 0;
  localparam READY_RANDOM    = 1;
  localparam READY_STRETCHES = 2;
  localparam READY_LOW       = 3;
  localparam READY_CUT       = 4;

  localparam RESET_CORE = 1;
  localparam RESET_AXI  = 2;
  localparam RESET_BOTH = 3;

  // RUN CONTROL

  string  test_name;
  string  case_root;
  string  extra_root;                      // cases that the bench adds to the generated set
  string  schedule_path;                   // decode cycles of the model's node schedule, by AL code and A
  reg [11:0] schedule_cycles [0:5*256-1];
  integer seed;
  integer axi_phase;
  integer watchdog_cycles = 150000;
  reg     bench_started = 1'b0;
  reg     show_packets = 1'b0;

  task automatic fail(input string reason);
    begin
      $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
      $finish;
    end
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    end
  end

  // AXI CLOCK ENABLE

  // High in every other core cycle, the one that ends on a rising edge of the system's AXI clock
  always @(posedge clk) begin
    axi_aclken <= ((cycle + axi_phase) % 2) == 1;
  end

  // UPSTREAM DEMODULATOR

  reg  [7:0]  llr_image [0:65535];
  reg  [15:0] request_address [0:15];
  integer     request_cycle [0:15];
  integer     request_ready [0:15];
  integer     request_head = 0;
  integer     request_tail = 0;
  integer     burst_release = -1;
  reg         bursting = 1'b0;
  integer     spurious_sent = 0;
  integer     returns_sent = 0;
  integer     upstream_mode = UPSTREAM_MIXED;
  integer     latency_min = 1;
  integer     latency_max = RETURN_TIME;
  integer     spurious_requested = 0;
  integer     stray_cycle = -1;         // edge at which one stray return is sampled
  integer     stray_odds = 0;           // a stray at one idle edge in stray_odds, 0 for none
  integer     strays_sent = 0;
  integer     first_request_cycle = -1;

  function automatic [95:0] llr_beat(input [15:0] address);
    integer j;
    reg [15:0] index;
    begin
      for (j = 0; j < 16; j = j + 1) begin
        index = address + j[15:0];
        llr_beat[6 * j +: 6] = llr_image[index][5:0];
      end
    end
  endfunction

  always @(posedge clk) begin : upstream
    integer slot;
    reg     send;
    reg     stray_due;

    llr_rsp_valid <= 1'b0;
    if (bench_started) begin

      // Request
      if (llr_req_valid) begin
        if (first_request_cycle < 0) begin
          first_request_cycle = cycle;
        end
        slot = request_tail % 16;
        request_address[slot] = llr_req_addr;
        request_cycle[slot] = cycle;
        request_ready[slot] = cycle + $urandom_range(latency_max, latency_min);
        request_tail = request_tail + 1;
        if (sweep_active) begin
          check_sweep_request(llr_req_addr);
        end
        if (request_tail - request_head > CREDITS) begin
          fail($sformatf("%0d LLR requests outstanding, more than the %0d credits", request_tail - request_head, CREDITS));
        end
      end

      // Batch choice
      if (request_head != request_tail && burst_release < 0) begin
        slot = request_head % 16;
        bursting = (upstream_mode == UPSTREAM_BURST) || (upstream_mode == UPSTREAM_MIXED && $urandom_range(2, 0) == 0);
        burst_release = bursting ? request_cycle[slot] + $urandom_range(RETURN_TIME, RETURN_TIME / 2) : 0;
      end

      // Stray for the next edge, which must find nothing outstanding. A request sampled at that same
      // edge is not yet outstanding.
      stray_due = cycle + 1 == stray_cycle;
      if (stray_due && request_head != request_tail) begin
        fail($sformatf("stray return for cycle %0d would meet an outstanding LLR request", stray_cycle));
      end
      if (stray_odds > 0 && request_head == request_tail) begin
        if ($urandom_range(stray_odds - 1, 0) == 0) begin
          stray_due = 1'b1;
        end
      end

      // Return for the next edge, in request order
      send = 1'b0;
      if (request_head != request_tail) begin
        slot = request_head % 16;
        if (bursting) begin
          send = (cycle + 1 >= burst_release) && (cycle + 1 > request_cycle[slot]);
        end else begin
          send = cycle + 1 >= request_ready[slot];
        end
      end
      if (send) begin
        if (cycle + 1 - request_cycle[slot] > RETURN_TIME) begin
          fail("upstream model exceeded its own return time");
        end
        llr_rsp_valid <= 1'b1;
        llr_rsp_data <= llr_beat(request_address[slot]);
        request_head = request_head + 1;
        returns_sent = returns_sent + 1;
        if (request_head == request_tail || (!bursting && $urandom_range(31, 0) == 0)) begin
          burst_release = -1;
        end
      end else if (request_head == request_tail && spurious_sent < spurious_requested) begin
        llr_rsp_valid <= 1'b1;
        llr_rsp_data <= {$urandom, $urandom, $urandom};
        spurious_sent = spurious_sent + 1;
      end else if (request_head == request_tail && stray_due) begin
        llr_rsp_valid <= 1'b1;
        llr_rsp_data <= {$urandom, $urandom, $urandom};
        strays_sent = strays_sent + 1;
      end
    end
  end

  // HASHING SWEEP STATE

  reg     sweep_active = 1'b0;
  integer sweep_base [0:11];       // CORESET of carrier c, index p at entry 3c + p
  integer sweep_blocks [0:11];     // N_RB
  integer sweep_duration [0:11];
  integer sweep_cce [0:11];        // first CCE the hashing gives for the search space on that CORESET
  integer sweep_slot [0:3];
  integer region_requests [0:11];

  task automatic check_sweep_request(input [15:0] address);
    integer region;
    integer symbol;
    integer low;
    integer high;
    reg     in_candidate;
    begin
      region = address / 2048;
      if (region > 11 || address - sweep_base[region] >= sweep_blocks[region] * sweep_duration[region] * 18) begin
        fail($sformatf("LLR request at %04h outside every CORESET of the hashing sweep", address));
      end
      in_candidate = 1'b0;
      for (symbol = 0; symbol < sweep_duration[region]; symbol = symbol + 1) begin
        low = sweep_base[region] + (symbol * sweep_blocks[region] + 6 * sweep_cce[region] / sweep_duration[region]) * 18;
        high = sweep_base[region] + (symbol * sweep_blocks[region] + (6 * sweep_cce[region] + 5) / sweep_duration[region]) * 18 + 17;
        if (address >= low && address <= high) begin
          in_candidate = 1'b1;
        end
      end
      if (!in_candidate) begin
        fail($sformatf("LLR request at %04h is not in CCE %0d of carrier %0d CORESET %0d (slot %0d)",
                       address, sweep_cce[region], region / 3, region % 3, sweep_slot[region / 3]));
      end
      region_requests[region] = region_requests[region] + 1;
    end
  endtask

  // EXPECTED OUTPUT OF THE SLOT

  reg  [63:0] expect_beat [0:MAX_BEATS-1];
  integer     expect_first [0:MAX_PACKETS-1];
  integer     expect_length [0:MAX_PACKETS-1];
  integer     expect_packets = 0;
  reg  [63:0] expect_slot_done = EMPTY_SLOT;
  reg  [47:0] register_write [0:MAX_WRITES-1];
  integer     register_writes = 0;
  string      case_name = "";

  // SLOT ACCOUNTING

  integer slots_started = 0;    // written by the test
  integer slots_abandoned = 0;  // written by the test at the end of a core reset
  integer slots_done = 0;       // written by the receiver
  integer slot_start_cycle = 0;
  integer slot_done_cycle = 0;
  reg [63:0] slot_done_beat = 64'd0;

  // DCI RECEIVER

  integer    ready_mode = READY_LOW;
  integer    ready_stretch = 0;
  reg        ready_level = 1'b0;
  reg        cut_holding = 1'b0;
  reg [63:0] packet_beat [0:3];
  integer    packet_length = 0;
  reg        marker_expected = 1'b0;
  integer    markers_received = 0;
  reg        previous_rst_n = 1'b0;
  reg        held_valid = 1'b0;
  reg [63:0] held_data = 64'd0;
  reg        held_last = 1'b0;
  integer    receiver_slot = 0;
  reg        expect_matched [0:MAX_PACKETS-1];
  integer    dci_packets = 0;
  integer    dci_packets_total = 0;
  integer    beats_taken = 0;
  integer    header_cycles_max [0:7];
  integer    header_count [0:7];
  integer    header_cycles [0:8*MAX_HEADERS-1];  // decode cycles of each engine's headers in the slot

  function automatic string describe_packet(input integer length);
    integer b;
    begin
      describe_packet = "";
      for (b = 0; b < length; b = b + 1) begin
        describe_packet = {describe_packet, $sformatf(" %016h", packet_beat[b])};
      end
    end
  endfunction

  task automatic clear_slot_tally;
    integer i;
    begin
      for (i = 0; i < MAX_PACKETS; i = i + 1) begin
        expect_matched[i] = 1'b0;
      end
      for (i = 0; i < 8; i = i + 1) begin
        header_cycles_max[i] = 0;
        header_count[i] = 0;
      end
      dci_packets = 0;
    end
  endtask

  // The decode cycles that the model's node schedule gives for each code (model/schedule.py)
  task automatic load_schedule;
    integer file;
    integer i;
    begin
      file = $fopen(schedule_path, "r");
      if (file == 0) begin
        fail($sformatf("missing decode cycle table %s", schedule_path));
      end
      $fclose(file);
      for (i = 0; i < 5 * 256; i = i + 1) begin
        schedule_cycles[i] = 12'hFFF;
      end
      $readmemh(schedule_path, schedule_cycles);
      for (i = 0; i < 5 * 256; i = i + 1) begin
        if (schedule_cycles[i] === 12'hFFF || ^schedule_cycles[i] === 1'bx) begin
          fail($sformatf("decode cycle table %s has no entry %0d", schedule_path, i));
        end
      end
    end
  endtask

  task automatic check_dci_packet;
    integer    size;
    integer    engine;
    integer    decode_cycles;
    integer    i;
    integer    b;
    integer    found;
    integer    near;
    reg        same;
    reg [63:0] mask;
    begin
      size = packet_beat[0][39:32];
      if (packet_length != 1 + (size + 62) / 63) begin
        fail($sformatf("DCI packet with A = %0d has %0d beats:%s", size, packet_length, describe_packet(packet_length)));
      end
      if (packet_beat[0][10:0] != 11'd0) begin
        fail($sformatf("DCI header bits 10:0 not zero: %016h", packet_beat[0]));
      end
      engine = packet_beat[0][31:29];
      decode_cycles = packet_beat[0][28:18];
      if (decode_cycles == 0) begin
        fail($sformatf("DCI header reports zero decode cycles: %016h", packet_beat[0]));
      end
      // Every decoding that ends with a DCI ran to its final search, which takes the schedule's cycles
      if (packet_beat[0][55:53] > 3'd4 || schedule_cycles[256 * packet_beat[0][55:53] + size] == 12'd0) begin
        fail($sformatf("DCI header %016h names a code that the decode cycle table does not hold", packet_beat[0]));
      end else if (decode_cycles != schedule_cycles[256 * packet_beat[0][55:53] + size]) begin
        fail($sformatf("DCI header %016h reports %0d decode cycles; the node schedule gives %0d for AL %0d and A = %0d",
                       packet_beat[0], decode_cycles, schedule_cycles[256 * packet_beat[0][55:53] + size],
                       1 << packet_beat[0][55:53], size));
      end
      if (decode_cycles > header_cycles_max[engine]) begin
        header_cycles_max[engine] = decode_cycles;
      end
      if (header_count[engine] < MAX_HEADERS) begin
        header_cycles[MAX_HEADERS * engine + header_count[engine]] = decode_cycles;
      end
      header_count[engine] = header_count[engine] + 1;
      if (slots_started <= slots_done + slots_abandoned) begin
        fail($sformatf("DCI packet outside a slot:%s", describe_packet(packet_length)));
      end
      if (show_packets) begin
        $display("DCI carrier %0d ss %0d AL %0d m %0d size %0d CCE %0d RNTI %0d A %0d engine %0d cycles %0d (cycle %0d)",
                 packet_beat[0][59:58], packet_beat[0][57:56], 1 << packet_beat[0][55:53], packet_beat[0][52:50],
                 packet_beat[0][49], packet_beat[0][48:42], packet_beat[0][41:40], size, engine, decode_cycles, cycle);
      end

      if (sweep_active) begin
        if (packet_beat[0][55:50] != 6'd0 || packet_beat[0][49] || packet_beat[0][57:56] == 2'd3 || size != 12
            || packet_beat[0][48:42] != sweep_cce[3 * packet_beat[0][59:58] + packet_beat[0][57:56]]
            || packet_beat[0][17:11] != sweep_slot[packet_beat[0][59:58]]) begin
          fail($sformatf("DCI header %016h does not fit the hashing sweep", packet_beat[0]));
        end
        dci_packets = dci_packets + 1;
        dci_packets_total = dci_packets_total + 1;
      end else begin

      // Match against the unmatched expected packets
      found = -1;
      near = -1;
      for (i = 0; i < expect_packets && found < 0; i = i + 1) begin
        if (!expect_matched[i]) begin
          if (near < 0 && expect_beat[expect_first[i]][59:42] == packet_beat[0][59:42]) begin
            near = i;
          end
          if (expect_length[i] == packet_length) begin
            same = 1'b1;
            for (b = 0; b < packet_length; b = b + 1) begin
              mask = (b == 0) ? ~TIMING_FIELDS : ~64'd0;
              if ((packet_beat[b] & mask) != (expect_beat[expect_first[i] + b] & mask)) begin
                same = 1'b0;
              end
            end
            if (same) begin
              found = i;
            end
          end
        end
      end
      if (found < 0) begin
        if (near >= 0) begin
          $display("expected packet for the same candidate:");
          for (b = 0; b < expect_length[near]; b = b + 1) begin
            $display("  %016h", expect_beat[expect_first[near] + b]);
          end
        end
        fail($sformatf("case %s: unexpected DCI packet:%s", case_name, describe_packet(packet_length)));
      end
      expect_matched[found] = 1'b1;
      dci_packets = dci_packets + 1;
      dci_packets_total = dci_packets_total + 1;
      end
    end
  endtask

  task automatic check_slot_done;
    integer i;
    begin
      if (packet_length != 1) begin
        fail($sformatf("slot-done beat inside a packet:%s", describe_packet(packet_length)));
      end
      if (slots_started <= slots_done + slots_abandoned) begin
        fail($sformatf("slot-done beat outside a slot: %016h", packet_beat[0]));
      end
      if (packet_beat[0][50:42] != dci_packets[8:0]) begin
        fail($sformatf("slot-done beat %016h counts %0d DCIs, %0d were received", packet_beat[0], packet_beat[0][50:42], dci_packets));
      end
      if (sweep_active ? (packet_beat[0][62:51] != expect_slot_done[62:51] || packet_beat[0][41:0] != 42'd0)
                       : (packet_beat[0] != expect_slot_done)) begin
        fail($sformatf("case %s: slot-done beat %016h, expected %016h", case_name, packet_beat[0], expect_slot_done));
      end
      for (i = 0; i < expect_packets; i = i + 1) begin
        if (!expect_matched[i]) begin
          fail($sformatf("case %s: expected DCI packet with header %016h missing before the slot-done beat", case_name, expect_beat[expect_first[i]]));
        end
      end
      slot_done_beat = packet_beat[0];
      slot_done_cycle = cycle;
      slots_done = slots_done + 1;
    end
  endtask

  task automatic receive_beat(input [63:0] data, input last);
    begin
      beats_taken = beats_taken + 1;
      if (data[63]) begin
        if (data != RESET_MARKER || !last) begin
          fail($sformatf("malformed reset marker %016h last %0d", data, last));
        end
        if (!marker_expected) begin
          fail("reset marker without a core reset");
        end
        marker_expected = 1'b0;
        markers_received = markers_received + 1;
        packet_length = 0;
      end else begin
        if (marker_expected) begin
          fail($sformatf("first DCI beat after a core reset is %016h, not the reset marker", data));
        end
        if (packet_length == 4) begin
          fail($sformatf("packet longer than four beats:%s", describe_packet(4)));
        end
        packet_beat[packet_length] = data;
        packet_length = packet_length + 1;
        if (ready_mode == READY_CUT && packet_length == 1 && data[62:60] == 3'd1 && !last) begin
          cut_holding = 1'b1;
        end
        if (last) begin
          if (packet_beat[0][62:60] == 3'd1) begin
            check_dci_packet;
          end else if (packet_beat[0][62:60] == 3'd2) begin
            check_slot_done;
          end else begin
            fail($sformatf("packet of unknown type:%s", describe_packet(packet_length)));
          end
          packet_length = 0;
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (bench_started) begin
      if (receiver_slot != slots_started) begin
        receiver_slot = slots_started;
        clear_slot_tally;
      end

      // Handshake rules
      if (!rst_n) begin
        held_valid = 1'b0;
      end else if (held_valid) begin
        if (!dci_valid) begin
          fail($sformatf("dci_valid fell before beat %016h was taken", held_data));
        end else if (dci_data != held_data || dci_last != held_last) begin
          fail($sformatf("DCI beat changed from %016h to %016h while waiting for dci_ready", held_data, dci_data));
        end
      end
      if (rst_n && !previous_rst_n) begin
        marker_expected = 1'b1;
      end
      previous_rst_n = rst_n;

      if (dci_valid && dci_ready) begin
        receive_beat(dci_data, dci_last);
      end
      held_valid = dci_valid && !dci_ready && rst_n;
      held_data = dci_data;
      held_last = dci_last;
    end

    // Ready pattern
    if (ready_mode != READY_CUT) begin
      cut_holding = 1'b0;
    end
    if (ready_mode == READY_STRETCHES) begin
      if (ready_stretch <= 0) begin
        ready_level = !ready_level;
        ready_stretch = ready_level ? $urandom_range(200, 1) : $urandom_range(3000, 400);
      end
      ready_stretch = ready_stretch - 1;
    end
    case (ready_mode)
      READY_HIGH:      dci_ready <= bench_started;
      READY_RANDOM:    dci_ready <= bench_started && $urandom_range(3, 0) != 0;
      READY_STRETCHES: dci_ready <= bench_started && ready_level;
      READY_CUT:       dci_ready <= bench_started && !cut_holding;
      default:         dci_ready <= 1'b0;
    endcase
  end

  // AXI4-LITE MASTER

  reg     axi_write_open = 1'b0;
  reg     axi_read_open = 1'b0;
  integer axi_write_accept = 0;
  integer axi_read_accept = 0;

  task automatic axi_edge;
    begin
      @(posedge clk);
      while (!axi_aclken) begin
        @(posedge clk);
      end
    end
  endtask

  // The test thread samples at the rising edge and drives at the falling edge, because Verilator makes
  // non-blocking assignments in initial blocks blocking, and those would race with the DUT's flops

  // order: 0 address and data together, 1 address one AXI cycle ahead, 2 data ahead, -1 random
  task automatic axi_write_transfer(input [15:0] address, input [31:0] data, input [3:0] strobe, input integer order_choice,
                                    output [1:0] response, output reg completed);
    integer order;
    integer waited;
    reg     address_done;
    reg     data_done;
    reg     accepted;
    reg     running;
    reg     address_valid;
    reg     data_valid;
    reg     response_ready;
    begin
      order = (order_choice < 0) ? $urandom_range(2, 0) : order_choice;
      address_done = 1'b0;
      data_done = 1'b0;
      accepted = 1'b0;
      completed = 1'b0;
      response = 2'b11;

      axi_edge;
      @(negedge clk);
      axi_awaddr = address;
      axi_wdata = data;
      axi_wstrb = strobe;
      axi_awvalid = (order != 2);
      axi_wvalid = (order != 1);
      axi_bready = ($urandom_range(1, 0) == 1);

      waited = 0;
      running = 1'b1;
      while (running) begin
        axi_edge;
        waited = waited + 1;
        address_valid = axi_awvalid;
        data_valid = axi_wvalid;
        response_ready = axi_bready;
        if (!axi_aresetn) begin
          address_valid = 1'b0;
          data_valid = 1'b0;
          response_ready = 1'b0;
          running = 1'b0;
        end else begin
          if (axi_bvalid && !accepted) begin
            fail($sformatf("axi_bvalid before the write to %04h was accepted", address));
          end
          if (accepted && axi_bvalid && axi_bready) begin
            response = axi_bresp;
            completed = 1'b1;
            running = 1'b0;
            response_ready = 1'b0;
          end else begin
            if (axi_awvalid && axi_awready) begin
              address_done = 1'b1;
              address_valid = 1'b0;
            end
            if (axi_wvalid && axi_wready) begin
              data_done = 1'b1;
              data_valid = 1'b0;
            end
            if (order == 1 && waited == 1) begin
              data_valid = 1'b1;
            end
            if (order == 2 && waited == 1) begin
              address_valid = 1'b1;
            end
            if (address_done && data_done && !accepted) begin
              accepted = 1'b1;
              axi_write_accept = cycle;
            end
            if (accepted) begin
              response_ready = ($urandom_range(3, 0) != 0);
            end
          end
          if (waited > AXI_TIMEOUT) begin
            fail($sformatf("write to %04h not answered", address));
          end
        end
        @(negedge clk);
        axi_awvalid = address_valid;
        axi_wvalid = data_valid;
        axi_bready = response_ready;
        axi_write_open = accepted && running;
      end
    end
  endtask

  task automatic axi_read_transfer(input [15:0] address, output [31:0] data, output [1:0] response, output reg completed);
    integer waited;
    reg     accepted;
    reg     running;
    reg     address_valid;
    reg     response_ready;
    begin
      accepted = 1'b0;
      completed = 1'b0;
      response = 2'b11;
      data = 32'd0;

      axi_edge;
      @(negedge clk);
      axi_araddr = address;
      axi_arvalid = 1'b1;
      axi_rready = ($urandom_range(1, 0) == 1);

      waited = 0;
      running = 1'b1;
      while (running) begin
        axi_edge;
        waited = waited + 1;
        address_valid = axi_arvalid;
        response_ready = axi_rready;
        if (!axi_aresetn) begin
          address_valid = 1'b0;
          response_ready = 1'b0;
          running = 1'b0;
        end else begin
          if (axi_rvalid && !accepted) begin
            fail($sformatf("axi_rvalid before the read of %04h was accepted", address));
          end
          if (accepted && axi_rvalid && axi_rready) begin
            data = axi_rdata;
            response = axi_rresp;
            completed = 1'b1;
            running = 1'b0;
            response_ready = 1'b0;
          end else begin
            if (axi_arvalid && axi_arready) begin
              accepted = 1'b1;
              axi_read_accept = cycle;
              address_valid = 1'b0;
            end
            if (accepted) begin
              response_ready = ($urandom_range(3, 0) != 0);
            end
          end
          if (waited > AXI_TIMEOUT) begin
            fail($sformatf("read of %04h not answered", address));
          end
        end
        @(negedge clk);
        axi_arvalid = address_valid;
        axi_rready = response_ready;
        axi_read_open = accepted && running;
      end
    end
  endtask

  task automatic write_register(input [15:0] address, input [31:0] data, input [1:0] expected_response);
    reg [1:0] response;
    reg       completed;
    begin
      axi_write_transfer(address, data, 4'hF, -1, response, completed);
      if (!completed || response != expected_response) begin
        fail($sformatf("write %08h to %04h answered %0d, expected %0d", data, address, response, expected_response));
      end
    end
  endtask

  task automatic read_register(input [15:0] address, output [31:0] data);
    reg [1:0] response;
    reg       completed;
    begin
      axi_read_transfer(address, data, response, completed);
      if (!completed || response != OKAY) begin
        fail($sformatf("read of %04h answered %0d", address, response));
      end
    end
  endtask

  task automatic expect_register(input [15:0] address, input [31:0] mask, input [31:0] expected);
    reg [31:0] data;
    begin
      read_register(address, data);
      if ((data & mask) != (expected & mask)) begin
        fail($sformatf("register %04h reads %08h, expected %08h under mask %08h", address, data, expected, mask));
      end
    end
  endtask

  // PAIRED ACCESS

  localparam MAX_PAIRED_READS = 8;

  reg [31:0] paired_data [0:MAX_PAIRED_READS];
  reg [1:0]  paired_response [0:MAX_PAIRED_READS];
  integer    paired_accept [0:MAX_PAIRED_READS];
  integer    paired_write_accept = -1;
  reg [1:0]  paired_write_response = 2'b11;
  integer    paired_edge = -1;    // E0, the enabled edge at which the write and the first read are presented

  // A write and a read of first_address presented together at E0, then reads of next_address, each one
  // as soon as the response before it is taken. axi_rready stays low for hold AXI cycles from E0.
  task automatic paired_access(input [15:0] write_address, input [31:0] write_data, input [15:0] first_address,
                               input [15:0] next_address, input integer next_reads, input integer hold);
    integer now;
    integer edges;
    integer read_index;
    reg     address_done;
    reg     data_done;
    reg     write_done;
    reg     read_accepted;
    reg     running;
    reg     address_valid;
    reg     data_valid;
    reg     read_valid;
    begin
      paired_write_accept = -1;
      paired_write_response = 2'b11;
      paired_edge = -1;
      for (read_index = 0; read_index <= next_reads; read_index = read_index + 1) begin
        paired_accept[read_index] = -1;
        paired_data[read_index] = 32'd0;
        paired_response[read_index] = 2'b11;
      end

      // Idle port, readys high for E0
      edges = 0;
      axi_edge;
      now = cycle;
      @(negedge clk);
      while (!(axi_awready && axi_wready && axi_arready) && edges < 4) begin
        edges = edges + 1;
        axi_edge;
        now = cycle;
        @(negedge clk);
      end
      paired_edge = now + 2;
      axi_awaddr = write_address;
      axi_wdata = write_data;
      axi_wstrb = 4'hF;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      axi_araddr = first_address;
      axi_arvalid = 1'b1;
      axi_bready = 1'b1;
      axi_rready = hold == 0;

      address_done = 1'b0;
      data_done = 1'b0;
      write_done = 1'b0;
      read_accepted = 1'b0;
      read_index = 0;
      edges = 0;
      running = 1'b1;
      while (running) begin
        axi_edge;
        now = cycle;
        edges = edges + 1;
        address_valid = axi_awvalid;
        data_valid = axi_wvalid;
        read_valid = axi_arvalid;

        // Write
        if (axi_awvalid && axi_awready) begin
          address_done = 1'b1;
          address_valid = 1'b0;
        end
        if (axi_wvalid && axi_wready) begin
          data_done = 1'b1;
          data_valid = 1'b0;
        end
        if (axi_bvalid && paired_write_accept < 0) begin
          fail($sformatf("axi_bvalid before the write to %04h was accepted", write_address));
        end
        if (axi_bvalid && axi_bready && !write_done) begin
          paired_write_response = axi_bresp;
          write_done = 1'b1;
        end
        if (address_done && data_done && paired_write_accept < 0) begin
          paired_write_accept = now;
        end

        // Reads, one at a time
        if (axi_rvalid && !read_accepted) begin
          fail($sformatf("axi_rvalid before read %0d of the paired access was accepted", read_index));
        end
        if (read_accepted && axi_rvalid && axi_rready) begin
          paired_data[read_index] = axi_rdata;
          paired_response[read_index] = axi_rresp;
          read_accepted = 1'b0;
          read_index = read_index + 1;
          if (read_index <= next_reads) begin
            axi_araddr = next_address;
            read_valid = 1'b1;
          end
        end else if (axi_arvalid && axi_arready) begin
          paired_accept[read_index] = now;
          read_accepted = 1'b1;
          read_valid = 1'b0;
        end

        if (edges > AXI_TIMEOUT) begin
          fail($sformatf("paired access to %04h not finished after %0d AXI cycles", write_address, AXI_TIMEOUT));
        end
        running = !write_done || read_index <= next_reads;
        @(negedge clk);
        axi_awvalid = address_valid;
        axi_wvalid = data_valid;
        axi_arvalid = read_valid;
        axi_bready = running;
        axi_rready = running && edges >= hold;
        axi_write_open = paired_write_accept >= 0 && !write_done;
        axi_read_open = read_accepted;
      end
    end
  endtask

  // Every read accepted after the write's handshake must see the write
  task automatic check_paired_reads(input string label, input integer next_reads, input [31:0] mask, input [31:0] expected);
    integer index;
    integer wrong;
    begin
      if (paired_write_response != OKAY) begin
        fail($sformatf("%s: write answered %0d", label, paired_write_response));
      end
      wrong = 0;
      for (index = next_reads; index > 0; index = index - 1) begin
        if (paired_response[index] != OKAY || (paired_accept[index] > paired_write_accept && (paired_data[index] & mask) != (expected & mask))) begin
          wrong = index;
        end
      end
      if (wrong > 0) begin
        fail($sformatf("%s: read %0d, accepted %0d AXI cycles after the write, returned %08h response %0d, expected %08h under mask %08h",
                       label, wrong, (paired_accept[wrong] - paired_write_accept) / 2, paired_data[wrong], paired_response[wrong], expected, mask));
      end
    end
  endtask

  // PORT CHECKS

  integer    core_low_run = 0;
  integer    core_high_run = 0;
  integer    core_last_low_run = 0;
  integer    axi_low_run = 0;
  integer    axi_high_run = 0;
  integer    axi_last_low_run = 0;
  reg        previous_edge_enabled = 1'b0;
  reg [38:0] previous_axi_outputs = 39'd0;
  reg [38:0] axi_outputs;
  reg        core_quiet;
  reg        port_quiet;
  reg        axi_quiet;

  always @(posedge clk) begin
    axi_outputs = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata};
    if (!rst_n) begin
      core_low_run = core_low_run + 1;
      core_high_run = 0;
    end else begin
      if (core_high_run == 0) begin
        core_last_low_run = core_low_run;
      end
      core_high_run = core_high_run + 1;
      core_low_run = 0;
    end

    if (bench_started) begin

      // Core reset and the synchronizer delay after it
      core_quiet = core_low_run > 5 || (core_high_run > 0 && core_high_run <= 2 && core_last_low_run > 5);
      port_quiet = core_low_run > 7 || (core_high_run > 0 && core_high_run <= 2 && core_last_low_run > 7);
      if (core_quiet && llr_req_valid) begin
        fail("llr_req_valid during core reset");
      end
      if (core_quiet && dci_valid) begin
        fail("dci_valid during core reset");
      end

      // Register port, at enabled edges
      if (axi_aclken) begin
        if (!axi_aresetn) begin
          axi_low_run = axi_low_run + 1;
          axi_high_run = 0;
        end else begin
          if (axi_high_run == 0) begin
            axi_last_low_run = axi_low_run;
          end
          axi_high_run = axi_high_run + 1;
          axi_low_run = 0;
        end
        axi_quiet = axi_low_run > 3 || (axi_high_run > 0 && axi_high_run <= 2 && axi_last_low_run > 3);
        if (port_quiet && (axi_awready || axi_wready || axi_arready)) begin
          fail($sformatf("register port ready during core reset (awready %0d wready %0d arready %0d)", axi_awready, axi_wready, axi_arready));
        end
        if (axi_quiet && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)) begin
          fail("register port active during AXI reset");
        end
        if (axi_aresetn && axi_high_run > 0 && axi_bvalid && !axi_write_open) begin
          fail("axi_bvalid with no write outstanding");
        end
        if (axi_aresetn && axi_high_run > 0 && axi_rvalid && !axi_read_open) begin
          fail("axi_rvalid with no read outstanding");
        end
      end

      if (!previous_edge_enabled && axi_outputs != previous_axi_outputs) begin
        fail($sformatf("AXI outputs changed at a core edge without axi_aclken: %010h to %010h", previous_axi_outputs, axi_outputs));
      end
      if (scan_out != 18'd0) begin
        fail($sformatf("scan_out %05h in functional mode", scan_out));
      end
    end
    previous_edge_enabled = axi_aclken;
    previous_axi_outputs = axi_outputs;
  end

  // RESETS

  // Holds the chosen resets low for exactly the given numbers of core cycles. A release_enabled of 0 or 1
  // delays the core release until the first edge that sees it high has that AXI enable.
  task automatic apply_reset(input integer kind, input integer core_length, input integer axi_length, input integer release_enabled);
    integer count;
    reg     core_held;
    reg     axi_held;
    reg     release_core;
    reg     release_axi;
    begin
      core_held = (kind & RESET_CORE) != 0;
      axi_held = (kind & RESET_AXI) != 0;
      @(negedge clk);
      if (core_held) begin
        rst_n = 1'b0;
      end
      if (axi_held) begin
        axi_aresetn = 1'b0;
      end
      count = 0;
      while (core_held || axi_held) begin
        @(posedge clk);
        count = count + 1;
        release_axi = axi_held && count >= axi_length;
        release_core = core_held && count >= core_length && (release_enabled < 0 || axi_aclken != release_enabled[0]);
        @(negedge clk);
        if (release_axi) begin
          axi_aresetn = 1'b1;
          axi_held = 1'b0;
        end
        if (release_core) begin
          rst_n = 1'b1;
          core_held = 1'b0;
        end
      end
      if (kind & RESET_CORE) begin
        @(posedge clk);
        slots_abandoned = slots_started - slots_done;
      end
    end
  endtask

  task automatic wait_cycles(input integer count);
    integer i;
    begin
      for (i = 0; i < count; i = i + 1) begin
        @(posedge clk);
      end
    end
  endtask

  task automatic wait_marker;
    integer waited;
    begin
      waited = 0;
      while (marker_expected || !previous_rst_n) begin
        @(posedge clk);
        waited = waited + 1;
        if (waited > 2000) begin
          fail("no reset marker after the core reset");
        end
      end
    end
  endtask

  // CASES

  // Comment lines of the generated files start with anything but a hex digit
  function automatic reg hex_line(input string line);
    byte first;
    begin
      hex_line = 1'b0;
      if (line.len() > 0) begin
        first = line.getc(0);
        hex_line = (first >= "0" && first <= "9") || (first >= "a" && first <= "f") || (first >= "A" && first <= "F");
      end
    end
  endfunction

  task automatic load_case(input string name);
    string  path;
    string  line;
    integer file;
    integer count;
    reg [67:0] value;
    integer i;
    begin
      case_name = name;

      path = $sformatf("%s/%s/llr.hex", case_root, name);
      file = $fopen(path, "r");
      if (file == 0) begin
        fail($sformatf("missing case file %s", path));
      end
      $fclose(file);
      for (i = 0; i < 65536; i = i + 1) begin
        llr_image[i] = 8'd0;
      end
      $readmemh(path, llr_image);

      path = $sformatf("%s/%s/regs.hex", case_root, name);
      file = $fopen(path, "r");
      if (file == 0) begin
        fail($sformatf("missing case file %s", path));
      end
      register_writes = 0;
      while ($fgets(line, file) > 0) begin
        if (hex_line(line) && $sscanf(line, "%h", value) == 1) begin
          if (register_writes == MAX_WRITES) begin
            fail($sformatf("%s holds more than %0d writes", path, MAX_WRITES));
          end
          register_write[register_writes] = value[47:0];
          register_writes = register_writes + 1;
        end
      end
      $fclose(file);

      path = $sformatf("%s/%s/expect.hex", case_root, name);
      file = $fopen(path, "r");
      if (file == 0) begin
        fail($sformatf("missing case file %s", path));
      end
      count = 0;
      expect_packets = 0;
      expect_slot_done = 64'hFFFF_FFFF_FFFF_FFFF;
      expect_first[0] = 0;
      while ($fgets(line, file) > 0) begin
        if (hex_line(line) && $sscanf(line, "%h", value) == 1) begin
          if (count == MAX_BEATS || expect_packets == MAX_PACKETS) begin
            fail($sformatf("%s is too long for the bench", path));
          end
          expect_beat[count] = value[63:0];
          count = count + 1;
          if (value[64]) begin
            if (expect_beat[expect_first[expect_packets]][62:60] == 3'd2) begin
              expect_slot_done = value[63:0];
            end else begin
              expect_length[expect_packets] = count - expect_first[expect_packets];
              expect_packets = expect_packets + 1;
            end
            expect_first[expect_packets] = count;
          end
        end
      end
      $fclose(file);
      if (expect_slot_done[62:60] != 3'd2) begin
        fail($sformatf("%s has no slot-done beat", path));
      end
    end
  endtask

  task automatic load_empty_slot;
    begin
      case_name = "empty";
      register_writes = 0;
      expect_packets = 0;
      expect_slot_done = EMPTY_SLOT;
    end
  endtask

  function automatic [15:0] carrier_register(input integer carrier, input integer index);
    begin
      if (index < 3) begin
        carrier_register = 16'h0100 * (carrier + 1) + 4 * index;
      end else if (index < 12) begin
        carrier_register = 16'h0100 * (carrier + 1) + 16'h0010 + 16'h0010 * ((index - 3) / 3) + 4 * ((index - 3) % 3);
      end else begin
        carrier_register = 16'h0100 * (carrier + 1) + 16'h0040 + 16'h0010 * ((index - 12) / 2) + 4 * ((index - 12) % 2);
      end
    end
  endfunction

  function automatic [31:0] carrier_field_mask(input integer index);
    begin
      if (index == 0) begin
        carrier_field_mask = 32'h0000_007F;
      end else if (index < 3) begin
        carrier_field_mask = 32'hFFFF_FFFF;
      end else if (index < 12) begin
        case ((index - 3) % 3)
          0:       carrier_field_mask = 32'h0003_D31F;
          1:       carrier_field_mask = 32'hFFFF_01FF;
          default: carrier_field_mask = 32'h0000_FFFF;
        endcase
      end else begin
        carrier_field_mask = ((index - 12) % 2 == 0) ? 32'h0FFF_FFFF : 32'h0000_FFFF;
      end
    end
  endfunction

  task automatic clear_counters;
    integer engine;
    reg [31:0] data;
    begin
      for (engine = 0; engine < 8; engine = engine + 1) begin
        read_register(16'h0044 + 8 * engine, data);
      end
      read_register(REG_DROP_COUNT, data);
      write_register(REG_ERROR, 32'h0000_0007, OKAY);
    end
  endtask

  task automatic program_case;
    integer i;
    begin
      clear_counters;
      for (i = 0; i < register_writes; i = i + 1) begin
        write_register(register_write[i][47:32], register_write[i][31:0], OKAY);
      end
    end
  endtask

  task automatic start_slot;
    reg [31:0] status;
    begin
      slots_started = slots_started + 1;
      @(posedge clk);
      write_register(REG_CONTROL, 32'h0000_0001, OKAY);
      slot_start_cycle = axi_write_accept;
      read_register(REG_STATUS, status);
      if (!status[0] && slots_done + slots_abandoned < slots_started) begin
        fail("STATUS.BUSY low after the slot start while no slot-done beat was taken");
      end
    end
  endtask

  task automatic wait_slot_done(input integer limit);
    integer waited;
    begin
      waited = 0;
      while (slots_done + slots_abandoned < slots_started) begin
        @(posedge clk);
        waited = waited + 1;
        if (waited > limit) begin
          fail($sformatf("case %s: no slot-done beat within %0d cycles (%0d of %0d DCI packets received)", case_name, limit, dci_packets, expect_packets));
        end
      end
    end
  endtask

  integer slot_cycles = 0;
  integer decode_cycles = 0;
  integer polled_max [0:7];

  task automatic clear_polled;
    integer engine;
    begin
      for (engine = 0; engine < 8; engine = engine + 1) begin
        polled_max[engine] = 0;
      end
    end
  endtask

  // Reads every ENGINE_MAX while the slot runs, so that a clear-on-read meets engine updates
  task automatic poll_engines;
    integer    engine;
    reg [31:0] data;
    begin
      while (slots_done + slots_abandoned < slots_started) begin
        for (engine = 0; engine < 8; engine = engine + 1) begin
          read_register(16'h0044 + 8 * engine, data);
          if (data[10:0] > polled_max[engine]) begin
            polled_max[engine] = data[10:0];
          end
        end
      end
    end
  endtask

  task automatic check_after_slot;
    integer    engine;
    integer    i;
    reg        found;
    reg [31:0] data;
    reg [31:0] last;
    reg [31:0] largest;
    begin
      slot_cycles = slot_done_cycle - slot_start_cycle;
      decode_cycles = 0;
      expect_register(REG_STATUS, 32'h3, {30'd0, slot_done_beat[41], 1'b0});
      expect_register(REG_ERROR, 32'h7, 32'd0);
      expect_register(REG_DROP_COUNT, 32'hFFFF, 32'd0);
      for (engine = 0; engine < 8; engine = engine + 1) begin
        read_register(16'h0044 + 8 * engine, largest);
        read_register(16'h0040 + 8 * engine, last);
        if (largest[10:0] < polled_max[engine]) begin
          largest[10:0] = polled_max[engine];
        end
        expect_register(16'h0044 + 8 * engine, 32'h7FF, 32'd0);
        if (largest[10:0] < header_cycles_max[engine]) begin
          fail($sformatf("ENGINE_MAX of engine %0d is %0d, below the %0d cycles of one of its DCI headers", engine, largest[10:0], header_cycles_max[engine]));
        end
        if (largest[10:0] > slot_cycles) begin
          fail($sformatf("ENGINE_MAX of engine %0d is %0d, longer than the slot (%0d cycles)", engine, largest[10:0], slot_cycles));
        end
        if (largest[10:0] != 0 && last[10:0] > largest[10:0]) begin
          fail($sformatf("ENGINE_LAST of engine %0d is %0d, above its ENGINE_MAX %0d", engine, last[10:0], largest[10:0]));
        end
        if (largest[10:0] > decode_cycles) begin
          decode_cycles = largest[10:0];
        end

        // With a DCI from every decoding, ENGINE_MAX is the longest header of the engine and ENGINE_LAST
        // one of its headers; the output order is free, so which one is not known
        if (slot_done_beat[59:51] == slot_done_beat[50:42]) begin
          if (largest[10:0] != header_cycles_max[engine]) begin
            fail($sformatf("ENGINE_MAX of engine %0d is %0d, but the longest of its %0d DCI headers has %0d cycles",
                           engine, largest[10:0], header_count[engine], header_cycles_max[engine]));
          end
          found = header_count[engine] == 0;
          for (i = 0; i < header_count[engine] && i < MAX_HEADERS; i = i + 1) begin
            if (header_cycles[MAX_HEADERS * engine + i] == last[10:0]) begin
              found = 1'b1;
            end
          end
          if (!found) begin
            fail($sformatf("ENGINE_LAST of engine %0d is %0d, the decode cycles of none of its %0d DCI headers", engine, last[10:0], header_count[engine]));
          end
        end
      end
      $display("case %s: %0d DCI packets, %0d decodings, slot %0d cycles, longest decoding %0d cycles",
               case_name, dci_packets, slot_done_beat[59:51], slot_cycles, decode_cycles);
    end
  endtask

  task automatic play_case(input string name);
    begin
      load_case(name);
      program_case;
      clear_polled;
      start_slot;
      wait_slot_done(100000);
      check_after_slot;
    end
  endtask

  task automatic play_extra(input string name);
    string root;
    begin
      root = case_root;
      case_root = extra_root;
      play_case(name);
      case_root = root;
    end
  endtask

  // TESTS

  task automatic test_workload;
    begin
      upstream_mode = UPSTREAM_RANDOM;
      latency_min = 1;
      latency_max = 4;
      if ($value$plusargs("latency_max=%d", latency_max)) begin
        $display("upstream return latency 1 to %0d cycles", latency_max);
      end
      ready_mode = READY_HIGH;
      play_case("workload");
      $display("FIGURE slot_cycles %0d", slot_cycles);
      $display("FIGURE decode_cycles %0d", decode_cycles);

      // Fills outrun the decodings, so engines take a second decoding into their other half
      play_case("dense_repetition");
    end
  endtask

  task automatic play_polled(input string name);
    begin
      load_case(name);
      program_case;
      clear_polled;
      start_slot;
      fork
        wait_slot_done(100000);
        poll_engines;
      join
      check_after_slot;
    end
  endtask

  task automatic test_stall;
    begin
      upstream_mode = UPSTREAM_MIXED;
      ready_mode = READY_STRETCHES;
      play_polled("workload");
      play_polled("dense_repetition");
      play_case("extremes");
    end
  endtask

  // Every A_p^(n+1) of the hashing: four carriers at slot numbers 0 to 79 over 20 slots, each with a
  // UE-specific AL 1 candidate on CORESETs 0, 1 and 2 of durations 1, 2 and 3 and an all-zero buffer
  task automatic test_hashing;
    integer   round;
    integer   carrier;
    integer   index;
    integer   region;
    integer   power;
    integer   step;
    reg [63:0] product;
    reg [15:0] rnti;
    integer   requests_before [0:11];
    begin
      for (index = 0; index < 65536; index = index + 1) begin
        llr_image[index] = 8'd0;
      end
      case_name = "hashing";
      register_writes = 0;
      expect_packets = 0;
      expect_slot_done = 64'h2000_0000_0000_0000 | (64'd12 << 51);
      clear_counters;
      write_register(REG_THRESHOLD, 32'h0000_FFFF, OKAY);
      write_register(REG_CARRIER_ENABLE, 32'h0000_000F, OKAY);
      for (region = 0; region < 12; region = region + 1) begin
        carrier = region / 3;
        index = region % 3;
        sweep_base[region] = 2048 * region;
        sweep_duration[region] = index + 1;
        sweep_blocks[region] = (index == 0) ? 96 : (index == 1) ? 48 : 36;
        write_register(carrier_register(carrier, 3 + 3 * index), (sweep_blocks[region] / 6) | (sweep_duration[region] << 8) | (2 << 14) | (2 << 16), OKAY);
        write_register(carrier_register(carrier, 4 + 3 * index), (region * 4099) << 16, OKAY);
        write_register(carrier_register(carrier, 5 + 3 * index), sweep_base[region], OKAY);
        write_register(carrier_register(carrier, 12 + 2 * index), 32'h0000_0113 | (index << 2), OKAY);
        write_register(carrier_register(carrier, 13 + 2 * index), 32'd12, OKAY);
      end
      for (carrier = 0; carrier < 4; carrier = carrier + 1) begin
        write_register(carrier_register(carrier, 2), 32'd0, OKAY);
        write_register(carrier_register(carrier, 18), 32'd0, OKAY);
      end

      for (round = 0; round < 20; round = round + 1) begin
        for (carrier = 0; carrier < 4; carrier = carrier + 1) begin
          sweep_slot[carrier] = 20 * carrier + (round * 7) % 20;
          rnti = $urandom_range(16'hFFFF, 1);
          write_register(carrier_register(carrier, 0), sweep_slot[carrier], OKAY);
          write_register(carrier_register(carrier, 1), {16'd0, rnti}, OKAY);
          for (index = 0; index < 3; index = index + 1) begin
            region = 3 * carrier + index;
            product = 64'd1;
            for (power = 0; power <= sweep_slot[carrier]; power = power + 1) begin
              case (index)
                0:       step = 39827;
                1:       step = 39829;
                default: step = 39839;
              endcase
              product = (product * step) % 65537;
            end
            product = (product * rnti) % 65537;
            sweep_cce[region] = product % (sweep_blocks[region] * sweep_duration[region] / 6);
            requests_before[region] = region_requests[region];
          end
        end
        sweep_active = 1'b1;
        start_slot;
        wait_slot_done(100000);
        sweep_active = 1'b0;
        for (region = 0; region < 12; region = region + 1) begin
          if (region_requests[region] == requests_before[region]) begin
            fail($sformatf("no LLR request for carrier %0d CORESET %0d in slot %0d", region / 3, region % 3, sweep_slot[region / 3]));
          end
        end
      end
      expect_register(REG_ERROR, 32'h7, 32'd0);
      $display("hashing sweep: 20 slots, %0d DCI packets", dci_packets_total);
    end
  endtask

  task automatic test_core_reset;
    integer    waited;
    integer    round;
    reg [31:0] value;
    reg [31:0] data;
    begin

      // Mid-slot with requests outstanding
      upstream_mode = UPSTREAM_RANDOM;
      latency_min = RETURN_TIME;
      latency_max = RETURN_TIME;
      ready_mode = READY_RANDOM;
      load_case("basic");
      program_case;
      start_slot;
      waited = 0;
      while (request_tail - request_head < CREDITS && waited < 3000) begin
        @(posedge clk);
        waited = waited + 1;
      end
      if (request_tail == request_head) begin
        fail("no LLR request outstanding in the slot");
      end
      $display("core reset with %0d LLR requests outstanding", request_tail - request_head);
      upstream_mode = UPSTREAM_BURST;
      value = 32'h0000_5000 | $urandom_range(12'hFFF, 0);
      fork
        apply_reset(RESET_CORE, CORE_RESET_MIN, 0, -1);
        begin
          wait_cycles(20);
          write_register(REG_THRESHOLD, value, OKAY);
        end
      join
      if (request_head != request_tail) begin
        fail("upstream still holds requests from before the core reset");
      end

      // A write held through the reset, then a read in the first enabled AXI cycle after it
      expect_register(REG_THRESHOLD, 32'hFFFF, value);
      wait_marker;

      // Returns with nothing outstanding
      expect_register(REG_DROP_COUNT, 32'hFFFF, 32'd0);
      spurious_requested = spurious_requested + 3;
      wait_cycles(40);
      expect_register(REG_ERROR, 32'h7, 32'h4);
      expect_register(REG_DROP_COUNT, 32'hFFFF, 32'd3);
      expect_register(REG_DROP_COUNT, 32'hFFFF, 32'd0);
      write_register(REG_ERROR, 32'h4, OKAY);
      expect_register(REG_ERROR, 32'h7, 32'd0);

      // Clean slot
      upstream_mode = UPSTREAM_MIXED;
      latency_min = 1;
      latency_max = RETURN_TIME;
      play_case("basic");

      // Mid-packet
      ready_mode = READY_CUT;
      program_case;
      start_slot;
      waited = 0;
      while (!cut_holding) begin
        @(posedge clk);
        waited = waited + 1;
        if (waited > 100000) begin
          fail("case basic sent no DCI packet to cut");
        end
      end
      wait_cycles($urandom_range(20, 1));
      apply_reset(RESET_CORE, CORE_RESET_MIN, 0, -1);
      read_register(REG_ID, data);
      if (data != ID_VALUE) begin
        fail($sformatf("ID reads %08h right after the core reset", data));
      end
      ready_mode = READY_RANDOM;
      wait_marker;

      // Clean slot
      play_case("basic");

      // Mid-decoding, first while the short codes decode, then while the N = 512 decodings run
      for (round = 0; round < 2; round = round + 1) begin
        load_case((round == 0) ? "dense" : "dense_repetition");
        program_case;
        start_slot;
        waited = 0;
        while (dci_packets < 4 + 36 * round) begin
          @(posedge clk);
          waited = waited + 1;
          if (waited > 100000) begin
            fail("case dense sent too few DCI packets before the core reset");
          end
        end
        wait_cycles($urandom_range(400, 1));
        apply_reset(RESET_CORE, CORE_RESET_MIN, 0, -1);
        wait_marker;
        play_case(case_name);
      end
    end
  endtask

  task automatic test_axi_reset;
    reg [31:0] data;
    reg [31:0] threshold;
    reg [31:0] carriers;
    reg [1:0]  response;
    reg        completed;
    reg [31:0] value;
    integer    offset;
    begin
      upstream_mode = UPSTREAM_MIXED;
      ready_mode = READY_LOW;
      load_case("basic");
      program_case;
      read_register(REG_THRESHOLD, threshold);
      read_register(REG_CARRIER_ENABLE, carriers);
      start_slot;
      wait_cycles(300);

      // Mid-read, then a register access right after
      for (offset = 0; offset < 8; offset = offset + 1) begin
        fork
          axi_read_transfer(REG_ID, data, response, completed);
          begin
            axi_edge;
            wait_cycles(offset);
            apply_reset(RESET_AXI, AXI_RESET_MIN, AXI_RESET_MIN, -1);
          end
        join
        if (completed && (response != OKAY || data != ID_VALUE)) begin
          fail($sformatf("ID read cut by the AXI reset returned %08h response %0d", data, response));
        end
        expect_register(REG_STATUS, 32'h1, 32'h1);
        expect_register(REG_THRESHOLD, 32'hFFFF, threshold);
        expect_register(REG_CARRIER_ENABLE, 32'hF, carriers);
      end

      // Mid-write
      for (offset = 0; offset < 8; offset = offset + 1) begin
        fork
          axi_write_transfer(REG_ERROR, 32'd0, 4'hF, offset % 3, response, completed);
          begin
            axi_edge;
            wait_cycles(offset);
            apply_reset(RESET_AXI, AXI_RESET_MIN, AXI_RESET_MIN, -1);
          end
        join
        if (completed && response != OKAY) begin
          fail($sformatf("ERROR write cut by the AXI reset answered %0d", response));
        end
        write_register(REG_THRESHOLD, 32'h0000_1234, SLVERR);
        expect_register(REG_ERROR, 32'h7, 32'h1);
        write_register(REG_ERROR, 32'h1, OKAY);
      end

      // The slot goes on
      expect_register(REG_THRESHOLD, 32'hFFFF, threshold);
      ready_mode = READY_RANDOM;
      wait_slot_done(100000);
      check_after_slot;

      // Idle, with a write right after
      value = $urandom_range(16'hFFFF, 0);
      apply_reset(RESET_AXI, AXI_RESET_MIN, AXI_RESET_MIN, -1);
      write_register(REG_THRESHOLD, value, OKAY);
      expect_register(REG_THRESHOLD, 32'hFFFF, value);
      if (markers_received != 1) begin
        fail($sformatf("%0d reset markers after AXI resets alone", markers_received - 1));
      end
    end
  endtask

  // One reset of each kind with its edge in each core cycle of a register write and read, from a random
  // state (slot running or idle, any threshold, either AXI phase at the release)
  task automatic test_resets;
    integer    iteration;
    integer    kind;
    integer    operation;
    integer    offset;
    integer    release_phase;
    integer    reset_cycle;
    integer    release_cycle;
    reg        slot_running;
    reg [31:0] old_threshold;
    reg [31:0] new_threshold;
    reg [31:0] data;
    reg [31:0] after;
    reg [1:0]  response;
    reg        completed;
    reg        busy_write;
    begin
      upstream_mode = UPSTREAM_MIXED;
      ready_mode = READY_RANDOM;
      load_case("basic");
      old_threshold = 32'h0000_FFFF;

      for (iteration = 0; iteration < 72; iteration = iteration + 1) begin
        kind = 1 + iteration % 3;
        operation = (iteration / 3) % 2;
        offset = iteration / 6;

        // Random start state
        slot_running = slots_done + slots_abandoned < slots_started;
        if (!slot_running && $urandom_range(2, 0) == 0) begin
          program_case;
          read_register(REG_THRESHOLD, old_threshold);
          start_slot;
          wait_cycles($urandom_range(1500, 0));
        end else if (!slot_running) begin
          old_threshold = $urandom_range(16'hFFFF, 0);
          write_register(REG_THRESHOLD, old_threshold, OKAY);
        end
        wait_cycles($urandom_range(5, 0));
        slot_running = slots_done + slots_abandoned < slots_started;
        busy_write = slot_running;
        new_threshold = $urandom_range(16'hFFFF, 0);
        release_phase = $urandom_range(1, 0);

        // Transfer and reset
        reset_cycle = -1;
        fork
          begin
            if (operation == 0 && !busy_write) begin
              axi_write_transfer(REG_THRESHOLD, new_threshold, 4'hF, -1, response, completed);
            end else if (operation == 0) begin
              axi_write_transfer(REG_ERROR, 32'd0, 4'hF, -1, response, completed);
            end else begin
              axi_read_transfer((iteration % 4 < 2) ? REG_ID : REG_THRESHOLD, data, response, completed);
            end

            // A read presented inside a core reset waits for its end
            if (kind == RESET_CORE) begin
              while (reset_cycle < 0) begin
                @(posedge clk);
              end
              wait_cycles(12);
              if (!rst_n) begin
                expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
              end
            end
          end
          begin
            axi_edge;
            wait_cycles(offset);
            reset_cycle = cycle;
            apply_reset(kind, CORE_RESET_MIN, (kind == RESET_BOTH) ? CORE_RESET_MIN : AXI_RESET_MIN, release_phase);
            release_cycle = cycle;
          end
        join

        // Outcome of the transfer
        if ((kind & RESET_AXI) == 0 && !completed) begin
          fail($sformatf("transfer dropped by a core reset alone (offset %0d)", offset));
        end
        if (completed && operation == 1 && iteration % 4 < 2 && (data != ID_VALUE || response != OKAY)) begin
          fail($sformatf("ID read across a reset returned %08h response %0d", data, response));
        end
        if (completed && operation == 1 && iteration % 4 >= 2) begin
          if (response != OKAY || (data[15:0] != old_threshold[15:0] && data[15:0] != 16'hFFFF)) begin
            fail($sformatf("THRESHOLD read across a reset returned %08h response %0d (was %04h)", data, response, old_threshold[15:0]));
          end
        end
        if (completed && operation == 0 && response != OKAY) begin
          fail($sformatf("write across a reset answered %0d", response));
        end

        // First enabled AXI cycle after the reset
        read_register(REG_THRESHOLD, after);
        if (kind & RESET_CORE) begin
          if (operation == 0 && !busy_write && completed && axi_write_accept >= release_cycle) begin
            if (after[15:0] != new_threshold[15:0]) begin
              fail($sformatf("THRESHOLD write accepted after the core reset was lost: %04h, wrote %04h", after[15:0], new_threshold[15:0]));
            end
          end else if (after[15:0] != 16'hFFFF) begin
            fail($sformatf("THRESHOLD is %04h after a core reset", after[15:0]));
          end
          old_threshold = after;
          wait_marker;
          expect_register(REG_STATUS, 32'h1, 32'h0);
        end else begin
          if (operation == 0 && !busy_write) begin
            if (completed && after[15:0] != new_threshold[15:0]) begin
              fail($sformatf("THRESHOLD write answered OKAY before the AXI reset did not take effect: %04h", after[15:0]));
            end
            if (after[15:0] != new_threshold[15:0] && after[15:0] != old_threshold[15:0]) begin
              fail($sformatf("THRESHOLD is %04h after a write cut by the AXI reset", after[15:0]));
            end
          end else if (after[15:0] != old_threshold[15:0]) begin
            fail($sformatf("THRESHOLD changed to %04h across an AXI reset", after[15:0]));
          end
          old_threshold = after;

          // A slot running through an AXI reset alone ends normally
          if (slot_running && $urandom_range(1, 0) == 0) begin
            wait_slot_done(100000);
          end
        end
        expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
      end

      wait_slot_done(100000);
      $display("72 resets, %0d slots started, %0d completed, %0d abandoned", slots_started, slots_done, slots_abandoned);
    end
  endtask

  task automatic check_reset_values;
    integer engine;
    integer carrier;
    integer index;
    begin
      expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
      expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'd0);
      expect_register(REG_STATUS, 32'h3, 32'd0);
      expect_register(REG_ERROR, 32'h7, 32'd0);
      expect_register(REG_THRESHOLD, 32'hFFFF, 32'hFFFF);
      expect_register(REG_CARRIER_ENABLE, 32'hF, 32'd0);
      expect_register(REG_DROP_COUNT, 32'hFFFF, 32'd0);
      for (engine = 0; engine < 8; engine = engine + 1) begin
        expect_register(16'h0040 + 8 * engine, 32'h7FF, 32'd0);
        expect_register(16'h0044 + 8 * engine, 32'h7FF, 32'd0);
      end
      for (carrier = 0; carrier < 4; carrier = carrier + 1) begin
        for (index = 0; index < 20; index = index + 1) begin
          expect_register(carrier_register(carrier, index), carrier_field_mask(index), 32'd0);
        end
      end
    end
  endtask

  task automatic test_register_map;
    integer    carrier;
    integer    index;
    integer    i;
    integer    injected;
    integer    counted;
    reg [31:0] value [0:79];
    reg [31:0] data;
    reg [31:0] old_value;
    reg [1:0]  write_response;
    reg [1:0]  read_response;
    reg        write_completed;
    reg        read_completed;
    reg [15:0] unmapped [0:13];
    begin
      unmapped[0] = 16'h001C;  unmapped[1] = 16'h0020;  unmapped[2] = 16'h003C;  unmapped[3] = 16'h0080;
      unmapped[4] = 16'h00FC;  unmapped[5] = 16'h010C;  unmapped[6] = 16'h011C;  unmapped[7] = 16'h023C;
      unmapped[8] = 16'h0348;  unmapped[9] = 16'h0478;  unmapped[10] = 16'h01FC; unmapped[11] = 16'h0500;
      unmapped[12] = 16'h8000; unmapped[13] = 16'hFFFC;

      // Reset values
      check_reset_values;

      // Read-write fields, with bits 1:0 of the address ignored
      for (carrier = 0; carrier < 4; carrier = carrier + 1) begin
        for (index = 0; index < 20; index = index + 1) begin
          value[20 * carrier + index] = $urandom;
          write_register(carrier_register(carrier, index) | (index % 4), value[20 * carrier + index], OKAY);
        end
      end
      for (carrier = 0; carrier < 4; carrier = carrier + 1) begin
        for (index = 0; index < 20; index = index + 1) begin
          expect_register(carrier_register(carrier, index) | ((index + carrier) % 4), carrier_field_mask(index), value[20 * carrier + index]);
        end
      end
      write_register(REG_THRESHOLD, 32'h0000_1357, OKAY);
      write_register(REG_CARRIER_ENABLE, 32'h0000_000A, OKAY);
      expect_register(REG_THRESHOLD, 32'hFFFF, 32'h1357);
      expect_register(REG_CARRIER_ENABLE, 32'hF, 32'hA);

      // Byte strobes
      write_register(16'h0204, 32'hFFFF_FFFF, OKAY);
      axi_write_transfer(16'h0204, 32'h0000_0000, 4'b0101, -1, write_response, write_completed);
      if (write_response != OKAY) begin
        fail("strobed write answered with an error");
      end
      expect_register(16'h0204, 32'hFFFF_FFFF, 32'hFF00_FF00);
      axi_write_transfer(16'h0204, 32'h1234_5678, 4'b1000, -1, write_response, write_completed);
      expect_register(16'h0204, 32'hFFFF_FFFF, 32'h1200_FF00);

      // Unmapped addresses
      for (i = 0; i < 14; i = i + 1) begin
        axi_read_transfer(unmapped[i], data, read_response, read_completed);
        if (read_response != SLVERR || data != 32'd0) begin
          fail($sformatf("read of unmapped %04h returned %08h response %0d", unmapped[i], data, read_response));
        end
        write_register(unmapped[i], 32'hFFFF_FFFF, SLVERR);
      end
      expect_register(16'h0204, 32'hFFFF_FFFF, 32'h1200_FF00);
      expect_register(REG_THRESHOLD, 32'hFFFF, 32'h1357);
      expect_register(REG_ERROR, 32'h7, 32'd0);

      // Read and write presented together: the read goes first
      fork
        axi_write_transfer(REG_THRESHOLD, 32'h0000_2468, 4'hF, 0, write_response, write_completed);
        axi_read_transfer(REG_THRESHOLD, data, read_response, read_completed);
      join
      if (data[15:0] != 16'h1357 || axi_read_accept > axi_write_accept) begin
        fail($sformatf("read presented with a write returned %04h, accepted at cycle %0d, write accepted at %0d", data[15:0], axi_read_accept, axi_write_accept));
      end
      expect_register(REG_THRESHOLD, 32'hFFFF, 32'h2468);

      // Slot start and configuration while busy
      write_register(REG_CARRIER_ENABLE, 32'd0, OKAY);
      load_empty_slot;
      ready_mode = READY_LOW;
      write_register(REG_CONTROL, 32'd0, OKAY);
      start_slot;
      wait_cycles(100);
      expect_register(REG_STATUS, 32'h3, 32'h1);
      write_register(REG_CONTROL, 32'h1, SLVERR);
      write_register(REG_THRESHOLD, 32'h0000_0042, SLVERR);
      write_register(REG_CARRIER_ENABLE, 32'h1, SLVERR);
      write_register(16'h0204, 32'h0, SLVERR);
      expect_register(REG_THRESHOLD, 32'hFFFF, 32'h2468);
      expect_register(REG_CARRIER_ENABLE, 32'hF, 32'h0);
      expect_register(16'h0204, 32'hFFFF_FFFF, 32'h1200_FF00);
      expect_register(REG_ERROR, 32'h7, 32'h3);
      write_register(REG_ERROR, 32'h1, OKAY);
      expect_register(REG_ERROR, 32'h7, 32'h2);
      ready_mode = READY_HIGH;
      wait_slot_done(2000);
      wait_cycles(200);
      expect_register(REG_STATUS, 32'h3, 32'h0);
      write_register(REG_ERROR, 32'h2, OKAY);
      expect_register(REG_ERROR, 32'h7, 32'h0);

      // A slot start acts once
      start_slot;
      wait_slot_done(2000);
      wait_cycles(200);
      expect_register(REG_ERROR, 32'h7, 32'h0);
      write_register(REG_CONTROL, 32'h0, OKAY);
      wait_cycles(200);
      if (slots_done != slots_started) begin
        fail("slot count mismatch after CONTROL writes");
      end

      // Clear-on-read while drops keep coming
      injected = spurious_sent;
      spurious_requested = spurious_requested + 5;
      wait_cycles(40);
      expect_register(REG_ERROR, 32'h7, 32'h4);
      expect_register(REG_DROP_COUNT, 32'hFFFF, 32'd5);
      expect_register(REG_DROP_COUNT, 32'hFFFF, 32'd0);
      injected = spurious_sent;
      spurious_requested = spurious_requested + 60;
      counted = 0;
      for (i = 0; i < 6; i = i + 1) begin
        read_register(REG_DROP_COUNT, data);
        counted = counted + data[15:0];
      end
      while (spurious_sent < spurious_requested) begin
        @(posedge clk);
      end
      wait_cycles(40);
      read_register(REG_DROP_COUNT, data);
      counted = counted + data[15:0];
      if (counted != spurious_sent - injected) begin
        fail($sformatf("DROP_COUNT reads add up to %0d for %0d dropped returns", counted, spurious_sent - injected));
      end
      write_register(REG_ERROR, 32'h4, OKAY);
      expect_register(REG_ERROR, 32'h7, 32'h0);
    end
  endtask

  task automatic test_regs;
    integer phase;
    begin
      upstream_mode = UPSTREAM_MIXED;
      ready_mode = READY_RANDOM;
      for (phase = 0; phase < 2; phase = phase + 1) begin
        apply_reset(RESET_BOTH, CORE_RESET_MIN, CORE_RESET_MIN, phase);
        ready_mode = READY_RANDOM;
        wait_marker;
        test_register_map;
      end
      ready_mode = READY_RANDOM;
      play_case("basic");
    end
  endtask

  task automatic test_port_order;
    integer    phase;
    integer    round;
    integer    offset;
    integer    hold;
    integer    release_cycle;
    reg [31:0] data;
    reg [15:0] expected;
    string     edge_name;
    begin
      upstream_mode = UPSTREAM_MIXED;
      for (phase = 0; phase < 2; phase = phase + 1) begin
        apply_reset(RESET_BOTH, CORE_RESET_MIN, CORE_RESET_MIN, phase);
        ready_mode = READY_RANDOM;
        wait_marker;

        // RNTI01 write beside an ID read, then reads of RNTI01
        paired_access(carrier_register(0, 1), 32'h20D8_8EA6, REG_ID, carrier_register(0, 1), 6, 0);
        if (paired_data[0] != ID_VALUE || paired_response[0] != OKAY) begin
          fail($sformatf("ID read beside an RNTI01 write returned %08h response %0d", paired_data[0], paired_response[0]));
        end
        check_paired_reads("RNTI01 write beside an ID read", 6, 32'hFFFF_FFFF, 32'h20D8_8EA6);
        expect_register(carrier_register(0, 1), 32'hFFFF_FFFF, 32'h20D8_8EA6);

        // Slot start beside a STATUS read, then reads of STATUS. The receiver holds the slot-done beat, so
        // BUSY stays high until the reads are done.
        load_empty_slot;
        ready_mode = READY_LOW;
        slots_started = slots_started + 1;
        paired_access(REG_CONTROL, 32'h0000_0001, REG_STATUS, REG_STATUS, 6, 0);
        slot_start_cycle = paired_write_accept;
        check_paired_reads("SLOT_START beside a STATUS read", 6, 32'h1, 32'h1);
        ready_mode = READY_HIGH;
        wait_slot_done(2000);
        check_after_slot;

        // Core reset around a THRESHOLD write accepted beside a held ID read
        ready_mode = READY_RANDOM;
        for (round = 0; round < 21; round = round + 1) begin
          offset = round % 7 - 3;
          hold = 20 + 10 * (round / 7);
          paired_edge = -1;
          release_cycle = -1;
          fork
            paired_access(REG_THRESHOLD, 32'h0000_1234, REG_ID, REG_ID, 0, hold);
            begin
              while (paired_edge < 0) begin
                @(posedge clk);
              end
              while (cycle < paired_edge + offset) begin
                @(posedge clk);
              end
              apply_reset(RESET_CORE, CORE_RESET_MIN, 0, (round + phase) % 2);
              release_cycle = cycle;
            end
          join
          edge_name = (offset < 0) ? $sformatf("%0d core cycles before E0", -offset) : $sformatf("%0d core cycles after E0", offset);
          if (paired_accept[0] != paired_edge || paired_write_accept != paired_edge) begin
            $display("write accepted %0d and read %0d core cycles after E0", paired_write_accept - paired_edge, paired_accept[0] - paired_edge);
          end
          if (paired_data[0] != ID_VALUE || paired_response[0] != OKAY) begin
            fail($sformatf("ID read across a core reset falling %s returned %08h response %0d", edge_name, paired_data[0], paired_response[0]));
          end
          if (paired_write_response != OKAY) begin
            fail($sformatf("THRESHOLD write across a core reset falling %s answered %0d", edge_name, paired_write_response));
          end
          wait_marker;
          expected = (paired_write_accept < release_cycle) ? 16'hFFFF : 16'h1234;
          read_register(REG_THRESHOLD, data);
          if (data[15:0] != expected) begin
            fail($sformatf("THRESHOLD reads %04h after a core reset falling %s, where E0 accepted a write of 1234 beside an ID read held %0d AXI cycles; expected %04h",
                           data[15:0], edge_name, hold, expected));
          end
        end

        // The same while a slot runs, with the reset falling 2 to 9 core cycles ahead of E0, so that the port
        // sees it at about the edge that accepts the pair. A write accepted before the readys drop acts
        // before the register reset, so it meets BUSY and is answered SLVERR; one accepted after the
        // release is taken.
        for (round = 0; round < 8; round = round + 1) begin
          load_empty_slot;
          ready_mode = READY_LOW;
          start_slot;
          paired_edge = -1;
          release_cycle = -1;
          offset = cycle;
          fork
            begin
              apply_reset(RESET_CORE, CORE_RESET_MIN, 0, (round + phase) % 2);
              release_cycle = cycle;
            end
            begin
              wait_cycles(round);
              paired_access(REG_THRESHOLD, 32'h0000_5678, REG_ID, REG_ID, 0, 20);
            end
          join
          offset = offset + 1 - paired_edge;
          edge_name = (offset < 0) ? $sformatf("%0d core cycles before E0", -offset) : $sformatf("%0d core cycles after E0", offset);
          if (paired_data[0] != ID_VALUE || paired_response[0] != OKAY) begin
            fail($sformatf("ID read in a running slot across a core reset falling %s returned %08h response %0d", edge_name, paired_data[0], paired_response[0]));
          end
          if (paired_write_response != ((paired_write_accept < release_cycle) ? SLVERR : OKAY)) begin
            fail($sformatf("THRESHOLD write in a running slot, accepted %0d core cycles after E0, across a core reset falling %s answered %0d",
                           paired_write_accept - paired_edge, edge_name, paired_write_response));
          end
          ready_mode = READY_RANDOM;
          wait_marker;
          expected = (paired_write_accept < release_cycle) ? 16'hFFFF : 16'h5678;
          read_register(REG_THRESHOLD, data);
          if (data[15:0] != expected) begin
            fail($sformatf("THRESHOLD reads %04h after a core reset falling %s in a running slot; expected %04h", data[15:0], edge_name, expected));
          end
          write_register(REG_THRESHOLD, 32'h0000_FFFF, OKAY);
        end
      end
    end
  endtask

  task automatic test_stray_return;
    integer    offset;
    integer    request_delay;
    integer    round;
    integer    strays;
    reg [31:0] drops;
    reg [31:0] errors;
    string     edge_name;
    begin

      // Edge R of the first request, in a clean slot. The first decoding of case overlap carries a DCI, so
      // a stray taken as the answer to its first request loses that DCI.
      upstream_mode = UPSTREAM_RANDOM;
      latency_min = 4;
      latency_max = 4;
      ready_mode = READY_HIGH;
      first_request_cycle = -1;
      play_case("overlap");
      request_delay = first_request_cycle - slot_start_cycle;
      $display("first LLR request sampled %0d cycles after the slot start", request_delay);

      // One stray at each edge from R-3 to R
      for (offset = -3; offset <= 0; offset = offset + 1) begin
        edge_name = (offset == 0) ? "R" : $sformatf("R%0d", offset);
        program_case;
        clear_polled;
        first_request_cycle = -1;
        start_slot;
        stray_cycle = slot_start_cycle + request_delay + offset;
        if (stray_cycle <= cycle + 1) begin
          fail($sformatf("slot start answered too late to place a stray return at %s", edge_name));
        end
        while (cycle < stray_cycle + 8) begin
          @(posedge clk);
        end
        stray_cycle = -1;
        if (first_request_cycle - slot_start_cycle != request_delay) begin
          fail($sformatf("first LLR request sampled %0d cycles after the slot start, %0d in the first slot",
                         first_request_cycle - slot_start_cycle, request_delay));
        end
        read_register(REG_DROP_COUNT, drops);
        read_register(REG_ERROR, errors);
        if (drops[15:0] != 16'd1 || errors[2:0] != 3'b100) begin
          fail($sformatf("stray LLR return at %s, with nothing outstanding: DROP_COUNT %0d and ERROR %0h, expected 1 and 4",
                         edge_name, drops[15:0], errors[2:0]));
        end
        write_register(REG_ERROR, 32'h4, OKAY);
        wait_slot_done(100000);
        check_after_slot;
      end

      // Strays at random idle edges
      for (round = 0; round < 4; round = round + 1) begin
        upstream_mode = (round < 2) ? UPSTREAM_RANDOM : UPSTREAM_MIXED;
        latency_min = 1;
        latency_max = (round < 2) ? 4 : RETURN_TIME;
        ready_mode = READY_RANDOM;
        load_case((round % 2 == 0) ? "overlap" : "basic");
        program_case;
        clear_polled;
        strays = strays_sent;
        start_slot;
        stray_odds = 6;
        wait_slot_done(100000);
        stray_odds = 0;
        wait_cycles(40);
        strays = strays_sent - strays;
        read_register(REG_DROP_COUNT, drops);
        read_register(REG_ERROR, errors);
        if (drops[15:0] != strays || errors[2:0] != ((strays > 0) ? 3'b100 : 3'b000)) begin
          fail($sformatf("case %s: %0d stray LLR returns, DROP_COUNT %0d, ERROR %0h", case_name, strays, drops[15:0], errors[2:0]));
        end
        $display("case %s: %0d stray LLR returns dropped and counted", case_name, strays);
        write_register(REG_ERROR, 32'h4, OKAY);
        check_after_slot;
      end
    end
  endtask

  // MAIN

  integer index;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    if (!$value$plusargs("extra=%s", extra_root)) begin
      extra_root = "tests/extra";
    end
    if (!$value$plusargs("schedule=%s", schedule_path)) begin
      schedule_path = "tests/schedule/decode_cycles.hex";
    end
    load_schedule;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("axi_phase=%d", axi_phase)) begin
      axi_phase = 0;
    end
    show_packets = $test$plusargs("show");
    void'($urandom(seed));
    clear_slot_tally;
    clear_polled;
    for (index = 0; index < 12; index = index + 1) begin
      region_requests[index] = 0;
    end

    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = 16'd0;
    axi_wvalid = 1'b0;
    axi_wdata = 32'd0;
    axi_wstrb = 4'd0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = 16'd0;
    axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 18'd0;

    // Power-up reset; outputs are judged from its tenth cycle on
    wait_cycles(10);
    bench_started = 1'b1;
    wait_cycles(CORE_RESET_MIN - 10);
    @(negedge clk);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    ready_mode = READY_RANDOM;
    wait_cycles(2);
    if (test_name != "regs") begin
      wait_marker;
      expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    end

    if (test_name == "basic") begin
      play_case("basic");
    end else if (test_name == "interleaved") begin
      play_case("interleaved");
      play_case("overlap");
      play_case("dense");
      play_case("fourth");
      play_extra("third");
      play_extra("bundle_rows");
    end else if (test_name == "workload") begin
      test_workload;
    end else if (test_name == "extremes") begin
      play_case("extremes");
      play_case("copies");
      play_extra("copy_three");
      play_case("overflow");
      test_hashing;
    end else if (test_name == "early_reject") begin
      play_case("early_reject");
    end else if (test_name == "rnti") begin
      play_case("rnti");
      play_case("overlap");
    end else if (test_name == "stall") begin
      test_stall;
    end else if (test_name == "core_reset") begin
      test_core_reset;
      test_stray_return;
    end else if (test_name == "axi_reset") begin
      test_axi_reset;
    end else if (test_name == "resets") begin
      test_resets;
    end else if (test_name == "regs") begin
      test_regs;
      test_port_order;
    end else if (test_name == "port_order") begin
      test_port_order;
    end else if (test_name == "stray_return") begin
      test_stray_return;
    end else if (test_name == "case") begin
      if (!$value$plusargs("case=%s", case_name)) begin
        fail("+test=case needs +case=NAME");
      end
      play_case(case_name);
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end

    // Final state
    wait_cycles(20);
    if (marker_expected) begin
      fail("reset marker outstanding at the end of the run");
    end
    if (packet_length != 0) begin
      fail($sformatf("DCI packet left open at the end of the run:%s", describe_packet(packet_length)));
    end
    if (slots_done + slots_abandoned != slots_started) begin
      fail("slot still running at the end of the run");
    end
    if (dci_valid) begin
      fail("DCI beat left waiting at the end of the run");
    end
    $display("test %s: %0d slots, %0d DCI packets, %0d LLR beats, %0d cycles", test_name, slots_done, dci_packets_total, returns_sent, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
