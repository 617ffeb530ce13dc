module clock_test_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  sg13g2_mux2_2 u_cell (
    .A0(functional_clk),
    .A1(scan_clk),
    .S(test_mode),
    .X(clk_out)
  );

endmodule
