`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 4;
  localparam real PERIOD = 40.0;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef TOP_LEVEL
  bafoussam_sched dut (
    .sys_clk(1'b0),
    .mc_fast_clk(1'b0),
    .mc_slow_clk(1'b0),
    .ring_clk(1'b0),
    .scan_clk(scan_clk),
    .sys_rst_n(1'b1),
    .mc_rst_n(1'b1),
    .ring_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  sched_channel dut (
    .clk(scan_clk),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int chain_info [2*CHAINS];
  int longest;
  int walk_cycles;
  int pattern_cycles;
  int total_cycles;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic [31:0] signature [CHAINS];
  string chains_file;

  // a walking one, placed by chain so that swapped chains differ, then alternating bits
  function automatic logic stimulus(int chain, int cycle);
    if (cycle < walk_cycles) begin
      return cycle == chain;
    end
    return ((cycle + chain) % 2) == 1;
  endfunction

  initial begin
    if (!$value$plusargs("chains=%s", chains_file) || !$value$plusargs("longest=%d", longest)) begin
      $display("SCAN SHIFT ERROR missing +chains or +longest");
      $finish;
    end
    $readmemh(chains_file, chain_info);
    walk_cycles = longest + CHAINS + 8;
    pattern_cycles = walk_cycles + longest + 8;
    total_cycles = pattern_cycles + longest + 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      signature[chain] = 32'h1;
    end

    // rising edge at the cycle start, inputs change 10 ns later and outputs are read at 15 ns,
    // so rising and falling edge chains both show input k at output k + length
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      scan_clk = 1'b1;
      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < pattern_cycles ? stimulus(chain, cycle) : 1'b0;
      end
      #5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        int source;
        logic expected;
        length = chain_info[2*chain];
        source = cycle - length;
        if (source >= 0 && source < pattern_cycles) begin
          expected = stimulus(chain, source) ^ chain_info[2*chain+1][0];
          compared[chain]++;
          signature[chain] = {signature[chain][30:0], 1'b0} ^ (signature[chain][31] ? 32'h04c11db7 : 32'h0)
                             ^ {31'h0, scan_out[chain]};
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end
      #5;
      scan_clk = 1'b0;
      #(PERIOD / 2);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d cycles %0d compared %0d mismatches %0d first %0d signature %h", chain,
               chain_info[2*chain], total_cycles, compared[chain], mismatches[chain], first_mismatch[chain],
               signature[chain]);
    end
    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule
