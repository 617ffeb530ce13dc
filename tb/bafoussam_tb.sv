module bafoussam_tb;
  import bafoussam_pkg::*;
  import bafoussam_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime SYS_PERIOD = 10.0;
  localparam realtime FAST_HIGH = 3.637;
  localparam realtime FAST_LOW = 3.636;
  localparam realtime FAST_PERIOD = 7.273;
  localparam realtime SLOW_PERIOD = 10.0;
  localparam realtime RING_PERIOD = 50.0;

  // half of the mc_fast period, less one step of the time precision
  localparam realtime SHORTEST_PHASE = 3.6355;
  localparam realtime CLOCK_GAP_LIMIT = 200.0;

  localparam int SINK_READY = 0;
  localparam int SINK_STOPPED = 1;
  localparam int SINK_RANDOM = 2;
  localparam int SINK_STRETCHES = 3;

  localparam realtime INIT_TIME = INIT_CKE_CYCLES * SLOW_PERIOD;

  // clocks, resets, test
  logic sys_clk;
  logic mc_fast_clk;
  logic mc_slow_clk;
  logic ring_clk;
  logic scan_clk;
  logic mc_clk_out;
  logic sys_rst_n;
  logic mc_rst_n;
  logic ring_rst_n;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // AXI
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

  // ring
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  // data-path link
  logic dp0_tag_valid;
  logic dp0_tag_ready;
  logic dp0_tag_write;
  logic [ID_BITS-1:0] dp0_tag_id;
  logic [LINE_BITS-1:0] dp0_tag_line;
  logic dp0_tag_last;
  logic dp1_tag_valid;
  logic dp1_tag_ready;
  logic dp1_tag_write;
  logic [ID_BITS-1:0] dp1_tag_id;
  logic [LINE_BITS-1:0] dp1_tag_line;
  logic dp1_tag_last;
  logic dp2_tag_valid;
  logic dp2_tag_ready;
  logic dp2_tag_write;
  logic [ID_BITS-1:0] dp2_tag_id;
  logic [LINE_BITS-1:0] dp2_tag_line;
  logic dp2_tag_last;
  logic dp3_tag_valid;
  logic dp3_tag_ready;
  logic dp3_tag_write;
  logic [ID_BITS-1:0] dp3_tag_id;
  logic [LINE_BITS-1:0] dp3_tag_line;
  logic dp3_tag_last;

  // DFI
  logic [DFI_ADDR_BITS-1:0] dfi0_address_p0;
  logic [2:0] dfi0_bank_p0;
  logic dfi0_ras_n_p0;
  logic dfi0_cas_n_p0;
  logic dfi0_we_n_p0;
  logic [RANKS-1:0] dfi0_cs_n_p0;
  logic [RANKS-1:0] dfi0_cke_p0;
  logic [RANKS-1:0] dfi0_odt_p0;
  logic [DFI_ADDR_BITS-1:0] dfi0_address_p1;
  logic [2:0] dfi0_bank_p1;
  logic dfi0_ras_n_p1;
  logic dfi0_cas_n_p1;
  logic dfi0_we_n_p1;
  logic [RANKS-1:0] dfi0_cs_n_p1;
  logic [RANKS-1:0] dfi0_cke_p1;
  logic [RANKS-1:0] dfi0_odt_p1;
  logic [DFI_ADDR_BITS-1:0] dfi1_address_p0;
  logic [2:0] dfi1_bank_p0;
  logic dfi1_ras_n_p0;
  logic dfi1_cas_n_p0;
  logic dfi1_we_n_p0;
  logic [RANKS-1:0] dfi1_cs_n_p0;
  logic [RANKS-1:0] dfi1_cke_p0;
  logic [RANKS-1:0] dfi1_odt_p0;
  logic [DFI_ADDR_BITS-1:0] dfi1_address_p1;
  logic [2:0] dfi1_bank_p1;
  logic dfi1_ras_n_p1;
  logic dfi1_cas_n_p1;
  logic dfi1_we_n_p1;
  logic [RANKS-1:0] dfi1_cs_n_p1;
  logic [RANKS-1:0] dfi1_cke_p1;
  logic [RANKS-1:0] dfi1_odt_p1;
  logic [DFI_ADDR_BITS-1:0] dfi2_address_p0;
  logic [2:0] dfi2_bank_p0;
  logic dfi2_ras_n_p0;
  logic dfi2_cas_n_p0;
  logic dfi2_we_n_p0;
  logic [RANKS-1:0] dfi2_cs_n_p0;
  logic [RANKS-1:0] dfi2_cke_p0;
  logic [RANKS-1:0] dfi2_odt_p0;
  logic [DFI_ADDR_BITS-1:0] dfi2_address_p1;
  logic [2:0] dfi2_bank_p1;
  logic dfi2_ras_n_p1;
  logic dfi2_cas_n_p1;
  logic dfi2_we_n_p1;
  logic [RANKS-1:0] dfi2_cs_n_p1;
  logic [RANKS-1:0] dfi2_cke_p1;
  logic [RANKS-1:0] dfi2_odt_p1;
  logic [DFI_ADDR_BITS-1:0] dfi3_address_p0;
  logic [2:0] dfi3_bank_p0;
  logic dfi3_ras_n_p0;
  logic dfi3_cas_n_p0;
  logic dfi3_we_n_p0;
  logic [RANKS-1:0] dfi3_cs_n_p0;
  logic [RANKS-1:0] dfi3_cke_p0;
  logic [RANKS-1:0] dfi3_odt_p0;
  logic [DFI_ADDR_BITS-1:0] dfi3_address_p1;
  logic [2:0] dfi3_bank_p1;
  logic dfi3_ras_n_p1;
  logic dfi3_cas_n_p1;
  logic dfi3_we_n_p1;
  logic [RANKS-1:0] dfi3_cs_n_p1;
  logic [RANKS-1:0] dfi3_cke_p1;
  logic [RANKS-1:0] dfi3_odt_p1;

  bafoussam_sched dut (.*);

  // bench state
  string test_name;
  int seed;
  bit checks_on;
  bit clock_checks;
  timing_t active_timing;
  timing_t captured_timing [2];
  int sink_mode [CHANNELS];
  logic ring_uncertain;
  logic [CHANNELS-1:0][15:0] expected_corrected;
  logic [CHANNELS-1:0][15:0] expected_uncorrectable;

  logic [CHANNELS-1:0] channel_ready;
  logic [CHANNELS-1:0] channel_precharged;
  logic [CHANNELS-1:0] channel_quiet;
  logic [CHANNELS-1:0] channel_cke_low;
  logic [CHANNELS-1:0] channel_self_refresh;
  logic [CHANNELS-1:0] channel_resumed;
  longint channel_cycle [CHANNELS];
  longint refresh_gap [CHANNELS];
  longint refresh_late [CHANNELS];

  // channel monitors
  ddr2_checker #(.CHANNEL(0)) u_check0 (
    .clk(mc_clk_out), .rst_n(mc_rst_n), .enable(checks_on), .timing(active_timing),
    .address_p0(dfi0_address_p0), .bank_p0(dfi0_bank_p0), .ras_n_p0(dfi0_ras_n_p0), .cas_n_p0(dfi0_cas_n_p0),
    .we_n_p0(dfi0_we_n_p0), .cs_n_p0(dfi0_cs_n_p0), .cke_p0(dfi0_cke_p0), .odt_p0(dfi0_odt_p0),
    .address_p1(dfi0_address_p1), .bank_p1(dfi0_bank_p1), .ras_n_p1(dfi0_ras_n_p1), .cas_n_p1(dfi0_cas_n_p1),
    .we_n_p1(dfi0_we_n_p1), .cs_n_p1(dfi0_cs_n_p1), .cke_p1(dfi0_cke_p1), .odt_p1(dfi0_odt_p1),
    .ready(channel_ready[0]), .all_precharged(channel_precharged[0]), .quiet(channel_quiet[0]),
    .cke_low(channel_cke_low[0]), .in_self_refresh(channel_self_refresh[0]), .resumed(channel_resumed[0]),
    .cycle(channel_cycle[0]), .refresh_gap_worst(refresh_gap[0]),
    .refresh_late_worst(refresh_late[0]));

  ddr2_checker #(.CHANNEL(1)) u_check1 (
    .clk(mc_clk_out), .rst_n(mc_rst_n), .enable(checks_on), .timing(active_timing),
    .address_p0(dfi1_address_p0), .bank_p0(dfi1_bank_p0), .ras_n_p0(dfi1_ras_n_p0), .cas_n_p0(dfi1_cas_n_p0),
    .we_n_p0(dfi1_we_n_p0), .cs_n_p0(dfi1_cs_n_p0), .cke_p0(dfi1_cke_p0), .odt_p0(dfi1_odt_p0),
    .address_p1(dfi1_address_p1), .bank_p1(dfi1_bank_p1), .ras_n_p1(dfi1_ras_n_p1), .cas_n_p1(dfi1_cas_n_p1),
    .we_n_p1(dfi1_we_n_p1), .cs_n_p1(dfi1_cs_n_p1), .cke_p1(dfi1_cke_p1), .odt_p1(dfi1_odt_p1),
    .ready(channel_ready[1]), .all_precharged(channel_precharged[1]), .quiet(channel_quiet[1]),
    .cke_low(channel_cke_low[1]), .in_self_refresh(channel_self_refresh[1]), .resumed(channel_resumed[1]),
    .cycle(channel_cycle[1]), .refresh_gap_worst(refresh_gap[1]),
    .refresh_late_worst(refresh_late[1]));

  ddr2_checker #(.CHANNEL(2)) u_check2 (
    .clk(mc_clk_out), .rst_n(mc_rst_n), .enable(checks_on), .timing(active_timing),
    .address_p0(dfi2_address_p0), .bank_p0(dfi2_bank_p0), .ras_n_p0(dfi2_ras_n_p0), .cas_n_p0(dfi2_cas_n_p0),
    .we_n_p0(dfi2_we_n_p0), .cs_n_p0(dfi2_cs_n_p0), .cke_p0(dfi2_cke_p0), .odt_p0(dfi2_odt_p0),
    .address_p1(dfi2_address_p1), .bank_p1(dfi2_bank_p1), .ras_n_p1(dfi2_ras_n_p1), .cas_n_p1(dfi2_cas_n_p1),
    .we_n_p1(dfi2_we_n_p1), .cs_n_p1(dfi2_cs_n_p1), .cke_p1(dfi2_cke_p1), .odt_p1(dfi2_odt_p1),
    .ready(channel_ready[2]), .all_precharged(channel_precharged[2]), .quiet(channel_quiet[2]),
    .cke_low(channel_cke_low[2]), .in_self_refresh(channel_self_refresh[2]), .resumed(channel_resumed[2]),
    .cycle(channel_cycle[2]), .refresh_gap_worst(refresh_gap[2]),
    .refresh_late_worst(refresh_late[2]));

  ddr2_checker #(.CHANNEL(3)) u_check3 (
    .clk(mc_clk_out), .rst_n(mc_rst_n), .enable(checks_on), .timing(active_timing),
    .address_p0(dfi3_address_p0), .bank_p0(dfi3_bank_p0), .ras_n_p0(dfi3_ras_n_p0), .cas_n_p0(dfi3_cas_n_p0),
    .we_n_p0(dfi3_we_n_p0), .cs_n_p0(dfi3_cs_n_p0), .cke_p0(dfi3_cke_p0), .odt_p0(dfi3_odt_p0),
    .address_p1(dfi3_address_p1), .bank_p1(dfi3_bank_p1), .ras_n_p1(dfi3_ras_n_p1), .cas_n_p1(dfi3_cas_n_p1),
    .we_n_p1(dfi3_we_n_p1), .cs_n_p1(dfi3_cs_n_p1), .cke_p1(dfi3_cke_p1), .odt_p1(dfi3_odt_p1),
    .ready(channel_ready[3]), .all_precharged(channel_precharged[3]), .quiet(channel_quiet[3]),
    .cke_low(channel_cke_low[3]), .in_self_refresh(channel_self_refresh[3]), .resumed(channel_resumed[3]),
    .cycle(channel_cycle[3]), .refresh_gap_worst(refresh_gap[3]),
    .refresh_late_worst(refresh_late[3]));

  tag_sink #(.CHANNEL(0)) u_sink0 (
    .clk(mc_clk_out), .rst_n(mc_rst_n), .enable(checks_on), .mode(sink_mode[0]),
    .tag_valid(dp0_tag_valid), .tag_ready(dp0_tag_ready), .tag_write(dp0_tag_write), .tag_id(dp0_tag_id),
    .tag_line(dp0_tag_line), .tag_last(dp0_tag_last));

  tag_sink #(.CHANNEL(1)) u_sink1 (
    .clk(mc_clk_out), .rst_n(mc_rst_n), .enable(checks_on), .mode(sink_mode[1]),
    .tag_valid(dp1_tag_valid), .tag_ready(dp1_tag_ready), .tag_write(dp1_tag_write), .tag_id(dp1_tag_id),
    .tag_line(dp1_tag_line), .tag_last(dp1_tag_last));

  tag_sink #(.CHANNEL(2)) u_sink2 (
    .clk(mc_clk_out), .rst_n(mc_rst_n), .enable(checks_on), .mode(sink_mode[2]),
    .tag_valid(dp2_tag_valid), .tag_ready(dp2_tag_ready), .tag_write(dp2_tag_write), .tag_id(dp2_tag_id),
    .tag_line(dp2_tag_line), .tag_last(dp2_tag_last));

  tag_sink #(.CHANNEL(3)) u_sink3 (
    .clk(mc_clk_out), .rst_n(mc_rst_n), .enable(checks_on), .mode(sink_mode[3]),
    .tag_valid(dp3_tag_valid), .tag_ready(dp3_tag_ready), .tag_write(dp3_tag_write), .tag_id(dp3_tag_id),
    .tag_line(dp3_tag_line), .tag_last(dp3_tag_last));

  ring_monitor u_ring_monitor (
    .clk(ring_clk), .rst_n(ring_rst_n), .enable(checks_on), .uncertain(ring_uncertain), .in_valid(ring_in_valid),
    .in_data(ring_in_data), .out_valid(ring_out_valid), .out_data(ring_out_data), .corrected(expected_corrected),
    .uncorrectable(expected_uncorrectable));

  // clock generation at random start phases, scan_clk held low
  bit controller_clocks_held;

  initial begin
    realtime phase [4];
    controller_clocks_held = 0;
    sys_clk = 0;
    mc_fast_clk = 0;
    mc_slow_clk = 0;
    ring_clk = 0;
    scan_clk = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int index = 0; index < 4; index++) phase[index] = real'($urandom_range(9999, 0)) / 1000.0;
    fork
      begin
        #(phase[0]);
        forever begin
          sys_clk = 1;
          #(SYS_PERIOD / 2);
          sys_clk = 0;
          #(SYS_PERIOD / 2);
        end
      end
      begin
        #(phase[1] * 0.7);
        forever begin
          mc_fast_clk = 1;
          #(FAST_HIGH);
          mc_fast_clk = 0;
          #(FAST_LOW);
          if (controller_clocks_held) wait (!controller_clocks_held);
        end
      end
      begin
        #(phase[2]);
        forever begin
          mc_slow_clk = 1;
          #(SLOW_PERIOD / 2);
          mc_slow_clk = 0;
          #(SLOW_PERIOD / 2);
          if (controller_clocks_held) wait (!controller_clocks_held);
        end
      end
      begin
        #(phase[3] * 5.0);
        forever begin
          ring_clk = 1;
          #(RING_PERIOD / 2);
          ring_clk = 0;
          #(RING_PERIOD / 2);
        end
      end
    join_none
  end

  // controller clock phases, stops and rate changes
  realtime mc_rise_at;
  realtime mc_fall_at;
  realtime mc_edge_at;
  int observed_rate;
  int candidate_rate;
  int candidate_count;
  int rate_switches;
  int requested_rate;
  int kept_rate;
  logic [CHANNELS-1:0] resumed_since_switch;
  realtime shortest_high;
  realtime shortest_low;

  initial begin
    mc_rise_at = 0.0;
    mc_fall_at = 0.0;
    mc_edge_at = 0.0;
    observed_rate = 0;
    candidate_rate = 0;
    candidate_count = 0;
    rate_switches = 0;
    requested_rate = 0;
    kept_rate = -1;
    resumed_since_switch = '0;
    shortest_high = 1000.0;
    shortest_low = 1000.0;
  end

  always @(posedge mc_clk_out) begin
    realtime period;
    int rate;
    period = $realtime - mc_rise_at;
    if (clock_checks) begin
      if ($realtime - mc_fall_at < shortest_low) shortest_low = $realtime - mc_fall_at;
      if ($realtime - mc_fall_at < SHORTEST_PHASE) begin
        fail($sformatf("mc_clk_out low phase of %0.3f ns", $realtime - mc_fall_at));
      end
    end
    rate = -1;
    if (period > FAST_PERIOD - 0.01 && period < FAST_PERIOD + 0.01) rate = 1;
    if (period > SLOW_PERIOD - 0.01 && period < SLOW_PERIOD + 0.01) rate = 0;
    if (rate >= 0 && rate == candidate_rate) begin
      candidate_count++;
    end else begin
      candidate_rate = rate;
      candidate_count = 1;
    end
    if (rate >= 0 && candidate_count == 2 && rate != observed_rate) begin
      if (clock_checks && channel_cke_low != '1) begin
        fail($sformatf("controller clock changed to %s while cke is high (channels %b)", rate ? "mc_fast" : "mc_slow",
                       ~channel_cke_low));
      end
      if (clock_checks && rate == 1 && channel_ready != '1) begin
        fail("rate change started before every channel finished initialization");
      end
      if (clock_checks && requested_rate >= 0 && rate != requested_rate) begin
        fail($sformatf("controller clock changed to %s, which no RATE_CONTROL write or reset asked for",
                       rate ? "mc_fast" : "mc_slow"));
      end
      if (clock_checks && channel_ready == '1 && resumed_since_switch != '1) begin
        fail($sformatf("controller clock changed to %s before channels %b had finished the last change",
                       rate ? "mc_fast" : "mc_slow", ~resumed_since_switch));
      end
      resumed_since_switch = '0;

      // a write kept during this change is taken once it is complete
      if (rate == requested_rate && kept_rate >= 0) begin
        requested_rate = kept_rate;
        kept_rate = -1;
      end
      observed_rate = rate;
      rate_switches++;
      active_timing = captured_timing[rate];
      board.controller_period = rate ? FAST_PERIOD : SLOW_PERIOD;
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (channel_resumed[channel] === 1'b1) resumed_since_switch[channel] = 1'b1;
    end
    mc_rise_at = $realtime;
    mc_edge_at = $realtime;
  end

  always @(negedge mc_clk_out) begin
    if (clock_checks) begin
      if ($realtime - mc_rise_at < shortest_high) shortest_high = $realtime - mc_rise_at;
      if ($realtime - mc_rise_at < SHORTEST_PHASE) begin
        fail($sformatf("mc_clk_out high phase of %0.3f ns", $realtime - mc_rise_at));
      end
    end
    mc_fall_at = $realtime;
    mc_edge_at = $realtime;
  end

  realtime fast_rise_at;
  realtime slow_rise_at;

  always @(posedge mc_fast_clk) fast_rise_at = $realtime;

  always @(posedge mc_slow_clk) slow_rise_at = $realtime;

  always @(posedge sys_clk) begin
    if (clock_checks && $realtime - mc_edge_at > CLOCK_GAP_LIMIT) begin
      fail($sformatf("mc_clk_out stopped for %0.1f ns", $realtime - mc_edge_at));
      mc_edge_at = $realtime;
    end
  end

  // AXI masters
  typedef struct {
    burst_t request;
    bit probe;
    bit watch;
  } job_t;

  job_t read_jobs [$];
  job_t write_jobs [$];
  job_t read_current;
  job_t write_current;
  bit read_take;
  bit write_take;
  bit read_taken;
  bit write_taken;
  int credits;
  int credit_plan;
  bit auto_credit;
  int credit_gap;
  int last_kind;
  bit other_waiting;
  int credit_age;
  realtime sys_reset_at;
  int sys_edges;

  initial begin
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_arid = '0;
    axi_arlen = '0;
    axi_arsize = '0;
    axi_arburst = '0;
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_awid = '0;
    axi_awlen = '0;
    axi_awsize = '0;
    axi_awburst = '0;
    axi_wburst_done = 0;
    read_take = 0;
    write_take = 0;
    read_taken = 0;
    write_taken = 0;
    credits = 0;
    credit_plan = 0;
    auto_credit = 1;
    credit_gap = 0;
    last_kind = -1;
    other_waiting = 0;
    credit_age = 0;
  end

  function automatic int writes_waiting();
    return write_jobs.size() + (axi_awvalid ? 1 : 0);
  endfunction

  always @(negedge sys_clk) begin
    if (read_taken) begin
      axi_arvalid = 0;
      read_taken = 0;
    end
    if (write_taken) begin
      axi_awvalid = 0;
      write_taken = 0;
    end

    if (!sys_rst_n) begin
      if (axi_arvalid) read_jobs.push_front(read_current);
      if (axi_awvalid) write_jobs.push_front(write_current);
      axi_arvalid = 0;
      axi_awvalid = 0;
      axi_wburst_done = 0;
    end else begin
      if (!axi_arvalid && read_jobs.size() > 0) begin
        read_current = read_jobs.pop_front();
        axi_araddr = read_current.request.address;
        axi_arid = read_current.request.id;
        axi_arlen = read_current.request.length;
        axi_arsize = read_current.request.size;
        axi_arburst = read_current.request.burst;
        axi_arvalid = 1;
      end
      if (!axi_awvalid && write_jobs.size() > 0) begin
        write_current = write_jobs.pop_front();
        axi_awaddr = write_current.request.address;
        axi_awid = write_current.request.id;
        axi_awlen = write_current.request.length;
        axi_awsize = write_current.request.size;
        axi_awburst = write_current.request.burst;
        axi_awvalid = 1;
      end

      // credits from the data path, which pauses while the front end is still in reset
      if (auto_credit && credits + credit_plan < writes_waiting()) credit_plan = writes_waiting() - credits;
      axi_wburst_done = 0;
      if (credit_plan > 0 && credits + 1 < 255 && sys_edges >= 4) begin
        if (credit_gap == 0) begin
          axi_wburst_done = 1;
          credit_plan--;
          credit_gap = auto_credit ? int'($urandom_range(6, 0)) : 0;
        end else begin
          credit_gap--;
        end
      end
    end

    #0.1;
    read_take = axi_arvalid && axi_arready;
    write_take = axi_awvalid && axi_awready;

    // a reset asserted in this very step may not have reached the ready flops yet
    if (checks_on && !sys_rst_n && $realtime > sys_reset_at && (axi_arready || axi_awready)) begin
      fail($sformatf("AXI ready high %0.1f ns into sys_rst_n (arready %0d awready %0d)", $realtime - sys_reset_at,
                     axi_arready, axi_awready));
    end
  end

  always @(posedge sys_clk) begin
    bit other_ok;
    if (!sys_rst_n) begin
      credits = 0;
      last_kind = -1;
      credit_age = 0;
      sys_edges = 0;
    end else begin
      if (sys_edges < 1000) sys_edges++;
      if ((read_take || write_take) && sys_edges <= 4) begin
        fail($sformatf("AXI transfer at rising edge %0d after sys_rst_n, readys must stay low for 4", sys_edges));
      end
      if (read_take && write_take) fail("AXI AR and AW accepted in one cycle");
      if (write_take) begin
        if (credits <= 0) fail("AXI AW accepted without a write-burst credit");
        credits--;
        accepted(write_current);
        write_taken = 1;
      end
      if (read_take) begin
        accepted(read_current);
        read_taken = 1;
      end

      // AR and AW alternate when both are valid
      if (read_take || write_take) begin
        if (last_kind == (write_take ? 1 : 0) && other_waiting) begin
          fail($sformatf("AXI %s accepted twice while %s waited", write_take ? "AW" : "AR", write_take ? "AR" : "AW"));
        end
        last_kind = write_take ? 1 : 0;
        other_waiting = 1;
      end
      other_ok = last_kind == 1 ? axi_arvalid : (axi_awvalid && credits > 0 && credit_age > 3);
      if (!other_ok) other_waiting = 0;

      if (axi_wburst_done && credits < 255 && sys_edges > 4) credits++;
      credit_age = credits > 0 ? credit_age + 1 : 0;
    end
    read_take = 0;
    write_take = 0;
  end

  // a line accepted while mc_rst_n is low can still reach a FIFO before its flush, so it may be lost
  function automatic void accepted(job_t job);
    logic [ADDR_BITS-7:0] lines [64];
    int count;
    request_t fields;
    int channel;
    board.accept(job.request, $realtime, !mc_rst_n);
    if (job.probe || job.watch) begin
      count = burst_lines(job.request, lines);
      fields = map_line(lines[0], job.request, 0, 1);
      channel = int'(lines[0][1:0]);
      if (job.probe) board.start_probe(channel, fields.rank, fields.bank, fields.row, $realtime);
      if (job.watch) board.start_watch(channel, fields.rank, fields.bank, fields.row, fields.column);
    end
  endfunction

  function automatic burst_t make_burst(bit write, logic [ADDR_BITS-1:0] address, int length, int size,
                                        logic [1:0] burst, int id);
    burst_t request;
    request.write = write;
    request.address = address;
    request.length = length[7:0];
    request.size = size[2:0];
    request.burst = burst;
    request.id = id[7:0];
    return request;
  endfunction

  task automatic send(burst_t request, bit probe = 0, bit watch = 0, bit urgent = 0);
    job_t job;
    job.request = request;
    job.probe = probe;
    job.watch = watch;
    if (request.write) begin
      if (urgent) write_jobs.push_front(job);
      else write_jobs.push_back(job);
    end else begin
      if (urgent) read_jobs.push_front(job);
      else read_jobs.push_back(job);
    end
  endtask

  // a legal AXI burst: WRAP aligned to its size with 2, 4, 8 or 16 beats, INCR inside its 4 KB page
  int row_pool [4];
  int row_pool_size;
  int column_pool;

  function automatic burst_t random_burst(bit write);
    burst_t request;
    int size;
    int length;
    int kind;
    int limit;
    logic [ADDR_BITS-1:0] address;
    size = int'($urandom_range(4, 0));
    kind = int'($urandom_range(9, 0));
    address = line_address(int'($urandom_range(3, 0)), 1'($urandom_range(1, 0)), int'($urandom_range(7, 0)),
                           row_pool[$urandom_range(row_pool_size - 1, 0)], int'($urandom_range(column_pool - 1, 0)));
    address[5:0] = 6'($urandom_range(63, 0));
    if (kind < 2) begin
      length = int'($urandom_range(15, 0));
      return make_burst(write, address, length, size, BURST_FIXED, int'($urandom_range(255, 0)));
    end
    if (kind < 4) begin
      length = (2 << $urandom_range(3, 0)) - 1;
      address = address & ~((ADDR_BITS)'((1 << size) - 1));
      return make_burst(write, address, length, size, BURST_WRAP, int'($urandom_range(255, 0)));
    end
    // the page end counts from the start address aligned to the size
    limit = ((4096 - (int'(address[11:0]) & ~((1 << size) - 1))) >> size) - 1;
    if (limit > 255) limit = 255;
    if (kind < 9) length = int'($urandom_range(7, 0));
    else length = int'($urandom_range(255, 0));
    if (length > limit) length = limit;
    return make_burst(write, address, length, size, BURST_INCR, int'($urandom_range(255, 0)));
  endfunction

  // background traffic
  bit traffic_on;
  int traffic_write_percent;
  int traffic_depth;

  initial begin
    traffic_on = 0;
    traffic_write_percent = 40;
    traffic_depth = 3;
    row_pool = '{5, 9, 300, 1200};
    row_pool_size = 2;
    column_pool = 8;
  end

  always @(negedge sys_clk) begin
    if (traffic_on && sys_rst_n) begin
      if (read_jobs.size() < traffic_depth && $urandom_range(99, 0) >= traffic_write_percent) send(random_burst(0));
      if (write_jobs.size() < traffic_depth && $urandom_range(99, 0) < traffic_write_percent) send(random_burst(1));
    end
  end

  // register ring master
  task automatic ring_frame(logic [7:0] node, bit write, logic [6:0] register, logic [15:0] data,
                            output logic [15:0] response, input int length = 4);
    logic [7:0] bytes [4];
    logic [7:0] seen [4];
    bytes[0] = node;
    bytes[1] = {write, register};
    bytes[2] = data[7:0];
    bytes[3] = data[15:8];
    for (int index = 0; index <= length; index++) begin
      @(negedge ring_clk);
      if (index >= 1) seen[index - 1] = ring_out_data;
      if (index < length) begin
        ring_in_valid = 1;
        ring_in_data = bytes[index];
      end else begin
        ring_in_valid = 0;
        ring_in_data = 8'h00;
      end
    end
    response = {seen[3], seen[2]};
  endtask

  task automatic ring_pair(int first, logic [15:0] first_data, int second, logic [15:0] second_data);
    logic [7:0] bytes [8];
    bytes = '{RING_NODE_ADDRESS, {1'b1, 7'(first)}, first_data[7:0], first_data[15:8],
              RING_NODE_ADDRESS, {1'b1, 7'(second)}, second_data[7:0], second_data[15:8]};
    for (int index = 0; index <= 8; index++) begin
      @(negedge ring_clk);
      ring_in_valid = index < 8;
      ring_in_data = index < 8 ? bytes[index] : 8'h00;
    end
  endtask

  task automatic ring_write(int register, logic [15:0] data);
    logic [15:0] response;
    ring_frame(RING_NODE_ADDRESS, 1, register[6:0], data, response);
  endtask

  task automatic ring_read(int register, output logic [15:0] data);
    ring_frame(RING_NODE_ADDRESS, 0, register[6:0], 16'h0, data);
  endtask

  initial begin
    ring_in_valid = 0;
    ring_in_data = 8'h00;
    ring_uncertain = 0;
  end

  // resets
  task automatic hold(realtime span);
    #(span);
  endtask

  task automatic reset_front_end(int cycles = SYS_RESET_CYCLES);
    sys_rst_n = 0;
    sys_reset_at = $realtime;
    board.front_end_reset();
    hold(cycles * SYS_PERIOD);
    sys_rst_n = 1;
  endtask

  task automatic reset_controller(int cycles = MC_RESET_CYCLES);
    mc_rst_n = 0;
    controller_reset_effects();
    hold(cycles * SLOW_PERIOD);
    mc_rst_n = 1;
  endtask

  function automatic void controller_reset_effects();
    requested_rate = 0;
    kept_rate = -1;
    board.controller_reset();
    board.drop_probes();
    captured_timing[0] = TIMING_SLOW_DEFAULT;
    active_timing = TIMING_SLOW_DEFAULT;
    expected_corrected = '0;
    expected_uncorrectable = '0;
  endfunction

  task automatic reset_ring(int cycles = RING_RESET_CYCLES);
    ring_rst_n = 0;
    kept_rate = -1;
    board.reset_registers();
    hold(cycles * RING_PERIOD);
    ring_rst_n = 1;
  endtask

  task automatic reset_all();
    sys_rst_n = 0;
    sys_reset_at = $realtime;
    mc_rst_n = 0;
    ring_rst_n = 0;
    board.front_end_reset();
    controller_reset_effects();
    board.reset_registers();
    fork
      begin
        hold(SYS_RESET_CYCLES * SYS_PERIOD);
        sys_rst_n = 1;
      end
      begin
        hold(MC_RESET_CYCLES * SLOW_PERIOD);
        mc_rst_n = 1;
      end
      begin
        hold(RING_RESET_CYCLES * RING_PERIOD);
        ring_rst_n = 1;
      end
    join
  endtask

  // waits
  task automatic wait_ready(string what);
    logic [15:0] status;
    realtime limit;
    limit = $realtime + INIT_TIME * 1.5 + 20000.0;
    while (channel_ready != '1 && $realtime < limit) @(negedge sys_clk);
    if (channel_ready != '1) begin
      fail($sformatf("%s: channels %b did not finish DDR2 initialization", what, ~channel_ready));
      finish_run();
    end

    // sts_ready may follow the last command of the sequence after a wait of its own
    limit = $realtime + 20000.0;
    do begin
      ring_read(REGISTER_RATE_STATUS, status);
    end while (!status[2] && $realtime < limit);
    if (!status[2]) fail($sformatf("%s: RATE_STATUS 0x%04h shows a channel not ready 20 us after its initialization", what, status));
  endtask

  function automatic bit settled();
    return read_jobs.size() == 0 && write_jobs.size() == 0 && !axi_arvalid && !axi_awvalid &&
           board.required_count() == 0 && board.unpaired() == 0;
  endfunction

  task automatic wait_settled(string what, realtime span = 100000.0);
    realtime limit;
    limit = $realtime + span;
    while (!settled() && $realtime < limit) @(negedge sys_clk);
    if (!settled()) begin
      fail($sformatf("%s: not drained after %0.0f ns (%0d requests waiting, %0d AR and %0d AW bursts queued, %0d unpaired)",
                     what, span, board.required_count(), read_jobs.size(), write_jobs.size(), board.unpaired()));
      finish_run();
    end
  endtask

  task automatic wait_sent(realtime span = 50000.0);
    realtime limit;
    limit = $realtime + span;
    while ((read_jobs.size() > 0 || write_jobs.size() > 0 || axi_arvalid || axi_awvalid) && $realtime < limit) begin
      @(negedge sys_clk);
    end
  endtask

  task automatic set_sinks(int mode);
    for (int channel = 0; channel < CHANNELS; channel++) sink_mode[channel] = mode;
  endtask

  // rate change over the ring
  localparam int KEEP_NONE = 0;
  localparam int KEEP_OTHER = 1;
  localparam int KEEP_SAME = 2;

  task automatic change_rate(bit fast, string what, int keep = KEEP_NONE);
    bit final_rate;
    int switches;
    switches = rate_switches;
    ring_write(REGISTER_RATE_CONTROL, {15'h0, fast});
    captured_timing[fast] = board.timing_set(fast);
    requested_rate = fast;
    if ($test$plusargs("dfi_log")) begin
      $display("%0.3f %s: to %s with CL %0d", $realtime, what, fast ? "fast" : "slow", captured_timing[fast].cas_latency);
    end

    // writes during a change are kept, and the last target decides once the change is done.
    // the cas latency written here is checked exactly at the MR of the next change to fast, never at this one.
    final_rate = fast;
    if (keep != KEEP_NONE) begin
      ring_write(REGISTER_RATE_CONTROL, {15'h0, !fast});
      if (keep == KEEP_SAME) ring_write(REGISTER_RATE_CONTROL, {15'h0, fast});
      ring_write(REGISTER_TIMING_FAST, 16'd4);
      if (keep == KEEP_OTHER) ring_write(REGISTER_TIMING_FAST + 12, 16'd26);
      if (rate_switches > switches + 1 || (rate_switches == switches + 1 && resumed_since_switch == '1)) begin
        fail($sformatf("%s: the change was complete before the writes made during it had ended", what));
      end
      if (keep == KEEP_OTHER) begin
        final_rate = !fast;
        captured_timing[final_rate] = board.timing_set(final_rate);
        if (observed_rate == requested_rate) requested_rate = final_rate;
        else kept_rate = final_rate;
      end
    end
    wait_rate(final_rate, what, 1);
    if (keep != KEEP_NONE) begin
      hold(4000.0);
      wait_rate(final_rate, {what, " after the writes during the change"});
    end
  endtask

  // bit 1 stays set from the write until the change and any kept behind it are done
  task automatic wait_rate(bit fast, string what, bit busy_throughout = 0);
    logic [15:0] status;
    realtime limit;
    limit = $realtime + 60000.0;
    do begin
      ring_read(REGISTER_RATE_STATUS, status);
      if (busy_throughout && !status[1] && (status[0] != fast || observed_rate != int'(fast))) begin
        fail($sformatf("%s: RATE_STATUS 0x%04h shows no change in progress before the rate is %s", what, status,
                       fast ? "fast" : "slow"));
        busy_throughout = 0;
      end
    end while ((status[1] || status[0] != fast || observed_rate != int'(fast)) && $realtime < limit);
    if (status[1] || status[0] != fast || observed_rate != int'(fast)) begin
      fail($sformatf("%s: rate change to %s not finished (RATE_STATUS 0x%04h, clock %s)", what, fast ? "fast" : "slow",
                     status, observed_rate ? "mc_fast" : "mc_slow"));
      finish_run();
    end
  endtask

  // error and upset counters read over the ring. only the stored words that the bench upsets are counted.
  task automatic read_counters();
    logic [15:0] value;
    logic [15:0] expected;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int index = 0; index < 3; index++) begin
        ring_read(REGISTER_COUNTERS + 4 * channel + index, value);
        expected = index == 1 ? expected_corrected[channel] : (index == 2 ? expected_uncorrectable[channel] : 16'h0);
        if (value != expected) begin
          fail($sformatf("channel %0d %s count is %0d, expected %0d", channel,
                         index == 0 ? "disagreement" : (index == 1 ? "corrected" : "uncorrectable"), value, expected));
        end
      end
    end
  endtask

  // with no upset injected the copies never disagree, also across mc_rst_n. the wait lets two fresh status
  // samples reach the ring.
  task automatic read_disagreements(string what);
    logic [15:0] value;
    hold(1000.0);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      ring_read(REGISTER_COUNTERS + 4 * channel, value);
      if (value != 16'h0) fail($sformatf("channel %0d disagreement count is %0d after %s", channel, value, what));
    end
  endtask

  task automatic check_register(int register, logic [15:0] expected);
    logic [15:0] value;
    ring_read(register, value);
    if (value != expected) fail($sformatf("register 0x%02h reads 0x%04h, expected 0x%04h", register, value, expected));
  endtask

  task automatic start_run(bit shortest = 0);
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    checks_on = 0;
    clock_checks = 0;
    active_timing = TIMING_SLOW_DEFAULT;
    captured_timing[0] = TIMING_SLOW_DEFAULT;
    captured_timing[1] = TIMING_FAST_DEFAULT;
    set_sinks(SINK_READY);
    expected_corrected = '0;
    expected_uncorrectable = '0;
    if (!$value$plusargs("show=%d", error_limit)) error_limit = 20;

    // from the start state, all three resets together at their minimum lengths
    if (shortest) begin
      sys_rst_n = 1;
      mc_rst_n = 1;
      ring_rst_n = 1;
      hold(100.0 + real'($urandom_range(9999, 0)) / 1000.0);
      sys_rst_n = 0;
      sys_reset_at = $realtime;
      mc_rst_n = 0;
      ring_rst_n = 0;
      send(make_burst(0, line_address(2, 1, 3, 17, 5), 0, 4, BURST_INCR, 9));
      fork
        begin
          #1.0;
          checks_on = 1;
        end
        begin
          hold(SYS_RESET_CYCLES * SYS_PERIOD);
          sys_rst_n = 1;
        end
        begin
          hold(MC_RESET_CYCLES * SLOW_PERIOD);
          mc_rst_n = 1;
        end
        begin
          hold(RING_RESET_CYCLES * RING_PERIOD);
          ring_rst_n = 1;
        end
      join
    end else begin
      sys_rst_n = 0;
      mc_rst_n = 0;
      ring_rst_n = 0;
      #20.0;
      checks_on = 1;
      hold(1000.0);
      sys_rst_n = 1;
      mc_rst_n = 1;
      ring_rst_n = 1;
    end
    hold(300.0);
    clock_checks = 1;
  endtask

  task automatic finish_run();
    traffic_on = 0;
    board.final_check();
    $display("FIGURE rate_switches %0d", rate_switches);
    $display("FIGURE mc_clk_out_shortest_high_ns %0.3f", shortest_high);
    $display("FIGURE mc_clk_out_shortest_low_ns %0.3f", shortest_low);
    $display("FIGURE bursts_accepted %0d", board.bursts_accepted);
    $display("FIGURE lines_accepted %0d", board.lines_accepted);
    $display("FIGURE lines_issued %0d", board.lines_issued);
    $display("FIGURE lines_lost_to_resets %0d", board.lines_lost);
    $display("FIGURE tags_lost_to_resets %0d", board.tags_lost);
    $display("FIGURE refresh_late_worst_cycles %0d", refresh_late_worst());
    if (error_count > error_limit) $display("%0d further failures not shown", error_count - error_limit);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d failures)", error_count);
    $finish;
  endtask

  task automatic end_run(bit ready = 1);
    traffic_on = 0;
    set_sinks(SINK_READY);
    auto_credit = 1;
    wait_settled("end of run");
    hold(1000.0);
    read_counters();
    check_register(REGISTER_RATE_STATUS, {13'h0, ready, 1'b0, observed_rate[0]});
    finish_run();
  endtask

  function automatic longint refresh_worst();
    longint worst;
    worst = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (refresh_gap[channel] > worst) worst = refresh_gap[channel];
    end
    return worst;
  endfunction

  // the latest REFRESH past one t_refi after the one before, over all channels and ranks
  function automatic longint refresh_late_worst();
    longint worst;
    worst = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (refresh_late[channel] > worst) worst = refresh_late[channel];
    end
    return worst;
  endfunction

  // idle-channel latency: one read alone at a channel with every bank closed and no refresh near
  task automatic idle_round();
    realtime limit;
    int order [$];
    int channel;
    burst_t request;
    limit = $realtime + 40000.0;
    while ((channel_precharged != '1 || channel_quiet != '1 || !settled()) && $realtime < limit) @(negedge sys_clk);
    for (int index = 0; index < CHANNELS; index++) order.push_back(index);
    order.shuffle();
    for (int index = 0; index < CHANNELS; index++) begin
      channel = order[index];
      if (!channel_precharged[channel] || !channel_quiet[channel] || board.channel_count(channel) != 0) begin
        board.idle_left_out++;
        continue;
      end
      request = make_burst(0, line_address(channel, 1'($urandom_range(1, 0)), int'($urandom_range(7, 0)),
                                           int'($urandom_range(16383, 0)), int'($urandom_range(127, 0))),
                           3, 4, BURST_INCR, int'($urandom_range(255, 0)));
      send(request, 1);
      hold(real'($urandom_range(400, 20)) + real'($urandom_range(999, 0)) / 1000.0);
    end
    wait_settled("idle requests");
  endtask

  // row-hit streams built up behind stopped tag sinks, then drained at full rate
  task automatic hit_stream(bit write, int rank, int bank_a, int bank_b, int row);
    set_sinks(SINK_STOPPED);
    for (int page = 0; page < 8; page++) begin
      send(make_burst(write, line_address(0, rank[0], (page % 2 == 1) ? bank_b : bank_a, row, page * 16), 255, 4,
                      BURST_INCR, page));
    end
    wait_sent();
    hold(3000.0);
    board.start_segments();
    set_sinks(SINK_READY);
    wait_settled("hit stream");
    board.stop_segments();
  endtask

  // one-bank hit stream with single lines for a second bank in between
  task automatic trickle_stream(int rank, int bank_a, int bank_b, int row);
    set_sinks(SINK_STOPPED);
    for (int page = 0; page < 7; page++) begin
      send(make_burst(0, line_address(0, rank[0], bank_a, row, page * 16), 255, 4, BURST_INCR, page));
      for (int channel = 0; channel < CHANNELS; channel++) begin
        send(make_burst(0, line_address(channel, rank[0], bank_b, row, page), 0, 4, BURST_INCR, 64 + page));
      end
    end
    wait_sent();
    hold(3000.0);
    board.start_segments();
    set_sinks(SINK_READY);
    wait_settled("trickle stream");
    board.stop_segments();
  endtask

  task automatic sustained_mix();
    set_sinks(SINK_STOPPED);
    for (int count = 0; count < 24; count++) send(random_burst(1'($urandom_range(1, 0))));
    wait_sent();
    hold(3000.0);
    board.start_window();
    set_sinks(SINK_READY);
    wait_settled("sustained mix");
    $display("FIGURE sustained_columns_per_100_cycles_%s %0.2f", observed_rate ? "fast" : "slow", board.stop_window());
  endtask

  // row, column and id corners in every bank
  task automatic corner_rows();
    set_sinks(SINK_READY);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int rank = 0; rank < RANKS; rank++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          send(make_burst(0, line_address(channel, rank[0], bank, 16383, 127), 0, 4, BURST_INCR, 255));
          send(make_burst(1, line_address(channel, rank[0], bank, 0, 0), 0, 4, BURST_INCR, 0));
        end
      end
    end
    wait_settled("corner rows");
  endtask

  // INCR bursts that start off their size end at the start aligned to the size plus their bytes
  // (AMBA AXI4, section A3.4.1), so each gives exactly the line requests of the lines it covers
  task automatic unaligned_bursts();
    burst_t requests [$];
    logic [ADDR_BITS-7:0] lines [64];
    int tags_before [$];
    int count;
    set_sinks(SINK_READY);
    wait_settled("before the unaligned bursts");
    requests.push_back(make_burst(1, 'h038, 0, 4, BURST_INCR, 'he1));
    requests.push_back(make_burst(0, 'h3800c2, 15, 2, BURST_INCR, 'he2));
    requests.push_back(make_burst(0, line_address(3, 1, 3, 77, 15) | 'h38, 0, 4, BURST_INCR, 'he3));
    requests.push_back(make_burst(1, line_address(2, 0, 5, 78, 9) | 'h38, 4, 4, BURST_INCR, 'he4));
    requests.push_back(make_burst(0, line_address(1, 1, 6, 79, 4) | 'h3f, 3, 1, BURST_INCR, 'he5));
    foreach (requests[index]) begin
      tags_before.push_back(board.id_tags[requests[index].id]);
      send(requests[index]);
    end
    wait_settled("unaligned bursts");
    foreach (requests[index]) begin
      count = burst_lines(requests[index], lines);
      if (board.id_tags[requests[index].id] - tags_before[index] != count) begin
        fail($sformatf("AMBA AXI4 A3.4.1: INCR burst at 0x%09h, size %0d, len %0d covers %0d line(s) up to 0x%09h, and %0d line requests came out",
                       requests[index].address, requests[index].size, requests[index].length, count,
                       ((requests[index].address & ~((ADDR_BITS)'((1 << requests[index].size) - 1))) +
                        ((requests[index].length + 1) << requests[index].size) - 1),
                       board.id_tags[requests[index].id] - tags_before[index]));
      end
    end
  endtask

  // full bank queues and request FIFOs behind stopped tag sinks
  task automatic fill_fifos();
    set_sinks(SINK_STOPPED);
    for (int count = 0; count < 20; count++) begin
      send(make_burst(count % 2, line_address(0, 1, 3, 700 + count / 8, (count % 8) * 16), 255, 4, BURST_INCR, 40 + count));
    end
    hold(16000.0);
    if (read_jobs.size() + write_jobs.size() == 0 && !axi_arvalid && !axi_awvalid) begin
      fail("full FIFOs: every burst was accepted while the tag sinks were stopped");
    end
    set_sinks(SINK_READY);
    wait_settled("full FIFOs");
  endtask

  // the signed-off power is that of mode fast, so the run must give most of its controller cycles at the fast rate
  task automatic fast_mix(realtime end_at);
    set_sinks(SINK_READY);
    while ($realtime < end_at) begin
      for (int count = 0; count < 24; count++) send(random_burst(1'($urandom_range(1, 0))));
      wait_settled("fast mix");
    end
  endtask

  task automatic run_workload();
    realtime fast_from;
    start_run();
    wait_ready("workload");
    row_pool_size = 3;
    column_pool = 128;
    idle_round();
    change_rate(1, "workload");
    fast_from = $realtime;
    $display("FIGURE workload_fast_from_ns %0d", $rtoi(fast_from) + 1);
    idle_round();
    idle_round();
    hit_stream(0, 0, 1, 1, 100);
    hit_stream(1, 1, 6, 6, 200);
    hit_stream(0, 0, 2, 3, 300);
    hit_stream(1, 1, 4, 5, 400);
    trickle_stream(0, 6, 7, 500);
    sustained_mix();
    $display("FIGURE hit_columns_per_100_cycles %0.2f", board.hit_rate());
    $display("FIGURE hit_columns_left_out %0d", board.left_out_columns);
    $display("FIGURE hit_segments_split_by_refresh %0d", board.refresh_breaks);
    $display("FIGURE idle_activate_mc_cycles %0d", board.idle_worst);
    $display("FIGURE idle_activate_samples %0d", board.idle_samples);
    $display("FIGURE idle_requests_left_out %0d", board.idle_left_out);
    if (board.hit_rate() < 50.0) fail($sformatf("row-hit column rate %0.2f per 100 cycles, below 50", board.hit_rate()));
    if (board.idle_samples < 6) fail($sformatf("only %0d idle-channel latency samples", board.idle_samples));
    if (board.idle_worst > 12) fail($sformatf("idle-channel ACTIVATE after %0d controller cycles, above 12", board.idle_worst));
    read_counters();
    corner_rows();
    unaligned_bursts();
    fill_fifos();
    fast_mix(2.2 * fast_from);

    // a controller reset on mc_fast in its high phase
    wait_settled("workload before mc_rst_n");
    read_counters();
    $display("FIGURE workload_fast_to_ns %0d", $rtoi($realtime));
    send(random_burst(0));
    hold(20.0);
    reset_in_phase(1, 0);
    hold(2000.0);
    end_run(0);
  endtask

  // stricter fast set written over the ring, so a controller that keeps its own set shows
  function automatic timing_t strict_fast_set();
    timing_t set;
    set = TIMING_FAST_DEFAULT;
    set.cas_latency = 3'd6;
    set.write_recovery = 3'd6;
    set.t_rcd = 4'd4;
    set.t_rp = 4'd4;
    set.t_ras = 5'd9;
    set.t_rc = 5'd13;
    set.t_rrd = 4'd3;
    set.t_faw = 5'd10;
    set.t_wr = 4'd9;
    set.t_wtr = 4'd7;
    set.t_rtw = 4'd5;
    set.t_rtp = 4'd4;
    set.t_rfc = 7'd22;
    set.t_refi = 12'd1000;
    set.t_xsr = 8'd120;
    set.t_mrd = 3'd2;
    set.t_rtr = 3'd4;
    return set;
  endfunction

  function automatic timing_t strict_slow_set();
    timing_t set;
    set = TIMING_SLOW_DEFAULT;
    set.cas_latency = 3'd4;
    set.write_recovery = 3'd4;
    set.t_rcd = 4'd3;
    set.t_rp = 4'd3;
    set.t_ras = 5'd6;
    set.t_rc = 5'd8;
    set.t_rrd = 4'd2;
    set.t_faw = 5'd5;
    set.t_wr = 4'd6;
    set.t_wtr = 4'd5;
    set.t_rtw = 4'd4;
    set.t_rtp = 4'd3;
    set.t_rfc = 7'd15;
    set.t_refi = 12'd700;
    set.t_xsr = 8'd110;
    set.t_mrd = 3'd2;
    set.t_rtr = 3'd4;
    return set;
  endfunction

  task automatic write_set(int base, timing_t set);
    for (int index = 0; index < SET_FIELDS; index++) ring_write(base + index, timing_field(set, index));
    for (int index = 0; index < SET_FIELDS; index++) check_register(base + index, timing_field(set, index));
  endtask

  // controller reset asserted while each source is in the given phase (-1 for either)
  task automatic reset_in_phase(int fast_high, int slow_high);
    realtime limit;
    limit = $realtime + 2000.0;
    do begin
      #(real'($urandom_range(2999, 1)) / 1000.0);
    end while (((fast_high >= 0 && mc_fast_clk != fast_high[0]) || (slow_high >= 0 && mc_slow_clk != slow_high[0])) &&
               $realtime < limit);
    reset_controller();
  endtask

  // shortest phase at mc_clk_out after the first mc_fast edge if a reset at reset_at let the mux close
  // mc_fast at its next falling edge and open mc_slow at its own next falling edge, before mc_fast had closed
  function automatic realtime overlap_phase(realtime first_edge, realtime reset_at);
    realtime fast_close;
    realtime slow_open;
    realtime starts [$];
    realtime ends [$];
    realtime high_from;
    realtime high_to;
    realtime shortest;
    int order [$];
    fast_close = first_edge + FAST_HIGH;
    while (fast_close <= reset_at) fast_close += FAST_PERIOD;
    slow_open = slow_rise_at + SLOW_PERIOD / 2;
    while (slow_open <= reset_at) slow_open += SLOW_PERIOD;
    if (slow_open >= fast_close) return SLOW_PERIOD / 2;

    // mc_fast pulses up to its close, then mc_slow pulses
    for (realtime rise = first_edge; rise + FAST_HIGH <= fast_close + 0.0005; rise += FAST_PERIOD) begin
      starts.push_back(rise);
      ends.push_back(rise + FAST_HIGH);
    end
    for (int pulse = 0; pulse < 3; pulse++) begin
      starts.push_back(slow_open + SLOW_PERIOD / 2 + pulse * SLOW_PERIOD);
      ends.push_back(slow_open + SLOW_PERIOD + pulse * SLOW_PERIOD);
    end
    foreach (starts[index]) order.push_back(index);
    order.sort() with (starts[item]);

    // merge into high phases and measure them and the low phases between
    shortest = SLOW_PERIOD;
    high_from = starts[order[0]];
    high_to = ends[order[0]];
    for (int index = 1; index < order.size(); index++) begin
      if (starts[order[index]] <= high_to + 0.0005) begin
        if (ends[order[index]] > high_to) high_to = ends[order[index]];
      end else begin
        if (high_to - high_from < shortest) shortest = high_to - high_from;
        if (starts[order[index]] - high_to < shortest) shortest = starts[order[index]] - high_to;
        high_from = starts[order[index]];
        high_to = ends[order[index]];
      end
    end
    return shortest;
  endfunction

  // mc_rst_n just after the first mc_fast edge of a change reaches mc_clk_out, at a time where a mux that
  // opened mc_slow before closing mc_fast would leave a phase under half the mc_fast period, and within one
  // mc_slow period of the mc_fast enable, so that two mc_slow edges cannot have sampled it yet. only some
  // alignments of the sources offer such a time, so a change without one is completed and tried again.
  task automatic handover_reset(string what);
    realtime first_edge;
    realtime reset_at;
    realtime candidate;
    realtime predicted;
    realtime limit;
    bit written;
    for (int attempt = 0; attempt < 12; attempt++) begin
      if (observed_rate != 0) change_rate(0, what);

      // a ring_clk period is five mc_slow periods, so a random wait of up to eight of them moves the
      // change through every alignment of mc_slow with the 80 ns pattern of the two sources
      hold(real'($urandom_range(7, 0)) * RING_PERIOD);
      captured_timing[1] = board.timing_set(1);
      requested_rate = 1;
      written = 0;
      fork
        begin
          ring_write(REGISTER_RATE_CONTROL, 16'h0001);
          written = 1;
        end
      join_none
      limit = $realtime + 20000.0;
      first_edge = 0.0;
      while (first_edge == 0.0 && $realtime < limit) begin
        @(posedge mc_clk_out);
        #0.001;
        if ($realtime - fast_rise_at < 0.002 && $realtime - slow_rise_at > 0.002) first_edge = fast_rise_at;
      end
      if (first_edge == 0.0) begin
        fail($sformatf("%s: no mc_fast edge at mc_clk_out within 20 us of the RATE_CONTROL write", what));
        return;
      end
      wait (written);
      reset_at = 0.0;
      predicted = SHORTEST_PHASE;
      for (candidate = first_edge + 0.05; candidate < first_edge - FAST_LOW + SLOW_PERIOD; candidate += 0.05) begin
        if (candidate > $realtime && overlap_phase(first_edge, candidate) < predicted) begin
          predicted = overlap_phase(first_edge, candidate);
          reset_at = candidate;
        end
      end
      if (reset_at > 0.0) begin
        #(reset_at - $realtime);
        $display("%s: mc_rst_n %0.3f ns after the first mc_fast edge at mc_clk_out (attempt %0d)", what,
                 reset_at - first_edge, attempt);
        reset_controller();
        return;
      end
      wait_rate(1, what);
    end
    fail($sformatf("%s: no alignment of mc_fast and mc_slow in 12 changes that a reset could test", what));
  endtask

  task automatic run_rate_switch();
    bit target;
    int keep;
    start_run();
    wait_ready("rate_switch");
    set_sinks(SINK_RANDOM);
    row_pool_size = 2;
    column_pool = 16;
    traffic_on = 1;
    target = 1;
    for (int change = 0; change < 41; change++) begin
      hold(real'($urandom_range(1500, 400)) + real'($urandom_range(9999, 0)) / 1000.0);
      if (change == 12) write_set(REGISTER_TIMING_FAST, strict_fast_set());
      if (change == 14) write_set(REGISTER_TIMING_SLOW, strict_slow_set());
      if (change == 30) write_set(REGISTER_TIMING_FAST, TIMING_FAST_DEFAULT);
      keep = KEEP_NONE;
      if (change == 21) keep = KEEP_OTHER;
      if (change == 33) keep = KEEP_SAME;
      change_rate(target, $sformatf("rate change %0d", change), keep);
      target = observed_rate == 0;
    end

    // a controller reset in the handover to mc_fast, then resets on mc_slow in both phases
    traffic_on = 0;
    set_sinks(SINK_READY);
    wait_settled("rate_switch traffic");
    read_counters();
    send(random_burst(0));
    hold(20.0);
    handover_reset("reset in the handover to mc_fast");
    hold(real'($urandom_range(1500, 500)));
    read_disagreements("the reset in the handover");
    reset_in_phase(-1, 1);
    hold(real'($urandom_range(1500, 500)));
    read_disagreements("the reset on mc_slow high");
    reset_in_phase(-1, 0);
    hold(2000.0);
    end_run(0);
  endtask

  task automatic run_resets();
    logic [15:0] value;
    burst_t request;

    // all three at their minimum lengths from the start state, with a read waiting as they end
    start_run(1);
    read_disagreements("power-up");

    // mc_rst_n in each cycle of a FIFO transfer, while initialization restarts anyway
    for (int delay = 0; delay < 12; delay++) begin
      request = make_burst(delay % 2, line_address(delay % 4, 0, 6, 30 + delay, delay), 0, 4, BURST_INCR, 140 + delay);
      send(request);
      wait_sent();
      @(posedge sys_clk);
      hold(20.0 + delay * SLOW_PERIOD + real'($urandom_range(9000, 500)) / 1000.0);
      reset_controller();
      read_disagreements($sformatf("mc_rst_n %0d in a FIFO transfer", delay));
    end
    set_sinks(SINK_RANDOM);
    row_pool_size = 2;
    column_pool = 8;
    traffic_on = 1;

    // sys_rst_n alone, with an access waiting as it ends
    hold(3000.0 + real'($urandom_range(9999, 0)) / 1000.0);
    reset_front_end();
    send(random_burst(0), 0, 0, 1);
    hold(3000.0);

    // ring_rst_n alone in mid-frame, then a frame in the first cycle after it
    fork
      ring_read(REGISTER_TIMING_FAST + 3, value);
      begin
        hold(70.0 + real'($urandom_range(50, 0)));
        reset_ring();
      end
    join
    @(negedge ring_clk);
    ring_uncertain = 1;
    ring_write(REGISTER_TIMING_FAST + 12, 16'd19);
    hold(4 * RING_PERIOD);
    ring_read(REGISTER_TIMING_FAST + 12, value);
    ring_uncertain = 0;
    if (value != 16'd19 && value != 16'(TIMING_FAST_DEFAULT.t_rfc)) begin
      fail($sformatf("t_rfc of the fast set reads %0d after a write at the end of ring_rst_n", value));
    end
    board.write_register(REGISTER_TIMING_FAST + 12, value);
    ring_write(REGISTER_TIMING_FAST + 12, 16'(TIMING_FAST_DEFAULT.t_rfc));

    // short frame, a frame for another node, back-to-back frames, read-only and unmapped registers
    ring_frame(RING_NODE_ADDRESS, 1, 7'(REGISTER_TIMING_FAST + 4), 16'd11, value, 3);
    ring_frame(8'h12, 1, 7'(REGISTER_TIMING_FAST + 4), 16'd12, value);
    ring_frame(8'h12, 0, 7'(REGISTER_TIMING_FAST + 4), 16'h5aa5, value);
    check_register(REGISTER_TIMING_FAST + 4, 16'(TIMING_FAST_DEFAULT.t_ras));
    check_register('h7f, 16'h0);
    ring_write('h7f, 16'h1234);
    ring_write(REGISTER_RATE_STATUS, 16'h0007);
    ring_write(REGISTER_COUNTERS + 1, 16'h0005);
    check_register('h7f, 16'h0);
    check_register(REGISTER_COUNTERS + 1, 16'h0);
    ring_pair(REGISTER_TIMING_FAST + 4, 16'd8, REGISTER_TIMING_FAST + 11, 16'd5);
    check_register(REGISTER_TIMING_FAST + 4, 16'd8);
    check_register(REGISTER_TIMING_FAST + 11, 16'd5);
    ring_write(REGISTER_TIMING_FAST + 4, 16'(TIMING_FAST_DEFAULT.t_ras));
    ring_write(REGISTER_TIMING_FAST + 11, 16'(TIMING_FAST_DEFAULT.t_rtp));

    // mc_rst_n alone while traffic waits for initialization, with an access as it ends
    read_counters();
    hold(real'($urandom_range(9999, 0)) / 1000.0);
    reset_controller();
    send(random_burst(0), 0, 0, 1);
    hold(3000.0);
    traffic_on = 0;

    // a change asked for during initialization starts once every channel is ready
    ring_write(REGISTER_RATE_CONTROL, 16'h0001);
    captured_timing[1] = board.timing_set(1);
    requested_rate = 1;
    wait_ready("resets after mc_rst_n");
    wait_rate(1, "change written during initialization", 1);
    set_sinks(SINK_READY);
    wait_settled("resets after initialization");

    // sys_rst_n in each cycle of a FIFO transfer, empty and behind a full bank queue
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        set_sinks(SINK_STOPPED);
        for (int count = 0; count < 40; count++) send(make_burst(0, line_address(1, 0, 2, 77, count), 3, 4, BURST_INCR, count));
        wait_sent();
        hold(1500.0);
      end
      for (int delay = 0; delay < 12; delay++) begin
        request = make_burst(delay % 2, line_address(1, 1, 5, 40 + delay, delay), 0, 4, BURST_INCR, 100 + delay);
        send(request);
        wait_sent();
        @(posedge sys_clk);
        hold(delay * SYS_PERIOD + real'($urandom_range(9000, 500)) / 1000.0);
        reset_front_end();
        hold(700.0);
      end
      set_sinks(SINK_READY);
      hold(2000.0);
    end

    // sys_rst_n with the controller clocks held, so lines accepted after it wait through the flush handshake
    wait_settled("resets before the held clocks");
    clock_checks = 0;
    controller_clocks_held = 1;
    hold(50.0);
    reset_front_end();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      send(make_burst(channel % 2, line_address(channel, 0, 2, 90, channel), 0, 4, BURST_INCR, 150 + channel), 0, 0, 1);
    end
    hold(600.0);
    controller_clocks_held = 0;
    hold(500.0);
    clock_checks = 1;
    wait_settled("sys_rst_n with the controller clocks held");

    // ring_rst_n in each cycle of the rate-change handshake, which may or may not complete the change
    requested_rate = -1;
    for (int delay = 0; delay < 6; delay++) begin
      fork
        ring_write(REGISTER_RATE_CONTROL, {15'h0, observed_rate == 0});
        begin
          hold(3 * RING_PERIOD + delay * RING_PERIOD + real'($urandom_range(40000, 1000)) / 1000.0);
          reset_ring();
        end
      join
      captured_timing[1] = TIMING_FAST_DEFAULT;
      wait_rate_idle("ring_rst_n in the rate handshake");
    end
    requested_rate = observed_rate;
    set_sinks(SINK_RANDOM);
    traffic_on = 1;
    hold(3000.0);
    traffic_on = 0;
    set_sinks(SINK_READY);
    wait_settled("resets before the reset in test mode");
    read_counters();
    check_register(REGISTER_RATE_STATUS, {13'h0, 1'b1, 1'b0, observed_rate[0]});
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int bank = 0; bank < 2 * BANKS; bank++) begin
        send(make_burst(0, line_address(channel, bank / BANKS, bank % BANKS, 7 + channel, bank), 0, 4, BURST_INCR, 160 + bank));
      end
    end
    wait_settled("open rows before the reset in test mode");

    // channel 1 writes behind a full tag FIFO. the AXI masters stay idle from here, because the front end
    // sees no sys_clk edge in test mode.
    set_sinks(SINK_STOPPED);
    for (int column = 0; column < 8; column++) begin
      send(make_burst(1, line_address(1, 0, 0, 7 + 1, 16 + column), 0, 4, BURST_INCR, 180 + column));
    end
    wait_sent();
    auto_credit = 0;
    credit_plan = 0;
    hold(1000.0);
    set_sinks(SINK_READY);
    reset_in_test_mode();
    end_run(0);
  endtask

  // mc_rst_n in test mode with scan_clk held clears each register through its reset pin alone. a copy
  // register without a reset differs from its copies only until the first scan_clk edge loads the vote,
  // and the disagreement count starts one edge later, so the count never shows it. the monitors are off
  // meanwhile, because mc_clk_out runs on scan_clk and the DDR2 checker never sees the reset.
  task automatic reset_in_test_mode();
    realtime limit;

    // stop just after a WRITE on channel 1
    limit = $realtime + 5000.0;
    do begin
      @(posedge mc_clk_out);
      #0.5;
    end while (!(dfi1_cs_n_p0 != 2'b11 && dfi1_ras_n_p0 && !dfi1_cas_n_p0 && !dfi1_we_n_p0) && $realtime < limit);
    if ($realtime >= limit) fail("no WRITE on channel 1 ahead of the reset in test mode");
    checks_on = 0;
    clock_checks = 0;
    test_mode = 1;
    hold(100.0);
    mc_rst_n = 0;
    controller_reset_effects();
    hold(MC_RESET_CYCLES * SLOW_PERIOD);
    mc_rst_n = 1;
    hold(100.0);
    repeat (4) begin
      scan_clk = 1;
      hold(20.0);
      scan_clk = 0;
      hold(20.0);
    end
    test_mode = 0;
    hold(2000.0);
    read_counters();
    fork
      begin
        #1.0;
        checks_on = 1;
      end
    join_none
    reset_controller();
    hold(1000.0);
    clock_checks = 1;
  endtask

  // the three resets in test mode from the start state, with scan_clk held and no clock edge before them.
  // they start high, so that the simulation sees the edge that applies them.
  // a copy register without a reset keeps its start value while the other two clear, but the first
  // scan_clk edge loads the vote one edge before the disagreement count starts, so only a copy that still
  // differs after that edge, such as one with a stuck register or voter, is counted. only that count is
  // read, because the FIFO read sides take their reset at a clock edge and may pass a word of their start
  // state.
  task automatic reset_start_in_test_mode();
    logic [15:0] value;
    sys_rst_n = 0;
    mc_rst_n = 0;
    ring_rst_n = 0;
    hold(RING_RESET_CYCLES * RING_PERIOD);
    sys_rst_n = 1;
    mc_rst_n = 1;
    ring_rst_n = 1;
    hold(100.0);
    repeat (4) begin
      scan_clk = 1;
      hold(20.0);
      scan_clk = 0;
      hold(20.0);
    end
    test_mode = 0;
    hold(2000.0);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      ring_read(REGISTER_COUNTERS + 4 * channel, value);
      if (value != 16'h0) fail($sformatf("channel %0d disagreement count is %0d after the reset from the start state", channel, value));
    end
  endtask

  task automatic wait_rate_idle(string what);
    logic [15:0] status;
    realtime limit;
    limit = $realtime + 30000.0;
    do begin
      hold(500.0);
      ring_read(REGISTER_RATE_STATUS, status);
    end while ((status[1] || status[0] != observed_rate[0]) && $realtime < limit);
    if (status[1] || status[0] != observed_rate[0]) begin
      fail($sformatf("%s: RATE_STATUS 0x%04h with the clock on %s", what, status, observed_rate ? "mc_fast" : "mc_slow"));
    end
  endtask

  // a word with a double upset is dropped in the partition, so its request leaves the board and no command may
  // follow. a request word is told apart by its lower 32 bits.
  function automatic void drop_request(logic [31:0] low, logic [DATA_BITS-1:0] data, bit whole, string where);
    logic [DATA_BITS-1:0] fields;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      foreach (board.pending[channel][index]) begin
        fields = board.pending[channel][index].fields;
        if (whole ? fields == data : fields[31:0] == low) begin
          board.pending[channel].delete(index);
          expected_uncorrectable[channel]++;
          return;
        end
      end
    end
    fail($sformatf("upset words: the request of an uncorrectable word in the %s was issued", where));
  endfunction

  // upsets in stored words, each a single check bit or data bit or a pair of bits, in request words in the request
  // FIFO SRAMs and in queue words on their way to refill. a single upset must be corrected, counted once by its
  // decoder and issued as sent. a double upset must be counted and dropped.
  task automatic upset_words();
    logic [47:0] queue [$];
    logic [47:0] fifo [$];
    int singles;
    int doubles;
    fifo.push_back(48'(1) << 24);
    fifo.push_back(48'(1) << 37);
    fifo.push_back((48'(1) << 3) | (48'(1) << 17));
    queue.push_back(48'(1) << 0);
    queue.push_back((48'(1) << 5) | (48'(1) << 44));
    queue.push_back(48'(1) << 24);
    queue.push_back(48'(1) << 40);
    for (int index = 0; index < CHECK_BITS; index++) begin
      fifo.push_back(48'(1) << (DATA_BITS + index));
      queue.push_back(48'(1) << (DATA_BITS + index));
    end

    // then every other data bit once, so that each bit's correction is used at both decoders
    for (int index = 0; index < DATA_BITS; index++) begin
      if (index != 24 && index != 37) fifo.push_back(48'(1) << index);
      if (index != 0 && index != 24 && index != 40) queue.push_back(48'(1) << index);
    end
    singles = 0;
    doubles = 0;
    foreach (fifo[index]) begin
      if ($countones(fifo[index]) == 1) singles++;
      else doubles++;
    end
    foreach (queue[index]) begin
      if ($countones(queue[index]) == 1) singles++;
      else doubles++;
    end

    // the stopped sinks hold each bank's words in the queue SRAM until the sinks run again
    set_sinks(SINK_STOPPED);
    sram_upset_pkg::arm(queue, fifo);
    for (int page = 0; page < 4; page++) begin
      send(make_burst(page[0], line_address(0, 0, 3, 1500, page * 16), 255, 4, BURST_INCR, 90 + page));
    end
    wait_sent();
    hold(3000.0);
    if (sram_upset_pkg::fifo_dropped.size() + sram_upset_pkg::queue_dropped.size() != CHANNELS * doubles) begin
      fail($sformatf("upset words: %0d of %0d double upsets applied while the sinks were stopped",
                     sram_upset_pkg::fifo_dropped.size() + sram_upset_pkg::queue_dropped.size(), CHANNELS * doubles));
    end
    foreach (sram_upset_pkg::fifo_dropped[index]) begin
      drop_request(sram_upset_pkg::fifo_dropped[index], '0, 0, "request FIFO");
    end
    foreach (sram_upset_pkg::queue_dropped[index]) begin
      drop_request('0, sram_upset_pkg::queue_dropped[index][DATA_BITS-1:0], 1, "queue SRAM");
    end
    set_sinks(SINK_READY);
    wait_settled("upset words");
    if (sram_upset_pkg::fifo_high_applied != CHANNELS * fifo.size() ||
        sram_upset_pkg::fifo_low_applied != CHANNELS * fifo.size()) begin
      fail($sformatf("upset words: %0d and %0d of %0d request FIFO upsets applied", sram_upset_pkg::fifo_high_applied,
                     sram_upset_pkg::fifo_low_applied, CHANNELS * fifo.size()));
    end
    if (sram_upset_pkg::queue_applied != CHANNELS * queue.size()) begin
      fail($sformatf("upset words: %0d of %0d queue SRAM upsets applied", sram_upset_pkg::queue_applied,
                     CHANNELS * queue.size()));
    end
    sram_upset_pkg::disarm();
    for (int channel = 0; channel < CHANNELS; channel++) expected_corrected[channel] += 16'(singles);
    read_counters();
  endtask

  // bank 1 of channel 1 opens row 40 and its head misses to row 41. write hits on row 40 hold the head's
  // PRECHARGE until the head ages, and reads on bank 2, held behind the writes by t_wtr, fill the tag FIFO
  // once that PRECHARGE is out, so that the aged head's READ waits for the tag link, which then stalls for
  // ten refresh intervals. t_wr and t_rp of 15 leave the reads time to fill it, and t_xsr of 255 lets the
  // writes queue before the channel resumes.
  localparam int STALL_CHANNEL = 1;
  localparam int STALL_INTERVALS = 10;
  localparam int STALL_WRITES = 20;

  task automatic aged_head_stall();
    int precharges;
    int columns;
    int refreshes [RANKS];
    realtime limit;
    set_sinks(SINK_READY);
    wait_settled("before the aged head stall");
    ring_write(REGISTER_TIMING_FAST + 3, 16'd15);
    ring_write(REGISTER_TIMING_FAST + 8, 16'd15);
    ring_write(REGISTER_TIMING_FAST + 14, 16'd255);

    // credits for the writes ahead
    auto_credit = 0;
    credit_plan = STALL_WRITES;
    limit = $realtime + 2000.0;
    while (credits < STALL_WRITES && $realtime < limit) @(negedge sys_clk);

    precharges = board.bank_precharges[STALL_CHANNEL][0][1];
    columns = board.bank_columns[STALL_CHANNEL][0][1];
    fork
      change_rate(1, "aged head stall");

      // the two reads, then the writes, in self-refresh, and the reads on bank 2 once the channel resumes
      begin
        limit = $realtime + 20000.0;
        while (!channel_cke_low[STALL_CHANNEL] && $realtime < limit) @(negedge sys_clk);
        send(make_burst(0, line_address(STALL_CHANNEL, 0, 1, 40, 0), 0, 4, BURST_INCR, 1));
        send(make_burst(0, line_address(STALL_CHANNEL, 0, 1, 41, 0), 0, 4, BURST_INCR, 2));
        wait_sent();
        for (int column = 1; column <= STALL_WRITES; column++) begin
          send(make_burst(1, line_address(STALL_CHANNEL, 0, 1, 40, column), 0, 4, BURST_INCR, 16 + column));
        end
        limit = $realtime + 20000.0;
        while (board.bank_columns[STALL_CHANNEL][0][1] == columns && $realtime < limit) @(negedge sys_clk);
        for (int column = 0; column < 32; column++) begin
          send(make_burst(0, line_address(STALL_CHANNEL, 0, 2, 50, column), 0, 4, BURST_INCR, 64 + column));
        end
      end

      begin
        limit = $realtime + 40000.0;
        while (board.bank_precharges[STALL_CHANNEL][0][1] == precharges && $realtime < limit) @(negedge mc_clk_out);
        if (board.bank_precharges[STALL_CHANNEL][0][1] == precharges) begin
          fail("aged head stall: no PRECHARGE of bank 1 on channel 1 after the change");
        end
        sink_mode[STALL_CHANNEL] = SINK_STOPPED;
        refreshes = board.rank_refreshes[STALL_CHANNEL];
        hold(real'(STALL_INTERVALS) * real'(active_timing.t_refi) * board.controller_period);

        // a REFRESH needs no tag, so each rank is refreshed through the stall at least every two intervals
        for (int rank = 0; rank < RANKS; rank++) begin
          if (board.rank_refreshes[STALL_CHANNEL][rank] - refreshes[rank] < STALL_INTERVALS - 2) begin
            fail($sformatf("aged head stall: channel %0d rank %0d got %0d REFRESH in %0d refresh intervals with dp%0d_tag_ready low, at least %0d needed",
                           STALL_CHANNEL, rank, board.rank_refreshes[STALL_CHANNEL][rank] - refreshes[rank],
                           STALL_INTERVALS, STALL_CHANNEL, STALL_INTERVALS - 2));
          end
        end
        sink_mode[STALL_CHANNEL] = SINK_READY;
      end
    join
    auto_credit = 1;
    wait_settled("aged head stall");
  endtask

  task automatic run_traffic();
    int bank;
    int column;
    logic [ROW_BITS-1:0] row;
    realtime limit;
    int waits;
    reset_start_in_test_mode();
    start_run();
    wait_ready("traffic");

    // same-address reads and writes of every burst kind under tag stalls
    set_sinks(SINK_STRETCHES);
    row_pool_size = 2;
    column_pool = 2;
    traffic_write_percent = 50;
    traffic_on = 1;
    hold(15000.0);
    traffic_on = 0;
    set_sinks(SINK_RANDOM);
    wait_settled("ordering traffic");

    // a write to the line that a refill read is fetching, swept over the refill's cycles
    for (int delay = 0; delay < 16; delay++) begin
      set_sinks(SINK_STOPPED);
      for (int column_index = 0; column_index < 6; column_index++) begin
        send(make_burst(0, line_address(0, 0, 5, 500 + delay, column_index), 255, 4, BURST_FIXED, column_index));
      end
      for (int channel = 1; channel < CHANNELS; channel++) begin
        for (int column_index = 0; column_index < 6; column_index++) begin
          send(make_burst(0, line_address(channel, 1, 5, 500 + delay, column_index), 0, 4, BURST_INCR, 16 + column_index));
        end
      end
      wait_sent();
      hold(600.0);
      set_sinks(SINK_READY);
      hold(delay * SYS_PERIOD);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        send(make_burst(1, line_address(channel, channel != 0, 5, 500 + delay, 4 + delay % 2), 0, 4, BURST_INCR, 32), 0, 0, 1);
      end
      wait_settled("refill sweep");
    end

    // AW held for its credit while reads go on
    auto_credit = 0;
    send(make_burst(1, line_address(3, 0, 7, 60, 9), 0, 4, BURST_INCR, 77));
    for (int count = 0; count < 8; count++) send(make_burst(0, line_address(count % 4, 1, 7, 61, count), 0, 4, BURST_INCR, count));
    hold(3000.0);
    if (!axi_awvalid) fail("AW not presented in the credit test");
    if (read_jobs.size() > 0 || axi_arvalid) begin
      fail($sformatf("%0d AR bursts held back by an AW waiting for its credit", read_jobs.size() + (axi_arvalid ? 1 : 0)));
    end
    credit_plan = 1;
    hold(300.0);
    for (int count = 0; count < 6; count++) begin
      send(make_burst(1, line_address(count % 4, 0, 6, 62, count), 1, 4, BURST_INCR, 80 + count));
    end
    for (int count = 0; count < 6; count++) begin
      hold(500.0);
      credit_plan++;
    end
    auto_credit = 1;
    wait_settled("credit test");

    // 200 credits ahead of their AW bursts
    auto_credit = 0;
    credit_plan = 200;
    limit = $realtime + 10000.0;
    while (credits < 200 && $realtime < limit) @(negedge sys_clk);
    if (credits != 200) fail($sformatf("%0d write-burst credits held, expected 200", credits));
    for (int count = 0; count < 200; count++) begin
      send(make_burst(1, line_address(count % 4, count % 2, 1, 62, count % 128), 0, 4, BURST_INCR, count));
    end
    wait_sent();
    if (credits != 0) fail($sformatf("%0d write-burst credits left after their bursts", credits));
    auto_credit = 1;
    wait_settled("credits above 128");

    // single-line reads keep channel 0 bank 0 busy with hits, other banks get one request now and then
    set_sinks(SINK_READY);
    column = 0;
    bank = 1;
    waits = 0;
    limit = $realtime + 24000.0;
    while ($realtime < limit) begin
      if (read_jobs.size() < 6) begin
        send(make_burst(0, line_address(0, 0, 0, 33, column), 0, 4, BURST_FIXED, 1));
        column = (column + 1) % 128;
      end
      if (waits < 40 && $urandom_range(59, 0) == 0) begin
        row = 14'($urandom_range(16383, 1000));
        send(make_burst(0, line_address(0, 1'($urandom_range(1, 0)), bank, int'(row), 3), 0, 4, BURST_INCR, 200), 0, 1, 1);
        bank = bank == 7 ? 1 : bank + 1;
        waits++;
      end
      @(negedge sys_clk);
    end
    wait_settled("fairness stream");
    $display("FIGURE fairness_watched_requests %0d", board.watch_served);
    $display("FIGURE fairness_columns_waited_worst %0d", board.watch_worst);
    $display("FIGURE refresh_interval_worst_cycles %0d", refresh_worst());
    if (board.watch_served < 20) fail($sformatf("only %0d requests served beside the hit stream", board.watch_served));
    if (board.watch_worst > 130) begin
      fail($sformatf("a bank head waited %0d column commands behind a hit stream, bound 130", board.watch_worst));
    end

    // a request arriving during t_rfc, on each channel
    for (int channel = 0; channel < CHANNELS; channel++) begin
      int seen;
      seen = board.refreshes[channel];
      limit = $realtime + 20000.0;
      while (board.refreshes[channel] == seen && $realtime < limit) @(negedge sys_clk);
      if (board.refreshes[channel] == seen) fail($sformatf("channel %0d: no refresh in 20 us", channel));
      send(make_burst(0, line_address(channel, board.refresh_rank[channel], 4, 90, 1), 0, 4, BURST_INCR, 201), 0, 0, 1);
      wait_settled("request during t_rfc");
    end

    upset_words();

    // one channel at a time behind a stopped tag sink until its bank queue and FIFO are full, so that the
    // splitter waits at that channel's line slice with both of its entries taken
    for (int channel = 0; channel < CHANNELS; channel++) begin
      sink_mode[channel] = SINK_STOPPED;
      for (int count = 0; count < 320; count++) begin
        send(make_burst(0, line_address(channel, 1, 2, 41, count % 128), 0, 4, BURST_INCR, count));
      end
      hold(12000.0);
      if (read_jobs.size() == 0 && !axi_arvalid) begin
        fail($sformatf("channel %0d: every burst was accepted behind its stopped tag sink", channel));
      end
      sink_mode[channel] = SINK_READY;
      wait_settled("full line slice");
    end

    aged_head_stall();

    // the fast set back to its defaults for the next change
    ring_write(REGISTER_TIMING_FAST + 3, 16'(TIMING_FAST_DEFAULT.t_rp));
    ring_write(REGISTER_TIMING_FAST + 8, 16'(TIMING_FAST_DEFAULT.t_wr));
    ring_write(REGISTER_TIMING_FAST + 14, 16'(TIMING_FAST_DEFAULT.t_xsr));
    change_rate(0, "traffic after the aged head stall");

    // long tag stalls under random traffic, then a controller reset on mc_fast in its low phase
    column_pool = 16;
    set_sinks(SINK_STRETCHES);
    traffic_on = 1;
    hold(12000.0);
    change_rate(1, "traffic");
    hold(3000.0);
    traffic_on = 0;
    set_sinks(SINK_READY);
    wait_settled("traffic before mc_rst_n");
    read_counters();
    send(random_burst(1));
    hold(20.0);
    reset_in_phase(0, -1);
    hold(2000.0);
    end_run(0);
  endtask

  // watchdog
  initial begin
    realtime limit;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    limit = 6000000.0;
    #(limit);
    fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, limit));
    finish_run();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    sys_rst_n = test_name == "resets" || test_name == "traffic";
    mc_rst_n = test_name == "resets" || test_name == "traffic";
    ring_rst_n = test_name == "resets" || test_name == "traffic";
    test_mode = test_name == "traffic";
    scan_en = 0;
    scan_in = '0;
    checks_on = 0;
    clock_checks = 0;
    #1;
    $display("bafoussam_tb: test %s seed %0d", test_name, seed);
    case (test_name)
      "workload": run_workload();
      "rate_switch": run_rate_switch();
      "resets": run_resets();
      "traffic": run_traffic();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

endmodule
