module error_counter #(
  parameter int INCREMENT_WIDTH = 3
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clear,
  input  logic [INCREMENT_WIDTH-1:0]  increment,
  output logic [15:0]                 count
);

  logic [16:0] sum;

  assign sum = {1'b0, count} + 17'(increment);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= 16'(increment);
    end else if (sum[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
