module secded_encode
  import bafoussam_pkg::*;
(
  input  logic [DATA_BITS-1:0] data,
  output logic [WORD_BITS-1:0] word
);

  logic [CHECK_BITS-1:0] check;

  always_comb begin
    check = '0;
    for (int bit_index = 0; bit_index < DATA_BITS; bit_index++) begin
      if (data[bit_index]) begin
        check = check ^ SECDED_MATRIX[bit_index*CHECK_BITS +: CHECK_BITS];
      end
    end
  end

  assign word = {check, data};

endmodule
