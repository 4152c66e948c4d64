module bank_data_store #(
  parameter int INDEX_WIDTH = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   beat_present,
  input  logic [255:0]           beat_data,

  input  logic                   write_enable,
  input  logic                   write_beat,
  input  logic [INDEX_WIDTH-1:0] write_index,

  input  logic                   read_start,
  input  logic [INDEX_WIDTH-1:0] read_index,
  output logic                   read_pending,

  output logic [511:0]           cmp_data
);

  logic                   beat_clk;
  logic [255:0]           held_beat;
  logic                   write_low;
  logic                   write_high;
  logic                   pending_low;
  logic                   pending_high;
  logic                   read_low;
  logic                   read_high;
  logic [INDEX_WIDTH-1:0] pending_index;
  logic [INDEX_WIDTH-1:0] read_address;
  logic [5:0]             address_low;
  logic [5:0]             address_high;
  logic [255:0]           read_data_low;
  logic [255:0]           read_data_high;
  logic                   capture_low;
  logic                   capture_high;
  logic                   low_clk;
  logic                   high_clk;
  logic [255:0]           line_low;
  logic [255:0]           line_high;

  // B1 beat register
  clock_gate u_beat_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (beat_present),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    held_beat <= beat_data;
  end

  // port arbitration, writes first
  assign write_low = write_enable & ~write_beat;
  assign write_high = write_enable & write_beat;
  assign read_low = (read_start | pending_low) & ~write_low;
  assign read_high = (read_start | pending_high) & ~write_high;
  assign read_address = read_start ? read_index : pending_index;
  assign address_low = 6'(write_low ? write_index : read_address);
  assign address_high = 6'(write_high ? write_index : read_address);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_low <= 1'b0;
      pending_high <= 1'b0;
      capture_low <= 1'b0;
      capture_high <= 1'b0;
    end else begin
      pending_low <= (read_start | pending_low) & write_low;
      pending_high <= (read_start | pending_high) & write_high;
      capture_low <= read_low;
      capture_high <= read_high;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      pending_index <= read_index;
    end
  end

  assign read_pending = pending_low | pending_high;

  // beat 0 is held in the first SRAM and beat 1 in the second
  sram_64x256 u_sram0 (
    .clk     (clk),
    .ce_in   (write_low | read_low),
    .we_in   (write_low),
    .addr_in (address_low),
    .wd_in   (held_beat),
    .rd_out  (read_data_low)
  );

  sram_64x256 u_sram1 (
    .clk     (clk),
    .ce_in   (write_high | read_high),
    .we_in   (write_high),
    .addr_in (address_high),
    .wd_in   (held_beat),
    .rd_out  (read_data_high)
  );

  // staging register, which is also the output register
  clock_gate u_low_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (capture_low),
    .gated_clk (low_clk)
  );

  clock_gate u_high_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (capture_high),
    .gated_clk (high_clk)
  );

  always_ff @(posedge low_clk) begin
    line_low <= read_data_low;
  end

  always_ff @(posedge high_clk) begin
    line_high <= read_data_high;
  end

  assign cmp_data = {line_high, line_low};

endmodule
