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

  // clock gates of the top's units, in place; scan_en stays low
  event finishing;

  gate_watch #(.NAME("u_seq.u_row_gate"), .SHIFT(1'b0)) row_watch (
    .clk, .rst_n(u_dut.u_seq.rst_n), .scan_en(1'b0),
    .enable(u_dut.u_seq.u_row_gate.enable),
    .source(u_dut.u_seq.address_run),
    .gated_clk(u_dut.u_seq.u_row_gate.gated_clk),
    .value({u_dut.u_seq.tile_row, u_dut.u_seq.row_res_strobe, u_dut.u_seq.state_row})
  );

  gate_watch #(.NAME("u_seq.u_state_select_gate"), .SHIFT(1'b0)) state_select_watch (
    .clk, .rst_n(u_dut.u_seq.rst_n), .scan_en(1'b0),
    .enable(u_dut.u_seq.u_state_select_gate.enable),
    .source(u_dut.u_seq.address_run),
    .gated_clk(u_dut.u_seq.u_state_select_gate.gated_clk),
    .value({u_dut.u_seq.st_a_select_early, u_dut.u_seq.st_a_early})
  );

  gate_watch #(.NAME("u_seq.u_coef_select_gate"), .SHIFT(1'b0)) coef_select_watch (
    .clk, .rst_n(u_dut.u_seq.rst_n), .scan_en(1'b0),
    .enable(u_dut.u_seq.u_coef_select_gate.enable),
    .source(u_dut.u_seq.running),
    .gated_clk(u_dut.u_seq.u_coef_select_gate.gated_clk),
    .value({u_dut.u_seq.op_coef_group, u_dut.u_seq.op_coef_member})
  );

  gate_watch #(.NAME("u_seq.u_step_gate"), .SHIFT(1'b0)) step_watch (
    .clk, .rst_n(u_dut.u_seq.rst_n), .scan_en(1'b0),
    .enable(u_dut.u_seq.u_step_gate.enable),
    .source(u_dut.u_seq.address_first),
    .gated_clk(u_dut.u_seq.u_step_gate.gated_clk),
    .value(u_dut.u_seq.step)
  );

  gate_watch #(.NAME("u_cfg.u_table_gate"), .SHIFT(1'b0)) table_watch (
    .clk, .rst_n(u_dut.u_cfg.rst_n), .scan_en(1'b0),
    .enable(u_dut.u_cfg.u_table_gate.enable),
    .source(u_dut.u_cfg.transfer),
    .gated_clk(u_dut.u_cfg.u_table_gate.gated_clk),
    .value({u_dut.u_cfg.table0, u_dut.u_cfg.table1, u_dut.u_cfg.table_valid, u_dut.u_cfg.base_acc})
  );

  for (genvar l = 0; l < 5; l++) begin : g_watch
    gate_watch #(.NAME("u_state.g_lane[%0d].u_read_gate"), .INDEX(l), .SHIFT(1'b0)) read_watch (
      .clk, .rst_n(u_dut.u_state.rst_n), .scan_en(1'b0),
      .enable(u_dut.u_state.g_lane[l].u_read_gate.enable),
      .source(u_dut.u_state.st_read_on),
      .gated_clk(u_dut.u_state.g_lane[l].u_read_gate.gated_clk),
      .value({u_dut.u_state.g_lane[l].a_read_part[0], u_dut.u_state.g_lane[l].a_read_part[1],
              u_dut.u_state.g_lane[l].a_read_part[2], u_dut.u_state.g_lane[l].a_read_part[3],
              u_dut.u_state.g_lane[l].a_forward})
    );

    gate_watch #(.NAME("u_state.g_lane[%0d].u_written_gate"), .INDEX(l), .SHIFT(1'b0)) written_watch (
      .clk, .rst_n(u_dut.u_state.rst_n), .scan_en(1'b0),
      .enable(u_dut.u_state.g_lane[l].u_written_gate.enable),
      .source(u_dut.u_state.acc_valid[l]),
      .gated_clk(u_dut.u_state.g_lane[l].u_written_gate.gated_clk),
      .value(u_dut.u_state.g_lane[l].written_value)
    );

    gate_watch #(.NAME("u_coef.g_port[%0d].u_part_gate"), .INDEX(l), .SHIFT(1'b0)) part_watch (
      .clk, .rst_n(u_dut.u_coef.rst_n), .scan_en(1'b0),
      .enable(u_dut.u_coef.g_port[l].u_part_gate.enable),
      .source(u_dut.u_coef.rd_on),
      .gated_clk(u_dut.u_coef.g_port[l].u_part_gate.gated_clk),
      .value({u_dut.u_coef.g_port[l].part[0], u_dut.u_coef.g_port[l].part[1], u_dut.u_coef.g_port[l].part[2],
              u_dut.u_coef.g_port[l].part[3]})
    );

    // the broadcast's operation fields, one gate a lane in each copy
    gate_watch #(.NAME("u_bcast.g_copy[0].g_lane[%0d].u_gate"), .INDEX(l), .SHIFT(1'b0)) field_watch_0 (
      .clk, .rst_n(u_dut.u_bcast.rst_n), .scan_en(1'b0),
      .enable(u_dut.u_bcast.g_copy[0].g_lane[l].u_gate.enable),
      .source(u_dut.u_bcast.op_valid[l]),
      .gated_clk(u_dut.u_bcast.g_copy[0].g_lane[l].u_gate.gated_clk),
      .value({u_dut.u_bcast.g_copy[0].g_lane[l].coef, u_dut.u_bcast.g_copy[0].g_lane[l].src_kind,
              u_dut.u_bcast.g_copy[0].g_lane[l].src_vec, u_dut.u_bcast.g_copy[0].g_lane[l].src_elem,
              u_dut.u_bcast.g_copy[0].g_lane[l].first, u_dut.u_bcast.g_copy[0].g_lane[l].wb_kind,
              u_dut.u_bcast.g_copy[0].g_lane[l].wb_vec, u_dut.u_bcast.g_copy[0].g_lane[l].wb_elem,
              u_dut.u_bcast.g_copy[0].g_lane[l].cond})
    );

    gate_watch #(.NAME("u_bcast.g_copy[1].g_lane[%0d].u_gate"), .INDEX(l), .SHIFT(1'b0)) field_watch_1 (
      .clk, .rst_n(u_dut.u_bcast.rst_n), .scan_en(1'b0),
      .enable(u_dut.u_bcast.g_copy[1].g_lane[l].u_gate.enable),
      .source(u_dut.u_bcast.op_valid[l]),
      .gated_clk(u_dut.u_bcast.g_copy[1].g_lane[l].u_gate.gated_clk),
      .value({u_dut.u_bcast.g_copy[1].g_lane[l].coef, u_dut.u_bcast.g_copy[1].g_lane[l].src_kind,
              u_dut.u_bcast.g_copy[1].g_lane[l].src_vec, u_dut.u_bcast.g_copy[1].g_lane[l].src_elem,
              u_dut.u_bcast.g_copy[1].g_lane[l].first, u_dut.u_bcast.g_copy[1].g_lane[l].wb_kind,
              u_dut.u_bcast.g_copy[1].g_lane[l].wb_vec, u_dut.u_bcast.g_copy[1].g_lane[l].wb_elem,
              u_dut.u_bcast.g_copy[1].g_lane[l].cond})
    );

    initial begin
      @(finishing);
      read_watch.finish();
      written_watch.finish();
      part_watch.finish();
      field_watch_0.finish();
      field_watch_1.finish();
      checks += read_watch.checks + written_watch.checks + part_watch.checks + field_watch_0.checks
              + field_watch_1.checks;
      errors += read_watch.errors + written_watch.errors + part_watch.errors + field_watch_0.errors
              + field_watch_1.errors;
    end
  end

  // A gated group is used only in the cycle after its gate was open: the state
  // unit's read ahead with st_valid, the coefficient bank's with a valid
  // operation into the broadcast.
  logic st_read_on_before = 1'b0;
  logic rd_on_before = 1'b0;

  always @(posedge clk) begin
    if (u_dut.u_state.rst_n) begin
      checks++;
      if (u_dut.u_state.st_valid != '0 && !st_read_on_before)
        fail("st_valid without st_read_on in the cycle before");
    end
    if (u_dut.u_coef.rst_n) begin
      checks++;
      if (u_dut.u_bcast.op_valid != '0 && !rd_on_before)
        fail("op_valid without the coefficient bank's rd_on in the cycle before");
    end
    st_read_on_before = u_dut.u_state.st_read_on;
    rd_on_before = u_dut.u_coef.rd_on;
  end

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

    row_watch.finish();
    state_select_watch.finish();
    coef_select_watch.finish();
    step_watch.finish();
    table_watch.finish();
    checks += row_watch.checks + state_select_watch.checks + coef_select_watch.checks + step_watch.checks
            + table_watch.checks;
    errors += row_watch.errors + state_select_watch.errors + coef_select_watch.errors + step_watch.errors
            + table_watch.errors;
    -> finishing;
    @(posedge clk);

    $display("top_smoke_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("top_smoke_tb: PASS %s", case_name);
    else
      $display("top_smoke_tb: FAIL %s, %0d errors", case_name, errors);
    $finish;
  end

endmodule
