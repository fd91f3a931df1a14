// Path memory: one 64x64 register-file macro holding one path's node LLRs.
module path_memory (
  input  wire        clk,
  input  wire        ren,
  input  wire [5:0]  raddr,
  output wire [63:0] rdata,
  input  wire        wen,
  input  wire [5:0]  waddr,
  input  wire [63:0] wdata,
  input  wire        scan_en
);

  // CLOCK GATES
  // The macro charges its clock pins on every edge, read or not, so each port is clocked only in the
  // cycles that use it. The enables stay on the macro's own pins, which hold read data while ren_in is low.
  wire read_clk;
  wire write_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ren),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wen),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Whole-word writes only, so the mask is tied high to keep 64 hold-fixed inputs off the macro
  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
