module tag_sink
  import bafoussam_pkg::*;
  import bafoussam_model_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  int mode,

  input  logic tag_valid,
  output logic tag_ready,
  input  logic tag_write,
  input  logic [ID_BITS-1:0] tag_id,
  input  logic [LINE_BITS-1:0] tag_line,
  input  logic tag_last
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MODE_READY = 0;
  localparam int MODE_STOPPED = 1;
  localparam int MODE_RANDOM = 2;
  localparam int MODE_STRETCHES = 3;

  tag_t held_tag;
  tag_t taken_tag;
  bit held;
  bit taken;
  int stretch;
  int reset_cycles;
  bit log_tags;

  initial begin
    tag_ready = 1'b1;
    held = 0;
    taken = 0;
    stretch = 0;
    reset_cycles = 0;
    log_tags = $test$plusargs("dfi_log");
  end

  always @(negedge clk) begin
    tag_t current;
    current = '{write: tag_write, id: tag_id, line: tag_line, last: tag_last};
    if (!rst_n) begin
      held = 0;
      reset_cycles++;
      if (enable && reset_cycles > 2 && tag_valid) begin
        fail($sformatf("channel %0d: dp_tag_valid high during mc_rst_n", CHANNEL));
      end
    end else if (enable) begin
      reset_cycles = 0;
      if (held && !(tag_valid && current == held_tag)) begin
        fail($sformatf("channel %0d: tag withdrawn or changed before dp_tag_ready", CHANNEL));
      end

      // ready pattern
      case (mode)
        MODE_READY: tag_ready = 1'b1;
        MODE_STOPPED: tag_ready = 1'b0;
        MODE_RANDOM: tag_ready = 1'($urandom_range(1, 0));
        default: begin
          if (stretch == 0) begin
            tag_ready = !tag_ready;
            stretch = tag_ready ? int'($urandom_range(200, 20)) : int'($urandom_range(400, 50));
          end
          stretch--;
        end
      endcase

      if (tag_valid && tag_ready) begin
        taken = 1;
        taken_tag = current;
      end
      held = tag_valid && !tag_ready;
      held_tag = current;
    end
  end

  // the handshake completes on the next rising edge
  always @(posedge clk) begin
    if (taken && rst_n) begin
      if (log_tags) begin
        $display("%0.3f channel %0d tag: write %0d id 0x%02h line %0d last %0d", $realtime, CHANNEL, taken_tag.write,
                 taken_tag.id, taken_tag.line, taken_tag.last);
      end
      board.tag(CHANNEL, taken_tag.write, taken_tag.id, taken_tag.line, taken_tag.last);
      taken = 0;
    end
  end

endmodule
