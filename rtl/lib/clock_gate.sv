module clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic enable,
  output logic gated_clk
);

  logic open_gate;

  // held open in reset so that synchronous resets reach the flops behind the gate
  assign open_gate = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
