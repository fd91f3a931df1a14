// Behavioural model of the library AND gate for the project's own simulations.
module AND2x2_ASAP7_75t_R (
  input  wire A,
  input  wire B,
  output wire Y
);

  assign Y = A & B;

endmodule
