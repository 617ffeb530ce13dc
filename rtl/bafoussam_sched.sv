module bafoussam_sched
  import bafoussam_pkg::*;
(
  // clocks, resets
  input  logic sys_clk,
  input  logic mc_fast_clk,
  input  logic mc_slow_clk,
  input  logic ring_clk,
  input  logic scan_clk,
  output logic mc_clk_out,
  input  logic sys_rst_n,
  input  logic mc_rst_n,
  input  logic ring_rst_n,

  // test
  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  // AXI AR
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [ADDR_BITS-1:0] axi_araddr,
  input  logic [ID_BITS-1:0] axi_arid,
  input  logic [7:0] axi_arlen,
  input  logic [2:0] axi_arsize,
  input  logic [1:0] axi_arburst,

  // AXI AW
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [ADDR_BITS-1:0] axi_awaddr,
  input  logic [ID_BITS-1:0] axi_awid,
  input  logic [7:0] axi_awlen,
  input  logic [2:0] axi_awsize,
  input  logic [1:0] axi_awburst,
  input  logic axi_wburst_done,

  // register ring
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,

  // data-path link, channel 0
  output logic dp0_tag_valid,
  input  logic dp0_tag_ready,
  output logic dp0_tag_write,
  output logic [ID_BITS-1:0] dp0_tag_id,
  output logic [LINE_BITS-1:0] dp0_tag_line,
  output logic dp0_tag_last,

  // data-path link, channel 1
  output logic dp1_tag_valid,
  input  logic dp1_tag_ready,
  output logic dp1_tag_write,
  output logic [ID_BITS-1:0] dp1_tag_id,
  output logic [LINE_BITS-1:0] dp1_tag_line,
  output logic dp1_tag_last,

  // data-path link, channel 2
  output logic dp2_tag_valid,
  input  logic dp2_tag_ready,
  output logic dp2_tag_write,
  output logic [ID_BITS-1:0] dp2_tag_id,
  output logic [LINE_BITS-1:0] dp2_tag_line,
  output logic dp2_tag_last,

  // data-path link, channel 3
  output logic dp3_tag_valid,
  input  logic dp3_tag_ready,
  output logic dp3_tag_write,
  output logic [ID_BITS-1:0] dp3_tag_id,
  output logic [LINE_BITS-1:0] dp3_tag_line,
  output logic dp3_tag_last,

  // DFI, channel 0
  output logic [DFI_ADDR_BITS-1:0] dfi0_address_p0,
  output logic [2:0] dfi0_bank_p0,
  output logic dfi0_ras_n_p0,
  output logic dfi0_cas_n_p0,
  output logic dfi0_we_n_p0,
  output logic [RANKS-1:0] dfi0_cs_n_p0,
  output logic [RANKS-1:0] dfi0_cke_p0,
  output logic [RANKS-1:0] dfi0_odt_p0,
  output logic [DFI_ADDR_BITS-1:0] dfi0_address_p1,
  output logic [2:0] dfi0_bank_p1,
  output logic dfi0_ras_n_p1,
  output logic dfi0_cas_n_p1,
  output logic dfi0_we_n_p1,
  output logic [RANKS-1:0] dfi0_cs_n_p1,
  output logic [RANKS-1:0] dfi0_cke_p1,
  output logic [RANKS-1:0] dfi0_odt_p1,

  // DFI, channel 1
  output logic [DFI_ADDR_BITS-1:0] dfi1_address_p0,
  output logic [2:0] dfi1_bank_p0,
  output logic dfi1_ras_n_p0,
  output logic dfi1_cas_n_p0,
  output logic dfi1_we_n_p0,
  output logic [RANKS-1:0] dfi1_cs_n_p0,
  output logic [RANKS-1:0] dfi1_cke_p0,
  output logic [RANKS-1:0] dfi1_odt_p0,
  output logic [DFI_ADDR_BITS-1:0] dfi1_address_p1,
  output logic [2:0] dfi1_bank_p1,
  output logic dfi1_ras_n_p1,
  output logic dfi1_cas_n_p1,
  output logic dfi1_we_n_p1,
  output logic [RANKS-1:0] dfi1_cs_n_p1,
  output logic [RANKS-1:0] dfi1_cke_p1,
  output logic [RANKS-1:0] dfi1_odt_p1,

  // DFI, channel 2
  output logic [DFI_ADDR_BITS-1:0] dfi2_address_p0,
  output logic [2:0] dfi2_bank_p0,
  output logic dfi2_ras_n_p0,
  output logic dfi2_cas_n_p0,
  output logic dfi2_we_n_p0,
  output logic [RANKS-1:0] dfi2_cs_n_p0,
  output logic [RANKS-1:0] dfi2_cke_p0,
  output logic [RANKS-1:0] dfi2_odt_p0,
  output logic [DFI_ADDR_BITS-1:0] dfi2_address_p1,
  output logic [2:0] dfi2_bank_p1,
  output logic dfi2_ras_n_p1,
  output logic dfi2_cas_n_p1,
  output logic dfi2_we_n_p1,
  output logic [RANKS-1:0] dfi2_cs_n_p1,
  output logic [RANKS-1:0] dfi2_cke_p1,
  output logic [RANKS-1:0] dfi2_odt_p1,

  // DFI, channel 3
  output logic [DFI_ADDR_BITS-1:0] dfi3_address_p0,
  output logic [2:0] dfi3_bank_p0,
  output logic dfi3_ras_n_p0,
  output logic dfi3_cas_n_p0,
  output logic dfi3_we_n_p0,
  output logic [RANKS-1:0] dfi3_cs_n_p0,
  output logic [RANKS-1:0] dfi3_cke_p0,
  output logic [RANKS-1:0] dfi3_odt_p0,
  output logic [DFI_ADDR_BITS-1:0] dfi3_address_p1,
  output logic [2:0] dfi3_bank_p1,
  output logic dfi3_ras_n_p1,
  output logic dfi3_cas_n_p1,
  output logic dfi3_we_n_p1,
  output logic [RANKS-1:0] dfi3_cs_n_p1,
  output logic [RANKS-1:0] dfi3_cke_p1,
  output logic [RANKS-1:0] dfi3_odt_p1
);

  logic sys_clk_root;
  logic ring_clk_root;
  logic fast_clk_root;
  logic slow_clk_root;
  logic switch_clk;
  logic mc_clk;
  logic [2:0] select_fast;
  logic [2:0] fast_enable;
  logic [2:0] slow_enable;
  logic [2:0] sys_async_rst_n;
  logic [2:0] sys_sync_reset;
  logic [2:0] mc_async_rst_n;
  logic [2:0] mc_sync_reset;
  logic sys_rst_voted_n;
  logic sys_reset_voted;
  logic mc_rst_voted_n;
  logic ring_rst_sync_n;
  logic [CHANNELS-1:0] line_valid;
  logic [CHANNELS-1:0] line_ready;
  logic [WORD_BITS-1:0] line_word;
  logic [CHANNELS-1:0] fifo_valid;
  logic [CHANNELS-1:0] fifo_ready;
  logic [WORD_BITS-1:0] fifo_word [CHANNELS];
  logic [CHANNELS-1:0] tag_valid;
  logic [CHANNELS-1:0] tag_ready;
  logic [15:0] tag_word [CHANNELS];
  logic [CHANNELS-1:0] req_valid;
  logic [CHANNELS-1:0] req_ready;
  logic [WORD_BITS-1:0] req_word [CHANNELS];
  logic [CHANNELS-1:0] sts_ready;
  logic [CHANNELS-1:0] sts_self_refresh;
  logic [15:0] sts_disagree_count [CHANNELS];
  logic [15:0] sts_corrected_count [CHANNELS];
  logic [15:0] sts_uncorrectable_count [CHANNELS];
  logic ctl_self_refresh;
  logic cfg_load;
  timing_t cfg;
  logic [3:0] scan_link [CHANNELS+1];
  logic [6:0] register_address;
  logic register_write;
  logic [15:0] register_write_data;
  logic [15:0] register_read_data;
  logic rate_request;
  logic rate_target;
  timing_t rate_set;
  logic [2:0] rate_ack;
  logic [2:0] rate_ack_sync;
  logic rate_ack_voted;
  logic current_rate;
  logic change_active;
  logic [CHANNELS*3*16-1:0] counters;
  logic [CHANNELS*3*16+2:0] status_source;
  logic [CHANNELS*3*16+2:0] status_ring;
  logic status_update;

  // test clock muxes
  clock_test_mux u_sys_clk_mux (
    .functional_clk(sys_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(sys_clk_root)
  );

  clock_test_mux u_ring_clk_mux (
    .functional_clk(ring_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(ring_clk_root)
  );

  clock_test_mux u_fast_clk_mux (
    .functional_clk(mc_fast_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(fast_clk_root)
  );

  clock_test_mux u_slow_clk_mux (
    .functional_clk(mc_slow_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(slow_clk_root)
  );

  // controller clock
  clock_switch u_clock_switch (
    .fast_clk(fast_clk_root),
    .slow_clk(slow_clk_root),
    .rst_n(mc_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .select_fast(select_fast),
    .clk_out(switch_clk),
    .fast_enable(fast_enable),
    .slow_enable(slow_enable)
  );

  assign mc_clk_out = switch_clk;

  clock_test_mux u_mc_clk_mux (
    .functional_clk(switch_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(mc_clk)
  );

  // resets
  domain_reset u_sys_reset_a (
    .clk(sys_clk_root),
    .rst_n(sys_rst_n),
    .test_mode(test_mode),
    .async_rst_n(sys_async_rst_n[0]),
    .sync_reset(sys_sync_reset[0])
  );

  domain_reset u_sys_reset_b (
    .clk(sys_clk_root),
    .rst_n(sys_rst_n),
    .test_mode(test_mode),
    .async_rst_n(sys_async_rst_n[1]),
    .sync_reset(sys_sync_reset[1])
  );

  domain_reset u_sys_reset_c (
    .clk(sys_clk_root),
    .rst_n(sys_rst_n),
    .test_mode(test_mode),
    .async_rst_n(sys_async_rst_n[2]),
    .sync_reset(sys_sync_reset[2])
  );

  domain_reset u_mc_reset_a (
    .clk(mc_clk),
    .rst_n(mc_rst_n),
    .test_mode(test_mode),
    .async_rst_n(mc_async_rst_n[0]),
    .sync_reset(mc_sync_reset[0])
  );

  domain_reset u_mc_reset_b (
    .clk(mc_clk),
    .rst_n(mc_rst_n),
    .test_mode(test_mode),
    .async_rst_n(mc_async_rst_n[1]),
    .sync_reset(mc_sync_reset[1])
  );

  domain_reset u_mc_reset_c (
    .clk(mc_clk),
    .rst_n(mc_rst_n),
    .test_mode(test_mode),
    .async_rst_n(mc_async_rst_n[2]),
    .sync_reset(mc_sync_reset[2])
  );

  reset_sync u_ring_reset (
    .clk(ring_clk_root),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(ring_rst_sync_n)
  );

  tmr_vote u_sys_reset_vote (
    .copy_a(sys_async_rst_n[0]),
    .copy_b(sys_async_rst_n[1]),
    .copy_c(sys_async_rst_n[2]),
    .majority(sys_rst_voted_n)
  );

  tmr_vote u_sys_hold_vote (
    .copy_a(sys_sync_reset[0]),
    .copy_b(sys_sync_reset[1]),
    .copy_c(sys_sync_reset[2]),
    .majority(sys_reset_voted)
  );

  tmr_vote u_mc_reset_vote (
    .copy_a(mc_async_rst_n[0]),
    .copy_b(mc_async_rst_n[1]),
    .copy_c(mc_async_rst_n[2]),
    .majority(mc_rst_voted_n)
  );

  // AXI front end
  axi_front u_front (
    .clk(sys_clk_root),
    .rst_n(sys_rst_voted_n),
    .enable(!sys_reset_voted),
    .scan_en(scan_en),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .araddr(axi_araddr),
    .arid(axi_arid),
    .arlen(axi_arlen),
    .arsize(axi_arsize),
    .arburst(axi_arburst),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .awaddr(axi_awaddr),
    .awid(axi_awid),
    .awlen(axi_awlen),
    .awsize(axi_awsize),
    .awburst(axi_awburst),
    .wburst_done(axi_wburst_done),
    .out_valid(line_valid),
    .out_ready(line_ready),
    .out_word(line_word)
  );

  // channel 0
  register_slice #(.WIDTH(WORD_BITS)) u_line_slice0 (
    .clk(sys_clk_root),
    .rst_n(sys_async_rst_n),
    .reset(3'b000),
    .scan_en(scan_en),
    .in_valid(line_valid[0]),
    .in_ready(line_ready[0]),
    .in_data(line_word),
    .out_valid(fifo_valid[0]),
    .out_ready(fifo_ready[0]),
    .out_data(fifo_word[0])
  );

  request_fifo u_fifo0 (
    .scan_en(scan_en),
    .write_clk(sys_clk_root),
    .write_rst_n(sys_async_rst_n),
    .write_reset(sys_sync_reset),
    .in_valid(fifo_valid[0]),
    .in_ready(fifo_ready[0]),
    .in_word(fifo_word[0]),
    .read_clk(mc_clk),
    .read_reset(mc_sync_reset),
    .req_valid(req_valid[0]),
    .req_ready(req_ready[0]),
    .req_word(req_word[0])
  );

  sched_channel u_channel0 (
    .clk(mc_clk),
    .rst_n(mc_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_link[0]),
    .scan_out(scan_link[1]),
    .req_valid(req_valid[0]),
    .req_ready(req_ready[0]),
    .req_word(req_word[0]),
    .cfg_load(cfg_load),
    .cfg_cas_latency(cfg.cas_latency),
    .cfg_write_recovery(cfg.write_recovery),
    .cfg_t_rcd(cfg.t_rcd),
    .cfg_t_rp(cfg.t_rp),
    .cfg_t_ras(cfg.t_ras),
    .cfg_t_rc(cfg.t_rc),
    .cfg_t_rrd(cfg.t_rrd),
    .cfg_t_faw(cfg.t_faw),
    .cfg_t_wr(cfg.t_wr),
    .cfg_t_wtr(cfg.t_wtr),
    .cfg_t_rtw(cfg.t_rtw),
    .cfg_t_rtp(cfg.t_rtp),
    .cfg_t_rfc(cfg.t_rfc),
    .cfg_t_refi(cfg.t_refi),
    .cfg_t_xsr(cfg.t_xsr),
    .cfg_t_mrd(cfg.t_mrd),
    .cfg_t_rtr(cfg.t_rtr),
    .ctl_self_refresh(ctl_self_refresh),
    .sts_ready(sts_ready[0]),
    .sts_self_refresh(sts_self_refresh[0]),
    .sts_disagree_count(sts_disagree_count[0]),
    .sts_corrected_count(sts_corrected_count[0]),
    .sts_uncorrectable_count(sts_uncorrectable_count[0]),
    .dp_tag_valid(tag_valid[0]),
    .dp_tag_ready(tag_ready[0]),
    .dp_tag_write(tag_word[0][15]),
    .dp_tag_id(tag_word[0][14:7]),
    .dp_tag_line(tag_word[0][6:1]),
    .dp_tag_last(tag_word[0][0]),
    .dfi_address_p0(dfi0_address_p0),
    .dfi_bank_p0(dfi0_bank_p0),
    .dfi_ras_n_p0(dfi0_ras_n_p0),
    .dfi_cas_n_p0(dfi0_cas_n_p0),
    .dfi_we_n_p0(dfi0_we_n_p0),
    .dfi_cs_n_p0(dfi0_cs_n_p0),
    .dfi_cke_p0(dfi0_cke_p0),
    .dfi_odt_p0(dfi0_odt_p0),
    .dfi_address_p1(dfi0_address_p1),
    .dfi_bank_p1(dfi0_bank_p1),
    .dfi_ras_n_p1(dfi0_ras_n_p1),
    .dfi_cas_n_p1(dfi0_cas_n_p1),
    .dfi_we_n_p1(dfi0_we_n_p1),
    .dfi_cs_n_p1(dfi0_cs_n_p1),
    .dfi_cke_p1(dfi0_cke_p1),
    .dfi_odt_p1(dfi0_odt_p1)
  );

  register_slice #(.WIDTH(16)) u_tag_slice0 (
    .clk(mc_clk),
    .rst_n(3'b111),
    .reset(mc_sync_reset),
    .scan_en(scan_en),
    .in_valid(tag_valid[0]),
    .in_ready(tag_ready[0]),
    .in_data(tag_word[0]),
    .out_valid(dp0_tag_valid),
    .out_ready(dp0_tag_ready),
    .out_data({dp0_tag_write, dp0_tag_id, dp0_tag_line, dp0_tag_last})
  );

  // channel 1
  register_slice #(.WIDTH(WORD_BITS)) u_line_slice1 (
    .clk(sys_clk_root),
    .rst_n(sys_async_rst_n),
    .reset(3'b000),
    .scan_en(scan_en),
    .in_valid(line_valid[1]),
    .in_ready(line_ready[1]),
    .in_data(line_word),
    .out_valid(fifo_valid[1]),
    .out_ready(fifo_ready[1]),
    .out_data(fifo_word[1])
  );

  request_fifo u_fifo1 (
    .scan_en(scan_en),
    .write_clk(sys_clk_root),
    .write_rst_n(sys_async_rst_n),
    .write_reset(sys_sync_reset),
    .in_valid(fifo_valid[1]),
    .in_ready(fifo_ready[1]),
    .in_word(fifo_word[1]),
    .read_clk(mc_clk),
    .read_reset(mc_sync_reset),
    .req_valid(req_valid[1]),
    .req_ready(req_ready[1]),
    .req_word(req_word[1])
  );

  sched_channel u_channel1 (
    .clk(mc_clk),
    .rst_n(mc_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_link[1]),
    .scan_out(scan_link[2]),
    .req_valid(req_valid[1]),
    .req_ready(req_ready[1]),
    .req_word(req_word[1]),
    .cfg_load(cfg_load),
    .cfg_cas_latency(cfg.cas_latency),
    .cfg_write_recovery(cfg.write_recovery),
    .cfg_t_rcd(cfg.t_rcd),
    .cfg_t_rp(cfg.t_rp),
    .cfg_t_ras(cfg.t_ras),
    .cfg_t_rc(cfg.t_rc),
    .cfg_t_rrd(cfg.t_rrd),
    .cfg_t_faw(cfg.t_faw),
    .cfg_t_wr(cfg.t_wr),
    .cfg_t_wtr(cfg.t_wtr),
    .cfg_t_rtw(cfg.t_rtw),
    .cfg_t_rtp(cfg.t_rtp),
    .cfg_t_rfc(cfg.t_rfc),
    .cfg_t_refi(cfg.t_refi),
    .cfg_t_xsr(cfg.t_xsr),
    .cfg_t_mrd(cfg.t_mrd),
    .cfg_t_rtr(cfg.t_rtr),
    .ctl_self_refresh(ctl_self_refresh),
    .sts_ready(sts_ready[1]),
    .sts_self_refresh(sts_self_refresh[1]),
    .sts_disagree_count(sts_disagree_count[1]),
    .sts_corrected_count(sts_corrected_count[1]),
    .sts_uncorrectable_count(sts_uncorrectable_count[1]),
    .dp_tag_valid(tag_valid[1]),
    .dp_tag_ready(tag_ready[1]),
    .dp_tag_write(tag_word[1][15]),
    .dp_tag_id(tag_word[1][14:7]),
    .dp_tag_line(tag_word[1][6:1]),
    .dp_tag_last(tag_word[1][0]),
    .dfi_address_p0(dfi1_address_p0),
    .dfi_bank_p0(dfi1_bank_p0),
    .dfi_ras_n_p0(dfi1_ras_n_p0),
    .dfi_cas_n_p0(dfi1_cas_n_p0),
    .dfi_we_n_p0(dfi1_we_n_p0),
    .dfi_cs_n_p0(dfi1_cs_n_p0),
    .dfi_cke_p0(dfi1_cke_p0),
    .dfi_odt_p0(dfi1_odt_p0),
    .dfi_address_p1(dfi1_address_p1),
    .dfi_bank_p1(dfi1_bank_p1),
    .dfi_ras_n_p1(dfi1_ras_n_p1),
    .dfi_cas_n_p1(dfi1_cas_n_p1),
    .dfi_we_n_p1(dfi1_we_n_p1),
    .dfi_cs_n_p1(dfi1_cs_n_p1),
    .dfi_cke_p1(dfi1_cke_p1),
    .dfi_odt_p1(dfi1_odt_p1)
  );

  register_slice #(.WIDTH(16)) u_tag_slice1 (
    .clk(mc_clk),
    .rst_n(3'b111),
    .reset(mc_sync_reset),
    .scan_en(scan_en),
    .in_valid(tag_valid[1]),
    .in_ready(tag_ready[1]),
    .in_data(tag_word[1]),
    .out_valid(dp1_tag_valid),
    .out_ready(dp1_tag_ready),
    .out_data({dp1_tag_write, dp1_tag_id, dp1_tag_line, dp1_tag_last})
  );

  // channel 2
  register_slice #(.WIDTH(WORD_BITS)) u_line_slice2 (
    .clk(sys_clk_root),
    .rst_n(sys_async_rst_n),
    .reset(3'b000),
    .scan_en(scan_en),
    .in_valid(line_valid[2]),
    .in_ready(line_ready[2]),
    .in_data(line_word),
    .out_valid(fifo_valid[2]),
    .out_ready(fifo_ready[2]),
    .out_data(fifo_word[2])
  );

  request_fifo u_fifo2 (
    .scan_en(scan_en),
    .write_clk(sys_clk_root),
    .write_rst_n(sys_async_rst_n),
    .write_reset(sys_sync_reset),
    .in_valid(fifo_valid[2]),
    .in_ready(fifo_ready[2]),
    .in_word(fifo_word[2]),
    .read_clk(mc_clk),
    .read_reset(mc_sync_reset),
    .req_valid(req_valid[2]),
    .req_ready(req_ready[2]),
    .req_word(req_word[2])
  );

  sched_channel u_channel2 (
    .clk(mc_clk),
    .rst_n(mc_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_link[2]),
    .scan_out(scan_link[3]),
    .req_valid(req_valid[2]),
    .req_ready(req_ready[2]),
    .req_word(req_word[2]),
    .cfg_load(cfg_load),
    .cfg_cas_latency(cfg.cas_latency),
    .cfg_write_recovery(cfg.write_recovery),
    .cfg_t_rcd(cfg.t_rcd),
    .cfg_t_rp(cfg.t_rp),
    .cfg_t_ras(cfg.t_ras),
    .cfg_t_rc(cfg.t_rc),
    .cfg_t_rrd(cfg.t_rrd),
    .cfg_t_faw(cfg.t_faw),
    .cfg_t_wr(cfg.t_wr),
    .cfg_t_wtr(cfg.t_wtr),
    .cfg_t_rtw(cfg.t_rtw),
    .cfg_t_rtp(cfg.t_rtp),
    .cfg_t_rfc(cfg.t_rfc),
    .cfg_t_refi(cfg.t_refi),
    .cfg_t_xsr(cfg.t_xsr),
    .cfg_t_mrd(cfg.t_mrd),
    .cfg_t_rtr(cfg.t_rtr),
    .ctl_self_refresh(ctl_self_refresh),
    .sts_ready(sts_ready[2]),
    .sts_self_refresh(sts_self_refresh[2]),
    .sts_disagree_count(sts_disagree_count[2]),
    .sts_corrected_count(sts_corrected_count[2]),
    .sts_uncorrectable_count(sts_uncorrectable_count[2]),
    .dp_tag_valid(tag_valid[2]),
    .dp_tag_ready(tag_ready[2]),
    .dp_tag_write(tag_word[2][15]),
    .dp_tag_id(tag_word[2][14:7]),
    .dp_tag_line(tag_word[2][6:1]),
    .dp_tag_last(tag_word[2][0]),
    .dfi_address_p0(dfi2_address_p0),
    .dfi_bank_p0(dfi2_bank_p0),
    .dfi_ras_n_p0(dfi2_ras_n_p0),
    .dfi_cas_n_p0(dfi2_cas_n_p0),
    .dfi_we_n_p0(dfi2_we_n_p0),
    .dfi_cs_n_p0(dfi2_cs_n_p0),
    .dfi_cke_p0(dfi2_cke_p0),
    .dfi_odt_p0(dfi2_odt_p0),
    .dfi_address_p1(dfi2_address_p1),
    .dfi_bank_p1(dfi2_bank_p1),
    .dfi_ras_n_p1(dfi2_ras_n_p1),
    .dfi_cas_n_p1(dfi2_cas_n_p1),
    .dfi_we_n_p1(dfi2_we_n_p1),
    .dfi_cs_n_p1(dfi2_cs_n_p1),
    .dfi_cke_p1(dfi2_cke_p1),
    .dfi_odt_p1(dfi2_odt_p1)
  );

  register_slice #(.WIDTH(16)) u_tag_slice2 (
    .clk(mc_clk),
    .rst_n(3'b111),
    .reset(mc_sync_reset),
    .scan_en(scan_en),
    .in_valid(tag_valid[2]),
    .in_ready(tag_ready[2]),
    .in_data(tag_word[2]),
    .out_valid(dp2_tag_valid),
    .out_ready(dp2_tag_ready),
    .out_data({dp2_tag_write, dp2_tag_id, dp2_tag_line, dp2_tag_last})
  );

  // channel 3
  register_slice #(.WIDTH(WORD_BITS)) u_line_slice3 (
    .clk(sys_clk_root),
    .rst_n(sys_async_rst_n),
    .reset(3'b000),
    .scan_en(scan_en),
    .in_valid(line_valid[3]),
    .in_ready(line_ready[3]),
    .in_data(line_word),
    .out_valid(fifo_valid[3]),
    .out_ready(fifo_ready[3]),
    .out_data(fifo_word[3])
  );

  request_fifo u_fifo3 (
    .scan_en(scan_en),
    .write_clk(sys_clk_root),
    .write_rst_n(sys_async_rst_n),
    .write_reset(sys_sync_reset),
    .in_valid(fifo_valid[3]),
    .in_ready(fifo_ready[3]),
    .in_word(fifo_word[3]),
    .read_clk(mc_clk),
    .read_reset(mc_sync_reset),
    .req_valid(req_valid[3]),
    .req_ready(req_ready[3]),
    .req_word(req_word[3])
  );

  sched_channel u_channel3 (
    .clk(mc_clk),
    .rst_n(mc_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_link[3]),
    .scan_out(scan_link[4]),
    .req_valid(req_valid[3]),
    .req_ready(req_ready[3]),
    .req_word(req_word[3]),
    .cfg_load(cfg_load),
    .cfg_cas_latency(cfg.cas_latency),
    .cfg_write_recovery(cfg.write_recovery),
    .cfg_t_rcd(cfg.t_rcd),
    .cfg_t_rp(cfg.t_rp),
    .cfg_t_ras(cfg.t_ras),
    .cfg_t_rc(cfg.t_rc),
    .cfg_t_rrd(cfg.t_rrd),
    .cfg_t_faw(cfg.t_faw),
    .cfg_t_wr(cfg.t_wr),
    .cfg_t_wtr(cfg.t_wtr),
    .cfg_t_rtw(cfg.t_rtw),
    .cfg_t_rtp(cfg.t_rtp),
    .cfg_t_rfc(cfg.t_rfc),
    .cfg_t_refi(cfg.t_refi),
    .cfg_t_xsr(cfg.t_xsr),
    .cfg_t_mrd(cfg.t_mrd),
    .cfg_t_rtr(cfg.t_rtr),
    .ctl_self_refresh(ctl_self_refresh),
    .sts_ready(sts_ready[3]),
    .sts_self_refresh(sts_self_refresh[3]),
    .sts_disagree_count(sts_disagree_count[3]),
    .sts_corrected_count(sts_corrected_count[3]),
    .sts_uncorrectable_count(sts_uncorrectable_count[3]),
    .dp_tag_valid(tag_valid[3]),
    .dp_tag_ready(tag_ready[3]),
    .dp_tag_write(tag_word[3][15]),
    .dp_tag_id(tag_word[3][14:7]),
    .dp_tag_line(tag_word[3][6:1]),
    .dp_tag_last(tag_word[3][0]),
    .dfi_address_p0(dfi3_address_p0),
    .dfi_bank_p0(dfi3_bank_p0),
    .dfi_ras_n_p0(dfi3_ras_n_p0),
    .dfi_cas_n_p0(dfi3_cas_n_p0),
    .dfi_we_n_p0(dfi3_we_n_p0),
    .dfi_cs_n_p0(dfi3_cs_n_p0),
    .dfi_cke_p0(dfi3_cke_p0),
    .dfi_odt_p0(dfi3_odt_p0),
    .dfi_address_p1(dfi3_address_p1),
    .dfi_bank_p1(dfi3_bank_p1),
    .dfi_ras_n_p1(dfi3_ras_n_p1),
    .dfi_cas_n_p1(dfi3_cas_n_p1),
    .dfi_we_n_p1(dfi3_we_n_p1),
    .dfi_cs_n_p1(dfi3_cs_n_p1),
    .dfi_cke_p1(dfi3_cke_p1),
    .dfi_odt_p1(dfi3_odt_p1)
  );

  register_slice #(.WIDTH(16)) u_tag_slice3 (
    .clk(mc_clk),
    .rst_n(3'b111),
    .reset(mc_sync_reset),
    .scan_en(scan_en),
    .in_valid(tag_valid[3]),
    .in_ready(tag_ready[3]),
    .in_data(tag_word[3]),
    .out_valid(dp3_tag_valid),
    .out_ready(dp3_tag_ready),
    .out_data({dp3_tag_write, dp3_tag_id, dp3_tag_line, dp3_tag_last})
  );

  // scan chains 0 to 3 run through the four partitions, the others are inserted by the flow
  assign scan_link[0] = scan_in[3:0];
  assign scan_out[3:0] = scan_link[CHANNELS];
  assign scan_out[7:4] = 4'd0;

  // rate change
  rate_sequencer u_sequencer (
    .clk(mc_clk),
    .rst_n(mc_async_rst_n),
    .scan_en(scan_en),
    .rate_request(rate_request),
    .rate_target(rate_target),
    .rate_set(rate_set),
    .rate_ack(rate_ack),
    .sts_ready(sts_ready),
    .sts_self_refresh(sts_self_refresh),
    .ctl_self_refresh(ctl_self_refresh),
    .cfg_load(cfg_load),
    .cfg(cfg),
    .select_fast(select_fast),
    .fast_enable(fast_enable),
    .slow_enable(slow_enable),
    .current_rate(current_rate),
    .change_active(change_active)
  );

  // status to the ring
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_counters
    assign counters[channel*48 +: 16] = sts_disagree_count[channel];
    assign counters[channel*48+16 +: 16] = sts_corrected_count[channel];
    assign counters[channel*48+32 +: 16] = sts_uncorrectable_count[channel];
  end

  assign status_source = {counters, &sts_ready, change_active, current_rate};

  status_crossing #(.WIDTH(CHANNELS*3*16+3)) u_status (
    .scan_en(scan_en),
    .source_clk(mc_clk),
    .source_rst_n(mc_rst_voted_n),
    .source_data(status_source),
    .destination_clk(ring_clk_root),
    .destination_rst_n(ring_rst_sync_n),
    .destination_data(status_ring),
    .update(status_update)
  );

  // register ring
  sync_bank #(.WIDTH(3)) u_ack_sync (
    .clk(ring_clk_root),
    .rst_n(ring_rst_sync_n),
    .async_in(rate_ack),
    .sync_out(rate_ack_sync)
  );

  tmr_vote u_ack_vote (
    .copy_a(rate_ack_sync[0]),
    .copy_b(rate_ack_sync[1]),
    .copy_c(rate_ack_sync[2]),
    .majority(rate_ack_voted)
  );

  ring_node u_ring_node (
    .clk(ring_clk_root),
    .rst_n(ring_rst_sync_n),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data),
    .register_address(register_address),
    .register_write(register_write),
    .register_write_data(register_write_data),
    .register_read_data(register_read_data)
  );

  ring_registers u_ring_registers (
    .clk(ring_clk_root),
    .rst_n(ring_rst_sync_n),
    .address(register_address),
    .write(register_write),
    .write_data(register_write_data),
    .read_data(register_read_data),
    .rate_request(rate_request),
    .rate_target(rate_target),
    .rate_set(rate_set),
    .rate_ack_sync(rate_ack_voted),
    .status_update(status_update),
    .current_rate(status_ring[0]),
    .change_active(status_ring[1]),
    .all_ready(status_ring[2]),
    .counters(status_ring[CHANNELS*3*16+2:3])
  );

endmodule
