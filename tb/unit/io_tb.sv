`timescale 1ps / 1ps

module io_tb;

  localparam int CLK_PERIOD = 1000;
  localparam int CFG_PERIOD = 5030;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  // Every cfg_clk half period used here ends in 5 ps, so cfg_clk rises only at
  // times ending in 5 ps and never on a clk edge.
  int cfg_half = CFG_PERIOD / 2;

  always #(cfg_half) cfg_clk = ~cfg_clk;

  int checks = 0;
  int errors = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // resets
  logic rst_n_sync;
  logic cfg_rst_n_sync;

  drnea_reset_sync u_rst_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .scan_mode   (1'b0),
    .rst_n_sync  (rst_n_sync)
  );

  drnea_reset_sync u_cfg_rst_sync (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .scan_mode   (1'b0),
    .rst_n_sync  (cfg_rst_n_sync)
  );

  // register port
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [143:0] table0;
  logic [143:0] table1;
  logic [1:0]   table_valid;
  logic [71:0]  base_acc;
  logic [1:0]   tb_in_use = '0;
  logic         ev_bad_tb = 1'b0;
  logic         ev_refused = 1'b0;
  logic         ev_pass_tb = 1'b0;
  logic         ev_bad_message;
  logic         ev_pass_sent;
  logic         load_waiting;
  logic         q_valid;
  logic [1:0]   ctx_pending;
  logic         out_busy;
  logic [1:0]   out_ctx_in_use;

  drnea_cfg u_cfg (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n_sync (cfg_rst_n_sync),
    .cfg_rst_n_clear (cfg_rst_n),
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .table0         (table0),
    .table1         (table1),
    .table_valid    (table_valid),
    .base_acc       (base_acc),
    .ctx_in_use     (tb_in_use | ctx_pending | out_ctx_in_use),
    .status_bits    ({load_waiting, out_busy, q_valid, 1'b0}),
    .ev_bad_message (ev_bad_message || ev_bad_tb),
    .ev_refused     (ev_refused),
    .ev_pass_sent   (ev_pass_sent || ev_pass_tb)
  );

  // clock gate of the register file, open exactly while a transfer is out of IDLE
  gate_watch #(.NAME("u_cfg.u_table_gate")) table_watch (
    .clk       (clk),
    .rst_n     (u_cfg.rst_n),
    .scan_en   (scan_en),
    .enable    (u_cfg.u_table_gate.enable),
    .source    (u_cfg.transfer),
    .gated_clk (u_cfg.u_table_gate.gated_clk),
    .value     ({table0, table1, table_valid, base_acc})
  );

  bit reset_edge_seen = 1'b0;

  always @(posedge clk) begin
    if (reset_edge_seen)
      check(u_cfg.transfer == (u_cfg.state != u_cfg.IDLE), "transfer differs from a handshake state out of IDLE");
    if (!u_cfg.rst_n)
      reset_edge_seen = 1'b1;
  end

  // input stream
  logic         in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic         in_ready;
  logic         q_ctx;
  logic [4:0]   q_links;
  logic [4:0]   q_col0;
  logic [3:0]   q_ncols;
  logic [15:0]  q_tag;
  logic         q_take = 1'b0;
  logic [1:0]   other_in_use = '0;
  logic         lm_wr_en;
  logic         lm_wr_ctx;
  logic [7:0]   lm_wr_addr;
  logic [63:0]  lm_wr_data;

  drnea_stream_in u_stream_in (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .rst_n_clear      (rst_n),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_ready         (in_ready),
    .q_valid          (q_valid),
    .q_ctx            (q_ctx),
    .q_links          (q_links),
    .q_col0           (q_col0),
    .q_ncols          (q_ncols),
    .q_tag            (q_tag),
    .q_take           (q_take),
    .ctx_in_use_other (other_in_use),
    .ctx_pending      (ctx_pending),
    .lm_wr_en         (lm_wr_en),
    .lm_wr_ctx        (lm_wr_ctx),
    .lm_wr_addr       (lm_wr_addr),
    .lm_wr_data       (lm_wr_data),
    .ev_bad_message   (ev_bad_message),
    .load_waiting     (load_waiting)
  );

  // link memories behind the input stream
  logic [63:0] link_rd [2];

  drnea_sram_sp256x64 u_link_mem_0 (
    .clk  (clk),
    .ce   (lm_wr_en && !lm_wr_ctx),
    .we   (1'b1),
    .addr (lm_wr_addr),
    .wd   (lm_wr_data),
    .rd   (link_rd[0])
  );

  drnea_sram_sp256x64 u_link_mem_1 (
    .clk  (clk),
    .ce   (lm_wr_en && lm_wr_ctx),
    .we   (1'b1),
    .addr (lm_wr_addr),
    .wd   (lm_wr_data),
    .rd   (link_rd[1])
  );

  // output stream and result memories
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [127:0] out_data;
  logic         done_valid = 1'b0;
  logic         done_ctx = 1'b0;
  logic [4:0]   done_links = '0;
  logic [4:0]   done_col0 = '0;
  logic [3:0]   done_ncols = '0;
  logic [2:0]   done_reason = '0;
  logic         done_ovf = 1'b0;
  logic         done_sat = 1'b0;
  logic [15:0]  done_tag = '0;
  logic         done_ready;
  logic         rm_rd_en [2];
  logic [6:0]   rm_rd_addr [2];
  logic [63:0]  rm_rd_data [2];
  logic         rm_wr_en = 1'b0;
  logic [6:0]   rm_wr_addr = '0;
  logic [63:0]  rm_wr_data [2];

  drnea_stream_out u_stream_out (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .rst_n_clear  (rst_n),
    .out_ready    (out_ready),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .done_valid   (done_valid),
    .done_ctx     (done_ctx),
    .done_links   (done_links),
    .done_col0    (done_col0),
    .done_ncols   (done_ncols),
    .done_reason  (done_reason),
    .done_ovf     (done_ovf),
    .done_sat     (done_sat),
    .done_tag     (done_tag),
    .done_ready   (done_ready),
    .busy         (out_busy),
    .ctx_in_use   (out_ctx_in_use),
    .rm0_rd_en    (rm_rd_en[0]),
    .rm0_rd_addr  (rm_rd_addr[0]),
    .rm0_rd_data  (rm_rd_data[0]),
    .rm1_rd_en    (rm_rd_en[1]),
    .rm1_rd_addr  (rm_rd_addr[1]),
    .rm1_rd_data  (rm_rd_data[1]),
    .ev_pass_sent (ev_pass_sent)
  );

  drnea_rf_1r1w128x64 u_res_mem_0 (
    .clk     (clk),
    .rd_en   (rm_rd_en[0]),
    .rd_addr (rm_rd_addr[0]),
    .rd_data (rm_rd_data[0]),
    .wr_en   (rm_wr_en),
    .wr_addr (rm_wr_addr),
    .wr_data (rm_wr_data[0]),
    .wr_mask ('1)
  );

  drnea_rf_1r1w128x64 u_res_mem_1 (
    .clk     (clk),
    .rd_en   (rm_rd_en[1]),
    .rd_addr (rm_rd_addr[1]),
    .rd_data (rm_rd_data[1]),
    .wr_en   (rm_wr_en),
    .wr_addr (rm_wr_addr),
    .wr_data (rm_wr_data[1]),
    .wr_mask ('1)
  );

  // monitors
  int          bad_events = 0;
  int          pass_events = 0;
  int          result_reads = 0;
  int          cfg_writes = 0;
  logic [63:0] link_shadow [2][256];
  logic [1:0]  link_written [2][256];
  bit          out_hold = 1'b0;
  logic [127:0] out_last;
  logic [127:0] out_beats [$];
  longint       out_cycles [$];
  longint       cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (ev_bad_message) bad_events++;
    if (ev_pass_sent) pass_events++;
    if (rm_rd_en[0]) result_reads++;
    if (u_cfg.write) cfg_writes++;
    if (lm_wr_en) begin
      link_shadow[lm_wr_ctx][lm_wr_addr] <= lm_wr_data;
      link_written[lm_wr_ctx][lm_wr_addr] <= link_written[lm_wr_ctx][lm_wr_addr] + 2'd1;
    end
    if (rst_n_sync) begin
      if (out_hold) begin
        check(out_valid, "out_valid fell without a transfer");
        check(out_data == out_last, "out_data changed under back-pressure");
      end
      out_hold <= out_valid && !out_ready;
      out_last <= out_data;
      if (out_valid && out_ready) begin
        out_beats.push_back(out_data);
        out_cycles.push_back(cycle);
      end
    end else begin
      out_hold <= 1'b0;
    end
  end

  // register port host
  task automatic cfg_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    time started;
    int  wait_cycles;
    @(posedge cfg_clk);
    #200;
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    started = $time;
    wait_cycles = 0;
    do begin
      @(posedge cfg_clk);
      #200;
      wait_cycles++;
    end while (!cfg_ack && wait_cycles < 40);
    check(cfg_ack, $sformatf("no acknowledge for 0x%04h", addr));
    check($time - started <= 4 * CFG_PERIOD + 4 * CLK_PERIOD + 200,
          $sformatf("acknowledge of 0x%04h took %0t", addr, $time - started));
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    wait_cycles = 0;
    do begin
      @(posedge cfg_clk);
      #200;
      wait_cycles++;
    end while (cfg_ack && wait_cycles < 40);
    check(!cfg_ack, "acknowledge stuck high");
  endtask

  task automatic cfg_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    cfg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic cfg_expect(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    cfg_access(1'b0, addr, '0, value);
    check(value == expected, $sformatf("read 0x%04h gave 0x%08h, expected 0x%08h", addr, value, expected));
  endtask

  // Transfer time from cfg_req to cfg_ack over the phases of the two clocks,
  // with cfg_clk switched to the given period. The request rises 1 ps after a
  // cfg_clk edge, the longest wait for its first sampling edge.
  task automatic cfg_sweep(input int period, input int count);
    time raised;
    time latency;
    time shortest;
    time longest;
    int  waited;
    @(posedge cfg_clk);
    cfg_half = period / 2;
    shortest = 0;
    longest = 0;
    repeat (count) begin
      @(posedge cfg_clk);
      #1;
      cfg_req = 1'b1;
      cfg_we = 1'b0;
      cfg_addr = 16'h0000;
      raised = $time;
      latency = 0;
      waited = 0;
      do begin
        @(posedge cfg_clk);
        latency = $time - raised;
        #1;
        waited++;
      end while (!cfg_ack && waited < 40);
      check(cfg_ack && cfg_rdata == 32'h4452_4E41, $sformatf("sweep read, cfg_clk period %0d ps", period));
      if (shortest == 0 || latency < shortest) shortest = latency;
      if (latency > longest) longest = latency;
      cfg_req = 1'b0;
      waited = 0;
      while (cfg_ack && waited < 40) begin
        @(posedge cfg_clk);
        #1;
        waited++;
      end
      check(!cfg_ack, "sweep acknowledge stuck high");
    end
    $display("io_tb: cfg transfer with cfg_clk period %0d ps: %0d to %0d ps over %0d requests, limit %0d ps",
             period, shortest, longest, count, 4 * period + 4 * CLK_PERIOD);
    check(longest <= time'(4 * period + 4 * CLK_PERIOD),
          $sformatf("transfer took %0d ps with cfg_clk period %0d ps", longest, period));
    @(posedge cfg_clk);
    cfg_half = CFG_PERIOD / 2;
  endtask

  // input stream host
  task automatic send_beat(input logic [127:0] beat);
    @(negedge clk);
    in_valid = 1'b1;
    in_data = beat;
    while (!in_ready) @(negedge clk);
    @(posedge clk);
    #100;
    in_valid = 1'b0;
    in_data = 'x;
  endtask

  function automatic logic [127:0] load_header(input bit ctx, input logic [7:0] first, input logic [7:0] count);
    logic [127:0] header;
    header = '0;
    header[127:124] = 4'd1;
    header[120] = ctx;
    header[111:104] = first;
    header[103:96] = count;
    header[95:64] = 32'hFFFF_FFFF;
    return header;
  endfunction

  function automatic logic [127:0] pass_header(input bit ctx, input logic [4:0] links, input logic [4:0] col0,
                                               input logic [3:0] ncols, input logic [15:0] tag);
    logic [127:0] header;
    header = '1;
    header[127:124] = 4'd2;
    header[120] = ctx;
    header[116:112] = links;
    header[108:104] = col0;
    header[99:96] = ncols;
    header[15:0] = tag;
    return header;
  endfunction

  function automatic logic [63:0] word_value(input bit ctx, input int index);
    return {8'hA5, 7'd0, ctx, 16'(index), 32'hC0DE_0000 + 32'(index)};
  endfunction

  task automatic load(input bit ctx, input int first, input int count);
    int words;
    words = (count == 0) ? 1 : count;
    send_beat(load_header(ctx, 8'(first), 8'(count)));
    for (int k = 0; k < (words + 1) / 2; k++) begin
      send_beat({word_value(ctx, 2 * k + 1), word_value(ctx, 2 * k)});
    end
  endtask

  task automatic check_load(input bit ctx, input int first, input int count);
    int words;
    words = (count == 0) ? 1 : count;
    repeat (4) @(posedge clk);
    for (int w = 0; w < words; w++) begin
      check(link_shadow[ctx][(first + w) % 256] == word_value(ctx, w),
            $sformatf("link word %0d of context %0d", (first + w) % 256, ctx));
    end
  endtask

  // output stream host
  function automatic logic [63:0] row_word(input int mem, input int addr);
    return {16'hBEEF, 8'(mem), 8'(addr), 32'h1234_0000 + 32'(addr * 3 + mem)};
  endfunction

  task automatic send_done(input bit ctx, input logic [4:0] links, input logic [2:0] reason, input logic [15:0] tag);
    @(negedge clk);
    done_valid = 1'b1;
    done_ctx = ctx;
    done_links = links;
    done_col0 = 5'd3;
    done_ncols = 4'd7;
    done_reason = reason;
    done_ovf = 1'b1;
    done_sat = 1'b0;
    done_tag = tag;
    while (!done_ready) @(negedge clk);
    @(posedge clk);
    #100;
    done_valid = 1'b0;
  endtask

  function automatic logic [127:0] result_header(input bit ctx, input logic [4:0] links,
                                                 input logic [2:0] reason, input logic [15:0] tag);
    logic [127:0] header;
    header = '0;
    header[127:124] = 4'd3;
    header[120] = ctx;
    header[116:112] = links;
    header[108:104] = 5'd3;
    header[99:96] = 4'd7;
    header[50:48] = reason;
    header[41] = 1'b1;
    header[15:0] = tag;
    return header;
  endfunction

  task automatic expect_message(input bit ctx, input logic [4:0] links, input logic [2:0] reason,
                                input logic [15:0] tag);
    int beats;
    int waited;
    logic [127:0] beat;
    beats = (reason == 0) ? 1 + 5 * int'(links) : 1;
    waited = 0;
    while (out_beats.size() < beats && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    check(out_beats.size() >= beats, $sformatf("message %0h: %0d of %0d beats", tag, out_beats.size(), beats));
    if (out_beats.size() >= beats) begin
      if (!pressure) begin
        check(out_cycles[beats - 1] - out_cycles[0] == longint'(beats - 1),
              $sformatf("message %0h not sent a beat a cycle", tag));
      end
      void'(out_cycles.pop_front());
      beat = out_beats.pop_front();
      check(beat == result_header(ctx, links, reason, tag), $sformatf("result header %0h", beat));
      for (int a = 0; a < beats - 1; a++) begin
        void'(out_cycles.pop_front());
        beat = out_beats.pop_front();
        check(beat == {row_word(1, a), row_word(0, a)}, $sformatf("result beat %0d of message %0h", a, tag));
      end
    end
  endtask

  // random back-pressure
  bit pressure = 1'b0;

  always @(negedge clk) begin
    out_ready <= pressure ? 1'($urandom_range(0, 2) != 0) : 1'b1;
  end

  // a single event pulse in the cycle where the register write is performed
  task automatic pulse_in_access(input int which);
    while (u_cfg.state != u_cfg.ACCESS) @(negedge clk);
    if (which == 0) ev_bad_tb = 1'b1;
    else ev_pass_tb = 1'b1;
    @(negedge clk);
    ev_bad_tb = 1'b0;
    ev_pass_tb = 1'b0;
  endtask

  int ready_edges;
  int ack_high_cycles;
  int rd_before;
  int ev_before;
  logic [31:0] rdata;

  initial begin
    // reset release and the first in_ready
    in_valid = 1'b0;
    repeat (20) @(posedge clk);
    #300;
    check(!in_ready && !out_valid, "ports closed in reset");
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    ready_edges = 0;
    while (!in_ready && ready_edges < 20) begin
      @(posedge clk);
      #10;
      ready_edges++;
    end
    check(ready_edges >= 4 && ready_edges <= 5, $sformatf("in_ready rose on edge %0d after reset", ready_edges));
    repeat (2) @(posedge cfg_clk);

    // registers after reset
    cfg_expect(16'h0000, 32'h4452_4E41);
    cfg_expect(16'h0004, 32'h0);
    cfg_expect(16'h0008, 32'h0);
    cfg_expect(16'h000C, 32'h0);
    cfg_expect(16'h0014, 32'h0);

    // writes and reads
    cfg_write(16'h0020, 32'h0080_0000);
    cfg_write(16'h0024, 32'h1200_1234);
    cfg_write(16'h0028, 32'hFFF6_3000);
    cfg_expect(16'h0020, 32'hFF80_0000);
    cfg_expect(16'h0024, 32'h0000_1234);
    cfg_expect(16'h0028, 32'hFFF6_3000);
    check(base_acc == {24'hF63000, 24'h001234, 24'h800000}, "base_acc output");
    cfg_write(16'h0114, 32'hFFFF_FFFF);
    cfg_write(16'h01DC, 32'h0000_0003);
    cfg_write(16'h0160, 32'h0000_0007);
    cfg_write(16'h0002, 32'h0000_0003);
    cfg_expect(16'h0114, 32'h0000_011F);
    cfg_expect(16'h01DC, 32'h0000_0003);
    cfg_expect(16'h0160, 32'h0);
    cfg_expect(16'h0030, 32'h0);
    check(table0[6*5 +: 6] == 6'h3F && table1[6*23 +: 6] == 6'h03, "table outputs");

    // shift mode with no transfer open; the reads below find the tables kept
    @(negedge clk);
    scan_en = 1'b1;
    repeat (12) @(negedge clk);
    scan_en = 1'b0;

    cfg_write(16'h0014, 32'hFFFF_FFFF);
    cfg_expect(16'h0014, 32'h3);

    // busy discard
    tb_in_use = 2'b01;
    cfg_write(16'h0114, 32'h0000_0004);
    cfg_expect(16'h0114, 32'h0000_011F);
    cfg_expect(16'h0008, 32'h1);
    cfg_write(16'h0008, 32'h1);
    cfg_expect(16'h0008, 32'h0);
    // joint 24 does not exist, so a write to it is no busy write
    cfg_write(16'h0160, 32'h0000_0005);
    cfg_expect(16'h0008, 32'h0);
    cfg_write(16'h0014, 32'h0);
    cfg_expect(16'h0014, 32'h1);
    cfg_expect(16'h0008, 32'h1);
    cfg_write(16'h0008, 32'h1);
    cfg_write(16'h0014, 32'h3);
    cfg_expect(16'h0008, 32'h0);
    cfg_write(16'h0180, 32'h0000_0102);
    cfg_expect(16'h0180, 32'h0000_0102);
    cfg_expect(16'h0008, 32'h0);
    tb_in_use = 2'b00;

    // error bits and counters
    @(negedge clk);
    ev_bad_tb = 1'b1;
    ev_refused = 1'b1;
    @(negedge clk);
    ev_refused = 1'b0;
    ev_pass_tb = 1'b1;
    @(negedge clk);
    ev_bad_tb = 1'b0;
    ev_pass_tb = 1'b0;
    cfg_expect(16'h0008, 32'h6);
    cfg_expect(16'h000C, 32'h1);
    cfg_expect(16'h0010, 32'h1);
    cfg_write(16'h0008, 32'h4);
    cfg_expect(16'h0008, 32'h2);
    fork
      cfg_write(16'h0008, 32'h2);
      pulse_in_access(0);
    join
    cfg_expect(16'h0008, 32'h2);
    cfg_write(16'h0008, 32'h7);
    cfg_expect(16'h0008, 32'h0);

    // configuration reset while the host holds its request
    cfg_writes = 0;
    @(posedge cfg_clk);
    #200;
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = 16'h0024;
    cfg_wdata = 32'h0000_0055;
    while (!cfg_ack) @(posedge cfg_clk);
    #300;
    cfg_rst_n = 1'b0;
    #1;
    check(!cfg_ack, "cfg_ack low at once in configuration reset");
    repeat (5) @(posedge cfg_clk);
    #300;
    check(!cfg_ack, "cfg_ack low during configuration reset");
    cfg_rst_n = 1'b1;
    ack_high_cycles = 0;
    while (!cfg_ack && ack_high_cycles < 20) begin
      @(posedge cfg_clk);
      #200;
      ack_high_cycles++;
    end
    check(cfg_ack, "request held through configuration reset acknowledged again");
    cfg_req = 1'b0;
    while (cfg_ack) @(posedge cfg_clk);
    check(cfg_writes == 1, $sformatf("held request performed %0d times", cfg_writes));
    cfg_expect(16'h0024, 32'h0000_0055);
    cfg_expect(16'h0020, 32'hFF80_0000);

    // configuration reset with the request dropped, then a new request at once
    @(posedge cfg_clk);
    #200;
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = 16'h0028;
    cfg_wdata = 32'h0000_0066;
    repeat (2) @(posedge cfg_clk);
    #200;
    cfg_rst_n = 1'b0;
    @(posedge cfg_clk);
    #200;
    cfg_req = 1'b0;
    repeat (4) @(posedge cfg_clk);
    #100;
    cfg_rst_n = 1'b1;
    cfg_expect(16'h0028, 32'h0000_0066);
    cfg_expect(16'h0004, 32'h0);

    // compute reset before the acknowledge: none while low, one after
    @(posedge cfg_clk);
    #200;
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = 16'h0014;
    cfg_wdata = 32'h2;
    @(posedge clk);
    #100;
    rst_n = 1'b0;
    #1;
    check(!in_ready && !out_valid, "stream ports low at once in compute reset");
    ack_high_cycles = 0;
    repeat (30) begin
      @(posedge clk);
      #100;
      if (cfg_ack) ack_high_cycles++;
    end
    check(ack_high_cycles == 0, "acknowledge during compute reset");
    rst_n = 1'b1;
    ack_high_cycles = 0;
    while (!cfg_ack && ack_high_cycles < 40) begin
      @(posedge cfg_clk);
      #200;
      ack_high_cycles++;
    end
    check(cfg_ack, "request acknowledged after compute reset");
    cfg_req = 1'b0;
    while (cfg_ack) @(posedge cfg_clk);
    cfg_expect(16'h0014, 32'h2);
    cfg_expect(16'h0028, 32'h0);
    cfg_expect(16'h0114, 32'h0);

    // compute reset after the acknowledge: cfg_ack falls within three cycles
    @(posedge cfg_clk);
    #200;
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = 16'h0020;
    cfg_wdata = 32'h0000_0077;
    while (!cfg_ack) @(posedge cfg_clk);
    check(base_acc[23:0] == 24'h77, "write in effect before acknowledge");
    #100;
    rst_n = 1'b0;
    ack_high_cycles = 0;
    repeat (6) begin
      @(posedge cfg_clk);
      #1;
      if (cfg_ack) ack_high_cycles++;
    end
    check(ack_high_cycles <= 3, $sformatf("acknowledge held %0d cycles into compute reset", ack_high_cycles));
    cfg_req = 1'b0;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    repeat (6) @(posedge clk);

    // loads
    load(1'b0, 250, 11);
    check_load(1'b0, 250, 11);
    load(1'b1, 7, 0);
    check_load(1'b1, 7, 0);
    load(1'b1, 20, 4);
    check_load(1'b1, 20, 4);
    check(link_written[1][24] == 0 && link_written[1][6] == 0 && link_written[1][8] == 0,
          "words outside a load untouched");
    check(link_written[0][5] == 0 && link_written[0][249] == 0, "odd count writes no extra word");

    // bad message
    send_beat({4'd7, 124'd0});
    send_beat({4'd0, 124'd0});
    repeat (3) @(posedge clk);
    check(bad_events == 2, $sformatf("%0d bad message events", bad_events));
    cfg_expect(16'h0008, 32'h2);

    // pass queue
    send_beat(pass_header(1'b1, 5'd18, 5'd12, 4'd6, 16'hBEAD));
    @(posedge clk);
    #100;
    check(q_valid && q_ctx && q_links == 18 && q_col0 == 12 && q_ncols == 6 && q_tag == 16'hBEAD, "queued pass");
    check(ctx_pending == 2'b10, "pending context");
    cfg_expect(16'h0004, 32'h2);
    fork
      send_beat(pass_header(1'b0, 5'd3, 5'd0, 4'd3, 16'h0002));
      begin
        repeat (10) @(posedge clk);
        #100;
        check(!in_ready, "second pass waits for the queue");
        q_take = 1'b1;
        other_in_use = 2'b10;
        @(posedge clk);
        #100;
        q_take = 1'b0;
      end
    join
    @(posedge clk);
    #100;
    check(q_valid && !q_ctx && q_tag == 16'h0002, "second pass queued");

    // load of a context in use waits
    fork
      load(1'b1, 100, 3);
      begin
        repeat (12) @(posedge clk);
        #100;
        check(load_waiting && in_valid && !in_ready && link_written[1][100] == 0,
              "first data beat held at the port while its context is in use");
        cfg_expect(16'h0004, 32'hA);
        // The context is freed just after an edge, as the output stream's register would free it. Freed
        // later in the cycle, in_ready would rise after the host had looked at it, and the beat would go twice.
        @(posedge clk);
        #100;
        other_in_use = 2'b00;
      end
    join
    check_load(1'b1, 100, 3);
    fork
      load(1'b0, 40, 2);
      begin
        repeat (12) @(posedge clk);
        #100;
        check(load_waiting, "load waits for the queued pass");
        q_take = 1'b1;
        @(posedge clk);
        #100;
        q_take = 1'b0;
      end
    join
    check_load(1'b0, 40, 2);

    // result memories
    for (int a = 0; a < 120; a++) begin
      @(negedge clk);
      rm_wr_en = 1'b1;
      rm_wr_addr = 7'(a);
      rm_wr_data[0] = row_word(0, a);
      rm_wr_data[1] = row_word(1, a);
    end
    @(negedge clk);
    rm_wr_en = 1'b0;

    // result messages
    rd_before = result_reads;
    ev_before = pass_events;
    send_done(1'b1, 5'd3, 3'd0, 16'h1111);
    @(posedge clk);
    #100;
    check(out_busy && out_ctx_in_use == 2'b10, "record held");
    expect_message(1'b1, 5'd3, 3'd0, 16'h1111);
    repeat (3) @(posedge clk);
    check(result_reads - rd_before == 15, $sformatf("%0d result reads for 3 links", result_reads - rd_before));
    check(pass_events - ev_before == 1 && !out_busy, "pass sent once");
    pressure = 1'b1;
    fork
      begin
        send_done(1'b0, 5'd24, 3'd0, 16'h2222);
        send_done(1'b1, 5'd24, 3'd2, 16'h3333);
        send_done(1'b0, 5'd1, 3'd0, 16'h4444);
      end
      begin
        expect_message(1'b0, 5'd24, 3'd0, 16'h2222);
        expect_message(1'b1, 5'd24, 3'd2, 16'h3333);
        expect_message(1'b0, 5'd1, 3'd0, 16'h4444);
      end
    join
    repeat (3) @(posedge clk);
    check(pass_events - ev_before == 3, "refused pass not counted as sent");
    check(result_reads - rd_before == 15 + 120 + 5, "reads only for accepted passes");
    cfg_expect(16'h000C, 32'h3);

    // reset during a message
    send_done(1'b1, 5'd20, 3'd0, 16'h5555);
    repeat (30) @(posedge clk);
    #200;
    rst_n = 1'b0;
    #1;
    check(!out_valid, "out_valid low at once in reset");
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    repeat (6) @(posedge clk);
    check(!out_valid && !out_busy && done_ready, "message abandoned by reset");
    out_beats.delete();
    out_cycles.delete();

    // Transfer time at the nominal clock ratio and at two close ones. With a
    // 2250 ps cfg_clk, one more clk cycle anywhere on the path breaks the limit
    // for about half of the phases.
    cfg_sweep(CFG_PERIOD, 200);
    cfg_sweep(2250, 300);
    cfg_sweep(1730, 300);

    table_watch.finish();
    checks += table_watch.checks;
    errors += table_watch.errors;

    $display("io_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) $fatal(1, "io_tb failed");
    $finish;
  end

  initial begin
    #(100000 * CLK_PERIOD);
    $fatal(1, "io_tb: time-out");
  end

endmodule
