// Flushes a pseudo-random pattern through both scan chains of the routed tile and compares
// scan_out with scan_in as many cycles earlier as the chain has flops.
module drnea_tile_scan_tb;

  localparam int CHAINS = 2;
  localparam int PERIOD_NS = 10;

  logic              clk;
  logic              rst_n;
  logic              clk_en;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  /* verilator lint_off PINMISSING */
  drnea_tile dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .clk_en   (clk_en),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
  /* verilator lint_on PINMISSING */

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  int                chain_length [CHAINS];
  int                length;
  int                longest;
  int                cycles;
  int                errors [CHAINS];
  int                compared [CHAINS];
  int                failed;
  logic [31:0]       lfsr [CHAINS];
  logic [CHAINS-1:0] pattern;
  logic [CHAINS-1:0] expected;

  // one queue of whole words, as in the top's bench, because Verilator 5.046 mishandles an array
  // of queues and a $value$plusargs result written into an array element
  logic [CHAINS-1:0] sent [$];

  function automatic logic [31:0] lfsr_next(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length) || length < 1) begin
        $fatal(1, "scan shift: no length for chain %0d (+chain%0d=N)", chain, chain);
      end
      chain_length[chain] = length;
      if (length > longest) longest = length;
      lfsr[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
      errors[chain] = 0;
      compared[chain] = 0;
    end
    cycles = 2 * longest + 64;

    rst_n = 1'b1;
    clk_en = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length[chain]) begin
          expected = sent[cycle - chain_length[chain]];
          compared[chain]++;
          if (scan_out[chain] !== expected[chain]) begin
            if (errors[chain] < 5) begin
              $display("scan shift: chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected[chain]);
            end
            errors[chain]++;
          end
        end
        pattern[chain] = lfsr[chain][0];
        lfsr[chain] = lfsr_next(lfsr[chain]);
      end
      scan_in = pattern;
      sent.push_back(pattern);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, %0d flops, %0d bits compared, %0d mismatches", chain,
               chain_length[chain], compared[chain], errors[chain]);
      if (errors[chain] > 0 || compared[chain] != cycles - chain_length[chain]) failed++;
    end
    if (sent.size() != cycles) begin
      $fatal(1, "scan shift: %0d words kept for %0d cycles", sent.size(), cycles);
    end
    if (failed > 0) begin
      $fatal(1, "scan shift: FAIL");
    end
    $display("scan shift: PASS");
    $finish;
  end

endmodule
