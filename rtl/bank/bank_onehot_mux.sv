module bank_onehot_mux #(
  parameter int COUNT = 48,
  parameter int WIDTH = 8
) (
  input  logic [COUNT-1:0]            select,
  input  logic [COUNT-1:0][WIDTH-1:0] data,
  output logic [WIDTH-1:0]            result
);

  logic [WIDTH-1:0][COUNT-1:0] column;

  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      for (int entry = 0; entry < COUNT; entry++) begin
        column[bit_index][entry] = data[entry][bit_index];
      end
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      result[bit_index] = |(select & column[bit_index]);
    end
  end

endmodule
