module rate_sequencer
  import bafoussam_pkg::*;
(
  input  logic clk,
  input  logic [2:0] rst_n,
  input  logic scan_en,

  // request from the ring, data held by the ring while requested
  input  logic rate_request,
  input  logic rate_target,
  input  timing_t rate_set,
  output logic [2:0] rate_ack,

  // channels
  input  logic [CHANNELS-1:0] sts_ready,
  input  logic [CHANNELS-1:0] sts_self_refresh,
  output logic ctl_self_refresh,
  output logic cfg_load,
  output timing_t cfg,

  // clock switch
  output logic [2:0] select_fast,
  input  logic [2:0] fast_enable,
  input  logic [2:0] slow_enable,

  // status
  output logic current_rate,
  output logic change_active
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] COMPARE = 3'd1;
  localparam logic [2:0] ENTER = 3'd2;
  localparam logic [2:0] SWITCH = 3'd3;
  localparam logic [2:0] LOAD = 3'd4;
  localparam logic [2:0] EXIT = 3'd5;
  localparam logic [2:0] FINISH = 3'd6;

  logic [2:0] request_sync;
  logic [2:0] fast_sync;
  logic [2:0] slow_sync;
  logic request;
  logic fast_on;
  logic slow_on;
  logic [2:0] state;
  logic [2:0] state_next;
  logic select;
  logic select_next;
  logic target_q;
  logic capture;
  logic capture_clk;
  logic switched;
  logic all_ready;
  logic all_self_refresh;
  logic any_self_refresh;
  logic rst_voted_n;

  // synchronizers, one bank per copy
  sync_bank #(.WIDTH(3)) u_sync_a (
    .clk(clk),
    .rst_n(rst_n[0]),
    .async_in({rate_request, fast_enable[0], slow_enable[0]}),
    .sync_out({request_sync[0], fast_sync[0], slow_sync[0]})
  );

  sync_bank #(.WIDTH(3)) u_sync_b (
    .clk(clk),
    .rst_n(rst_n[1]),
    .async_in({rate_request, fast_enable[1], slow_enable[1]}),
    .sync_out({request_sync[1], fast_sync[1], slow_sync[1]})
  );

  sync_bank #(.WIDTH(3)) u_sync_c (
    .clk(clk),
    .rst_n(rst_n[2]),
    .async_in({rate_request, fast_enable[2], slow_enable[2]}),
    .sync_out({request_sync[2], fast_sync[2], slow_sync[2]})
  );

  tmr_vote u_request_vote (
    .copy_a(request_sync[0]),
    .copy_b(request_sync[1]),
    .copy_c(request_sync[2]),
    .majority(request)
  );

  tmr_vote u_fast_vote (
    .copy_a(fast_sync[0]),
    .copy_b(fast_sync[1]),
    .copy_c(fast_sync[2]),
    .majority(fast_on)
  );

  tmr_vote u_slow_vote (
    .copy_a(slow_sync[0]),
    .copy_b(slow_sync[1]),
    .copy_c(slow_sync[2]),
    .majority(slow_on)
  );

  // channel summary
  assign all_ready = &sts_ready;
  assign all_self_refresh = &sts_self_refresh;
  assign any_self_refresh = |sts_self_refresh;
  assign switched = target_q ? (fast_on && !slow_on) : (slow_on && !fast_on);

  // sequence
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (capture) begin
          state_next = COMPARE;
        end
      end
      COMPARE: begin
        if (target_q == select) begin
          state_next = FINISH;
        end else begin
          state_next = ENTER;
        end
      end
      ENTER: begin
        if (all_self_refresh) begin
          state_next = SWITCH;
        end
      end
      SWITCH: begin
        if (switched) begin
          state_next = LOAD;
        end
      end
      LOAD: begin
        state_next = EXIT;
      end
      EXIT: begin
        if (!any_self_refresh) begin
          state_next = FINISH;
        end
      end
      FINISH: begin
        if (!request) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  tmr_register #(.WIDTH(3)) u_state (
    .clk(clk),
    .rst_n(rst_n),
    .d(state_next),
    .q(state),
    .copy_a(),
    .copy_b(),
    .copy_c()
  );

  tmr_register u_ack (
    .clk(clk),
    .rst_n(rst_n),
    .d(state_next != IDLE),
    .q(),
    .copy_a(rate_ack[0]),
    .copy_b(rate_ack[1]),
    .copy_c(rate_ack[2])
  );

  tmr_register u_self_refresh (
    .clk(clk),
    .rst_n(rst_n),
    .d(state_next == ENTER || state_next == SWITCH || state_next == LOAD),
    .q(ctl_self_refresh),
    .copy_a(),
    .copy_b(),
    .copy_c()
  );

  tmr_register u_load (
    .clk(clk),
    .rst_n(rst_n),
    .d(state_next == LOAD),
    .q(cfg_load),
    .copy_a(),
    .copy_b(),
    .copy_c()
  );

  // rate select, reset to slow
  assign select_next = (state_next == SWITCH) ? target_q : select;

  tmr_register u_select (
    .clk(clk),
    .rst_n(rst_n),
    .d(select_next),
    .q(select),
    .copy_a(select_fast[0]),
    .copy_b(select_fast[1]),
    .copy_c(select_fast[2])
  );

  // held request
  tmr_vote u_rst_vote (
    .copy_a(rst_n[0]),
    .copy_b(rst_n[1]),
    .copy_c(rst_n[2]),
    .majority(rst_voted_n)
  );

  // take a request only with every channel ready. A request that the ring dropped just before
  // an mc_rst_n can still be seen when the reset ends, and taking it then repeats the change.
  assign capture = (state == IDLE) && request && all_ready;

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  // voted reset, so that one copy's reset synchronizer cannot change a request in progress
  always_ff @(posedge capture_clk or negedge rst_voted_n) begin
    if (!rst_voted_n) begin
      target_q <= 1'b0;
      cfg <= TIMING_SLOW_DEFAULT;
    end else begin
      target_q <= rate_target;
      cfg <= rate_set;
    end
  end

  assign current_rate = select;
  assign change_active = (state != IDLE);

endmodule
