module ring_node
  import bafoussam_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // ring
  input  logic in_valid,
  input  logic [7:0] in_data,
  output logic out_valid,
  output logic [7:0] out_data,

  // register file
  output logic [6:0] register_address,
  output logic register_write,
  output logic [15:0] register_write_data,
  input  logic [15:0] register_read_data
);

  logic [1:0] byte_count_q;
  logic match_q;
  logic write_q;
  logic [6:0] address_q;
  logic [7:0] data_low_q;
  logic [7:0] read_high_q;
  logic reading;
  logic [7:0] forward_data;

  // frame position; a cycle without valid ends the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count_q <= 2'd0;
    end else if (in_valid) begin
      byte_count_q <= byte_count_q + 2'd1;
    end else begin
      byte_count_q <= 2'd0;
    end
  end

  // node address and command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_q <= 1'b0;
      write_q <= 1'b0;
      address_q <= 7'd0;
    end else if (in_valid && byte_count_q == 2'd0) begin
      match_q <= (in_data == RING_NODE_ADDRESS);
    end else if (in_valid && byte_count_q == 2'd1) begin
      write_q <= in_data[7];
      address_q <= in_data[6:0];
    end else if (!in_valid) begin
      match_q <= 1'b0;
    end
  end

  // the high byte of a read is taken with the low byte, so that a counter moving between
  // bytes 2 and 3 is not read torn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_low_q <= 8'd0;
      read_high_q <= 8'd0;
    end else if (in_valid && byte_count_q == 2'd2) begin
      data_low_q <= in_data;
      read_high_q <= register_read_data[15:8];
    end
  end

  assign register_address = address_q;
  assign register_write = in_valid && byte_count_q == 2'd3 && match_q && write_q;
  assign register_write_data = {in_data, data_low_q};

  // forward every byte one cycle later, read data in bytes 2 and 3
  assign reading = in_valid && match_q && !write_q;

  always_comb begin
    forward_data = in_data;
    if (reading && byte_count_q == 2'd2) begin
      forward_data = register_read_data[7:0];
    end else if (reading && byte_count_q == 2'd3) begin
      forward_data = read_high_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 8'd0;
    end else begin
      out_valid <= in_valid;
      out_data <= forward_data;
    end
  end

endmodule
