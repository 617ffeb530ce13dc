module sg13g2_inv_2 (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module sg13g2_nand2_1 (output logic Y, input logic A, input logic B);
  assign Y = ~(A & B);
endmodule

module sg13g2_nand3_1 (output logic Y, input logic A, input logic B, input logic C);
  assign Y = ~(A & B & C);
endmodule

module sg13g2_and2_2 (output logic X, input logic A, input logic B);
  assign X = A & B;
endmodule

module sg13g2_or2_2 (output logic X, input logic A, input logic B);
  assign X = A | B;
endmodule

module sg13g2_mux2_2 (output logic X, input logic A0, input logic A1, input logic S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;
endmodule
