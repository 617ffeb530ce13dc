`timescale 1ns/1ps

module sched_channel
  import bafoussam_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input  logic req_valid,
  output logic req_ready,
  input  logic [WORD_BITS-1:0] req_word,
  input  logic cfg_load,
  input  logic [2:0] cfg_cas_latency,
  input  logic [2:0] cfg_write_recovery,
  input  logic [3:0] cfg_t_rcd,
  input  logic [3:0] cfg_t_rp,
  input  logic [4:0] cfg_t_ras,
  input  logic [4:0] cfg_t_rc,
  input  logic [3:0] cfg_t_rrd,
  input  logic [4:0] cfg_t_faw,
  input  logic [3:0] cfg_t_wr,
  input  logic [3:0] cfg_t_wtr,
  input  logic [3:0] cfg_t_rtw,
  input  logic [3:0] cfg_t_rtp,
  input  logic [6:0] cfg_t_rfc,
  input  logic [11:0] cfg_t_refi,
  input  logic [7:0] cfg_t_xsr,
  input  logic [2:0] cfg_t_mrd,
  input  logic [2:0] cfg_t_rtr,
  input  logic ctl_self_refresh,
  output logic sts_ready,
  output logic sts_self_refresh,
  output logic [15:0] sts_disagree_count,
  output logic [15:0] sts_corrected_count,
  output logic [15:0] sts_uncorrectable_count,
  output logic dp_tag_valid,
  input  logic dp_tag_ready,
  output logic dp_tag_write,
  output logic [ID_BITS-1:0] dp_tag_id,
  output logic [LINE_BITS-1:0] dp_tag_line,
  output logic dp_tag_last,
  output logic [DFI_ADDR_BITS-1:0] dfi_address_p0,
  output logic [2:0] dfi_bank_p0,
  output logic dfi_ras_n_p0,
  output logic dfi_cas_n_p0,
  output logic dfi_we_n_p0,
  output logic [RANKS-1:0] dfi_cs_n_p0,
  output logic [RANKS-1:0] dfi_cke_p0,
  output logic [RANKS-1:0] dfi_odt_p0,
  output logic [DFI_ADDR_BITS-1:0] dfi_address_p1,
  output logic [2:0] dfi_bank_p1,
  output logic dfi_ras_n_p1,
  output logic dfi_cas_n_p1,
  output logic dfi_we_n_p1,
  output logic [RANKS-1:0] dfi_cs_n_p1,
  output logic [RANKS-1:0] dfi_cke_p1,
  output logic [RANKS-1:0] dfi_odt_p1
);

  int ready_rate;
  int init_cycles;
  int init_count;
  int refresh_count;
  int loads;
  logic [11:0] loaded_refi;
  logic [2:0] loaded_cas_latency;
  logic loaded_in_self_refresh;

  // requests taken at a random rate, self-refresh answered after a delay, fixed counts
  initial begin
    if (!$value$plusargs("ready_rate=%d", ready_rate)) begin
      ready_rate = 70;
    end
    if (!$value$plusargs("init_cycles=%d", init_cycles)) begin
      init_cycles = 40;
    end
    loads = 0;
    loaded_in_self_refresh = 1'b1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_count <= 0;
      refresh_count <= 0;
      sts_ready <= 1'b0;
      sts_self_refresh <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      init_count <= init_count + 1;
      sts_ready <= sts_ready || init_count > init_cycles;
      req_ready <= (init_count > 4) && ($urandom_range(99) < ready_rate);
      if (ctl_self_refresh != sts_self_refresh) begin
        refresh_count <= refresh_count + 1;
        if (refresh_count > 20) begin
          sts_self_refresh <= ctl_self_refresh;
          refresh_count <= 0;
        end
      end
      if (cfg_load) begin
        loads <= loads + 1;
        loaded_refi <= cfg_t_refi;
        loaded_cas_latency <= cfg_cas_latency;
        loaded_in_self_refresh <= loaded_in_self_refresh && sts_self_refresh && ctl_self_refresh;
      end
    end
  end

  assign sts_disagree_count = 16'h0d00;
  assign sts_corrected_count = 16'h0c00;
  assign sts_uncorrectable_count = 16'h0e00;
  assign scan_out = 4'd0;
  assign dp_tag_valid = 1'b0;
  assign dp_tag_write = 1'b0;
  assign dp_tag_id = '0;
  assign dp_tag_line = '0;
  assign dp_tag_last = 1'b0;
  assign dfi_address_p0 = '0;
  assign dfi_bank_p0 = '0;
  assign dfi_ras_n_p0 = 1'b1;
  assign dfi_cas_n_p0 = 1'b1;
  assign dfi_we_n_p0 = 1'b1;
  assign dfi_cs_n_p0 = 2'b11;
  assign dfi_cke_p0 = 2'b11;
  assign dfi_odt_p0 = 2'b00;
  assign dfi_address_p1 = '0;
  assign dfi_bank_p1 = '0;
  assign dfi_ras_n_p1 = 1'b1;
  assign dfi_cas_n_p1 = 1'b1;
  assign dfi_we_n_p1 = 1'b1;
  assign dfi_cs_n_p1 = 2'b11;
  assign dfi_cke_p1 = 2'b11;
  assign dfi_odt_p1 = 2'b00;

endmodule
