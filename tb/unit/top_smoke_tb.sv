`timescale 1ns / 1ps

module top_smoke_tb;

  localparam int MAX_CYCLES = 40000;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [127:0] out_data;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [8:0]   scan_out;

  drnea u_dut (
    .clk,
    .cfg_clk,
    .rst_n,
    .cfg_rst_n,
    .in_valid,
    .in_ready,
    .in_data,
    .out_valid,
    .out_ready,
    .out_data,
    .cfg_req,
    .cfg_we,
    .cfg_addr,
    .cfg_wdata,
    .cfg_ack,
    .cfg_rdata,
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(9'd0),
    .scan_out
  );

  always #0.5 clk = ~clk;
  always #2.5 cfg_clk = ~cfg_clk;

  // vector file
  logic [127:0] vectors [512];
  string        case_name;
  string        case_dir;
  int           links;
  int           col0;
  int           ncols;
  int           reason;
  int           beats;
  int           tag;
  int           model_cycles;
  int           model_interval;
  int           passes;
  int           checks = 0;
  int           errors = 0;

  // cycle counter and pass timing from the sequencer's take and hand-over
  int cycle = 0;
  int take_cycle [$];
  int handoff_cycle [$];
  int header_cycle [$];
  logic [127:0] received [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && u_dut.u_seq.q_take)
      take_cycle.push_back(cycle);
    if (rst_n && u_dut.u_seq.done_valid && u_dut.u_seq.done_ready)
      handoff_cycle.push_back(cycle);
    if (rst_n && out_valid && out_ready) begin
      if (received.size() % beats == 0)
        header_cycle.push_back(cycle);
      received.push_back(out_data);
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("top_smoke_tb: ERROR %s", message);
  endtask

  task automatic cfg_write(input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 100);
    if (cfg_ack !== 1'b1)
      fail($sformatf("no cfg_ack for the write to %04h", address));
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < 100);
  endtask

  task automatic send_beat(input logic [127:0] data);
    int waited;
    @(negedge clk);
    in_valid = 1'b1;
    in_data = data;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (in_ready !== 1'b1 && waited < MAX_CYCLES);
    #0.1;
    in_valid = 1'b0;
    if (waited >= MAX_CYCLES)
      fail("input beat never taken");
  endtask

  function automatic logic [127:0] pass_header();
    logic [127:0] header;
    header = '0;
    header[127:124] = 4'd2;
    header[116:112] = 5'(links);
    header[108:104] = 5'(col0);
    header[99:96] = 4'(ncols);
    header[15:0] = 16'(tag);
    return header;
  endfunction

  initial begin
    logic [127:0] header;
    logic [127:0] beat;
    int words;
    int link_count;

    if (!$value$plusargs("case=%s", case_name))
      case_name = "chain12";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    $readmemh({case_dir, "/", case_name, ".hex"}, vectors);

    links = int'(vectors[0][7:0]);
    col0 = int'(vectors[0][15:8]);
    ncols = int'(vectors[0][23:16]);
    reason = int'(vectors[0][31:24]);
    beats = int'(vectors[0][47:32]);
    tag = int'(vectors[0][63:48]);
    model_cycles = int'(vectors[0][79:64]);
    model_interval = int'(vectors[0][95:80]);
    passes = model_interval != 0 ? 2 : 1;
    // a count refusal can carry a link count the table does not cover
    link_count = (links >= 1 && links <= 24) ? links : 0;

    // resets
    repeat (20) @(posedge clk);
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (8) @(posedge clk);

    // joint table, table-valid and base acceleration
    for (int i = 0; i < 24; i++)
      cfg_write(16'(16'h0100 + 4 * i), {23'd0, vectors[2 + i][8], 3'd0, vectors[2 + i][4:0]});
    cfg_write(16'h0020, {8'd0, vectors[1][23:0]});
    cfg_write(16'h0024, {8'd0, vectors[1][47:24]});
    cfg_write(16'h0028, {8'd0, vectors[1][71:48]});
    if (reason != 1)
      cfg_write(16'h0014, 32'd1);

    // link memory of context 0
    words = 9 * link_count;
    if (words > 0) begin
      header = '0;
      header[127:124] = 4'd1;
      header[111:104] = 8'd0;
      header[103:96] = 8'(words);
      send_beat(header);
      for (int k = 0; k < (words + 1) / 2; k++) begin
        beat = '0;
        beat[63:0] = vectors[26 + 2 * k][63:0];
        if (2 * k + 1 < words)
          beat[127:64] = vectors[26 + 2 * k + 1][63:0];
        send_beat(beat);
      end
    end

    // the passes, back to back
    for (int p = 0; p < passes; p++)
      send_beat(pass_header());

    fork
      wait (received.size() == passes * beats);
      begin
        repeat (MAX_CYCLES) @(posedge clk);
        fail($sformatf("%0d of %0d output beats after %0d cycles", received.size(), passes * beats, MAX_CYCLES));
      end
    join_any
    disable fork;
    repeat (20) @(posedge clk);

    // beats against the file
    for (int i = 0; i < received.size(); i++) begin
      logic [127:0] expected;
      expected = vectors[26 + 9 * link_count + (i % beats)];
      checks++;
      if (received[i] !== expected) begin
        if (errors < 20)
          fail($sformatf("pass %0d beat %0d (link %0d word %0d): got %032h expected %032h", i / beats, i % beats,
                         (i % beats - 1) / 5, (i % beats - 1) % 5, received[i], expected));
        else
          errors++;
      end
    end
    checks++;
    if (received.size() > passes * beats)
      fail($sformatf("%0d output beats, expected %0d", received.size(), passes * beats));

    // timing against the model
    if (take_cycle.size() < passes || handoff_cycle.size() < passes) begin
      fail("pass take or hand-over not seen");
    end else begin
      int rtl_cycles;
      rtl_cycles = handoff_cycle[0] - take_cycle[0];
      $display("top_smoke_tb: %s pass cycles rtl %0d model %0d", case_name, rtl_cycles, model_cycles);
      checks++;
      if (rtl_cycles != model_cycles)
        fail($sformatf("pass cycles %0d, model %0d", rtl_cycles, model_cycles));
    end
    if (passes == 2 && header_cycle.size() == 2) begin
      int interval;
      interval = header_cycle[1] - header_cycle[0];
      $display("top_smoke_tb: %s interval rtl %0d model %0d", case_name, interval, model_interval);
      checks++;
      if (interval != model_interval)
        fail($sformatf("interval %0d, model %0d", interval, model_interval));
    end

    $display("top_smoke_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("top_smoke_tb: PASS %s", case_name);
    else
      $display("top_smoke_tb: FAIL %s, %0d errors", case_name, errors);
    $finish;
  end

endmodule
