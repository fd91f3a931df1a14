// AXI4-Lite slave of the register port, clocked by the gated AXI clock.
module axi_lite_slave (
  input  wire        clk,                // gated AXI clock
  input  wire        rst_n,              // synchronized AXI reset
  input  wire        core_rst_n,         // synchronized core reset, sampled at AXI edges
  output reg         registers_rst_n,    // reset of the register file, one AXI period after core_rst_n is seen

  input  wire        axi_awvalid,
  output reg         axi_awready,
  input  wire [15:0] axi_awaddr,
  input  wire        axi_wvalid,
  output reg         axi_wready,
  input  wire [31:0] axi_wdata,
  input  wire [3:0]  axi_wstrb,
  output reg         axi_bvalid,
  input  wire        axi_bready,
  output reg  [1:0]  axi_bresp,
  input  wire        axi_arvalid,
  output reg         axi_arready,
  input  wire [15:0] axi_araddr,
  output reg         axi_rvalid,
  input  wire        axi_rready,
  output reg  [31:0] axi_rdata,
  output reg  [1:0]  axi_rresp,

  output wire        access_valid,       // held for one AXI period per transfer
  output wire        access_write,
  output reg  [15:2] access_addr,
  output reg  [31:0] access_wdata,
  output reg  [3:0]  access_wstrb,
  input  wire        access_error,
  input  wire [31:0] access_rdata
);

  localparam IDLE     = 2'd0;
  localparam READ     = 2'd1;
  localparam WRITE    = 2'd2;
  localparam RESPONSE = 2'd3;

  localparam OKAY   = 2'b00;
  localparam SLVERR = 2'b10;

  reg  [1:0]  state;
  reg  [1:0]  state_next;
  reg         core_reset_seen;
  reg         write_address_held;
  reg         write_data_held;
  reg  [15:2] write_address;
  wire        write_address_held_next;
  wire        write_data_held_next;

  // HANDSHAKES
  wire read_accept          = axi_arvalid & axi_arready;
  wire write_address_accept = axi_awvalid & axi_awready;
  wire write_data_accept    = axi_wvalid & axi_wready;
  wire read_response_taken  = ~axi_rvalid | axi_rready;
  wire write_response_taken = ~axi_bvalid | axi_bready;

  // A write whose address and data are both in is served at once, or right after the access of a read
  // accepted at the same edge, so no later transfer and no register reset can overtake it
  wire write_complete = (write_address_held | write_address_accept) & (write_data_held | write_data_accept);

  // STATE
  always @(*) begin
    state_next = state;
    case (state)
      IDLE: begin
        if (read_accept) begin
          state_next = READ;
        end else if (write_complete) begin
          state_next = WRITE;
        end
      end
      READ: begin
        state_next = write_complete ? WRITE : RESPONSE;
      end
      WRITE: begin
        state_next = RESPONSE;
      end
      RESPONSE: begin
        if (read_response_taken & write_response_taken) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  wire write_serve = (state_next == WRITE);
  wire access_next = (state_next == READ) | write_serve;

  assign write_address_held_next = (write_address_held | write_address_accept) & ~write_serve;
  assign write_data_held_next    = (write_data_held | write_data_accept) & ~write_serve;

  // CORE RESET SEQUENCE
  // The port stops accepting at the edge that sees the core reset. The register file follows one AXI
  // period later, or once the accesses already accepted are done, so they act on registers out of reset.
  always @(posedge clk) begin
    core_reset_seen <= ~core_rst_n;
    registers_rst_n <= ~core_reset_seen | access_next;
  end

  wire blocked_next = ~core_rst_n | core_reset_seen;

  // READYS
  always @(posedge clk) begin
    if (!rst_n) begin
      axi_arready <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
    end else begin
      axi_arready <= (state_next == IDLE) & ~blocked_next;
      axi_awready <= (state_next == IDLE) & ~blocked_next & ~write_address_held_next;
      axi_wready <= (state_next == IDLE) & ~blocked_next & ~write_data_held_next;
    end
  end

  // WRITE HOLDING REGISTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
    end
  end

  always @(posedge clk) begin
    if (write_address_accept) begin
      write_address <= axi_awaddr[15:2];
    end
    if (write_data_accept) begin
      access_wdata <= axi_wdata;
      access_wstrb <= axi_wstrb;
    end
  end

  // ACCESS TO THE REGISTER FILE
  always @(posedge clk) begin
    if (read_accept) begin
      access_addr <= axi_araddr[15:2];
    end else if (write_serve) begin
      access_addr <= write_address_accept ? axi_awaddr[15:2] : write_address;
    end
  end

  assign access_valid = (state == READ) | (state == WRITE);
  assign access_write = (state == WRITE);

  // RESPONSES
  always @(posedge clk) begin
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      axi_rvalid <= (state == READ) | (axi_rvalid & ~axi_rready);
      axi_bvalid <= (state == WRITE) | (axi_bvalid & ~axi_bready);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      axi_rdata <= 32'd0;
      axi_rresp <= OKAY;
      axi_bresp <= OKAY;
    end else begin
      if (state == READ) begin
        axi_rdata <= access_rdata;
        axi_rresp <= access_error ? SLVERR : OKAY;
      end
      if (state == WRITE) begin
        axi_bresp <= access_error ? SLVERR : OKAY;
      end
    end
  end

endmodule
