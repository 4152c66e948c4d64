`timescale 1ns/10ps

module scan_shift_tb;

  localparam int PATTERN = 64;
`ifdef TOP_LEVEL
  localparam int CHAINS = 40;
  localparam string LEVEL = "zorilla_rsp";
`else
  localparam int CHAINS = 8;
  localparam string LEVEL = "collector_bank";
`endif

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;

  // shift mode: both clocks from the tester in one phase at 10 ns
  always #5 clk = ~clk;

`ifdef TOP_LEVEL
  zorilla_rsp dut (
    .clk(clk),
    .hclk(clk),
    .rst_n(1'b1),
    .hresetn(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  collector_bank dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int    length   [CHAINS];
  bit    inverted [CHAINS];
  string clock    [CHAINS];
  bit    known    [CHAINS];
  bit    sent     [CHAINS][$];
  int    errors   [CHAINS];
  int    matched  [CHAINS];

  // chain table from the database
  initial begin
    string path;
    int    file;
    int    bit_index;
    int    chain_length;
    int    inversion;
    string chain_clock;
    int    longest;
    int    failed;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "FAIL scan shift %s: no +chains=FILE", LEVEL);
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "FAIL scan shift %s: cannot read %s", LEVEL, path);
    while ($fscanf(file, "%d %d %d %s\n", bit_index, chain_length, inversion, chain_clock) == 4) begin
      if (bit_index < 0 || bit_index >= CHAINS) $fatal(1, "FAIL scan shift %s: chain %0d out of range", LEVEL, bit_index);
      length[bit_index] = chain_length;
      inverted[bit_index] = inversion[0];
      clock[bit_index] = chain_clock;
      known[bit_index] = 1'b1;
    end
    $fclose(file);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!known[chain]) $fatal(1, "FAIL scan shift %s: chain %0d missing from %s", LEVEL, chain, path);
      if (length[chain] < 1) $fatal(1, "FAIL scan shift %s: chain %0d has no flops", LEVEL, chain);
      if (length[chain] > longest) longest = length[chain];
    end

    // shift: drive on the falling edge, look at the output before the next rising one
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int shifted;
        shifted = cycle - length[chain];
        if (shifted == -1 && scan_out[chain] !== 1'bx) begin
          errors[chain]++;
          if (errors[chain] == 1) $display("chain %0d: output %b after %0d shifts, before its first bit can arrive", chain, scan_out[chain], cycle);
        end
        if (shifted >= 0 && shifted < PATTERN) begin
          if (scan_out[chain] === (sent[chain][shifted] ^ inverted[chain])) begin
            matched[chain]++;
          end else begin
            errors[chain]++;
            if (errors[chain] == 1) $display("chain %0d: bit %0d came out as %b, expected %b", chain, shifted, scan_out[chain], sent[chain][shifted] ^ inverted[chain]);
          end
        end
        sent[chain].push_back(1'($urandom));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || matched[chain] != PATTERN) failed++;
      $display("chain %0d on %s: %0d flops, %s, %0d of %0d bits %s", chain, clock[chain], length[chain],
               inverted[chain] ? "inverting" : "not inverting", matched[chain], PATTERN,
               errors[chain] == 0 && matched[chain] == PATTERN ? "delivered" : "WRONG");
    end
    if (failed != 0) begin
      $display("FAIL scan shift %s: %0d of %0d chains did not deliver the pattern", LEVEL, failed, CHAINS);
      $fatal(1, "scan chains broken");
    end
    $display("PASS scan shift %s: %0d chains delivered %0d bits each, longest %0d flops", LEVEL, CHAINS, PATTERN, longest);
    $finish;
  end

endmodule
