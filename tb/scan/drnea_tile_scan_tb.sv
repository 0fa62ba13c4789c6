// Flushes a pseudo-random pattern through both scan chains of the routed tile and compares
// scan_out with scan_in as many cycles earlier as the chain has flops.
module drnea_tile_scan_tb;

  localparam int CHAINS = 2;
  localparam int PERIOD_NS = 10;

  logic       clk;
  logic       rst_n;
  logic       clk_en;
  logic       scan_en;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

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

  int chain_length [CHAINS];
  int cycles;
  int errors [CHAINS];
  int compared [CHAINS];
  logic [31:0] lfsr [CHAINS];
  logic history [CHAINS][$];

  function automatic logic [31:0] lfsr_next(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), chain_length[chain]) || chain_length[chain] < 1) begin
        $fatal(1, "scan shift: no length for chain %0d (+chain%0d=N)", chain, chain);
      end
      lfsr[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
      errors[chain] = 0;
      compared[chain] = 0;
    end
    cycles = 2 * (chain_length[0] > chain_length[1] ? chain_length[0] : chain_length[1]) + 64;

    rst_n = 1'b1;
    clk_en = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== history[chain][cycle - chain_length[chain]]) begin
            if (errors[chain] < 5) begin
              $display("scan shift: chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], history[chain][cycle - chain_length[chain]]);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = lfsr[chain][0];
        history[chain].push_back(lfsr[chain][0]);
        lfsr[chain] = lfsr_next(lfsr[chain]);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, %0d flops, %0d bits compared, %0d mismatches", chain,
               chain_length[chain], compared[chain], errors[chain]);
    end
    if (errors[0] + errors[1] > 0 || compared[0] == 0 || compared[1] == 0) begin
      $fatal(1, "scan shift: FAIL");
    end
    $display("scan shift: PASS");
    $finish;
  end

endmodule
