module ring_registers
  import bafoussam_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // ring node
  input  logic [6:0] address,
  input  logic write,
  input  logic [15:0] write_data,
  output logic [15:0] read_data,

  // rate change request to the controller domain, data held while requested
  output logic rate_request,
  output logic rate_target,
  output timing_t rate_set,
  input  logic rate_ack_sync,

  // status from the controller domain
  input  logic status_update,
  input  logic current_rate,
  input  logic change_active,
  input  logic all_ready,
  input  logic [CHANNELS*3*16-1:0] counters
);

  localparam logic [6:0] RATE_CONTROL = 7'h40;
  localparam logic [6:0] RATE_STATUS = 7'h41;
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] LOAD = 3'd1;
  localparam logic [2:0] REQUEST = 3'd2;
  localparam logic [2:0] RELEASE = 3'd3;
  localparam logic [2:0] RESUME = 3'd4;

  timing_t slow_q;
  timing_t fast_q;
  logic target_q;
  logic pending_q;
  logic [2:0] state_q;
  logic [1:0] settle_q;
  logic rate_write;
  logic decide;
  logic start;
  logic busy;
  logic [15:0] counter_value;
  logic [7:0] counter_slot;

  function automatic logic [15:0] timing_field(input timing_t set, input logic [4:0] index);
    logic [15:0] value;
    value = 16'd0;
    case (index)
      5'd0: value = 16'(set.cas_latency);
      5'd1: value = 16'(set.write_recovery);
      5'd2: value = 16'(set.t_rcd);
      5'd3: value = 16'(set.t_rp);
      5'd4: value = 16'(set.t_ras);
      5'd5: value = 16'(set.t_rc);
      5'd6: value = 16'(set.t_rrd);
      5'd7: value = 16'(set.t_faw);
      5'd8: value = 16'(set.t_wr);
      5'd9: value = 16'(set.t_wtr);
      5'd10: value = 16'(set.t_rtw);
      5'd11: value = 16'(set.t_rtp);
      5'd12: value = 16'(set.t_rfc);
      5'd13: value = 16'(set.t_refi);
      5'd14: value = 16'(set.t_xsr);
      5'd15: value = 16'(set.t_mrd);
      5'd16: value = 16'(set.t_rtr);
      default: value = 16'd0;
    endcase
    return value;
  endfunction

  function automatic timing_t timing_update(input timing_t set, input logic [4:0] index,
                                            input logic [15:0] value);
    timing_t result;
    result = set;
    case (index)
      5'd0: result.cas_latency = value[2:0];
      5'd1: result.write_recovery = value[2:0];
      5'd2: result.t_rcd = value[3:0];
      5'd3: result.t_rp = value[3:0];
      5'd4: result.t_ras = value[4:0];
      5'd5: result.t_rc = value[4:0];
      5'd6: result.t_rrd = value[3:0];
      5'd7: result.t_faw = value[4:0];
      5'd8: result.t_wr = value[3:0];
      5'd9: result.t_wtr = value[3:0];
      5'd10: result.t_rtw = value[3:0];
      5'd11: result.t_rtp = value[3:0];
      5'd12: result.t_rfc = value[6:0];
      5'd13: result.t_refi = value[11:0];
      5'd14: result.t_xsr = value[7:0];
      5'd15: result.t_mrd = value[2:0];
      5'd16: result.t_rtr = value[2:0];
      default: result = set;
    endcase
    return result;
  endfunction

  // timing sets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slow_q <= TIMING_SLOW_DEFAULT;
      fast_q <= TIMING_FAST_DEFAULT;
    end else if (write && address[6:5] == 2'b00) begin
      slow_q <= timing_update(slow_q, address[4:0], write_data);
    end else if (write && address[6:5] == 2'b01) begin
      fast_q <= timing_update(fast_q, address[4:0], write_data);
    end
  end

  // rate control
  assign rate_write = write && address == RATE_CONTROL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_q <= 1'b0;
    end else if (rate_write) begin
      target_q <= write_data[0];
    end
  end

  // a write during a change is kept, and the last target written is compared with the rate
  // once the status after that change has settled
  assign decide = (state_q == IDLE) && (settle_q == 2'd0) && pending_q;
  assign start = decide && (target_q != current_rate);
  assign busy = (state_q != IDLE) || (settle_q != 2'd0) || pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else if (rate_write) begin
      pending_q <= 1'b1;
    end else if (decide) begin
      pending_q <= 1'b0;
    end
  end

  // after ring_rst_n, wait for a status sample with no change in progress and the acknowledge
  // low. A change taken before the reset can still be running, and its acknowledge would
  // answer the next request. change_active is loaded with the acknowledge, so one sample holds both.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= RESUME;
      settle_q <= 2'd0;
      rate_request <= 1'b0;
    end else begin
      case (state_q)
        RESUME: begin
          if (status_update && !change_active && !rate_ack_sync) begin
            state_q <= IDLE;
          end
        end
        IDLE: begin
          if (start) begin
            state_q <= LOAD;
          end else if (status_update && settle_q != 2'd0) begin
            settle_q <= settle_q - 2'd1;
          end
        end
        LOAD: begin
          // the request is a flop of its own, since it crosses to the controller clock
          state_q <= REQUEST;
          rate_request <= 1'b1;
        end
        REQUEST: begin
          if (rate_ack_sync) begin
            state_q <= RELEASE;
            rate_request <= 1'b0;
          end
        end
        default: begin
          // two fresh status samples before the next decision, so the rate compared and
          // shown in RATE_STATUS is never the one from before the change
          if (!rate_ack_sync) begin
            state_q <= IDLE;
            settle_q <= 2'd2;
          end
        end
      endcase
    end
  end

  // no reset on the held set, since the controller may be loading it when ring_rst_n asserts
  always_ff @(posedge clk) begin
    if (start) begin
      rate_target <= target_q;
      rate_set <= target_q ? fast_q : slow_q;
    end
  end

  // read mux
  assign counter_slot = {1'b0, address[3:2], 5'd0} + {2'd0, address[3:2], 4'd0} + {2'd0, address[1:0], 4'd0};
  assign counter_value = counters[counter_slot +: 16];

  always_comb begin
    read_data = 16'd0;
    if (address[6:5] == 2'b00) begin
      read_data = timing_field(slow_q, address[4:0]);
    end else if (address[6:5] == 2'b01) begin
      read_data = timing_field(fast_q, address[4:0]);
    end else if (address == RATE_CONTROL) begin
      read_data = {15'd0, target_q};
    end else if (address == RATE_STATUS) begin
      read_data = {13'd0, all_ready, busy || change_active, current_rate};
    end else if (address[6:4] == 3'b101 && address[1:0] != 2'b11) begin
      read_data = counter_value;
    end
  end

endmodule
