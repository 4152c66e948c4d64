module packer_input_buffer
  import zorilla_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write,
  input  completion_t write_completion,

  input  logic        pop,
  output logic        head_valid,
  output completion_t head
);

  logic        second_valid;
  completion_t second;
  logic        head_load;
  logic        second_load;
  logic        head_clock;
  logic        second_clock;

  // The head always sits in the first entry, so the packer reads it with no
  // mux. The first entry's source follows second_valid, a register, and only
  // its clock enable waits for the pop.
  assign head_load = (write & (~head_valid | (pop & ~second_valid))) | (pop & second_valid);
  assign second_load = write & head_valid & (second_valid | ~pop);

  clock_gate u_head_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (head_load),
    .gated_clk (head_clock)
  );

  clock_gate u_second_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (second_load),
    .gated_clk (second_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= second_valid ? second : write_completion;
  end

  always_ff @(posedge second_clock) begin
    second <= write_completion;
  end

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid <= write | second_valid | (head_valid & ~pop);
      second_valid <= second_load | (second_valid & ~pop);
    end
  end

endmodule
