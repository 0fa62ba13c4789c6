// Flushes a pseudo-random pattern through every scan chain of the routed top, the tiles' chains
// included, and compares scan_out with scan_in as many cycles earlier as the chain has flops.
module drnea_scan_tb;

  localparam int CHAINS = 9;
  localparam int PERIOD_NS = 10;

  logic              clk;
  logic              rst_n;
  logic              cfg_rst_n;
  logic              scan_en;
  logic              scan_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Both clocks run in phase at the shift frequency. Chains 0 to 7 are on clk and chain 8 on
  // cfg_clk, so no chain crosses between them.
  /* verilator lint_off PINMISSING */
  drnea dut (
    .clk       (clk),
    .cfg_clk   (clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .in_valid  (1'b0),
    .in_data   (128'b0),
    .out_ready (1'b0),
    .cfg_req   (1'b0),
    .cfg_we    (1'b0),
    .cfg_addr  (16'b0),
    .cfg_wdata (32'b0),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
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

  // Every shifted word is kept whole in one queue. Verilator 5.046 lets an unrolled loop push into
  // a shared copy of an array of queues, and it also loses a $value$plusargs result written
  // straight into an array element, so neither is used here.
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

    // scan_mode hands the reset pins straight to the synchronizers' outputs, held inactive here
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    scan_mode = 1'b1;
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
