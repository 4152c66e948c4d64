module bank_ports (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         dir_valid,
  input  logic [7:0]   dir_tid,
  input  logic [45:0]  dir_addr,
  input  logic [3:0]   dir_requester,
  input  logic [15:0]  dir_sharers,
  input  logic         dir_owner_valid,
  input  logic [3:0]   dir_owner,
  input  logic         dir_late,

  input  logic         upd_valid,
  input  logic [7:0]   upd_tid,
  input  logic [15:0]  upd_add,
  input  logic         upd_last,

  input  logic         rsp_valid,
  input  logic [7:0]   rsp_tid,
  input  logic [3:0]   rsp_agent,
  input  logic         rsp_data_kind,
  input  logic         rsp_beat,
  input  logic         rsp_dirty,
  input  logic         rsp_shared,
  input  logic [1:0]   rsp_error,
  input  logic         rsp_trace,
  input  logic [255:0] rsp_data,

  input  logic         cmp_credit,
  input  logic         cfg_hold,

  output logic         request_valid,
  output logic [7:0]   request_tid,
  output logic [45:0]  request_addr,
  output logic [3:0]   request_requester,
  output logic [15:0]  request_sharers,
  output logic         request_owner_valid,
  output logic [3:0]   request_owner,
  output logic         request_late,

  output logic         update_valid,
  output logic [7:0]   update_tid,
  output logic [15:0]  update_add,
  output logic         update_last,

  output logic         response_valid,
  output logic [7:0]   response_tid,
  output logic [3:0]   response_agent,
  output logic         response_data_kind,
  output logic         response_beat,
  output logic         response_dirty,
  output logic         response_shared,
  output logic [1:0]   response_error,
  output logic         response_trace,
  output logic         beat_present,
  output logic [255:0] beat_data,

  output logic         credit_return,
  output logic         hold
);

  logic beat_clk;

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      update_valid <= 1'b0;
      response_valid <= 1'b0;
      beat_present <= 1'b0;
      credit_return <= 1'b0;
      hold <= 1'b0;
    end else begin
      request_valid <= dir_valid;
      update_valid <= upd_valid;
      response_valid <= rsp_valid;
      beat_present <= rsp_valid & rsp_data_kind;
      credit_return <= cmp_credit;
      hold <= cfg_hold;
    end
  end

  // request, update and header fields
  always_ff @(posedge clk) begin
    request_tid <= dir_tid;
    request_addr <= dir_addr;
    request_requester <= dir_requester;
    request_sharers <= dir_sharers;
    request_owner_valid <= dir_owner_valid;
    request_owner <= dir_owner;
    request_late <= dir_late;
    update_tid <= upd_tid;
    update_add <= upd_add;
    update_last <= upd_last;
    response_tid <= rsp_tid;
    response_agent <= rsp_agent;
    response_data_kind <= rsp_data_kind;
    response_beat <= rsp_beat;
    response_dirty <= rsp_dirty;
    response_shared <= rsp_shared;
    response_error <= rsp_error;
    response_trace <= rsp_trace;
  end

  // beat data
  clock_gate u_beat_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (rsp_valid & rsp_data_kind),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= rsp_data;
  end

endmodule
