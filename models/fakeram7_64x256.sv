module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] rows [64];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      rows[addr_in] <= wd_in;
    end
  end

  // the library times rd_out from every clock edge and gives it no value on a write, so only a read leaves it known
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= rows[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
