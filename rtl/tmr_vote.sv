module tmr_vote #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] copy_a,
  input  logic [WIDTH-1:0] copy_b,
  input  logic [WIDTH-1:0] copy_c,
  output logic [WIDTH-1:0] majority
);

  assign majority = (copy_a & copy_b) | (copy_b & copy_c) | (copy_a & copy_c);

endmodule
