(* keep_hierarchy *)
module dfi_output
  import bafoussam_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  channel_command_t command_a,
  input  channel_command_t command_b,
  input  channel_command_t command_c,
  output channel_command_t command_q
);

  // deselect with cke low, no tag
  localparam channel_command_t IDLE = {{(DFI_ADDR_BITS + 3){1'b0}}, 3'b111, {RANKS{1'b1}}, {(2 * RANKS){1'b0}},
      1'b0, {$bits(tag_t){1'b0}}};

  channel_command_t majority;

  tmr_vote #(.WIDTH($bits(channel_command_t))) u_vote (
    .copy_a(command_a),
    .copy_b(command_b),
    .copy_c(command_c),
    .majority(majority)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_q <= IDLE;
    end else begin
      command_q <= majority;
    end
  end

endmodule
