module bank_round_robin #(
  parameter int COUNT = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [COUNT-1:0] request,
  input  logic             advance,
  output logic [COUNT-1:0] grant
);

  logic [COUNT-1:0] after_last;
  logic [COUNT-1:0] masked;
  logic [COUNT-1:0] masked_lowest;
  logic [COUNT-1:0] masked_spread;
  logic [COUNT-1:0] all_lowest;
  logic [COUNT-1:0] all_spread;
  logic             use_masked;

  // entries after the last grant go first
  assign masked = request & after_last;
  assign use_masked = |masked;

  bank_lowest_one #(
    .WIDTH (COUNT)
  ) u_masked (
    .request     (masked),
    .lowest      (masked_lowest),
    .at_or_above (masked_spread)
  );

  bank_lowest_one #(
    .WIDTH (COUNT)
  ) u_all (
    .request     (request),
    .lowest      (all_lowest),
    .at_or_above (all_spread)
  );

  assign grant = use_masked ? masked_lowest : all_lowest;

  // pointer moves past the granted entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (advance) begin
      after_last <= (use_masked ? masked_spread : all_spread) << 1;
    end
  end

endmodule
