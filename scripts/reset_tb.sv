`timescale 1ns/10ps

module reset_tb;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   unknown = 0;
  int   samples = 0;
  bit   released = 1'b0;
  string view = "RTL";

  always #0.625 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

`ifdef TOP_LEVEL
  localparam string LEVEL = "zorilla_rsp";
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  wire         hreadyout;
  wire         hresp;
  wire         dir_ready;
  wire         upd_ready;
  wire         rsp0_credit;
  wire         rsp1_credit;
  wire         cmp_valid;
  wire  [31:0] hrdata;
  int          reads = 0;
  logic [11:0] addresses [2] = '{12'h000, 12'h01C};

  initial begin
    #0.3;
    forever #2.5 hclk = ~hclk;
  end

  zorilla_rsp dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .dir_valid(1'b0),
    .dir_ready(dir_ready),
    .dir_tid('0),
    .dir_addr('0),
    .dir_requester('0),
    .dir_sharers('0),
    .dir_owner_valid(1'b0),
    .dir_owner('0),
    .dir_late(1'b0),
    .upd_valid(1'b0),
    .upd_ready(upd_ready),
    .upd_tid('0),
    .upd_add('0),
    .upd_last(1'b0),
    .rsp0_valid(1'b0),
    .rsp0_header('0),
    .rsp0_data('0),
    .rsp0_credit(rsp0_credit),
    .rsp1_valid(1'b0),
    .rsp1_header('0),
    .rsp1_data('0),
    .rsp1_credit(rsp1_credit),
    .cmp_valid(cmp_valid),
    .cmp_flit(),
    .cmp_credit(1'b0),
    .pass_in('0),
    .pass_out(),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hwdata('0),
    .hready(1'b1),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out()
  );

  wire [6:0] control = {dir_ready, upd_ready, rsp0_credit, rsp1_credit, cmp_valid, hreadyout, hresp};
  string names [7] = '{"dir_ready", "upd_ready", "rsp0_credit", "rsp1_credit", "cmp_valid", "hreadyout", "hresp"};

  // after both resets, a read of ID and one of LIVE, which crosses to the core
  initial begin
    repeat (RESET_CYCLES) @(posedge hclk);
    hresetn <= 1'b1;
    wait (released);
    repeat (8) @(posedge hclk);
    foreach (addresses[index]) begin
      hsel <= 1'b1;
      htrans <= 2'b10;
      haddr <= addresses[index];
      @(posedge hclk);
      hsel <= 1'b0;
      htrans <= 2'b00;
      for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
        @(posedge hclk);
        if (hreadyout === 1'b1) break;
      end
      if (hreadyout === 1'b1) reads++;
    end
  end
`else
  localparam string LEVEL = "collector_bank";
  wire        dir_credit;
  wire        cmp_valid;
  wire  [6:0] sts_live;
  wire        sts_unknown;
  wire        sts_duplicate;
  wire        sts_owner;

  collector_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(),
    .dir_valid(1'b0),
    .dir_tid('0),
    .dir_addr('0),
    .dir_requester('0),
    .dir_sharers('0),
    .dir_owner_valid(1'b0),
    .dir_owner('0),
    .dir_late(1'b0),
    .dir_credit(dir_credit),
    .upd_valid(1'b0),
    .upd_tid('0),
    .upd_add('0),
    .upd_last(1'b0),
    .rsp_valid(1'b0),
    .rsp_tid('0),
    .rsp_agent('0),
    .rsp_data_kind(1'b0),
    .rsp_beat(1'b0),
    .rsp_dirty(1'b0),
    .rsp_shared(1'b0),
    .rsp_error('0),
    .rsp_trace(1'b0),
    .rsp_data('0),
    .cmp_valid(cmp_valid),
    .cmp_data_kind(),
    .cmp_tid(),
    .cmp_requester(),
    .cmp_acked(),
    .cmp_dirty(),
    .cmp_shared(),
    .cmp_error(),
    .cmp_trace(),
    .cmp_data(),
    .cmp_credit(1'b0),
    .cfg_hold(1'b0),
    .sts_live(sts_live),
    .sts_unknown(sts_unknown),
    .sts_duplicate(sts_duplicate),
    .sts_owner(sts_owner)
  );

  wire [11:0] control = {dir_credit, cmp_valid, sts_live, sts_unknown, sts_duplicate, sts_owner};
  string names [12] = '{"dir_credit", "cmp_valid", "sts_live[6]", "sts_live[5]", "sts_live[4]", "sts_live[3]",
                        "sts_live[2]", "sts_live[1]", "sts_live[0]", "sts_unknown", "sts_duplicate", "sts_owner"};
`endif

  // core reset, then every control output known at each falling edge of clk
  initial begin
    void'($value$plusargs("view=%s", view));
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    released = 1'b1;
    repeat (RUN_CYCLES) begin
      @(negedge clk);
      samples++;
      foreach (control[index]) begin
        if ($isunknown(control[index])) begin
          if (unknown < 10) $display("cycle %0d after reset: %s is %b", cycle - RESET_CYCLES, names[index], control[index]);
          unknown++;
        end
      end
    end
`ifdef TOP_LEVEL
    if (reads != 2) begin
      $display("FAIL reset %s %s: %0d of 2 register reads ended", LEVEL, view, reads);
      $fatal(1, "register reads did not end");
    end
`endif
    if (unknown != 0) begin
      $display("FAIL reset %s %s: %0d unknown values on %0d control outputs in %0d cycles after reset", LEVEL, view, unknown, $bits(control), samples);
      $fatal(1, "control outputs unknown after reset");
    end
`ifdef TOP_LEVEL
    $display("register reads of ID and LIVE ended: %0d", reads);
`endif
    $display("PASS reset %s %s: %0d control outputs known in all %0d cycles after reset", LEVEL, view, $bits(control), samples);
    $finish;
  end

endmodule
