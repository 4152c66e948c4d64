module flit_queue
  import zorilla_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          port_enable,
  input  logic                          scan_en,

  input  logic                          flit_valid,
  input  logic [FLIT_WIDTH-1:0]         flit,
  output logic                          flit_accept,

  output logic                          cmp_valid,
  output logic [FLIT_WIDTH-1:0]         cmp_flit,
  input  logic                          cmp_credit,

  output logic [6:0]                    buffered_flits,
  output logic [LINK_CREDIT_WIDTH-1:0]  link_credits,
  output logic [2:0]                    headers_sent
);

  localparam int ADDRESS_WIDTH = 6;
  localparam int HALF_WIDTH = FLIT_WIDTH / 2;

  logic                          credit_returned;
  logic [LINK_CREDIT_WIDTH-1:0]  credits_free;
  logic                          can_spend;
  logic [ADDRESS_WIDTH-1:0]      write_address;
  logic [ADDRESS_WIDTH-1:0]      read_address;
  logic                          buffer_empty;
  logic                          buffer_full;
  logic                          read;
  logic                          write;
  logic                          bypass;
  logic                          read_in_flight;
  logic                          flit_register_load;
  logic                          flit_register_clock;
  logic                          flit_register_valid;
  logic [FLIT_WIDTH-1:0]         flit_register;
  logic [FLIT_WIDTH-1:0]         buffer_read_data;
  logic [2:0]                    data_flits_due;
  logic                          header_flit_out;
  logic [2:0]                    headers_in_flit;
  logic [2:0]                    data_in_flit;

  // link credit port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
    end else begin
      credit_returned <= cmp_credit;
    end
  end

  // Credits are spent when a flit is committed to the output: at the
  // buffer read, two cycles before the flit leaves, or at a bypass.
  assign can_spend = credits_free != '0;
  assign buffer_empty = buffered_flits == '0;
  assign buffer_full = buffered_flits == 7'(FLIT_BUFFER_DEPTH);

  // A buffer read and a bypass both need a credit, so with one held the
  // packer waits while the buffer drains and for the read in flight after it.
  assign read = ~buffer_empty & can_spend;
  assign bypass = flit_valid & buffer_empty & ~read_in_flight & can_spend;
  assign write = flit_valid & ~can_spend & ~buffer_full;
  assign flit_accept = (buffer_empty & ~read_in_flight & can_spend) | (~can_spend & ~buffer_full);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_free <= '0;
      link_credits <= '0;
    end else begin
      credits_free <= credits_free + LINK_CREDIT_WIDTH'(credit_returned) - LINK_CREDIT_WIDTH'(read | bypass);
      link_credits <= link_credits + LINK_CREDIT_WIDTH'(credit_returned) - LINK_CREDIT_WIDTH'(flit_register_valid);
    end
  end

  // flit buffer, half a flit in each SRAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address <= '0;
      buffered_flits <= '0;
      read_in_flight <= 1'b0;
    end else begin
      write_address <= write_address + ADDRESS_WIDTH'(write);
      read_address <= read_address + ADDRESS_WIDTH'(read);
      buffered_flits <= buffered_flits + 7'(write) - 7'(read);
      read_in_flight <= read;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    sram_64x256 u_flit_sram (
      .clk     (clk),
      .ce_in   (read | write),
      .we_in   (write),
      .addr_in (write ? write_address : read_address),
      .wd_in   (flit[half*HALF_WIDTH +: HALF_WIDTH]),
      .rd_out  (buffer_read_data[half*HALF_WIDTH +: HALF_WIDTH])
    );
  end

  // output flit register
  assign flit_register_load = bypass | read_in_flight;

  clock_gate u_flit_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (flit_register_load),
    .gated_clk (flit_register_clock)
  );

  always_ff @(posedge flit_register_clock) begin
    flit_register <= read_in_flight ? buffer_read_data : flit;
  end

  // cmp_valid comes from this register and stops an edge ahead of the core reset
  always_ff @(posedge clk) begin
    if (!rst_n || !port_enable) begin
      flit_register_valid <= 1'b0;
    end else begin
      flit_register_valid <= flit_register_load;
    end
  end

  assign cmp_valid = flit_register_valid;
  assign cmp_flit = flit_register;

  // A flit that follows its header flit's data flits is a header flit, and
  // its headers say how many data flits follow it.
  always_comb begin
    headers_in_flit = '0;
    data_in_flit = '0;
    for (int position = 0; position < PACKED_HEADERS; position++) begin
      headers_in_flit = headers_in_flit + 3'(flit_register[SLOT_WIDTH * (position / HEADERS_PER_SLOT) + HEADER_WIDTH * (position % HEADERS_PER_SLOT)]);
      data_in_flit = data_in_flit + 3'(flit_register[SLOT_WIDTH * (position / HEADERS_PER_SLOT) + HEADER_WIDTH * (position % HEADERS_PER_SLOT) + 1]);
    end
  end

  assign header_flit_out = flit_register_valid & (data_flits_due == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_flits_due <= '0;
      headers_sent <= '0;
    end else begin
      if (header_flit_out) begin
        data_flits_due <= data_in_flit;
      end else if (flit_register_valid) begin
        data_flits_due <= data_flits_due - 3'd1;
      end
      headers_sent <= header_flit_out ? headers_in_flit : 3'd0;
    end
  end

endmodule
