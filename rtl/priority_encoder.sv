module priority_encoder #(
  parameter int WIDTH = 8,
  parameter int INDEX_BITS = 3
) (
  input  logic [WIDTH-1:0] request,
  input  logic [INDEX_BITS-1:0] last_grant,
  output logic [WIDTH-1:0] grant,
  output logic [INDEX_BITS-1:0] grant_index,
  output logic any
);

  logic [WIDTH-1:0] upper_mask;
  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] lower;
  logic [WIDTH-1:0] upper_grant;
  logic [WIDTH-1:0] lower_grant;
  logic upper_taken;
  logic lower_taken;

  // masked programmable priority encoder of the area-efficient 3-D NoC switch paper (section Arbitration
  // logic): requests above the last grant form the upper part, which wins when it has any request
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      upper_mask[i] = (i > int'(last_grant));
    end
  end

  assign upper = request & upper_mask;
  assign lower = request & ~upper_mask;

  // fixed priority, lowest index first
  always_comb begin
    upper_taken = 1'b0;
    lower_taken = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      upper_grant[i] = upper[i] && !upper_taken;
      lower_grant[i] = lower[i] && !lower_taken;
      upper_taken = upper_taken || upper[i];
      lower_taken = lower_taken || lower[i];
    end
  end

  assign grant = (|upper) ? upper_grant : lower_grant;
  assign any = |request;

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (grant[i]) begin
        grant_index = INDEX_BITS'(i);
      end
    end
  end

endmodule
