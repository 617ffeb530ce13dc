module secded_decode
  import bafoussam_pkg::*;
(
  input  logic [WORD_BITS-1:0] word,
  output logic [DATA_BITS-1:0] data,
  output logic corrected,
  output logic uncorrectable
);

  logic [CHECK_BITS-1:0] syndrome;
  logic [DATA_BITS-1:0] flip;
  logic syndrome_odd;
  logic check_bit_error;

  // syndrome
  always_comb begin
    syndrome = word[WORD_BITS-1:DATA_BITS];
    for (int bit_index = 0; bit_index < DATA_BITS; bit_index++) begin
      if (word[bit_index]) begin
        syndrome = syndrome ^ SECDED_MATRIX[bit_index*CHECK_BITS +: CHECK_BITS];
      end
    end
  end

  // single data bit to flip
  always_comb begin
    for (int bit_index = 0; bit_index < DATA_BITS; bit_index++) begin
      flip[bit_index] = (syndrome == SECDED_MATRIX[bit_index*CHECK_BITS +: CHECK_BITS]);
    end
  end

  assign syndrome_odd = ^syndrome;
  always_comb begin
    check_bit_error = 1'b0;
    for (int bit_index = 0; bit_index < CHECK_BITS; bit_index++) begin
      if (syndrome == CHECK_BITS'(1 << bit_index)) begin
        check_bit_error = 1'b1;
      end
    end
  end

  assign data = word[DATA_BITS-1:0] ^ flip;
  assign corrected = syndrome_odd && ((|flip) || check_bit_error);
  assign uncorrectable = (syndrome != '0) && !corrected;

endmodule
