module request_input #(
  parameter int WIDTH = 43
) (
  input  logic clk,
  input  logic rst_n,
  input  logic req_valid,
  output logic req_ready,
  input  logic [WIDTH-1:0] req_data,
  input  logic take,
  output logic data_valid,
  output logic [WIDTH-1:0] data
);

  logic [WIDTH-1:0] data_q;
  logic data_valid_q;
  logic [WIDTH-1:0] spare_q;
  logic spare_valid_q;
  logic transfer;
  logic head_free;

  // the spare register takes a word that arrives while the head is held
  assign req_ready = rst_n && !spare_valid_q;
  assign transfer = req_valid && req_ready;
  assign head_free = !data_valid_q || take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
      data_valid_q <= 1'b0;
      spare_q <= '0;
      spare_valid_q <= 1'b0;
    end else if (head_free) begin
      if (spare_valid_q) begin
        data_q <= spare_q;
        data_valid_q <= 1'b1;
        spare_valid_q <= 1'b0;
      end else begin
        data_q <= req_data;
        data_valid_q <= transfer;
      end
    end else if (transfer) begin
      spare_q <= req_data;
      spare_valid_q <= 1'b1;
    end
  end

  assign data_valid = data_valid_q;
  assign data = data_q;

endmodule
