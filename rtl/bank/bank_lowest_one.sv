module bank_lowest_one #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] lowest,
  output logic [WIDTH-1:0] at_or_above
);

  // log-depth prefix OR, so a 64-wide search stays at six levels
  always_comb begin
    at_or_above = request;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      at_or_above = at_or_above | (at_or_above << step);
    end
  end

  assign lowest = request & ~(at_or_above << 1);

endmodule
