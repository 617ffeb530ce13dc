module tmr_register #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic clk,
  input  logic [2:0] rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q,
  output logic [WIDTH-1:0] copy_a,
  output logic [WIDTH-1:0] copy_b,
  output logic [WIDTH-1:0] copy_c
);

  // each copy is its own kept instance, so synthesis cannot merge the three
  tmr_copy #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) u_copy_a (
    .clk(clk),
    .rst_n(rst_n[0]),
    .d(d),
    .q(copy_a)
  );

  tmr_copy #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) u_copy_b (
    .clk(clk),
    .rst_n(rst_n[1]),
    .d(d),
    .q(copy_b)
  );

  tmr_copy #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) u_copy_c (
    .clk(clk),
    .rst_n(rst_n[2]),
    .d(d),
    .q(copy_c)
  );

  tmr_vote #(.WIDTH(WIDTH)) u_vote (
    .copy_a(copy_a),
    .copy_b(copy_b),
    .copy_c(copy_c),
    .majority(q)
  );

endmodule
