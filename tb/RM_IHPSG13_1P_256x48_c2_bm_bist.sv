// the kit's functional model of the queue SRAM with a bit flip on the words that the bench marks, so that a
// stored word can be upset without reaching into the design
module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  A_CLK,
  input  A_MEN,
  input  A_WEN,
  input  A_REN,
  input  [7:0] A_ADDR,
  input  [47:0] A_DIN,
  input  A_DLY,
  output [47:0] A_DOUT,
  input  [47:0] A_BM,
  input  A_BIST_CLK,
  input  A_BIST_EN,
  input  A_BIST_MEN,
  input  A_BIST_WEN,
  input  A_BIST_REN,
  input  [7:0] A_BIST_ADDR,
  input  [47:0] A_BIST_DIN,
  input  [47:0] A_BIST_BM
);

  logic [47:0] flip;
  int round;
  int taken;

  initial begin
    flip = '0;
    round = 0;
    taken = 0;
  end

  // the mask is picked at the falling edge, so it is stable when the core samples the data
  always @(negedge A_CLK) begin
    if (round != sram_upset_pkg::round) begin
      round = sram_upset_pkg::round;
      taken = 0;
    end
    flip = taken < sram_upset_pkg::queue_flips.size() ? sram_upset_pkg::queue_flips[taken] : '0;
  end

  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN && !A_BIST_EN && taken < sram_upset_pkg::queue_flips.size()) begin
      taken++;
      sram_upset_pkg::queue_applied++;
      if ($countones(flip) > 1) sram_upset_pkg::queue_dropped.push_back(A_DIN);
    end
  end

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(48),
    .P_ADDR_WIDTH(8)
  ) u_core (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN ^ flip),
    .A_DOUT(A_DOUT),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM)
  );

endmodule
