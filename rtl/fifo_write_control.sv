module fifo_write_control
  import bafoussam_pkg::*;
#(
  localparam int POINTER_BITS = 9
) (
  input  logic clk,
  input  logic [2:0] rst_n,
  input  logic [2:0] reset,
  input  logic scan_en,

  // from the front end
  input  logic in_valid,
  output logic in_ready,
  input  logic [WORD_BITS-1:0] in_word,

  // sram port a
  output logic write_enable,
  output logic [7:0] write_address,
  output logic [WORD_BITS-1:0] write_data,

  // to the read side
  output logic [2:0][POINTER_BITS-1:0] write_pointer,
  output logic [2:0] write_request,

  // from the read side, synchronized
  input  logic [2:0][POINTER_BITS-1:0] read_pointer_sync,
  input  logic [2:0] read_need_sync,
  input  logic [2:0] read_ack_sync
);

  localparam logic [1:0] W_RUN = 2'b00;
  localparam logic [1:0] W_REQUEST = 2'b01;
  localparam logic [1:0] W_DROP = 2'b10;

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

  logic rst_voted_n;
  logic reset_far;
  logic reset_voted;
  logic read_need;
  logic read_ack;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [1:0] state;
  logic [1:0] state_next;
  logic [2:0][1:0] state_copy;
  logic [POINTER_BITS-1:0] gray;
  logic [POINTER_BITS-1:0] gray_next;
  logic [POINTER_BITS-1:0] binary;
  logic [POINTER_BITS-1:0] binary_next;
  logic [POINTER_BITS-1:0] binary_ahead;
  logic [POINTER_BITS-1:0] binary_ahead_next;
  logic [POINTER_BITS-1:0] gray_ahead;
  logic [POINTER_BITS-1:0] read_limit;
  logic clear;
  logic same_full;
  logic ahead_full;
  logic clear_full;
  logic full;
  logic full_next;
  logic stage_valid;
  logic stage_valid_next;
  logic stage_ready;
  logic running;
  logic accept;
  logic write_fire;
  logic stage_clk;
  logic [WORD_BITS-1:0] stage_word_q;

  // voted inputs
  tmr_vote u_rst_vote (
    .copy_a(rst_n[0]),
    .copy_b(rst_n[1]),
    .copy_c(rst_n[2]),
    .majority(rst_voted_n)
  );

  tmr_vote u_reset_vote (
    .copy_a(reset[0]),
    .copy_b(reset[1]),
    .copy_c(reset[2]),
    .majority(reset_far)
  );

  // the synchronized reset comes from the west end of the arm, so it is registered here
  // before it fans out to the write logic
  tmr_register u_reset_hold (
    .clk(clk),
    .rst_n(3'b111),
    .d(reset_far),
    .q(reset_voted),
    .copy_a(),
    .copy_b(),
    .copy_c()
  );

  tmr_vote u_need_vote (
    .copy_a(read_need_sync[0]),
    .copy_b(read_need_sync[1]),
    .copy_c(read_need_sync[2]),
    .majority(read_need)
  );

  tmr_vote u_ack_vote (
    .copy_a(read_ack_sync[0]),
    .copy_b(read_ack_sync[1]),
    .copy_c(read_ack_sync[2]),
    .majority(read_ack)
  );

  tmr_vote #(.WIDTH(POINTER_BITS)) u_pointer_vote (
    .copy_a(read_pointer_sync[0]),
    .copy_b(read_pointer_sync[1]),
    .copy_c(read_pointer_sync[2]),
    .majority(read_pointer)
  );

  // flush handshake
  always_comb begin
    state_next = state;
    if (reset_voted) begin
      state_next = W_REQUEST;
    end else begin
      case (state)
        W_RUN: begin
          if (read_need) begin
            state_next = W_REQUEST;
          end
        end
        W_REQUEST: begin
          if (read_ack && !read_need) begin
            state_next = W_DROP;
          end
        end
        W_DROP: begin
          if (!read_ack) begin
            state_next = W_RUN;
          end
        end
        default: begin
          state_next = W_REQUEST;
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

  assign write_request[0] = state_copy[0][0];
  assign write_request[1] = state_copy[1][0];
  assign write_request[2] = state_copy[2][0];

  // write stage
  // the ready falls with the raw reset and the rest stops on the synchronized one, so a
  // reset close to an edge can only decide whether a stable word is taken
  assign running = (state == W_RUN) && !reset_voted && !read_need;
  assign write_fire = stage_valid && !full && running;
  assign stage_ready = !stage_valid || write_fire;
  assign in_ready = stage_ready && !reset_voted && rst_voted_n;
  assign accept = in_valid && in_ready;

  always_comb begin
    stage_valid_next = stage_valid;
    if (reset_voted) begin
      stage_valid_next = 1'b0;
    end else if (stage_ready) begin
      stage_valid_next = accept;
    end
  end

  tmr_register u_stage_valid (
    .clk(clk),
    .rst_n(3'b111),
    .d(stage_valid_next),
    .q(stage_valid),
    .copy_a(),
    .copy_b(),
    .copy_c()
  );

  // the word loads whenever the stage is free, not on in_valid, so a reset that clears
  // in_valid close to the edge can only decide whether the stable word is written
  clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_ready),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_word_q <= in_word;
  end

  // gray pointer and full flag
  // the pointer is cleared only while the read side asks for a flush. it reads nothing from
  // its own reset until it has copied this pointer, so it never takes the jump for entries.
  // the binary pointer and its successor are rebuilt from the gray pointer during a reset,
  // which lasts longer than the two cycles that takes.
  assign clear = (state == W_REQUEST) && read_need;
  assign gray_ahead = binary_to_gray(binary_ahead);

  always_comb begin
    gray_next = gray;
    binary_next = binary;
    binary_ahead_next = binary_ahead;
    if (clear) begin
      gray_next = '0;
      binary_next = '0;
      binary_ahead_next = POINTER_BITS'(1);
    end else if (reset_voted) begin
      binary_next = gray_to_binary(gray);
      binary_ahead_next = binary + 1'b1;
    end else if (write_fire) begin
      gray_next = gray_ahead;
      binary_next = binary_ahead;
      binary_ahead_next = binary_ahead + 1'b1;
    end
  end

  tmr_register #(.WIDTH(POINTER_BITS)) u_pointer (
    .clk(clk),
    .rst_n(3'b111),
    .d(gray_next),
    .q(gray),
    .copy_a(write_pointer[0]),
    .copy_b(write_pointer[1]),
    .copy_c(write_pointer[2])
  );

  // binary pointer and successor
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

  // full after this cycle, each outcome compared ahead of the write decision
  assign read_limit = {~read_pointer[POINTER_BITS-1:POINTER_BITS-2], read_pointer[POINTER_BITS-3:0]};
  assign same_full = (gray == read_limit);
  assign ahead_full = (gray_ahead == read_limit);
  assign clear_full = (read_limit == '0);

  always_comb begin
    if (reset_voted) begin
      full_next = 1'b1;
    end else if (clear) begin
      full_next = clear_full;
    end else if (write_fire) begin
      full_next = ahead_full;
    end else begin
      full_next = same_full;
    end
  end

  tmr_register u_full (
    .clk(clk),
    .rst_n(3'b111),
    .d(full_next),
    .q(full),
    .copy_a(),
    .copy_b(),
    .copy_c()
  );

  // sram port a
  // the address has its own copies, so that the long nets to the sram pins stay off the
  // pointer increment
  tmr_register #(.WIDTH(8)) u_address (
    .clk(clk),
    .rst_n(3'b111),
    .d(binary_next[7:0]),
    .q(write_address),
    .copy_a(),
    .copy_b(),
    .copy_c()
  );

  assign write_enable = write_fire;
  assign write_data = stage_word_q;

endmodule
