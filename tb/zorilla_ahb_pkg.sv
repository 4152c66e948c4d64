package zorilla_ahb_pkg;
  import zorilla_model_pkg::*;

  class ahb_transfer;
    bit sel;
    logic [1:0] trans;
    bit write;
    logic [11:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
    int phantom_waits;
    bit pipelined;
    realtime not_before;

    bit done;
    bit error;
    bit aborted;
    logic [31:0] rdata;
    int waits;
    realtime address_time;

    function new(bit write = 0, logic [11:0] addr = 0, logic [31:0] wdata = 0, logic [2:0] size = 3'd2);
      this.sel = 1;
      this.trans = 2'b10;
      this.write = write;
      this.addr = addr;
      this.size = size;
      this.wdata = wdata;
      this.phantom_waits = -1;
      this.pipelined = 0;
      this.not_before = 0;
      this.done = 0;
      this.error = 0;
      this.aborted = 0;
      this.rdata = 0;
      this.waits = 0;
      this.address_time = 0;
    endfunction

    function bit to_slave();
      return phantom_waits < 0 && sel && trans[1];
    endfunction
  endclass

  // AHB-Lite master, with a second slave on the bus that can insert wait states
  class ahb_master;
    random_source rnd;
    ahb_transfer queue[$];
    ahb_transfer address_phase;
    ahb_transfer data_phase;
    bit data_ours;
    bit idle_ours;
    bit phantom_active;
    int phantom_left;
    bit error_first;
    bit junk_in_reset;
    int since_reset;
    int reset_edges;
    int release_edge;
    longint hcycle;

    bit hsel;
    logic [11:0] haddr;
    logic [1:0] htrans;
    bit hwrite;
    logic [2:0] hsize;
    logic [31:0] hwdata;
    bit phantom_ready;
    logic [31:0] junk_data;

    function new(random_source rnd);
      this.rnd = rnd;
      address_phase = null;
      data_phase = null;
      data_ours = 0;
      idle_ours = 0;
      phantom_active = 0;
      phantom_left = 0;
      error_first = 0;
      junk_in_reset = 0;
      since_reset = 0;
      reset_edges = 0;
      release_edge = 2;
      hcycle = 0;
      hsel = 0;
      haddr = 0;
      htrans = 0;
      hwrite = 0;
      hsize = 0;
      hwdata = 0;
      phantom_ready = 1;
      junk_data = 32'hDEAD_BEEF;
    endfunction

    function void abandon(ahb_transfer t);
      if (t == null) return;
      t.aborted = 1;
      t.done = 1;
    endfunction

    function void drive_idle();
      logic [63:0] noise = rnd.next();
      hsel = noise[0];
      htrans = 2'b00;
      haddr = noise[27:16];
      hwrite = noise[1];
      hsize = noise[4:2];
    endfunction

    function void step(logic hresetn, logic hready, logic hreadyout, logic hresp, logic [31:0] hrdata);
      logic [63:0] noise = rnd.next();
      hcycle++;

      // register reset
      if (hresetn !== 1'b1) begin
        reset_edges++;
        if (reset_edges >= 2 && (hreadyout !== 1'b1 || hresp !== 1'b0))
          bench_report::fail($sformatf("hreadyout %b hresp %b while hresetn is low", hreadyout, hresp));
        abandon(data_phase);
        abandon(address_phase);
        data_phase = null;
        address_phase = null;
        data_ours = 0;
        idle_ours = 0;
        phantom_active = 0;
        phantom_ready = 1;
        error_first = 0;
        since_reset = 0;
        if (junk_in_reset) begin
          hsel = 1;
          htrans = 2'b10;
          hwrite = 1;
          haddr = REG_CONTROL;
          hsize = 3'd2;
        end else begin
          drive_idle();
        end
        hwdata = junk_data;
        return;
      end
      since_reset++;

      // slave response
      if (data_ours) begin
        if ($isunknown({hreadyout, hresp}))
          bench_report::fail("hreadyout or hresp unknown in a data phase");
        if (error_first && (hresp !== 1'b1 || hreadyout !== 1'b1))
          bench_report::fail("ERROR response not held for its second cycle");
        if (!error_first && hresp === 1'b1 && hreadyout === 1'b1)
          bench_report::fail("ERROR response without its first cycle");
        error_first = hresp === 1'b1 && hreadyout === 1'b0;
      end else if (idle_ours && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        bench_report::fail("idle transfer not answered with a zero-wait OKAY");
      end

      if (hready === 1'b1) begin
        if (data_phase != null) begin
          if (data_ours) begin
            data_phase.error = hresp;
            data_phase.rdata = hrdata;
          end
          data_phase.done = 1;
        end
        data_phase = address_phase;
        address_phase = null;
        data_ours = 0;
        idle_ours = 0;
        phantom_active = 0;
        error_first = 0;
        if (data_phase != null) begin
          data_phase.address_time = $realtime;
          if (data_phase.phantom_waits >= 0) begin
            phantom_active = 1;
            phantom_left = data_phase.phantom_waits;
          end else if (data_phase.to_slave()) begin
            data_ours = 1;
          end else begin
            idle_ours = data_phase.sel;
          end
        end
      end else if (data_phase != null) begin
        data_phase.waits++;
        if (phantom_active && phantom_left > 0) phantom_left--;
      end
      phantom_ready = !phantom_active || phantom_left == 0;

      // next address phase
      if (address_phase == null && since_reset >= release_edge && queue.size() > 0)
        if ((data_phase == null || queue[0].pipelined) && $realtime >= queue[0].not_before)
          address_phase = queue.pop_front();
      if (address_phase != null) begin
        hsel = address_phase.sel;
        htrans = address_phase.trans;
        haddr = address_phase.addr;
        hwrite = address_phase.write;
        hsize = address_phase.size;
      end else begin
        drive_idle();
      end
      hwdata = data_phase != null ? data_phase.wdata : noise[63:32];
    endfunction

    function bit idle();
      return queue.size() == 0 && address_phase == null && data_phase == null;
    endfunction
  endclass

endpackage
