module pass_through #(
  parameter int WIDTH = 576
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pass_in,
  output logic [WIDTH-1:0] pass_out
);

  logic [WIDTH-1:0] first_stage;

  // no reset and no clock gate, so the bus keeps moving through a core reset
  always_ff @(posedge clk) begin
    first_stage <= pass_in;
    pass_out <= first_stage;
  end

endmodule
