// the kit's functional model with a bit flip on the words that the bench marks, so that a stored word can be
// upset without reaching into the design. both SRAMs of a FIFO step through one list of 48-bit masks, and
// this one takes bits 31:0 of each.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  A_CLK,
  input  A_MEN,
  input  A_WEN,
  input  A_REN,
  input  [7:0] A_ADDR,
  input  [31:0] A_DIN,
  input  A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input  A_BIST_CLK,
  input  A_BIST_EN,
  input  A_BIST_MEN,
  input  A_BIST_WEN,
  input  A_BIST_REN,
  input  [7:0] A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input  B_CLK,
  input  B_MEN,
  input  B_WEN,
  input  B_REN,
  input  [7:0] B_ADDR,
  input  [31:0] B_DIN,
  input  B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input  B_BIST_CLK,
  input  B_BIST_EN,
  input  B_BIST_MEN,
  input  B_BIST_WEN,
  input  B_BIST_REN,
  input  [7:0] B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  logic [47:0] mask;
  logic [31:0] flip;
  int round;
  int taken;

  initial begin
    mask = '0;
    flip = '0;
    round = 0;
    taken = 0;
  end

  // port A writes. the mask is picked at the falling edge, so it is stable when the core samples the data
  always @(negedge A_CLK) begin
    if (round != sram_upset_pkg::round) begin
      round = sram_upset_pkg::round;
      taken = 0;
    end
    mask = taken < sram_upset_pkg::fifo_flips.size() ? sram_upset_pkg::fifo_flips[taken] : '0;
    flip = mask[31:0];
  end

  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN && !A_BIST_EN && taken < sram_upset_pkg::fifo_flips.size()) begin
      taken++;
      sram_upset_pkg::fifo_low_applied++;
      if ($countones(mask) > 1) sram_upset_pkg::fifo_dropped.push_back(A_DIN);
    end
  end

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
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
    .A_BIST_BM(A_BIST_BM),
    .B_CLK(B_CLK),
    .B_MEN(B_MEN),
    .B_WEN(B_WEN),
    .B_REN(B_REN),
    .B_ADDR(B_ADDR),
    .B_DLY(B_DLY),
    .B_DIN(B_DIN),
    .B_DOUT(B_DOUT),
    .B_BM(B_BM),
    .B_BIST_CLK(B_BIST_CLK),
    .B_BIST_EN(B_BIST_EN),
    .B_BIST_MEN(B_BIST_MEN),
    .B_BIST_WEN(B_BIST_WEN),
    .B_BIST_REN(B_BIST_REN),
    .B_BIST_ADDR(B_BIST_ADDR),
    .B_BIST_DIN(B_BIST_DIN),
    .B_BIST_BM(B_BIST_BM)
  );

endmodule
