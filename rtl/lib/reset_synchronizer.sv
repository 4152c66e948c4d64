module reset_synchronizer (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta;
  logic settled;
  logic test_mode_n;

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

  // The test bypass is built from kit cells. A mux left to synthesis came out
  // with a redundant term that carried the raw reset past the case analysis
  // on test_mode into the register logic.
  INVx1_ASAP7_75t_R u_test_mode_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (settled),
    .A2 (test_mode_n),
    .B1 (rst_async_n),
    .B2 (test_mode),
    .Y  (rst_sync_n)
  );

endmodule
