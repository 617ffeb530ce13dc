`timescale 1ns/1ps

module four_state_tb;

  real sys_period = 10.0;
  real fast_period = 7.273;
  real slow_period = 10.0;
  real ring_period = 50.0;
  real scan_period = 40.0;
  integer run_ns;
  integer sys_reset_cycles;
  integer mc_reset_cycles;
  integer ring_reset_cycles;
  reg [81:0] timing;

  reg sys_clk = 1'b0;
  reg mc_fast_clk = 1'b0;
  reg mc_slow_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg scan_clk = 1'b0;
  reg sys_rst_n = 1'b0;
  reg mc_rst_n = 1'b0;
  reg ring_rst_n = 1'b0;

  reg sys_checked = 1'b0;
  reg mc_checked = 1'b0;
  reg ring_checked = 1'b0;
  integer unknowns = 0;

`ifdef TOP_LEVEL
  wire mc_clk_out;
  wire axi_arready;
  wire axi_awready;
  reg axi_arvalid = 1'b0;
  reg [32:0] axi_araddr = 33'h0;
  reg axi_awvalid = 1'b0;
  reg [32:0] axi_awaddr = 33'h0;
  reg axi_wburst_done = 1'b0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  reg ring_in_valid = 1'b0;
  reg [7:0] ring_in_data = 8'h00;
  wire [3:0] tag_valid;
  wire [7:0] scan_out;
  wire [71:0] dfi;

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
    .scan_in(8'h00),
    .scan_out(scan_out),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(8'h11),
    .axi_arlen(8'h00),
    .axi_arsize(3'd4),
    .axi_arburst(2'b01),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awid(8'h22),
    .axi_awlen(8'h00),
    .axi_awsize(3'd4),
    .axi_awburst(2'b01),
    .axi_wburst_done(axi_wburst_done),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .dp0_tag_valid(tag_valid[0]),
    .dp0_tag_ready(1'b1),
    .dp1_tag_valid(tag_valid[1]),
    .dp1_tag_ready(1'b1),
    .dp2_tag_valid(tag_valid[2]),
    .dp2_tag_ready(1'b1),
    .dp3_tag_valid(tag_valid[3]),
    .dp3_tag_ready(1'b1),
    .dfi0_cs_n_p0(dfi[1:0]), .dfi0_cs_n_p1(dfi[3:2]), .dfi0_cke_p0(dfi[5:4]), .dfi0_cke_p1(dfi[7:6]),
    .dfi0_odt_p0(dfi[9:8]), .dfi0_odt_p1(dfi[11:10]), .dfi0_ras_n_p0(dfi[12]), .dfi0_ras_n_p1(dfi[13]),
    .dfi0_cas_n_p0(dfi[14]), .dfi0_cas_n_p1(dfi[15]), .dfi0_we_n_p0(dfi[16]), .dfi0_we_n_p1(dfi[17]),
    .dfi1_cs_n_p0(dfi[19:18]), .dfi1_cs_n_p1(dfi[21:20]), .dfi1_cke_p0(dfi[23:22]), .dfi1_cke_p1(dfi[25:24]),
    .dfi1_odt_p0(dfi[27:26]), .dfi1_odt_p1(dfi[29:28]), .dfi1_ras_n_p0(dfi[30]), .dfi1_ras_n_p1(dfi[31]),
    .dfi1_cas_n_p0(dfi[32]), .dfi1_cas_n_p1(dfi[33]), .dfi1_we_n_p0(dfi[34]), .dfi1_we_n_p1(dfi[35]),
    .dfi2_cs_n_p0(dfi[37:36]), .dfi2_cs_n_p1(dfi[39:38]), .dfi2_cke_p0(dfi[41:40]), .dfi2_cke_p1(dfi[43:42]),
    .dfi2_odt_p0(dfi[45:44]), .dfi2_odt_p1(dfi[47:46]), .dfi2_ras_n_p0(dfi[48]), .dfi2_ras_n_p1(dfi[49]),
    .dfi2_cas_n_p0(dfi[50]), .dfi2_cas_n_p1(dfi[51]), .dfi2_we_n_p0(dfi[52]), .dfi2_we_n_p1(dfi[53]),
    .dfi3_cs_n_p0(dfi[55:54]), .dfi3_cs_n_p1(dfi[57:56]), .dfi3_cke_p0(dfi[59:58]), .dfi3_cke_p1(dfi[61:60]),
    .dfi3_odt_p0(dfi[63:62]), .dfi3_odt_p1(dfi[65:64]), .dfi3_ras_n_p0(dfi[66]), .dfi3_ras_n_p1(dfi[67]),
    .dfi3_cas_n_p0(dfi[68]), .dfi3_cas_n_p1(dfi[69]), .dfi3_we_n_p0(dfi[70]), .dfi3_we_n_p1(dfi[71])
  );

  wire [76:0] controller_outputs = {mc_clk_out, tag_valid, dfi};
  wire [1:0] sys_outputs = {axi_awready, axi_arready};
  wire ring_outputs = ring_out_valid;
  integer clock_edges = 0;
  real clock_rise = 0.0;
  real clock_period = 0.0;

  always @(posedge mc_clk_out)
    if (mc_rst_n) begin
      clock_edges = clock_edges + 1;
      clock_period = $realtime - clock_rise;
      clock_rise = $realtime;
    end

  integer tags = 0;

  always @(posedge mc_clk_out)
    if (mc_rst_n && tag_valid !== 4'h0) tags = tags + (tag_valid[0] === 1'b1) + (tag_valid[1] === 1'b1) +
                                                (tag_valid[2] === 1'b1) + (tag_valid[3] === 1'b1);

  // one line a request, with the address fields row, rank, bank, column and channel
  function [32:0] line_address(input [13:0] row, input [2:0] bank, input [6:0] column, input [1:0] channel);
    line_address = {row, 1'b0, bank, column, channel, 6'h00};
  endfunction

  task axi_read(input [32:0] address);
    begin
      @(negedge sys_clk);
      axi_arvalid = 1'b1;
      axi_araddr = address;
      @(posedge sys_clk);
      while (axi_arready !== 1'b1) @(posedge sys_clk);
      #1 axi_arvalid = 1'b0;
    end
  endtask

  task axi_write(input [32:0] address);
    begin
      @(negedge sys_clk);
      axi_wburst_done = 1'b1;
      @(negedge sys_clk);
      axi_wburst_done = 1'b0;
      axi_awvalid = 1'b1;
      axi_awaddr = address;
      @(posedge sys_clk);
      while (axi_awready !== 1'b1) @(posedge sys_clk);
      #1 axi_awvalid = 1'b0;
    end
  endtask

  // frames leaving the ring, of which the bench keeps the last value read
  integer out_byte = 0;
  reg [7:0] out_frame [0:3];
  reg [15:0] read_value = 16'h0;
  reg read_done = 1'b0;

  always @(posedge ring_clk)
    if (ring_out_valid === 1'b1) begin
      out_frame[out_byte] = ring_out_data;
      if (out_byte == 3) begin
        if (out_frame[0] == 8'h3a && !out_frame[1][7]) begin
          read_value = {out_frame[3], out_frame[2]};
          read_done = 1'b1;
        end
        out_byte = 0;
      end else begin
        out_byte = out_byte + 1;
      end
    end else begin
      out_byte = 0;
    end

  task ring_frame(input write, input [6:0] register, input [15:0] data);
    integer index;
    reg [7:0] frame [0:3];
    begin
      frame[0] = 8'h3a;
      frame[1] = {write, register};
      frame[2] = data[7:0];
      frame[3] = data[15:8];
      read_done = 1'b0;
      for (index = 0; index < 4; index = index + 1) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = frame[index];
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
      repeat (3) @(negedge ring_clk);
    end
  endtask

  // a change to the fast rate, written right after the ring reset and started by the controller once
  // every channel is ready, then a few reads and writes on every channel at the fast rate
  task run_sequence;
    integer channel;
    begin
      @(posedge ring_rst_n);
      repeat (4) @(negedge ring_clk);
      ring_frame(1'b1, 7'h40, 16'h0001);
      $display("step rate_write %0t", $realtime);
      read_value = 16'h0;
      while (!(read_done && read_value[0] && !read_value[1])) begin
        #5000;
        ring_frame(1'b0, 7'h41, 16'h0000);
      end
      $display("step fast_rate %0t", $realtime);
      for (channel = 0; channel < 4; channel = channel + 1) begin
        axi_read(line_address(14'd5, 3'd1, 7'd2, channel));
        axi_read(line_address(14'd5, 3'd1, 7'd3, channel));
        axi_write(line_address(14'd5, 3'd1, 7'd2, channel));
        axi_read(line_address(14'd9, 3'd6, 7'd0, channel));
      end
      $display("step traffic %0t", $realtime);
      #5000;
      $display("tags %0d", tags);
      if (clock_period < 0.99 * fast_period || clock_period > 1.01 * fast_period) begin
        $display("FOUR STATE ERROR mc_clk_out period %0.3f ns at the fast rate", clock_period);
        $finish;
      end
    end
  endtask
`else
  reg fast_mode = 1'b0;
  reg cfg_load = 1'b0;
  reg ctl_self_refresh = 1'b0;
  wire controller_clock = fast_mode ? mc_fast_clk : mc_slow_clk;
  wire req_ready;
  wire sts_ready;
  wire sts_self_refresh;
  wire dp_tag_valid;
  wire [3:0] scan_out;
  wire [17:0] dfi;

  sched_channel dut (
    .clk(controller_clock),
    .rst_n(mc_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'h0),
    .scan_out(scan_out),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_word(48'h0),
    .cfg_load(cfg_load),
    .cfg_cas_latency(timing[81:79]),
    .cfg_write_recovery(timing[78:76]),
    .cfg_t_rcd(timing[75:72]),
    .cfg_t_rp(timing[71:68]),
    .cfg_t_ras(timing[67:63]),
    .cfg_t_rc(timing[62:58]),
    .cfg_t_rrd(timing[57:54]),
    .cfg_t_faw(timing[53:49]),
    .cfg_t_wr(timing[48:45]),
    .cfg_t_wtr(timing[44:41]),
    .cfg_t_rtw(timing[40:37]),
    .cfg_t_rtp(timing[36:33]),
    .cfg_t_rfc(timing[32:26]),
    .cfg_t_refi(timing[25:14]),
    .cfg_t_xsr(timing[13:6]),
    .cfg_t_mrd(timing[5:3]),
    .cfg_t_rtr(timing[2:0]),
    .ctl_self_refresh(ctl_self_refresh),
    .sts_ready(sts_ready),
    .sts_self_refresh(sts_self_refresh),
    .dp_tag_valid(dp_tag_valid),
    .dp_tag_ready(1'b1),
    .dfi_cs_n_p0(dfi[1:0]), .dfi_cs_n_p1(dfi[3:2]), .dfi_cke_p0(dfi[5:4]), .dfi_cke_p1(dfi[7:6]),
    .dfi_odt_p0(dfi[9:8]), .dfi_odt_p1(dfi[11:10]), .dfi_ras_n_p0(dfi[12]), .dfi_ras_n_p1(dfi[13]),
    .dfi_cas_n_p0(dfi[14]), .dfi_cas_n_p1(dfi[15]), .dfi_we_n_p0(dfi[16]), .dfi_we_n_p1(dfi[17])
  );

  wire [21:0] controller_outputs = {sts_self_refresh, sts_ready, req_ready, dp_tag_valid, dfi};
  wire [1:0] sys_outputs = 2'b00;
  wire ring_outputs = 1'b0;

  // once initialization is over, a self-refresh round with a timing-set load, as a rate change does
  // it, then some cycles in the new state
  task run_sequence;
    begin
      @(posedge mc_rst_n);
      wait (sts_ready === 1'b1);
      $display("step ready %0t", $realtime);
      repeat (200) @(posedge controller_clock);
      #0.5 ctl_self_refresh = 1'b1;
      wait (sts_self_refresh === 1'b1);
      $display("step self_refresh %0t", $realtime);
      repeat (20) @(posedge controller_clock);
      #0.5 cfg_load = 1'b1;
      @(posedge controller_clock);
      #0.5 cfg_load = 1'b0;
      repeat (20) @(posedge controller_clock);
      #0.5 ctl_self_refresh = 1'b0;
      wait (sts_self_refresh === 1'b0);
      $display("step resumed %0t", $realtime);
      repeat (500) @(posedge controller_clock);
    end
  endtask

  initial fast_mode = $test$plusargs("fast");
`endif

  // clocks with unrelated phases
  initial begin
    #2.0;
    forever #(sys_period / 2) sys_clk = ~sys_clk;
  end
  initial begin
    #3.1;
    forever #(fast_period / 2) mc_fast_clk = ~mc_fast_clk;
  end
  initial begin
    #5.3;
    forever #(slow_period / 2) mc_slow_clk = ~mc_slow_clk;
  end
  initial begin
    #7.7;
    forever #(ring_period / 2) ring_clk = ~ring_clk;
  end
  initial begin
    #11.0;
    forever #(scan_period / 2) scan_clk = ~scan_clk;
  end

  // each output is checked from its own domain's reset release to the end
  always @(posedge mc_rst_n) mc_checked = 1'b1;
  always @(posedge sys_rst_n) sys_checked = 1'b1;
  always @(posedge ring_rst_n) ring_checked = 1'b1;

  always @(controller_outputs or mc_checked)
    if (mc_checked && ^controller_outputs === 1'bx && unknowns < 50) begin
      unknowns = unknowns + 1;
      $display("unknown controller %0t %b", $realtime, controller_outputs);
    end
  always @(sys_outputs or sys_checked)
    if (sys_checked && ^sys_outputs === 1'bx && unknowns < 50) begin
      unknowns = unknowns + 1;
      $display("unknown sys %0t %b", $realtime, sys_outputs);
    end
  always @(ring_outputs or ring_checked)
    if (ring_checked && ^ring_outputs === 1'bx && unknowns < 50) begin
      unknowns = unknowns + 1;
      $display("unknown ring %0t %b", $realtime, ring_outputs);
    end

  // resets asserted together at time 0, each released once its minimum length has passed both in
  // time and in rising edges of its clock, a quarter period after the last of these edges
  initial begin
    $timeformat(-9, 1, "", 0);
    if (!$value$plusargs("sys_reset_cycles=%d", sys_reset_cycles) ||
        !$value$plusargs("mc_reset_cycles=%d", mc_reset_cycles) ||
        !$value$plusargs("ring_reset_cycles=%d", ring_reset_cycles) ||
        !$value$plusargs("timing=%h", timing) ||
        !$value$plusargs("run_ns=%d", run_ns)) begin
      $display("FOUR STATE ERROR missing plusarg");
      $finish;
    end
    fork
      begin
        repeat (sys_reset_cycles) @(posedge sys_clk);
        #(sys_period / 4);
        if ($realtime < sys_reset_cycles * sys_period) #(sys_reset_cycles * sys_period - $realtime);
        sys_rst_n = 1'b1;
        $display("release sys_rst_n %0t", $realtime);
      end
      begin
        repeat (mc_reset_cycles) @(posedge mc_slow_clk);
        #(slow_period / 4);
        if ($realtime < mc_reset_cycles * slow_period) #(mc_reset_cycles * slow_period - $realtime);
        mc_rst_n = 1'b1;
        $display("release mc_rst_n %0t", $realtime);
      end
      begin
        repeat (ring_reset_cycles) @(posedge ring_clk);
        #(ring_period / 4);
        if ($realtime < ring_reset_cycles * ring_period) #(ring_reset_cycles * ring_period - $realtime);
        ring_rst_n = 1'b1;
        $display("release ring_rst_n %0t", $realtime);
      end
    join_none
    fork : run
      begin
        run_sequence;
        disable run;
      end
      begin
        #(run_ns);
        $display("FOUR STATE ERROR sequence not over at %0t", $realtime);
        $finish;
      end
    join
    if (!sys_checked || !mc_checked || !ring_checked) begin
      $display("FOUR STATE ERROR a reset was never released");
      $finish;
    end
    $display("end %0t controller %b sys %b ring %b", $realtime, controller_outputs, sys_outputs, ring_outputs);
`ifdef TOP_LEVEL
    $display("mc_clk_out rising edges %0d last period %0.3f", clock_edges, clock_period);
`endif
    $display("FOUR STATE DONE");
    $finish;
  end

endmodule
