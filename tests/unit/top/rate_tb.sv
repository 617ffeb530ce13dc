`timescale 1ns/1ps

module rate_tb;
  import bafoussam_pkg::*;

  localparam realtime SYS_PERIOD = 10.0;
  localparam realtime FAST_PERIOD = 7.273;
  localparam realtime SLOW_PERIOD = 10.0;
  localparam realtime RING_PERIOD = 50.0;
  localparam realtime SCAN_PERIOD = 40.0;

  localparam logic [6:0] RATE_CONTROL = 7'h40;
  localparam logic [6:0] RATE_STATUS = 7'h41;

  int errors;
  int seed;
  int break_case;
  int loads;
  int iterations_done;
  int stale_windows;
  int carried_over;
  string test;
  logic watch_capture;
  logic watch_ack;
  logic hold_checks_on;
  int hold_errors;
  int hold_rises;
  int hold_falls;
  int hold_selects;
  logic [2:0] select_glitch;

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
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_awvalid;
  logic axi_awready;
  logic [ADDR_BITS-1:0] axi_awaddr;
  logic [ID_BITS-1:0] axi_awid;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_wburst_done;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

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
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awid(axi_awid),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wburst_done(axi_wburst_done),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .dp0_tag_valid(),
    .dp0_tag_ready(1'b1),
    .dp0_tag_write(),
    .dp0_tag_id(),
    .dp0_tag_line(),
    .dp0_tag_last(),
    .dp1_tag_valid(),
    .dp1_tag_ready(1'b1),
    .dp1_tag_write(),
    .dp1_tag_id(),
    .dp1_tag_line(),
    .dp1_tag_last(),
    .dp2_tag_valid(),
    .dp2_tag_ready(1'b1),
    .dp2_tag_write(),
    .dp2_tag_id(),
    .dp2_tag_line(),
    .dp2_tag_last(),
    .dp3_tag_valid(),
    .dp3_tag_ready(1'b1),
    .dp3_tag_write(),
    .dp3_tag_id(),
    .dp3_tag_line(),
    .dp3_tag_last(),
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

  // the same-clock paths whose hold checks the SDC drops
  mux_hold_checks u_hold_checks (
    .active(hold_checks_on),
    .fast_clk(dut.fast_clk_root),
    .slow_clk(dut.slow_clk_root),
    .controller_clk(dut.mc_clk),
    .reset_n(mc_rst_n),
    .fast_enable(dut.fast_enable),
    .slow_enable(dut.slow_enable),
    .select_fast(dut.select_fast),
    .errors(hold_errors),
    .rises(hold_rises),
    .falls(hold_falls),
    .selects(hold_selects)
  );

  // broken inputs for those checks: one fast enable copy that drops for an edge while mc_fast runs, and one
  // select copy that flips for a single controller cycle
  initial begin
    wait (hold_checks_on && (break_case == 2 || break_case == 3));
    wait (dut.u_sequencer.select && dut.u_sequencer.state == 3'd0);
    repeat (20) @(posedge dut.mc_clk);
    if (break_case == 2) begin
      @(negedge dut.fast_clk_root);
      #0.01;
      dut.u_clock_switch.u_fast_copy_b.enable_q = 1'b0;
    end else begin
      @(posedge dut.mc_clk);
      #0.01;
      select_glitch = dut.select_fast ^ 3'b010;
      force dut.select_fast = select_glitch;
      @(posedge dut.mc_clk);
      #0.01;
      release dut.select_fast;
    end
  end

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
    #($urandom_range(40000) / 1000.0);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  end

  // timing set loads
  always @(posedge dut.mc_clk) begin
    if (dut.cfg_load) begin
      loads++;
    end
  end

  // the sequencer acts only on a request that the ring still holds
  always @(posedge dut.mc_clk) begin
    if (watch_capture && dut.u_sequencer.state == 3'd0 && dut.u_sequencer.state_next != 3'd0
        && !dut.rate_request) begin
      fail("request taken after the ring dropped it");
    end
  end

  // an idle ring never sees an acknowledge
  always @(posedge dut.ring_clk_root) begin
    if (watch_ack && ring_rst_n && dut.ring_rst_sync_n && dut.u_ring_registers.state_q == 0
        && dut.rate_ack_voted) begin
      fail("rate acknowledge without a request");
    end
  end

  // ring master
  task automatic ring_frame(input logic write, input logic [6:0] register, input logic [15:0] data,
                            output logic [15:0] reply);
    logic [7:0] bytes [4];
    bytes[0] = RING_NODE_ADDRESS;
    bytes[1] = {write, register};
    bytes[2] = data[7:0];
    bytes[3] = data[15:8];
    for (int index = 0; index < 4; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[index];
      @(posedge ring_clk);
      #1;
      if (index == 2) begin
        reply[7:0] = ring_out_data;
      end
      if (index == 3) begin
        reply[15:8] = ring_out_data;
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  task automatic write_rate(bit fast);
    logic [15:0] reply;
    ring_frame(1'b1, RATE_CONTROL, {15'd0, fast}, reply);
  endtask

  // poll RATE_STATUS until no change is in progress and every channel is ready
  task automatic settle(output logic [15:0] reply);
    int waited;
    waited = 0;
    do begin
      ring_frame(1'b0, RATE_STATUS, 16'd0, reply);
      waited++;
    end while ((reply[1] || !reply[2]) && waited < 400);
    if (waited >= 400) begin
      fail($sformatf("rate change did not finish, status %h", reply));
    end
  endtask

  // settled, and nothing more follows
  task automatic check_final(bit fast, int changes, int loads_before, string label);
    logic [15:0] reply;
    settle(reply);
    repeat (40) @(posedge ring_clk);
    ring_frame(1'b0, RATE_STATUS, 16'd0, reply);
    if (reply !== {13'd0, 1'b1, 1'b0, fast ^ (break_case == 1)}) begin
      fail($sformatf("%s: RATE_STATUS %h, rate %0d expected", label, reply, fast));
    end
    if (dut.u_sequencer.select !== fast || dut.u_sequencer.state !== 3'd0) begin
      fail($sformatf("%s: sequencer at rate %0d state %0d", label, dut.u_sequencer.select, dut.u_sequencer.state));
    end
    if (loads - loads_before != changes) begin
      fail($sformatf("%s: %0d timing set loads, %0d expected", label, loads - loads_before, changes));
    end
  endtask

  task automatic to_slow();
    logic [15:0] reply;
    if (dut.u_sequencer.select) begin
      write_rate(1'b0);
    end
    settle(reply);
    if (dut.u_sequencer.select !== 1'b0) begin
      fail("rate not back to slow");
    end
  endtask

  // mc_rst_n swept over the cycles after the sequencer takes a change, until the ring has dropped
  // its request. Every other round writes RATE_CONTROL during the initialization that follows.
  task automatic mc_reset_after_change(realtime reset_time, realtime step, int rounds);
    logic [15:0] reply;
    int loads_before;
    bit request_at_release;
    bit write_in_init;
    watch_capture = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      write_rate(1'b1);
      wait (dut.u_sequencer.state != 3'd0);
      #(round / 2 * step);
      mc_rst_n = 1'b0;
      #(reset_time);
      mc_rst_n = 1'b1;
      loads_before = loads;
      request_at_release = dut.rate_request;
      if (!request_at_release) begin
        stale_windows++;
      end
      write_in_init = (round % 2 == 1);
      if (write_in_init) begin
        repeat (2) @(negedge ring_clk);
        write_rate(1'b1);
        if (&dut.sts_ready) begin
          fail("RATE_CONTROL write not made during initialization");
        end
        check_final(1'b1, 1, loads_before, $sformatf("mc_rst_n round %0d, write in initialization", round));
      end else begin
        settle(reply);
        if (loads != loads_before) begin
          carried_over++;
        end
        if (!request_at_release && loads != loads_before) begin
          fail($sformatf("mc_rst_n round %0d: change repeated after the ring had dropped its request", round));
        end
        check_final(loads != loads_before, loads - loads_before, loads_before, $sformatf("mc_rst_n round %0d", round));
      end
      to_slow();
      iterations_done++;
    end
  endtask

  // ring_rst_n while a change runs, and RATE_CONTROL written back as the ring leaves reset
  task automatic ring_reset_during_change(realtime step, int rounds);
    int loads_before;
    int waited;
    logic [15:0] reply;
    watch_ack = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      loads_before = loads;
      write_rate(1'b1);
      wait (dut.u_sequencer.request);
      #(round * step);
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      repeat (RING_RESET_CYCLES) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      @(posedge dut.ring_rst_sync_n);
      write_rate(1'b0);
      waited = 0;
      do begin
        ring_frame(1'b0, RATE_STATUS, 16'd0, reply);
        waited++;
        if (!reply[1] && reply[0]) begin
          fail($sformatf("ring_rst_n round %0d: RATE_STATUS %h shows the old rate as done", round, reply));
        end
      end while (reply !== 16'h0004 && waited < 400);
      if (waited >= 400) begin
        fail($sformatf("ring_rst_n round %0d: second change did not complete, status %h", round, reply));
      end
      check_final(1'b0, (loads - loads_before >= 1) ? 2 : 0, loads_before, $sformatf("ring_rst_n round %0d", round));
      to_slow();
      iterations_done++;
    end
  endtask

  // RATE_CONTROL written again during a change, and the last target carried out after it
  task automatic write_while_busy(int rounds);
    int loads_before;
    bit last;
    bit busy_at_write;
    for (int round = 0; round < rounds; round++) begin
      loads_before = loads;
      write_rate(1'b1);
      wait (dut.u_sequencer.state != 3'd0);
      repeat ($urandom_range(30)) @(posedge dut.mc_clk);
      case (round % 3)
        0: begin
          write_rate(1'b0);
          busy_at_write = (dut.u_ring_registers.state_q != 0) || (dut.u_ring_registers.settle_q != 0);
          last = 1'b0;
        end
        1: begin
          write_rate(1'b0);
          busy_at_write = (dut.u_ring_registers.state_q != 0) || (dut.u_ring_registers.settle_q != 0);
          write_rate(1'b1);
          last = 1'b1;
        end
        default: begin
          write_rate(1'b1);
          busy_at_write = (dut.u_ring_registers.state_q != 0) || (dut.u_ring_registers.settle_q != 0);
          last = 1'b1;
        end
      endcase
      if (!busy_at_write) begin
        fail($sformatf("busy round %0d: write not made during the change", round));
      end
      check_final(last, last ? 1 : 2, loads_before, $sformatf("busy round %0d", round));
      to_slow();
      iterations_done++;
    end
  endtask

  initial begin
    realtime reset_time;
    int reset_cycles;
    logic [15:0] reply;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("break=%d", break_case)) begin
      break_case = 0;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "mc_reset";
    end
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = MC_RESET_CYCLES;
    end
    void'($urandom(seed));
    reset_time = reset_cycles * SLOW_PERIOD;
    errors = 0;
    loads = 0;
    iterations_done = 0;
    stale_windows = 0;
    carried_over = 0;
    watch_capture = 1'b0;
    watch_ack = 1'b0;
    hold_checks_on = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    axi_arvalid = 1'b0;
    axi_awvalid = 1'b0;
    axi_wburst_done = 1'b0;

    sys_rst_n = 1'b0;
    mc_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(MC_RESET_CYCLES * SLOW_PERIOD);
    sys_rst_n = 1'b1;
    mc_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    settle(reply);
    loads = 0;
    hold_checks_on = 1'b1;

    if (test == "mc_reset") begin
      mc_reset_after_change(reset_time, 5.0, 100);
    end else if (test == "ring_reset") begin
      ring_reset_during_change(40.0, 30);
    end else if (test == "busy_write") begin
      write_while_busy(12);
    end else begin
      fail($sformatf("unknown test %s", test));
    end

    $display("rate: %s, %0d rounds, %0d timing set loads, %0d resets ended after the ring dropped its request, %0d changes carried over a reset",
             test, iterations_done, loads, stale_windows, carried_over);
    $display("rate: hold checks on %0d enable rises, %0d enable falls and %0d select changes, %0d errors",
             hold_rises, hold_falls, hold_selects, hold_errors);
    errors += hold_errors;
    $display("rate: %0d errors", errors);
    if (errors == 0 && iterations_done > 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("ERROR watchdog");
    $display("TEST FAIL");
    $finish;
  end

endmodule
