module request_input #(
  parameter int WIDTH = 43
) (
  input  logic clk,
  input  logic rst_n,
  input  logic req_valid,
  output logic req_ready,
  input  logic [WIDTH-1:0] req_data,
  input  logic take,
  output logic data_valid,
  output logic [WIDTH-1:0] data
);

  // two-entry buffer with pointers, so a take moves only the read pointer and never steers the data flops
  logic [1:0][WIDTH-1:0] slot_q;
  logic write_pointer_q;
  logic read_pointer_q;
  logic [1:0] count_q;
  logic transfer;
  logic pop;

  assign req_ready = rst_n && (count_q != 2'd2);
  assign transfer = req_valid && req_ready;
  assign pop = take && (count_q != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= '0;
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      count_q <= '0;
    end else begin
      if (transfer) begin
        slot_q[write_pointer_q] <= req_data;
        write_pointer_q <= !write_pointer_q;
      end
      if (pop) begin
        read_pointer_q <= !read_pointer_q;
      end
      case ({transfer, pop})
        2'b10: count_q <= count_q + 2'd1;
        2'b01: count_q <= count_q - 2'd1;
        default: count_q <= count_q;
      endcase
    end
  end

  assign data_valid = (count_q != 2'd0);
  assign data = slot_q[read_pointer_q];

endmodule
