`timescale 1ns/1ps

module zorilla_rsp_tb;
  import zorilla_model_pkg::*;
  import zorilla_traffic_pkg::*;
  import zorilla_ahb_pkg::*;

  // the watchdogs count clk cycles at the functional period
  localparam real FUNCTIONAL_NS = 1.25;

  real period_ns = FUNCTIONAL_NS;
  real hclk_half_ns = 2.5;
  real hclk_phase_ns = 0.3;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic dir_valid = 1'b0;
  logic dir_ready;
  logic [7:0] dir_tid = '0;
  logic [45:0] dir_addr = '0;
  logic [3:0] dir_requester = '0;
  logic [15:0] dir_sharers = '0;
  logic dir_owner_valid = 1'b0;
  logic [3:0] dir_owner = '0;
  logic dir_late = 1'b0;

  logic upd_valid = 1'b0;
  logic upd_ready;
  logic [7:0] upd_tid = '0;
  logic [15:0] upd_add = '0;
  logic upd_last = 1'b0;

  logic rsp0_valid = 1'b0;
  logic [31:0] rsp0_header = '0;
  logic [255:0] rsp0_data = '0;
  logic rsp0_credit;
  logic rsp1_valid = 1'b0;
  logic [31:0] rsp1_header = '0;
  logic [255:0] rsp1_data = '0;
  logic rsp1_credit;

  logic cmp_valid;
  logic [511:0] cmp_flit;
  logic cmp_credit = 1'b0;

  logic [575:0] pass_in = '0;
  logic [575:0] pass_out;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = '0;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  // the runs write rst_n, hresetn and test_mode, and these processes copy them to the pins. written straight
  // from class methods, the pins left the reset bypass, which is combinational from them, at its time-zero
  // value in Verilator
  logic rst_n_pin = 1'b0;
  logic hresetn_pin = 1'b0;
  logic test_mode_pin = 1'b0;

  always @(posedge rst_n or negedge rst_n) rst_n_pin = rst_n;
  always @(posedge hresetn or negedge hresetn) hresetn_pin = hresetn;
  always @(posedge test_mode or negedge test_mode) test_mode_pin = test_mode;

  logic phantom_active = 1'b0;
  logic phantom_ready = 1'b1;

  // another slave on the bus answers for itself while in its data phase
  assign hready = phantom_active ? phantom_ready : hreadyout;

  zorilla_rsp dut (
    .clk(clk),
    .rst_n(rst_n_pin),
    .hclk(hclk),
    .hresetn(hresetn_pin),
    .dir_valid(dir_valid),
    .dir_ready(dir_ready),
    .dir_tid(dir_tid),
    .dir_addr(dir_addr),
    .dir_requester(dir_requester),
    .dir_sharers(dir_sharers),
    .dir_owner_valid(dir_owner_valid),
    .dir_owner(dir_owner),
    .dir_late(dir_late),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_tid(upd_tid),
    .upd_add(upd_add),
    .upd_last(upd_last),
    .rsp0_valid(rsp0_valid),
    .rsp0_header(rsp0_header),
    .rsp0_data(rsp0_data),
    .rsp0_credit(rsp0_credit),
    .rsp1_valid(rsp1_valid),
    .rsp1_header(rsp1_header),
    .rsp1_data(rsp1_data),
    .rsp1_credit(rsp1_credit),
    .cmp_valid(cmp_valid),
    .cmp_flit(cmp_flit),
    .cmp_credit(cmp_credit),
    .pass_in(pass_in),
    .pass_out(pass_out),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .scan_en(scan_en),
    .test_mode(test_mode_pin),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  random_source traffic_random;
  random_source bus_random;
  random_source noise;
  zorilla_model model;
  zorilla_scoreboard scoreboard;
  zorilla_traffic traffic;
  ahb_master ahb;

  string test_name = "traffic";
  int seed = 1;
  int trace_tid = -1;
  longint trace_from = -1;
  longint trace_to = -1;
  longint watchdog_cycles = 200000;
  bit trace_short = 0;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // rising edges of hclk held back, as a clock gate ahead of the block may do: that low phase lasts a whole
  // period more for each, so that the edges after it keep their phase
  int hold_hclk_edges = 0;

  initial begin
    #(hclk_phase_ns);
    forever begin
      while (hold_hclk_edges > 0) begin
        hold_hclk_edges--;
        #(2.0 * hclk_half_ns);
      end
      hclk = 1'b1;
      #(hclk_half_ns) hclk = 1'b0;
      #(hclk_half_ns);
    end
  end

  // Reset timing of the interface specification (Resets), in rising edges of clk counted from the edge after
  // rst_n changes. A value seen at an edge is the one driven in the cycle before it.
  // functional mode: the first edge after rst_n rises at which the core takes a transfer
  localparam int LIVE_EDGE = 6;
  // the first edge after rst_n falls from which the control outputs must be seen low, the fall may meet the setup
  // window of the first edge
  localparam int STOP_EDGE = 5;
  // edges after the core's first live edge before rspN_credit may be high
  localparam int CREDIT_WAIT = 17;
  // the latest edge, counted from the core's first live edge, from which a sender must count credits
  localparam int SENDER_LATEST = 17;
  // the earliest edge after rst_n rises at which the link may return a credit
  localparam int LINK_EARLIEST = 6;

  // core clock state
  longint cycle = 0;
  int since_rise = 0;
  // power-up counts as a fall of rst_n before the first edge, since flops without a reset start unknown
  int since_fall = 0;
  bit rst_seen_high = 0;
  // a fall of rst_n since the last edge, so that a pulse between two edges still counts as a reset
  bit rst_fell = 0;
  int reset_edges = 0;
  int active_edge = LIVE_EDGE;
  // edges after rst_n rises from which each sender counts credits, and at which the link starts to return them
  int sender_release[2] = '{1, 1};
  int link_release = LINK_EARLIEST;
  int lost_grants[2] = '{0, 0};
  int ready_edge = 0;
  int grants[2] = '{0, 0};
  logic [575:0] pass_history[2];
  int pass_seen = 0;
  longint flits_sent = 0;
  longint first_flit_cycle = -1;
  longint last_flit_cycle = -1;
  realtime last_clk_edge = 0;
  // the clk period as generated, in whole ps
  longint clock_ps = 0;
  realtime core_up_time = 0;
  // first transfers after the last core reset, in edges after rst_n rose, and the edges at which the five
  // control outputs were all seen low
  int first_request_edge = 0;
  int first_beat_edge[2] = '{0, 0};
  bit ready_at_live = 0;
  bit [15:0] low_edges = '0;

  function automatic longint in_ps(realtime at);
    return longint'($floor(at * 1000.0 + 0.5));
  endfunction

  // per-cycle checks, the reference model and the drivers
  always @(posedge clk) begin : engine
    logic [31:0] header;
    logic [255:0] data;
    logic [7:0] tid;
    logic [15:0] add;
    bit last;
    request_plan plan;
    logic [63:0] junk;
    bit reset_edge;

    cycle++;
    bench_report::cycle = cycle;
    if (cycle > 1) clock_ps = in_ps($realtime) - in_ps(last_clk_edge);
    last_clk_edge = $realtime;
    // register accesses take more clk cycles with a faster clk, so a run also gets the time of its count at the
    // functional period
    if (cycle > watchdog_cycles && $realtime > watchdog_cycles * FUNCTIONAL_NS)
      bench_report::fail($sformatf("watchdog: %s still running after %0d cycles", test_name, cycle));

    // pass-through, in reset too
    if (pass_seen >= 2 && pass_out !== pass_history[1])
      bench_report::fail("pass_out is not pass_in of two cycles earlier");
    pass_history[1] = pass_history[0];
    pass_history[0] = pass_in;
    if (pass_seen < 2) pass_seen++;

    // core reset. with test_mode high rst_n reaches the core without the synchronizer, so the core works from
    // the first edge after rst_n rises and the ready outputs can already be high at that edge
    // a pulse that began and ended since the last edge is this edge's reset and also the rise before it
    reset_edge = rst_n !== 1'b1 || rst_fell;
    rst_fell = 0;
    if (reset_edge) begin
      if (rst_seen_high) since_fall = 0;
      rst_seen_high = 0;
      since_rise = 0;
      reset_edges++;
      active_edge = test_mode === 1'b1 ? 1 : LIVE_EDGE;
      ready_edge = 0;
      first_request_edge = 0;
      first_beat_edge = '{0, 0};
      ready_at_live = 0;
      low_edges = '0;
    end
    if (rst_n === 1'b1) begin
      rst_seen_high = 1;
      if (since_rise < 1000000) since_rise++;
      if (since_rise == active_edge - 1) core_up_time = $realtime;
      if (ready_edge == 0 && dir_ready === 1'b1) ready_edge = since_rise;
      if (since_rise == active_edge) ready_at_live = dir_ready === 1'b1 && upd_ready === 1'b1;
      if (since_rise < 16 && {dir_ready, upd_ready, rsp0_credit, rsp1_credit, cmp_valid} === 5'b0)
        low_edges[since_rise] = 1;
    end
    if (since_fall < 1000000) since_fall++;
    // from the stop edge after rst_n falls until the core is live again nothing is granted or taken
    if (reset_edges >= 2 && since_fall >= (test_mode === 1'b1 ? 2 : STOP_EDGE) && since_rise < active_edge
        && (dir_ready !== 1'b0 || upd_ready !== 1'b0 || rsp0_credit !== 1'b0 || rsp1_credit !== 1'b0 || cmp_valid !== 1'b0))
      bench_report::fail($sformatf("core reset %0d edges after rst_n fell, %0d after it rose: dir_ready %b upd_ready %b credits %b%b cmp_valid %b",
                                   since_fall, since_rise, dir_ready, upd_ready, rsp1_credit, rsp0_credit, cmp_valid));
    if (since_rise >= active_edge && $isunknown({dir_ready, upd_ready, rsp0_credit, rsp1_credit, cmp_valid}))
      bench_report::fail("a control output is unknown out of reset");
    if (since_rise > active_edge && upd_ready !== 1'b1)
      bench_report::fail("upd_ready low out of reset");
    if (since_rise >= active_edge && since_rise < active_edge + CREDIT_WAIT && (rsp0_credit === 1'b1 || rsp1_credit === 1'b1))
      bench_report::fail($sformatf("a response credit %0d edges after rst_n rose, before the wait of %0d cycles after the core reset",
                                   since_rise, CREDIT_WAIT));
    if (since_rise == active_edge + CREDIT_WAIT + 7)
      for (int port = 0; port < 2; port++)
        if (grants[port] < RESPONSE_CREDITS)
          bench_report::fail($sformatf("port %0d got %0d credits in the eight cycles after the wait that follows the core reset",
                                       port, grants[port]));

    if (cycle >= trace_from && cycle <= trace_to)
      $display("ports cycle %0d: beats %b%b data %b%b credits in %b%b held %0d %0d link %0d flit %b", cycle, rsp1_valid,
               rsp0_valid, rsp1_header[12], rsp0_header[12], rsp1_credit, rsp0_credit, traffic.credits[1],
               traffic.credits[0], traffic.link_counter, cmp_valid);

    // transfers of this cycle
    if (since_rise >= active_edge) begin
      if (cmp_valid === 1'b1) begin
        if (traffic.link_counter <= 0) bench_report::fail("cmp_valid without a link credit");
        traffic.link_counter--;
        flits_sent++;
        if (first_flit_cycle < 0) first_flit_cycle = cycle;
        last_flit_cycle = cycle;
        scoreboard.flit(cycle, cmp_flit);
      end
      if (cmp_credit) traffic.link_counter++;
      // a sender that has not left its own reset yet misses the credit
      if (rsp0_credit === 1'b1) begin
        grants[0]++;
        if (since_rise >= sender_release[0]) traffic.credit(0);
        else lost_grants[0]++;
      end
      if (rsp1_credit === 1'b1) begin
        grants[1]++;
        if (since_rise >= sender_release[1]) traffic.credit(1);
        else lost_grants[1]++;
      end
      if (dir_valid && dir_ready === 1'b1) begin
        model.request(cycle, dir_tid, dir_addr, dir_requester, dir_sharers, dir_owner_valid, dir_owner, dir_late);
        traffic.accepted(cycle);
        if (first_request_edge == 0) first_request_edge = since_rise;
      end
      if (upd_valid && upd_ready === 1'b1) void'(model.update(cycle, upd_tid, upd_add, upd_last));
      if (rsp0_valid) void'(model.beat(cycle, 0, rsp0_header, rsp0_data));
      if (rsp1_valid) void'(model.beat(cycle, 1, rsp1_header, rsp1_data));
      if (rsp0_valid && first_beat_edge[0] == 0) first_beat_edge[0] = since_rise;
      if (rsp1_valid && first_beat_edge[1] == 0) first_beat_edge[1] = since_rise;
    end

    if (reset_edge) begin
      model.reset();
      scoreboard.reset();
      traffic.reset();
      grants[0] = 0;
      grants[1] = 0;
    end

    // drive the next cycle
    traffic.tick(cycle);
    junk = noise.next();
    pass_in <= {noise.wide(), noise.wide(), junk};
    if (rst_n === 1'b1 && since_rise >= active_edge - 1) begin
      plan = traffic.offer(cycle);
      if (plan != null) begin
        dir_valid <= 1'b1;
        dir_tid <= 8'(plan.tid);
        dir_addr <= plan.addr;
        dir_requester <= plan.requester;
        dir_sharers <= plan.sharers;
        dir_owner_valid <= plan.owner_valid;
        dir_owner <= plan.owner;
        dir_late <= plan.late;
      end else begin
        dir_valid <= 1'b0;
        dir_tid <= junk[7:0];
        dir_addr <= junk[63:18];
        dir_sharers <= junk[31:16];
      end

      if (upd_valid && !(upd_ready === 1'b1 && since_rise >= active_edge)) begin
        upd_valid <= 1'b1;
      end else if (traffic.next_update(cycle, tid, add, last)) begin
        upd_valid <= 1'b1;
        upd_tid <= tid;
        upd_add <= add;
        upd_last <= last;
      end else begin
        upd_valid <= 1'b0;
        upd_tid <= junk[15:8];
        upd_add <= junk[47:32];
      end

      if (traffic.next_beat(0, cycle, header, data)) begin
        rsp0_valid <= 1'b1;
        rsp0_header <= header;
        rsp0_data <= data;
      end else begin
        rsp0_valid <= 1'b0;
        rsp0_header <= junk[31:0];
      end
      if (traffic.next_beat(1, cycle, header, data)) begin
        rsp1_valid <= 1'b1;
        rsp1_header <= header;
        rsp1_data <= data;
      end else begin
        rsp1_valid <= 1'b0;
        rsp1_header <= junk[63:32];
      end

      // the link's end keeps its own rule for the first credit after rst_n rises, in test mode too
      cmp_credit <= since_rise >= link_release - 1 ? traffic.next_link_credit() : 1'b0;
    end else begin
      dir_valid <= 1'b0;
      upd_valid <= 1'b0;
      rsp0_valid <= 1'b0;
      rsp1_valid <= 1'b0;
      cmp_credit <= 1'b0;
    end
  end

  // The control outputs come from registers on clk (Ports; Resets): they change only at a rising edge of clk,
  // never with rst_n or test_mode between edges.
  realtime clk_edge_time = 0;
  always @(posedge clk) clk_edge_time = $realtime;
  always @(dir_ready or upd_ready or rsp0_credit or rsp1_credit or cmp_valid)
    if (cycle > 0 && $realtime != clk_edge_time)
      bench_report::fail($sformatf("a control output changed %0.3f ns after the rising edge of clk: dir_ready %b upd_ready %b credits %b%b cmp_valid %b",
                                   $realtime - clk_edge_time, dir_ready, upd_ready, rsp1_credit, rsp0_credit, cmp_valid));

  // register bus
  always @(posedge hclk) begin : bus
    if (hresetn !== 1'b1) ahb.release_edge = test_mode === 1'b1 ? 1 : 2;
    ahb.step(hresetn, hready, hreadyout, hresp, hrdata);
    hsel <= ahb.hsel;
    haddr <= ahb.haddr;
    htrans <= ahb.htrans;
    hwrite <= ahb.hwrite;
    hsize <= ahb.hsize;
    hwdata <= ahb.hwdata;
    phantom_active <= ahb.phantom_active;
    phantom_ready <= ahb.phantom_ready;
  end

  // STATUS bit 0 against rst_n (Core reset alone), in rising edges of hclk counted from the edge after rst_n
  // changes. A read taken at an edge returns the value from before it.
  // the bit is high from this edge after rst_n falls at the latest
  localparam int STATUS_RISE_EDGE = 3;
  // and falls at this edge after rst_n rises, one edge later if the rise meets the recovery time of the first
  localparam int STATUS_FALL_EDGE = 4;
  // a rise this close ahead of an hclk edge is taken to meet its recovery time
  localparam real RECOVERY_NS = 0.1;

  int hclk_since_fall = 0;
  int hclk_since_rise = 0;
  realtime hclk_edge_time = -1.0;
  realtime fall_time = -1.0;
  realtime rise_time = 0;
  bit rise_late = 0;
  // the edge after the rise of rst_n at which the last core register transfer was taken, and the time of the
  // edge after the rise at which STATUS bit 0 falls at the earliest
  int core_access_edge = 0;
  realtime status_fall_time = 0;
  bit rise_in_test_mode = 0;
  bit status_in_data = 0;
  int status_expected = -1;
  int status_edge = 0;
  bit status_after_rise = 0;
  // reads seen at the last edge before the fall of bit 0 and at the first edge after it
  bit [1:0] status_fall_seen = '0;

  // At some clock ratios rst_n changes at the very time of an hclk edge, and the simulator may take either first.
  // Such an edge is not counted after a fall, and is counted as the first edge after a rise, whose recovery time
  // the rise then meets, so that either order gives the register side both of its outcomes.
  always @(negedge rst_n) begin
    rst_fell = 1;
    fall_time = $realtime;
    hclk_since_fall = 0;
  end

  always @(posedge rst_n) begin
    rise_time = $realtime;
    hclk_since_rise = hclk_edge_time == rise_time ? 1 : 0;
    rise_late = hclk_since_rise == 1;
    rise_in_test_mode = test_mode === 1'b1;
    status_fall_seen = '0;
  end

  // 1 or 0 for a STATUS read taken at this edge, or -1 where either is allowed. test mode is not specified
  function automatic int status_rule();
    if (test_mode === 1'b1) return -1;
    if (rst_n !== 1'b1) return hclk_since_fall > STATUS_RISE_EDGE ? 1 : -1;
    if (rise_in_test_mode) return -1;
    if (hclk_since_rise <= STATUS_FALL_EDGE) return hclk_since_fall > STATUS_RISE_EDGE ? 1 : -1;
    if (hclk_since_rise == STATUS_FALL_EDGE + 1 && rise_late) return -1;
    return 0;
  endfunction

  always @(posedge hclk) begin : status_check
    hclk_edge_time = $realtime;
    if (hclk_since_fall < 1000000 && fall_time != hclk_edge_time) hclk_since_fall++;
    if (hclk_since_rise < 1000000) hclk_since_rise++;
    if (hclk_since_rise == 1) rise_late = hclk_edge_time - rise_time < RECOVERY_NS;
    if (hclk_since_rise == STATUS_FALL_EDGE) status_fall_time = hclk_edge_time;

    if (status_in_data && hready === 1'b1) begin
      status_in_data = 0;
      if (hresetn === 1'b1 && status_expected >= 0) begin
        if (hrdata[0] !== 1'(status_expected))
          bench_report::fail($sformatf("STATUS bit 0 reads %b at hclk edge %0d after rst_n %s, expected %0d", hrdata[0],
                                       status_edge, status_after_rise ? "rose" : "fell", status_expected));
        else if (status_after_rise && status_edge == STATUS_FALL_EDGE && status_expected == 1)
          status_fall_seen[0] = 1;
        else if (status_after_rise && status_edge == STATUS_FALL_EDGE + 1 && status_expected == 0)
          status_fall_seen[1] = 1;
      end
    end

    if (hresetn === 1'b1 && hsel && hready === 1'b1 && htrans[1] && haddr != REG_ID && haddr != REG_STATUS)
      core_access_edge = hclk_since_rise;
    if (hresetn === 1'b1 && hsel && hready === 1'b1 && htrans[1] && !hwrite && haddr == REG_STATUS && hsize == 3'd2) begin
      status_in_data = 1;
      status_expected = status_rule();
      status_after_rise = rst_n === 1'b1;
      status_edge = status_after_rise ? hclk_since_rise : hclk_since_fall;
    end
  end

  // the runs, as methods so that the simulator keeps each a routine of its own
  class bench_runner;

    // waits

    task cycles(int n);
      repeat (n) @(negedge clk);
    endtask

    task wait_idle_directory(int limit = 2000);
      int waited = 0;
      while (traffic.directed.size() != 0 || traffic.offered != null) begin
        @(negedge clk);
        if (++waited > limit) begin
          bench_report::fail("directed requests not taken");
          return;
        end
      end
    endtask

    task report_stuck(string what);
      int shown = 0;
      bench_report::fail($sformatf("%s: not drained (%0d live, %0d events pending, %0d data flits due)",
                                   what, model.live_count(), traffic.events_pending, scoreboard.data_due.size()));
      foreach (model.live[i]) begin
        transaction t = model.live[i];
        if (t != null && shown < 8) begin
          $display("  TID %0d bank %0d line %h count %0d update %s %s since cycle %0d", t.tid, t.bank, t.addr, t.count,
                   t.awaiting ? "awaited" : "in", t.complete ? "complete" : "open",
                   t.complete ? t.complete_cycle : t.request_cycle);
          shown++;
        end
      end
    endtask

    // every transaction completes and every flit arrives
    task drain(string what, int limit = 20000);
      int waited = 0;
      traffic.random_requests = 0;
      while (traffic.busy() || model.live_count() != 0 || !scoreboard.idle()) begin
        @(negedge clk);
        if (++waited > limit) begin
          report_stuck(what);
          return;
        end
      end
      cycles(48);
      for (int port = 0; port < 2; port++)
        if (traffic.credits[port] != RESPONSE_CREDITS)
          bench_report::fail($sformatf("port %0d sender holds %0d credits at rest after %s, expected %0d", port,
                                       traffic.credits[port], what, RESPONSE_CREDITS));
    endtask

    // register access

    task ahb_run(ahb_transfer t);
      ahb.queue.push_back(t);
      while (!t.done) @(negedge hclk);
    endtask

    function bit core_register(logic [11:0] addr);
      return addr != REG_ID && addr != REG_STATUS;
    endfunction

    function string register_name(logic [11:0] addr);
      case (addr)
        REG_ID: return "ID";
        REG_STATUS: return "STATUS";
        REG_CONTROL: return "CONTROL";
        REG_ERR_HEADER: return "ERR_HEADER";
        REG_ERR_UNKNOWN: return "ERR_UNKNOWN";
        REG_ERR_DUPLICATE: return "ERR_DUPLICATE";
        REG_ERR_OWNER: return "ERR_OWNER";
        REG_LIVE: return "LIVE";
        REG_FLITS: return "FLITS";
        REG_COMPLETIONS: return "COMPLETIONS";
        default: return $sformatf("offset %h", addr);
      endcase
    endfunction

    function void check_okay(ahb_transfer t);
      string name = register_name(t.addr);
      if (t.aborted) bench_report::fail($sformatf("%s access abandoned", name));
      else if (t.error) bench_report::fail($sformatf("%s %s got the ERROR response", name, t.write ? "write" : "read"));
      else if (core_register(t.addr) && t.waits == 0)
        bench_report::fail($sformatf("%s answered without crossing to the core clock", name));
      else if (!core_register(t.addr) && t.waits != 0)
        bench_report::fail($sformatf("%s answered with %0d wait states", name, t.waits));
    endfunction

    task reg_read(logic [11:0] addr, output logic [31:0] value);
      ahb_transfer t = new(0, addr);
      ahb_run(t);
      check_okay(t);
      value = t.rdata;
    endtask

    task expect_read(logic [11:0] addr, logic [31:0] expected, string where = "");
      logic [31:0] value;
      reg_read(addr, value);
      if (value !== expected)
        bench_report::fail($sformatf("%s reads %h, expected %h %s", register_name(addr), value, expected, where));
    endtask

    task reg_write(logic [11:0] addr, logic [31:0] value);
      ahb_transfer t = new(1, addr, value);
      ahb_run(t);
      check_okay(t);
    endtask

    task expect_error(bit write, logic [11:0] addr, logic [2:0] size = 3'd2, logic [31:0] value = 0);
      ahb_transfer t = new(write, addr, value, size);
      ahb_run(t);
      if (!t.error)
        bench_report::fail($sformatf("%s of %s with size %0d got OKAY, expected ERROR", write ? "write" : "read",
                                     register_name(addr), size));
    endtask

    // CONTROL in the model holds a bank from the write's end, and frees it from the write's start
    task write_control(logic [31:0] value);
      model.control = model.control & value[3:0];
      reg_write(REG_CONTROL, value);
      for (int bank = 0; bank < BANKS; bank++)
        if (value[bank] && !model.control[bank]) model.hold_since[bank] = cycle;
      model.control = value[3:0];
    endtask

    function logic [31:0] live_expected();
      logic [31:0] value = 0;
      for (int bank = 0; bank < BANKS; bank++) value[8*bank +: 7] = 7'(model.live_in_bank(bank));
      return value;
    endfunction

    // only while nothing moves: every count is then exact
    task check_registers(string where);
      int waited = 0;
      int target = traffic.link_target < LINK_CREDITS_MAX ? traffic.link_target : LINK_CREDITS_MAX;
      while (traffic.link_percent > 0 && traffic.link_counter < target && waited < 400) begin
        @(negedge clk);
        waited++;
      end
      expect_read(REG_ID, ID_VALUE, where);
      expect_read(REG_STATUS, 32'h0, where);
      expect_read(REG_CONTROL, {28'h0, model.control}, where);
      expect_read(REG_ERR_HEADER, 32'(model.errors[DROP_HEADER]), where);
      expect_read(REG_ERR_UNKNOWN, 32'(model.errors[DROP_UNKNOWN]), where);
      expect_read(REG_ERR_DUPLICATE, 32'(model.errors[DROP_DUPLICATE]), where);
      expect_read(REG_ERR_OWNER, 32'(model.errors[DROP_OWNER]), where);
      expect_read(REG_LIVE, live_expected(), where);
      expect_read(REG_FLITS, {9'h0, 7'(traffic.link_counter), 16'h0}, where);
      expect_read(REG_COMPLETIONS, model.completions[31:0], where);
    endtask

    task clear_counters();
      reg_write(REG_ERR_HEADER, noise.next());
      reg_write(REG_ERR_UNKNOWN, 32'h0);
      reg_write(REG_ERR_DUPLICATE, 32'hFFFF_FFFF);
      reg_write(REG_ERR_OWNER, 32'h1);
      reg_write(REG_COMPLETIONS, 32'h0);
      for (int i = 0; i < 4; i++) model.errors[i] = 0;
      model.completions = 0;
    endtask

    // directed plans

    function logic [45:0] line_in_bank(int bank);
      return traffic.address_in_bank(bank);
    endfunction

    function request_plan make_plan(logic [45:0] addr, int requester, logic [15:0] sharers, int owner = -1,
                                              bit late = 0, int gap = 0);
      request_plan plan = new();
      plan.addr = addr;
      plan.requester = 4'(requester);
      plan.sharers = sharers;
      plan.owner_valid = owner >= 0;
      plan.owner = owner >= 0 ? 4'(owner) : 4'd0;
      plan.late = late;
      plan.gap = gap;
      return plan;
    endfunction

    function snoop_event add_response(request_plan plan, int agent, bit data, int delay, int port = 0,
                                                bit guarded = 0);
      snoop_event e = traffic.response(plan, agent, data);
      e.delay = delay;
      e.port = port;
      e.guarded = guarded;
      e.group = 0;
      plan.events.push_back(e);
      return e;
    endfunction

    function snoop_event add_update(request_plan plan, logic [15:0] add, bit last, int delay);
      snoop_event e = traffic.update(delay, add, last);
      plan.events.push_back(e);
      return e;
    endfunction

    function void send(request_plan plan);
      traffic.directed.push_back(plan);
    endfunction

    function void park(snoop_event e);
      e.group = 1;
    endfunction

    // resets

    task core_reset(real phase, int length, real release_phase);
      @(posedge clk);
      #(phase * period_ns) rst_n = 1'b0;
      repeat (length) @(posedge clk);
      #(release_phase * period_ns) rst_n = 1'b1;
    endtask

    task wait_core_up(string where);
      logic [31:0] value = 1;
      int reads = 0;
      while (since_rise < active_edge) @(negedge clk);
      while (value[0] !== 1'b0) begin
        ahb_transfer t = new(0, REG_STATUS);
        ahb_run(t);
        value = t.rdata;
        if (++reads > 8) begin
          bench_report::fail($sformatf("STATUS bit 0 still high %0d reads after the core reset %s", reads, where));
          return;
        end
      end
    endtask

    task power_on();
      rst_n = 1'b0;
      hresetn = 1'b0;
      cycles(10);
      #(off_hclk_edge($realtime + 0.4 * period_ns) - $realtime) hresetn = 1'b1;
      repeat (4) @(negedge hclk);
      expect_read(REG_ID, ID_VALUE, "with the core in reset");
      expect_read(REG_STATUS, 32'h1, "with the core in reset");
      expect_error(0, REG_CONTROL);
      @(posedge clk);
      #(0.55 * period_ns) rst_n = 1'b1;
      wait_core_up("at power-on");
      check_registers("after power-on");
    endtask

    // the knobs of random traffic
    task mix(int requests = 50, int sharers = 6, int late = 20, int owner = 60, int data = 85, int hot = 10,
                       int delay = 24, port_mode_e ports = PORT_RANDOM, int banks = 4'hF, int errors = 0);
      traffic.request_percent = requests;
      traffic.sharers_min = 0;
      traffic.sharers_max = sharers;
      traffic.late_percent = late;
      traffic.owner_percent = owner;
      traffic.data_percent = data;
      traffic.hot_percent = hot;
      traffic.delay_min = 1;
      traffic.delay_max = delay;
      traffic.update_delay_max = delay;
      traffic.port_mode = ports;
      traffic.bank_mask = banks;
      traffic.error_percent = errors;
      traffic.send_percent[0] = 100;
      traffic.send_percent[1] = 100;
      traffic.update_percent = 100;
    endtask

    task new_hot_lines(int count, int banks = 4'hF);
      traffic.hot_lines.delete();
      for (int i = 0; i < count; i++) begin
        int bank;
        do bank = traffic_random.below(BANKS); while (!banks[bank]);
        traffic.hot_lines.push_back(line_in_bank(bank));
      end
    endtask

    task link(int target, int chance = 100);
      traffic.link_target = target;
      traffic.link_percent = chance;
    endtask

    function int pick(int low, int high);
      return traffic_random.range(low, high);
    endfunction

    // random traffic, with knobs drawn from the seed
    task test_traffic();
      int phases = 9;
      watchdog_cycles = 60000;
      for (int phase = 0; phase < phases; phase++) begin
        mix(.requests(pick(20, 100)), .sharers(pick(0, 15)), .late(pick(0, 50)), .owner(pick(30, 100)),
            .data(pick(40, 100)), .hot(pick(0, 60)), .delay(pick(2, 48)), .ports(port_mode_e'(pick(0, 3))),
            .banks(pick(1, 15)), .errors(seed >= 3 ? pick(5, 40) : 0));
        new_hot_lines(pick(1, 6));
        traffic.send_percent[0] = pick(40, 100);
        traffic.send_percent[1] = pick(40, 100);
        traffic.update_percent = pick(50, 100);
        case (pick(0, 3))
          0: link(LINK_CREDITS_MAX);
          1: link(pick(1, 8), pick(20, 100));
          2: link(1, pick(10, 60));
          default: link(pick(8, 64), pick(60, 100));
        endcase
        traffic.random_requests = 1;
        cycles(pick(500, 1000));
        if (pick(0, 3) == 0) begin
          link(0);
          cycles(pick(100, 400));
          link(LINK_CREDITS_MAX);
        end
        if (phase % 3 == 2) begin
          drain($sformatf("traffic phase %0d", phase));
          link(LINK_CREDITS_MAX);
          check_registers($sformatf("after traffic phase %0d", phase));
          if (pick(0, 1) == 1) begin
            clear_counters();
            check_registers("after clearing the counters");
          end
        end
      end
    endtask

    // a response and an update meeting on one entry, in every order
    task same_cycle_cases();
      request_plan plan;
      request_plan other;
      logic [45:0] line;
      int bank;
      for (int offset = -3; offset <= 3; offset++) begin
        bank = (offset + 3) % BANKS;

        plan = make_plan(line_in_bank(bank), 0, 16'h0002, -1, 1);
        void'(add_response(plan, 1, 0, 8, offset & 1));
        void'(add_update(plan, 16'h0000, 1, 8 + offset));
        send(plan);
        wait_idle_directory();
        drain("ack against the last update");

        plan = make_plan(line_in_bank(bank), 3, 16'h0004, 2, 1);
        void'(add_response(plan, 2, 1, 5, 0));
        void'(add_update(plan, 16'h0100, 1, 6 + offset));
        void'(add_response(plan, 8, 0, 6, 1));
        send(plan);
        wait_idle_directory();
        drain("update adding an agent that answers in the same cycle");

        plan = make_plan(line_in_bank(bank), 4, 16'h0000, -1, 1);
        void'(add_response(plan, 9, 0, 3, offset & 1));
        void'(add_update(plan, 16'h0200, 0, 5 + offset));
        void'(add_update(plan, 16'h0000, 1, 9 + offset));
        send(plan);
        wait_idle_directory();
        drain("response ahead of its update");

        plan = make_plan(line_in_bank(bank), 5, 16'h0041, -1, 1);
        void'(add_response(plan, 0, 0, 4, 0));
        void'(add_response(plan, 6, 0, 4, 1));
        void'(add_update(plan, 16'h8000, 0, 4 + offset));
        void'(add_update(plan, 16'h0000, 1, 8));
        void'(add_response(plan, 15, 0, 10 + offset, 0));
        send(plan);
        wait_idle_directory();
        drain("two responses and an update on one entry");

        // two entries of one bank, one with a response and one with an update
        line = line_in_bank(bank);
        plan = make_plan(line, 1, 16'h0001, -1, 0);
        void'(add_response(plan, 0, 0, 6, 0));
        other = make_plan(line_in_bank(bank), 2, 16'h0000, -1, 1);
        void'(add_update(other, 16'h0080, 1, 5 + (offset > 0 ? offset : 0)));
        void'(add_response(other, 7, 0, 5, 1));
        other.events[1].delay = 3;
        send(plan);
        send(other);
        wait_idle_directory();
        drain("response and update to two entries of one bank");
      end
    endtask

    // one transaction alone, drained before the next
    task run_case(request_plan plan, string what);
      send(plan);
      wait_idle_directory();
      drain(what);
    endtask

    // counting cases of the protocol models, on every bank and both ports
    task count_cases();
      request_plan plan;
      for (int bank = 0; bank < BANKS; bank++) begin
        int port = bank & 1;

        // acknowledgments ahead of the update that adds one of them, count below zero
        plan = make_plan(line_in_bank(bank), 0, 16'h0002, -1, 1);
        void'(add_response(plan, 2, 0, 3, port));
        void'(add_response(plan, 1, 0, 6, 1 - port));
        void'(add_update(plan, 16'h0004, 1, 9));
        run_case(plan, "LATE1");

        // the update first, the added agent last
        plan = make_plan(line_in_bank(bank), 0, 16'h0002, -1, 1);
        void'(add_update(plan, 16'h0004, 1, 2));
        void'(add_response(plan, 1, 0, 5, port));
        void'(add_response(plan, 2, 0, 8, 1 - port));
        run_case(plan, "LATE2");

        // update and acknowledgment in one cycle
        plan = make_plan(line_in_bank(bank), 0, 16'h0002, -1, 1);
        void'(add_update(plan, 16'h0004, 1, 4));
        void'(add_response(plan, 1, 0, 4, port));
        void'(add_response(plan, 2, 0, 8, port));
        run_case(plan, "SAME");

        // the owner acknowledges instead of sending data
        plan = make_plan(line_in_bank(bank), 0, 16'h0002, 1);
        void'(add_response(plan, 1, 0, 3, port));
        run_case(plan, "OWNACK");
      end
    endtask

    task test_late();
      watchdog_cycles = 40000;

      // updates ahead of the responses of the agents they add
      mix(.requests(60), .sharers(4), .late(100), .delay(40));
      traffic.delay_min = 12;
      traffic.update_delay_max = 3;
      traffic.late_max = 5;
      traffic.random_requests = 1;
      cycles(1500);

      // updates after them
      mix(.requests(60), .sharers(4), .late(100), .delay(4));
      traffic.update_delay_max = 40;
      traffic.late_max = 5;
      traffic.random_requests = 1;
      cycles(1500);
      drain("late updates");

      same_cycle_cases();
      count_cases();
      check_registers("after the same-cycle cases");

      mix(.requests(80), .sharers(8), .late(70), .delay(12), .hot(30));
      new_hot_lines(4);
      traffic.late_max = 6;
      traffic.random_requests = 1;
      cycles(2000);
    endtask

    // three requests to one line, the first completing as the second is allocated
    task test_chain();
      request_plan first;
      request_plan second;
      request_plan third;
      logic [45:0] line;
      watchdog_cycles = 60000;
      for (int shape = 0; shape < 3; shape++)
        for (int offset = -4; offset <= 6; offset++) begin
          int last = shape == 0 ? 0 : 6;
          int gap = last + offset - 1;
          line = line_in_bank((offset + 4) % BANKS);
          first = make_plan(line, 0, shape == 0 ? 16'h0001 : 16'h0003, shape == 2 ? 1 : -1);
          if (shape != 0) void'(add_response(first, 1, shape == 2, last, offset & 1));
          second = make_plan(line, 2, offset[0] ? 16'h0000 : 16'h0008, -1, 0, gap < 0 ? 0 : gap);
          if (!offset[0]) void'(add_response(second, 3, 0, 1 + (shape & 1), 1));
          third = make_plan(line, 4, offset[1] ? 16'h0000 : 16'h0020, offset[1] ? -1 : 5);
          if (!offset[1]) void'(add_response(third, 5, 1, 2, 0));
          send(first);
          send(second);
          send(third);
          wait_idle_directory();
          drain($sformatf("chain of shape %0d at offset %0d", shape, offset));
        end

      // a chain behind a held completion
      line = line_in_bank(2);
      write_control(32'h4);
      for (int i = 0; i < 6; i++) begin
        first = make_plan(line, i, 16'h0000, -1, 0);
        send(first);
      end
      first = make_plan(line_in_bank(1), 7, 16'h0100, -1);
      void'(add_response(first, 8, 0, 3, 0));
      send(first);
      wait_idle_directory();
      cycles(100);
      write_control(32'h0);
      drain("chain behind a held completion");

      // hot lines
      mix(.requests(90), .sharers(3), .late(30), .hot(85), .delay(8));
      new_hot_lines(2);
      traffic.random_requests = 1;
      cycles(2500);
      mix(.requests(100), .sharers(2), .late(20), .hot(95), .delay(3));
      new_hot_lines(1);
      traffic.random_requests = 1;
      cycles(1500);
    endtask

    // offers requests until the directory has taken none for a while
    task fill_banks(int banks, int stall);
      longint taken = traffic.requests_sent;
      int quiet = 0;
      int next_bank = 0;
      while (quiet < stall) begin
        if (traffic.directed.size() == 0) begin
          request_plan plan;
          int delay = 1;
          while (!banks[next_bank]) next_bank = (next_bank + 1) % BANKS;
          traffic.bank_mask = 1 << next_bank;
          plan = traffic.random_plan();
          foreach (plan.events[i])
            if (plan.events[i].kind == EVENT_UPDATE) plan.events[i].delay = delay++;
          send(plan);
          next_bank = (next_bank + 1) % BANKS;
        end
        @(negedge clk);
        // updates queue up at one a cycle, so the stall counts only once they are all out
        if (traffic.requests_sent != taken || traffic.events_pending != traffic.parked.size()) quiet = 0;
        else quiet++;
        taken = traffic.requests_sent;
      end
    endtask

    task release_parked();
      traffic.release_group(1, cycle);
      if (traffic.offered != null) foreach (traffic.offered.events[i]) traffic.offered.events[i].group = 0;
      foreach (traffic.directed[i]) foreach (traffic.directed[i].events[j]) traffic.directed[i].events[j].group = 0;
      traffic.park_group = 0;
    endtask

    // request 0x21 with a late update waits for an entry of a full bank
    task full_bank_update(int bank, int capacity);
      request_plan plan;
      transaction taken;
      longint released;
      int earlier[4];
      traffic.tid_reserved[8'h21] = 1;
      for (int i = 0; i < capacity; i++) begin
        plan = make_plan(line_in_bank(bank), 4, 16'h0020, -1);
        park(add_response(plan, 5, 0, 2, i & 1));
        send(plan);
      end
      wait_idle_directory();
      traffic.tid_reserved[8'h21] = 0;
      for (int i = 0; i < 4; i++) earlier[i] = model.errors[i];

      plan = make_plan(line_in_bank(bank), 1, 16'h0007, -1, 1);
      plan.tid = 8'h21;
      void'(add_update(plan, 16'h0008, 1, 1));
      void'(add_response(plan, 0, 0, 3, 0));
      void'(add_response(plan, 2, 0, 4, 1));
      void'(add_response(plan, 3, 0, 5, 0));
      send(plan);
      for (int i = 0; i < 60; i++) begin
        @(negedge clk);
        if (dir_ready !== 1'b0) bench_report::fail($sformatf("dir_ready high with bank %0d full", bank));
      end
      released = cycle;
      traffic.release_group(1, cycle);
      wait_idle_directory();
      taken = model.live[8'h21];
      if (taken == null || taken.request_cycle <= released)
        bench_report::fail($sformatf("request 0x21 taken before bank %0d returned an entry", bank));
      drain($sformatf("DR-1 in bank %0d", bank));
      for (int i = 0; i < 4; i++)
        if (model.errors[i] != earlier[i]) bench_report::fail("DR-1: a drop was counted for request 0x21");
    endtask

    // a freed entry keeps its old TID, which is reused one entry lower while the entry itself is allocated again,
    // with that TID's updates and responses in the same cycle. the order assumes that the lowest free entry is
    // taken first, which the interface leaves open, and shift 1 covers the even entries
    task stale_tid_round(int bank, int capacity, int shift);
      request_plan stale[$];
      request_plan plan;
      for (int i = 0; i < capacity; i++) begin
        plan = make_plan(line_in_bank(bank), 0, 16'h0002, -1);
        park(add_response(plan, 1, 0, 2, i & 1));
        send(plan);
        stale.push_back(plan);
      end
      wait_idle_directory();
      traffic.release_group(1, cycle);
      drain("stale TIDs, first fill");

      // every TID of this part is taken from the fill, so that none is held by another request when it is reused
      if (shift != 0) begin
        plan = make_plan(line_in_bank(bank), 0, 16'h0002, -1);
        plan.tid = stale[0].tid;
        park(add_response(plan, 1, 0, 2, 0));
        send(plan);
      end
      for (int entry = 1 + shift; entry < capacity; entry += 2) begin
        plan = make_plan(line_in_bank(bank), 0, 16'h0012, -1, 1);
        plan.tid = stale[entry].tid;
        void'(add_response(plan, 1, 0, 1, 0));
        void'(add_response(plan, 4, 0, 2, 1));
        void'(add_update(plan, 16'h0004, 0, 1));
        void'(add_update(plan, 16'h0008, 1, 2));
        park(add_response(plan, 2, 0, 2, 0));
        park(add_response(plan, 3, 0, 2, 1));
        send(plan);
        plan = make_plan(line_in_bank(bank), 0, 16'h0002, -1);
        plan.tid = stale[entry - 1].tid;
        park(add_response(plan, 1, 0, 2, 1));
        send(plan);
      end
      wait_idle_directory();
      traffic.release_group(1, cycle);
      drain($sformatf("stale TIDs in bank %0d at parity %0d", bank, shift));
    endtask

    task test_full();
      int capacity = 0;
      logic [31:0] live_full;
      logic [31:0] live_read;
      watchdog_cycles = 60000;

      // every bank full of requests whose late update follows at once
      mix(.requests(100), .sharers(3), .late(100), .owner(70), .data(100), .hot(0), .delay(6));
      traffic.park_group = 1;
      fill_banks(4'hF, 150);
      for (int bank = 0; bank < BANKS; bank++)
        if (model.live_in_bank(bank) > capacity) capacity = model.live_in_bank(bank);
      $display("full: banks hold %0d %0d %0d %0d transactions when the directory stalls", model.live_in_bank(0),
               model.live_in_bank(1), model.live_in_bank(2), model.live_in_bank(3));
      if (capacity < ENTRIES_MIN || capacity > ENTRIES_MAX)
        bench_report::fail($sformatf("a bank stalled the directory at %0d entries", capacity));
      if (dir_ready !== 1'b0) bench_report::fail("dir_ready high with the banks full");
      for (int bank = 0; bank < BANKS; bank++)
        $display("full: bank %0d took %0d requests and sent %0d completions", bank, model.requests_in_bank[bank],
                 model.retired_in_bank[bank]);

      // judged at the end, so that the rest of the run still goes ahead on a mismatch
      live_full = live_expected();
      reg_read(REG_LIVE, live_read);
      release_parked();
      drain("full banks");

      // one full bank holds back requests to every bank
      traffic.park_group = 1;
      fill_banks(4'h1, 150);
      if (model.live_in_bank(0) != capacity)
        bench_report::fail($sformatf("bank 0 stalled at %0d entries, the others at %0d", model.live_in_bank(0), capacity));
      expect_read(REG_LIVE, live_expected(), "with bank 0 full");
      traffic.bank_mask = 4'h2;
      send(traffic.random_plan());
      for (int i = 0; i < 60; i++) begin
        @(negedge clk);
        if (dir_ready !== 1'b0) bench_report::fail("dir_ready high while bank 0 has every entry in use");
      end
      release_parked();
      drain("one full bank");

      // hot lines in one bank, with late updates
      mix(.requests(100), .sharers(4), .late(60), .hot(90), .delay(30), .banks(4'h4));
      new_hot_lines(3, 4'h4);
      traffic.update_delay_max = 2;
      traffic.random_requests = 1;
      cycles(3000);
      drain("hot lines in one bank");
      check_registers("after hot lines in one bank");

      for (int bank = 0; bank < BANKS; bank++) full_bank_update(bank, capacity);
      for (int bank = 0; bank < BANKS; bank++)
        for (int shift = 0; shift < 2; shift++) stale_tid_round(bank, capacity, shift);
      check_registers("after the stale TIDs");
      if (live_read !== live_full)
        bench_report::fail($sformatf("LIVE read %h with every bank full, expected %h", live_read, live_full));
    endtask

    task test_nocredit();
      logic [31:0] value;
      longint taken;
      int quiet = 0;
      watchdog_cycles = 60000;

      // the flit rate after a credit gap comes first, while the block holds only the link's first credits
      test_gap();

      // the link stops while every bank completes
      mix(.requests(100), .sharers(2), .late(10), .owner(90), .data(100), .hot(5), .delay(6));
      link(0);
      traffic.random_requests = 1;
      taken = traffic.requests_sent;
      while (quiet < 300) begin
        @(negedge clk);
        if (traffic.requests_sent != taken || traffic.events_pending != 0) quiet = 0;
        else quiet++;
        taken = traffic.requests_sent;
      end
      if (traffic.link_counter != 0) bench_report::fail($sformatf("block kept %0d link credits unused", traffic.link_counter));
      reg_read(REG_FLITS, value);
      if (value !== {16'h0, 16'(FLIT_BUFFER_DEPTH)})
        bench_report::fail($sformatf("FLITS reads %h with the link stopped, expected a full buffer", value));
      reg_read(REG_LIVE, value);
      for (int bank = 0; bank < BANKS; bank++)
        if (value[8*bank +: 8] > 8'(model.live_in_bank(bank)))
          bench_report::fail($sformatf("LIVE shows %0d entries in bank %0d, which has %0d transactions", value[8*bank +: 8],
                                       bank, model.live_in_bank(bank)));

      // a credit now and then, so that the buffer drains against the bypass
      link(1, 20);
      cycles(1500);
      link(3, 50);
      cycles(1000);

      // bursts of credit
      for (int i = 0; i < 8; i++) begin
        link(0);
        cycles(pick(50, 300));
        link(pick(1, LINK_CREDITS_MAX), pick(50, 100));
        cycles(pick(20, 200));
      end
      link(LINK_CREDITS_MAX);
      drain("link back-pressure");
      check_registers("after link back-pressure");
    endtask

    function snoop_event orphan(int tid, event_kind_e kind, int port, int delay);
      snoop_event e = new();
      e.kind = kind;
      e.tid = tid;
      e.agent = 4'(traffic_random.below(AGENTS));
      e.dirty = 0;
      e.shared = 0;
      e.error = 0;
      e.trace = 0;
      e.reserved_first = 0;
      e.reserved_second = 0;
      e.line = {noise.wide(), noise.wide()};
      e.add = 16'h0010;
      e.last = 1;
      e.port = port;
      e.delay = delay;
      e.group = 0;
      e.guarded = 1;
      return e;
    endfunction

    // a do-while loop whose condition calls a function returned 0 in Verilator, which gave every orphan TID 0, so
    // the draw is repeated in a plain while loop
    function int unused_tid();
      int tid = traffic_random.below(TIDS);
      while (!traffic.tid_free(tid, cycle)) tid = traffic_random.below(TIDS);
      return tid;
    endfunction

    // one case whose drops the model must judge as expected
    task judged_case(request_plan plan, string what, int kind, int expected, int hold_bank = -1);
      int earlier[4];
      for (int i = 0; i < 4; i++) earlier[i] = model.errors[i];
      if (hold_bank >= 0) write_control(32'h1 << hold_bank);
      send(plan);
      wait_idle_directory();
      if (hold_bank >= 0) begin
        cycles(90);
        write_control(32'h0);
      end
      drain(what);
      for (int i = 0; i < 4; i++)
        if (model.errors[i] - earlier[i] != (i == kind ? expected : 0))
          bench_report::fail($sformatf("%s: the model counted %0d drops of kind %0d", what, model.errors[i] - earlier[i], i));
    endtask

    // rejected data between the owner's data and the completion leaving
    task held_line_cases();
      request_plan plan;
      for (int bank = 0; bank < BANKS; bank++) begin
        int gap = 1 + bank % 3;

        // a non-owner's data before its acknowledgment
        plan = make_plan(line_in_bank(bank), 1, 16'h0004, 2, 1);
        void'(add_response(plan, 2, 1, 3, 0));
        void'(add_update(plan, 16'h0001, 1, 6));
        void'(add_response(plan, 0, 1, 25, 1, 1));
        void'(add_response(plan, 0, 0, 45, 0));
        judged_case(plan, "DR-5a, non-owner data while open", DROP_OWNER, 1);

        // the same data just after its acknowledgment completed the transaction, on one port so that the order holds
        plan = make_plan(line_in_bank(bank), 1, 16'h0004, 2, 1);
        void'(add_response(plan, 2, 1, 3, 0));
        void'(add_update(plan, 16'h0001, 1, 6));
        void'(add_response(plan, 0, 0, 9, 1));
        void'(add_response(plan, 0, 1, 9 + gap, 1));
        judged_case(plan, "DR-5a, non-owner data after completion", DROP_UNKNOWN, 2);

        // and while the bank holds the completion
        plan = make_plan(line_in_bank(bank), 1, 16'h0004, 2, 1);
        void'(add_response(plan, 2, 1, 3, 0));
        void'(add_update(plan, 16'h0001, 1, 6));
        void'(add_response(plan, 0, 0, 9, 1));
        void'(add_response(plan, 0, 1, 30, bank & 1, 1));
        judged_case(plan, "DR-5a, non-owner data for a held completion", DROP_UNKNOWN, 2, bank);

        // the owner's second data response
        plan = make_plan(line_in_bank(bank), 1, 16'h0004, 2, 1);
        void'(add_response(plan, 2, 1, 3, 0));
        void'(add_response(plan, 2, 1, 25, 1, 1));
        void'(add_update(plan, 16'h0001, 1, 45));
        void'(add_response(plan, 0, 0, 48, bank & 1));
        judged_case(plan, "DR-5b, second owner data while open", DROP_DUPLICATE, 1);

        plan = make_plan(line_in_bank(bank), 1, 16'h0004, 2, 1);
        void'(add_response(plan, 2, 1, 3, 0));
        void'(add_update(plan, 16'h0001, 1, 6));
        void'(add_response(plan, 0, 0, 9, 1));
        void'(add_response(plan, 2, 1, 30, 1 - (bank & 1), 1));
        judged_case(plan, "DR-5b, second owner data for a held completion", DROP_UNKNOWN, 2, bank);
      end
    endtask

    function snoop_event add_flagged(request_plan plan, int agent, int delay, int port, bit dirty, bit shared, bit trace);
      snoop_event e = add_response(plan, agent, 0, delay, port);
      e.dirty = dirty;
      e.shared = shared;
      e.error = 2'd0;
      e.trace = trace;
      return e;
    endfunction

    // One transaction keeps a bank busy from both ports while a second one on that bank completes on a single
    // acknowledgment. A duplicate of that acknowledgment, sent lead cycles after the second request, waits on port 1
    // while the second's header flit leaves and its TID is requested again in the next cycle. The duplicate must be
    // dropped as unknown, and the new transaction must wait for its own acknowledgment. The credit that belongs to
    // the duplicate is found by counting, which assumes that a port's queue keeps the order of its beats.
    task stale_beat_case(int bank, int lead, output bit queued_at_reuse);
      localparam int FILL_CYCLES = 16;
      request_plan busy;
      request_plan single;
      request_plan again;
      transaction old;
      transaction reuse;
      int earlier[4];
      int repeats = 0;
      int credit_number = -1;
      longint sent = -1;
      longint left = -1;
      longint credit_back = -1;
      queued_at_reuse = 0;

      busy = make_plan(line_in_bank(bank), 0, 16'hFFFC, -1);
      busy.tid = unused_tid();
      traffic.tid_reserved[busy.tid] = 1;
      single = make_plan(line_in_bank(bank), 0, 16'h0002, -1, 0, 1);
      single.tid = unused_tid();
      traffic.tid_reserved[busy.tid] = 0;
      again = make_plan(line_in_bank(bank), 0, 16'h0002, -1);
      again.tid = single.tid;

      // fourteen acknowledgments and then their repeats, two a cycle, which is faster than the bank takes them, so
      // that both ports stay full. agent 15 answers last, so that every repeat is a duplicate
      for (int slot = 0; slot < 2 * FILL_CYCLES; slot++) begin
        int port = slot & 1;
        int agent = 2 + port + 2 * ((slot / 2) % (port == 0 ? 7 : 6));
        void'(add_flagged(busy, agent, 4 + slot / 2, port, 0, 0, 0));
        if (slot >= 13) repeats++;
      end
      void'(add_flagged(busy, 15, 4 + 3 * FILL_CYCLES, 1, 0, 0, 0));
      void'(add_flagged(single, 1, 4, 0, 0, 0, 0));
      void'(add_flagged(single, 1, lead, 1, 1, 0, 1));
      void'(add_flagged(again, 1, 16, 0, 0, 1, 0));

      for (int i = 0; i < 4; i++) earlier[i] = model.errors[i];
      send(busy);
      send(single);
      send(again);
      while (model.live[single.tid] == null) @(negedge clk);
      old = model.live[single.tid];

      // the duplicate is the last event of its TID, and the TID is offered again once the old header has left
      for (int waited = 0; waited < 400; waited++) begin
        @(negedge clk);
        if (sent < 0 && traffic.tid_events[single.tid] == 0) begin
          sent = cycle;
          credit_number = grants[1] + RESPONSE_CREDITS - traffic.credits[1];
        end
        if (sent >= 0 && credit_back < 0 && grants[1] >= credit_number) credit_back = cycle;
        if (left < 0 && model.live[single.tid] != old) left = cycle;
        if (credit_back >= 0 && model.live[single.tid] != null && model.live[single.tid] != old) break;
      end
      reuse = model.live[single.tid];
      if (reuse == null || reuse == old || credit_back < 0) begin
        bench_report::fail($sformatf("stale beat in bank %0d: TID %0d not taken again", bank, single.tid));
      end else if (sent < left) begin
        if (reuse.request_cycle != left + 1)
          bench_report::fail($sformatf("stale beat in bank %0d: TID %0d taken again at edge %0d, not in the cycle after its header flit at %0d",
                                       bank, single.tid, reuse.request_cycle, left));
        // a credit at edge t + 3 or later is for a beat that left its queue after edge t
        queued_at_reuse = credit_back >= reuse.request_cycle + 3;
      end
      drain($sformatf("stale beat in bank %0d", bank));

      if (model.errors[DROP_UNKNOWN] - earlier[DROP_UNKNOWN] != 1 || model.errors[DROP_DUPLICATE] - earlier[DROP_DUPLICATE] != repeats
          || model.errors[DROP_HEADER] != earlier[DROP_HEADER] || model.errors[DROP_OWNER] != earlier[DROP_OWNER])
        bench_report::fail($sformatf("stale beat in bank %0d: the model counted drops %0d %0d %0d %0d", bank,
                                     model.errors[0] - earlier[0], model.errors[1] - earlier[1],
                                     model.errors[2] - earlier[2], model.errors[3] - earlier[3]));
    endtask

    task stale_beat_cases();
      for (int bank = 0; bank < BANKS; bank++) begin
        int reached = 0;
        for (int lead = 6; lead <= 10; lead++) begin
          bit queued;
          stale_beat_case(bank, lead, queued);
          reached += int'(queued);
        end
        $display("errors: bank %0d kept the duplicate queued past its TID's new request in %0d of 5 placements", bank, reached);
        if (reached == 0)
          bench_report::fail($sformatf("stale beat in bank %0d: no duplicate still queued when its TID was taken again", bank));
      end
      check_registers("after the stale beats");
    endtask

    task test_errors();
      request_plan plan;
      request_plan other;
      snoop_event e;
      int tid;
      int counts[4];
      int earlier[4];
      request_plan burst[8];
      int burst_bank;
      longint burst_start;
      watchdog_cycles = 120000;

      // reserved header bits
      plan = make_plan(line_in_bank(0), 0, 16'h0006, 1);
      void'(add_response(plan, 1, 1, 4, 0));
      e = add_response(plan, 2, 0, 10, 1, 1);
      e.reserved_first = 13'h1000;
      void'(add_response(plan, 2, 0, 30, 0));
      run_case(plan, "reserved bits on an acknowledgment");

      // unknown TIDs
      traffic.inject(orphan(unused_tid(), EVENT_ACK, 0, 2), cycle);
      traffic.inject(orphan(unused_tid(), EVENT_DATA, 1, 3), cycle);
      traffic.inject(orphan(unused_tid(), EVENT_UPDATE, 0, 4), cycle);
      e = orphan(unused_tid(), EVENT_ACK, 1, 5);
      e.reserved_first = 13'h0001;
      traffic.inject(e, cycle);
      drain("unknown TIDs");

      // three drops in one cycle, then two of each other kind
      traffic.inject(orphan(unused_tid(), EVENT_ACK, 0, 3), cycle);
      traffic.inject(orphan(unused_tid(), EVENT_ACK, 1, 3), cycle);
      traffic.inject(orphan(unused_tid(), EVENT_UPDATE, 0, 3), cycle);
      e = orphan(unused_tid(), EVENT_ACK, 0, 9);
      e.reserved_first = 13'h0100;
      traffic.inject(e, cycle);
      e = orphan(unused_tid(), EVENT_ACK, 1, 9);
      e.reserved_first = 13'h0010;
      traffic.inject(e, cycle);
      drain("drops in one cycle");

      // Unknown TIDs on both response ports and on the update port in every cycle, for TIDs whose last request went
      // to one bank. Each must be dropped and counted once, whichever bank the TID was last in.
      burst_bank = traffic_random.below(BANKS);
      for (int i = 0; i < 8; i++) begin
        burst[i] = make_plan(line_in_bank(burst_bank), 0, 16'h0002, -1);
        void'(add_response(burst[i], 1, 0, 3, i & 1));
        send(burst[i]);
      end
      wait_idle_directory();
      drain($sformatf("requests to bank %0d ahead of the unknown TIDs", burst_bank));
      for (int i = 0; i < 4; i++) earlier[i] = model.errors[i];
      for (int i = 0; i < 48; i++) begin
        tid = burst[i % 8].tid;
        e = orphan(tid, EVENT_ACK, 0, 2);
        e.guarded = 0;
        traffic.inject(e, cycle);
        e = orphan(tid, EVENT_ACK, 1, 2);
        e.guarded = 0;
        traffic.inject(e, cycle);
        e = orphan(tid, EVENT_UPDATE, 0, 2);
        e.guarded = 0;
        traffic.inject(e, cycle);
      end
      burst_start = cycle;
      while (traffic.busy()) @(negedge clk);
      burst_start = cycle - burst_start;
      drain("unknown TIDs on three inputs in every cycle");
      for (int i = 0; i < 4; i++)
        if (model.errors[i] - earlier[i] != (i == DROP_UNKNOWN ? 144 : 0))
          bench_report::fail($sformatf("unknown TIDs in every cycle: the model counted %0d drops of kind %0d",
                                       model.errors[i] - earlier[i], i));
      check_registers("after unknown TIDs on three inputs in every cycle");
      // Four credits a port, each returned as its beat is dropped: the 96 beats go in 48 cycles and a few of
      // credit return. Slower, and the three inputs were not all busy in every cycle as this case needs.
      if (burst_start > 60)
        bench_report::fail($sformatf("144 unknown TIDs took %0d cycles to send, not about one a cycle on each input",
                                     burst_start));

      // a completed TID, sent and held
      plan = make_plan(line_in_bank(1), 3, 16'h0010, -1);
      void'(add_response(plan, 4, 0, 3, 0));
      run_case(plan, "completion ahead of a late beat");
      tid = plan.tid;
      traffic.inject(orphan(tid, EVENT_ACK, 0, 2), cycle);
      drain("beat for a completed TID");
      write_control(32'h2);
      plan = make_plan(line_in_bank(1), 3, 16'h0010, -1, 1);
      void'(add_update(plan, 16'h0000, 1, 1));
      void'(add_response(plan, 4, 0, 3, 0));
      void'(add_response(plan, 4, 0, 30, 1, 1));
      void'(add_response(plan, 6, 1, 50, 0, 1));
      e = add_update(plan, 16'h0100, 1, 70);
      e.guarded = 1;
      send(plan);
      wait_idle_directory();
      cycles(120);
      write_control(32'h0);
      drain("beats and an update for a completed TID that is held");

      // duplicates
      plan = make_plan(line_in_bank(2), 0, 16'h000E, -1);
      void'(add_response(plan, 1, 0, 3, 0));
      void'(add_response(plan, 1, 0, 25, 1, 1));
      void'(add_response(plan, 2, 0, 45, 0));
      void'(add_response(plan, 3, 0, 46, 1));
      run_case(plan, "second acknowledgment");
      plan = make_plan(line_in_bank(3), 5, 16'h0060, -1);
      void'(add_response(plan, 5, 0, 3, 0, 1));
      void'(add_response(plan, 5, 1, 25, 1, 1));
      void'(add_response(plan, 6, 0, 45, 1));
      run_case(plan, "responses from the requester");

      // data from others than the owner must not reach the held line
      plan = make_plan(line_in_bank(0), 0, 16'h0006, 1);
      void'(add_response(plan, 2, 1, 3, 1, 1));
      void'(add_response(plan, 1, 1, 25, 0));
      void'(add_response(plan, 2, 0, 45, 1));
      run_case(plan, "other agent's data ahead of the owner's");
      plan = make_plan(line_in_bank(1), 0, 16'h0006, 1);
      void'(add_response(plan, 1, 1, 3, 0));
      void'(add_response(plan, 2, 1, 25, 1, 1));
      void'(add_response(plan, 9, 1, 45, 0, 1));
      void'(add_response(plan, 2, 0, 65, 1));
      run_case(plan, "other agents' data after the owner's");
      plan = make_plan(line_in_bank(2), 0, 16'h0002, -1);
      void'(add_response(plan, 1, 1, 3, 0, 1));
      void'(add_response(plan, 1, 0, 25, 1));
      run_case(plan, "data for a transaction without an owner");
      plan = make_plan(line_in_bank(3), 0, 16'h0006, 1);
      void'(add_response(plan, 2, 0, 3, 1));
      void'(add_response(plan, 2, 1, 25, 0, 1));
      void'(add_response(plan, 1, 1, 45, 1));
      run_case(plan, "data from an agent that has acknowledged");
      plan = make_plan(line_in_bank(0), 0, 16'h0006, 1);
      void'(add_response(plan, 1, 1, 3, 0));
      void'(add_response(plan, 1, 1, 25, 1, 1));
      void'(add_response(plan, 2, 0, 45, 0));
      run_case(plan, "second data response from the owner");

      // a data response with a bad beat
      plan = make_plan(line_in_bank(1), 0, 16'h0006, 1);
      e = add_response(plan, 1, 1, 3, 0, 1);
      e.reserved_first = 13'h0400;
      void'(add_response(plan, 2, 0, 25, 1));
      run_case(plan, "reserved bits on beat 0");
      plan = make_plan(line_in_bank(2), 0, 16'h0006, 1);
      e = add_response(plan, 1, 1, 3, 1, 1);
      e.reserved_second = 13'h0002;
      void'(add_response(plan, 1, 1, 25, 0, 1));
      void'(add_response(plan, 2, 0, 45, 1));
      run_case(plan, "reserved bits on beat 1");

      // a duplicate and a non-owner data response in one cycle, on two ports
      plan = make_plan(line_in_bank(0), 0, 16'h0006, -1);
      void'(add_response(plan, 1, 0, 3, 0));
      void'(add_response(plan, 1, 0, 30, 0, 1));
      void'(add_response(plan, 2, 0, 50, 0));
      other = make_plan(line_in_bank(1), 3, 16'h0006, 1);
      void'(add_response(other, 2, 1, 29, 1, 1));
      void'(add_response(other, 1, 1, 50, 1));
      void'(add_response(other, 2, 0, 70, 0));
      send(plan);
      send(other);
      wait_idle_directory();
      drain("duplicate and non-owner data in one cycle");

      for (int i = 0; i < 4; i++) counts[i] = model.errors[i];
      if (counts[DROP_HEADER] != 6 || counts[DROP_UNKNOWN] != 156 || counts[DROP_DUPLICATE] != 6 || counts[DROP_OWNER] != 5)
        bench_report::fail($sformatf("error cases judged %0d %0d %0d %0d by the model", counts[0], counts[1], counts[2],
                                     counts[3]));
      check_registers("after the error cases");
      clear_counters();
      check_registers("after clearing the counters");

      held_line_cases();
      check_registers("after the held-line cases");

      // random errors in traffic
      mix(.requests(70), .sharers(5), .late(30), .owner(80), .data(80), .hot(20), .delay(20), .errors(60));
      new_hot_lines(4);
      traffic.random_requests = 1;
      cycles(3000);
      drain("random errors");
      check_registers("after random errors");

      stale_beat_cases();

      // the header error count saturates
      tid = unused_tid();
      for (int i = 0; i < 33000; i++) begin
        for (int port = 0; port < 2; port++) begin
          e = orphan(tid, EVENT_ACK, port, 1);
          e.reserved_first = 13'h0800;
          e.guarded = 0;
          traffic.inject(e, cycle);
        end
        @(negedge clk);
      end
      drain("flood of bad headers", 200000);
      check_registers("after the flood");
      clear_counters();
      check_registers("after clearing the saturated counter");
    endtask

    // both ports stream data responses into one bank
    task test_contend();
      longint done;
      int entries;
      watchdog_cycles = 40000;
      for (int bank = 0; bank < BANKS; bank += 3) begin
        // nothing but data, more than the bank can complete, so that it fills and holds off the directory
        mix(.requests(100), .sharers(1), .late(0), .owner(100), .data(100), .hot(10), .delay(4), .banks(1 << bank));
        traffic.sharers_min = 1;
        traffic.requester_share_percent = 0;
        new_hot_lines(2, 1 << bank);
        traffic.random_requests = 1;
        done = model.completions;
        entries = 0;
        repeat (1500) begin
          @(negedge clk);
          if (model.live_in_bank(bank) > entries) entries = model.live_in_bank(bank);
        end
        $display("contend: bank %0d completed %0.3f transactions per cycle under data from both ports, holding up to %0d",
                 bank, real'(model.completions - done) / 1500.0, entries);
        if (entries < ENTRIES_MIN || entries > ENTRIES_MAX)
          bench_report::fail($sformatf("bank %0d held at most %0d transactions under data from both ports", bank, entries));
        drain($sformatf("data into bank %0d from both ports", bank));

        // data among acknowledgments, at a rate the bank can complete, so that no line read may starve. the bank
        // can still have every entry ready at once, so the bound counts them all
        mix(.requests(100), .sharers(6), .late(0), .owner(100), .data(100), .hot(10), .delay(4), .banks(1 << bank));
        traffic.sharers_min = 4;
        traffic.requester_share_percent = 0;
        scoreboard.bound = completion_bound(entries);
        scoreboard.bound_from = cycle;
        scoreboard.bound_worst = 0;
        traffic.random_requests = 1;
        cycles(1500);
        drain($sformatf("data and acknowledgments into bank %0d", bank));
        $display("contend: bank %0d completions waited up to %0d cycles to leave, bound %0d", bank,
                 scoreboard.bound_worst, scoreboard.bound);
        scoreboard.bound = 0;
      end
      check_registers("after one-bank streaming");
    endtask

    // moved 0.16 of a period earlier when within 0.08 of a period of a clk edge (0.2 and 0.1 ns at 1.25 ns), so
    // that the bench never samples rst_n as it changes
    function realtime off_clock_edge(realtime at);
      real phase = (at - last_clk_edge) - period_ns * $floor((at - last_clk_edge) / period_ns);
      return (phase < 0.08 * period_ns || phase > 0.92 * period_ns) ? at - 0.16 * period_ns : at;
    endfunction

    // moved to 0.5 ns after a rising edge of hclk when within 0.5 ns of it, so that the register side never
    // samples hresetn as it changes
    function realtime off_hclk_edge(realtime at);
      longint hclk_ps = in_ps(2.0 * hclk_half_ns);
      longint phase = (in_ps(at) - in_ps(hclk_phase_ns)) % hclk_ps;
      if (phase < 500) return at + real'(500 - phase) / 1000.0;
      if (phase > hclk_ps - 500) return at + real'(hclk_ps - phase + 500) / 1000.0;
      return at;
    endfunction

    // a pulse of rst_n at or after the given time, moved later in steps of 0.1 of a period until neither of its
    // edges lies within 0.08 of a period of a clk edge
    function realtime pulse_fall(realtime at, real length);
      realtime fall = at;
      for (int i = 0; i < 10; i++) begin
        if (off_clock_edge(fall) == fall && off_clock_edge(fall + length) == fall + length) return fall;
        fall += 0.1 * period_ns;
      end
      return fall;
    endfunction

    // A register write still crossing to the core when a short pulse of rst_n comes, start ns after the write's
    // address phase. It may end with either response, but must not act after the core reset. CONTROL, read from the
    // first hclk edge at which it can be served, must be zero, and a clearing write that acted late would lose the
    // unknown updates and completions counted after the reset.
    task crossing_write(logic [11:0] target, logic [31:0] value, real start, real length);
      ahb_transfer write = new(1, target, value);
      ahb_transfer read = new(0, REG_CONTROL);
      realtime begun;
      realtime address;
      realtime fall;
      int earlier = reset_edges;
      string what;

      @(negedge hclk);
      begun = $realtime;
      ahb.queue.push_back(write);
      repeat (2) @(posedge hclk);
      address = $realtime;
      fall = pulse_fall(address + start, length);
      what = $sformatf("%s write taken %0.2f ns ahead of a core reset %0.2f ns long", register_name(target),
                       fall - address, length);
      #(fall - $realtime) rst_n = 1'b0;
      #(length) rst_n = 1'b1;
      while (reset_edges == earlier || rst_n !== 1'b1) @(negedge clk);
      if (write.address_time != address) bench_report::fail($sformatf("%s: not taken at the planned hclk edge", what));

      // unknown updates and completions from the first edge at which the core takes them
      if (target != REG_CONTROL) begin
        for (int i = 0; i < 16; i++) traffic.inject(orphan(unused_tid(), EVENT_UPDATE, 0, 1 + i), cycle);
        for (int i = 0; i < 8; i++) send(make_plan(line_in_bank(i % BANKS), i, 16'h0000, -1));
      end

      while (!(rise_time > begun && hclk_since_rise >= STATUS_FALL_EDGE - 1 + int'(rise_late))) @(negedge hclk);
      read.pipelined = 1;
      ahb_run(read);
      while (!write.done) @(negedge hclk);
      if (trace_short)
        $display("crossing write: %s, rst_n low at %0t, write %s, CONTROL %s %h", what, fall,
                 write.error ? "ERROR" : "OKAY", read.error ? "ERROR" : "OKAY", read.rdata);
      check_okay(read);
      if (read.rdata !== 32'h0) bench_report::fail($sformatf("CONTROL reads %h after a %s", read.rdata, what));
      if (target != REG_CONTROL) begin
        drain(what);
        expect_read(REG_ERR_UNKNOWN, 32'(model.errors[DROP_UNKNOWN]), $sformatf("after a %s", what));
        expect_read(REG_COMPLETIONS, model.completions[31:0], $sformatf("after a %s", what));
      end
    endtask

    // CONTROL across the whole hclk cycle after the address phase, the clearing writes mostly across its first half
    task crossing_write_resets();
      real lengths[7] = '{0.1, 0.25, 0.5, 0.9, 1.4, 2.0, 3.0};
      drain("ahead of the writes crossing a core reset");
      for (int i = 0; i < 14; i++) crossing_write(REG_CONTROL, 32'h1 << (i % BANKS), 0.1 + i * 4.7 / 13.0, lengths[(3 * i) % 7]);
      for (int i = 0; i < 7; i++) crossing_write(REG_ERR_UNKNOWN, noise.next(), 0.1 + 0.4 * i, lengths[(2 * i) % 7]);
      for (int i = 0; i < 3; i++) crossing_write(REG_COMPLETIONS, noise.next(), 0.1 + 1.5 * i, lengths[(5 * i) % 7]);
    endtask

    // A CONTROL write that has reached CORE_WAIT when a short pulse of rst_n comes, with the next two rising edges
    // of hclk held back. The register side raises its request at the edge after the gap, the first at which it can
    // see the reset, by when the core has left it. The core must not take that request: the write may end with
    // either response, and CONTROL, read once STATUS bit 0 has fallen, must be zero.
    task held_hclk_crossing_writes();
      real starts[3] = '{0.9, 2.6, 4.3};
      drain("ahead of the writes crossing a core reset with hclk edges held back");
      for (int i = 0; i < 3; i++) begin
        ahb_transfer write = new(1, REG_CONTROL, 32'h1 << i);
        ahb_transfer read = new(0, REG_CONTROL);
        realtime begun;
        realtime waiting;
        realtime fall;
        int earlier = reset_edges;
        string what;

        @(negedge hclk);
        begun = $realtime;
        ahb.queue.push_back(write);
        repeat (3) @(posedge hclk);
        waiting = $realtime;
        if (write.address_time != waiting - 2.0 * hclk_half_ns)
          bench_report::fail("CONTROL write not taken at the planned hclk edge ahead of held hclk edges");
        fall = pulse_fall(waiting + starts[i], 0.3);
        what = $sformatf("CONTROL write waiting for the core, rst_n low %0.2f ns after its hclk edge and the next two edges held back",
                         fall - waiting);
        #(fall - $realtime) rst_n = 1'b0;
        hold_hclk_edges = 2;
        #(0.3) rst_n = 1'b1;
        @(posedge hclk);
        if ($realtime - waiting < 6.0 * hclk_half_ns - 0.01)
          bench_report::fail($sformatf("%s: the hclk edges were not held back", what));
        while (reset_edges == earlier) @(negedge clk);

        while (!(rise_time > begun && hclk_since_rise >= STATUS_FALL_EDGE - 1 + int'(rise_late))) @(negedge hclk);
        read.pipelined = 1;
        ahb_run(read);
        while (!write.done) @(negedge hclk);
        if (trace_short)
          $display("held hclk edges: %s, rst_n low at %0t, write %s, CONTROL %s %h", what, fall,
                   write.error ? "ERROR" : "OKAY", read.error ? "ERROR" : "OKAY", read.rdata);
        if (write.aborted) bench_report::fail($sformatf("%s: write abandoned", what));
        check_okay(read);
        if (read.rdata !== 32'h0) bench_report::fail($sformatf("CONTROL reads %h after a %s", read.rdata, what));
        wait_core_up(what);
      end
    endtask

    // rst_n falls and rises inside one hclk cycle, just ahead of an hclk edge that is still inside the core reset.
    // the register side may see the reset late, but must refuse core registers while the core is in reset and
    // must not see the reset again once it has let go
    task short_core_resets();
      real low = period_ns + 0.45;
      for (int i = 0; i < 4; i++) begin
        ahb_transfer reads[$];
        ahb_transfer t;
        realtime fall;
        realtime rise;
        bit risen = 0;
        bit fallen = 0;
        write_control(32'h9);
        @(negedge hclk);
        for (int j = 0; j < 12; j++) begin
          t = new(0, j == i + 1 ? REG_CONTROL : REG_STATUS);
          t.pipelined = 1;
          reads.push_back(t);
          ahb.queue.push_back(t);
        end
        repeat (2) @(posedge hclk);
        rise = off_clock_edge($realtime + 2.0 * hclk_half_ns - 0.3);
        fall = off_clock_edge(rise - low);
        #(fall - $realtime) rst_n = 1'b0;
        #(rise - fall) rst_n = 1'b1;
        while (!reads[11].done) @(negedge hclk);
        if (core_up_time < rise) bench_report::fail("core reset end not seen after a short core reset");

        foreach (reads[j]) begin
          t = reads[j];
          if (trace_short) $display("short reset %0d: %s at %0t %s %h, rst_n fell at %0t and rose at %0t, core up at %0t", i,
                                    register_name(t.addr), t.address_time, t.error ? "ERROR" : "OKAY", t.rdata, fall, rise,
                                    core_up_time);
          if (t.aborted) bench_report::fail("transfer abandoned around a short core reset");
          if (t.address_time < fall) continue;
          if (t.addr == REG_STATUS) begin
            if (t.error) begin
              bench_report::fail("STATUS got the ERROR response around a short core reset");
            end else if (t.rdata === 32'h1) begin
              if (fallen) bench_report::fail("STATUS bit 0 rose again after it had fallen, with no new core reset");
              risen = 1;
            end else if (t.rdata === 32'h0) begin
              if (risen) fallen = 1;
            end else begin
              bench_report::fail($sformatf("STATUS reads %h around a short core reset", t.rdata));
            end
          end else if (t.error) begin
            if (fallen) bench_report::fail("CONTROL got the ERROR response after STATUS bit 0 had fallen");
            risen = 1;
          end else begin
            if (t.address_time <= status_fall_time) bench_report::fail("CONTROL served before STATUS bit 0 fell");
            if (t.rdata !== 32'h0) bench_report::fail($sformatf("CONTROL reads %h after a short core reset", t.rdata));
            if (risen) fallen = 1;
          end
        end
        if (!risen) bench_report::fail("a short core reset was not seen on the register side");
        if (!fallen) bench_report::fail("STATUS bit 0 still high twelve reads after a short core reset");
        wait_core_up("after a short core reset");
        check_registers($sformatf("after short core reset %0d", i));
      end
    endtask

    // clk cycles that begin in one hclk cycle, four at 1.25 ns and five at 1.0 ns
    function int clk_positions();
      longint hclk_ps = in_ps(2.0 * hclk_half_ns);
      return int'((hclk_ps + clock_ps - 1) / clock_ps);
    endfunction

    // the place in its hclk cycle of the clk cycle that begins at a rising edge of clk, 0 for the first one that
    // begins after a rising edge of hclk
    function int clk_position(longint edge_ps);
      longint hclk_ps = in_ps(2.0 * hclk_half_ns);
      return int'(((edge_ps - in_ps(hclk_phase_ns) - 1) % hclk_ps) / clock_ps);
    endfunction

    // rst_n falls in the first clk cycle from now and rises one edge or more later in the clk cycle at a given
    // place of its hclk cycle. a rise that would meet the recovery time of an hclk edge is made a quarter of a
    // period earlier, so that STATUS is held to its exact edge
    task core_reset_at(int position, real release_phase);
      longint hclk_ps = in_ps(2.0 * hclk_half_ns);
      longint edge_ps;
      longint rise_ps;
      longint ahead_ps;
      int edges = 1;
      @(posedge clk);
      edge_ps = in_ps($realtime);
      // at a ratio just over a whole number the last place comes only in one hclk cycle of many
      while (clk_position(edge_ps + edges * clock_ps) != position) begin
        if (++edges > 1000) begin
          bench_report::fail($sformatf("no clk cycle at place %0d of an hclk cycle", position));
          edges = 1;
          break;
        end
      end
      rise_ps = edge_ps + edges * clock_ps + longint'(release_phase * real'(clock_ps));
      ahead_ps = (hclk_ps - (rise_ps - in_ps(hclk_phase_ns)) % hclk_ps) % hclk_ps;
      if (ahead_ps < in_ps(RECOVERY_NS) + 50) release_phase -= 0.25;
      #(0.4 * period_ns) rst_n = 1'b0;
      repeat (edges) @(posedge clk);
      #(release_phase * period_ns) rst_n = 1'b1;
    endtask

    // rst_n alone, rising once in each clk cycle that begins in an hclk cycle, with STATUS read at every hclk edge
    // from before the fall until bit 0 has fallen. the first rise lies in the last place and the others follow in
    // order
    task status_release();
      real rises[4] = '{0.3, 0.7, 0.45, 0.6};
      int positions = clk_positions();
      mix(.requests(60), .sharers(4), .late(20), .data(80), .delay(8));
      link(LINK_CREDITS_MAX);
      traffic.random_requests = 1;
      cycles(100);
      for (int i = 0; i < positions; i++) begin
        ahb_transfer t;
        realtime start = $realtime;
        @(negedge hclk);
        fork
          core_reset_at((positions - 1 + i) % positions, rises[i % 4]);
        join_none
        do begin
          t = new(0, REG_STATUS);
          t.pipelined = 1;
          ahb.queue.push_back(t);
          @(negedge hclk);
        end while (!(rise_time > start && rst_n === 1'b1 && hclk_since_rise > STATUS_FALL_EDGE + int'(rise_late)));
        while (!t.done) @(negedge hclk);
        if (!status_fall_seen[0] || (!status_fall_seen[1] && !rise_late))
          bench_report::fail($sformatf("STATUS not read high at hclk edge %0d and low at %0d after rst_n rose",
                                       STATUS_FALL_EDGE, STATUS_FALL_EDGE + 1));
        wait_core_up("with STATUS read at every hclk edge");
        cycles(60);
      end
      drain("core resets with STATUS read at every hclk edge");
      check_registers("after the core resets with STATUS read at every hclk edge");
    endtask

    // Waits for the rising edge of clk that begins the cycle holding the next rising edge of hclk, and moves a pulse
    // within that cycle, keeping its length, so that it spans the hclk edge. An hclk edge within 0.15 of a period of
    // a clk edge is passed over for a later one.
    task span_hclk_edge(inout real fall_phase, inout real rise_phase);
      longint hclk_ps = in_ps(2.0 * hclk_half_ns);
      real length = rise_phase - fall_phase;
      real place = 0.0;
      for (int waited = 0; ; waited++) begin
        longint edge_ps;
        longint ahead_ps;
        @(posedge clk);
        edge_ps = in_ps($realtime);
        ahead_ps = hclk_ps - (edge_ps - in_ps(hclk_phase_ns)) % hclk_ps;
        place = real'(ahead_ps) / real'(clock_ps);
        if (place >= 0.15 && place <= 0.85) break;
        if (waited > 100) begin
          bench_report::fail("no hclk edge away from the clk edges for a pulse of rst_n to span");
          return;
        end
      end
      if (fall_phase < place && place < rise_phase) return;
      fall_phase = place - length / 2.0;
      if (fall_phase < 0.1) fall_phase = 0.1;
      if (fall_phase + length > 0.9) fall_phase = 0.9 - length;
      rise_phase = fall_phase + length;
    endtask

    // rst_n low for less than a clk period, between two clk edges, in mid-traffic. the first request, response
    // beat and core register access after each must be taken at the first edge that the specification allows
    task sub_cycle_resets();
      int clk_cycles[4] = '{0, 1, 1, 3};
      real falls[4] = '{0.25, 0.3, 0.4, 0.5};
      real rises[4] = '{0.5, 0.75, 0.6, 0.55};
      int beat_edge = LIVE_EDGE + CREDIT_WAIT + 1;
      for (int i = 0; i < 4; i++) begin
        ahb_transfer t;
        ahb_transfer access;
        request_plan plan;
        realtime start;
        int earlier;
        int access_edge;

        // drops counted, a slow link and a bank held only shortly, since a held bank fills and stops the directory
        mix(.requests(90), .sharers(4), .late(20), .data(80), .delay(6), .hot(20), .errors(20));
        new_hot_lines(3);
        link(24, 40);
        traffic.random_requests = 1;
        cycles(100 + 23 * i);
        write_control(32'h1 << i);
        cycles(20);

        plan = make_plan(line_in_bank(3 - i), 1, 16'h000C, -1);
        void'(add_response(plan, 2, 0, 1, 0));
        void'(add_response(plan, 3, 0, 1, 1));
        earlier = reset_edges;

        @(negedge hclk);
        start = $realtime;
        if (model.incomplete_count() == 0 || model.live_count() == model.incomplete_count() || traffic.events_pending == 0
            || model.completions == 0 || model.errors.sum() == 0)
          bench_report::fail($sformatf("traffic not in flight at sub-cycle core reset %0d", i));
        fork
          begin
            real fall_phase = falls[i];
            real rise_phase = rises[i];
            if (i == 1) span_hclk_edge(fall_phase, rise_phase);
            else repeat (1 + clk_cycles[i]) @(posedge clk);
            #(fall_phase * period_ns) rst_n = 1'b0;
            traffic.random_requests = 0;
            #((rise_phase - fall_phase) * period_ns) rst_n = 1'b1;
            while (reset_edges == earlier) @(negedge clk);
            send(plan);
          end
        join_none

        // STATUS at every hclk edge, then CONTROL at the first edge after bit 0 falls
        forever begin
          if (rise_time > start && rst_n === 1'b1 && hclk_since_rise == STATUS_FALL_EDGE - 1 + int'(rise_late)) break;
          t = new(0, REG_STATUS);
          t.pipelined = 1;
          ahb.queue.push_back(t);
          @(negedge hclk);
        end
        access = new(0, REG_CONTROL);
        access.pipelined = 1;
        ahb_run(access);
        check_okay(access);
        access_edge = core_access_edge;
        if (access_edge != STATUS_FALL_EDGE + 1 + int'(rise_late))
          bench_report::fail($sformatf("CONTROL read taken at hclk edge %0d after rst_n rose, not at the first after STATUS bit 0 fell",
                                       access_edge));
        if (access.rdata !== 32'h0)
          bench_report::fail($sformatf("CONTROL reads %h in the first access after sub-cycle core reset %0d", access.rdata, i));

        // the core side: outputs low, then the first request and beats at their edges
        while (since_rise < beat_edge + 8) @(negedge clk);
        if (low_edges[STOP_EDGE:STOP_EDGE - 1] !== 2'b11)
          bench_report::fail($sformatf("control outputs not low at edges %0d and %0d of sub-cycle core reset %0d",
                                       STOP_EDGE - 1, STOP_EDGE, i));
        if (!ready_at_live)
          bench_report::fail($sformatf("dir_ready and upd_ready not high at edge %0d after sub-cycle core reset %0d", LIVE_EDGE, i));
        if (first_request_edge != LIVE_EDGE)
          bench_report::fail($sformatf("first request after sub-cycle core reset %0d taken at edge %0d, expected %0d", i,
                                       first_request_edge, LIVE_EDGE));
        for (int port = 0; port < 2; port++)
          if (first_beat_edge[port] != beat_edge)
            bench_report::fail($sformatf("first beat on port %0d after sub-cycle core reset %0d at edge %0d, expected %0d", port,
                                         i, first_beat_edge[port], beat_edge));

        traffic.random_requests = 1;
        cycles(200);
        drain($sformatf("sub-cycle core reset %0d", i));
        check_registers($sformatf("after sub-cycle core reset %0d", i));
      end
      link(LINK_CREDITS_MAX);
    endtask

    // both reset pins with test_mode high and scan_en low, first from rest and then in mid-traffic. the
    // register domain is out of reset at the first hclk edge after hresetn rises, so an ID read placed at the
    // second edge must be served
    task test_mode_resets();
      ahb_transfer t;
      request_plan plan;
      realtime rise;
      longint taken;
      int earlier;

      for (int i = 0; i < 2; i++) begin
        mix(.requests(60), .sharers(4), .late(20), .data(80), .delay(8));
        link(LINK_CREDITS_MAX);
        if (i == 1) begin
          traffic.random_requests = 1;
          cycles(300);
        end

        // both resets, test_mode raised inside them
        @(posedge clk);
        #(0.3 * period_ns) rst_n = 1'b0;
        @(posedge hclk);
        #(0.6 * 2.0 * hclk_half_ns) hresetn = 1'b0;
        if (i == 0) begin
          repeat (2) @(posedge clk);
          #(0.5 * period_ns) test_mode = 1'b1;
        end
        repeat (3) @(posedge hclk);

        // core first, with a request waiting for dir_ready
        @(posedge clk);
        #(0.7 * period_ns) rst_n = 1'b1;
        taken = traffic.requests_sent;
        plan = make_plan(line_in_bank(i + 1), 1, 16'h0004, -1);
        void'(add_response(plan, 2, 0, 3, i));
        send(plan);

        // register side, with ID in the first cycle after its reset ends
        @(posedge hclk);
        #(0.4 * 2.0 * hclk_half_ns) hresetn = 1'b1;
        rise = $realtime;
        t = new(0, REG_ID);
        ahb_run(t);
        if (t.address_time > rise + 4.0 * hclk_half_ns)
          bench_report::fail("ID read not placed in the first cycle after the register reset in test mode");
        check_okay(t);
        if (t.rdata !== ID_VALUE)
          bench_report::fail($sformatf("ID reads %h in the first cycle after the register reset in test mode", t.rdata));

        while (since_rise <= active_edge + 2) @(negedge clk);
        if (active_edge != 1) bench_report::fail("test_mode not seen high at the core reset");
        if (ready_edge == 0 || ready_edge > active_edge + 2)
          bench_report::fail($sformatf("dir_ready not high by edge %0d after rst_n rose in test mode", active_edge + 2));
        for (int wait_cycles = 0; traffic.requests_sent == taken; wait_cycles++) begin
          @(negedge clk);
          if (wait_cycles > 32) begin
            bench_report::fail("no request taken in the 32 cycles after the core reset in test mode");
            break;
          end
        end

        // core registers once the core is out of reset
        wait_core_up("in test mode");
        expect_read(REG_CONTROL, 32'h0, "after the core reset in test mode");
        write_control(32'h6);
        expect_read(REG_CONTROL, 32'h6, "in test mode");
        write_control(32'h0);
        drain($sformatf("test-mode reset %0d", i));
        check_registers($sformatf("after test-mode reset %0d", i));
      end

      // the shortest core reset that test mode allows, rst_n low at exactly two clk edges and at one hclk edge, in
      // mid-traffic with banks held
      mix(.requests(60), .sharers(4), .late(20), .data(80), .delay(8));
      link(LINK_CREDITS_MAX);
      traffic.random_requests = 1;
      cycles(200);
      write_control(32'h5);
      cycles(20);
      if (model.incomplete_count() == 0 || traffic.events_pending == 0)
        bench_report::fail("traffic not in flight at the two-edge core reset in test mode");
      earlier = reset_edges;
      // the pulse falls 0.3 of a period after a clk edge and rises 0.3 after the second edge from there; that first
      // edge is one whose next hclk edge lies a quarter of a period or more inside the pulse
      for (int waited = 0; ; waited++) begin
        longint ahead_ps;
        @(posedge clk);
        ahead_ps = in_ps(2.0 * hclk_half_ns) - (in_ps($realtime) - in_ps(hclk_phase_ns)) % in_ps(2.0 * hclk_half_ns);
        if (ahead_ps >= in_ps(0.55 * period_ns) && ahead_ps <= in_ps(2.05 * period_ns)) break;
        if (waited > 100) begin
          bench_report::fail("no clk edge for a two-edge core reset in test mode across an hclk edge");
          break;
        end
      end
      #(0.3 * period_ns) rst_n = 1'b0;
      traffic.random_requests = 0;
      repeat (2) @(posedge clk);
      #(0.3 * period_ns) rst_n = 1'b1;
      if (reset_edges != earlier + 2)
        bench_report::fail($sformatf("rst_n low at %0d edges, not two, in the two-edge core reset", reset_edges - earlier));
      if (hclk_since_fall < 1)
        bench_report::fail("rst_n low at no hclk edge in the two-edge core reset in test mode");
      wait_core_up("after the two-edge core reset in test mode");
      expect_read(REG_CONTROL, 32'h0, "after the two-edge core reset in test mode");
      drain("two-edge core reset in test mode");
      check_registers("after the two-edge core reset in test mode");

      // back to functional mode through an ordinary reset of both domains
      @(posedge clk);
      #(0.45 * period_ns) rst_n = 1'b0;
      @(posedge hclk);
      #(0.35 * 2.0 * hclk_half_ns) hresetn = 1'b0;
      repeat (2) @(posedge clk);
      #(0.5 * period_ns) test_mode = 1'b0;
      repeat (3) @(posedge hclk);
      #(0.4 * 2.0 * hclk_half_ns) hresetn = 1'b1;
      @(posedge clk);
      #(0.55 * period_ns) rst_n = 1'b1;
      wait_core_up("after leaving test mode");
      if (active_edge != LIVE_EDGE) bench_report::fail("test_mode not seen low at the functional reset");
      check_registers("after leaving test mode");
    endtask

    // rst_n alone, at several phases and lengths, in mid-traffic
    task test_reset();
      real phases[4] = '{0.1, 0.35, 0.6, 0.85};
      int lengths[4] = '{1, 3, 9, 96};
      ahb_transfer waiting;
      ahb_transfer t;
      realtime fall;
      realtime second_edge;
      longint taken;
      watchdog_cycles = 60000;

      for (int i = 0; i < 4; i++) begin
        mix(.requests(90), .sharers(4), .late(20), .data(80), .delay(6), .hot(20));
        new_hot_lines(3);
        link(LINK_CREDITS_MAX);
        traffic.random_requests = 1;
        if (i % 2 == 1) write_control(32'h5);
        cycles(200 + 37 * i);

        // a core register read still crossing when the reset falls
        waiting = new(0, REG_CONTROL);
        fork
          ahb_run(waiting);
        join_none
        while (waiting.address_time == 0) @(negedge clk);

        @(posedge clk);
        #(phases[i] * period_ns) rst_n = 1'b0;
        fall = $realtime;
        if (i == 3) begin
          // the register side while the core is in reset
          repeat (4) @(posedge hclk);
          while (!waiting.done) @(negedge hclk);
          expect_read(REG_ID, ID_VALUE, "in a core reset");
          expect_read(REG_STATUS, 32'h1, "in a core reset");
          expect_error(0, REG_CONTROL);
          expect_error(1, REG_CONTROL, 3'd2, 32'hF);
          expect_error(0, REG_ERR_HEADER);
          expect_error(1, REG_COMPLETIONS);
          expect_error(0, REG_LIVE);

          // a register reset inside the core reset leaves STATUS high
          @(posedge hclk);
          #(1.0) hresetn = 1'b0;
          repeat (2) @(posedge hclk);
          #(1.5) hresetn = 1'b1;
          t = new(0, REG_STATUS);
          ahb_run(t);
          check_okay(t);
          if (t.rdata !== 32'h1) bench_report::fail($sformatf("STATUS reads %h after a register reset in a core reset", t.rdata));
        end
        repeat (lengths[i]) @(posedge clk);
        #(phases[(i + 1) % 4] * period_ns) rst_n = 1'b1;
        second_edge = last_clk_edge + 2.0 * period_ns;
        while (!waiting.done) @(negedge hclk);
        if (!waiting.error && waiting.rdata !== {28'h0, (i % 2 == 1) ? 4'h5 : 4'h0})
          bench_report::fail($sformatf("CONTROL read across the reset returned %h", waiting.rdata));

        // first cycle after the reset: a request, and a register access
        taken = traffic.requests_sent;
        send(make_plan(line_in_bank(i), 1, 16'h0000, -1));
        t = new(0, REG_CONTROL);
        t.not_before = second_edge - 2.0 * hclk_half_ns;
        ahb_run(t);
        if (!t.error && t.rdata !== 32'h0) bench_report::fail($sformatf("CONTROL reads %h just after the core reset", t.rdata));
        traffic.random_requests = 0;
        for (int wait_cycles = 0; traffic.requests_sent == taken; wait_cycles++) begin
          @(negedge clk);
          if (wait_cycles > 32) begin
            bench_report::fail("no request taken in the 32 cycles after the core reset");
            break;
          end
        end
        wait_core_up("in mid-traffic");
        drain($sformatf("core reset %0d", i));
        check_registers($sformatf("after core reset %0d", i));

        // full rate on both ports, counting credits against the queue depth
        mix(.requests(100), .sharers(15), .late(10), .data(90), .delay(2));
        traffic.random_requests = 1;
        cycles(400);
        drain($sformatf("full rate after core reset %0d", i));
      end

      crossing_write_resets();
      held_hclk_crossing_writes();
      short_core_resets();
      status_release();
      sub_cycle_resets();

      // hresetn alone, with the core running
      mix(.requests(60), .sharers(4), .late(20), .delay(10), .errors(30));
      traffic.random_requests = 1;
      cycles(500);
      for (int i = 0; i < 3; i++) begin
        logic [31:0] earlier = {28'h0, model.control};
        logic [31:0] written = 32'h0000_0006 >> i;
        waiting = new(1, REG_CONTROL, written);
        fork
          ahb_run(waiting);
        join_none
        while (waiting.address_time == 0) @(negedge hclk);
        model.control = model.control & written[3:0];
        ahb.junk_in_reset = 1;
        ahb.junk_data = 32'hFFFF_FFFF;
        @(posedge hclk);
        #(phases[i] * 2.0 * hclk_half_ns) hresetn = 1'b0;
        repeat (3 + i) @(posedge hclk);
        #(phases[i + 1] * 2.0 * hclk_half_ns) hresetn = 1'b1;
        t = new(0, REG_CONTROL);
        ahb.queue.push_back(t);
        while (!t.done) @(negedge hclk);
        ahb.junk_in_reset = 0;
        check_okay(t);
        if (t.rdata !== earlier && t.rdata !== written)
          bench_report::fail($sformatf("CONTROL reads %h after the register reset, expected %h or %h", t.rdata, earlier,
                                       written));
        for (int bank = 0; bank < BANKS; bank++)
          if (t.rdata[bank] && !model.control[bank]) model.hold_since[bank] = cycle;
        model.control = t.rdata[3:0];
        expect_read(REG_ID, ID_VALUE, "after the register reset");
        expect_read(REG_STATUS, 32'h0, "after the register reset");
        cycles(300);
      end
      write_control(32'h0);
      drain("register resets");
      check_registers("after the register resets");

      test_release();
      test_mode_resets();
    endtask

    task test_registers();
      ahb_transfer t;
      ahb_transfer behind;
      ahb_transfer burst[4];
      logic [31:0] value;
      logic [11:0] misaligned[5] = '{12'h001, 12'h002, 12'h003, 12'h00A, 12'h025};
      logic [11:0] unmapped[7] = '{12'h028, 12'h02C, 12'h040, 12'h0FC, 12'h100, 12'h7FC, 12'hFFC};
      watchdog_cycles = 60000;

      // read-only registers ignore writes
      reg_write(REG_ID, 32'h0);
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      reg_write(REG_LIVE, 32'hFFFF_FFFF);
      reg_write(REG_FLITS, 32'hFFFF_FFFF);
      check_registers("after writes to read-only registers");

      // CONTROL keeps bits 3:0
      write_control(32'hFFFF_FFF5);
      expect_read(REG_CONTROL, 32'h5);
      write_control(32'h0000_000A);
      expect_read(REG_CONTROL, 32'hA);
      write_control(32'h0);

      // size, alignment and offset
      for (int size = 0; size < 8; size++)
        if (size != 2) begin
          expect_error(0, REG_CONTROL, 3'(size));
          expect_error(1, REG_CONTROL, 3'(size), 32'hF);
          expect_error(0, REG_ID, 3'(size));
          expect_error(1, REG_ERR_OWNER, 3'(size));
        end
      foreach (misaligned[i]) begin
        expect_error(0, misaligned[i]);
        expect_error(1, misaligned[i], 3'd2, 32'hF);
      end
      foreach (unmapped[i]) begin
        expect_error(0, unmapped[i]);
        expect_error(1, unmapped[i], 3'd2, 32'hF);
      end
      expect_read(REG_CONTROL, 32'h0, "after refused writes");

      // transfers that are not taken
      t = new(1, REG_CONTROL, 32'hF);
      t.trans = 2'b00;
      ahb_run(t);
      t = new(1, REG_CONTROL, 32'hF);
      t.trans = 2'b01;
      ahb_run(t);
      t = new(1, REG_CONTROL, 32'hF);
      t.sel = 0;
      ahb_run(t);
      expect_read(REG_CONTROL, 32'h0, "after transfers not for it");

      // SEQ is taken like NONSEQ
      t = new(1, REG_CONTROL, 32'h3);
      t.trans = 2'b11;
      ahb_run(t);
      check_okay(t);
      model.control = 4'h3;
      model.hold_since[0] = cycle;
      model.hold_since[1] = cycle;
      expect_read(REG_CONTROL, 32'h3);
      write_control(32'h0);

      // another slave's wait states hold the address phase
      for (int waits = 0; waits < 4; waits++) begin
        t = new(1, REG_CONTROL, 32'hF);
        t.sel = 0;
        t.phantom_waits = waits;
        behind = new(1, REG_CONTROL, 32'(waits + 4));
        behind.pipelined = 1;
        ahb.queue.push_back(t);
        ahb_run(behind);
        check_okay(behind);
        model.control = 4'(waits + 4);
        for (int bank = 0; bank < BANKS; bank++) model.hold_since[bank] = cycle;
        expect_read(REG_CONTROL, 32'(waits + 4), "after a write behind another slave's wait states");
      end
      write_control(32'h0);

      // back-to-back transfers, one behind an ERROR
      t = new(0, 12'h030);
      behind = new(0, REG_ID);
      behind.pipelined = 1;
      ahb.queue.push_back(t);
      ahb_run(behind);
      if (!t.error) bench_report::fail("unmapped read ahead of a pipelined one got OKAY");
      check_okay(behind);
      if (behind.rdata !== ID_VALUE) bench_report::fail("ID read behind an ERROR response is wrong");
      burst[0] = new(0, REG_CONTROL);
      burst[1] = new(0, REG_ID);
      burst[2] = new(0, REG_ERR_OWNER);
      burst[3] = new(0, REG_STATUS);
      foreach (burst[i]) begin
        burst[i].pipelined = 1;
        ahb.queue.push_back(burst[i]);
      end
      while (!burst[3].done) @(negedge hclk);
      foreach (burst[i]) check_okay(burst[i]);
      if (burst[0].rdata !== 32'h0 || burst[1].rdata !== ID_VALUE || burst[2].rdata !== 32'h0 || burst[3].rdata !== 32'h0)
        bench_report::fail("back-to-back reads returned wrong values");

      // each hold bit stops its bank alone
      mix(.requests(70), .sharers(3), .late(20), .delay(8), .hot(10));
      for (int bank = 0; bank < BANKS; bank++) begin
        write_control(32'h1 << bank);
        traffic.random_requests = 1;
        cycles(600);
        traffic.random_requests = 0;
        settle_held();
        check_registers($sformatf("with bank %0d held", bank));
        write_control(32'h0);
        drain($sformatf("release of bank %0d", bank));
      end

      // every bank held until the directory stalls
      write_control(32'hF);
      traffic.random_requests = 1;
      cycles(2500);
      traffic.random_requests = 0;
      settle_held();
      check_registers("with every bank held");
      write_control(32'h0);
      drain("release of every bank");

      // counters
      mix(.requests(70), .sharers(5), .late(30), .delay(20), .errors(70));
      traffic.random_requests = 1;
      cycles(1500);
      drain("counter traffic");
      check_registers("after counter traffic");
      clear_counters();
      check_registers("after clearing");
    endtask

    // everything has moved that can while some bank is held, but for a request the directory cannot place
    task settle_held(int limit = 20000);
      int waited = 0;
      bit moving = 1;
      while (moving) begin
        moving = traffic.events_pending != 0 || traffic.directed.size() != 0 || model.incomplete_count() != 0
                 || !scoreboard.idle();
        foreach (model.live[i])
          if (model.live[i] != null && !model.control[model.live[i].bank]) moving = 1;
        @(negedge clk);
        if (++waited > limit) begin
          report_stuck("held banks");
          return;
        end
      end
      cycles(48);
    endtask

    // the figures
    task fill_round_robin(int per_bank);
      for (int i = 0; i < per_bank * BANKS; i++) begin
        traffic.bank_mask = 1 << (i % BANKS);
        send(traffic.random_plan());
      end
      wait_idle_directory(20000);
    endtask

    task measure_responses(int data, output real rate);
      longint earlier;
      longint starved;
      int window = 400;
      mix(.requests(100), .owner(100), .data(data), .hot(0), .delay(1), .late(0), .ports(PORT_BY_BANK));
      traffic.sharers_min = 16;
      traffic.sharers_max = 16;
      traffic.park_group = 1;
      fill_round_robin(30);
      traffic.park_group = 0;
      traffic.release_group(1, cycle);
      cycles(20);
      earlier = traffic.beats_sent[0] + traffic.beats_sent[1];
      starved = traffic.starved[0] + traffic.starved[1];
      cycles(window);
      $display("workload: %0.3f beats per cycle with %0d%% of owners sending data, %0d cycles of a port held back by its credits",
               real'(traffic.beats_sent[0] + traffic.beats_sent[1] - earlier) / real'(window), data,
               traffic.starved[0] + traffic.starved[1] - starved);
      rate = real'(traffic.beats_sent[0] + traffic.beats_sent[1] - earlier) / real'(window);
      drain("response rate");
    endtask

    task measure_flits(output real rate);
      longint earlier;
      bit released;
      int window = 80;
      write_control(32'hF);
      mix(.requests(100), .owner(100), .data(100), .hot(0), .delay(4), .late(0));
      traffic.sharers_min = 1;
      traffic.sharers_max = 1;
      traffic.requester_share_percent = 0;
      fill_round_robin(30);
      settle_held();
      link(LINK_CREDITS_MAX);
      cycles(200);
      earlier = flits_sent;
      released = 0;
      fork
        begin
          write_control(32'h0);
          released = 1;
        end
      join_none
      while (flits_sent == earlier) @(negedge clk);
      cycles(window - 1);
      rate = real'(flits_sent - earlier) / real'(window);
      while (!released) @(negedge clk);
      drain("flit rate");
    endtask

    task measure_latency(output int latency);
      request_plan plan;
      model.timed_phase = 1;
      for (int i = 0; i < 40; i++) begin
        int bank = i % BANKS;
        int port = (i / 4) % 2;
        case (i % 5)
          0: begin
            plan = make_plan(line_in_bank(bank), 0, 16'h0006, -1);
            void'(add_response(plan, 1, 0, 2, port));
            void'(add_response(plan, 2, 0, 6, 1 - port));
          end
          1: begin
            plan = make_plan(line_in_bank(bank), 3, 16'h0030, 4);
            void'(add_response(plan, 5, 0, 2, port));
            void'(add_response(plan, 4, 1, 5, port));
          end
          2: begin
            plan = make_plan(line_in_bank(bank), 3, 16'h0030, 4);
            void'(add_response(plan, 4, 1, 2, port));
            void'(add_response(plan, 5, 0, 7, 1 - port));
          end
          3: begin
            plan = make_plan(line_in_bank(bank), 7, 16'h0100, 8, 1);
            void'(add_update(plan, 16'h0200, 1, 2));
            void'(add_response(plan, 9, 0, 3, port));
            void'(add_response(plan, 8, 1, 6, 1 - port));
          end
          default: begin
            plan = make_plan(line_in_bank(bank), 11, 16'hF000, 12);
            void'(add_response(plan, 13, 0, 2, 0));
            void'(add_response(plan, 14, 0, 3, 1));
            void'(add_response(plan, 15, 0, 4, 0));
            void'(add_response(plan, 12, 1, 5, 1));
          end
        endcase
        send(plan);
        wait_idle_directory();
        while (model.live_count() != 0 || !scoreboard.idle() || traffic.busy()) @(negedge clk);
        cycles(4);
      end
      model.timed_phase = 0;
      latency = scoreboard.latency_max;
    endtask

    task test_workload();
      real acknowledgments;
      real responses;
      real flits;
      int latency;
      watchdog_cycles = 40000;
      link(LINK_CREDITS_MAX);
      measure_responses(0, acknowledgments);
      measure_responses(50, responses);
      measure_flits(flits);
      measure_latency(latency);

      // sustained mixed traffic
      mix(.requests(80), .sharers(8), .late(20), .owner(70), .data(80), .hot(15), .delay(16));
      new_hot_lines(4);
      traffic.random_requests = 1;
      cycles(3000);
      drain("sustained traffic");

      $display("FIGURE responses_per_cycle %0.3f", responses);
      $display("FIGURE flits_per_cycle %0.3f", flits);
      $display("FIGURE completion_latency_cycles %0d", latency);
      if (scoreboard.timed_completions == 0) bench_report::fail("no completion was timed");
      if (flits < 0.99) bench_report::fail($sformatf("%0.3f flits per cycle, under 0.99", flits));
      if (responses < 1.98) bench_report::fail($sformatf("%0.3f response beats per cycle, under 1.98", responses));
    endtask

    // Each sender and the link leave their own resets at their own edges after rst_n rises (Resets). A sender
    // that starts counting as late as the interface allows still gets every credit, and the block counts every
    // link credit from the earliest edge at which the link may return one.
    task test_release();
      real phases[6] = '{0.15, 0.4, 0.65, 0.9, 0.3, 0.75};
      for (int i = 0; i < 6; i++) begin
        mix(.requests(90), .sharers(6), .late(20), .data(80), .delay(4), .hot(10));
        link(LINK_CREDITS_MAX);
        traffic.random_requests = 1;
        cycles(150 + 23 * i);
        case (i)
          0: sender_release = '{LIVE_EDGE + SENDER_LATEST, LIVE_EDGE + SENDER_LATEST};
          1: sender_release = '{1, LIVE_EDGE + SENDER_LATEST};
          2: sender_release = '{LIVE_EDGE + SENDER_LATEST, LIVE_EDGE};
          default: sender_release = '{pick(1, LIVE_EDGE + SENDER_LATEST), pick(1, LIVE_EDGE + SENDER_LATEST)};
        endcase
        link_release = i < 2 ? LINK_EARLIEST : pick(LINK_EARLIEST, LINK_EARLIEST + 24);
        lost_grants = '{0, 0};
        core_reset(phases[i], 2 + i, phases[5 - i]);
        wait_core_up($sformatf("with the senders released at edges %0d and %0d", sender_release[0], sender_release[1]));
        while (since_rise < LIVE_EDGE + SENDER_LATEST + CREDIT_WAIT + 8) @(negedge clk);
        for (int port = 0; port < 2; port++)
          if (lost_grants[port] != 0)
            bench_report::fail($sformatf("port %0d granted %0d credits before its sender left reset at edge %0d after rst_n rose",
                                         port, lost_grants[port], sender_release[port]));
        // full rate on both ports, then every credit must be back at its sender and the link's count must match
        mix(.requests(100), .sharers(15), .late(10), .data(90), .delay(2));
        cycles(400);
        drain($sformatf("release %0d (senders at edges %0d and %0d, link at %0d)", i, sender_release[0],
                        sender_release[1], link_release));
        check_registers($sformatf("after release %0d", i));
      end
      sender_release = '{1, 1};
      link_release = LINK_EARLIEST;
    endtask

    // The flit rate once a gap in the link's credits has filled the flit buffer and credits return in plenty
    // (Throughput and latency: a flit in every cycle while the block has one and holds a credit).
    task test_gap();
      logic [31:0] value;
      longint earlier;
      longint resumed;
      int quiet = 0;
      int window = 80;
      real rate;

      // completions held in the banks, all with data, while the link holds its credits back
      link(0);
      write_control(32'hF);
      mix(.requests(100), .owner(100), .data(100), .hot(0), .delay(4), .late(0));
      traffic.sharers_min = 1;
      traffic.sharers_max = 1;
      traffic.requester_share_percent = 0;
      fill_round_robin(44);
      settle_held();
      write_control(32'h0);

      // the block spends the credits it holds, then fills its buffer and stalls
      earlier = flits_sent;
      while (quiet < 100) begin
        @(negedge clk);
        quiet = flits_sent == earlier ? quiet + 1 : 0;
        earlier = flits_sent;
      end
      reg_read(REG_FLITS, value);
      if (value[6:0] !== 7'(FLIT_BUFFER_DEPTH))
        bench_report::fail($sformatf("FLITS reads %h after the credit gap, expected a full buffer", value));

      // credits return in plenty: the buffer drains, then the rate is measured
      link(LINK_CREDITS_MAX);
      resumed = flits_sent;
      while (flits_sent < resumed + FLIT_BUFFER_DEPTH + 4) @(negedge clk);
      earlier = flits_sent;
      cycles(window);
      rate = real'(flits_sent - earlier) / real'(window);
      $display("gap: %0.3f flits per cycle after the buffer drained", rate);
      if (rate < 0.99) bench_report::fail($sformatf("%0.3f flits per cycle after a credit gap, under 0.99", rate));
      drain("credit gap");
      check_registers("after the credit gap");
    endtask
  endclass

  bench_runner runner;

  initial begin : main
    int limit;
    limit = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("max_fail=%d", limit)) bench_report::limit = limit;
    void'($value$plusargs("trace_tid=%d", trace_tid));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    trace_short = $test$plusargs("trace_short");
    traffic_random = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
    bus_random = new(64'(seed) + 64'd77);
    noise = new(64'(seed) + 64'd991);
    model = new();
    model.trace_tid = trace_tid;
    void'($value$plusargs("trace_latency=%d", model.trace_latency));
    scoreboard = new(model);
    traffic = new(traffic_random, model);
    ahb = new(bus_random);
    runner = new();
    for (int i = 0; i < 2; i++) pass_history[i] = '0;

    runner.power_on();
    case (test_name)
      "traffic": runner.test_traffic();
      "late": runner.test_late();
      "chain": runner.test_chain();
      "full": runner.test_full();
      "nocredit": runner.test_nocredit();
      "errors": runner.test_errors();
      "contend": runner.test_contend();
      "reset": runner.test_reset();
      "registers": runner.test_registers();
      "workload": runner.test_workload();

      default: bench_report::fail($sformatf("no test named %s", test_name));
    endcase

    runner.drain("end of test");
    runner.link(LINK_CREDITS_MAX);
    runner.cycles(200);
    runner.check_registers("at the end");
    if (!ahb.idle()) bench_report::fail("register bus still busy at the end");
    if (traffic.credits[0] != RESPONSE_CREDITS || traffic.credits[1] != RESPONSE_CREDITS)
      bench_report::fail($sformatf("senders hold %0d and %0d credits at rest, expected %0d each",
                                   traffic.credits[0], traffic.credits[1], RESPONSE_CREDITS));
    $display("%s: %0d requests, %0d and %0d beats, %0d header flits, %0d data flits, %0d cycles", test_name,
             traffic.requests_sent, traffic.beats_sent[0], traffic.beats_sent[1], scoreboard.header_flits,
             scoreboard.data_flits, cycle);
    if (bench_report::failures != 0) $fatal(1, "BENCH FAIL after %0d failed checks", bench_report::failures);
    $display("BENCH PASS");
    $finish;
  end

endmodule
