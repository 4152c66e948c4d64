module reset_bypass #(
  parameter int WIDTH = 1
) (
  input  logic             test_mode,
  input  logic             rst_async_n,
  input  logic [WIDTH-1:0] synchronized_n,
  output logic [WIDTH-1:0] selected_n
);

  logic test_mode_n;

  // The bypass is built from kit cells. A mux left to synthesis came out
  // with a redundant term that carried the raw reset past the case analysis
  // on test_mode into the register logic.
  INVx1_ASAP7_75t_R u_test_mode_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  for (genvar lane = 0; lane < WIDTH; lane++) begin : g_lane
    AO22x1_ASAP7_75t_R u_select (
      .A1 (synchronized_n[lane]),
      .A2 (test_mode_n),
      .B1 (rst_async_n),
      .B2 (test_mode),
      .Y  (selected_n[lane])
    );
  end

endmodule
