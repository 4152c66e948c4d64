module directory_ingress
  import zorilla_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_enable,

  input  logic                   dir_valid,
  output logic                   dir_ready,
  input  request_t               dir_request,

  input  logic                   upd_valid,
  output logic                   upd_ready,
  input  update_t                upd_update,

  output logic                   map_write,
  output logic [7:0]             map_write_tid,
  output logic [1:0]             map_write_bank,
  output tid_select_t            map_lookup_select,
  input  logic                   map_lookup_known,
  input  logic [1:0]             map_lookup_bank,

  output logic [BANKS-1:0]       bank_request_valid,
  output request_t               bank_request,
  input  logic [BANKS-1:0]       bank_entry_credit,
  output logic [BANKS-1:0]       bank_update_valid,
  output update_t                bank_update,

  output logic                   update_unknown
);

  logic                                        ready_held;
  logic                                        request_taken;
  logic                                        request_valid;
  request_t                                    request;
  logic [1:0]                                  request_bank;
  logic [BANKS-1:0]                            entry_credit_returned;
  logic [BANKS-1:0][ENTRY_COUNT_WIDTH-1:0]     entry_credits;
  logic [BANKS-1:0][ENTRY_COUNT_WIDTH-1:0]     entry_credits_next;
  logic [BANKS-1:0]                            bank_has_one;
  logic [BANKS-1:0]                            bank_has_two;
  logic                                        update_valid;
  update_t                                     update;
  tid_select_t                                 update_select;

  // Both ready outputs come straight from registers. They fall at the edge
  // at which port_enable is first seen low, one edge ahead of the core reset,
  // and rise one edge before the core reset ends.
  assign dir_ready = ready_held;
  // the banks take an update in every cycle, so only the reset holds updates off
  always_ff @(posedge clk) begin
    upd_ready <= port_enable;
  end

  assign request_taken = dir_valid & dir_ready;

  // request port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= request_taken;
    end
  end

  always_ff @(posedge clk) begin
    request <= dir_request;
  end

  // address hash
  assign request_bank = request.addr[1:0] ^ request.addr[3:2] ^ request.addr[5:4] ^ request.addr[7:6];

  assign map_write = request_valid;
  assign map_write_tid = request.tid;
  assign map_write_bank = request_bank;

  // request to its bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_request_valid <= '0;
    end else begin
      for (int target = 0; target < BANKS; target++) begin
        bank_request_valid[target] <= request_valid & (request_bank == target[1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_request <= request;
  end

  // entry credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_credit_returned <= '0;
    end else begin
      entry_credit_returned <= bank_entry_credit;
    end
  end

  always_comb begin
    for (int target = 0; target < BANKS; target++) begin
      entry_credits_next[target] = entry_credits[target]
                                 - ENTRY_COUNT_WIDTH'(request_valid & (request_bank == target[1:0]))
                                 + ENTRY_COUNT_WIDTH'(entry_credit_returned[target]);
      bank_has_one[target] = entry_credits_next[target] != '0;
      bank_has_two[target] = entry_credits_next[target] > ENTRY_COUNT_WIDTH'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_credits <= {BANKS{ENTRY_COUNT_WIDTH'(N_ENTRIES)}};
    end else begin
      entry_credits <= entry_credits_next;
    end
  end

  // The request taken in this cycle has no bank yet, so it holds one
  // entry in every bank until it is hashed.
  always_ff @(posedge clk) begin
    if (!port_enable) begin
      ready_held <= 1'b0;
    end else if (request_taken) begin
      ready_held <= &bank_has_two;
    end else begin
      ready_held <= &bank_has_one;
    end
  end

  // update port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= upd_valid & upd_ready;
    end
  end

  always_ff @(posedge clk) begin
    update <= upd_update;
    update_select <= tid_select(upd_update.tid);
  end

  assign map_lookup_select = update_select;

  // update to its bank, or dropped for an unknown TID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_update_valid <= '0;
      update_unknown <= 1'b0;
    end else begin
      for (int target = 0; target < BANKS; target++) begin
        bank_update_valid[target] <= update_valid & map_lookup_known & (map_lookup_bank == target[1:0]);
      end
      update_unknown <= update_valid & ~map_lookup_known;
    end
  end

  always_ff @(posedge clk) begin
    bank_update <= update;
  end

endmodule
