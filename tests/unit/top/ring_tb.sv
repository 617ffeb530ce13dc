`timescale 1ns/1ps

module ring_tb;
  import bafoussam_pkg::*;

  localparam realtime RING_PERIOD = 50.0;

  localparam logic [6:0] RATE_CONTROL = 7'h40;
  localparam logic [6:0] RATE_STATUS = 7'h41;

  int errors;
  int frames;
  int break_case;

  logic ring_clk;
  logic ring_rst_n;
  logic rst_sync_n;
  logic in_valid;
  logic [7:0] in_data;
  logic out_valid;
  logic [7:0] out_data;
  logic [6:0] register_address;
  logic register_write;
  logic [15:0] register_write_data;
  logic [15:0] register_read_data;
  logic rate_request;
  logic rate_target;
  timing_t rate_set;
  logic rate_ack;
  logic status_update;
  logic current_rate;
  logic change_active;
  logic all_ready;
  logic [CHANNELS*3*16-1:0] counters;

  reset_sync u_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(1'b0),
    .sync_rst_n(rst_sync_n)
  );

  ring_node u_node (
    .clk(ring_clk),
    .rst_n(rst_sync_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .register_address(register_address),
    .register_write(register_write),
    .register_write_data(register_write_data),
    .register_read_data(register_read_data)
  );

  ring_registers u_registers (
    .clk(ring_clk),
    .rst_n(rst_sync_n),
    .address(register_address),
    .write(register_write),
    .write_data(register_write_data),
    .read_data(register_read_data),
    .rate_request(rate_request),
    .rate_target(rate_target),
    .rate_set(rate_set),
    .rate_ack_sync(rate_ack),
    .status_update(status_update),
    .current_rate(current_rate),
    .change_active(change_active),
    .all_ready(all_ready),
    .counters(counters)
  );

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t: %s", $realtime, message);
    end
  endtask

  initial begin
    ring_clk = 1'b0;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // status samples every few cycles, as the crossing delivers them
  initial begin
    status_update = 1'b0;
    forever begin
      repeat (5) @(negedge ring_clk);
      status_update = 1'b1;
      @(negedge ring_clk);
      status_update = 1'b0;
    end
  end

  task automatic send(input logic [7:0] node, input logic write, input logic [6:0] register,
                      input logic [15:0] data, input int count, input logic expect_reply,
                      input logic [15:0] reply);
    logic [7:0] bytes [4];
    bytes[0] = node;
    bytes[1] = {write, register};
    bytes[2] = data[7:0];
    bytes[3] = data[15:8];
    for (int index = 0; index < count; index++) begin
      @(negedge ring_clk);
      in_valid = 1'b1;
      in_data = bytes[index];
      @(posedge ring_clk);
      #1;
      if (out_valid !== 1'b1) begin
        fail($sformatf("byte %0d of a frame not forwarded", index));
      end else if (expect_reply && index == 2 && out_data !== reply[7:0]) begin
        fail($sformatf("register %h read low byte %h, expected %h", register, out_data, reply[7:0]));
      end else if (expect_reply && index == 3 && out_data !== reply[15:8]) begin
        fail($sformatf("register %h read high byte %h, expected %h", register, out_data, reply[15:8]));
      end else if (!(expect_reply && index >= 2) && out_data !== bytes[index]) begin
        fail($sformatf("byte %0d changed from %h to %h", index, bytes[index], out_data));
      end
    end
    @(negedge ring_clk);
    in_valid = 1'b0;
    in_data = 8'h5a;
    @(posedge ring_clk);
    #1;
    if (out_valid !== 1'b0) begin
      fail("ring_out_valid after the frame");
    end
    if (out_data !== 8'h5a) begin
      fail("idle byte not forwarded");
    end
    frames++;
  endtask

  task automatic read_register(input logic [6:0] register, input logic [15:0] expected);
    send(RING_NODE_ADDRESS, 1'b0, register, 16'hbeef, 4, 1'b1, expected);
  endtask

  task automatic write_register(input logic [6:0] register, input logic [15:0] value);
    send(RING_NODE_ADDRESS, 1'b1, register, value, 4, 1'b0, 16'h0);
  endtask

  function automatic logic [15:0] field_of(timing_t set, int index);
    logic [15:0] values [17];
    values = '{16'(set.cas_latency), 16'(set.write_recovery), 16'(set.t_rcd), 16'(set.t_rp),
               16'(set.t_ras), 16'(set.t_rc), 16'(set.t_rrd), 16'(set.t_faw), 16'(set.t_wr),
               16'(set.t_wtr), 16'(set.t_rtw), 16'(set.t_rtp), 16'(set.t_rfc), 16'(set.t_refi),
               16'(set.t_xsr), 16'(set.t_mrd), 16'(set.t_rtr)};
    return values[index];
  endfunction

  initial begin
    int waited;
    if (!$value$plusargs("break=%d", break_case)) begin
      break_case = 0;
    end
    errors = 0;
    frames = 0;
    in_valid = 1'b0;
    in_data = 8'h00;
    rate_ack = 1'b0;
    current_rate = 1'b0;
    change_active = 1'b0;
    all_ready = 1'b1;
    for (int slot = 0; slot < CHANNELS * 3; slot++) begin
      counters[slot*16 +: 16] = 16'h1000 + 16'(slot * 257);
    end

    // no valid bytes leave during reset, even with frames arriving
    ring_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    in_valid = 1'b1;
    in_data = RING_NODE_ADDRESS;
    repeat (RING_RESET_CYCLES) begin
      @(posedge ring_clk);
      #1;
      if (out_valid !== 1'b0) begin
        fail("ring_out_valid during ring_rst_n");
      end
    end
    @(negedge ring_clk);
    in_valid = 1'b0;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    // reset values of both timing sets
    for (int index = 0; index < 17; index++) begin
      read_register(7'(index), field_of(TIMING_SLOW_DEFAULT, index));
      read_register(7'(8'h20 + index), field_of(TIMING_FAST_DEFAULT, index));
    end
    read_register(7'h11, 16'h0);

    // write then read back, right-aligned and cut to the field width
    write_register(7'h22, 16'h0004);
    read_register(7'h22, 16'h0004);
    write_register(7'h0d, 16'hf123);
    read_register(7'h0d, 16'h0123);
    write_register(7'h0e, 16'h00c8);
    read_register(7'h0e, 16'h00c8);

    // a frame for another node passes unchanged and writes nothing
    send(8'h11, 1'b1, 7'h22, 16'h0009, 4, 1'b0, 16'h0);
    send(8'h3b, 1'b0, 7'h22, 16'h1234, 4, 1'b0, 16'h0);
    read_register(7'h22, 16'h0004);

    // a short frame does nothing
    send(RING_NODE_ADDRESS, 1'b1, 7'h22, 16'h0007, 3, 1'b0, 16'h0);
    read_register(7'h22, 16'h0004);

    // read-only and unmapped registers
    write_register(RATE_STATUS, 16'hffff);
    read_register(RATE_STATUS, 16'h0004);
    write_register(7'h50, 16'hffff);
    read_register(7'h50, 16'h1000);
    read_register(7'h53, 16'h0000);
    read_register(7'h7f, 16'h0000);
    read_register(7'h45, 16'h0000);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int kind = 0; kind < 3; kind++) begin
        read_register(7'(8'h50 + 4 * channel + kind), 16'h1000 + 16'((channel * 3 + kind) * 257));
      end
    end

    // a rate change: the held request carries the fast set as written
    write_register(RATE_CONTROL, 16'h0001);
    read_register(RATE_CONTROL, 16'h0001);
    read_register(RATE_STATUS, 16'h0006);
    if (rate_request !== 1'b1 || rate_target !== 1'b1 || rate_set.t_rcd !== 4'd4 || rate_set.t_refi !== TIMING_FAST_DEFAULT.t_refi) begin
      fail("rate change request or its held set wrong");
    end
    change_active = 1'b1;
    rate_ack = 1'b1;
    waited = 0;
    while (rate_request && waited < 20) begin
      @(posedge ring_clk);
      waited++;
    end
    if (rate_request) begin
      fail("request not dropped after the acknowledge");
    end
    repeat (10) @(posedge ring_clk);
    read_register(RATE_STATUS, 16'h0006);
    current_rate = 1'b1;
    change_active = 1'b0;
    rate_ack = 1'b0;
    repeat (20) @(posedge ring_clk);
    read_register(RATE_STATUS, 16'h0005);

    // the same target again starts nothing
    write_register(RATE_CONTROL, 16'h0001);
    repeat (3) @(posedge ring_clk);
    if (rate_request !== 1'b0) begin
      fail("a write of the current rate started a change");
    end

    // ring reset restores the reset values
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    read_register(7'h22, break_case == 1 ? 16'h0004 : 16'(TIMING_FAST_DEFAULT.t_rcd));
    read_register(RATE_CONTROL, 16'h0000);

    $display("ring: %0d frames, %0d errors", frames, errors);
    if (errors == 0 && frames > 50) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("ERROR watchdog");
    $display("TEST FAIL");
    $finish;
  end

endmodule
