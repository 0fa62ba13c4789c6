`timescale 1ns/1ps

module drnea_reset_xsim_tb;

  localparam realtime CLK_PERIOD = 1.0;
  localparam realtime CFG_PERIOD = 5.0;
  localparam realtime CFG_PHASE = 1.37;
  localparam realtime DRIVE_SKEW = 0.05;
  localparam int RST_CLK_CYCLES = 16;
  localparam int RST_CFG_CYCLES = 4;
  localparam int IDLE_CYCLES = 200;
  localparam int TILES = 12;
  localparam logic [31:0] ID_VALUE = 32'h44524E41;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [127:0] in_data = 'x;
  logic out_ready = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'bx;
  logic [15:0] cfg_addr = 'x;
  logic [31:0] cfg_wdata = 'x;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  wire in_ready;
  wire out_valid;
  wire [127:0] out_data;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [8:0] scan_out;

  drnea dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(CFG_PHASE);
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // tile flags, read at the tiles' ports
  logic [2*TILES-1:0] tile_flags;

  assign tile_flags = {
    dut.u_tile_0.res_sat, dut.u_tile_0.res_ovf,
    dut.u_tile_1.res_sat, dut.u_tile_1.res_ovf,
    dut.u_tile_2.res_sat, dut.u_tile_2.res_ovf,
    dut.u_tile_3.res_sat, dut.u_tile_3.res_ovf,
    dut.u_tile_4.res_sat, dut.u_tile_4.res_ovf,
    dut.u_tile_5.res_sat, dut.u_tile_5.res_ovf,
    dut.u_tile_6.res_sat, dut.u_tile_6.res_ovf,
    dut.u_tile_7.res_sat, dut.u_tile_7.res_ovf,
    dut.u_tile_8.res_sat, dut.u_tile_8.res_ovf,
    dut.u_tile_9.res_sat, dut.u_tile_9.res_ovf,
    dut.u_tile_10.res_sat, dut.u_tile_10.res_ovf,
    dut.u_tile_11.res_sat, dut.u_tile_11.res_ovf
  };

  int errors = 0;
  int reset_cycles = RST_CLK_CYCLES;
  int unknown_cycles = 0;
  int first_ready = -1;
  int edges = 0;
  int waited = 0;
  bit released = 1'b0;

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

  // In reset the stream handshakes and the acknowledge are forced low by the raw pins, from the first
  // instant. Once both resets are released every control output must be known in every cycle.
  always @(negedge clk) begin
    if (!rst_n && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
      fail($sformatf("in reset: in_ready %b out_valid %b", in_ready, out_valid));
    end
    if ((!rst_n || !cfg_rst_n) && cfg_ack !== 1'b0) begin
      fail($sformatf("in reset: cfg_ack %b", cfg_ack));
    end
    if (released) begin
      if ($isunknown({in_ready, out_valid, cfg_ack, tile_flags})) begin
        unknown_cycles++;
        fail($sformatf("edge %0d after release: in_ready %b out_valid %b cfg_ack %b tile flags %b",
                       edges, in_ready, out_valid, cfg_ack, tile_flags));
      end else if (out_valid) begin
        fail($sformatf("edge %0d after release: out_valid high with no pass", edges));
      end
    end
    if (rst_n && in_ready === 1'b1 && first_ready < 0) begin
      first_ready = edges;
    end
  end

  initial begin
    // +reset_cycles=N shortens or lengthens the compute reset, to probe its margin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));

    // from unknown flops, with both resets low and both clocks running; before the first edge the
    // tiles' flags must still be unknown, or the flops did not start from X
    #(CLK_PERIOD / 4);
    if (!$isunknown(tile_flags)) begin
      fail("the tile flags are known before the first clock edge, so the flops did not start unknown");
    end
    fork
      begin
        repeat (reset_cycles) @(posedge clk);
        #(DRIVE_SKEW);
        rst_n = 1'b1;
      end
      begin
        repeat (RST_CFG_CYCLES) @(posedge cfg_clk);
        #(DRIVE_SKEW);
        cfg_rst_n = 1'b1;
      end
    join
    released = 1'b1;
    $display("reset xsim: rst_n released after %0d clk cycles, cfg_rst_n after %0d cfg_clk cycles",
             reset_cycles, RST_CFG_CYCLES);

    // idle inputs, then one read of the identifier to see the register port answer
    repeat (IDLE_CYCLES) @(posedge clk);
    if (first_ready < 0) begin
      fail("in_ready never rose after the reset");
    end else if (first_ready < 4) begin
      fail($sformatf("in_ready rose after %0d clk edges, before the fourth", first_ready));
    end
    @(posedge cfg_clk);
    #(DRIVE_SKEW);
    cfg_req = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = 16'h0000;
    while (cfg_ack !== 1'b1 && waited < 20) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (cfg_ack !== 1'b1) begin
      fail("no cfg_ack within 20 cfg_clk cycles of a read request");
    end else if (cfg_rdata !== ID_VALUE) begin
      fail($sformatf("ID read %h, expected %h", cfg_rdata, ID_VALUE));
    end
    #(DRIVE_SKEW);
    cfg_req = 1'b0;
    cfg_we = 1'bx;
    cfg_addr = 'x;
    repeat (3) @(posedge cfg_clk);

    $display("FIGURE reset_unknown_cycles %0d", unknown_cycles);
    $display("FIGURE reset_in_ready_edge %0d", first_ready);
    if (errors == 0) begin
      $display("reset xsim: PASS, %0d clk edges after the release", edges);
    end else begin
      $error("reset xsim: %0d failures", errors);
    end
    $finish;
  end

endmodule
