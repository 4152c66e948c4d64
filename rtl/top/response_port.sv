module response_port
  import zorilla_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_enable,
  input  logic                   credits_open,
  input  logic                   scan_en,

  input  logic                   rsp_valid,
  input  logic [31:0]            rsp_header,
  input  logic [BEAT_WIDTH-1:0]  rsp_data,
  output logic                   rsp_credit,

  output tid_select_t           lookup_select,
  input  logic                   lookup_known,
  input  logic [1:0]             lookup_bank,

  input  logic                   map_write,
  input  logic [7:0]             map_write_tid,

  output logic                   head_forward,
  output queued_beat_t           head,
  input  logic                   head_taken,

  output logic                   dropped_header,
  output logic                   dropped_unknown
);

  localparam int POINTER_WIDTH = 2;

  logic                                            arrived;
  logic [31:0]                                     arrived_header;
  tid_select_t                                     arrived_select;
  logic [BEAT_WIDTH-1:0]                           arrived_data;
  queued_beat_t                                    arrival;
  queued_beat_t                                    queue [RESPONSE_QUEUE_DEPTH];
  logic [RESPONSE_QUEUE_DEPTH-1:0]                 stale;
  logic [RESPONSE_QUEUE_DEPTH-1:0]                 entry_clock;
  logic [POINTER_WIDTH-1:0]                        write_pointer;
  logic [POINTER_WIDTH-1:0]                        read_pointer;
  logic [POINTER_WIDTH:0]                          queued;
  logic                                            queue_empty;
  logic                                            head_valid;
  logic                                            head_drop;
  logic                                            head_leaves;
  logic [POINTER_WIDTH:0]                          queued_with_arrival;
  logic [POINTER_WIDTH:0]                          queued_after_leave;
  logic [2:0]                                      credits_owed;
  logic [2:0]                                      credits_left;
  logic                                            credit_pulse;

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= 1'b0;
    end else begin
      arrived <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrived_header <= rsp_header;
    arrived_select <= tid_select(rsp_header[7:0]);
    arrived_data <= rsp_data;
  end

  // header check and map lookup on arrival
  assign lookup_select = arrived_select;

  always_comb begin
    arrival.bad_header = arrived_header[31:19] != '0;
    arrival.unknown = ~lookup_known;
    arrival.bank = lookup_bank;
    arrival.header = beat_header_t'(arrived_header[18:0]);
    arrival.data = arrived_data;
  end

  // queue, bypassed when empty
  assign queue_empty = queued == '0;
  assign head_valid = arrived | ~queue_empty;
  always_comb begin
    head = queue_empty ? arrival : queue[read_pointer];
    head.unknown = head.unknown | (~queue_empty & stale[read_pointer]);
  end

  assign head_drop = head.bad_header | head.unknown;
  assign head_forward = head_valid & ~head_drop;
  assign head_leaves = head_valid & (head_drop | head_taken);

  // Every arrival is written at the write pointer, and a bypassed beat is
  // read back out in the same cycle. The crossbar grant then only selects
  // between counts worked out ahead of it.
  for (genvar entry = 0; entry < RESPONSE_QUEUE_DEPTH; entry++) begin : g_entry
    clock_gate u_entry_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .enable    (arrived & (write_pointer == entry[POINTER_WIDTH-1:0])),
      .gated_clk (entry_clock[entry])
    );

    queued_beat_t stored;

    always_ff @(posedge entry_clock[entry]) begin
      stored <= arrival;
    end

    assign queue[entry] = stored;
  end

  // A beat is judged on arrival but matched to a tracker entry by TID only
  // when it reaches its bank. One that waits here while its TID is taken by
  // a new request is marked stale and dropped as unknown, so that it is
  // never counted for the new transaction. A beat that leaves in the cycle
  // of that request reaches the bank ahead of it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale <= '0;
    end else begin
      for (int entry = 0; entry < RESPONSE_QUEUE_DEPTH; entry++) begin
        if (arrived & (write_pointer == POINTER_WIDTH'(entry))) begin
          stale[entry] <= 1'b0;
        end else if (map_write & (queue[entry].header.tid == map_write_tid)) begin
          stale[entry] <= 1'b1;
        end
      end
    end
  end

  assign queued_with_arrival = queued + (POINTER_WIDTH + 1)'(arrived);
  assign queued_after_leave = queued_with_arrival - (POINTER_WIDTH + 1)'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queued <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(arrived);
      if (head_leaves) begin
        read_pointer <= read_pointer + POINTER_WIDTH'(1);
        queued <= queued_after_leave;
      end else begin
        queued <= queued_with_arrival;
      end
    end
  end

  // credit return: the full depth once the wait after reset has passed, then
  // one per beat that leaves. A leaving beat returns its credit at the next
  // edge and defers any credit still owed from reset, so the sender sees it
  // one cycle sooner and keeps one spare credit at full rate.
  assign credits_left = credits_owed - 3'((credits_owed != '0) & credits_open);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= 3'(RESPONSE_QUEUE_DEPTH);
    end else begin
      credits_owed <= head_leaves ? credits_owed : credits_left;
    end
  end

  // rsp_credit comes from this register and stops an edge ahead of the core reset
  always_ff @(posedge clk) begin
    if (!rst_n || !port_enable) begin
      credit_pulse <= 1'b0;
    end else begin
      credit_pulse <= head_leaves | ((credits_owed != '0) & credits_open);
    end
  end

  assign rsp_credit = credit_pulse;

  // drops for the error counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_header <= 1'b0;
      dropped_unknown <= 1'b0;
    end else begin
      dropped_header <= head_valid & head.bad_header;
      dropped_unknown <= head_valid & ~head.bad_header & head.unknown;
    end
  end

endmodule
