module status_crossing #(
  parameter int WIDTH = 8
) (
  input  logic scan_en,

  // source, controller clock
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic [WIDTH-1:0] source_data,

  // destination, ring_clk
  input  logic destination_clk,
  input  logic destination_rst_n,
  output logic [WIDTH-1:0] destination_data,
  output logic update
);

  logic request_q;
  logic request_sync;
  logic ack_q;
  logic ack_sync;
  logic capture;
  logic take;
  logic hold_clk;
  logic destination_clk_gated;
  logic [WIDTH-1:0] hold_q;

  // destination asks for a sample, takes it when acknowledged, then asks again
  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      request_q <= 1'b0;
    end else if (!request_q && !ack_sync) begin
      request_q <= 1'b1;
    end else if (request_q && ack_sync) begin
      request_q <= 1'b0;
    end
  end

  assign take = request_q && ack_sync;
  assign update = take;

  sync_2ff u_request_sync (
    .clk(source_clk),
    .rst_n(source_rst_n),
    .async_in(request_q),
    .sync_out(request_sync)
  );

  sync_2ff u_ack_sync (
    .clk(destination_clk),
    .rst_n(destination_rst_n),
    .async_in(ack_q),
    .sync_out(ack_sync)
  );

  // source holds the sample from the acknowledge until the next request
  assign capture = request_sync && !ack_q;

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= request_sync;
    end
  end

  clock_gate u_hold_gate (
    .clk(source_clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= source_data;
  end

  clock_gate u_take_gate (
    .clk(destination_clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(destination_clk_gated)
  );

  always_ff @(posedge destination_clk_gated or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      destination_data <= '0;
    end else begin
      destination_data <= hold_q;
    end
  end

endmodule
