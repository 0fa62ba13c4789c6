module fstore_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic rst_n;
  logic [11:0] active;
  logic stream_start;
  logic [7:0] stream_base;
  logic [7:0] stream_second_base;
  logic [4:0] stream_words;
  logic pop;
  logic push_desc;
  logic [7:0] push_base;
  logic [4:0] push_tuples;
  logic push;
  logic [12*24-1:0] tile_fout_data;
  logic [11:0] fin_valid;
  logic [12*24-1:0] fin_data;
  logic [2:0] fm_ce;
  logic [2:0] fm_we;
  logic [3*8-1:0] fm_addr;
  logic [3*128-1:0] fm_wd;
  logic [3*128-1:0] fm_rd;

  drnea_fstore dut (
    .clk,
    .rst_n,
    .scan_en(1'b0),
    .active,
    .stream_start,
    .stream_base,
    .stream_second_base,
    .stream_words,
    .pop,
    .push_desc,
    .push_base,
    .push_tuples,
    .push,
    .tile_fout_data,
    .fin_valid,
    .fin_data,
    .fm_ce,
    .fm_we,
    .fm_addr,
    .fm_wd,
    .fm_rd
  );

  // force memories: single port, read data the cycle after the address
  logic [127:0] memory [3][256];

  always_ff @(posedge clk)
    for (int k = 0; k < 3; k++)
      if (fm_ce[k]) begin
        if (fm_we[k])
          memory[k][fm_addr[8*k +: 8]] <= fm_wd[128*k +: 128];
        else
          fm_rd[128*k +: 128] <= memory[k][fm_addr[8*k +: 8]];
      end

  int checks = 0;
  int errors = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20)
        $display("FAIL %0t: %s", $time, what);
    end
  endtask

  task automatic tick();
    @(negedge clk);
  endtask

  function automatic int tile_of(int k, int m);
    return 2 * k + m + (m >= 2 ? 4 : 0);
  endfunction

  // tile values pushed for each record: value[tuple][tile]
  logic [23:0] pushed [5][24][12];

  task automatic idle_inputs();
    stream_start = 1'b0;
    pop = 1'b0;
    push_desc = 1'b0;
    push = 1'b0;
    tile_fout_data = '0;
  endtask

  task automatic drive_push(input int record, input int tuple);
    push = 1'b1;
    for (int t = 0; t < 12; t++) begin
      pushed[record][tuple][t] = 24'($urandom);
      tile_fout_data[24*t +: 24] = pushed[record][tuple][t];
    end
  endtask

  function automatic logic [23:0] expected(int record, int tuple, int tile);
    return active[tile] ? pushed[record][tuple][tile] : 24'd0;
  endfunction

  task automatic check_memory(input int record, input int base, input int tuples, input string name);
    logic [24*96-1:0] bits;
    for (int k = 0; k < 3; k++) begin
      bits = '0;
      for (int q = 0; q < tuples; q++)
        for (int m = 0; m < 4; m++)
          bits[96*q + 24*m +: 24] = expected(record, q, tile_of(k, m));
      for (int w = 0; w < tuples * 3 / 4; w++)
        check(memory[k][base + w] == bits[128*w +: 128],
              $sformatf("%s memory %0d word %0d", name, k, w));
    end
  endtask

  task automatic check_fin(input int record, input int tuple, input string name);
    check(fin_valid == active, $sformatf("%s fin_valid tuple %0d", name, tuple));
    for (int t = 0; t < 12; t++)
      if (active[t])
        check(fin_data[24*t +: 24] == expected(record, tuple, t),
              $sformatf("%s tile %0d tuple %0d: %h", name, t, tuple, fin_data[24*t +: 24]));
  endtask

  // A stream of one record reads from its first base alone, so the second base is random. In a stream of two
  // records, tuples 0 to 11 come from the first and 12 to 23 from the second.
  task automatic start_stream(input int base, input int second, input int words);
    stream_start = 1'b1;
    stream_base = 8'(base);
    stream_second_base = words == 18 && second >= 0 ? 8'(second) : 8'($urandom);
    stream_words = 5'(words);
  endtask

  function automatic int record_of(input int first, input int second, input int tuple);
    return (second >= 0 && tuple >= 12) ? second : first;
  endfunction

  function automatic int tuple_of(input int second, input int tuple);
    return (second >= 0 && tuple >= 12) ? tuple - 12 : tuple;
  endfunction

  // pops: one every cycle from start + 4, or with random gaps
  task automatic stream2(input int record, input int base, input int second_record, input int second_base,
                         input int tuples, input bit gaps, input string name);
    start_stream(base, second_base, tuples * 3 / 4);
    tick();
    stream_start = 1'b0;
    repeat (3) tick();
    for (int q = 0; q < tuples; q++) begin
      if (gaps)
        repeat ($urandom_range(0, 3)) begin
          tick();
          check(fin_valid == '0, $sformatf("%s no fin_valid in a gap", name));
        end
      pop = 1'b1;
      tick();
      pop = 1'b0;
      check_fin(record_of(record, second_record, q), tuple_of(second_record, q), name);
    end
    tick();
    check(fin_valid == '0, $sformatf("%s fin_valid after the last pop", name));
  endtask

  task automatic stream(input int record, input int base, input int tuples, input bit gaps, input string name);
    stream2(record, base, -1, tuples == 24 ? base + 9 : -1, tuples, gaps, name);
  endtask

  initial begin
    idle_inputs();
    rst_n = 1'b0;
    active = '1;
    stream_base = '0;
    stream_second_base = '0;
    stream_words = '0;
    push_base = '0;
    push_tuples = '0;
    repeat (4) tick();
    rst_n = 1'b1;
    tick();

    // df record of link 3 with gaps, then a save record queued behind it
    push_desc = 1'b1;
    push_base = 8'd27;
    push_tuples = 5'd12;
    tick();
    push_desc = 1'b0;
    for (int q = 0; q < 12; q++) begin
      if (q == 9) begin
        push_desc = 1'b1;
        push_base = 8'd216;
        push_tuples = 5'd24;
      end
      drive_push(0, q);
      tick();
      push_desc = 1'b0;
      push = 1'b0;
      repeat (q % 3) tick();
    end
    for (int q = 0; q < 24; q++) begin
      drive_push(1, q);
      tick();
    end
    idle_inputs();
    repeat (2) tick();
    check_memory(0, 27, 12, "df record");
    check_memory(1, 216, 24, "save record");

    stream(0, 27, 12, 1'b0, "df back to back");
    stream(1, 216, 24, 1'b0, "save back to back");
    stream(0, 27, 12, 1'b1, "df with gaps");
    stream(1, 216, 24, 1'b1, "save with gaps");

    // a new stream drops the reads of the one it replaces
    start_stream(216, 225, 18);
    tick();
    start_stream(27, -1, 9);
    tick();
    stream_start = 1'b0;
    repeat (3) tick();
    for (int q = 0; q < 12; q++) begin
      pop = 1'b1;
      tick();
      pop = 1'b0;
      check_fin(0, q, "restarted stream");
    end

    // two records of one step: the save slot, then df a cycle later into the queued descriptor, pushed back to back
    push_desc = 1'b1;
    push_base = 8'd234;
    push_tuples = 5'd24;
    tick();
    push_base = 8'd45;
    push_tuples = 5'd12;
    for (int q = 0; q < 36; q++) begin
      drive_push(q < 24 ? 2 : 3, q < 24 ? q : q - 24);
      tick();
      push_desc = 1'b0;
    end
    idle_inputs();
    repeat (2) tick();
    check_memory(2, 234, 24, "save record of a step with two");
    check_memory(3, 45, 12, "df record of a step with two");

    // streams of two records: a leaf's df then its parent's, and the two halves of a save slot
    stream2(3, 45, 0, 27, 24, 1'b0, "two records back to back");
    stream2(3, 45, 0, 27, 24, 1'b1, "two records with gaps");
    stream2(0, 27, 3, 45, 24, 1'b0, "two records, second below first");
    stream(2, 234, 24, 1'b0, "save slot 1 back to back");
    stream(2, 234, 24, 1'b1, "save slot 1 with gaps");

    // a two-record stream replaced by another in its first pops
    start_stream(45, 27, 18);
    tick();
    stream_start = 1'b0;
    repeat (3) tick();
    repeat (2) begin
      pop = 1'b1;
      tick();
      pop = 1'b0;
    end
    stream2(0, 27, 3, 45, 24, 1'b0, "two records after a restart");

    // A compute reset in the middle of a push record and of a stream. The next record and stream must
    // start from an idle force store.
    push_desc = 1'b1;
    push_base = 8'd234;
    push_tuples = 5'd24;
    tick();
    push_base = 8'd54;
    push_tuples = 5'd12;
    for (int q = 0; q < 5; q++) begin
      drive_push(4, q);
      tick();
      push_desc = 1'b0;
    end
    push = 1'b0;
    start_stream(45, 27, 18);
    tick();
    stream_start = 1'b0;
    repeat (3) tick();
    repeat (3) begin
      pop = 1'b1;
      tick();
      pop = 1'b0;
    end
    rst_n = 1'b0;
    repeat (2) tick();
    rst_n = 1'b1;
    tick();
    check(fin_valid == '0, "fin_valid after a reset");
    push_desc = 1'b1;
    push_base = 8'd63;
    push_tuples = 5'd12;
    tick();
    push_desc = 1'b0;
    for (int q = 0; q < 12; q++) begin
      drive_push(0, q);
      tick();
    end
    idle_inputs();
    repeat (2) tick();
    check_memory(0, 63, 12, "df record after a reset");
    stream(0, 63, 12, 1'b0, "df after a reset");
    stream2(0, 63, 3, 45, 24, 1'b0, "two records after a reset");

    // six columns: the stopped tiles' outputs are dropped, and they get no fin_valid
    active = 12'h03f;
    push_desc = 1'b1;
    push_base = 8'd9;
    push_tuples = 5'd12;
    tick();
    push_desc = 1'b0;
    for (int q = 0; q < 12; q++) begin
      drive_push(4, q);
      tick();
    end
    idle_inputs();
    repeat (2) tick();
    check_memory(4, 9, 12, "six columns");
    stream(4, 9, 12, 1'b0, "six columns");

    // Against the rule, a record is pushed while a stream pops one tuple a cycle. The writes take the
    // memory port, the reads fall behind the pops, and the popped tuples must then be wrong.
    if ($test$plusargs("bad_collision")) begin
      active = '1;
      push_desc = 1'b1;
      push_base = 8'd0;
      push_tuples = 5'd12;
      tick();
      push_desc = 1'b0;
      start_stream(216, 225, 18);
      for (int c = 0; c < 28; c++) begin
        if (c < 12)
          drive_push(0, c);
        else
          push = 1'b0;
        pop = c >= 4;
        tick();
        stream_start = 1'b0;
        if (c >= 4)
          check_fin(1, c - 4, "stream beside a push");
      end
      idle_inputs();
      repeat (4) tick();
    end

    $display("fstore_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0)
      $fatal(1, "fstore_tb failed");
    $display("fstore_tb: PASS");
    $finish;
  end

endmodule
