// Core reset sequence on clk.
//
// rst_n is caught by a flop pair with an asynchronous clear, so that a pulse
// of any length resets the core, and is released through that pair at the
// second edge. The pair's fall is asynchronous, so it is synchronized again
// before use: port_enable falls at an edge of clk and stops the ports, and the
// core reset follows one edge later. No port then takes a transfer at an edge
// at which the logic behind it is in reset, and every control output changes
// only at an edge of clk. After the core reset ends, credits_open rises once
// CREDIT_WAIT cycles have passed, so that a link-layer end that leaves its own
// reset later than the core misses no response credit.
module core_reset #(
  parameter int CREDIT_WAIT = 16
) (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic port_enable,
  output logic rst_sync_n,
  output logic credits_open
);

  localparam int WAIT_WIDTH = $clog2(CREDIT_WAIT + 1);

  logic                  meta;
  logic                  settled;
  logic                  stop_settled;
  logic                  held;
  logic [WAIT_WIDTH-1:0] wait_count;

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

  // the asynchronous fall of the pair, synchronized: the ports stop here
  synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_stop_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (settled),
    .q     (stop_settled)
  );

  // the core reset, one edge after the ports stop and one edge after they may start
  always_ff @(posedge clk) begin
    held <= stop_settled;
  end

  // while test_mode is high the pin acts on the core and the ports directly
  reset_bypass #(
    .WIDTH (2)
  ) u_bypass (
    .test_mode      (test_mode),
    .rst_async_n    (rst_async_n),
    .synchronized_n ({stop_settled, held}),
    .selected_n     ({port_enable, rst_sync_n})
  );

  // the wait before the first response credit
  assign credits_open = wait_count == WAIT_WIDTH'(CREDIT_WAIT);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      wait_count <= '0;
    end else if (!credits_open) begin
      wait_count <= wait_count + WAIT_WIDTH'(1);
    end
  end

endmodule
