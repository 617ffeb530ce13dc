module tag_fifo
  import bafoussam_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  tag_t push_tag,
  input  logic pop_ready,
  output logic pop_valid,
  output tag_t pop_tag,
  output logic [2:0] count
);

  localparam int POINTER_BITS = $clog2(TAG_FIFO_DEPTH);

  tag_t [TAG_FIFO_DEPTH-1:0] slot_q;
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [2:0] count_q;
  logic pop;

  assign pop_valid = (count_q != 3'd0);
  assign pop_tag = slot_q[read_pointer_q];
  assign pop = pop_valid && pop_ready;
  assign count = count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= '0;
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        slot_q[write_pointer_q] <= push_tag;
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      count_q <= count_q + {2'd0, push} - {2'd0, pop};
    end
  end

endmodule
