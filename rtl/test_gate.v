// Library AND gate that holds a scan signal low while scan_mode is low.
module test_gate (
  input  wire data,
  input  wire scan_mode,
  output wire gated
);

  AND2x2_ASAP7_75t_R u_and (
    .A (data),
    .B (scan_mode),
    .Y (gated)
  );

endmodule
