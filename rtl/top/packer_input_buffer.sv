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

  logic [PACKER_QUEUE_DEPTH-1:0] entry_valid;
  logic [PACKER_QUEUE_DEPTH-1:0] entry_clock;
  completion_t                   entry [PACKER_QUEUE_DEPTH];
  logic                          write_pointer;
  logic                          read_pointer;

  for (genvar index = 0; index < PACKER_QUEUE_DEPTH; index++) begin : g_entry
    clock_gate u_entry_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .enable    (write & (write_pointer == index[0])),
      .gated_clk (entry_clock[index])
    );

    completion_t stored;

    always_ff @(posedge entry_clock[index]) begin
      stored <= write_completion;
    end

    assign entry[index] = stored;
  end

  // pointers and valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      for (int index = 0; index < PACKER_QUEUE_DEPTH; index++) begin
        if (write & (write_pointer == index[0])) begin
          entry_valid[index] <= 1'b1;
        end else if (pop & (read_pointer == index[0])) begin
          entry_valid[index] <= 1'b0;
        end
      end
      write_pointer <= write_pointer ^ write;
      read_pointer <= read_pointer ^ pop;
    end
  end

  assign head_valid = entry_valid[read_pointer];
  assign head = entry[read_pointer];

endmodule
