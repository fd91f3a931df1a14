// Top of the PDCCH blind decoder, with the control units in the spine and eight polar engines.
module pdcch_decoder (
  input  wire        clk,
  input  wire        rst_n,

  // LLR fetch link
  output wire        llr_req_valid,
  output wire [15:0] llr_req_addr,
  input  wire        llr_rsp_valid,
  input  wire [95:0] llr_rsp_data,

  // DCI output
  output wire        dci_valid,
  input  wire        dci_ready,
  output wire [63:0] dci_data,
  output wire        dci_last,

  // AXI4-Lite register port
  input  wire        axi_aclken,
  input  wire        axi_aresetn,
  input  wire        axi_awvalid,
  output wire        axi_awready,
  input  wire [15:0] axi_awaddr,
  input  wire        axi_wvalid,
  output wire        axi_wready,
  input  wire [31:0] axi_wdata,
  input  wire [3:0]  axi_wstrb,
  output wire        axi_bvalid,
  input  wire        axi_bready,
  output wire [1:0]  axi_bresp,
  input  wire        axi_arvalid,
  output wire        axi_arready,
  input  wire [15:0] axi_araddr,
  output wire        axi_rvalid,
  input  wire        axi_rready,
  output wire [31:0] axi_rdata,
  output wire [1:0]  axi_rresp,

  // Test
  input  wire        scan_en,
  input  wire        scan_mode,
  input  wire [17:0] scan_in,
  output wire [17:0] scan_out
);

  // SCAN ENABLE
  // Scan signals pass only in test mode, so functional timing never sees them
  wire        scan_enable;
  wire [17:0] chain_scan_in;             // chain starts behind the test gates
  wire [17:0] chain_scan_out;            // chain ends ahead of the test gates

  test_gate u_scan_enable_gate (
    .data      (scan_en),
    .scan_mode (scan_mode),
    .gated     (scan_enable)
  );

  // AXI CLOCK
  // The gate passes at most one pulse in two core cycles, because axi_phase blocks the enable in the
  // cycle after every enabled edge. axi_phase has no reset, because the first cycle with axi_aclken low
  // sets it.
  reg  axi_phase;                        // first core cycle after an enabled AXI edge
  wire axi_clock_enable = axi_aclken & ~axi_phase;
  wire axi_clk;

  always @(posedge clk) begin
    axi_phase <= axi_clock_enable;
  end

  clock_gate u_axi_clock_gate (
    .clk         (clk),
    .enable      (axi_clock_enable),
    .test_enable (scan_enable),
    .gated_clk   (axi_clk)
  );

  // RESETS
  wire       core_rst_n;
  wire       axi_rst_n;
  wire [7:0] engine_rst_n;

  reset_synchronizer u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  reset_synchronizer u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_in_n  (axi_aresetn),
    .scan_mode (scan_mode),
    .rst_out_n (axi_rst_n)
  );

  reset_distribution u_reset_distribution (
    .clk          (clk),
    .rst_in_n     (core_rst_n),
    .engine_rst_n (engine_rst_n)
  );

  // REGISTER PORT
  wire          slot_start;
  wire [3:0]    carrier_enable;
  wire [15:0]   threshold;
  wire [2559:0] cfg_carrier;
  wire          return_dropped;
  wire          cycles_valid;
  wire [2:0]    cycles_engine;
  wire [10:0]   cycles_value;
  wire          slot_done_taken;
  wire          slot_done_overflow;

  register_port u_register_port (
    .clk                (clk),
    .axi_clk            (axi_clk),
    .axi_phase          (axi_phase),
    .core_rst_n         (core_rst_n),
    .axi_rst_n          (axi_rst_n),
    .scan_en            (scan_enable),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .slot_start         (slot_start),
    .carrier_enable     (carrier_enable),
    .threshold          (threshold),
    .cfg_carrier        (cfg_carrier),
    .return_dropped     (return_dropped),
    .cycles_valid       (cycles_valid),
    .cycles_engine      (cycles_engine),
    .cycles_value       (cycles_value),
    .slot_done_taken    (slot_done_taken),
    .slot_done_overflow (slot_done_overflow)
  );

  // LLR INPUT PORT
  wire        llr_return_valid;
  wire [95:0] llr_return_data;

  spine_register #(
    .VALID_WIDTH (1),
    .DATA_WIDTH  (96)
  ) u_llr_input (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .valid_in  (llr_rsp_valid),
    .data_in   (llr_rsp_data),
    .valid_out (llr_return_valid),
    .data_out  (llr_return_data)
  );

  // DECODE SCHEDULER
  wire          list_done;
  wire [8:0]    list_count;
  wire          list_overflow;
  wire [7:0]    scheduler_llr_valid;
  wire [95:0]   scheduler_llr_data;
  wire          scheduler_llr_desc_half;
  wire [4:0]    scheduler_llr_desc_group;
  wire [3:0]    scheduler_llr_desc_lane;
  wire [4:0]    scheduler_llr_desc_count;
  wire [1:0]    scheduler_llr_desc_copy;
  wire          scheduler_llr_desc_last;
  wire          scheduler_llr_desc_end;
  wire [7:0]    scheduler_dispatch_valid;
  wire          scheduler_dispatch_half;
  wire [1:0]    scheduler_dispatch_desc_n;
  wire [7:0]    scheduler_dispatch_desc_k;
  wire [10:0]   scheduler_dispatch_desc_e;
  wire [1:0]    scheduler_dispatch_desc_rm;
  wire [30:0]   scheduler_dispatch_desc_cinit;
  wire [63:0]   scheduler_dispatch_desc_rnti;
  wire [3:0]    scheduler_dispatch_desc_rnti_mask;
  wire [15:0]   scheduler_dispatch_desc_threshold;
  wire [23:0]   scheduler_dispatch_desc_tag;
  reg  [15:0]   dispatch_free;

  decode_scheduler u_decode_scheduler (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .slot_start              (slot_start),
    .carrier_enable          (carrier_enable),
    .threshold               (threshold),
    .cfg_carrier             (cfg_carrier),
    .list_done               (list_done),
    .list_count              (list_count),
    .list_overflow           (list_overflow),
    .llr_req_valid           (llr_req_valid),
    .llr_req_addr            (llr_req_addr),
    .llr_rsp_valid           (llr_return_valid),
    .llr_rsp_data            (llr_return_data),
    .return_dropped          (return_dropped),
    .llr_valid               (scheduler_llr_valid),
    .llr_data                (scheduler_llr_data),
    .llr_desc_half           (scheduler_llr_desc_half),
    .llr_desc_group          (scheduler_llr_desc_group),
    .llr_desc_lane           (scheduler_llr_desc_lane),
    .llr_desc_count          (scheduler_llr_desc_count),
    .llr_desc_copy           (scheduler_llr_desc_copy),
    .llr_desc_last           (scheduler_llr_desc_last),
    .llr_desc_end            (scheduler_llr_desc_end),
    .dispatch_valid          (scheduler_dispatch_valid),
    .dispatch_half           (scheduler_dispatch_half),
    .dispatch_desc_n         (scheduler_dispatch_desc_n),
    .dispatch_desc_k         (scheduler_dispatch_desc_k),
    .dispatch_desc_e         (scheduler_dispatch_desc_e),
    .dispatch_desc_rm        (scheduler_dispatch_desc_rm),
    .dispatch_desc_cinit     (scheduler_dispatch_desc_cinit),
    .dispatch_desc_rnti      (scheduler_dispatch_desc_rnti),
    .dispatch_desc_rnti_mask (scheduler_dispatch_desc_rnti_mask),
    .dispatch_desc_threshold (scheduler_dispatch_desc_threshold),
    .dispatch_desc_tag       (scheduler_dispatch_desc_tag),
    .dispatch_free           (dispatch_free)
  );

  // LLR SPINE STAGE
  wire [7:0]  engine_llr_valid;
  wire [95:0] engine_llr_data;
  wire        engine_llr_desc_half;
  wire [4:0]  engine_llr_desc_group;
  wire [3:0]  engine_llr_desc_lane;
  wire [4:0]  engine_llr_desc_count;
  wire [1:0]  engine_llr_desc_copy;
  wire        engine_llr_desc_last;
  wire        engine_llr_desc_end;

  spine_register #(
    .VALID_WIDTH (8),
    .DATA_WIDTH  (115)
  ) u_llr_spine (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .valid_in  (scheduler_llr_valid),
    .data_in   ({scheduler_llr_desc_half, scheduler_llr_desc_group, scheduler_llr_desc_lane, scheduler_llr_desc_count,
                 scheduler_llr_desc_copy, scheduler_llr_desc_last, scheduler_llr_desc_end, scheduler_llr_data}),
    .valid_out (engine_llr_valid),
    .data_out  ({engine_llr_desc_half, engine_llr_desc_group, engine_llr_desc_lane, engine_llr_desc_count,
                 engine_llr_desc_copy, engine_llr_desc_last, engine_llr_desc_end, engine_llr_data})
  );

  // DISPATCH SPINE STAGE
  wire [7:0]  engine_dispatch_valid;
  wire        engine_dispatch_half;
  wire [1:0]  engine_dispatch_desc_n;
  wire [7:0]  engine_dispatch_desc_k;
  wire [10:0] engine_dispatch_desc_e;
  wire [1:0]  engine_dispatch_desc_rm;
  wire [30:0] engine_dispatch_desc_cinit;
  wire [63:0] engine_dispatch_desc_rnti;
  wire [3:0]  engine_dispatch_desc_rnti_mask;
  wire [15:0] engine_dispatch_desc_threshold;
  wire [23:0] engine_dispatch_desc_tag;
  wire [15:0] engine_dispatch_free;

  spine_register #(
    .VALID_WIDTH (8),
    .DATA_WIDTH  (163)
  ) u_dispatch_spine (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .valid_in  (scheduler_dispatch_valid),
    .data_in   ({scheduler_dispatch_half, scheduler_dispatch_desc_n, scheduler_dispatch_desc_k, scheduler_dispatch_desc_e,
                 scheduler_dispatch_desc_rm, scheduler_dispatch_desc_cinit, scheduler_dispatch_desc_rnti,
                 scheduler_dispatch_desc_rnti_mask, scheduler_dispatch_desc_threshold, scheduler_dispatch_desc_tag}),
    .valid_out (engine_dispatch_valid),
    .data_out  ({engine_dispatch_half, engine_dispatch_desc_n, engine_dispatch_desc_k, engine_dispatch_desc_e,
                 engine_dispatch_desc_rm, engine_dispatch_desc_cinit, engine_dispatch_desc_rnti,
                 engine_dispatch_desc_rnti_mask, engine_dispatch_desc_threshold, engine_dispatch_desc_tag})
  );

  always @(posedge clk) begin
    if (!core_rst_n) begin
      dispatch_free <= 16'd0;
    end else begin
      dispatch_free <= engine_dispatch_free;
    end
  end

  // DCI COLLECTOR
  wire [7:0]  chain_valid;
  wire [7:0]  chain_last;
  wire [63:0] chain_data [0:7];
  wire [6:0]  chain_stop;
  wire        collector_stop;
  wire [27:0] slot_numbers = {cfg_carrier[3*640 +: 7], cfg_carrier[2*640 +: 7], cfg_carrier[640 +: 7], cfg_carrier[0 +: 7]};

  dci_collector u_dci_collector (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_enable),
    .chain_valid        (chain_valid[7]),
    .chain_last         (chain_last[7]),
    .chain_data         (chain_data[7]),
    .chain_stop         (collector_stop),
    .slot_start         (slot_start),
    .list_done          (list_done),
    .list_count         (list_count),
    .list_overflow      (list_overflow),
    .slot_numbers       (slot_numbers),
    .dci_valid          (dci_valid),
    .dci_ready          (dci_ready),
    .dci_data           (dci_data),
    .dci_last           (dci_last),
    .cycles_valid       (cycles_valid),
    .cycles_engine      (cycles_engine),
    .cycles_value       (cycles_value),
    .slot_done_taken    (slot_done_taken),
    .slot_done_overflow (slot_done_overflow)
  );

  // ENGINES
  // The result chain runs from u_engine_0 to u_engine_7 and on into the collector.
  polar_engine u_engine_0 (
    .clk                     (clk),
    .rst_n                   (engine_rst_n[0]),
    .engine_id               (3'd0),
    .dispatch_valid          (engine_dispatch_valid[0]),
    .dispatch_half           (engine_dispatch_half),
    .dispatch_desc_n         (engine_dispatch_desc_n),
    .dispatch_desc_k         (engine_dispatch_desc_k),
    .dispatch_desc_e         (engine_dispatch_desc_e),
    .dispatch_desc_rm        (engine_dispatch_desc_rm),
    .dispatch_desc_cinit     (engine_dispatch_desc_cinit),
    .dispatch_desc_rnti      (engine_dispatch_desc_rnti),
    .dispatch_desc_rnti_mask (engine_dispatch_desc_rnti_mask),
    .dispatch_desc_threshold (engine_dispatch_desc_threshold),
    .dispatch_desc_tag       (engine_dispatch_desc_tag),
    .dispatch_free           (engine_dispatch_free[1:0]),
    .llr_valid               (engine_llr_valid[0]),
    .llr_data                (engine_llr_data),
    .llr_desc_half           (engine_llr_desc_half),
    .llr_desc_group          (engine_llr_desc_group),
    .llr_desc_lane           (engine_llr_desc_lane),
    .llr_desc_count          (engine_llr_desc_count),
    .llr_desc_copy           (engine_llr_desc_copy),
    .llr_desc_last           (engine_llr_desc_last),
    .llr_desc_end            (engine_llr_desc_end),
    .chain_in_valid          (1'b0),
    .chain_in_last           (1'b0),
    .chain_in_data           (64'd0),
    .chain_in_stop           (),
    .chain_out_valid         (chain_valid[0]),
    .chain_out_last          (chain_last[0]),
    .chain_out_data          (chain_data[0]),
    .chain_out_stop          (chain_stop[0]),
    .scan_en                 (scan_enable),
    .scan_mode               (scan_mode),
    .scan_in                 (chain_scan_in[1:0]),
    .scan_out                (chain_scan_out[1:0])
  );

  polar_engine u_engine_1 (
    .clk                     (clk),
    .rst_n                   (engine_rst_n[1]),
    .engine_id               (3'd1),
    .dispatch_valid          (engine_dispatch_valid[1]),
    .dispatch_half           (engine_dispatch_half),
    .dispatch_desc_n         (engine_dispatch_desc_n),
    .dispatch_desc_k         (engine_dispatch_desc_k),
    .dispatch_desc_e         (engine_dispatch_desc_e),
    .dispatch_desc_rm        (engine_dispatch_desc_rm),
    .dispatch_desc_cinit     (engine_dispatch_desc_cinit),
    .dispatch_desc_rnti      (engine_dispatch_desc_rnti),
    .dispatch_desc_rnti_mask (engine_dispatch_desc_rnti_mask),
    .dispatch_desc_threshold (engine_dispatch_desc_threshold),
    .dispatch_desc_tag       (engine_dispatch_desc_tag),
    .dispatch_free           (engine_dispatch_free[3:2]),
    .llr_valid               (engine_llr_valid[1]),
    .llr_data                (engine_llr_data),
    .llr_desc_half           (engine_llr_desc_half),
    .llr_desc_group          (engine_llr_desc_group),
    .llr_desc_lane           (engine_llr_desc_lane),
    .llr_desc_count          (engine_llr_desc_count),
    .llr_desc_copy           (engine_llr_desc_copy),
    .llr_desc_last           (engine_llr_desc_last),
    .llr_desc_end            (engine_llr_desc_end),
    .chain_in_valid          (chain_valid[0]),
    .chain_in_last           (chain_last[0]),
    .chain_in_data           (chain_data[0]),
    .chain_in_stop           (chain_stop[0]),
    .chain_out_valid         (chain_valid[1]),
    .chain_out_last          (chain_last[1]),
    .chain_out_data          (chain_data[1]),
    .chain_out_stop          (chain_stop[1]),
    .scan_en                 (scan_enable),
    .scan_mode               (scan_mode),
    .scan_in                 (chain_scan_in[3:2]),
    .scan_out                (chain_scan_out[3:2])
  );

  polar_engine u_engine_2 (
    .clk                     (clk),
    .rst_n                   (engine_rst_n[2]),
    .engine_id               (3'd2),
    .dispatch_valid          (engine_dispatch_valid[2]),
    .dispatch_half           (engine_dispatch_half),
    .dispatch_desc_n         (engine_dispatch_desc_n),
    .dispatch_desc_k         (engine_dispatch_desc_k),
    .dispatch_desc_e         (engine_dispatch_desc_e),
    .dispatch_desc_rm        (engine_dispatch_desc_rm),
    .dispatch_desc_cinit     (engine_dispatch_desc_cinit),
    .dispatch_desc_rnti      (engine_dispatch_desc_rnti),
    .dispatch_desc_rnti_mask (engine_dispatch_desc_rnti_mask),
    .dispatch_desc_threshold (engine_dispatch_desc_threshold),
    .dispatch_desc_tag       (engine_dispatch_desc_tag),
    .dispatch_free           (engine_dispatch_free[5:4]),
    .llr_valid               (engine_llr_valid[2]),
    .llr_data                (engine_llr_data),
    .llr_desc_half           (engine_llr_desc_half),
    .llr_desc_group          (engine_llr_desc_group),
    .llr_desc_lane           (engine_llr_desc_lane),
    .llr_desc_count          (engine_llr_desc_count),
    .llr_desc_copy           (engine_llr_desc_copy),
    .llr_desc_last           (engine_llr_desc_last),
    .llr_desc_end            (engine_llr_desc_end),
    .chain_in_valid          (chain_valid[1]),
    .chain_in_last           (chain_last[1]),
    .chain_in_data           (chain_data[1]),
    .chain_in_stop           (chain_stop[1]),
    .chain_out_valid         (chain_valid[2]),
    .chain_out_last          (chain_last[2]),
    .chain_out_data          (chain_data[2]),
    .chain_out_stop          (chain_stop[2]),
    .scan_en                 (scan_enable),
    .scan_mode               (scan_mode),
    .scan_in                 (chain_scan_in[5:4]),
    .scan_out                (chain_scan_out[5:4])
  );

  polar_engine u_engine_3 (
    .clk                     (clk),
    .rst_n                   (engine_rst_n[3]),
    .engine_id               (3'd3),
    .dispatch_valid          (engine_dispatch_valid[3]),
    .dispatch_half           (engine_dispatch_half),
    .dispatch_desc_n         (engine_dispatch_desc_n),
    .dispatch_desc_k         (engine_dispatch_desc_k),
    .dispatch_desc_e         (engine_dispatch_desc_e),
    .dispatch_desc_rm        (engine_dispatch_desc_rm),
    .dispatch_desc_cinit     (engine_dispatch_desc_cinit),
    .dispatch_desc_rnti      (engine_dispatch_desc_rnti),
    .dispatch_desc_rnti_mask (engine_dispatch_desc_rnti_mask),
    .dispatch_desc_threshold (engine_dispatch_desc_threshold),
    .dispatch_desc_tag       (engine_dispatch_desc_tag),
    .dispatch_free           (engine_dispatch_free[7:6]),
    .llr_valid               (engine_llr_valid[3]),
    .llr_data                (engine_llr_data),
    .llr_desc_half           (engine_llr_desc_half),
    .llr_desc_group          (engine_llr_desc_group),
    .llr_desc_lane           (engine_llr_desc_lane),
    .llr_desc_count          (engine_llr_desc_count),
    .llr_desc_copy           (engine_llr_desc_copy),
    .llr_desc_last           (engine_llr_desc_last),
    .llr_desc_end            (engine_llr_desc_end),
    .chain_in_valid          (chain_valid[2]),
    .chain_in_last           (chain_last[2]),
    .chain_in_data           (chain_data[2]),
    .chain_in_stop           (chain_stop[2]),
    .chain_out_valid         (chain_valid[3]),
    .chain_out_last          (chain_last[3]),
    .chain_out_data          (chain_data[3]),
    .chain_out_stop          (chain_stop[3]),
    .scan_en                 (scan_enable),
    .scan_mode               (scan_mode),
    .scan_in                 (chain_scan_in[7:6]),
    .scan_out                (chain_scan_out[7:6])
  );

  polar_engine u_engine_4 (
    .clk                     (clk),
    .rst_n                   (engine_rst_n[4]),
    .engine_id               (3'd4),
    .dispatch_valid          (engine_dispatch_valid[4]),
    .dispatch_half           (engine_dispatch_half),
    .dispatch_desc_n         (engine_dispatch_desc_n),
    .dispatch_desc_k         (engine_dispatch_desc_k),
    .dispatch_desc_e         (engine_dispatch_desc_e),
    .dispatch_desc_rm        (engine_dispatch_desc_rm),
    .dispatch_desc_cinit     (engine_dispatch_desc_cinit),
    .dispatch_desc_rnti      (engine_dispatch_desc_rnti),
    .dispatch_desc_rnti_mask (engine_dispatch_desc_rnti_mask),
    .dispatch_desc_threshold (engine_dispatch_desc_threshold),
    .dispatch_desc_tag       (engine_dispatch_desc_tag),
    .dispatch_free           (engine_dispatch_free[9:8]),
    .llr_valid               (engine_llr_valid[4]),
    .llr_data                (engine_llr_data),
    .llr_desc_half           (engine_llr_desc_half),
    .llr_desc_group          (engine_llr_desc_group),
    .llr_desc_lane           (engine_llr_desc_lane),
    .llr_desc_count          (engine_llr_desc_count),
    .llr_desc_copy           (engine_llr_desc_copy),
    .llr_desc_last           (engine_llr_desc_last),
    .llr_desc_end            (engine_llr_desc_end),
    .chain_in_valid          (chain_valid[3]),
    .chain_in_last           (chain_last[3]),
    .chain_in_data           (chain_data[3]),
    .chain_in_stop           (chain_stop[3]),
    .chain_out_valid         (chain_valid[4]),
    .chain_out_last          (chain_last[4]),
    .chain_out_data          (chain_data[4]),
    .chain_out_stop          (chain_stop[4]),
    .scan_en                 (scan_enable),
    .scan_mode               (scan_mode),
    .scan_in                 (chain_scan_in[9:8]),
    .scan_out                (chain_scan_out[9:8])
  );

  polar_engine u_engine_5 (
    .clk                     (clk),
    .rst_n                   (engine_rst_n[5]),
    .engine_id               (3'd5),
    .dispatch_valid          (engine_dispatch_valid[5]),
    .dispatch_half           (engine_dispatch_half),
    .dispatch_desc_n         (engine_dispatch_desc_n),
    .dispatch_desc_k         (engine_dispatch_desc_k),
    .dispatch_desc_e         (engine_dispatch_desc_e),
    .dispatch_desc_rm        (engine_dispatch_desc_rm),
    .dispatch_desc_cinit     (engine_dispatch_desc_cinit),
    .dispatch_desc_rnti      (engine_dispatch_desc_rnti),
    .dispatch_desc_rnti_mask (engine_dispatch_desc_rnti_mask),
    .dispatch_desc_threshold (engine_dispatch_desc_threshold),
    .dispatch_desc_tag       (engine_dispatch_desc_tag),
    .dispatch_free           (engine_dispatch_free[11:10]),
    .llr_valid               (engine_llr_valid[5]),
    .llr_data                (engine_llr_data),
    .llr_desc_half           (engine_llr_desc_half),
    .llr_desc_group          (engine_llr_desc_group),
    .llr_desc_lane           (engine_llr_desc_lane),
    .llr_desc_count          (engine_llr_desc_count),
    .llr_desc_copy           (engine_llr_desc_copy),
    .llr_desc_last           (engine_llr_desc_last),
    .llr_desc_end            (engine_llr_desc_end),
    .chain_in_valid          (chain_valid[4]),
    .chain_in_last           (chain_last[4]),
    .chain_in_data           (chain_data[4]),
    .chain_in_stop           (chain_stop[4]),
    .chain_out_valid         (chain_valid[5]),
    .chain_out_last          (chain_last[5]),
    .chain_out_data          (chain_data[5]),
    .chain_out_stop          (chain_stop[5]),
    .scan_en                 (scan_enable),
    .scan_mode               (scan_mode),
    .scan_in                 (chain_scan_in[11:10]),
    .scan_out                (chain_scan_out[11:10])
  );

  polar_engine u_engine_6 (
    .clk                     (clk),
    .rst_n                   (engine_rst_n[6]),
    .engine_id               (3'd6),
    .dispatch_valid          (engine_dispatch_valid[6]),
    .dispatch_half           (engine_dispatch_half),
    .dispatch_desc_n         (engine_dispatch_desc_n),
    .dispatch_desc_k         (engine_dispatch_desc_k),
    .dispatch_desc_e         (engine_dispatch_desc_e),
    .dispatch_desc_rm        (engine_dispatch_desc_rm),
    .dispatch_desc_cinit     (engine_dispatch_desc_cinit),
    .dispatch_desc_rnti      (engine_dispatch_desc_rnti),
    .dispatch_desc_rnti_mask (engine_dispatch_desc_rnti_mask),
    .dispatch_desc_threshold (engine_dispatch_desc_threshold),
    .dispatch_desc_tag       (engine_dispatch_desc_tag),
    .dispatch_free           (engine_dispatch_free[13:12]),
    .llr_valid               (engine_llr_valid[6]),
    .llr_data                (engine_llr_data),
    .llr_desc_half           (engine_llr_desc_half),
    .llr_desc_group          (engine_llr_desc_group),
    .llr_desc_lane           (engine_llr_desc_lane),
    .llr_desc_count          (engine_llr_desc_count),
    .llr_desc_copy           (engine_llr_desc_copy),
    .llr_desc_last           (engine_llr_desc_last),
    .llr_desc_end            (engine_llr_desc_end),
    .chain_in_valid          (chain_valid[5]),
    .chain_in_last           (chain_last[5]),
    .chain_in_data           (chain_data[5]),
    .chain_in_stop           (chain_stop[5]),
    .chain_out_valid         (chain_valid[6]),
    .chain_out_last          (chain_last[6]),
    .chain_out_data          (chain_data[6]),
    .chain_out_stop          (chain_stop[6]),
    .scan_en                 (scan_enable),
    .scan_mode               (scan_mode),
    .scan_in                 (chain_scan_in[13:12]),
    .scan_out                (chain_scan_out[13:12])
  );

  polar_engine u_engine_7 (
    .clk                     (clk),
    .rst_n                   (engine_rst_n[7]),
    .engine_id               (3'd7),
    .dispatch_valid          (engine_dispatch_valid[7]),
    .dispatch_half           (engine_dispatch_half),
    .dispatch_desc_n         (engine_dispatch_desc_n),
    .dispatch_desc_k         (engine_dispatch_desc_k),
    .dispatch_desc_e         (engine_dispatch_desc_e),
    .dispatch_desc_rm        (engine_dispatch_desc_rm),
    .dispatch_desc_cinit     (engine_dispatch_desc_cinit),
    .dispatch_desc_rnti      (engine_dispatch_desc_rnti),
    .dispatch_desc_rnti_mask (engine_dispatch_desc_rnti_mask),
    .dispatch_desc_threshold (engine_dispatch_desc_threshold),
    .dispatch_desc_tag       (engine_dispatch_desc_tag),
    .dispatch_free           (engine_dispatch_free[15:14]),
    .llr_valid               (engine_llr_valid[7]),
    .llr_data                (engine_llr_data),
    .llr_desc_half           (engine_llr_desc_half),
    .llr_desc_group          (engine_llr_desc_group),
    .llr_desc_lane           (engine_llr_desc_lane),
    .llr_desc_count          (engine_llr_desc_count),
    .llr_desc_copy           (engine_llr_desc_copy),
    .llr_desc_last           (engine_llr_desc_last),
    .llr_desc_end            (engine_llr_desc_end),
    .chain_in_valid          (chain_valid[6]),
    .chain_in_last           (chain_last[6]),
    .chain_in_data           (chain_data[6]),
    .chain_in_stop           (chain_stop[6]),
    .chain_out_valid         (chain_valid[7]),
    .chain_out_last          (chain_last[7]),
    .chain_out_data          (chain_data[7]),
    .chain_out_stop          (collector_stop),
    .scan_en                 (scan_enable),
    .scan_mode               (scan_mode),
    .scan_in                 (chain_scan_in[15:14]),
    .scan_out                (chain_scan_out[15:14])
  );

  // SCAN INPUTS AND OUTPUTS
  // The top's own chains are stitched after synthesis, so here they pass straight from input to output
  assign chain_scan_out[17:16] = chain_scan_in[17:16];

  genvar scan_bit;
  generate
    for (scan_bit = 0; scan_bit < 18; scan_bit = scan_bit + 1) begin : g_scan
      test_gate u_scan_in_gate (
        .data      (scan_in[scan_bit]),
        .scan_mode (scan_mode),
        .gated     (chain_scan_in[scan_bit])
      );

      test_gate u_scan_out_gate (
        .data      (chain_scan_out[scan_bit]),
        .scan_mode (scan_mode),
        .gated     (scan_out[scan_bit])
      );
    end
  endgenerate

endmodule
