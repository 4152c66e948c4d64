module bank_tracker #(
  parameter int N_ENTRIES = 48,
  parameter int INDEX_WIDTH = 6
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  request_valid,
  input  logic [7:0]                            request_tid,
  input  logic [45:0]                           request_addr,
  input  logic [3:0]                            request_requester,
  input  logic [15:0]                           request_sharers,
  input  logic                                  request_owner_valid,
  input  logic [3:0]                            request_owner,
  input  logic                                  request_late,

  input  logic                                  update_valid,
  input  logic [7:0]                            update_tid,
  input  logic [15:0]                           update_add,
  input  logic                                  update_last,

  input  logic                                  response_valid,
  input  logic [7:0]                            response_tid,
  input  logic [3:0]                            response_agent,
  input  logic                                  response_data_kind,
  input  logic                                  response_beat,
  input  logic                                  response_dirty,
  input  logic                                  response_shared,
  input  logic [1:0]                            response_error,
  input  logic                                  response_trace,

  input  logic [N_ENTRIES-1:0]                  grant,
  input  logic [N_ENTRIES-1:0]                  release_wait,
  input  logic [N_ENTRIES-1:0]                  retire,
  output logic [N_ENTRIES-1:0]                  ready,
  output logic [N_ENTRIES-1:0][7:0]             entry_tid,
  output logic [N_ENTRIES-1:0][3:0]             entry_requester,
  output logic [N_ENTRIES-1:0][15:0]            entry_acked,
  output logic [N_ENTRIES-1:0][4:0]             entry_flags,
  output logic [N_ENTRIES-1:0]                  entry_carries_data,
  output logic [N_ENTRIES-1:0]                  entry_successor_valid,
  output logic [N_ENTRIES-1:0][INDEX_WIDTH-1:0] entry_successor,

  output logic                                  write_enable,
  output logic                                  write_beat,
  output logic [INDEX_WIDTH-1:0]                write_index,

  output logic [6:0]                            sts_live,
  output logic                                  sts_unknown,
  output logic                                  sts_duplicate,
  output logic                                  sts_owner
);

  function automatic logic [4:0] popcount16(input logic [15:0] bits);
    logic [4:0] total;
    total = 5'd0;
    for (int position = 0; position < 16; position++) begin
      total = total + {4'd0, bits[position]};
    end
    return total;
  endfunction

  logic [N_ENTRIES-1:0]   valid;
  logic [N_ENTRIES-1:0]   free;
  logic [N_ENTRIES-1:0]   free_spread;
  logic                   has_free;
  logic [N_ENTRIES-1:0]   allocate;
  logic [INDEX_WIDTH-1:0] allocate_index;
  logic [15:0]            requester_mask;
  logic [5:0]             request_count;
  logic                   request_done;
  logic [N_ENTRIES-1:0]   line_match;
  logic [N_ENTRIES-1:0]   chain_candidate;
  logic                   request_chained;
  logic [N_ENTRIES-1:0]   set_successor;

  logic [N_ENTRIES-1:0]   response_match;
  logic [N_ENTRIES-1:0]   response_from_owner;
  logic [N_ENTRIES-1:0]   update_match;
  logic [INDEX_WIDTH-1:0] response_index;
  logic [4:0]             update_count;

  logic [N_ENTRIES-1:0]   response_hit_q;
  logic [N_ENTRIES-1:0]   update_hit_q;
  logic                   response_valid_q;
  logic                   update_valid_q;
  logic [INDEX_WIDTH-1:0] response_index_q;
  logic                   from_owner_q;
  logic [15:0]            agent_mask_q;
  logic                   data_kind_q;
  logic                   beat_q;
  logic [4:0]             flags_q;
  logic [5:0]             update_step_q;
  logic [5:0]             update_step_less_one_q;
  logic                   update_last_q;

  logic                   response_counts;
  logic                   response_carries_data;
  logic [N_ENTRIES-1:0]   response_live;
  logic [N_ENTRIES-1:0]   response_duplicate;
  logic [N_ENTRIES-1:0]   update_live;
  logic                   any_response_live;
  logic                   any_duplicate;
  logic                   judged;
  logic                   clean;
  logic                   unknown_response;
  logic                   unknown_update;
  logic [3:0]             unknown_backlog;
  logic [4:0]             unknown_total;
  logic                   unknown_emit;
  logic [4:0]             unknown_left;

  // free entry
  bank_lowest_one #(
    .WIDTH (N_ENTRIES)
  ) u_free (
    .request     (~valid),
    .lowest      (free),
    .at_or_above (free_spread)
  );

  assign has_free = free_spread[N_ENTRIES-1];
  assign allocate = free & {N_ENTRIES{request_valid}};

  bank_encode #(
    .COUNT       (N_ENTRIES),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_allocate_index (
    .onehot (free),
    .index  (allocate_index)
  );

  // initial count and chain
  assign requester_mask = 16'd1 << request_requester;
  assign request_count = {1'b0, popcount16(request_sharers & ~requester_mask)};
  assign request_done = (request_count == 6'd0) & ~request_late;

  // an entry selected this cycle has fired its release, so a request must not chain behind it
  assign chain_candidate = line_match & ~grant;
  assign request_chained = |chain_candidate;
  assign set_successor = chain_candidate & {N_ENTRIES{has_free}};

  // entries
  for (genvar entry = 0; entry < N_ENTRIES; entry++) begin : g_entry
    bank_entry #(
      .INDEX_WIDTH (INDEX_WIDTH)
    ) u_entry (
      .clk                    (clk),
      .rst_n                  (rst_n),
      .scan_en                (scan_en),
      .allocate               (allocate[entry]),
      .request_tid            (request_tid),
      .request_addr           (request_addr),
      .request_requester      (request_requester),
      .request_requester_mask (requester_mask),
      .request_owner_valid    (request_owner_valid),
      .request_owner          (request_owner),
      .request_late           (request_late),
      .request_count          (request_count),
      .request_done           (request_done),
      .request_chained        (request_chained),
      .set_successor          (set_successor[entry]),
      .successor_index        (allocate_index),
      .request_valid          (request_valid),
      .response_valid         (response_valid),
      .response_tid           (response_tid),
      .response_agent         (response_agent),
      .update_valid           (update_valid),
      .update_tid             (update_tid),
      .response_match         (response_match[entry]),
      .response_from_owner    (response_from_owner[entry]),
      .update_match           (update_match[entry]),
      .line_match             (line_match[entry]),
      .response_hit           (response_hit_q[entry]),
      .update_hit             (update_hit_q[entry]),
      .agent_mask             (agent_mask_q),
      .response_counts        (response_counts),
      .response_carries_data  (response_carries_data),
      .response_flags         (flags_q),
      .update_step            (update_step_q),
      .update_step_less_one   (update_step_less_one_q),
      .update_last            (update_last_q),
      .response_live          (response_live[entry]),
      .response_duplicate     (response_duplicate[entry]),
      .update_live            (update_live[entry]),
      .grant                  (grant[entry]),
      .release_wait           (release_wait[entry]),
      .retire                 (retire[entry]),
      .valid                  (valid[entry]),
      .ready                  (ready[entry]),
      .tid                    (entry_tid[entry]),
      .requester              (entry_requester[entry]),
      .acked                  (entry_acked[entry]),
      .flags                  (entry_flags[entry]),
      .carries_data           (entry_carries_data[entry]),
      .successor_valid        (entry_successor_valid[entry]),
      .successor              (entry_successor[entry])
    );
  end

  // response and update lookup into B1
  bank_encode #(
    .COUNT       (N_ENTRIES),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_response_index (
    .onehot (response_match),
    .index  (response_index)
  );

  assign update_count = popcount16(update_add);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_hit_q <= '0;
      update_hit_q <= '0;
      response_valid_q <= 1'b0;
      update_valid_q <= 1'b0;
    end else begin
      response_hit_q <= response_match;
      update_hit_q <= update_match;
      response_valid_q <= response_valid;
      update_valid_q <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_index_q <= response_index;
    from_owner_q <= |(response_match & response_from_owner);
    agent_mask_q <= 16'd1 << response_agent;
    data_kind_q <= response_data_kind;
    beat_q <= response_beat;
    flags_q <= {response_trace, response_error, response_shared, response_dirty};
    update_step_q <= {1'b0, update_count};
    update_step_less_one_q <= {1'b0, update_count} - 6'd1;
    update_last_q <= update_last;
  end

  // response judgement in B2
  assign response_counts = response_valid_q & (~data_kind_q | (beat_q & from_owner_q));
  assign response_carries_data = data_kind_q;
  assign any_response_live = |response_live;
  assign any_duplicate = |response_duplicate;
  assign judged = response_valid_q & (~data_kind_q | beat_q);
  assign clean = any_response_live & ~any_duplicate;
  assign unknown_response = response_valid_q & ~any_response_live;
  assign unknown_update = update_valid_q & ~(|update_live);

  assign write_enable = response_valid_q & data_kind_q & clean & from_owner_q;
  assign write_beat = beat_q;
  assign write_index = response_index_q;

  // an update and a beat can both be unknown in one cycle, so the second pulse waits in a backlog
  assign unknown_total = {1'b0, unknown_backlog} + {4'd0, unknown_response} + {4'd0, unknown_update};
  assign unknown_emit = unknown_total != 5'd0;
  assign unknown_left = unknown_total - {4'd0, unknown_emit};

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unknown_backlog <= 4'd0;
      sts_unknown <= 1'b0;
      sts_duplicate <= 1'b0;
      sts_owner <= 1'b0;
      sts_live <= 7'd0;
    end else begin
      unknown_backlog <= unknown_left[4] ? 4'hf : unknown_left[3:0];
      sts_unknown <= unknown_emit;
      sts_duplicate <= judged & any_duplicate;
      sts_owner <= response_valid_q & data_kind_q & beat_q & clean & ~from_owner_q;
      sts_live <= sts_live + {6'd0, request_valid & has_free} - {6'd0, |retire};
    end
  end

endmodule
