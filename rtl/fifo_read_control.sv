module fifo_read_control
  import bafoussam_pkg::*;
#(
  localparam int POINTER_BITS = 9
) (
  input  logic clk,
  input  logic [2:0] reset,
  input  logic scan_en,

  // sram port b
  output logic read_enable,
  output logic [7:0] read_address,
  input  logic [WORD_BITS-1:0] read_data,

  // to the partition
  output logic req_valid,
  input  logic req_ready,
  output logic [WORD_BITS-1:0] req_word,

  // to the write side
  output logic [2:0][POINTER_BITS-1:0] read_pointer,
  output logic [2:0] read_need,
  output logic [2:0] read_ack,

  // from the write side, synchronized
  input  logic [2:0][POINTER_BITS-1:0] write_pointer_sync,
  input  logic [2:0] write_request_sync
);

  localparam logic [1:0] R_RUN = 2'b00;
  localparam logic [1:0] R_ACK = 2'b01;
  localparam logic [1:0] R_SETTLE = 2'b11;
  localparam int SKID_DEPTH = 3;

  function automatic logic [POINTER_BITS-1:0] binary_to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index+1] ^ value[bit_index];
    end
    return result;
  endfunction

  logic reset_far;
  logic reset_voted;
  logic write_request;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [1:0] state;
  logic [1:0] state_next;
  logic [2:0][1:0] state_copy;
  logic need;
  logic need_next;
  logic flushing;
  logic [POINTER_BITS-1:0] gray;
  logic [POINTER_BITS-1:0] gray_next;
  logic [POINTER_BITS-1:0] binary;
  logic [POINTER_BITS-1:0] binary_next;
  logic [POINTER_BITS-1:0] binary_ahead;
  logic [POINTER_BITS-1:0] binary_ahead_next;
  logic [POINTER_BITS-1:0] gray_ahead;
  logic [1:0] settle;
  logic [1:0] settle_next;
  logic hold_off;
  logic rebuild;
  logic rebuild_next;
  logic same_equal;
  logic ahead_equal;
  logic empty_next;
  logic issue;
  logic read_valid;
  logic pin_valid;
  logic pin_valid_next;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic [2:0] in_flight_next;
  logic issue_next;
  logic issue_compare;
  logic from_skid;
  logic transfer;
  logic pop;
  logic push;
  logic [1:0] push_slot;
  logic [WORD_BITS-1:0] pin_word_q;
  logic [SKID_DEPTH-1:0] skid_load;
  logic [SKID_DEPTH-1:0] skid_clk;
  logic [WORD_BITS-1:0] skid0_q;
  logic [WORD_BITS-1:0] skid1_q;
  logic [WORD_BITS-1:0] skid2_q;
  logic [WORD_BITS-1:0] skid0_next;
  logic [WORD_BITS-1:0] skid1_next;

  // voted inputs
  tmr_vote u_reset_vote (
    .copy_a(reset[0]),
    .copy_b(reset[1]),
    .copy_c(reset[2]),
    .majority(reset_far)
  );

  // the synchronized reset comes from the west end, so it is registered here before it fans
  // out to the read logic
  tmr_register u_reset_hold (
    .clk(clk),
    .rst_n(3'b111),
    .d(reset_far),
    .q(reset_voted),
    .copy_a(),
    .copy_b(),
    .copy_c()
  );

  tmr_vote u_request_vote (
    .copy_a(write_request_sync[0]),
    .copy_b(write_request_sync[1]),
    .copy_c(write_request_sync[2]),
    .majority(write_request)
  );

  tmr_vote #(.WIDTH(POINTER_BITS)) u_pointer_vote (
    .copy_a(write_pointer_sync[0]),
    .copy_b(write_pointer_sync[1]),
    .copy_c(write_pointer_sync[2]),
    .majority(write_pointer)
  );

  // flush handshake
  always_comb begin
    state_next = state;
    if (reset_voted) begin
      state_next = R_RUN;
    end else begin
      case (state)
        R_RUN: begin
          if (write_request) begin
            state_next = R_ACK;
          end
        end
        R_ACK: begin
          if (!write_request) begin
            state_next = R_SETTLE;
          end
        end
        default: begin
          state_next = R_RUN;
        end
      endcase
    end
  end

  tmr_register #(.WIDTH(2)) u_state (
    .clk(clk),
    .rst_n(3'b111),
    .d(state_next),
    .q(state),
    .copy_a(state_copy[0]),
    .copy_b(state_copy[1]),
    .copy_c(state_copy[2])
  );

  assign read_ack[0] = state_copy[0][0];
  assign read_ack[1] = state_copy[1][0];
  assign read_ack[2] = state_copy[2][0];

  // the need flag stays up until the write side has answered with its request
  assign need_next = reset_voted || (need && !write_request);

  tmr_register u_need (
    .clk(clk),
    .rst_n(3'b111),
    .d(need_next),
    .q(need),
    .copy_a(read_need[0]),
    .copy_b(read_need[1]),
    .copy_c(read_need[2])
  );

  // the binary pointer and its successor are rebuilt from the gray pointer for two cycles
  // after a flush, and nothing is read until both are valid again
  assign hold_off = reset_voted || (state != R_RUN);
  assign settle_next = {settle[0], hold_off};

  tmr_register #(.WIDTH(2)) u_settle (
    .clk(clk),
    .rst_n(3'b111),
    .d(settle_next),
    .q(settle),
    .copy_a(),
    .copy_b(),
    .copy_c()
  );

  // the flag is registered from the next state, so the pointer muxes do not wait for the
  // flush state's vote
  assign rebuild_next = reset_far || (state_next != R_RUN) || (settle_next != 2'b00);

  tmr_register u_rebuild (
    .clk(clk),
    .rst_n(3'b111),
    .d(rebuild_next),
    .q(rebuild),
    .copy_a(),
    .copy_b(),
    .copy_c()
  );

  // nothing is read from a reset until the write side has answered the flush
  assign flushing = rebuild || write_request || need;

  // gray pointer
  // during a flush the pointer follows the write side, one cycle past the acknowledge, so
  // that a write pointer cleared just before the request falls is still taken
  assign gray_ahead = binary_to_gray(binary_ahead);

  always_comb begin
    gray_next = gray;
    if (reset_voted && write_request) begin
      gray_next = '0;
    end else if (state != R_RUN) begin
      gray_next = write_pointer;
    end else if (issue) begin
      gray_next = gray_ahead;
    end
  end

  tmr_register #(.WIDTH(POINTER_BITS)) u_pointer (
    .clk(clk),
    .rst_n(3'b111),
    .d(gray_next),
    .q(gray),
    .copy_a(read_pointer[0]),
    .copy_b(read_pointer[1]),
    .copy_c(read_pointer[2])
  );

  // binary pointer and successor
  always_comb begin
    binary_next = binary;
    binary_ahead_next = binary_ahead;
    if (rebuild) begin
      binary_next = gray_to_binary(gray);
      binary_ahead_next = binary + 1'b1;
    end else if (issue) begin
      binary_next = binary_ahead;
      binary_ahead_next = binary_ahead + 1'b1;
    end
  end

  tmr_register #(.WIDTH(POINTER_BITS)) u_binary (
    .clk(clk),
    .rst_n(3'b111),
    .d(binary_next),
    .q(binary),
    .copy_a(),
    .copy_b(),
    .copy_c()
  );

  tmr_register #(.WIDTH(POINTER_BITS)) u_binary_ahead (
    .clk(clk),
    .rst_n(3'b111),
    .d(binary_ahead_next),
    .q(binary_ahead),
    .copy_a(),
    .copy_b(),
    .copy_c()
  );

  // emptiness after this cycle, both outcomes compared ahead of the read decision
  assign same_equal = (gray == write_pointer);
  assign ahead_equal = (gray_ahead == write_pointer);
  assign empty_next = hold_off || (issue_compare ? ahead_equal : same_equal);

  // read decision, registered a cycle ahead
  // a flush stops reads one cycle late, which is safe because the pointer and the word in
  // flight are both discarded by the flush. the empty mux has its own copy of the decision,
  // so that it stays off the pointer muxes' fanout.
  assign in_flight_next = {2'b00, issue_compare} + {2'b00, pin_valid_next} + {1'b0, skid_count_next};
  assign issue_next = !empty_next && !flushing && (in_flight_next <= 3'd2);

  tmr_register u_issue (
    .clk(clk),
    .rst_n(3'b111),
    .d(issue_next),
    .q(issue),
    .copy_a(),
    .copy_b(),
    .copy_c()
  );

  tmr_register u_issue_compare (
    .clk(clk),
    .rst_n(3'b111),
    .d(issue_next),
    .q(issue_compare),
    .copy_a(),
    .copy_b(),
    .copy_c()
  );

  // sram port b
  // the enable and address have their own copies, so that the long nets to the sram pins
  // stay off the pointer logic
  tmr_register u_read_enable (
    .clk(clk),
    .rst_n(3'b111),
    .d(issue_next),
    .q(read_enable),
    .copy_a(),
    .copy_b(),
    .copy_c()
  );

  tmr_register #(.WIDTH(8)) u_address (
    .clk(clk),
    .rst_n(3'b111),
    .d(binary_next[7:0]),
    .q(read_address),
    .copy_a(),
    .copy_b(),
    .copy_c()
  );

  // read data registered at the sram pins
  always_ff @(posedge clk) begin
    pin_word_q <= read_data;
  end

  tmr_register u_read_valid (
    .clk(clk),
    .rst_n(3'b111),
    .d(issue),
    .q(read_valid),
    .copy_a(),
    .copy_b(),
    .copy_c()
  );

  assign pin_valid_next = read_valid && !flushing;

  tmr_register u_pin_valid (
    .clk(clk),
    .rst_n(3'b111),
    .d(pin_valid_next),
    .q(pin_valid),
    .copy_a(),
    .copy_b(),
    .copy_c()
  );

  // the pin word goes out directly or waits behind older words
  assign from_skid = (skid_count != 2'd0);
  assign req_valid = from_skid || pin_valid;
  assign req_word = from_skid ? skid0_q : pin_word_q;
  assign transfer = req_valid && req_ready;
  assign pop = transfer && from_skid;
  assign push = pin_valid && !(transfer && !from_skid);
  assign push_slot = skid_count - {1'b0, pop};

  always_comb begin
    skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};
    if (flushing) begin
      skid_count_next = 2'd0;
    end
  end

  tmr_register #(.WIDTH(2)) u_skid_count (
    .clk(clk),
    .rst_n(3'b111),
    .d(skid_count_next),
    .q(skid_count),
    .copy_a(),
    .copy_b(),
    .copy_c()
  );

  // a slot loads the pin word when pushed into, else the slot above it on a pop
  assign skid0_next = (push && push_slot == 2'd0) ? pin_word_q : skid1_q;
  assign skid1_next = (push && push_slot == 2'd1) ? pin_word_q : skid2_q;

  assign skid_load[0] = pop || (push && push_slot == 2'd0);
  assign skid_load[1] = pop || (push && push_slot == 2'd1);
  assign skid_load[2] = push && push_slot == 2'd2;

  clock_gate u_skid0_gate (
    .clk(clk),
    .enable(skid_load[0]),
    .test_enable(scan_en),
    .gated_clk(skid_clk[0])
  );

  clock_gate u_skid1_gate (
    .clk(clk),
    .enable(skid_load[1]),
    .test_enable(scan_en),
    .gated_clk(skid_clk[1])
  );

  clock_gate u_skid2_gate (
    .clk(clk),
    .enable(skid_load[2]),
    .test_enable(scan_en),
    .gated_clk(skid_clk[2])
  );

  always_ff @(posedge skid_clk[0]) begin
    skid0_q <= skid0_next;
  end

  always_ff @(posedge skid_clk[1]) begin
    skid1_q <= skid1_next;
  end

  always_ff @(posedge skid_clk[2]) begin
    skid2_q <= pin_word_q;
  end

endmodule
