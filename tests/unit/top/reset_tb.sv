`timescale 1ns/1ps

module reset_tb;
  import bafoussam_pkg::*;

  localparam realtime SYS_PERIOD = 10.0;
  localparam realtime FAST_PERIOD = 7.273;
  localparam realtime SLOW_PERIOD = 10.0;
  localparam realtime RING_PERIOD = 50.0;
  localparam realtime SCAN_PERIOD = 40.0;
  localparam int PHASES = 40;

  int errors;
  int seed;
  int break_case;
  int accepted_count;
  int delivered_count;
  int lost_count;
  int first_accepts;
  int ring_frames_after;

  logic sys_clk;
  logic mc_fast_clk;
  logic mc_slow_clk;
  logic ring_clk;
  logic scan_clk;
  logic mc_clk_out;
  logic sys_rst_n;
  logic mc_rst_n;
  logic ring_rst_n;
  logic [7:0] scan_out;
  logic axi_arvalid;
  logic axi_arready;
  logic [ADDR_BITS-1:0] axi_araddr;
  logic [ID_BITS-1:0] axi_arid;
  logic axi_awvalid;
  logic axi_awready;
  logic [ADDR_BITS-1:0] axi_awaddr;
  logic [ID_BITS-1:0] axi_awid;
  logic axi_wburst_done;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  // accepted lines per channel, and the first accepts after each reset
  logic [WORD_BITS-1:0] accepted_word [CHANNELS][$];
  realtime accepted_time [CHANNELS][$];
  logic [WORD_BITS-1:0] awaited [$];
  realtime last_reset_end;
  bit expect_first;
  bit checking;
  bit first_ar_seen;
  bit first_aw_seen;

  bafoussam_sched dut (
    .sys_clk(sys_clk),
    .mc_fast_clk(mc_fast_clk),
    .mc_slow_clk(mc_slow_clk),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .mc_clk_out(mc_clk_out),
    .sys_rst_n(sys_rst_n),
    .mc_rst_n(mc_rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(8'd0),
    .axi_arsize(3'd4),
    .axi_arburst(2'b01),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awid(axi_awid),
    .axi_awlen(8'd0),
    .axi_awsize(3'd4),
    .axi_awburst(2'b01),
    .axi_wburst_done(axi_wburst_done),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .dp0_tag_valid(), .dp0_tag_ready(1'b1), .dp0_tag_write(), .dp0_tag_id(), .dp0_tag_line(), .dp0_tag_last(),
    .dp1_tag_valid(), .dp1_tag_ready(1'b1), .dp1_tag_write(), .dp1_tag_id(), .dp1_tag_line(), .dp1_tag_last(),
    .dp2_tag_valid(), .dp2_tag_ready(1'b1), .dp2_tag_write(), .dp2_tag_id(), .dp2_tag_line(), .dp2_tag_last(),
    .dp3_tag_valid(), .dp3_tag_ready(1'b1), .dp3_tag_write(), .dp3_tag_id(), .dp3_tag_line(), .dp3_tag_last(),
    .dfi0_address_p0(), .dfi0_bank_p0(), .dfi0_ras_n_p0(), .dfi0_cas_n_p0(), .dfi0_we_n_p0(),
    .dfi0_cs_n_p0(), .dfi0_cke_p0(), .dfi0_odt_p0(), .dfi0_address_p1(), .dfi0_bank_p1(),
    .dfi0_ras_n_p1(), .dfi0_cas_n_p1(), .dfi0_we_n_p1(), .dfi0_cs_n_p1(), .dfi0_cke_p1(), .dfi0_odt_p1(),
    .dfi1_address_p0(), .dfi1_bank_p0(), .dfi1_ras_n_p0(), .dfi1_cas_n_p0(), .dfi1_we_n_p0(),
    .dfi1_cs_n_p0(), .dfi1_cke_p0(), .dfi1_odt_p0(), .dfi1_address_p1(), .dfi1_bank_p1(),
    .dfi1_ras_n_p1(), .dfi1_cas_n_p1(), .dfi1_we_n_p1(), .dfi1_cs_n_p1(), .dfi1_cke_p1(), .dfi1_odt_p1(),
    .dfi2_address_p0(), .dfi2_bank_p0(), .dfi2_ras_n_p0(), .dfi2_cas_n_p0(), .dfi2_we_n_p0(),
    .dfi2_cs_n_p0(), .dfi2_cke_p0(), .dfi2_odt_p0(), .dfi2_address_p1(), .dfi2_bank_p1(),
    .dfi2_ras_n_p1(), .dfi2_cas_n_p1(), .dfi2_we_n_p1(), .dfi2_cs_n_p1(), .dfi2_cke_p1(), .dfi2_odt_p1(),
    .dfi3_address_p0(), .dfi3_bank_p0(), .dfi3_ras_n_p0(), .dfi3_cas_n_p0(), .dfi3_we_n_p0(),
    .dfi3_cs_n_p0(), .dfi3_cke_p0(), .dfi3_odt_p0(), .dfi3_address_p1(), .dfi3_bank_p1(),
    .dfi3_ras_n_p1(), .dfi3_cas_n_p1(), .dfi3_we_n_p1(), .dfi3_cs_n_p1(), .dfi3_cke_p1(), .dfi3_odt_p1()
  );

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t: %s", $realtime, message);
    end
  endtask

  // clocks
  initial begin
    sys_clk = 1'b0;
    forever #(SYS_PERIOD / 2) sys_clk = ~sys_clk;
  end

  initial begin
    mc_fast_clk = 1'b0;
    #($urandom_range(7000) / 1000.0);
    forever #(FAST_PERIOD / 2) mc_fast_clk = ~mc_fast_clk;
  end

  initial begin
    mc_slow_clk = 1'b0;
    #($urandom_range(9000) / 1000.0);
    forever #(SLOW_PERIOD / 2) mc_slow_clk = ~mc_slow_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #($urandom_range(20000) / 1000.0);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  end

  // the line that a one-line burst maps to, coded
  function automatic logic [WORD_BITS-1:0] line_word(logic write, logic [ADDR_BITS-1:0] address,
                                                      logic [ID_BITS-1:0] id);
    request_t request;
    logic [CHECK_BITS-1:0] check;
    logic [DATA_BITS-1:0] data;
    request.write = write;
    request.rank = address[18];
    request.bank = address[17:15];
    request.row = address[32:19];
    request.column = {address[14:12], address[11:8]};
    request.id = id;
    request.line = 6'd0;
    request.last = 1'b1;
    data = request;
    check = '0;
    for (int bit_index = 0; bit_index < DATA_BITS; bit_index++) begin
      if (data[bit_index]) begin
        check = check ^ SECDED_MATRIX[bit_index*CHECK_BITS +: CHECK_BITS];
      end
    end
    return {check, data};
  endfunction

  function automatic logic [ADDR_BITS-1:0] random_address();
    logic [ADDR_BITS-1:0] address;
    address = {$urandom, $urandom};
    address[5:0] = 6'd0;
    return address;
  endfunction

  // masters keep valid high and move to a new burst after each handshake
  initial begin
    axi_arvalid = 1'b0;
    axi_awvalid = 1'b0;
    axi_wburst_done = 1'b0;
    axi_araddr = random_address();
    axi_arid = 8'($urandom);
    axi_awaddr = random_address();
    axi_awid = 8'($urandom);
  end

  always @(posedge sys_clk) begin
    if (axi_arvalid && axi_arready) begin
      record(1'b0, axi_araddr, axi_arid);
      axi_araddr <= random_address();
      axi_arid <= 8'($urandom);
    end
    if (axi_awvalid && axi_awready) begin
      record(1'b1, axi_awaddr, axi_awid);
      axi_awaddr <= random_address();
      axi_awid <= 8'($urandom);
    end
  end

  task automatic record(logic write, logic [ADDR_BITS-1:0] address, logic [ID_BITS-1:0] id);
    logic [WORD_BITS-1:0] word;
    word = line_word(write, address, id);
    if (!sys_rst_n) begin
      fail($sformatf("%s handshake while sys_rst_n is asserted", write ? "AW" : "AR"));
    end
    accepted_word[address[7:6]].push_back(word);
    accepted_time[address[7:6]].push_back($realtime);
    accepted_count++;
    if (expect_first && !write && !first_ar_seen) begin
      first_ar_seen = 1'b1;
      awaited.push_back(word);
    end
    if (expect_first && write && !first_aw_seen) begin
      first_aw_seen = 1'b1;
      awaited.push_back(word);
    end
  endtask

  // no ready while sys_rst_n is asserted, from the instant it asserts
  always @(negedge sys_rst_n) begin
    #0.001;
    check_readys("at the assertion of sys_rst_n");
  end

  always @(posedge sys_clk) begin
    if (checking && !sys_rst_n) begin
      check_readys("at a sys_clk edge during sys_rst_n");
    end
  end

  always @(posedge axi_arready or posedge axi_awready or posedge dut.line_ready[0] or posedge dut.line_ready[1]
           or posedge dut.line_ready[2] or posedge dut.line_ready[3]) begin
    if (checking && !sys_rst_n) begin
      fail("a ready rose during sys_rst_n");
    end
  end

  task automatic check_readys(string where);
    if (axi_arready !== 1'b0 || axi_awready !== 1'b0) begin
      fail($sformatf("AXI ready %b %b %s", axi_arready, axi_awready, where));
    end
    if (dut.line_ready !== 4'b0000) begin
      fail($sformatf("fifo line ready %b %s", dut.line_ready, where));
    end
    if ((dut.line_valid & dut.line_ready) != 4'b0000) begin
      fail($sformatf("line handshake %s", where));
    end
  endtask

  // partition inputs: every word was accepted, in order, and only lines caught by a reset go missing
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_scoreboard
    always @(posedge dut.mc_clk) begin
      if (dut.req_valid[channel] && dut.req_ready[channel]) begin
        logic [WORD_BITS-1:0] word;
        bit found;
        word = dut.req_word[channel];
        found = 1'b0;
        while (accepted_word[channel].size() != 0 && !found) begin
          if (accepted_word[channel][0] === word) begin
            found = 1'b1;
          end else if (accepted_time[channel][0] > last_reset_end) begin
            fail($sformatf("channel %0d: line %h lost without a reset", channel, accepted_word[channel][0]));
          end else begin
            lost_count++;
          end
          void'(accepted_word[channel].pop_front());
          void'(accepted_time[channel].pop_front());
        end
        if (!found) begin
          fail($sformatf("channel %0d: word %h was never accepted", channel, word));
        end
        delivered_count++;
        for (int index = 0; index < awaited.size(); index++) begin
          if (awaited[index] === word) begin
            awaited.delete(index);
            break;
          end
        end
      end
    end
  end

  // one sys_rst_n at a given phase of sys_clk, with both masters holding valid
  task automatic sys_reset_at(realtime phase);
    int waited;
    repeat ($urandom_range(20, 40)) @(posedge sys_clk);
    #(phase);
    sys_rst_n = 1'b0;
    repeat (SYS_RESET_CYCLES) @(posedge sys_clk);
    #($urandom_range(9000) / 1000.0);
    sys_rst_n = 1'b1;
    last_reset_end = $realtime;

    // the first handshake on each channel after the ready rises must be kept
    first_ar_seen = 1'b0;
    first_aw_seen = 1'b0;
    expect_first = 1'b1;
    waited = 0;
    while (!(first_ar_seen && first_aw_seen) && waited < 40) begin
      @(posedge sys_clk);
      waited++;
    end
    if (!(first_ar_seen && first_aw_seen)) begin
      fail("no AR or AW accepted after sys_rst_n");
    end
    #1;
    expect_first = 1'b0;
    first_accepts++;
  endtask

  // ring: frames written back to back, so the node sees a frame start at every fourth byte
  logic [7:0] ring_bytes [4];
  int ring_byte;
  bit ring_frame_start;

  always @(negedge ring_clk) begin
    if (ring_frame_start) begin
      ring_byte = 0;
      ring_frame_start = 1'b0;
    end
    ring_in_valid <= 1'b1;
    ring_in_data <= ring_bytes[ring_byte];
    ring_byte = (ring_byte + 1) % 4;
  end

  always @(posedge ring_clk) begin
    if (checking && !ring_rst_n) begin
      if (dut.register_write !== 1'b0) begin
        fail("ring register written during ring_rst_n");
      end
      if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid during ring_rst_n");
      end
    end
  end

  function automatic void ring_frame_bytes(logic write, logic [6:0] register, logic [15:0] data);
    ring_bytes[0] = RING_NODE_ADDRESS;
    ring_bytes[1] = {write, register};
    ring_bytes[2] = data[7:0];
    ring_bytes[3] = data[15:8];
  endfunction

  // t_rcd of the slow set is written during the reset, and again from the first cycle after it
  task automatic ring_reset_at(realtime phase, logic [3:0] during, logic [3:0] after);
    ring_frame_bytes(1'b1, 7'h02, {12'd0, during});
    @(posedge ring_clk);
    #(phase);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #($urandom_range(40000) / 1000.0);
    ring_rst_n = 1'b1;
    @(posedge dut.ring_rst_sync_n);
    ring_frame_bytes(1'b1, 7'h02, {12'd0, after});
    ring_frame_start = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_frame_bytes(1'b0, 7'h7f, 16'd0);
    repeat (4) @(posedge ring_clk);
    if (dut.u_ring_registers.slow_q.t_rcd !== after) begin
      fail($sformatf("frame from the first cycle after ring_rst_n not taken, t_rcd %0d", dut.u_ring_registers.slow_q.t_rcd));
    end
    ring_frames_after++;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("break=%d", break_case)) begin
      break_case = 0;
    end
    void'($urandom(seed));
    errors = 0;
    accepted_count = 0;
    delivered_count = 0;
    lost_count = 0;
    first_accepts = 0;
    ring_frames_after = 0;
    expect_first = 1'b0;
    checking = 1'b0;
    ring_byte = 0;
    ring_frame_start = 1'b0;
    ring_frame_bytes(1'b0, 7'h7f, 16'd0);

    // the failing case: the line slice keeps its ready through the reset
    if (break_case == 1) begin
      force dut.u_line_slice2.rst_n = 3'b111;
    end

    // all resets from the random start state, asserted just after time zero so that the
    // asynchronous clears see an edge
    sys_rst_n = 1'b1;
    mc_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #0.1;
    sys_rst_n = 1'b0;
    mc_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(MC_RESET_CYCLES * SLOW_PERIOD);
    sys_rst_n = 1'b1;
    mc_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    last_reset_end = $realtime;
    repeat (100) @(posedge sys_clk);
    checking = 1'b1;

    // sys_rst_n in every phase of sys_clk
    @(negedge sys_clk);
    axi_arvalid = 1'b1;
    axi_awvalid = 1'b1;
    axi_wburst_done = 1'b1;
    for (int step = 0; step < PHASES; step++) begin
      sys_reset_at(step * SYS_PERIOD / PHASES + $urandom_range(200) / 1000.0);
    end

    // ring_rst_n in every phase of ring_clk
    for (int step = 0; step < PHASES; step++) begin
      ring_reset_at(step * RING_PERIOD / PHASES + $urandom_range(1000) / 1000.0, 4'(step % 7 + 8), 4'(step % 5 + 3));
    end

    // drain
    axi_arvalid = 1'b0;
    axi_awvalid = 1'b0;
    axi_wburst_done = 1'b0;
    repeat (500) @(posedge sys_clk);
    if (awaited.size() != 0) begin
      fail($sformatf("%0d first accepts after a reset never reached the partition", awaited.size()));
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      while (accepted_word[channel].size() != 0) begin
        if (accepted_time[channel][0] > last_reset_end) begin
          fail($sformatf("channel %0d: line %h not delivered", channel, accepted_word[channel][0]));
        end else begin
          lost_count++;
        end
        void'(accepted_word[channel].pop_front());
        void'(accepted_time[channel].pop_front());
      end
    end

    $display("reset: %0d sys resets with %0d kept first accepts, %0d ring resets with %0d kept first frames",
             PHASES, first_accepts, PHASES, ring_frames_after);
    $display("reset: %0d lines accepted, %0d delivered, %0d lost to resets, %0d errors",
             accepted_count, delivered_count, lost_count, errors);
    if (errors == 0 && first_accepts == PHASES && ring_frames_after == PHASES && delivered_count > 100) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR watchdog");
    $display("TEST FAIL");
    $finish;
  end

endmodule
