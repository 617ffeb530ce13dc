(* keep_hierarchy *)
module sync_bank #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    sync_2ff u_sync (
      .clk(clk),
      .rst_n(rst_n),
      .async_in(async_in[bit_index]),
      .sync_out(sync_out[bit_index])
    );
  end

endmodule
