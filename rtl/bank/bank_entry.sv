module bank_entry #(
  parameter int INDEX_WIDTH = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   allocate,
  input  logic [7:0]             request_tid,
  input  logic [45:0]            request_addr,
  input  logic [3:0]             request_requester,
  input  logic [15:0]            request_requester_mask,
  input  logic                   request_owner_valid,
  input  logic [3:0]             request_owner,
  input  logic                   request_late,
  input  logic [5:0]             request_count,
  input  logic                   request_done,
  input  logic                   request_chained,
  input  logic                   set_successor,
  input  logic [INDEX_WIDTH-1:0] successor_index,

  input  logic                   request_valid,
  input  logic                   response_valid,
  input  logic [7:0]             response_tid,
  input  logic [3:0]             response_agent,
  input  logic                   update_valid,
  input  logic [7:0]             update_tid,
  output logic                   response_match,
  output logic                   response_from_owner,
  output logic                   update_match,
  output logic                   line_match,

  input  logic                   response_hit,
  input  logic                   update_hit,
  input  logic [15:0]            agent_mask,
  input  logic                   response_counts,
  input  logic                   response_carries_data,
  input  logic [4:0]             response_flags,
  input  logic [5:0]             update_step,
  input  logic [5:0]             update_step_less_one,
  input  logic                   update_last,
  output logic                   response_live,
  output logic                   response_duplicate,
  output logic                   update_live,

  input  logic                   grant,
  input  logic                   release_wait,
  input  logic                   retire,
  output logic                   valid,
  output logic                   ready,
  output logic [7:0]             tid,
  output logic [3:0]             requester,
  output logic [15:0]            acked,
  output logic [4:0]             flags,
  output logic                   carries_data,
  output logic                   successor_valid,
  output logic [INDEX_WIDTH-1:0] successor
);

  logic        field_clk;
  logic [45:0] tag;
  logic        owner_valid;
  logic [3:0]  owner;
  logic [5:0]  count;
  logic        awaiting;
  logic        done;
  logic        sent;
  logic        chain_wait;
  logic        tail;
  logic        duplicate;
  logic        counted;
  logic [5:0]  plain_step;
  logic [5:0]  counted_step;
  logic [5:0]  plain_sum;
  logic [5:0]  counted_sum;
  logic [5:0]  count_next;
  logic        zero_next;
  logic        awaiting_next;
  logic        done_next;

  // fields written only at allocation
  clock_gate u_field_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (allocate),
    .gated_clk (field_clk)
  );

  always_ff @(posedge field_clk) begin
    tid <= request_tid;
    tag <= request_addr;
    requester <= request_requester;
    owner_valid <= request_owner_valid;
    owner <= request_owner;
  end

  // lookups in B1
  assign response_match = response_valid & valid & (tid == response_tid);
  assign response_from_owner = owner_valid & (owner == response_agent);
  assign update_match = update_valid & valid & (tid == update_tid);
  assign line_match = request_valid & valid & ~sent & tail & (tag == request_addr);

  // count loop in B2
  assign response_live = response_hit & valid & ~done;
  assign update_live = update_hit & valid & ~done;
  assign duplicate = |(acked & agent_mask);
  assign response_duplicate = response_live & duplicate;
  assign counted = response_live & ~duplicate & response_counts;

  // both outcomes of the response are summed ahead, so the late duplicate check only picks one
  assign plain_step = update_live ? update_step : 6'h00;
  assign counted_step = update_live ? update_step_less_one : 6'h3f;
  assign plain_sum = count + plain_step;
  assign counted_sum = count + counted_step;
  assign count_next = counted ? counted_sum : plain_sum;
  assign zero_next = counted ? (counted_sum == 6'd0) : (plain_sum == 6'd0);
  assign awaiting_next = awaiting & ~(update_live & update_last);
  assign done_next = zero_next & ~awaiting_next;

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      count <= 6'd0;
      awaiting <= 1'b0;
      done <= 1'b0;
      sent <= 1'b0;
      chain_wait <= 1'b0;
      tail <= 1'b0;
      successor_valid <= 1'b0;
      acked <= 16'd0;
      flags <= 5'd0;
      carries_data <= 1'b0;
    end else if (allocate) begin
      valid <= 1'b1;
      count <= request_count;
      awaiting <= request_late;
      done <= request_done;
      sent <= 1'b0;
      chain_wait <= request_chained;
      tail <= 1'b1;
      successor_valid <= 1'b0;
      acked <= request_requester_mask;
      flags <= 5'd0;
      carries_data <= 1'b0;
    end else begin
      valid <= valid & ~retire;
      count <= count_next;
      awaiting <= awaiting_next;
      done <= done | done_next;
      sent <= sent | grant;
      chain_wait <= chain_wait & ~release_wait;
      tail <= tail & ~set_successor;
      successor_valid <= successor_valid | set_successor;
      acked <= acked | (agent_mask & {16{counted}});
      flags <= flags | (response_flags & {5{counted}});
      carries_data <= carries_data | (counted & response_carries_data);
    end
  end

  always_ff @(posedge clk) begin
    if (set_successor) begin
      successor <= successor_index;
    end
  end

  assign ready = valid & done & ~chain_wait & ~sent;

endmodule
