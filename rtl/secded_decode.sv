module secded_decode
  import bafoussam_pkg::*;
(
  input  logic [WORD_BITS-1:0] word,
  output logic [DATA_BITS-1:0] data,
  output logic corrected,
  output logic uncorrectable
);

  // syndromes of the single errors, data and check bits, as a table on the syndrome. it keeps the error
  // flags off the 41 flip compares, which the refill flags wait for.
  function automatic logic [(1 << CHECK_BITS)-1:0] single_syndromes();
    logic [(1 << CHECK_BITS)-1:0] table_bits;
    table_bits = '0;
    for (int bit_index = 0; bit_index < DATA_BITS; bit_index++) begin
      table_bits[SECDED_MATRIX[bit_index*CHECK_BITS +: CHECK_BITS]] = 1'b1;
    end
    for (int bit_index = 0; bit_index < CHECK_BITS; bit_index++) begin
      table_bits[1 << bit_index] = 1'b1;
    end
    return table_bits;
  endfunction

  localparam logic [(1 << CHECK_BITS)-1:0] SINGLE_SYNDROMES = single_syndromes();

  logic [CHECK_BITS-1:0] syndrome;
  logic [DATA_BITS-1:0] flip;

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

  assign data = word[DATA_BITS-1:0] ^ flip;
  assign corrected = SINGLE_SYNDROMES[syndrome];
  assign uncorrectable = (syndrome != '0) && !corrected;

endmodule
