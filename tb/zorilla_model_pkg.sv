package zorilla_model_pkg;

  localparam int AGENTS = 16;
  localparam int BANKS = 4;
  localparam int TIDS = 256;
  localparam int RESPONSE_CREDITS = 4;
  localparam int FLIT_BUFFER_DEPTH = 64;
  localparam int LINK_CREDITS_MAX = 127;
  localparam int LATENCY_LIMIT = 12;
  localparam int ENTRIES_MIN = 32;
  localparam int ENTRIES_MAX = 64;
  localparam int COUNTER_MAX = 65535;
  // the most that a beat can wait for its bank behind the other port's beats: the bank takes the two ports in
  // turn, so before each of the four beats that its port can hold the other port takes one turn of up to two beats
  localparam int PORT_WAIT = RESPONSE_CREDITS * 3;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h008;
  localparam logic [11:0] REG_ERR_HEADER = 12'h00C;
  localparam logic [11:0] REG_ERR_UNKNOWN = 12'h010;
  localparam logic [11:0] REG_ERR_DUPLICATE = 12'h014;
  localparam logic [11:0] REG_ERR_OWNER = 12'h018;
  localparam logic [11:0] REG_LIVE = 12'h01C;
  localparam logic [11:0] REG_FLITS = 12'h020;
  localparam logic [11:0] REG_COMPLETIONS = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h5A52_0001;

  typedef enum int {
    DROP_HEADER,
    DROP_UNKNOWN,
    DROP_DUPLICATE,
    DROP_OWNER,
    BEAT_KEPT,
    BEAT_IGNORED,
    BEAT_COUNTED
  } verdict_e;

  typedef enum int {
    CAUSE_REQUEST,
    CAUSE_UPDATE,
    CAUSE_BEAT
  } cause_e;

  function automatic logic [1:0] bank_of(logic [45:0] addr);
    return addr[1:0] ^ addr[3:2] ^ addr[5:4] ^ addr[7:6];
  endfunction

  // The longest that a completion can wait to leave a bank that takes every request and every response, counted
  // from the cycle at which it is ready at the ports. Ready entries are chosen round-robin, so every other entry of
  // the bank can go first, once each. Each completion takes one of the bank's two packer credits, and a credit is
  // taken to return within the 12 cycles of an uncontended completion, which is one completion every 6 cycles.
  function automatic int completion_bound(int entries);
    return LATENCY_LIMIT + PORT_WAIT + (entries - 1) * LATENCY_LIMIT / 2;
  endfunction

  function automatic int ones(logic [15:0] mask);
    int n = 0;
    for (int i = 0; i < AGENTS; i++) n += int'(mask[i]);
    return n;
  endfunction

  function automatic logic [31:0] response_header(logic [7:0] tid, logic [3:0] agent, bit data, bit beat,
                                                  bit dirty, bit shared, logic [1:0] error, bit trace,
                                                  logic [12:0] reserved);
    return {reserved, trace, error, shared, dirty, beat, data, agent, tid};
  endfunction

  // failures are counted here so that every class can report one
  class bench_report;
    static int failures = 0;
    static int limit = 1;
    static longint cycle = 0;

    static function void fail(string message);
      failures++;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
      if (failures >= limit) $fatal(1, "BENCH FAIL after %0d failed checks", failures);
    endfunction
  endclass

  // xorshift, so that a seed gives the same traffic in every simulator
  class random_source;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int n);
      logic [63:0] value;
      if (n <= 1) return 0;
      value = next();
      return int'(value[62:0] % 63'(n));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction

    function logic [255:0] wide();
      logic [255:0] value;
      for (int i = 0; i < 4; i++) value[64*i +: 64] = next();
      return value;
    endfunction
  endclass

  class transaction;
    logic [7:0] tid;
    logic [45:0] addr;
    logic [1:0] bank;
    logic [3:0] requester;
    logic [15:0] sharers;
    bit owner_valid;
    logic [3:0] owner;
    bit late;
    longint serial;
    longint request_cycle;

    int count;
    logic [15:0] acked;
    bit awaiting;
    bit dirty;
    bit shared;
    logic [1:0] error;
    bit trace;
    bit has_data;
    logic [511:0] line;
    bit [1:0] known;
    bit complete;
    longint complete_cycle;
    longint ready_cycle;
    cause_e cause;
    bit timed;
  endclass

  class zorilla_model;
    transaction live[TIDS];
    longint serial_next;
    int errors[4];
    longint completions;
    bit [3:0] control;
    longint hold_since[BANKS];
    bit timed_phase;
    int trace_tid;
    int trace_latency;
    longint requests_in_bank[BANKS];
    longint retired_in_bank[BANKS];

    // beat 0 kept on each port, for the first half of the line
    bit first_kept[2];
    logic [7:0] first_tid[2];
    logic [3:0] first_agent[2];

    function new();
      trace_tid = -1;
      trace_latency = -1;
      reset();
    endfunction

    function void trace(longint cycle, logic [7:0] tid, string what);
      if (trace_tid == int'(tid)) $display("trace cycle %0d TID %0d: %s", cycle, tid, what);
    endfunction

    function void reset();
      for (int i = 0; i < TIDS; i++) live[i] = null;
      for (int i = 0; i < 4; i++) errors[i] = 0;
      for (int i = 0; i < BANKS; i++) hold_since[i] = 0;
      for (int i = 0; i < 2; i++) first_kept[i] = 0;
      completions = 0;
      control = 0;
    endfunction

    function void count_error(int kind);
      if (errors[kind] < COUNTER_MAX) errors[kind]++;
    endfunction

    function int live_count();
      int n = 0;
      foreach (live[i]) if (live[i] != null) n++;
      return n;
    endfunction

    function int live_in_bank(int bank);
      int n = 0;
      foreach (live[i]) if (live[i] != null && live[i].bank == 2'(bank)) n++;
      return n;
    endfunction

    function int incomplete_count();
      int n = 0;
      foreach (live[i]) if (live[i] != null && !live[i].complete) n++;
      return n;
    endfunction

    function void settle(transaction t, longint cycle, cause_e cause);
      if (t.complete || t.count != 0 || t.awaiting) return;
      t.complete = 1;
      t.complete_cycle = cycle;
      t.cause = cause;
      t.timed = timed_phase;
    endfunction

    function void request(longint cycle, logic [7:0] tid, logic [45:0] addr, logic [3:0] requester,
                          logic [15:0] sharers, bit owner_valid, logic [3:0] owner, bit late);
      transaction t;
      if (live[tid] != null) bench_report::fail($sformatf("bench directory reused live TID %0d", tid));
      t = new();
      t.tid = tid;
      t.addr = addr;
      t.bank = bank_of(addr);
      t.requester = requester;
      t.sharers = sharers;
      t.owner_valid = owner_valid;
      t.owner = owner;
      t.late = late;
      t.serial = serial_next++;
      t.request_cycle = cycle;
      t.count = ones(sharers & ~(16'h1 << requester));
      t.acked = 16'h1 << requester;
      t.awaiting = late;
      t.known = 0;
      t.line = 0;
      t.dirty = 0;
      t.shared = 0;
      t.error = 0;
      t.trace = 0;
      t.has_data = 0;
      t.complete = 0;
      live[tid] = t;
      requests_in_bank[t.bank]++;
      settle(t, cycle, CAUSE_REQUEST);
      trace(cycle, tid, $sformatf("request line %h bank %0d requester %0d sharers %h owner %0d/%0d late %0d count %0d%s",
                                  addr, t.bank, requester, sharers, owner_valid, owner, late, t.count,
                                  t.complete ? " complete" : ""));
    endfunction

    function verdict_e update(longint cycle, logic [7:0] tid, logic [15:0] add, bit last);
      transaction t = live[tid];
      if (t == null || t.complete) begin
        count_error(DROP_UNKNOWN);
        return DROP_UNKNOWN;
      end
      t.count += ones(add);
      if (last) t.awaiting = 0;
      settle(t, cycle, CAUSE_UPDATE);
      trace(cycle, tid, $sformatf("update %h last %0d count %0d%s", add, last, t.count, t.complete ? " complete" : ""));
      return BEAT_COUNTED;
    endfunction

    function verdict_e beat(longint cycle, int port, logic [31:0] header, logic [255:0] data);
      verdict_e verdict = judge(cycle, port, header, data);
      transaction t = live[header[7:0]];
      trace(cycle, header[7:0], $sformatf("port %0d agent %0d data %0d beat %0d reserved %h: %s, count %0d%s", port,
                                          header[11:8], header[12], header[13], header[31:19], verdict.name(),
                                          t == null ? 0 : t.count, t != null && t.complete ? " complete" : ""));
      return verdict;
    endfunction

    // the rules of the response beat, in their order
    function verdict_e judge(longint cycle, int port, logic [31:0] header, logic [255:0] data);
      logic [7:0] tid = header[7:0];
      logic [3:0] agent = header[11:8];
      bit is_data = header[12];
      bit second = header[13];
      transaction t;
      bit was_first = first_kept[port];
      first_kept[port] = 0;

      if (header[31:19] != 0) begin
        count_error(DROP_HEADER);
        return DROP_HEADER;
      end
      t = live[tid];
      if (t == null || t.complete) begin
        count_error(DROP_UNKNOWN);
        return DROP_UNKNOWN;
      end
      if (is_data && !second) begin
        if (t.owner_valid && agent == t.owner && !t.acked[agent]) begin
          t.line[255:0] = data;
          first_kept[port] = 1;
          first_tid[port] = tid;
          first_agent[port] = agent;
          return BEAT_KEPT;
        end
        return BEAT_IGNORED;
      end
      if (t.acked[agent]) begin
        count_error(DROP_DUPLICATE);
        return DROP_DUPLICATE;
      end
      if (is_data && (!t.owner_valid || agent != t.owner)) begin
        count_error(DROP_OWNER);
        return DROP_OWNER;
      end

      t.acked[agent] = 1;
      t.count--;
      t.dirty |= header[14];
      t.shared |= header[15];
      t.error |= header[17:16];
      t.trace |= header[18];
      if (is_data) begin
        t.line[511:256] = data;
        t.has_data = 1;
        t.known = {1'b1, was_first && first_tid[port] == tid && first_agent[port] == agent};
      end
      settle(t, cycle, CAUSE_BEAT);
      return BEAT_COUNTED;
    endfunction

    function logic [41:0] header_of(transaction t);
      logic [41:0] h = 0;
      h[0] = 1'b1;
      h[2:1] = t.has_data ? 2'd1 : 2'd0;
      h[10:3] = t.tid;
      h[14:11] = t.requester;
      h[30:15] = t.acked;
      h[31] = t.dirty;
      h[32] = t.shared;
      h[34:33] = t.error;
      h[35] = t.trace;
      h[37:36] = t.bank;
      return h;
    endfunction

    function void retire(transaction t);
      retired_in_bank[t.bank]++;
      live[t.tid] = null;
      completions++;
    endfunction
  endclass

  // the completion flit stream against the model
  class zorilla_scoreboard;
    zorilla_model model;
    transaction data_due[$];
    longint header_flits;
    longint data_flits;
    longint headers;
    int latency_max;
    int timed_completions;
    int bound;
    longint bound_from;
    int bound_worst;
    longint line_left[logic [45:0]];

    function new(zorilla_model model);
      this.model = model;
      latency_max = 0;
      timed_completions = 0;
      bound = 0;
      bound_from = 0;
      bound_worst = 0;
      header_flits = 0;
      data_flits = 0;
      headers = 0;
    endfunction

    function void reset();
      data_due.delete();
    endfunction

    function bit idle();
      return data_due.size() == 0;
    endfunction

    function void finish_completion(transaction t, longint cycle);
      int latency = int'(cycle - t.complete_cycle);
      if (model.trace_latency >= 0 && cycle - t.ready_cycle > model.trace_latency)
        $display("latency cycle %0d TID %0d bank %0d: complete at %0d, ready at %0d, left after %0d", cycle, t.tid,
                 t.bank, t.complete_cycle, t.ready_cycle, cycle - t.ready_cycle);
      if (bound > 0 && t.complete_cycle >= bound_from) begin
        if (cycle - t.ready_cycle > bound_worst) bound_worst = int'(cycle - t.ready_cycle);
        if (cycle - t.ready_cycle > bound)
          bench_report::fail($sformatf("TID %0d of bank %0d waited %0d cycles to leave, over the bound of %0d",
                                       t.tid, t.bank, cycle - t.ready_cycle, bound));
      end
      if (!t.timed || t.cause != CAUSE_BEAT) return;
      timed_completions++;
      if (latency > latency_max) latency_max = latency;
      if (latency > LATENCY_LIMIT)
        bench_report::fail($sformatf("TID %0d left %0d cycles after its last response beat, over %0d",
                                     t.tid, latency, LATENCY_LIMIT));
    endfunction

    function void flit(longint cycle, logic [511:0] value);
      transaction t;
      int count = 0;
      bit ended = 0;

      // data flit
      if (data_due.size() > 0) begin
        logic [511:0] mask;
        t = data_due.pop_front();
        data_flits++;
        mask = {{256{t.known[1]}}, {256{t.known[0]}}};
        if (((value ^ t.line) & mask) !== '0)
          bench_report::fail($sformatf("data flit of TID %0d differs from the held line (halves %b checked)",
                                       t.tid, t.known));
        finish_completion(t, cycle);
        return;
      end

      // header flit
      header_flits++;
      for (int s = 0; s < 4; s++)
        if (value[128*s+126 +: 2] !== 2'b00) bench_report::fail($sformatf("header flit slot %0d bits 127:126 not zero", s));
      for (int i = 0; i < 12; i++) begin
        logic [41:0] h = value[128*(i/3) + 42*(i%3) +: 42];
        if (ended) begin
          if (h !== '0) bench_report::fail($sformatf("header flit position %0d follows an empty one", i));
        end else if (h === '0) begin
          ended = 1;
        end else begin
          header(cycle, h, i);
          count++;
        end
      end
      if (count == 0) bench_report::fail("header flit holds no header");
    endfunction

    function void header(longint cycle, logic [41:0] h, int position);
      transaction t;
      logic [41:0] expected;
      logic [7:0] tid = h[10:3];
      headers++;
      if (h[0] !== 1'b1) begin
        bench_report::fail($sformatf("header at position %0d without its valid bit: %h", position, h));
        return;
      end
      if (h[2:1] !== 2'd0 && h[2:1] !== 2'd1) bench_report::fail($sformatf("header of TID %0d has kind %0d", tid, h[2:1]));
      if (h[41:38] !== 4'd0) bench_report::fail($sformatf("header of TID %0d has reserved bits %h", tid, h[41:38]));
      t = model.live[tid];
      if (t == null) begin
        bench_report::fail($sformatf("completion for TID %0d, which is not live", tid));
        return;
      end
      if (!t.complete) begin
        bench_report::fail($sformatf("completion for TID %0d, which has not completed (count %0d, update %s)",
                                     tid, t.count, t.awaiting ? "awaited" : "in"));
        return;
      end
      foreach (model.live[i]) begin
        transaction older = model.live[i];
        if (older != null && older.addr == t.addr && older.serial < t.serial)
          bench_report::fail($sformatf("completion of TID %0d overtook TID %0d on line %h", tid, older.tid, t.addr));
      end
      if (model.control[t.bank] && t.complete_cycle > model.hold_since[t.bank])
        bench_report::fail($sformatf("bank %0d selected TID %0d while CONTROL held it", t.bank, tid));
      // a chained completion is ready once its predecessor has left
      t.ready_cycle = t.complete_cycle;
      if (line_left.exists(t.addr) && line_left[t.addr] > t.ready_cycle) t.ready_cycle = line_left[t.addr];
      line_left[t.addr] = cycle;
      model.trace(cycle, tid, $sformatf("header at position %0d", position));
      expected = model.header_of(t);
      if (h !== expected)
        bench_report::fail($sformatf("header of TID %0d is %h, expected %h", tid, h, expected));
      if (h[2:1] == 2'd1) data_due.push_back(t);
      else finish_completion(t, cycle);
      model.retire(t);
    endfunction
  endclass

endpackage
