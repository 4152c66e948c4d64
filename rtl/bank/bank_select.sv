module bank_select #(
  parameter int N_ENTRIES = 48,
  parameter int INDEX_WIDTH = 6,
  parameter int PACKER_CREDITS = 2
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  hold,
  input  logic                                  credit_return,
  input  logic                                  read_pending,

  input  logic [N_ENTRIES-1:0]                  ready,
  input  logic [N_ENTRIES-1:0][7:0]             entry_tid,
  input  logic [N_ENTRIES-1:0][3:0]             entry_requester,
  input  logic [N_ENTRIES-1:0][15:0]            entry_acked,
  input  logic [N_ENTRIES-1:0][4:0]             entry_flags,
  input  logic [N_ENTRIES-1:0]                  entry_carries_data,
  input  logic [N_ENTRIES-1:0]                  entry_successor_valid,
  input  logic [N_ENTRIES-1:0][INDEX_WIDTH-1:0] entry_successor,

  output logic [N_ENTRIES-1:0]                  grant,
  output logic [N_ENTRIES-1:0]                  release_wait,
  output logic [N_ENTRIES-1:0]                  retire,
  output logic                                  read_start,
  output logic [INDEX_WIDTH-1:0]                read_index,

  output logic                                  cmp_valid,
  output logic                                  cmp_data_kind,
  output logic [7:0]                            cmp_tid,
  output logic [3:0]                            cmp_requester,
  output logic [15:0]                           cmp_acked,
  output logic                                  cmp_dirty,
  output logic                                  cmp_shared,
  output logic [1:0]                            cmp_error,
  output logic                                  cmp_trace,
  output logic                                  dir_credit
);

  localparam int HEADER_WIDTH = 1 + 8 + 4 + 16 + 5;
  localparam int LINK_WIDTH = 1 + INDEX_WIDTH;

  logic [1:0]                            credits;
  logic                                  may_select;
  logic [N_ENTRIES-1:0]                  candidate;
  logic                                  fire;
  logic [N_ENTRIES-1:0][HEADER_WIDTH-1:0] entry_header;
  logic [HEADER_WIDTH-1:0]               chosen_header;
  logic [N_ENTRIES-1:0][LINK_WIDTH-1:0]  entry_link;
  logic [LINK_WIDTH-1:0]                 chosen_link;
  logic                                  slot_valid;
  logic [HEADER_WIDTH-1:0]               slot_header;
  logic [INDEX_WIDTH-1:0]                slot_index;
  logic                                  slot_finishing;
  logic [INDEX_WIDTH-1:0]                output_index;

  // credits are taken at selection so that every selected completion has one
  assign may_select = ~hold & (credits != 2'd0) & ~read_pending;

  bank_round_robin #(
    .COUNT (N_ENTRIES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (ready),
    .advance (fire),
    .grant   (candidate)
  );

  assign fire = may_select & (|ready);
  assign grant = candidate & {N_ENTRIES{may_select}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'(PACKER_CREDITS);
    end else begin
      credits <= credits + {1'b0, credit_return} - {1'b0, fire};
    end
  end

  // header of the chosen entry
  for (genvar entry = 0; entry < N_ENTRIES; entry++) begin : g_fields
    assign entry_header[entry] = {entry_carries_data[entry], entry_tid[entry], entry_requester[entry], entry_acked[entry], entry_flags[entry]};
    assign entry_link[entry] = {entry_successor_valid[entry], entry_successor[entry]};
  end

  bank_onehot_mux #(
    .COUNT (N_ENTRIES),
    .WIDTH (HEADER_WIDTH)
  ) u_header_mux (
    .select (candidate),
    .data   (entry_header),
    .result (chosen_header)
  );

  bank_encode #(
    .COUNT       (N_ENTRIES),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_read_index (
    .onehot (candidate),
    .index  (read_index)
  );

  assign read_start = fire & chosen_header[HEADER_WIDTH-1];

  // chain release
  bank_onehot_mux #(
    .COUNT (N_ENTRIES),
    .WIDTH (LINK_WIDTH)
  ) u_link_mux (
    .select (candidate),
    .data   (entry_link),
    .result (chosen_link)
  );

  always_comb begin
    for (int entry = 0; entry < N_ENTRIES; entry++) begin
      release_wait[entry] = fire & chosen_link[INDEX_WIDTH] & (chosen_link[INDEX_WIDTH-1:0] == INDEX_WIDTH'(entry));
    end
  end

  // B3 slot, held while a half of the line is still to be read
  assign slot_finishing = slot_valid & ~read_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= fire | (slot_valid & read_pending);
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      slot_header <= chosen_header;
      slot_index <= read_index;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_valid <= 1'b0;
      cmp_data_kind <= 1'b0;
      cmp_tid <= 8'd0;
      cmp_requester <= 4'd0;
      cmp_acked <= 16'd0;
      cmp_trace <= 1'b0;
      cmp_error <= 2'd0;
      cmp_shared <= 1'b0;
      cmp_dirty <= 1'b0;
      output_index <= '0;
    end else begin
      cmp_valid <= slot_finishing;
      if (slot_finishing) begin
        {cmp_data_kind, cmp_tid, cmp_requester, cmp_acked, cmp_trace, cmp_error, cmp_shared, cmp_dirty} <= slot_header;
        output_index <= slot_index;
      end
    end
  end

  // the entry is released once its completion has left the output register
  always_comb begin
    for (int entry = 0; entry < N_ENTRIES; entry++) begin
      retire[entry] = cmp_valid & (output_index == INDEX_WIDTH'(entry));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dir_credit <= 1'b0;
    end else begin
      dir_credit <= cmp_valid;
    end
  end

endmodule
