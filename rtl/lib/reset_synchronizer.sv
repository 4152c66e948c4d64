module reset_synchronizer (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta;
  logic settled;

  // these two flops keep an asynchronous clear and stay off the scan chains
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      meta <= 1'b0;
      settled <= 1'b0;
    end else begin
      meta <= 1'b1;
      settled <= meta;
    end
  end

  // test mode bypass
  reset_bypass u_bypass (
    .test_mode      (test_mode),
    .rst_async_n    (rst_async_n),
    .synchronized_n (settled),
    .selected_n     (rst_sync_n)
  );

endmodule
