module sched_channel
  import bafoussam_pkg::*;
(
  // clock, reset, test
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  // request
  input  logic req_valid,
  output logic req_ready,
  input  logic [WORD_BITS-1:0] req_word,

  // active timing set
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

  // control and status
  input  logic ctl_self_refresh,
  output logic sts_ready,
  output logic sts_self_refresh,
  output logic [15:0] sts_disagree_count,
  output logic [15:0] sts_corrected_count,
  output logic [15:0] sts_uncorrectable_count,

  // data-path link
  output logic dp_tag_valid,
  input  logic dp_tag_ready,
  output logic dp_tag_write,
  output logic [ID_BITS-1:0] dp_tag_id,
  output logic [LINE_BITS-1:0] dp_tag_line,
  output logic dp_tag_last,

  // DFI, phase 0 and phase 1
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

endmodule
