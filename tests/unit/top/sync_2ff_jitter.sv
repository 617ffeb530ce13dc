`timescale 1ns/1ps

module sync_2ff #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic async_in,
  output logic sync_out
);

  localparam realtime WINDOW = 1.5;

  logic stage1_q;
  logic stage2_q;
  logic previous;
  logic current;
  realtime changed_at;

  initial begin
    changed_at = -100.0;
    current = async_in;
    previous = async_in;
  end

  always @(async_in) begin
    previous = current;
    current = async_in;
    changed_at = $realtime;
  end

  // an input that changed less than WINDOW before the edge settles to the old or the new
  // value at random, as a metastable first stage would, so the bits of one bus can be
  // taken on different edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= RESET_VALUE;
      stage2_q <= RESET_VALUE;
    end else begin
      if ($realtime - changed_at < WINDOW && $urandom_range(1) == 0) begin
        stage1_q <= previous;
      end else begin
        stage1_q <= async_in;
      end
      stage2_q <= stage1_q;
    end
  end

  assign sync_out = stage2_q;

endmodule
