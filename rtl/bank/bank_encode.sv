module bank_encode #(
  parameter int COUNT = 48,
  parameter int INDEX_WIDTH = 6
) (
  input  logic [COUNT-1:0]       onehot,
  output logic [INDEX_WIDTH-1:0] index
);

  logic [INDEX_WIDTH-1:0][COUNT-1:0] has_bit;

  always_comb begin
    for (int bit_index = 0; bit_index < INDEX_WIDTH; bit_index++) begin
      for (int entry = 0; entry < COUNT; entry++) begin
        has_bit[bit_index][entry] = entry[bit_index];
      end
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < INDEX_WIDTH; bit_index++) begin
      index[bit_index] = |(onehot & has_bit[bit_index]);
    end
  end

endmodule
