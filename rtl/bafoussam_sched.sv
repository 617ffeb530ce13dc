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

endmodule
