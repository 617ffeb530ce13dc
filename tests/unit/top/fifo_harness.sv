module fifo_harness
  import bafoussam_pkg::*;
(
  input  logic write_clk,
  input  logic write_rst_n,
  input  logic in_valid,
  output logic in_ready,
  input  logic [WORD_BITS-1:0] in_word,
  input  logic read_clk,
  input  logic read_rst_n,
  output logic req_valid,
  input  logic req_ready,
  output logic [WORD_BITS-1:0] req_word
);

  logic [2:0] write_async_rst_n;
  logic [2:0] write_reset;
  logic [2:0] read_async_rst_n;
  logic [2:0] read_reset;

  domain_reset u_write_reset_a (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .test_mode(1'b0),
    .async_rst_n(write_async_rst_n[0]),
    .sync_reset(write_reset[0])
  );

  domain_reset u_write_reset_b (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .test_mode(1'b0),
    .async_rst_n(write_async_rst_n[1]),
    .sync_reset(write_reset[1])
  );

  domain_reset u_write_reset_c (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .test_mode(1'b0),
    .async_rst_n(write_async_rst_n[2]),
    .sync_reset(write_reset[2])
  );

  domain_reset u_read_reset_a (
    .clk(read_clk),
    .rst_n(read_rst_n),
    .test_mode(1'b0),
    .async_rst_n(read_async_rst_n[0]),
    .sync_reset(read_reset[0])
  );

  domain_reset u_read_reset_b (
    .clk(read_clk),
    .rst_n(read_rst_n),
    .test_mode(1'b0),
    .async_rst_n(read_async_rst_n[1]),
    .sync_reset(read_reset[1])
  );

  domain_reset u_read_reset_c (
    .clk(read_clk),
    .rst_n(read_rst_n),
    .test_mode(1'b0),
    .async_rst_n(read_async_rst_n[2]),
    .sync_reset(read_reset[2])
  );

  request_fifo u_fifo (
    .scan_en(1'b0),
    .write_clk(write_clk),
    .write_rst_n(write_async_rst_n),
    .write_reset(write_reset),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_word(in_word),
    .read_clk(read_clk),
    .read_reset(read_reset),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_word(req_word)
  );

endmodule
