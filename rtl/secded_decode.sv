module secded_decode
  import bafoussam_pkg::*;
(
  input  logic [WORD_BITS-1:0] word,
  input  logic enable,
  output logic [DATA_BITS-1:0] data,
  output logic [DATA_BITS-1:0] flip,
  output logic corrected,
  output logic uncorrectable
);

  // syndromes of a single error: the data columns and the check bit positions
  function automatic logic [(1 << CHECK_BITS)-1:0] single_errors();
    logic [(1 << CHECK_BITS)-1:0] single;
    single = '0;
    for (int bit_index = 0; bit_index < DATA_BITS; bit_index++) begin
      single[SECDED_MATRIX[bit_index*CHECK_BITS +: CHECK_BITS]] = 1'b1;
    end
    for (int bit_index = 0; bit_index < CHECK_BITS; bit_index++) begin
      single[1 << bit_index] = 1'b1;
    end
    return single;
  endfunction

  localparam logic [(1 << CHECK_BITS)-1:0] SINGLE_ERROR = single_errors();

  logic [CHECK_BITS-1:0] syndrome;

  // syndrome
  always_comb begin
    syndrome = word[WORD_BITS-1:DATA_BITS];
    for (int bit_index = 0; bit_index < DATA_BITS; bit_index++) begin
      if (word[bit_index]) begin
        syndrome = syndrome ^ SECDED_MATRIX[bit_index*CHECK_BITS +: CHECK_BITS];
      end
    end
  end

  // single data bit to flip, none while the correction is disabled
  always_comb begin
    for (int bit_index = 0; bit_index < DATA_BITS; bit_index++) begin
      flip[bit_index] = enable && (syndrome == SECDED_MATRIX[bit_index*CHECK_BITS +: CHECK_BITS]);
    end
  end

  assign data = word[DATA_BITS-1:0] ^ flip;

  // the outcome is looked up from the seven syndrome bits rather than or-ed from the flips, which keeps it
  // a few gates behind the syndrome
  assign corrected = SINGLE_ERROR[syndrome];
  assign uncorrectable = (syndrome != '0) && !SINGLE_ERROR[syndrome];

endmodule
