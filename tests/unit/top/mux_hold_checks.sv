`timescale 1ns/1ps

module mux_hold_checks (
  input  logic active,
  input  logic fast_clk,
  input  logic slow_clk,
  input  logic controller_clk,
  input  logic reset_n,
  input  logic [2:0] fast_enable,
  input  logic [2:0] slow_enable,
  input  logic [2:0] select_fast,
  output int errors,
  output int rises,
  output int falls,
  output int selects
);

  realtime fast_rise;
  realtime slow_rise;
  realtime controller_rise;
  realtime select_changed;
  logic [2:0] fast_before;
  logic [2:0] slow_before;
  bit fast_fell;
  bit slow_fell;
  int fast_falling_edges;
  int slow_falling_edges;
  bit reset_seen;

  initial begin
    errors = 0;
    rises = 0;
    falls = 0;
    selects = 0;
    fast_rise = 0.0;
    slow_rise = 0.0;
    controller_rise = 0.0;
    select_changed = -1.0;
    fast_before = fast_enable;
    slow_before = slow_enable;
    fast_fell = 0;
    slow_fell = 0;
    fast_falling_edges = 0;
    slow_falling_edges = 0;
    reset_seen = 0;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t: %s", $realtime, message);
    end
  endtask

  always @(posedge fast_clk) begin
    fast_rise = $realtime;
  end

  always @(posedge slow_clk) begin
    slow_rise = $realtime;
  end

  always @(negedge fast_clk) begin
    if (fast_falling_edges < 1000) begin
      fast_falling_edges++;
    end
  end

  always @(negedge slow_clk) begin
    if (slow_falling_edges < 1000) begin
      slow_falling_edges++;
    end
  end

  always @(negedge reset_n) begin
    reset_seen = 1;
  end

  // enables into the sequencer's synchronizers
  // in mode fast the timer sees a fast enable launched on a falling edge of mc_fast and taken by the sequencer
  // on the same clock one tree later. an enable must rise with no controller edge since its source's last
  // rising edge, so the edge that the hold check stands for never reaches the sequencer.
  always @(fast_enable) begin
    for (int i = 0; i < 3; i++) begin
      if (active && fast_enable[i] && !fast_before[i]) begin
        rises++;
        if (controller_rise >= fast_rise) begin
          fail($sformatf("fast_enable[%0d] rose with mc_fast passing to the controller clock", i));
        end
      end
      if (active && !fast_enable[i] && fast_before[i]) begin
        falls++;
        fast_fell = 1;
      end
    end
    fast_before = fast_enable;
  end

  always @(slow_enable) begin
    for (int i = 0; i < 3; i++) begin
      if (active && slow_enable[i] && !slow_before[i]) begin
        rises++;
        if (controller_rise >= slow_rise) begin
          fail($sformatf("slow_enable[%0d] rose with mc_slow passing to the controller clock", i));
        end
      end
      if (active && !slow_enable[i] && slow_before[i]) begin
        falls++;
        slow_fell = 1;
      end
    end
    slow_before = slow_enable;
  end

  // a falling enable can be taken one controller edge early, at the last edge of its own source. the next
  // controller edge must then come from the other source with its enables set, so the switch completes on
  // the same edge either way.
  always @(posedge controller_clk) begin
    if (active && fast_fell && slow_enable !== 3'b111) begin
      fail($sformatf("controller edge after a fall of fast_enable with slow_enable %b", slow_enable));
    end
    if (active && slow_fell && fast_enable !== 3'b111) begin
      fail($sformatf("controller edge after a fall of slow_enable with fast_enable %b", fast_enable));
    end
    fast_fell = 0;
    slow_fell = 0;
    controller_rise = $realtime;
  end

  // rate select into the mux's synchronizers
  // each value must hold for three falling edges of both sources, or until the mux is reset, so a
  // synchronizer copy that takes it one edge early or late still takes it
  always @(select_fast) begin
    if ($realtime != select_changed) begin
      if (active && reset_n && !reset_seen) begin
        selects++;
        if (fast_falling_edges < 3 || slow_falling_edges < 3) begin
          fail($sformatf("select_fast changed to %b after %0d falling edges of mc_fast and %0d of mc_slow",
                         select_fast, fast_falling_edges, slow_falling_edges));
        end
      end
      fast_falling_edges = 0;
      slow_falling_edges = 0;
      reset_seen = 0;
    end
    select_changed = $realtime;
  end

endmodule
