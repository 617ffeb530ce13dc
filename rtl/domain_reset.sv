(* keep_hierarchy *)
module domain_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic async_rst_n,
  output logic sync_reset
);

  logic released;

  reset_sync u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(async_rst_n)
  );

  // the fifo pointers take the reset through a second synchronizer, so that its assertion
  // also falls on an edge and cannot leave a pointer bit metastable
  sync_2ff u_hold (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(async_rst_n),
    .sync_out(released)
  );

  assign sync_reset = ~released;

endmodule
