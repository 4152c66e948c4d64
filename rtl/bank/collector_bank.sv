module collector_bank #(
  parameter int N_ENTRIES = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  input  logic         dir_valid,
  input  logic [7:0]   dir_tid,
  input  logic [45:0]  dir_addr,
  input  logic [3:0]   dir_requester,
  input  logic [15:0]  dir_sharers,
  input  logic         dir_owner_valid,
  input  logic [3:0]   dir_owner,
  input  logic         dir_late,
  output logic         dir_credit,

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

  output logic         cmp_valid,
  output logic         cmp_data_kind,
  output logic [7:0]   cmp_tid,
  output logic [3:0]   cmp_requester,
  output logic [15:0]  cmp_acked,
  output logic         cmp_dirty,
  output logic         cmp_shared,
  output logic [1:0]   cmp_error,
  output logic         cmp_trace,
  output logic [511:0] cmp_data,
  input  logic         cmp_credit,

  input  logic         cfg_hold,
  output logic [6:0]   sts_live,
  output logic         sts_unknown,
  output logic         sts_duplicate,
  output logic         sts_owner
);

  // the SRAM row is the entry index, so the index width stays at the SRAM's six address bits
  localparam int INDEX_WIDTH = 6;

  logic                                  bank_rst_n;
  logic                                  request_valid;
  logic [7:0]                            request_tid;
  logic [45:0]                           request_addr;
  logic [3:0]                            request_requester;
  logic [15:0]                           request_sharers;
  logic                                  request_owner_valid;
  logic [3:0]                            request_owner;
  logic                                  request_late;
  logic                                  update_valid;
  logic [7:0]                            update_tid;
  logic [15:0]                           update_add;
  logic                                  update_last;
  logic                                  response_valid;
  logic [7:0]                            response_tid;
  logic [3:0]                            response_agent;
  logic                                  response_data_kind;
  logic                                  response_beat;
  logic                                  response_dirty;
  logic                                  response_shared;
  logic [1:0]                            response_error;
  logic                                  response_trace;
  logic                                  beat_present;
  logic [255:0]                          beat_data;
  logic                                  credit_return;
  logic                                  hold;

  logic [N_ENTRIES-1:0]                  grant;
  logic [N_ENTRIES-1:0]                  release_wait;
  logic [N_ENTRIES-1:0]                  retire;
  logic [N_ENTRIES-1:0]                  ready;
  logic [N_ENTRIES-1:0][7:0]             entry_tid;
  logic [N_ENTRIES-1:0][3:0]             entry_requester;
  logic [N_ENTRIES-1:0][15:0]            entry_acked;
  logic [N_ENTRIES-1:0][4:0]             entry_flags;
  logic [N_ENTRIES-1:0]                  entry_carries_data;
  logic [N_ENTRIES-1:0]                  entry_successor_valid;
  logic [N_ENTRIES-1:0][INDEX_WIDTH-1:0] entry_successor;

  logic                                  write_enable;
  logic                                  write_beat;
  logic [INDEX_WIDTH-1:0]                write_index;
  logic                                  read_start;
  logic [INDEX_WIDTH-1:0]                read_index;
  logic                                  read_pending;

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

  // the reset is registered once at the boundary, so its tree to every flop has a whole cycle
  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  // B0
  bank_ports u_ports (
    .clk                 (clk),
    .rst_n               (bank_rst_n),
    .scan_en             (scan_en),
    .dir_valid           (dir_valid),
    .dir_tid             (dir_tid),
    .dir_addr            (dir_addr),
    .dir_requester       (dir_requester),
    .dir_sharers         (dir_sharers),
    .dir_owner_valid     (dir_owner_valid),
    .dir_owner           (dir_owner),
    .dir_late            (dir_late),
    .upd_valid           (upd_valid),
    .upd_tid             (upd_tid),
    .upd_add             (upd_add),
    .upd_last            (upd_last),
    .rsp_valid           (rsp_valid),
    .rsp_tid             (rsp_tid),
    .rsp_agent           (rsp_agent),
    .rsp_data_kind       (rsp_data_kind),
    .rsp_beat            (rsp_beat),
    .rsp_dirty           (rsp_dirty),
    .rsp_shared          (rsp_shared),
    .rsp_error           (rsp_error),
    .rsp_trace           (rsp_trace),
    .rsp_data            (rsp_data),
    .cmp_credit          (cmp_credit),
    .cfg_hold            (cfg_hold),
    .request_valid       (request_valid),
    .request_tid         (request_tid),
    .request_addr        (request_addr),
    .request_requester   (request_requester),
    .request_sharers     (request_sharers),
    .request_owner_valid (request_owner_valid),
    .request_owner       (request_owner),
    .request_late        (request_late),
    .update_valid        (update_valid),
    .update_tid          (update_tid),
    .update_add          (update_add),
    .update_last         (update_last),
    .response_valid      (response_valid),
    .response_tid        (response_tid),
    .response_agent      (response_agent),
    .response_data_kind  (response_data_kind),
    .response_beat       (response_beat),
    .response_dirty      (response_dirty),
    .response_shared     (response_shared),
    .response_error      (response_error),
    .response_trace      (response_trace),
    .beat_present        (beat_present),
    .beat_data           (beat_data),
    .credit_return       (credit_return),
    .hold                (hold)
  );

  // B1 and B2
  bank_tracker #(
    .N_ENTRIES   (N_ENTRIES),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_tracker (
    .clk                   (clk),
    .rst_n                 (bank_rst_n),
    .scan_en               (scan_en),
    .request_valid         (request_valid),
    .request_tid           (request_tid),
    .request_addr          (request_addr),
    .request_requester     (request_requester),
    .request_sharers       (request_sharers),
    .request_owner_valid   (request_owner_valid),
    .request_owner         (request_owner),
    .request_late          (request_late),
    .update_valid          (update_valid),
    .update_tid            (update_tid),
    .update_add            (update_add),
    .update_last           (update_last),
    .response_valid        (response_valid),
    .response_tid          (response_tid),
    .response_agent        (response_agent),
    .response_data_kind    (response_data_kind),
    .response_beat         (response_beat),
    .response_dirty        (response_dirty),
    .response_shared       (response_shared),
    .response_error        (response_error),
    .response_trace        (response_trace),
    .grant                 (grant),
    .release_wait          (release_wait),
    .retire                (retire),
    .ready                 (ready),
    .entry_tid             (entry_tid),
    .entry_requester       (entry_requester),
    .entry_acked           (entry_acked),
    .entry_flags           (entry_flags),
    .entry_carries_data    (entry_carries_data),
    .entry_successor_valid (entry_successor_valid),
    .entry_successor       (entry_successor),
    .write_enable          (write_enable),
    .write_beat            (write_beat),
    .write_index           (write_index),
    .sts_live              (sts_live),
    .sts_unknown           (sts_unknown),
    .sts_duplicate         (sts_duplicate),
    .sts_owner             (sts_owner)
  );

  // B2 writes, B3 and B4 reads
  bank_data_store #(
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_data_store (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .scan_en      (scan_en),
    .beat_present (beat_present),
    .beat_data    (beat_data),
    .write_enable (write_enable),
    .write_beat   (write_beat),
    .write_index  (write_index),
    .read_start   (read_start),
    .read_index   (read_index),
    .read_pending (read_pending),
    .cmp_data     (cmp_data)
  );

  // B3 and B4
  bank_select #(
    .N_ENTRIES   (N_ENTRIES),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_select (
    .clk                   (clk),
    .rst_n                 (bank_rst_n),
    .hold                  (hold),
    .credit_return         (credit_return),
    .read_pending          (read_pending),
    .ready                 (ready),
    .entry_tid             (entry_tid),
    .entry_requester       (entry_requester),
    .entry_acked           (entry_acked),
    .entry_flags           (entry_flags),
    .entry_carries_data    (entry_carries_data),
    .entry_successor_valid (entry_successor_valid),
    .entry_successor       (entry_successor),
    .grant                 (grant),
    .release_wait          (release_wait),
    .retire                (retire),
    .read_start            (read_start),
    .read_index            (read_index),
    .cmp_valid             (cmp_valid),
    .cmp_data_kind         (cmp_data_kind),
    .cmp_tid               (cmp_tid),
    .cmp_requester         (cmp_requester),
    .cmp_acked             (cmp_acked),
    .cmp_dirty             (cmp_dirty),
    .cmp_shared            (cmp_shared),
    .cmp_error             (cmp_error),
    .cmp_trace             (cmp_trace),
    .dir_credit            (dir_credit)
  );

endmodule
