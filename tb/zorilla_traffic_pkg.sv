package zorilla_traffic_pkg;
  import zorilla_model_pkg::*;

  typedef enum int {
    EVENT_ACK,
    EVENT_DATA,
    EVENT_UPDATE
  } event_kind_e;

  typedef enum int {
    PORT_RANDOM,
    PORT_BY_BANK,
    PORT_ZERO,
    PORT_ONE
  } port_mode_e;

  localparam int WHEEL = 4096;

  class snoop_event;
    event_kind_e kind;
    int tid;
    logic [3:0] agent;
    bit dirty;
    bit shared;
    logic [1:0] error;
    bit trace;
    logic [12:0] reserved_first;
    logic [12:0] reserved_second;
    logic [511:0] line;
    logic [15:0] add;
    bit last;
    int port;
    int delay;
    int group;
    bit guarded;

    function logic [31:0] header(bit second);
      logic [12:0] reserved = second ? reserved_second : reserved_first;
      return response_header(8'(tid), agent, kind == EVENT_DATA, second, dirty, shared, error, trace, reserved);
    endfunction
  endclass

  class request_plan;
    int tid;
    logic [45:0] addr;
    logic [3:0] requester;
    logic [15:0] sharers;
    bit owner_valid;
    logic [3:0] owner;
    bit late;
    int gap;
    snoop_event events[$];

    function new();
      tid = -1;
      gap = 0;
      addr = 0;
      requester = 0;
      sharers = 0;
      owner_valid = 0;
      owner = 0;
      late = 0;
    endfunction
  endclass

  // the directory, the two response senders and the link partner
  class zorilla_traffic;
    random_source rnd;
    zorilla_model model;

    // request mix
    bit random_requests;
    int request_percent;
    int bank_mask;
    int max_live;
    int sharers_min;
    int sharers_max;
    int requester_share_percent;
    int owner_percent;
    int data_percent;
    int late_percent;
    int late_max;
    int hot_percent;
    logic [45:0] hot_lines[$];
    int delay_min;
    int delay_max;
    int update_delay_max;
    port_mode_e port_mode;
    int error_percent;
    int park_group;

    // senders
    int send_percent[2];
    int update_percent;
    int guard;
    int credits[2];
    snoop_event second_beat[2];

    // link partner
    int link_target;
    int link_percent;
    int link_counter;

    // schedule
    request_plan directed[$];
    request_plan offered;
    snoop_event wheel[WHEEL][$];
    snoop_event port_queue[2][$];
    snoop_event update_queue[$];
    snoop_event parked[$];
    int events_pending;
    int tid_events[TIDS];
    longint tid_last_send[TIDS];
    longint tid_guard_until[TIDS];
    bit tid_reserved[TIDS];

    // statistics
    longint beats_sent[2];
    longint starved[2];
    longint requests_sent;

    function new(random_source rnd, zorilla_model model);
      this.rnd = rnd;
      this.model = model;
      random_requests = 0;
      request_percent = 50;
      bank_mask = 4'hF;
      max_live = 160;
      sharers_min = 0;
      sharers_max = 6;
      requester_share_percent = 20;
      owner_percent = 60;
      data_percent = 85;
      late_percent = 20;
      late_max = 3;
      hot_percent = 10;
      delay_min = 1;
      delay_max = 24;
      update_delay_max = 24;
      port_mode = PORT_RANDOM;
      error_percent = 0;
      park_group = 0;
      send_percent[0] = 100;
      send_percent[1] = 100;
      update_percent = 100;
      guard = 16;
      link_target = 32;
      link_percent = 100;
      beats_sent[0] = 0;
      beats_sent[1] = 0;
      starved[0] = 0;
      starved[1] = 0;
      requests_sent = 0;
      for (int i = 0; i < TIDS; i++) begin
        tid_last_send[i] = -1000;
        tid_guard_until[i] = 0;
        tid_reserved[i] = 0;
        tid_events[i] = 0;
      end
      reset();
    endfunction

    // a core reset loses every transaction, so the plans go too
    function void reset();
      directed.delete();
      offered = null;
      for (int i = 0; i < WHEEL; i++) wheel[i].delete();
      port_queue[0].delete();
      port_queue[1].delete();
      update_queue.delete();
      parked.delete();
      events_pending = 0;
      for (int i = 0; i < TIDS; i++) begin
        tid_events[i] = 0;
        tid_reserved[i] = 0;
      end
      credits[0] = 0;
      credits[1] = 0;
      second_beat[0] = null;
      second_beat[1] = null;
      link_counter = 0;
    endfunction

    function bit busy();
      return offered != null || directed.size() != 0 || events_pending != 0
             || second_beat[0] != null || second_beat[1] != null;
    endfunction

    // request generation

    function logic [45:0] address_in_bank(int bank);
      logic [63:0] value = rnd.next();
      logic [45:0] addr = value[45:0];
      addr[1:0] = 2'(bank) ^ addr[3:2] ^ addr[5:4] ^ addr[7:6];
      return addr;
    endfunction

    function int pick_bank();
      int choice;
      if (bank_mask == 0) return 0;
      do choice = rnd.below(BANKS); while (!bank_mask[choice]);
      return choice;
    endfunction

    function logic [15:0] pick_agents(int n, logic [15:0] exclude);
      logic [15:0] chosen = 0;
      int room = AGENTS - ones(exclude);
      if (n > room) n = room;
      while (ones(chosen) < n) begin
        int agent = rnd.below(AGENTS);
        if (!exclude[agent]) chosen[agent] = 1;
      end
      return chosen;
    endfunction

    function int pick_one(logic [15:0] mask);
      int agent;
      if (mask == 0) return 0;
      do agent = rnd.below(AGENTS); while (!mask[agent]);
      return agent;
    endfunction

    function int choose_port(logic [45:0] addr);
      case (port_mode)
        PORT_BY_BANK: return bank_of(addr) < 2 ? 0 : 1;
        PORT_ZERO: return 0;
        PORT_ONE: return 1;
        default: return rnd.below(2);
      endcase
    endfunction

    function snoop_event response(request_plan plan, int agent, bit data);
      snoop_event e = new();
      e.kind = data ? EVENT_DATA : EVENT_ACK;
      e.agent = 4'(agent);
      e.dirty = data ? rnd.percent(50) : rnd.percent(5);
      e.shared = rnd.percent(30);
      e.error = rnd.percent(5) ? 2'(rnd.below(4)) : 2'd0;
      e.trace = rnd.percent(10);
      e.reserved_first = 0;
      e.reserved_second = 0;
      e.line = {rnd.wide(), rnd.wide()};
      e.add = 0;
      e.last = 0;
      e.port = choose_port(plan.addr);
      e.delay = rnd.range(delay_min, delay_max);
      e.group = park_group;
      e.guarded = 0;
      return e;
    endfunction

    function snoop_event update(int delay, logic [15:0] add, bit last);
      snoop_event e = new();
      e.kind = EVENT_UPDATE;
      e.add = add;
      e.last = last;
      e.delay = delay;
      e.group = 0;
      e.guarded = 0;
      e.port = 0;
      e.agent = 0;
      e.reserved_first = 0;
      e.reserved_second = 0;
      return e;
    endfunction

    // fills in the responses and updates that the directory rules allow
    function void complete_plan(request_plan plan, logic [15:0] late_add, int updates);
      logic [15:0] others = plan.sharers & ~(16'h1 << plan.requester);
      logic [15:0] answering = others | late_add;
      logic [15:0] parts[3];
      int delay = 0;
      for (int agent = 0; agent < AGENTS; agent++)
        if (answering[agent]) begin
          bit data = plan.owner_valid && agent == int'(plan.owner) && rnd.percent(data_percent);
          plan.events.push_back(response(plan, agent, data));
        end
      if (!plan.late) return;
      if (updates < 1) updates = 1;
      if (updates > 3) updates = 3;
      for (int i = 0; i < 3; i++) parts[i] = 0;
      for (int agent = 0; agent < AGENTS; agent++)
        if (late_add[agent]) parts[rnd.below(updates)][agent] = 1;
      for (int i = 0; i < updates; i++) begin
        delay += rnd.range(1, update_delay_max);
        plan.events.push_back(update(delay, parts[i], i == updates - 1));
      end
    endfunction

    function request_plan random_plan();
      request_plan plan = new();
      logic [15:0] others;
      logic [15:0] late_add = 0;
      if (hot_lines.size() > 0 && rnd.percent(hot_percent)) begin
        plan.addr = hot_lines[rnd.below(hot_lines.size())];
        if (!bank_mask[bank_of(plan.addr)]) plan.addr = address_in_bank(pick_bank());
      end else begin
        plan.addr = address_in_bank(pick_bank());
      end
      plan.requester = 4'(rnd.below(AGENTS));
      plan.sharers = pick_agents(rnd.range(sharers_min, sharers_max), 16'h0);
      plan.sharers[plan.requester] = rnd.percent(requester_share_percent);
      others = plan.sharers & ~(16'h1 << plan.requester);
      plan.owner_valid = others != 0 && rnd.percent(owner_percent);
      if (plan.owner_valid) plan.owner = 4'(pick_one(others));
      plan.late = rnd.percent(late_percent);
      if (plan.late) late_add = pick_agents(rnd.range(0, late_max), plan.sharers | (16'h1 << plan.requester));
      complete_plan(plan, late_add, rnd.range(1, 3));
      if (rnd.percent(error_percent)) add_error(plan);
      return plan;
    endfunction

    // of an answer and its repeat, either can come first and be counted, so both are sent alone
    function void add_error(request_plan plan);
      snoop_event e;
      snoop_event answer[$];
      int last_delay = 1;
      foreach (plan.events[i])
        if (plan.events[i].kind != EVENT_UPDATE) begin
          answer.push_back(plan.events[i]);
          if (plan.events[i].delay > last_delay) last_delay = plan.events[i].delay;
        end
      case (rnd.below(7))
        0: e = response(plan, plan.requester, rnd.percent(30));
        1: begin
          snoop_event original;
          if (answer.size() == 0) return;
          original = answer[rnd.below(answer.size())];
          original.guarded = 1;
          e = response(plan, original.agent, 0);
          e.delay = rnd.range(1, last_delay + 40);
        end
        2: begin
          int agent;
          do agent = rnd.below(AGENTS); while (plan.owner_valid && agent == int'(plan.owner));
          e = response(plan, agent, 1);
        end
        3: begin
          if (!plan.owner_valid) return;
          foreach (answer[i]) if (answer[i].agent == plan.owner) answer[i].guarded = 1;
          e = response(plan, plan.owner, 1);
          e.delay = rnd.range(1, last_delay + 20);
        end
        4: begin
          e = response(plan, rnd.below(AGENTS), rnd.percent(50));
          e.reserved_first = 13'(rnd.range(1, 8191));
          e.reserved_second = 13'(rnd.below(8192));
        end
        5: begin
          snoop_event retry;
          foreach (answer[i])
            if (answer[i].kind == EVENT_DATA) begin
              answer[i].reserved_second = 13'(1) << rnd.below(13);
              answer[i].guarded = 1;
              retry = response(plan, answer[i].agent, 1);
              retry.delay = answer[i].delay + rnd.range(1, 10);
              plan.events.push_back(retry);
              return;
            end
          return;
        end
        default: begin
          foreach (answer[i])
            if (answer[i].kind == EVENT_DATA) begin
              answer[i].reserved_first = 13'(1) << rnd.below(13);
              answer[i].guarded = 1;
              return;
            end
          return;
        end
      endcase
      e.guarded = 1;
      plan.events.push_back(e);
    endfunction

    function bit tid_free(int tid, longint cycle);
      return model.live[tid] == null && tid_events[tid] == 0 && !tid_reserved[tid] && cycle >= tid_guard_until[tid];
    endfunction

    function int pick_tid(longint cycle);
      int start;
      for (int i = 0; i < 8; i++) begin
        int tid = rnd.below(TIDS);
        if (tid_free(tid, cycle)) return tid;
      end
      start = rnd.below(TIDS);
      for (int i = 0; i < TIDS; i++)
        if (tid_free((start + i) % TIDS, cycle)) return (start + i) % TIDS;
      return -1;
    endfunction

    // the request to put on the directory port, or null
    function request_plan offer(longint cycle);
      request_plan plan;
      if (offered != null) return offered;
      if (directed.size() != 0) begin
        if (directed[0].gap > 0) begin
          directed[0].gap--;
          return null;
        end
        plan = directed[0];
        if (plan.tid < 0) plan.tid = pick_tid(cycle);
        else if (!tid_free(plan.tid, cycle)) return null;
        if (plan.tid < 0) return null;
        void'(directed.pop_front());
      end else begin
        if (!random_requests || !rnd.percent(request_percent)) return null;
        if (model.live_count() >= max_live) return null;
        plan = random_plan();
        plan.tid = pick_tid(cycle);
        if (plan.tid < 0) return null;
      end
      tid_reserved[plan.tid] = 1;
      offered = plan;
      return plan;
    endfunction

    function void schedule(snoop_event e, longint slot);
      wheel[int'(slot % WHEEL)].push_back(e);
    endfunction

    // the request was taken in this cycle
    function void accepted(longint cycle);
      request_plan plan = offered;
      offered = null;
      tid_reserved[plan.tid] = 0;
      requests_sent++;
      foreach (plan.events[i]) begin
        snoop_event e = plan.events[i];
        e.tid = plan.tid;
        tid_events[e.tid]++;
        events_pending++;
        if (e.group != 0) parked.push_back(e);
        else schedule(e, cycle + (e.delay < 1 ? 1 : e.delay) - 1);
      end
    endfunction

    function void release_group(int group, longint cycle);
      snoop_event kept[$];
      foreach (parked[i])
        if (parked[i].group == group) schedule(parked[i], cycle + (parked[i].delay < 1 ? 1 : parked[i].delay));
        else kept.push_back(parked[i]);
      parked = kept;
    endfunction

    // an event with no request of its own, for a TID that is not live
    function void inject(snoop_event e, longint cycle);
      tid_events[e.tid]++;
      events_pending++;
      schedule(e, cycle + (e.delay < 1 ? 1 : e.delay));
    endfunction

    function void tick(longint cycle);
      int slot = int'(cycle % WHEEL);
      for (int i = 0; i < wheel[slot].size(); i++) begin
        snoop_event e = wheel[slot][i];
        if (e.kind == EVENT_UPDATE) update_queue.push_back(e);
        else port_queue[e.port].push_back(e);
      end
      wheel[slot].delete();
    endfunction

    function bit eligible(snoop_event e, longint cycle);
      if (cycle < tid_guard_until[e.tid]) return 0;
      if (e.guarded && cycle < tid_last_send[e.tid] + guard) return 0;
      return 1;
    endfunction

    function void sent(snoop_event e, longint cycle);
      tid_last_send[e.tid] = cycle + (e.kind == EVENT_DATA ? 1 : 0);
      if (e.guarded) tid_guard_until[e.tid] = cycle + guard + 1;
      tid_events[e.tid]--;
      events_pending--;
    endfunction

    function bit next_update(longint cycle, output logic [7:0] tid, output logic [15:0] add, output bit last);
      int window = update_queue.size() < 4 ? update_queue.size() : 4;
      tid = 0;
      add = 0;
      last = 0;
      if (!rnd.percent(update_percent)) return 0;
      for (int i = 0; i < window; i++) begin
        snoop_event e = update_queue[i];
        bit earlier = 0;
        // updates of one TID keep their order
        for (int j = 0; j < i; j++) if (update_queue[j].tid == e.tid) earlier = 1;
        if (!earlier && eligible(e, cycle)) begin
          update_queue.delete(i);
          tid = 8'(e.tid);
          add = e.add;
          last = e.last;
          sent(e, cycle);
          return 1;
        end
      end
      return 0;
    endfunction

    // a credit seen in this cycle may be spent on the beat driven now
    function bit next_beat(int port, longint cycle, output logic [31:0] header, output logic [255:0] data);
      int window = port_queue[port].size() < 4 ? port_queue[port].size() : 4;
      header = 0;
      data = 0;
      if (second_beat[port] != null) begin
        snoop_event e = second_beat[port];
        second_beat[port] = null;
        header = e.header(1);
        data = e.line[511:256];
        credits[port]--;
        beats_sent[port]++;
        return 1;
      end
      if (!rnd.percent(send_percent[port])) return 0;
      for (int i = 0; i < window; i++) begin
        snoop_event e = port_queue[port][i];
        int need = e.kind == EVENT_DATA ? 2 : 1;
        if (credits[port] >= need && eligible(e, cycle)) begin
          port_queue[port].delete(i);
          header = e.header(0);
          data = e.line[255:0];
          if (e.kind == EVENT_DATA) second_beat[port] = e;
          credits[port]--;
          beats_sent[port]++;
          sent(e, cycle);
          return 1;
        end
      end
      if (window > 0) starved[port]++;
      return 0;
    endfunction

    function void credit(int port);
      credits[port]++;
      if (credits[port] > RESPONSE_CREDITS)
        bench_report::fail($sformatf("port %0d holds %0d response credits, more than the queue's %0d entries",
                                     port, credits[port], RESPONSE_CREDITS));
    endfunction

    function bit next_link_credit();
      int limit = link_target < LINK_CREDITS_MAX ? link_target : LINK_CREDITS_MAX;
      if (link_counter + 1 > limit) return 0;
      return rnd.percent(link_percent);
    endfunction
  endclass

endpackage
