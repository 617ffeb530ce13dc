module status_counter (
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] increment,
  output logic [15:0] count
);

  logic [16:0] sum;

  assign sum = {1'b0, count} + {15'd0, increment};

  // saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (sum[16]) begin
      count <= '1;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
