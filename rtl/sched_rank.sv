module sched_rank
  import bafoussam_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  timing_t timing,
  input  timing_load_t loads,

  // commands to this rank, and columns to the other one
  input  logic activate,
  input  logic read,
  input  logic write,
  input  logic column_other,
  input  logic refresh,
  input  logic self_refresh_entry,
  input  logic clock_enable,
  input  logic refresh_count,
  input  logic refresh_restart,

  // conditions
  output logic busy_done,
  output logic cke,
  output logic refresh_due,
  output logic odt_active,

  // voting
  output rank_state_t state,
  output rank_state_t next_state,
  input  rank_state_t other_next_1,
  input  rank_state_t other_next_2
);

  // every timer expired, clock enable low
  localparam rank_state_t STATE_RESET = {4'd0, 1'b1, 20'd0, 4'b1111, 4'd0, 1'b1, 3'd0, 1'b1, 8'd0, 1'b1, 12'd0, 4'd0,
      2'd0, 1'b0};

  rank_state_t state_q;
  rank_state_t state_next;
  rank_state_t state_d;

  assign busy_done = state_q.busy_done;
  assign cke = state_q.cke;
  assign refresh_due = (state_q.owed != '0);
  assign odt_active = write || (state_q.odt != '0);

  always_comb begin
    countdown_t rrd_step;
    countdown_t wtr_step;
    countdown_t busy_step;
    countdown_t gap_idle;
    countdown_t gap_own;
    countdown_t gap_other;
    countdown_t faw_load;
    countdown_t [3:0] faw_step;
    logic tick;
    state_next = state_q;

    // activate spacing and the four-activate window, oldest of the last four in faw[3]
    rrd_step = countdown_load(8'(state_q.rrd), activate, 8'(loads.rrd), loads.rrd_short);
    state_next.rrd = rrd_step.count[3:0];
    state_next.rrd_done = rrd_step.done;
    faw_load = countdown_load(8'd0, 1'b1, 8'(loads.faw), loads.faw_short);
    faw_step[0] = countdown_load(8'(state_q.faw[0]), 1'b0, 8'd0, 1'b0);
    faw_step[1] = countdown_load(8'(state_q.faw[1]), 1'b0, 8'd0, 1'b0);
    faw_step[2] = countdown_load(8'(state_q.faw[2]), 1'b0, 8'd0, 1'b0);
    faw_step[3] = countdown_load(8'(state_q.faw[3]), 1'b0, 8'd0, 1'b0);
    if (activate) begin
      state_next.faw = {faw_step[2].count[4:0], faw_step[1].count[4:0], faw_step[0].count[4:0], faw_load.count[4:0]};
      state_next.faw_done = {faw_step[2].done, faw_step[1].done, faw_step[0].done, faw_load.done};
    end else begin
      state_next.faw = {faw_step[3].count[4:0], faw_step[2].count[4:0], faw_step[1].count[4:0], faw_step[0].count[4:0]};
      state_next.faw_done = {faw_step[3].done, faw_step[2].done, faw_step[1].done, faw_step[0].done};
    end

    // column spacing
    wtr_step = countdown_load(8'(state_q.wtr), write, 8'(loads.wtr), loads.wtr_short);
    state_next.wtr = wtr_step.count[3:0];
    state_next.wtr_done = wtr_step.done;
    gap_idle = countdown_load(8'(state_q.column_gap), 1'b0, 8'd0, 1'b0);
    // commands arrive here a cycle after their select, which is all of the BL8 spacing of two, and the
    // copy blocks every column in the cycle after a column
    gap_own = countdown_extend(8'(state_q.column_gap), 1'b1, 8'd0, 1'b1);
    gap_other = countdown_extend(8'(state_q.column_gap), 1'b1, 8'(loads.rtr), loads.rtr_short);
    if (read || write) begin
      state_next.column_gap = gap_own.count[2:0];
      state_next.column_done = gap_own.done;
    end else if (column_other) begin
      state_next.column_gap = gap_other.count[2:0];
      state_next.column_done = gap_other.done;
    end else begin
      state_next.column_gap = gap_idle.count[2:0];
      state_next.column_done = gap_idle.done;
    end

    // refresh cycle time
    busy_step = countdown_load(state_q.busy, refresh, 8'(loads.rfc), loads.rfc_short);
    state_next.busy = busy_step.count;
    state_next.busy_done = busy_step.done;

    // refresh interval and refreshes owed, at most 8
    tick = refresh_count && (state_q.refresh_timer == '0);
    if (refresh_restart) begin
      state_next.refresh_timer = timing.t_refi - 1'b1;
      state_next.owed = '0;
    end else begin
      if (tick) begin
        state_next.refresh_timer = timing.t_refi - 1'b1;
      end else if (refresh_count) begin
        state_next.refresh_timer = state_q.refresh_timer - 1'b1;
      end
      state_next.owed = state_q.owed + 4'(tick && (state_q.owed != 4'd8)) - 4'(refresh && (state_q.owed != '0));
    end

    // clock enable and termination
    if (self_refresh_entry) begin
      state_next.cke = 1'b0;
    end else if (clock_enable) begin
      state_next.cke = 1'b1;
    end
    if (write) begin
      state_next.odt = 2'd3;
    end else if (state_q.odt != '0) begin
      state_next.odt = state_q.odt - 1'b1;
    end
  end

  tmr_vote #(.WIDTH($bits(rank_state_t))) u_vote (
    .copy_a(state_next),
    .copy_b(other_next_1),
    .copy_c(other_next_2),
    .majority(state_d)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STATE_RESET;
    end else begin
      state_q <= state_d;
    end
  end

  assign state = state_q;
  assign next_state = state_next;

endmodule
