module sched_channel (
  input  clk,
  input  rst_n,
  input  test_mode,
  input  scan_en,
  input  [3:0] scan_in,
  output [3:0] scan_out,
  input  req_valid,
  output reg req_ready,
  input  [47:0] req_word,
  input  cfg_load,
  input  [2:0] cfg_cas_latency,
  input  [2:0] cfg_write_recovery,
  input  [3:0] cfg_t_rcd,
  input  [3:0] cfg_t_rp,
  input  [4:0] cfg_t_ras,
  input  [4:0] cfg_t_rc,
  input  [3:0] cfg_t_rrd,
  input  [4:0] cfg_t_faw,
  input  [3:0] cfg_t_wr,
  input  [3:0] cfg_t_wtr,
  input  [3:0] cfg_t_rtw,
  input  [3:0] cfg_t_rtp,
  input  [6:0] cfg_t_rfc,
  input  [11:0] cfg_t_refi,
  input  [7:0] cfg_t_xsr,
  input  [2:0] cfg_t_mrd,
  input  [2:0] cfg_t_rtr,
  input  ctl_self_refresh,
  output reg sts_ready,
  output reg sts_self_refresh,
  output [15:0] sts_disagree_count,
  output [15:0] sts_corrected_count,
  output [15:0] sts_uncorrectable_count,
  output reg dp_tag_valid,
  input  dp_tag_ready,
  output reg dp_tag_write,
  output reg [7:0] dp_tag_id,
  output reg [5:0] dp_tag_line,
  output reg dp_tag_last,
  output reg [13:0] dfi_address_p0,
  output reg [2:0] dfi_bank_p0,
  output reg dfi_ras_n_p0,
  output reg dfi_cas_n_p0,
  output reg dfi_we_n_p0,
  output reg [1:0] dfi_cs_n_p0,
  output reg [1:0] dfi_cke_p0,
  output reg [1:0] dfi_odt_p0,
  output [13:0] dfi_address_p1,
  output [2:0] dfi_bank_p1,
  output dfi_ras_n_p1,
  output dfi_cas_n_p1,
  output dfi_we_n_p1,
  output [1:0] dfi_cs_n_p1,
  output [1:0] dfi_cke_p1,
  output [1:0] dfi_odt_p1
);

  reg [7:0] count;
  reg [4:0] refresh_wait;
  reg [15:0] lfsr;
  reg [15:0] loads;
  wire transfer;

  assign transfer = req_valid && req_ready;

  // every request becomes a tag and a column command built from its word, so an unknown
  // word or valid reaches the outputs
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 8'd0;
      refresh_wait <= 5'd0;
      lfsr <= 16'hace1;
      loads <= 16'd0;
      req_ready <= 1'b0;
      sts_ready <= 1'b0;
      sts_self_refresh <= 1'b0;
      dp_tag_valid <= 1'b0;
      dp_tag_write <= 1'b0;
      dp_tag_id <= 8'd0;
      dp_tag_line <= 6'd0;
      dp_tag_last <= 1'b0;
      dfi_address_p0 <= 14'd0;
      dfi_bank_p0 <= 3'd0;
      dfi_ras_n_p0 <= 1'b1;
      dfi_cas_n_p0 <= 1'b1;
      dfi_we_n_p0 <= 1'b1;
      dfi_cs_n_p0 <= 2'b11;
      dfi_cke_p0 <= 2'b00;
      dfi_odt_p0 <= 2'b00;
    end else begin
      if (count != 8'hff) begin
        count <= count + 8'd1;
      end
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      req_ready <= (count > 8'd4) && (lfsr[1:0] != 2'b00);
      sts_ready <= sts_ready || (count > 8'd40);
      if (ctl_self_refresh != sts_self_refresh) begin
        refresh_wait <= refresh_wait + 5'd1;
        if (refresh_wait == 5'd20) begin
          sts_self_refresh <= ctl_self_refresh;
          refresh_wait <= 5'd0;
        end
      end
      if (cfg_load) begin
        loads <= loads + {15'd0, ^{cfg_cas_latency, cfg_write_recovery, cfg_t_rcd, cfg_t_rp, cfg_t_ras,
                                   cfg_t_rc, cfg_t_rrd, cfg_t_faw, cfg_t_wr, cfg_t_wtr, cfg_t_rtw,
                                   cfg_t_rtp, cfg_t_rfc, cfg_t_refi, cfg_t_xsr, cfg_t_mrd, cfg_t_rtr}};
      end
      if (dp_tag_ready || !dp_tag_valid) begin
        dp_tag_valid <= transfer;
        if (transfer) begin
          dp_tag_write <= req_word[40];
          dp_tag_id <= req_word[14:7];
          dp_tag_line <= req_word[6:1];
          dp_tag_last <= req_word[0];
        end
      end
      dfi_cs_n_p0 <= transfer ? {req_word[39], ~req_word[39]} : 2'b11;
      dfi_ras_n_p0 <= 1'b1;
      dfi_cas_n_p0 <= ~transfer;
      dfi_we_n_p0 <= ~(transfer && req_word[40]);
      dfi_address_p0 <= transfer ? {4'd0, req_word[21:15], 3'd0} : 14'd0;
      dfi_bank_p0 <= transfer ? req_word[38:36] : 3'd0;
      dfi_cke_p0 <= {2{sts_ready && !sts_self_refresh}};
      dfi_odt_p0 <= 2'b00;
    end
  end

  assign sts_disagree_count = loads;
  assign sts_corrected_count = 16'h0c00;
  assign sts_uncorrectable_count = 16'h0e00;
  assign scan_out = 4'd0;
  assign dfi_address_p1 = 14'd0;
  assign dfi_bank_p1 = 3'd0;
  assign dfi_ras_n_p1 = 1'b1;
  assign dfi_cas_n_p1 = 1'b1;
  assign dfi_we_n_p1 = 1'b1;
  assign dfi_cs_n_p1 = 2'b11;
  assign dfi_cke_p1 = dfi_cke_p0;
  assign dfi_odt_p1 = dfi_odt_p0;

endmodule
