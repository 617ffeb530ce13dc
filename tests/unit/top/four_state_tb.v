`timescale 1ns/1ps

module four_state_tb;

  localparam real SYS_PERIOD = 10.0;
  localparam real FAST_PERIOD = 7.273;
  localparam real SLOW_PERIOD = 10.0;
  localparam real RING_PERIOD = 50.0;
  localparam real SCAN_PERIOD = 40.0;

  reg sys_clk;
  reg mc_fast_clk;
  reg mc_slow_clk;
  reg ring_clk;
  reg scan_clk;
  reg sys_rst_n;
  reg mc_rst_n;
  reg ring_rst_n;
  reg axi_arvalid;
  reg [32:0] axi_araddr;
  reg [7:0] axi_arid;
  reg [7:0] axi_arlen;
  reg axi_awvalid;
  reg [32:0] axi_awaddr;
  reg [7:0] axi_awid;
  reg [7:0] axi_awlen;
  reg axi_wburst_done;
  reg ring_in_valid;
  reg [7:0] ring_in_data;
  reg [3:0] dp_tag_ready;
  reg [15:0] reply;

  wire mc_clk_out;
  wire [7:0] scan_out;
  wire axi_arready;
  wire axi_awready;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire dp0_tag_valid;
  wire dp0_tag_write;
  wire [7:0] dp0_tag_id;
  wire [5:0] dp0_tag_line;
  wire dp0_tag_last;
  wire dp1_tag_valid;
  wire dp1_tag_write;
  wire [7:0] dp1_tag_id;
  wire [5:0] dp1_tag_line;
  wire dp1_tag_last;
  wire dp2_tag_valid;
  wire dp2_tag_write;
  wire [7:0] dp2_tag_id;
  wire [5:0] dp2_tag_line;
  wire dp2_tag_last;
  wire dp3_tag_valid;
  wire dp3_tag_write;
  wire [7:0] dp3_tag_id;
  wire [5:0] dp3_tag_line;
  wire dp3_tag_last;
  wire [51:0] dfi0;
  wire [51:0] dfi1;
  wire [51:0] dfi2;
  wire [51:0] dfi3;

  integer errors;
  integer samples;
  integer break_case;
  integer lines;
  integer tags;
  reg checking;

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
    .axi_arsize(3'd4),
    .axi_arburst(2'b01),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awid(axi_awid),
    .axi_awlen(axi_awlen),
    .axi_awsize(3'd4),
    .axi_awburst(2'b01),
    .axi_wburst_done(axi_wburst_done),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .dp0_tag_valid(dp0_tag_valid),
    .dp0_tag_ready(dp_tag_ready[0]),
    .dp0_tag_write(dp0_tag_write),
    .dp0_tag_id(dp0_tag_id),
    .dp0_tag_line(dp0_tag_line),
    .dp0_tag_last(dp0_tag_last),
    .dp1_tag_valid(dp1_tag_valid),
    .dp1_tag_ready(dp_tag_ready[1]),
    .dp1_tag_write(dp1_tag_write),
    .dp1_tag_id(dp1_tag_id),
    .dp1_tag_line(dp1_tag_line),
    .dp1_tag_last(dp1_tag_last),
    .dp2_tag_valid(dp2_tag_valid),
    .dp2_tag_ready(dp_tag_ready[2]),
    .dp2_tag_write(dp2_tag_write),
    .dp2_tag_id(dp2_tag_id),
    .dp2_tag_line(dp2_tag_line),
    .dp2_tag_last(dp2_tag_last),
    .dp3_tag_valid(dp3_tag_valid),
    .dp3_tag_ready(dp_tag_ready[3]),
    .dp3_tag_write(dp3_tag_write),
    .dp3_tag_id(dp3_tag_id),
    .dp3_tag_line(dp3_tag_line),
    .dp3_tag_last(dp3_tag_last),
    .dfi0_address_p0(dfi0[51:38]),
    .dfi0_bank_p0(dfi0[37:35]),
    .dfi0_ras_n_p0(dfi0[34]),
    .dfi0_cas_n_p0(dfi0[33]),
    .dfi0_we_n_p0(dfi0[32]),
    .dfi0_cs_n_p0(dfi0[31:30]),
    .dfi0_cke_p0(dfi0[29:28]),
    .dfi0_odt_p0(dfi0[27:26]),
    .dfi0_address_p1(dfi0[25:12]),
    .dfi0_bank_p1(dfi0[11:9]),
    .dfi0_ras_n_p1(dfi0[8]),
    .dfi0_cas_n_p1(dfi0[7]),
    .dfi0_we_n_p1(dfi0[6]),
    .dfi0_cs_n_p1(dfi0[5:4]),
    .dfi0_cke_p1(dfi0[3:2]),
    .dfi0_odt_p1(dfi0[1:0]),
    .dfi1_address_p0(dfi1[51:38]),
    .dfi1_bank_p0(dfi1[37:35]),
    .dfi1_ras_n_p0(dfi1[34]),
    .dfi1_cas_n_p0(dfi1[33]),
    .dfi1_we_n_p0(dfi1[32]),
    .dfi1_cs_n_p0(dfi1[31:30]),
    .dfi1_cke_p0(dfi1[29:28]),
    .dfi1_odt_p0(dfi1[27:26]),
    .dfi1_address_p1(dfi1[25:12]),
    .dfi1_bank_p1(dfi1[11:9]),
    .dfi1_ras_n_p1(dfi1[8]),
    .dfi1_cas_n_p1(dfi1[7]),
    .dfi1_we_n_p1(dfi1[6]),
    .dfi1_cs_n_p1(dfi1[5:4]),
    .dfi1_cke_p1(dfi1[3:2]),
    .dfi1_odt_p1(dfi1[1:0]),
    .dfi2_address_p0(dfi2[51:38]),
    .dfi2_bank_p0(dfi2[37:35]),
    .dfi2_ras_n_p0(dfi2[34]),
    .dfi2_cas_n_p0(dfi2[33]),
    .dfi2_we_n_p0(dfi2[32]),
    .dfi2_cs_n_p0(dfi2[31:30]),
    .dfi2_cke_p0(dfi2[29:28]),
    .dfi2_odt_p0(dfi2[27:26]),
    .dfi2_address_p1(dfi2[25:12]),
    .dfi2_bank_p1(dfi2[11:9]),
    .dfi2_ras_n_p1(dfi2[8]),
    .dfi2_cas_n_p1(dfi2[7]),
    .dfi2_we_n_p1(dfi2[6]),
    .dfi2_cs_n_p1(dfi2[5:4]),
    .dfi2_cke_p1(dfi2[3:2]),
    .dfi2_odt_p1(dfi2[1:0]),
    .dfi3_address_p0(dfi3[51:38]),
    .dfi3_bank_p0(dfi3[37:35]),
    .dfi3_ras_n_p0(dfi3[34]),
    .dfi3_cas_n_p0(dfi3[33]),
    .dfi3_we_n_p0(dfi3[32]),
    .dfi3_cs_n_p0(dfi3[31:30]),
    .dfi3_cke_p0(dfi3[29:28]),
    .dfi3_odt_p0(dfi3[27:26]),
    .dfi3_address_p1(dfi3[25:12]),
    .dfi3_bank_p1(dfi3[11:9]),
    .dfi3_ras_n_p1(dfi3[8]),
    .dfi3_cas_n_p1(dfi3[7]),
    .dfi3_we_n_p1(dfi3[6]),
    .dfi3_cs_n_p1(dfi3[5:4]),
    .dfi3_cke_p1(dfi3[3:2]),
    .dfi3_odt_p1(dfi3[1:0])
  );

  // every output of the top, and the control state behind it
  wire [295:0] outputs;
  wire [29:0] fifo_control [0:3];
  wire [249:0] control;

  assign outputs = {mc_clk_out, scan_out, axi_arready, axi_awready, ring_out_valid, ring_out_data,
                   dp0_tag_valid, dp0_tag_write, dp0_tag_id, dp0_tag_line, dp0_tag_last,
                   dp1_tag_valid, dp1_tag_write, dp1_tag_id, dp1_tag_line, dp1_tag_last,
                   dp2_tag_valid, dp2_tag_write, dp2_tag_id, dp2_tag_line, dp2_tag_last,
                   dp3_tag_valid, dp3_tag_write, dp3_tag_id, dp3_tag_line, dp3_tag_last,
                   dfi0, dfi1, dfi2, dfi3};
  assign fifo_control[0] = {dut.\u_fifo0.u_write.gray , dut.\u_fifo0.u_write.full , dut.\u_fifo0.u_write.state , dut.\u_fifo0.u_write.stage_valid , dut.\u_fifo0.u_read.gray , dut.\u_fifo0.u_read.issue , dut.\u_fifo0.u_read.state , dut.\u_fifo0.u_read.need , dut.\u_fifo0.u_read.skid_count , dut.\u_fifo0.u_read.read_valid , dut.\u_fifo0.u_read.pin_valid };
  assign fifo_control[1] = {dut.\u_fifo1.u_write.gray , dut.\u_fifo1.u_write.full , dut.\u_fifo1.u_write.state , dut.\u_fifo1.u_write.stage_valid , dut.\u_fifo1.u_read.gray , dut.\u_fifo1.u_read.issue , dut.\u_fifo1.u_read.state , dut.\u_fifo1.u_read.need , dut.\u_fifo1.u_read.skid_count , dut.\u_fifo1.u_read.read_valid , dut.\u_fifo1.u_read.pin_valid };
  assign fifo_control[2] = {dut.\u_fifo2.u_write.gray , dut.\u_fifo2.u_write.full , dut.\u_fifo2.u_write.state , dut.\u_fifo2.u_write.stage_valid , dut.\u_fifo2.u_read.gray , dut.\u_fifo2.u_read.issue , dut.\u_fifo2.u_read.state , dut.\u_fifo2.u_read.need , dut.\u_fifo2.u_read.skid_count , dut.\u_fifo2.u_read.read_valid , dut.\u_fifo2.u_read.pin_valid };
  assign fifo_control[3] = {dut.\u_fifo3.u_write.gray , dut.\u_fifo3.u_write.full , dut.\u_fifo3.u_write.state , dut.\u_fifo3.u_write.stage_valid , dut.\u_fifo3.u_read.gray , dut.\u_fifo3.u_read.issue , dut.\u_fifo3.u_read.state , dut.\u_fifo3.u_read.need , dut.\u_fifo3.u_read.skid_count , dut.\u_fifo3.u_read.read_valid , dut.\u_fifo3.u_read.pin_valid };
  assign control = {fifo_control[0], fifo_control[1], fifo_control[2], fifo_control[3],
                     dut.line_valid, dut.line_ready, dut.req_valid,
                     dut.\u_front.active_q , dut.\u_front.turn_q , dut.\u_front.credits_q ,
                     dut.\u_sequencer.state , dut.\u_sequencer.select , dut.\u_sequencer.target_q ,
                     dut.cfg_load, dut.ctl_self_refresh, dut.rate_ack,
                     dut.\u_clock_switch.fast_enable , dut.\u_clock_switch.slow_enable ,
                     dut.\u_ring_registers.state_q , dut.\u_ring_registers.settle_q ,
                     dut.\u_ring_registers.rate_request , dut.\u_ring_node.byte_count_q ,
                     dut.\u_ring_node.match_q , dut.\u_status.request_q , dut.\u_status.ack_q ,
                     dut.cfg};

  // clocks
  initial begin
    sys_clk = 1'b0;
    forever #(SYS_PERIOD / 2) sys_clk = ~sys_clk;
  end

  initial begin
    mc_fast_clk = 1'b0;
    #1.3;
    forever #(FAST_PERIOD / 2) mc_fast_clk = ~mc_fast_clk;
  end

  initial begin
    mc_slow_clk = 1'b0;
    #3.1;
    forever #(SLOW_PERIOD / 2) mc_slow_clk = ~mc_slow_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #7.7;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  end

  // sampled every nanosecond once the three resets have been applied
  always #1 begin
    if (checking) begin
      samples = samples + 1;
      if (^outputs === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("ERROR %0t: unknown output %b", $realtime, outputs);
        end
      end
      if (^control === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("ERROR %0t: unknown control state %b", $realtime, control);
        end
      end
    end
  end

  always @(posedge mc_clk_out) begin
    tags = tags + (dp0_tag_valid === 1'b1) + (dp1_tag_valid === 1'b1) + (dp2_tag_valid === 1'b1)
         + (dp3_tag_valid === 1'b1);
  end

  task ring_frame;
    input write;
    input [6:0] register;
    input [15:0] data;
    integer index;
    begin
      for (index = 0; index < 4; index = index + 1) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = (index == 0) ? 8'h3a : (index == 1) ? {write, register}
                     : (index == 2) ? data[7:0] : data[15:8];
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
    end
  endtask

  // one-line reads and writes to every channel
  task traffic;
    input integer count;
    integer index;
    begin
      for (index = 0; index < count; index = index + 1) begin
        @(negedge sys_clk);
        axi_arvalid = 1'b1;
        axi_araddr = {14'h1234 + index[13:0], 1'b0, 3'd5, index[6:0], 2'b00, index[1:0], 6'd0};
        axi_arid = index[7:0];
        axi_arlen = 8'd0;
        axi_wburst_done = 1'b1;
        axi_awvalid = 1'b1;
        axi_awaddr = {14'h0777 + index[13:0], 1'b1, 3'd2, index[6:0], 2'b00, index[1:0] + 2'd1, 6'd0};
        axi_awid = ~index[7:0];
        axi_awlen = 8'd3;
        @(posedge sys_clk);
        while (!(axi_arready || axi_awready)) begin
          @(posedge sys_clk);
        end
        lines = lines + 1;
        @(negedge sys_clk);
        axi_arvalid = 1'b0;
        axi_awvalid = 1'b0;
        axi_wburst_done = 1'b0;
        repeat (3) @(posedge sys_clk);
      end
    end
  endtask

  task wait_rate;
    input target;
    integer waited;
    begin
      waited = 0;
      reply = 16'h0002;
      while ((reply[1] !== 1'b0 || reply[0] !== target) && waited < 200) begin
        ring_frame(1'b0, 7'h41, 16'd0);
        waited = waited + 1;
      end
      if (waited >= 200) begin
        errors = errors + 1;
        $display("ERROR %0t: rate change to %0d not finished, status %h", $realtime, target, reply);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("break=%d", break_case)) begin
      break_case = 0;
    end
    errors = 0;
    samples = 0;
    lines = 0;
    tags = 0;
    checking = 1'b0;
    axi_arvalid = 1'b0;
    axi_awvalid = 1'b0;
    axi_wburst_done = 1'b0;
    axi_araddr = 33'd0;
    axi_arid = 8'd0;
    axi_arlen = 8'd0;
    axi_awaddr = 33'd0;
    axi_awid = 8'd0;
    axi_awlen = 8'd0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    dp_tag_ready = 4'b1111;

    // the three resets at their minimum lengths, every flop unknown before them
    sys_rst_n = 1'b0;
    mc_rst_n = (break_case == 1) ? 1'b1 : 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (8) @(posedge sys_clk);
        sys_rst_n = 1'b1;
      end
      begin
        repeat (16) @(posedge mc_slow_clk);
        mc_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join

    // from the end of the last reset nothing may be unknown
    checking = 1'b1;

    traffic(24);
    ring_frame(1'b1, 7'h02, 16'h0004);
    ring_frame(1'b1, 7'h40, 16'h0001);
    fork
      traffic(24);
      wait_rate(1'b1);
    join
    ring_frame(1'b1, 7'h40, 16'h0000);
    wait_rate(1'b0);

    // each reset alone, in traffic
    fork
      traffic(24);
      begin
        repeat (20) @(posedge sys_clk);
        #2.5;
        sys_rst_n = 1'b0;
        repeat (8) @(posedge sys_clk);
        sys_rst_n = 1'b1;
      end
    join
    fork
      traffic(24);
      begin
        repeat (20) @(posedge mc_slow_clk);
        #4.1;
        mc_rst_n = 1'b0;
        repeat (16) @(posedge mc_slow_clk);
        mc_rst_n = 1'b1;
      end
    join
    fork
      traffic(8);
      begin
        @(posedge ring_clk);
        #11.0;
        ring_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    ring_frame(1'b0, 7'h02, 16'd0);
    if (reply !== 16'h0002) begin
      errors = errors + 1;
      $display("ERROR %0t: t_rcd after ring_rst_n %h", $realtime, reply);
    end
    traffic(8);
    repeat (200) @(posedge sys_clk);

    $display("four state: %0d bursts, %0d tags, %0d samples, %0d errors", lines, tags, samples, errors);
    if (errors == 0 && samples > 1000 && tags > 100) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish(0);
  end

  initial begin
    #2000000;
    $display("ERROR watchdog");
    $display("TEST FAIL");
    $finish(0);
  end

endmodule
