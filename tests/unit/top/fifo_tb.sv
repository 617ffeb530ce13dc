`timescale 1ns/1ps

// an upset is written into the flop, which keeps it until its next edge
`define FLIP_BITS(target, index) \
  begin \
    upset_value = 64'(target) ^ (64'd1 << (index)); \
    target = upset_value[$bits(target)-1:0]; \
  end

module fifo_tb;
  import bafoussam_pkg::*;

  localparam realtime WRITE_PERIOD = 10.0;
  localparam realtime SLOW_PERIOD = 10.0;

  realtime read_period;
  string test_name;
  int seed;
  int break_case;
  int errors;
  logic [63:0] upset_value;

  logic write_clk;
  logic read_clk;
  logic write_rst_n;
  logic read_rst_n;
  logic in_valid;
  logic [WORD_BITS-1:0] in_word;
  logic in_ready;
  logic shadow_in_ready;
  logic req_ready;
  logic req_valid;
  logic shadow_req_valid;
  logic [WORD_BITS-1:0] req_word;
  logic [WORD_BITS-1:0] shadow_req_word;

  // traffic state
  int unsigned next_sequence;
  int unsigned last_received;
  bit received_any;
  int unsigned received_count;
  int unsigned lost_count;
  realtime accept_time [int unsigned];
  realtime written_time [int unsigned];
  realtime last_reset_start;
  realtime last_reset_end;
  realtime flushed_before;
  int write_rate;
  int read_rate;
  bit traffic_on;
  bit single_write;
  bit comparing;
  bit shadow_check;

  fifo_harness dut (
    .write_clk(write_clk),
    .write_rst_n(write_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_word(in_word),
    .read_clk(read_clk),
    .read_rst_n(read_rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_word(req_word)
  );

  fifo_harness shadow (
    .write_clk(write_clk),
    .write_rst_n(write_rst_n),
    .in_valid(in_valid),
    .in_ready(shadow_in_ready),
    .in_word(in_word),
    .read_clk(read_clk),
    .read_rst_n(read_rst_n),
    .req_valid(shadow_req_valid),
    .req_ready(req_ready),
    .req_word(shadow_req_word)
  );

  // clocks
  initial begin
    write_clk = 1'b0;
    forever #(WRITE_PERIOD / 2) write_clk = ~write_clk;
  end

  initial begin
    read_clk = 1'b0;
    #($urandom_range(9999) / 1000.0);
    forever #(read_period / 2) read_clk = ~read_clk;
  end

  function automatic logic [WORD_BITS-1:0] word_of(int unsigned sequence_number);
    return {sequence_number[15:0] ^ 16'ha5c3, sequence_number};
  endfunction

  function automatic bit protected_word(int unsigned sequence_number);
    realtime latest;
    latest = (last_reset_start > last_reset_end) ? last_reset_start : last_reset_end;
    return accept_time[sequence_number] > latest;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t: %s", $realtime, message);
    end
  endtask

  // writer: drive on the falling edge, count on the rising edge
  assign in_word = word_of(next_sequence);

  always @(posedge write_clk) begin
    if (in_valid && in_ready) begin
      accept_time[next_sequence] = $realtime;
      next_sequence = next_sequence + 1;
    end
  end

  // the write stage is ahead of the fifo, so a word counts as in the fifo once it is written
  always @(posedge write_clk) begin
    if (dut.u_fifo.write_enable) begin
      written_time[dut.u_fifo.write_data[31:0]] = $realtime;
    end
  end

  always @(negedge write_clk) begin
    in_valid <= (traffic_on && ($urandom_range(99) < write_rate)) || single_write;
  end

  // reader and scoreboard
  always @(negedge read_clk) begin
    req_ready <= comparing && ($urandom_range(99) < read_rate);
  end

  always @(posedge read_clk) begin
    if (comparing && req_valid && req_ready) begin
      int unsigned sequence_number;
      sequence_number = req_word[31:0];
      if (req_word != word_of(sequence_number)) begin
        fail($sformatf("corrupt word %h", req_word));
      end else if (sequence_number >= next_sequence) begin
        fail($sformatf("word %0d was never written", sequence_number));
      end else if (received_any && sequence_number <= last_received) begin
        fail($sformatf("word %0d after %0d: duplicated or reordered", sequence_number, last_received));
      end else if (written_time.exists(sequence_number) && written_time[sequence_number] < flushed_before) begin
        fail($sformatf("word %0d, in the fifo when a reset began, delivered after that reset", sequence_number));
      end else begin
        for (int unsigned skipped = received_any ? last_received + 1 : 0; skipped < sequence_number; skipped++) begin
          lost_count++;
          if (protected_word(skipped)) begin
            fail($sformatf("word %0d lost without a reset", skipped));
          end
        end
        last_received = sequence_number;
        received_any = 1'b1;
        received_count++;
      end
    end
  end

  // the upset copy must never change what the fifo does
  always @(posedge read_clk) begin
    if (shadow_check && (req_valid !== shadow_req_valid || (req_valid && req_word !== shadow_req_word))) begin
      fail("read side differs from the shadow fifo");
    end
  end

  always @(posedge write_clk) begin
    if (shadow_check && in_ready !== shadow_in_ready) begin
      fail("write side differs from the shadow fifo");
    end
  end

  // resets at the minimum lengths
  task automatic pulse_reset(bit write_side, bit read_side);
    if ($test$plusargs("verbose")) begin
      $display("%0t reset write %0d read %0d", $realtime, write_side, read_side);
    end
    last_reset_start = $realtime;
    if (write_side) begin
      write_rst_n = 1'b0;

      // the failing case of an asynchronous pointer clear, which the sweep must catch
      if (break_case == 2) begin
        dut.u_fifo.u_write.u_pointer.u_copy_a.value_q = '0;
        dut.u_fifo.u_write.u_pointer.u_copy_b.value_q = '0;
        dut.u_fifo.u_write.u_pointer.u_copy_c.value_q = '0;
      end
    end
    if (read_side) begin
      read_rst_n = 1'b0;
    end
    fork
      begin
        if (write_side) begin
          #(SYS_RESET_CYCLES * WRITE_PERIOD);
          write_rst_n = 1'b1;
        end
      end
      begin
        if (read_side) begin
          #(MC_RESET_CYCLES * SLOW_PERIOD);
          read_rst_n = 1'b1;
        end
      end
    join
    last_reset_end = $realtime;

    // a reset empties the fifo, so nothing written before it may come out after it
    flushed_before = last_reset_start;
  endtask

  // until the read side has been idle for 40 cycles
  task automatic drain();
    int idle;
    int waited;
    traffic_on = 1'b0;
    read_rate = 100;
    idle = 0;
    waited = 0;
    while (idle < 40 && waited < 5000) begin
      @(posedge read_clk);
      idle = req_valid ? 0 : idle + 1;
      waited++;
    end
  endtask

  task automatic check_drained(string where);
    int unsigned expected_last;
    drain();
    expected_last = next_sequence - 1;
    if (next_sequence != 0 && (!received_any || last_received != expected_last)) begin
      if (protected_word(expected_last)) begin
        fail($sformatf("%s: last word %0d not delivered, last received %0d", where, expected_last, last_received));
      end
    end
  endtask

  task automatic run_traffic(int cycles);
    traffic_on = 1'b1;
    write_rate = $urandom_range(30, 100);
    read_rate = $urandom_range(30, 100);
    repeat (cycles) @(posedge write_clk);
  endtask

  // one reset placed around a pointer update, with the fifo empty or holding one entry
  task automatic reset_case(int kind, bit one_entry, int offset);
    drain();
    if (one_entry) begin
      read_rate = 0;
      traffic_on = 1'b1;
      write_rate = 100;
      wait (next_sequence % 4 == 0);
      repeat (4) begin
        @(posedge write_clk iff (in_valid && in_ready));
      end
      traffic_on = 1'b0;
      repeat (40) @(posedge read_clk);
    end

    // one write, accepted 3.5 write periods from here and in the sram with its pointer one edge later
    @(negedge write_clk);
    fork
      begin
        #(3 * WRITE_PERIOD - 1);
        single_write = 1'b1;
        #2;
        single_write = 1'b0;
      end
      begin
        #(4.5 * WRITE_PERIOD + offset * read_period + $urandom_range(999) * read_period / 1000.0);
      end
    join
    pulse_reset(kind != 1, kind != 0);

    // traffic from the first cycle after the reset
    traffic_on = 1'b1;
    write_rate = 100;
    read_rate = 100;
    repeat (150) @(posedge write_clk);
    check_drained($sformatf("reset %0d, one entry %0d, offset %0d", kind, one_entry, offset));
  endtask

  // single upsets, each written into one flop, then a wait for the next edge of its clock
  task automatic upset(int target, int copy, int bit_index);
    case (target)
      0: begin
        case (copy)
          0: `FLIP_BITS(dut.u_fifo.u_write.u_pointer.u_copy_a.value_q, bit_index)
          1: `FLIP_BITS(dut.u_fifo.u_write.u_pointer.u_copy_b.value_q, bit_index)
          default: `FLIP_BITS(dut.u_fifo.u_write.u_pointer.u_copy_c.value_q, bit_index)
        endcase
        @(posedge write_clk);
        #0.01;
      end
      1: begin
        case (copy)
          0: `FLIP_BITS(dut.u_fifo.u_read.u_pointer.u_copy_a.value_q, bit_index)
          1: `FLIP_BITS(dut.u_fifo.u_read.u_pointer.u_copy_b.value_q, bit_index)
          default: `FLIP_BITS(dut.u_fifo.u_read.u_pointer.u_copy_c.value_q, bit_index)
        endcase
        @(posedge read_clk);
        #0.01;
      end
      2: begin
        case (copy)
          0: `FLIP_BITS(dut.u_fifo.u_write.u_full.u_copy_a.value_q, 0)
          1: `FLIP_BITS(dut.u_fifo.u_write.u_full.u_copy_b.value_q, 0)
          default: `FLIP_BITS(dut.u_fifo.u_write.u_full.u_copy_c.value_q, 0)
        endcase
        @(posedge write_clk);
        #0.01;
      end
      3: begin
        case (copy)
          0: `FLIP_BITS(dut.u_fifo.u_read.u_issue.u_copy_a.value_q, 0)
          1: `FLIP_BITS(dut.u_fifo.u_read.u_issue.u_copy_b.value_q, 0)
          default: `FLIP_BITS(dut.u_fifo.u_read.u_issue.u_copy_c.value_q, 0)
        endcase
        @(posedge read_clk);
        #0.01;
      end
      4: begin
        case (copy)
          0: `FLIP_BITS(dut.u_fifo.u_to_read_a.g_bit[0].u_sync.stage1_q, 0)
          1: `FLIP_BITS(dut.u_fifo.u_to_read_b.g_bit[4].u_sync.stage2_q, 0)
          default: `FLIP_BITS(dut.u_fifo.u_to_read_c.g_bit[8].u_sync.stage2_q, 0)
        endcase
        @(posedge read_clk);
        #0.01;
      end
      5: begin
        case (copy)
          0: `FLIP_BITS(dut.u_fifo.u_to_write_a.g_bit[0].u_sync.stage2_q, 0)
          1: `FLIP_BITS(dut.u_fifo.u_to_write_b.g_bit[4].u_sync.stage1_q, 0)
          default: `FLIP_BITS(dut.u_fifo.u_to_write_c.g_bit[8].u_sync.stage2_q, 0)
        endcase
        @(posedge write_clk);
        #0.01;
      end
      6: begin
        case (copy)
          0: dut.u_write_reset_a.u_reset.stage2_q = 1'b0;
          1: dut.u_write_reset_b.u_reset.stage1_q = 1'b0;
          default: dut.u_write_reset_c.u_hold.stage2_q = 1'b0;
        endcase
        @(posedge write_clk);
        #0.01;
      end
      7: begin
        case (copy)
          0: dut.u_read_reset_a.u_hold.stage1_q = 1'b0;
          1: dut.u_read_reset_b.u_reset.stage2_q = 1'b0;
          default: dut.u_read_reset_c.u_reset.stage1_q = 1'b0;
        endcase
        @(posedge read_clk);
        #0.01;
      end
      8: begin
        case (copy)
          0: `FLIP_BITS(dut.u_fifo.u_write.u_state.u_copy_a.value_q, bit_index % 2)
          1: `FLIP_BITS(dut.u_fifo.u_read.u_state.u_copy_b.value_q, bit_index % 2)
          default: `FLIP_BITS(dut.u_fifo.u_read.u_skid_count.u_copy_c.value_q, bit_index % 2)
        endcase
        @(posedge write_clk);
        @(posedge read_clk);
        #0.01;
      end
      default: begin
        case (copy)
          0: `FLIP_BITS(dut.u_fifo.u_write.u_stage_valid.u_copy_a.value_q, 0)
          1: `FLIP_BITS(dut.u_fifo.u_read.u_pin_valid.u_copy_b.value_q, 0)
          default: `FLIP_BITS(dut.u_fifo.u_read.u_read_valid.u_copy_c.value_q, 0)
        endcase
        @(posedge write_clk);
        @(posedge read_clk);
        #0.01;
      end
    endcase
  endtask

  // copies agree a few edges after an upset (the synchronizer chains need their depth)
  task automatic check_copies(string where);
    repeat (6) @(posedge write_clk);
    repeat (6) @(posedge read_clk);
    if (dut.u_fifo.u_write.u_pointer.u_copy_a.value_q != dut.u_fifo.u_write.u_pointer.u_copy_b.value_q
        || dut.u_fifo.u_write.u_pointer.u_copy_a.value_q != dut.u_fifo.u_write.u_pointer.u_copy_c.value_q
        || dut.u_fifo.u_read.u_pointer.u_copy_a.value_q != dut.u_fifo.u_read.u_pointer.u_copy_b.value_q
        || dut.u_fifo.u_read.u_pointer.u_copy_a.value_q != dut.u_fifo.u_read.u_pointer.u_copy_c.value_q
        || dut.u_fifo.u_read.u_skid_count.u_copy_c.value_q != shadow.u_fifo.u_read.u_skid_count.u_copy_c.value_q
        || dut.u_fifo.u_write.u_state.u_copy_a.value_q != shadow.u_fifo.u_write.u_state.u_copy_a.value_q) begin
      fail($sformatf("%s: copies disagree after the upset", where));
    end
  endtask

  // the pointer copies reload from the vote on the first edge
  task automatic check_one_edge(int target, int copy, int bit_index);
    if (target == 0) begin
      case (copy)
        0: `FLIP_BITS(dut.u_fifo.u_write.u_pointer.u_copy_a.value_q, bit_index)
        1: `FLIP_BITS(dut.u_fifo.u_write.u_pointer.u_copy_b.value_q, bit_index)
        default: `FLIP_BITS(dut.u_fifo.u_write.u_pointer.u_copy_c.value_q, bit_index)
      endcase
      @(posedge write_clk);
      #0.01;
      if (dut.u_fifo.u_write.u_pointer.u_copy_a.value_q != dut.u_fifo.u_write.u_pointer.u_copy_b.value_q
          || dut.u_fifo.u_write.u_pointer.u_copy_a.value_q != dut.u_fifo.u_write.u_pointer.u_copy_c.value_q) begin
        fail("write pointer copies disagree one edge after the upset");
      end
    end else begin
      case (copy)
        0: `FLIP_BITS(dut.u_fifo.u_read.u_pointer.u_copy_a.value_q, bit_index)
        1: `FLIP_BITS(dut.u_fifo.u_read.u_pointer.u_copy_b.value_q, bit_index)
        default: `FLIP_BITS(dut.u_fifo.u_read.u_pointer.u_copy_c.value_q, bit_index)
      endcase
      @(posedge read_clk);
      #0.01;
      if (dut.u_fifo.u_read.u_pointer.u_copy_a.value_q != dut.u_fifo.u_read.u_pointer.u_copy_b.value_q
          || dut.u_fifo.u_read.u_pointer.u_copy_a.value_q != dut.u_fifo.u_read.u_pointer.u_copy_c.value_q) begin
        fail("read pointer copies disagree one edge after the upset");
      end
    end
  endtask

  // a fault in all three copies must be caught by the scoreboard
  task automatic broken_pointer();
    run_traffic(600);
    read_rate = 0;
    traffic_on = 1'b0;
    repeat (20) @(posedge read_clk);
    @(negedge read_clk);
    `FLIP_BITS(dut.u_fifo.u_read.u_pointer.u_copy_a.value_q, 7)
    `FLIP_BITS(dut.u_fifo.u_read.u_pointer.u_copy_b.value_q, 7)
    `FLIP_BITS(dut.u_fifo.u_read.u_pointer.u_copy_c.value_q, 7)
    `FLIP_BITS(dut.u_fifo.u_read.u_binary.u_copy_a.value_q, 7)
    `FLIP_BITS(dut.u_fifo.u_read.u_binary.u_copy_b.value_q, 7)
    `FLIP_BITS(dut.u_fifo.u_read.u_binary.u_copy_c.value_q, 7)
    `FLIP_BITS(dut.u_fifo.u_read.u_binary_ahead.u_copy_a.value_q, 7)
    `FLIP_BITS(dut.u_fifo.u_read.u_binary_ahead.u_copy_b.value_q, 7)
    `FLIP_BITS(dut.u_fifo.u_read.u_binary_ahead.u_copy_c.value_q, 7)
    @(posedge read_clk);
    #0.01;
    read_rate = 100;
    repeat (400) @(posedge read_clk);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "traffic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("break=%d", break_case)) begin
      break_case = 0;
    end
    read_period = 7.273;
    if ($test$plusargs("slow")) begin
      read_period = SLOW_PERIOD;
    end
    void'($urandom(seed));
    errors = 0;
    next_sequence = 0;
    flushed_before = 0.0;
    received_any = 1'b0;
    received_count = 0;
    lost_count = 0;
    traffic_on = 1'b0;
    single_write = 1'b0;
    comparing = 1'b0;
    shadow_check = 1'b0;
    in_valid = 1'b0;
    req_ready = 1'b0;
    write_rate = 100;
    read_rate = 100;

    // both resets from the random start state
    last_reset_start = $realtime;
    write_rst_n = 1'b0;
    read_rst_n = 1'b0;
    #(MC_RESET_CYCLES * SLOW_PERIOD);
    write_rst_n = 1'b1;
    read_rst_n = 1'b1;
    last_reset_end = $realtime;
    repeat (10) @(posedge write_clk);
    comparing = 1'b1;
    shadow_check = (test_name == "upset");

    case (test_name)
      "traffic": begin
        for (int round = 0; round < 40; round++) begin
          run_traffic(300);
          case ($urandom_range(3))
            0: pulse_reset(1'b1, 1'b0);
            1: pulse_reset(1'b0, 1'b1);
            2: pulse_reset(1'b1, 1'b1);
            default: ;
          endcase
        end
        check_drained("traffic");
      end
      "reset_sweep": begin
        run_traffic(2000);
        for (int kind = 0; kind < 3; kind++) begin
          for (int one_entry = 0; one_entry < 2; one_entry++) begin
            for (int offset = -3; offset <= 6; offset++) begin
              reset_case(kind, one_entry[0], offset);
            end
          end
        end
      end
      "full": begin
        for (int round = 0; round < 8; round++) begin
          int unsigned first;
          first = next_sequence;
          read_rate = 0;
          traffic_on = 1'b1;
          write_rate = 100;
          repeat (400) @(posedge write_clk);
          if (next_sequence - first < 256 || next_sequence - first > 260 || in_ready) begin
            fail($sformatf("%0d words taken by a fifo that is not read", next_sequence - first));
          end
          case (round % 4)
            1: pulse_reset(1'b1, 1'b0);
            2: pulse_reset(1'b0, 1'b1);
            3: pulse_reset(1'b1, 1'b1);
            default: ;
          endcase
          check_drained($sformatf("full round %0d", round));
        end
      end
      "upset": begin
        run_traffic(2000);
        for (int round = 0; round < 60; round++) begin
          int target;
          int copy;
          int bit_index;
          target = round % 10;
          copy = $urandom_range(2);
          bit_index = $urandom_range(9 - 1);
          traffic_on = 1'b1;
          repeat ($urandom_range(5, 40)) @(posedge write_clk);
          #($urandom_range(9000) / 1000.0);
          upset(target, copy, bit_index);
          check_copies($sformatf("upset target %0d copy %0d bit %0d", target, copy, bit_index));
        end
        for (int round = 0; round < 20; round++) begin
          repeat ($urandom_range(5, 40)) @(posedge write_clk);
          #($urandom_range(4000) / 1000.0);
          check_one_edge(round % 2, $urandom_range(2), $urandom_range(9 - 1));
        end
        check_drained("upset");
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    if (break_case == 1) begin
      broken_pointer();
    end

    $display("fifo %s: %0d written, %0d received, %0d lost to resets, %0d errors",
             test_name, next_sequence, received_count, lost_count, errors);
    if (errors == 0 && received_count > 100) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #50ms;
    $display("ERROR watchdog");
    $display("TEST FAIL");
    $finish;
  end

endmodule
