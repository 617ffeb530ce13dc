module request_fifo
  import bafoussam_pkg::*;
(
  input  logic scan_en,

  // write side, sys_clk
  input  logic write_clk,
  input  logic [2:0] write_rst_n,
  input  logic [2:0] write_reset,
  input  logic in_valid,
  output logic in_ready,
  input  logic [WORD_BITS-1:0] in_word,

  // read side, controller clock
  input  logic read_clk,
  input  logic [2:0] read_reset,
  output logic req_valid,
  input  logic req_ready,
  output logic [WORD_BITS-1:0] req_word
);

  localparam int POINTER_BITS = 9;

  logic write_enable;
  logic [7:0] write_address;
  logic [WORD_BITS-1:0] write_data;
  logic read_enable;
  logic [7:0] read_address;
  logic [WORD_BITS-1:0] read_data;
  logic [2:0][POINTER_BITS-1:0] write_pointer;
  logic [2:0][POINTER_BITS-1:0] write_pointer_sync;
  logic [2:0][POINTER_BITS-1:0] read_pointer;
  logic [2:0][POINTER_BITS-1:0] read_pointer_sync;
  logic [2:0] write_request;
  logic [2:0] write_request_sync;
  logic [2:0] read_need;
  logic [2:0] read_need_sync;
  logic [2:0] read_ack;
  logic [2:0] read_ack_sync;

  fifo_write_control u_write (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .reset(write_reset),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_word(in_word),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_pointer(write_pointer),
    .write_request(write_request),
    .read_pointer_sync(read_pointer_sync),
    .read_need_sync(read_need_sync),
    .read_ack_sync(read_ack_sync)
  );

  fifo_read_control u_read (
    .clk(read_clk),
    .reset(read_reset),
    .scan_en(scan_en),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_word(req_word),
    .read_pointer(read_pointer),
    .read_need(read_need),
    .read_ack(read_ack),
    .write_pointer_sync(write_pointer_sync),
    .write_request_sync(write_request_sync)
  );

  // word[31:0] and word[47:32]
  sram_2p_256x32 u_sram_low (
    .write_clk(write_clk),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data[31:0]),
    .read_clk(read_clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data[31:0])
  );

  sram_2p_256x16 u_sram_high (
    .write_clk(write_clk),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data[47:32]),
    .read_clk(read_clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data[47:32])
  );

  // crossings, one synchronizer per copy and bit, each fed by its own copy
  // the stages have no reset. each follows a flop of the other side within two edges, and
  // a stage cleared while that side runs would look like a pointer jump.
  sync_bank #(.WIDTH(POINTER_BITS + 1)) u_to_read_a (
    .clk(read_clk),
    .rst_n(1'b1),
    .async_in({write_request[0], write_pointer[0]}),
    .sync_out({write_request_sync[0], write_pointer_sync[0]})
  );

  sync_bank #(.WIDTH(POINTER_BITS + 2)) u_to_write_a (
    .clk(write_clk),
    .rst_n(1'b1),
    .async_in({read_ack[0], read_need[0], read_pointer[0]}),
    .sync_out({read_ack_sync[0], read_need_sync[0], read_pointer_sync[0]})
  );

  sync_bank #(.WIDTH(POINTER_BITS + 1)) u_to_read_b (
    .clk(read_clk),
    .rst_n(1'b1),
    .async_in({write_request[1], write_pointer[1]}),
    .sync_out({write_request_sync[1], write_pointer_sync[1]})
  );

  sync_bank #(.WIDTH(POINTER_BITS + 2)) u_to_write_b (
    .clk(write_clk),
    .rst_n(1'b1),
    .async_in({read_ack[1], read_need[1], read_pointer[1]}),
    .sync_out({read_ack_sync[1], read_need_sync[1], read_pointer_sync[1]})
  );

  sync_bank #(.WIDTH(POINTER_BITS + 1)) u_to_read_c (
    .clk(read_clk),
    .rst_n(1'b1),
    .async_in({write_request[2], write_pointer[2]}),
    .sync_out({write_request_sync[2], write_pointer_sync[2]})
  );

  sync_bank #(.WIDTH(POINTER_BITS + 2)) u_to_write_c (
    .clk(write_clk),
    .rst_n(1'b1),
    .async_in({read_ack[2], read_need[2], read_pointer[2]}),
    .sync_out({read_ack_sync[2], read_need_sync[2], read_pointer_sync[2]})
  );

endmodule
