module completion_packer
  import zorilla_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          port_enable,
  input  logic                          scan_en,

  input  logic [BANKS-1:0]              bank_completion_valid,
  input  completion_t [BANKS-1:0]       bank_completion,
  output logic [BANKS-1:0]              bank_packer_credit,

  output logic [BANKS-1:0]              map_clear,
  output logic [BANKS-1:0][7:0]         map_clear_tid,

  output logic                          cmp_valid,
  output logic [FLIT_WIDTH-1:0]         cmp_flit,
  input  logic                          cmp_credit,

  output logic [6:0]                    buffered_flits,
  output logic [LINK_CREDIT_WIDTH-1:0]  link_credits,
  output logic [2:0]                    headers_sent
);

  logic [BANKS-1:0]                     head_valid;
  completion_t [BANKS-1:0]              head;
  logic [BANKS-1:0]                     pop;
  completion_header_t [BANKS-1:0]       bank_header;
  logic [1:0]                           first_bank;
  logic [1:0]                           data_first_bank;
  logic [BANKS-1:0]                     data_due;
  logic                                 header_turn;
  logic [BANKS-1:0]                     ordered_valid;
  logic [BANKS-1:0][1:0]                ordered_bank;
  logic [BANKS-1:0][1:0]                place;
  completion_header_t [PACKED_HEADERS-1:0] position;
  logic [FLIT_WIDTH-1:0]                header_flit;
  logic [1:0]                           data_bank;
  logic                                 flit_valid;
  logic [FLIT_WIDTH-1:0]                flit;
  logic                                 flit_accept;
  logic                                 flit_taken;

  // input buffers, one per bank
  for (genvar index = 0; index < BANKS; index++) begin : g_input
    packer_input_buffer u_input (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .write            (bank_completion_valid[index]),
      .write_completion (bank_completion[index]),
      .pop              (pop[index]),
      .head_valid       (head_valid[index]),
      .head             (head[index])
    );
  end

  always_comb begin
    for (int index = 0; index < BANKS; index++) begin
      bank_header[index].reserved = '0;
      bank_header[index].bank = index[1:0];
      bank_header[index].trace = head[index].trace;
      bank_header[index].error = head[index].error;
      bank_header[index].shared = head[index].shared;
      bank_header[index].dirty = head[index].dirty;
      bank_header[index].acked = head[index].acked;
      bank_header[index].requester = head[index].requester;
      bank_header[index].tid = head[index].tid;
      bank_header[index].kind = {1'b0, head[index].data_kind};
      bank_header[index].valid = 1'b1;
    end
  end

  // Each header flit takes the head of every bank that has one, in
  // round-robin order from first_bank, and packs them without gaps.
  always_comb begin
    for (int order = 0; order < BANKS; order++) begin
      ordered_bank[order] = first_bank + order[1:0];
      ordered_valid[order] = head_valid[ordered_bank[order]];
    end
  end

  always_comb begin
    logic [1:0] filled;
    filled = 2'd0;
    for (int order = 0; order < BANKS; order++) begin
      place[order] = filled;
      filled = filled + 2'(ordered_valid[order]);
    end
  end

  always_comb begin
    for (int slot_position = 0; slot_position < PACKED_HEADERS; slot_position++) begin
      position[slot_position] = '0;
      for (int order = slot_position; order < BANKS; order++) begin
        if (ordered_valid[order] & (place[order] == slot_position[1:0])) begin
          position[slot_position] = bank_header[ordered_bank[order]];
        end
      end
    end
  end

  always_comb begin
    header_flit = '0;
    for (int slot_position = 0; slot_position < PACKED_HEADERS; slot_position++) begin
      header_flit[SLOT_WIDTH * (slot_position / HEADERS_PER_SLOT) + HEADER_WIDTH * (slot_position % HEADERS_PER_SLOT) +: HEADER_WIDTH] = position[slot_position];
    end
  end

  // data flits follow in the order of their headers
  always_comb begin
    data_bank = data_first_bank;
    for (int order = BANKS - 1; order >= 0; order--) begin
      if (data_due[data_first_bank + order[1:0]]) begin
        data_bank = data_first_bank + order[1:0];
      end
    end
  end

  assign header_turn = data_due == '0;
  assign flit_valid = header_turn ? |head_valid : 1'b1;
  assign flit = header_turn ? header_flit : head[data_bank].data;
  assign flit_taken = flit_valid & flit_accept;

  always_comb begin
    for (int index = 0; index < BANKS; index++) begin
      if (header_turn) begin
        pop[index] = flit_taken & head_valid[index] & ~head[index].data_kind;
      end else begin
        pop[index] = flit_taken & (data_bank == index[1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_bank <= '0;
      data_first_bank <= '0;
      data_due <= '0;
    end else if (flit_taken) begin
      if (header_turn) begin
        first_bank <= first_bank + 2'd1;
        data_first_bank <= first_bank;
        for (int index = 0; index < BANKS; index++) begin
          data_due[index] <= head_valid[index] & head[index].data_kind;
        end
      end else begin
        data_due[data_bank] <= 1'b0;
      end
    end
  end

  // input credits back to the banks, and the TIDs whose headers are packed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_packer_credit <= '0;
      map_clear <= '0;
    end else begin
      bank_packer_credit <= pop;
      map_clear <= {BANKS{flit_taken & header_turn}} & head_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < BANKS; index++) begin
      map_clear_tid[index] <= head[index].tid;
    end
  end

  flit_queue u_flit_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_enable    (port_enable),
    .scan_en        (scan_en),
    .flit_valid     (flit_valid),
    .flit           (flit),
    .flit_accept    (flit_accept),
    .cmp_valid      (cmp_valid),
    .cmp_flit       (cmp_flit),
    .cmp_credit     (cmp_credit),
    .buffered_flits (buffered_flits),
    .link_credits   (link_credits),
    .headers_sent   (headers_sent)
  );

endmodule
