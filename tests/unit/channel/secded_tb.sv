module secded_tb;
  import bafoussam_pkg::*;

  logic [DATA_BITS-1:0] data;
  logic [WORD_BITS-1:0] word;
  logic [WORD_BITS-1:0] received;
  logic [DATA_BITS-1:0] decoded;
  logic corrected;
  logic uncorrectable;
  logic enable;
  int errors;
  int singles;
  int doubles;

  secded_encode u_encode (
    .data(data),
    .word(word)
  );

  secded_decode u_decode (
    .word(received),
    .enable(enable),
    .data(decoded),
    .corrected(corrected),
    .uncorrectable(uncorrectable)
  );

  initial begin
    errors = 0;
    enable = 1'b1;
    singles = 0;
    doubles = 0;
    for (int trial = 0; trial < 64; trial++) begin
      data = {$urandom(), $urandom()} >> (64 - DATA_BITS);
      if (trial == 0) begin
        data = '0;
      end
      if (trial == 1) begin
        data = '1;
      end
      #1;

      // clean word
      received = word;
      #1;
      if (decoded != data || corrected || uncorrectable) begin
        $display("FAIL clean word %h decoded %h flags %b%b", data, decoded, corrected, uncorrectable);
        errors++;
      end

      // every single-bit error is corrected
      for (int bit_index = 0; bit_index < WORD_BITS; bit_index++) begin
        received = word ^ (48'd1 << bit_index);
        #1;
        singles++;
        if (decoded != data || !corrected || uncorrectable) begin
          $display("FAIL single error bit %0d data %h decoded %h flags %b%b", bit_index, data, decoded,
              corrected, uncorrectable);
          errors++;
        end

        // with the correction disabled the data passes as read, and the flags still report the error
        enable = 1'b0;
        #1;
        if (decoded != received[DATA_BITS-1:0] || !corrected || uncorrectable) begin
          $display("FAIL disabled correction, bit %0d decoded %h flags %b%b", bit_index, decoded, corrected,
              uncorrectable);
          errors++;
        end
        enable = 1'b1;
      end

      // a sample of double errors is detected
      for (int pair = 0; pair < 40; pair++) begin
        int first;
        int second;
        first = $urandom_range(WORD_BITS - 1);
        second = (first + 1 + $urandom_range(WORD_BITS - 2)) % WORD_BITS;
        received = word ^ (48'd1 << first) ^ (48'd1 << second);
        #1;
        doubles++;
        if (!uncorrectable || corrected) begin
          $display("FAIL double error bits %0d %0d flags %b%b", first, second, corrected, uncorrectable);
          errors++;
        end
      end
    end
    $display("secded: %0d single and %0d double errors tried, %0d failures", singles, doubles, errors);
    if (errors == 0) begin
      $display("PASS secded");
    end else begin
      $display("FAIL secded");
    end
    $finish;
  end

endmodule
