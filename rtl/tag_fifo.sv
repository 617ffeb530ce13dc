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
  tag_t head_q;
  tag_t head_stay;
  tag_t head_after_pop;
  logic [POINTER_BITS-1:0] read_pointer_after_pop;
  logic pop;

  // the slot under the read pointer is also held in its own register, so that the tag ports leave a flop.
  // it reloads from the slots on every edge, so an upset in it lasts one cycle. its next value is formed
  // for both outcomes of the pop, which leaves dp_tag_ready a select at the end.
  assign pop_valid = (count_q != 3'd0);
  assign pop_tag = head_q;
  assign pop = pop_valid && pop_ready;
  assign count = count_q;
  assign read_pointer_after_pop = read_pointer_q + 1'b1;
  assign head_stay = (push && (write_pointer_q == read_pointer_q)) ? push_tag : slot_q[read_pointer_q];
  assign head_after_pop = (push && (write_pointer_q == read_pointer_after_pop)) ? push_tag
      : slot_q[read_pointer_after_pop];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= '0;
      head_q <= '0;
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
      head_q <= pop ? head_after_pop : head_stay;
    end
  end

endmodule
