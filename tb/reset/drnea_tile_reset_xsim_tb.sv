`timescale 1ns/1ps

module drnea_tile_reset_xsim_tb;
  import drnea_pkg::*;

  localparam realtime CLK_PERIOD = 1.0;
  localparam realtime DRIVE_SKEW = 0.05;
  // the pin's minimum; the top's synchronizer and reset register only lengthen what the tile sees
  localparam int RST_CLK_CYCLES = 16;
  localparam int IDLE_CYCLES = 100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clk_en = 1'b1;
  logic [3:0] tile_id = 4'd0;
  logic [LANES-1:0] bc_valid = '0;
  logic [LANES*24-1:0] bc_coef = 'x;
  logic [LANES*2-1:0] bc_src_kind = 'x;
  logic [LANES*3-1:0] bc_src_vec = 'x;
  logic [LANES*3-1:0] bc_src_elem = 'x;
  logic [LANES-1:0] bc_first = 'x;
  logic [LANES*2-1:0] bc_wb_kind = 'x;
  logic [LANES*3-1:0] bc_wb_vec = 'x;
  logic [LANES*3-1:0] bc_wb_elem = 'x;
  logic [LANES-1:0] bc_cond = 'x;
  logic [4:0] bc_link = 'x;
  logic [4:0] bc_col0 = 'x;
  logic bc_pass_start = 1'b0;
  logic fin_valid = 1'b0;
  logic [23:0] fin_data = 'x;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = '0;
  wire [23:0] fout_data;
  wire [23:0] res_q;
  wire [23:0] res_qd;
  wire res_sat;
  wire res_ovf;
  wire [1:0] scan_out;

  drnea_tile dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;

  int errors = 0;
  int reset_cycles = RST_CLK_CYCLES;
  int unknown_cycles = 0;
  int edges = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("reset xsim: FAIL at %0.2f ns, %s", $realtime, text);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      edges++;
    end
  end

  // The port and status registers are one stage behind rst_n, so the flags are checked from the
  // second edge after the release. Idle means no sticky flag set; data stays unknown.
  always @(negedge clk) begin
    if (rst_n && edges >= 2) begin
      if ($isunknown({res_sat, res_ovf})) begin
        unknown_cycles++;
        fail($sformatf("edge %0d after release: res_sat %b res_ovf %b", edges, res_sat, res_ovf));
      end else if ({res_sat, res_ovf} != 2'b00) begin
        fail($sformatf("edge %0d after release: a flag is high while idle", edges));
      end
    end
  end

  initial begin
    // +reset_cycles=N shortens or lengthens the compute reset, to probe its margin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));

    // before the first edge the flags must still be unknown, or the flops did not start from X
    #(CLK_PERIOD / 4);
    if (!$isunknown({res_sat, res_ovf})) begin
      fail("the flags are known before the first clock edge, so the flops did not start unknown");
    end

    repeat (reset_cycles) @(posedge clk);
    #(DRIVE_SKEW);
    rst_n = 1'b1;
    $display("reset xsim: rst_n released after %0d clk cycles", reset_cycles);

    // first with the tile enabled, then with its root gate closed
    repeat (IDLE_CYCLES / 2) @(posedge clk);
    #(DRIVE_SKEW);
    clk_en = 1'b0;
    repeat (IDLE_CYCLES / 2) @(posedge clk);

    $display("FIGURE reset_unknown_cycles %0d", unknown_cycles);
    if (errors == 0) begin
      $display("reset xsim: PASS, %0d clk edges after the release", edges);
    end else begin
      $error("reset xsim: %0d failures", errors);
    end
    $finish;
  end

endmodule
