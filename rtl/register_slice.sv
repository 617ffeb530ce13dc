module register_slice #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic [2:0] rst_n,
  input  logic [2:0] reset,
  input  logic scan_en,

  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic reset_far;
  logic reset_held;
  logic main_valid;
  logic main_valid_next;
  logic spare_valid;
  logic spare_valid_next;
  logic ready;
  logic ready_next;
  logic main_load;
  logic in_fire;
  logic main_clk;
  logic spare_clk;
  logic [WIDTH-1:0] main_q;
  logic [WIDTH-1:0] spare_q;

  // a synchronized reset from the far end of the die is registered here and empties the
  // slice at an edge, so that no recovery path crosses the die
  tmr_vote u_reset_vote (
    .copy_a(reset[0]),
    .copy_b(reset[1]),
    .copy_c(reset[2]),
    .majority(reset_far)
  );

  tmr_register u_reset_hold (
    .clk(clk),
    .rst_n(3'b111),
    .d(reset_far),
    .q(reset_held),
    .copy_a(),
    .copy_b(),
    .copy_c()
  );

  // the spare entry takes the word that arrives while the output is held, so the ready
  // leaves a flop and the slice still passes one word a cycle
  assign in_ready = ready;
  assign in_fire = in_valid && ready;
  assign main_load = !main_valid || out_ready;

  always_comb begin
    if (reset_held) begin
      main_valid_next = 1'b0;
      spare_valid_next = 1'b0;
    end else if (main_load) begin
      main_valid_next = spare_valid || in_fire;
      spare_valid_next = 1'b0;
    end else begin
      main_valid_next = 1'b1;
      spare_valid_next = spare_valid || in_fire;
    end
  end

  tmr_register u_main_valid (
    .clk(clk),
    .rst_n(rst_n),
    .d(main_valid_next),
    .q(main_valid),
    .copy_a(),
    .copy_b(),
    .copy_c()
  );

  // the ready is low during either reset
  assign ready_next = !spare_valid_next && !reset_far;

  tmr_register u_ready (
    .clk(clk),
    .rst_n(rst_n),
    .d(ready_next),
    .q(ready),
    .copy_a(),
    .copy_b(),
    .copy_c()
  );

  tmr_register u_spare_valid (
    .clk(clk),
    .rst_n(rst_n),
    .d(spare_valid_next),
    .q(spare_valid),
    .copy_a(),
    .copy_b(),
    .copy_c()
  );

  // entries
  clock_gate u_main_gate (
    .clk(clk),
    .enable(main_load),
    .test_enable(scan_en),
    .gated_clk(main_clk)
  );

  clock_gate u_spare_gate (
    .clk(clk),
    .enable(!spare_valid),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge main_clk) begin
    main_q <= spare_valid ? spare_q : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_q <= in_data;
  end

  assign out_valid = main_valid;
  assign out_data = main_q;

endmodule
