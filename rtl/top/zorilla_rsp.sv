module zorilla_rsp
  import zorilla_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  input  logic                   dir_valid,
  output logic                   dir_ready,
  input  logic [7:0]             dir_tid,
  input  logic [ADDR_WIDTH-1:0]  dir_addr,
  input  logic [3:0]             dir_requester,
  input  logic [15:0]            dir_sharers,
  input  logic                   dir_owner_valid,
  input  logic [3:0]             dir_owner,
  input  logic                   dir_late,

  input  logic                   upd_valid,
  output logic                   upd_ready,
  input  logic [7:0]             upd_tid,
  input  logic [15:0]            upd_add,
  input  logic                   upd_last,

  input  logic                   rsp0_valid,
  input  logic [31:0]            rsp0_header,
  input  logic [BEAT_WIDTH-1:0]  rsp0_data,
  output logic                   rsp0_credit,
  input  logic                   rsp1_valid,
  input  logic [31:0]            rsp1_header,
  input  logic [BEAT_WIDTH-1:0]  rsp1_data,
  output logic                   rsp1_credit,

  output logic                   cmp_valid,
  output logic [FLIT_WIDTH-1:0]  cmp_flit,
  input  logic                   cmp_credit,

  input  logic [575:0]           pass_in,
  output logic [575:0]           pass_out,

  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic                   hreadyout,
  output logic [31:0]            hrdata,
  output logic                   hresp,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [39:0]            scan_in,
  output logic [39:0]            scan_out
);

  logic                                     core_rst_n;
  logic                                     core_port_enable;
  logic                                     credits_open;
  logic                                     fabric_rst_n;
  logic                                     core_rst_n_fabric;
  logic                                     core_rst_n_taken;
  logic                                     core_in_reset;

  request_t                                 dir_request;
  update_t                                  upd_update;
  logic                                     map_write;
  logic [7:0]                               map_write_tid;
  logic [1:0]                               map_write_bank;
  logic [BANKS-1:0]                         map_clear;
  logic [BANKS-1:0][7:0]                    map_clear_tid;
  tid_select_t [2:0]                        map_lookup_select;
  logic [2:0]                               map_lookup_known;
  logic [2:0][1:0]                          map_lookup_bank;
  logic                                     update_unknown;

  logic [1:0]                               head_forward;
  queued_beat_t [1:0]                       head;
  logic [1:0]                               head_taken;
  logic [1:0]                               port_dropped_header;
  logic [1:0]                               port_dropped_unknown;

  logic [BANKS-1:0]                         bank_request_valid;
  request_t                                 bank_request;
  logic [BANKS-1:0]                         bank_entry_credit;
  logic [BANKS-1:0]                         bank_update_valid;
  update_t                                  bank_update;
  logic [BANKS-1:0]                         bank_beat_valid;
  beat_header_t [BANKS-1:0]                 bank_beat_header;
  logic [BANKS-1:0][BEAT_WIDTH-1:0]         bank_beat_data;
  logic [BANKS-1:0]                         bank_completion_valid;
  completion_t [BANKS-1:0]                  bank_completion;
  logic [BANKS-1:0]                         bank_packer_credit;
  logic [BANKS-1:0]                         cfg_hold;
  logic [BANKS-1:0][ENTRY_COUNT_WIDTH-1:0]  bank_live;
  logic [BANKS-1:0]                         bank_unknown;
  logic [BANKS-1:0]                         bank_duplicate;
  logic [BANKS-1:0]                         bank_owner;

  logic [6:0]                               buffered_flits;
  logic [LINK_CREDIT_WIDTH-1:0]             link_credits;
  logic [2:0]                               headers_sent;

  logic                                     access_request;
  logic [3:0]                               access_index;
  logic                                     access_write;
  logic [BANKS-1:0]                         access_write_data;
  logic                                     access_acknowledge;
  logic [31:0]                              access_read_data;

  // resets
  core_reset u_core_reset (
    .clk          (clk),
    .rst_async_n  (rst_n),
    .test_mode    (test_mode),
    .port_enable  (core_port_enable),
    .rst_sync_n   (core_rst_n),
    .credits_open (credits_open)
  );

  reset_synchronizer u_fabric_reset (
    .clk         (hclk),
    .rst_async_n (hresetn),
    .test_mode   (test_mode),
    .rst_sync_n  (fabric_rst_n)
  );

  // The copy of the core reset on hclk stretches a short reset pulse to at
  // least a cycle, and the synchronizer after it keeps its asynchronous
  // assertion out of the register state machine. That synchronizer takes no
  // reset, because a register reset alone must not show the core in reset.
  reset_synchronizer u_core_reset_fabric (
    .clk         (hclk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_n_fabric)
  );

  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_core_state_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (~core_rst_n_fabric),
    .q     (core_in_reset)
  );

  // The core registers take requests only once this copy is high again. It
  // is taken one hclk edge after the synchronizer's release, by when
  // core_in_reset has risen even if its first stage missed the fall, and
  // cleared with the synchronizer, so it is low before the core leaves even
  // the shortest reset.
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      core_rst_n_taken <= 1'b0;
    end else begin
      core_rst_n_taken <= core_rst_n_fabric;
    end
  end

  // pass-through
  pass_through #(
    .WIDTH (576)
  ) u_pass (
    .clk      (clk),
    .pass_in  (pass_in),
    .pass_out (pass_out)
  );

  // directory ingress
  assign dir_request.tid = dir_tid;
  assign dir_request.addr = dir_addr;
  assign dir_request.requester = dir_requester;
  assign dir_request.sharers = dir_sharers;
  assign dir_request.owner_valid = dir_owner_valid;
  assign dir_request.owner = dir_owner;
  assign dir_request.late = dir_late;

  assign upd_update.tid = upd_tid;
  assign upd_update.add = upd_add;
  assign upd_update.last = upd_last;

  directory_ingress u_directory (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .port_enable        (core_port_enable),
    .dir_valid          (dir_valid),
    .dir_ready          (dir_ready),
    .dir_request        (dir_request),
    .upd_valid          (upd_valid),
    .upd_ready          (upd_ready),
    .upd_update         (upd_update),
    .map_write          (map_write),
    .map_write_tid      (map_write_tid),
    .map_write_bank     (map_write_bank),
    .map_lookup_select  (map_lookup_select[2]),
    .map_lookup_known   (map_lookup_known[2]),
    .map_lookup_bank    (map_lookup_bank[2]),
    .bank_request_valid (bank_request_valid),
    .bank_request       (bank_request),
    .bank_entry_credit  (bank_entry_credit),
    .bank_update_valid  (bank_update_valid),
    .bank_update        (bank_update),
    .update_unknown     (update_unknown)
  );

  tid_map #(
    .LOOKUPS (3)
  ) u_tid_map (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .write        (map_write),
    .write_tid    (map_write_tid),
    .write_bank   (map_write_bank),
    .clear        (map_clear),
    .clear_tid    (map_clear_tid),
    .lookup_select (map_lookup_select),
    .lookup_known (map_lookup_known),
    .lookup_bank  (map_lookup_bank)
  );

  // response ingress and crossbar
  response_port u_response0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_enable     (core_port_enable),
    .credits_open    (credits_open),
    .scan_en         (scan_en),
    .rsp_valid       (rsp0_valid),
    .rsp_header      (rsp0_header),
    .rsp_data        (rsp0_data),
    .rsp_credit      (rsp0_credit),
    .lookup_select   (map_lookup_select[0]),
    .lookup_known    (map_lookup_known[0]),
    .lookup_bank     (map_lookup_bank[0]),
    .map_write       (map_write),
    .map_write_tid   (map_write_tid),
    .head_forward    (head_forward[0]),
    .head            (head[0]),
    .head_taken      (head_taken[0]),
    .dropped_header  (port_dropped_header[0]),
    .dropped_unknown (port_dropped_unknown[0])
  );

  response_port u_response1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_enable     (core_port_enable),
    .credits_open    (credits_open),
    .scan_en         (scan_en),
    .rsp_valid       (rsp1_valid),
    .rsp_header      (rsp1_header),
    .rsp_data        (rsp1_data),
    .rsp_credit      (rsp1_credit),
    .lookup_select   (map_lookup_select[1]),
    .lookup_known    (map_lookup_known[1]),
    .lookup_bank     (map_lookup_bank[1]),
    .map_write       (map_write),
    .map_write_tid   (map_write_tid),
    .head_forward    (head_forward[1]),
    .head            (head[1]),
    .head_taken      (head_taken[1]),
    .dropped_header  (port_dropped_header[1]),
    .dropped_unknown (port_dropped_unknown[1])
  );

  response_crossbar u_crossbar (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .head_forward     (head_forward),
    .head             (head),
    .head_taken       (head_taken),
    .bank_beat_valid  (bank_beat_valid),
    .bank_beat_header (bank_beat_header),
    .bank_beat_data   (bank_beat_data)
  );

  // collector banks
  collector_bank u_bank0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0]),
    .dir_valid       (bank_request_valid[0]),
    .dir_tid         (bank_request.tid),
    .dir_addr        (bank_request.addr),
    .dir_requester   (bank_request.requester),
    .dir_sharers     (bank_request.sharers),
    .dir_owner_valid (bank_request.owner_valid),
    .dir_owner       (bank_request.owner),
    .dir_late        (bank_request.late),
    .dir_credit      (bank_entry_credit[0]),
    .upd_valid       (bank_update_valid[0]),
    .upd_tid         (bank_update.tid),
    .upd_add         (bank_update.add),
    .upd_last        (bank_update.last),
    .rsp_valid       (bank_beat_valid[0]),
    .rsp_tid         (bank_beat_header[0].tid),
    .rsp_agent       (bank_beat_header[0].agent),
    .rsp_data_kind   (bank_beat_header[0].data_kind),
    .rsp_beat        (bank_beat_header[0].beat),
    .rsp_dirty       (bank_beat_header[0].dirty),
    .rsp_shared      (bank_beat_header[0].shared),
    .rsp_error       (bank_beat_header[0].error),
    .rsp_trace       (bank_beat_header[0].trace),
    .rsp_data        (bank_beat_data[0]),
    .cmp_valid       (bank_completion_valid[0]),
    .cmp_data_kind   (bank_completion[0].data_kind),
    .cmp_tid         (bank_completion[0].tid),
    .cmp_requester   (bank_completion[0].requester),
    .cmp_acked       (bank_completion[0].acked),
    .cmp_dirty       (bank_completion[0].dirty),
    .cmp_shared      (bank_completion[0].shared),
    .cmp_error       (bank_completion[0].error),
    .cmp_trace       (bank_completion[0].trace),
    .cmp_data        (bank_completion[0].data),
    .cmp_credit      (bank_packer_credit[0]),
    .cfg_hold        (cfg_hold[0]),
    .sts_live        (bank_live[0]),
    .sts_unknown     (bank_unknown[0]),
    .sts_duplicate   (bank_duplicate[0]),
    .sts_owner       (bank_owner[0])
  );

  collector_bank u_bank1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8]),
    .dir_valid       (bank_request_valid[1]),
    .dir_tid         (bank_request.tid),
    .dir_addr        (bank_request.addr),
    .dir_requester   (bank_request.requester),
    .dir_sharers     (bank_request.sharers),
    .dir_owner_valid (bank_request.owner_valid),
    .dir_owner       (bank_request.owner),
    .dir_late        (bank_request.late),
    .dir_credit      (bank_entry_credit[1]),
    .upd_valid       (bank_update_valid[1]),
    .upd_tid         (bank_update.tid),
    .upd_add         (bank_update.add),
    .upd_last        (bank_update.last),
    .rsp_valid       (bank_beat_valid[1]),
    .rsp_tid         (bank_beat_header[1].tid),
    .rsp_agent       (bank_beat_header[1].agent),
    .rsp_data_kind   (bank_beat_header[1].data_kind),
    .rsp_beat        (bank_beat_header[1].beat),
    .rsp_dirty       (bank_beat_header[1].dirty),
    .rsp_shared      (bank_beat_header[1].shared),
    .rsp_error       (bank_beat_header[1].error),
    .rsp_trace       (bank_beat_header[1].trace),
    .rsp_data        (bank_beat_data[1]),
    .cmp_valid       (bank_completion_valid[1]),
    .cmp_data_kind   (bank_completion[1].data_kind),
    .cmp_tid         (bank_completion[1].tid),
    .cmp_requester   (bank_completion[1].requester),
    .cmp_acked       (bank_completion[1].acked),
    .cmp_dirty       (bank_completion[1].dirty),
    .cmp_shared      (bank_completion[1].shared),
    .cmp_error       (bank_completion[1].error),
    .cmp_trace       (bank_completion[1].trace),
    .cmp_data        (bank_completion[1].data),
    .cmp_credit      (bank_packer_credit[1]),
    .cfg_hold        (cfg_hold[1]),
    .sts_live        (bank_live[1]),
    .sts_unknown     (bank_unknown[1]),
    .sts_duplicate   (bank_duplicate[1]),
    .sts_owner       (bank_owner[1])
  );

  collector_bank u_bank2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16]),
    .dir_valid       (bank_request_valid[2]),
    .dir_tid         (bank_request.tid),
    .dir_addr        (bank_request.addr),
    .dir_requester   (bank_request.requester),
    .dir_sharers     (bank_request.sharers),
    .dir_owner_valid (bank_request.owner_valid),
    .dir_owner       (bank_request.owner),
    .dir_late        (bank_request.late),
    .dir_credit      (bank_entry_credit[2]),
    .upd_valid       (bank_update_valid[2]),
    .upd_tid         (bank_update.tid),
    .upd_add         (bank_update.add),
    .upd_last        (bank_update.last),
    .rsp_valid       (bank_beat_valid[2]),
    .rsp_tid         (bank_beat_header[2].tid),
    .rsp_agent       (bank_beat_header[2].agent),
    .rsp_data_kind   (bank_beat_header[2].data_kind),
    .rsp_beat        (bank_beat_header[2].beat),
    .rsp_dirty       (bank_beat_header[2].dirty),
    .rsp_shared      (bank_beat_header[2].shared),
    .rsp_error       (bank_beat_header[2].error),
    .rsp_trace       (bank_beat_header[2].trace),
    .rsp_data        (bank_beat_data[2]),
    .cmp_valid       (bank_completion_valid[2]),
    .cmp_data_kind   (bank_completion[2].data_kind),
    .cmp_tid         (bank_completion[2].tid),
    .cmp_requester   (bank_completion[2].requester),
    .cmp_acked       (bank_completion[2].acked),
    .cmp_dirty       (bank_completion[2].dirty),
    .cmp_shared      (bank_completion[2].shared),
    .cmp_error       (bank_completion[2].error),
    .cmp_trace       (bank_completion[2].trace),
    .cmp_data        (bank_completion[2].data),
    .cmp_credit      (bank_packer_credit[2]),
    .cfg_hold        (cfg_hold[2]),
    .sts_live        (bank_live[2]),
    .sts_unknown     (bank_unknown[2]),
    .sts_duplicate   (bank_duplicate[2]),
    .sts_owner       (bank_owner[2])
  );

  collector_bank u_bank3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24]),
    .dir_valid       (bank_request_valid[3]),
    .dir_tid         (bank_request.tid),
    .dir_addr        (bank_request.addr),
    .dir_requester   (bank_request.requester),
    .dir_sharers     (bank_request.sharers),
    .dir_owner_valid (bank_request.owner_valid),
    .dir_owner       (bank_request.owner),
    .dir_late        (bank_request.late),
    .dir_credit      (bank_entry_credit[3]),
    .upd_valid       (bank_update_valid[3]),
    .upd_tid         (bank_update.tid),
    .upd_add         (bank_update.add),
    .upd_last        (bank_update.last),
    .rsp_valid       (bank_beat_valid[3]),
    .rsp_tid         (bank_beat_header[3].tid),
    .rsp_agent       (bank_beat_header[3].agent),
    .rsp_data_kind   (bank_beat_header[3].data_kind),
    .rsp_beat        (bank_beat_header[3].beat),
    .rsp_dirty       (bank_beat_header[3].dirty),
    .rsp_shared      (bank_beat_header[3].shared),
    .rsp_error       (bank_beat_header[3].error),
    .rsp_trace       (bank_beat_header[3].trace),
    .rsp_data        (bank_beat_data[3]),
    .cmp_valid       (bank_completion_valid[3]),
    .cmp_data_kind   (bank_completion[3].data_kind),
    .cmp_tid         (bank_completion[3].tid),
    .cmp_requester   (bank_completion[3].requester),
    .cmp_acked       (bank_completion[3].acked),
    .cmp_dirty       (bank_completion[3].dirty),
    .cmp_shared      (bank_completion[3].shared),
    .cmp_error       (bank_completion[3].error),
    .cmp_trace       (bank_completion[3].trace),
    .cmp_data        (bank_completion[3].data),
    .cmp_credit      (bank_packer_credit[3]),
    .cfg_hold        (cfg_hold[3]),
    .sts_live        (bank_live[3]),
    .sts_unknown     (bank_unknown[3]),
    .sts_duplicate   (bank_duplicate[3]),
    .sts_owner       (bank_owner[3])
  );

  // the top's own chains are not stitched yet
  assign scan_out[39:32] = '0;

  // completion packer
  completion_packer u_packer (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .port_enable           (core_port_enable),
    .scan_en               (scan_en),
    .bank_completion_valid (bank_completion_valid),
    .bank_completion       (bank_completion),
    .bank_packer_credit    (bank_packer_credit),
    .map_clear             (map_clear),
    .map_clear_tid         (map_clear_tid),
    .cmp_valid             (cmp_valid),
    .cmp_flit              (cmp_flit),
    .cmp_credit            (cmp_credit),
    .buffered_flits        (buffered_flits),
    .link_credits          (link_credits),
    .headers_sent          (headers_sent)
  );

  // registers
  ahb_registers u_ahb (
    .hclk               (hclk),
    .rst_n              (fabric_rst_n),
    .core_in_reset      (core_in_reset),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hrdata             (hrdata),
    .hresp              (hresp),
    .access_request     (access_request),
    .access_index       (access_index),
    .access_write       (access_write),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data)
  );

  core_registers u_core_registers (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .fabric_core_rst_n    (core_rst_n_taken),
    .access_request       (access_request),
    .access_index         (access_index),
    .access_write         (access_write),
    .access_write_data    (access_write_data),
    .access_acknowledge   (access_acknowledge),
    .access_read_data     (access_read_data),
    .port_dropped_header  (port_dropped_header),
    .port_dropped_unknown (port_dropped_unknown),
    .update_unknown       (update_unknown),
    .bank_live            (bank_live),
    .bank_unknown         (bank_unknown),
    .bank_duplicate       (bank_duplicate),
    .bank_owner           (bank_owner),
    .buffered_flits       (buffered_flits),
    .link_credits         (link_credits),
    .headers_sent         (headers_sent),
    .cfg_hold             (cfg_hold)
  );

endmodule
