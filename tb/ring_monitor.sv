module ring_monitor
  import bafoussam_pkg::*;
  import bafoussam_model_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic uncertain,
  input  logic [CHANNELS-1:0][15:0] corrected,
  input  logic [CHANNELS-1:0][15:0] uncorrectable,
  input  logic in_valid,
  input  logic [7:0] in_data,
  input  logic out_valid,
  input  logic [7:0] out_data
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [7:0] frame [4];
  int position;
  bit compare;
  bit expected_valid;
  logic [7:0] expected_data;
  bit exact;
  bit status_byte;
  int reset_cycles;
  int release_cycles;

  initial begin
    position = 0;
    compare = 0;
    reset_cycles = 0;
    release_cycles = 0;
  end

  function automatic bit mapped(int index);
    if (index < SET_FIELDS) return 1;
    if (index >= REGISTER_TIMING_FAST && index < REGISTER_TIMING_FAST + SET_FIELDS) return 1;
    if (index == REGISTER_RATE_CONTROL || index == REGISTER_RATE_STATUS) return 1;
    if (index >= REGISTER_COUNTERS && index < REGISTER_COUNTERS + 4 * CHANNELS && (index & 3) != 3) return 1;
    return 0;
  endfunction

  always @(posedge clk) begin
    int index;
    logic [15:0] value;
    compare = 0;
    if (!rst_n) begin
      position = 0;
    end else if (enable) begin
      expected_valid = in_valid;
      expected_data = in_data;
      exact = release_cycles > 3 && !uncertain;
      status_byte = 0;
      if (in_valid) begin
        if (position == 4) position = 0;
        frame[position] = in_data;
        if ((position == 2 || position == 3) && frame[0] == RING_NODE_ADDRESS && !frame[1][7]) begin
          index = int'(frame[1][6:0]);
          value = mapped(index) ? board.registers[index] : 16'h0;
          if (index >= REGISTER_COUNTERS && index < REGISTER_COUNTERS + 4 * CHANNELS && (index & 3) == 1) begin
            value = corrected[(index - REGISTER_COUNTERS) / 4];
          end
          if (index >= REGISTER_COUNTERS && index < REGISTER_COUNTERS + 4 * CHANNELS && (index & 3) == 2) begin
            value = uncorrectable[(index - REGISTER_COUNTERS) / 4];
          end
          if (index == REGISTER_RATE_STATUS) begin
            status_byte = 1;
          end
          expected_data = position == 2 ? value[7:0] : value[15:8];
        end
        if (position == 3 && frame[0] == RING_NODE_ADDRESS && frame[1][7] && !uncertain) begin
          board.write_register(int'(frame[1][6:0]), {in_data, frame[2]});
        end
        position++;
      end else begin
        position = 0;
      end
      compare = 1;
    end
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      reset_cycles++;
      release_cycles = 0;
      if (enable && reset_cycles > 1 && out_valid) fail("ring_out_valid high during ring_rst_n");
    end else begin
      reset_cycles = 0;
      if (release_cycles < 1000) release_cycles++;
      if (compare && exact) begin
        if (out_valid != expected_valid) begin
          fail($sformatf("ring_out_valid %0d, expected %0d", out_valid, expected_valid));
        end else if (expected_valid && status_byte) begin
          if (position == 3 && out_data[7:3] != 5'b0) fail($sformatf("RATE_STATUS low byte 0x%02h has reserved bits set", out_data));
          if (position == 4 && out_data != 8'h0) fail($sformatf("RATE_STATUS high byte 0x%02h not zero", out_data));
        end else if (expected_valid && out_data != expected_data) begin
          fail($sformatf("ring_out_data 0x%02h, expected 0x%02h (frame byte %0d, node 0x%02h, register byte 0x%02h)",
                         out_data, expected_data, position - 1, frame[0], frame[1]));
        end
      end else if (compare && out_valid && out_data != expected_data && position != 3 && position != 4) begin
        fail($sformatf("ring_out_data 0x%02h, expected 0x%02h after ring reset", out_data, expected_data));
      end
    end
  end

endmodule
