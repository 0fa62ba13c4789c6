module state_tb;
  import drnea_pkg::*;
  import drnea_ucode_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic rst_n;
  logic scan_en = 1'b0;
  logic [LANES-1:0] st_valid;
  localparam int COPIES = 2;
  logic [COPIES*LANES*(SS_COEF+2)-1:0] st_a_select;
  logic [LANES*8-1:0] st_a_address;
  logic [COPIES*LANES*8-1:0] st_b_group;
  logic [COPIES*LANES*8-1:0] st_b_member;
  logic [LANES-1:0] st_first;
  logic [LANES*8-1:0] st_w;
  logic ld_start;
  logic [1:0] ld_kind;
  logic [4:0] ld_link;
  logic [4:0] ld_parent;
  logic ld_par_fwd;
  logic ld_leaf;
  logic ld_leaf_fwd;
  logic ld_last;
  logic swap;
  logic wr_start;
  logic [4:0] wr_link;
  logic [71:0] base_acc;
  logic pass_start;
  logic [SS_COEF*24-1:0] coef_region;
  logic [SS_COEF*24-1:0] coef_bank;
  logic link_rd_en;
  logic [7:0] link_rd_addr;
  logic [63:0] link_rd_data;
  logic fwd0_rd_en;
  logic [6:0] fwd0_rd_addr;
  logic [63:0] fwd0_rd_data;
  logic fwd0_wr_en;
  logic [6:0] fwd0_wr_addr;
  logic [63:0] fwd0_wr_data;
  logic [63:0] fwd0_wr_mask;
  logic fwd1_rd_en;
  logic [6:0] fwd1_rd_addr;
  logic [63:0] fwd1_rd_data;
  logic fwd1_wr_en;
  logic [6:0] fwd1_wr_addr;
  logic [63:0] fwd1_wr_data;
  logic [63:0] fwd1_wr_mask;
  logic st_sat;
  logic st_ovf;
  logic [COPIES*LANES*16-1:0] rd_group;
  logic [COPIES*LANES*8-1:0] rd_member;
  logic rd_on;
  logic [LANES*24-1:0] rd_value;

  // The coefficient select goes to the unit a cycle ahead of the rest of the
  // operation, so the bench issues every operation through one register.
  logic [LANES-1:0] issue_valid;
  logic [COPIES*LANES*8-1:0] issue_b_group;
  logic [COPIES*LANES*8-1:0] issue_b_member;
  logic [LANES-1:0] issue_first;
  logic [LANES*8-1:0] issue_w;

  always_ff @(posedge clk) begin
    issue_valid <= rst_n ? st_valid : '0;
    issue_b_group <= st_b_group;
    issue_b_member <= st_b_member;
    issue_first <= st_first;
    issue_w <= st_w;
  end

  drnea_state #(.READ_COPIES(COPIES)) dut (
    .clk,
    .rst_n,
    .scan_en,
    .st_valid(issue_valid),
    .st_read_on(|st_valid),
    .st_a_select_early(st_a_select),
    .st_a_early(st_a_address),
    .st_b_group(issue_b_group),
    .st_b_member(issue_b_member),
    .st_first(issue_first),
    .st_w(issue_w),
    .ld_start,
    .ld_kind,
    .ld_link,
    .ld_parent,
    .ld_par_fwd,
    .ld_leaf,
    .ld_leaf_fwd,
    .ld_last,
    .swap,
    .wr_start,
    .wr_link,
    .base_acc,
    .pass_start,
    .coef_region,
    .coef_bank,
    .link_rd_en,
    .link_rd_addr,
    .link_rd_data,
    .fwd0_rd_en,
    .fwd0_rd_addr,
    .fwd0_rd_data,
    .fwd0_wr_en,
    .fwd0_wr_addr,
    .fwd0_wr_data,
    .fwd0_wr_mask,
    .fwd1_rd_en,
    .fwd1_rd_addr,
    .fwd1_rd_data,
    .fwd1_wr_en,
    .fwd1_wr_addr,
    .fwd1_wr_data,
    .fwd1_wr_mask,
    .st_sat,
    .st_ovf
  );

  drnea_coef #(.READ_COPIES(COPIES)) u_coef (
    .clk,
    .rst_n,
    .scan_en,
    .swap,
    .coef_region,
    .coef_bank,
    .rd_group,
    .rd_member,
    .rd_on,
    .rd_value
  );

  // memories: read data the cycle after the address, masked register file
  // writes; the link memory's data passes the top's register as well
  logic [63:0] link_mem_out;

  logic [63:0] link_mem [256];
  logic [63:0] fwd0_mem [128];
  logic [63:0] fwd1_mem [128];

  always_ff @(posedge clk) begin
    if (link_rd_en)
      link_mem_out <= link_mem[link_rd_addr];
    link_rd_data <= link_mem_out;
    if (fwd0_rd_en)
      fwd0_rd_data <= fwd0_mem[fwd0_rd_addr];
    if (fwd1_rd_en)
      fwd1_rd_data <= fwd1_mem[fwd1_rd_addr];
    if (fwd0_wr_en)
      fwd0_mem[fwd0_wr_addr] <= (fwd0_mem[fwd0_wr_addr] & ~fwd0_wr_mask) | (fwd0_wr_data & fwd0_wr_mask);
    if (fwd1_wr_en)
      fwd1_mem[fwd1_wr_addr] <= (fwd1_mem[fwd1_wr_addr] & ~fwd1_wr_mask) | (fwd1_wr_data & fwd1_wr_mask);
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

  // clock gates of the read ahead and of the write-back values, each lane
  event finishing;

  for (genvar l = 0; l < LANES; l++) begin : g_watch
    gate_watch #(.NAME("u_state.g_lane[%0d].u_read_gate"), .INDEX(l)) read_watch (
      .clk, .rst_n, .scan_en,
      .enable(dut.g_lane[l].u_read_gate.enable),
      .source(dut.st_read_on),
      .gated_clk(dut.g_lane[l].u_read_gate.gated_clk),
      .value({dut.g_lane[l].a_read_part[0], dut.g_lane[l].a_read_part[1], dut.g_lane[l].a_read_part[2],
              dut.g_lane[l].a_read_part[3], dut.g_lane[l].a_forward})
    );

    gate_watch #(.NAME("u_state.g_lane[%0d].u_written_gate"), .INDEX(l)) written_watch (
      .clk, .rst_n, .scan_en,
      .enable(dut.g_lane[l].u_written_gate.enable),
      .source(dut.acc_valid[l]),
      .gated_clk(dut.g_lane[l].u_written_gate.gated_clk),
      .value(dut.g_lane[l].written_value)
    );

    gate_watch #(.NAME("u_coef.g_port[%0d].u_part_gate"), .INDEX(l)) part_watch (
      .clk, .rst_n, .scan_en,
      .enable(u_coef.g_port[l].u_part_gate.enable),
      .source(rd_on),
      .gated_clk(u_coef.g_port[l].u_part_gate.gated_clk),
      .value({u_coef.g_port[l].part[0], u_coef.g_port[l].part[1], u_coef.g_port[l].part[2], u_coef.g_port[l].part[3]})
    );

    initial begin
      @(finishing);
      read_watch.finish();
      written_watch.finish();
      part_watch.finish();
      checks += read_watch.checks + written_watch.checks + part_watch.checks;
      errors += read_watch.errors + written_watch.errors + part_watch.errors;
    end
  end

  // step cycle counter, cycle 0 is the cycle of ld_start
  int cycle;
  int fwd0_read_first;
  int fwd0_write_last;
  int fwd1_write_last;

  always @(posedge clk) begin
    cycle <= ld_start ? 1 : cycle + 1;
    if (fwd0_rd_en && fwd0_read_first < 0)
      fwd0_read_first <= cycle;
    if (fwd0_wr_en)
      fwd0_write_last <= cycle;
    if (fwd1_wr_en)
      fwd1_write_last <= cycle;
  end

  function automatic logic [23:0] link_value(int link, int v);
    logic [575:0] record;
    for (int w = 0; w < 9; w++)
      record[64*w +: 64] = link_mem[9*link + w];
    return record[24*v +: 24];
  endfunction

  function automatic logic [23:0] fwd_value(int memory, int link, int v);
    logic [319:0] record;
    for (int w = 0; w < 5; w++)
      record[64*w +: 64] = memory == 0 ? fwd0_mem[5*link + w] : fwd1_mem[5*link + w];
    return record[24*v +: 24];
  endfunction

  // product rounded to nearest, ties to even, then clamped
  function automatic logic [31:0] rounded_product(logic [23:0] c, logic [23:0] b);
    logic signed [47:0] p;
    logic signed [31:0] r;
    p = $signed(c) * $signed(b);
    r = p[47:16];
    if (p[15:0] > 16'h8000 || (p[15:0] == 16'h8000 && p[16]))
      r = r + 1;
    return r;
  endfunction

  function automatic logic [23:0] clamp(logic [31:0] a);
    if ($signed(a) > 32'sh7fffff)
      return 24'h7fffff;
    if ($signed(a) < -32'sh800000)
      return 24'h800000;
    return a[23:0];
  endfunction

  task automatic clear_ops();
    st_valid = '0;
    st_a_select = '0;
    st_a_address = '0;
    st_b_group = '0;
    st_b_member = '0;
    st_first = '0;
    st_w = '1;
  endtask

  // addresses go to the unit as one-hot group and member of their region
  task automatic set_op(input int lane, input int a, input int b, input bit first, input int w);
    if (!((a < SS_COEF || a >= SA_ZERO) && ((b >= SS_COEF && b < SS_SIZE) || b >= SA_ZERO)))
      $fatal(1, "state_tb: operation reads %0d and %0d across the regions", a, b);
    st_valid[lane] = 1'b1;
    st_a_address[8*lane +: 8] = 8'(a);
    for (int c = 0; c < COPIES; c++) begin
      st_a_select[(SS_COEF+2)*(LANES*c + lane) +: SS_COEF+2] = '0;
      if (a < SS_COEF)
        st_a_select[(SS_COEF+2)*(LANES*c + lane) + a] = 1'b1;
      else if (a == SA_ONE)
        st_a_select[(SS_COEF+2)*(LANES*c + lane) + SS_COEF] = 1'b1;
      else if (a == SA_MONE)
        st_a_select[(SS_COEF+2)*(LANES*c + lane) + SS_COEF + 1] = 1'b1;
      st_b_group[8*(LANES*c + lane) +: 8] = 8'(1) << (b >= SA_ZERO ? 7 : (b - SS_COEF) / 8);
      st_b_member[8*(LANES*c + lane) +: 8] = 8'(1) << (b % 8);
    end
    st_first[lane] = first;
    st_w[8*lane +: 8] = 8'(w);
  endtask

  task automatic set_coef_index(input int lane, input int index);
    rd_on = 1'b1;
    for (int c = 0; c < COPIES; c++) begin
      rd_group[16*(LANES*c + lane) +: 16] = 16'(1) << (index / 8);
      rd_member[8*(LANES*c + lane) +: 8] = 8'(1) << (index % 8);
    end
  endtask

  task automatic idle_controls();
    ld_start = 1'b0;
    swap = 1'b0;
    wr_start = 1'b0;
    pass_start = 1'b0;
    rd_on = 1'b0;
  endtask

  task automatic start_load(input logic [1:0] kind, input int link, input int parent,
                            input bit par_fwd, input bit leaf, input bit leaf_fwd, input bit last);
    ld_start = 1'b1;
    ld_kind = kind;
    ld_link = 5'(link);
    ld_parent = 5'(parent);
    ld_par_fwd = par_fwd;
    ld_leaf = leaf;
    ld_leaf_fwd = leaf_fwd;
    ld_last = last;
    fwd0_read_first = -1;
  endtask

  // rest of a step after cycle 0: cycles 1 to 12, swap in cycle 13
  logic [23:0] saved [SS_SIZE];
  logic [SS_COEF*24-1:0] region_at_swap;

  task automatic finish_step();
    repeat (12) tick();
    swap = 1'b1;
    for (int i = 0; i < SS_SIZE; i++)
      saved[i] = dut.store[i];
    region_at_swap = coef_region;
    tick();
    swap = 1'b0;
    check(coef_bank == region_at_swap, "coefficient bank copies the region at the swap");
  endtask

  task automatic check_link(input int link, input int count, input string name);
    for (int v = 0; v < count; v++)
      check(dut.store[v] == link_value(link, v), $sformatf("%s: value %0d of link %0d", name, v, link));
    for (int k = 0; k < 3; k++)
      check(dut.store[SS_PCOPY + k] == link_value(link, 9 + k), $sformatf("%s: copy of p %0d", name, k));
  endtask

  task automatic check_kept(input int first, input int last, input string name);
    for (int i = first; i <= last; i++)
      check(dut.store[i] == saved[i], $sformatf("%s: value %0d kept", name, i));
  endtask

  logic [23:0] mac [2];
  logic [23:0] old_value;
  logic [31:0] acc;

  initial begin
    clear_ops();
    idle_controls();
    ld_kind = '0;
    ld_link = '0;
    ld_parent = '0;
    ld_par_fwd = 1'b0;
    ld_leaf = 1'b0;
    ld_leaf_fwd = 1'b0;
    ld_last = 1'b0;
    wr_link = '0;
    rd_group = '0;
    rd_member = '0;
    // link records of values within +-4.0, so that the plain operations neither clamp nor wrap
    for (int link = 0; link < 24; link++) begin
      logic [575:0] record;
      for (int v = 0; v < 24; v++)
        record[24*v +: 24] = 24'($signed(19'($urandom)));
      for (int w = 0; w < 9; w++)
        link_mem[9*link + w] = record[64*w +: 64];
    end
    for (int w = 0; w < 128; w++) begin
      fwd0_mem[w] = '1;
      fwd1_mem[w] = w < 5 ? '1 : {$urandom, $urandom};
    end
    // link 0 qdd at the top of the range, for the saturation checks
    link_mem[8][63:40] = 24'h7fffff;
    base_acc = {24'($urandom), 24'($urandom), 24'($urandom)};
    rst_n = 1'b0;
    repeat (4) tick();
    rst_n = 1'b1;
    pass_start = 1'b1;
    tick();
    pass_start = 1'b0;

    // LOAD: link 0 on the base
    start_load(2'd1, 0, 31, 1'b0, 1'b0, 1'b0, 1'b0);
    tick();
    idle_controls();
    finish_step();
    check_link(0, 24, "load");
    for (int i = 0; i < 9; i++)
      check(dut.store[SS_PAR + i] == '0, $sformatf("base v and angular a zero, value %0d", i));
    for (int i = 0; i < 3; i++)
      check(dut.store[SS_PAR + 9 + i] == base_acc[24*i +: 24], $sformatf("base linear a, value %0d", i));
    check(fwd0_read_first < 0, "no parent read for a link on the base");

    // state operations: copies, negations, products of both regions, two sums
    // of three products, the p copy as the operand
    mac[0] = '0;
    for (int e = 0; e < 6; e++) begin
      set_op(0, e, SA_ONE, 1'b1, SS_V + e);
      set_op(1, 6 + e, SA_MONE, 1'b1, SS_A + e);
      set_op(2, 12 + e, SS_PCOPY + e % 3, 1'b1, SS_F + e);
      set_op(3, e, SS_PCOPY + e % 3, e % 3 == 0, (e % 3 == 2) ? 148 + e / 3 : 255);
      set_op(4, SA_ONE, SS_PAR + 9 + e % 3, 1'b1, 130 + e);
      tick();
    end
    clear_ops();
    repeat (4) tick();
    for (int e = 0; e < 6; e++) begin
      check(dut.store[SS_V + e] == link_value(0, e), $sformatf("copy by 1.0, value %0d", e));
      check(dut.store[SS_A + e] == clamp(rounded_product(24'hff0000, link_value(0, 6 + e))),
            $sformatf("copy by -1.0, value %0d", e));
      check(dut.store[SS_F + e] == clamp(rounded_product(link_value(0, 12 + e), link_value(0, 9 + e % 3))),
            $sformatf("product, value %0d", e));
      check(dut.store[130 + e] == base_acc[24*(e % 3) +: 24], $sformatf("operand region copy, value %0d", e));
    end
    for (int s = 0; s < 2; s++) begin
      acc = '0;
      for (int e = 3 * s; e < 3 * s + 3; e++)
        acc = acc + rounded_product(link_value(0, e), link_value(0, 9 + e % 3));
      check(dut.store[148 + s] == clamp(acc), $sformatf("sum of three products %0d", s));
    end

    // write-back is seen by an operation issued 4 cycles later, not 3
    set_op(0, 1, SA_ONE, 1'b1, 150);
    tick();
    clear_ops();
    repeat (3) tick();
    set_op(0, 2, SA_ONE, 1'b1, 150);
    tick();
    clear_ops();
    repeat (2) tick();
    set_op(1, SA_ONE, 150, 1'b1, 151);
    tick();
    set_op(1, SA_ONE, 150, 1'b1, 156);
    tick();
    clear_ops();
    repeat (4) tick();
    check(dut.store[151] == link_value(0, 1), "read 3 cycles after a write gets the old value");
    check(dut.store[156] == link_value(0, 2), "read 4 cycles after a write gets the new value");

    // the coefficient port reads ahead: a write-back is seen 4 cycles after
    // its issue, not 3
    old_value = dut.store[100];
    set_op(0, 3, SA_ONE, 1'b1, 100);
    tick();
    clear_ops();
    repeat (2) tick();
    set_op(1, 100, SA_ONE, 1'b1, 157);
    tick();
    set_op(1, 100, SA_ONE, 1'b1, 158);
    tick();
    clear_ops();
    repeat (5) tick();
    check(dut.store[157] == old_value, "coefficient read 3 cycles after a write gets the old value");
    check(dut.store[158] == link_value(0, 3), "coefficient read 4 cycles after a write gets the new value");

    // sticky flags, from the largest value copied to the operand region
    check(!st_sat && !st_ovf, "no status after plain operations");
    set_op(2, 23, SA_ONE, 1'b1, 155);
    tick();
    clear_ops();
    repeat (4) tick();
    check(!st_sat && !st_ovf, "no status after a copy of the largest value");
    set_op(2, 23, 155, 1'b1, 153);
    tick();
    clear_ops();
    repeat (4) tick();
    check(dut.store[153] == 24'h7fffff && st_sat && !st_ovf, "clamped write-back sets saturation");
    pass_start = 1'b1;
    tick();
    pass_start = 1'b0;
    check(!st_sat && !st_ovf, "pass_start clears the flags");
    set_op(3, 23, 155, 1'b1, 255);
    tick();
    set_op(3, 23, 155, 1'b0, 255);
    tick();
    set_op(3, 23, 155, 1'b0, 255);
    tick();
    clear_ops();
    repeat (4) tick();
    check(st_ovf && !st_sat, "wrapped sum without write-back sets only overflow");
    pass_start = 1'b1;
    tick();
    pass_start = 1'b0;

    // coefficient read ports
    for (int l = 0; l < LANES; l++)
      set_coef_index(l, l == 0 ? 125 : l == 1 ? 126 : l == 2 ? 127 : l == 3 ? 17 : SS_COEF - 1);
    tick();
    check(rd_value[23:0] == 24'h0 && rd_value[47:24] == 24'h010000 && rd_value[71:48] == 24'hff0000,
          "coefficient constants");
    check(rd_value[95:72] == coef_bank[24*17 +: 24], "coefficient read of value 17");
    check(rd_value[119:96] == coef_bank[24*(SS_COEF-1) +: 24], "coefficient read of the last value");

    // LEAD: forward of link 0 by the state; link 1 loads with the parent
    // forwarded, and an operation issued in the first cycle after the swap
    // reads the new record through the coefficient port
    start_load(2'd1, 1, 0, 1'b1, 1'b0, 1'b0, 1'b0);
    tick();
    idle_controls();
    repeat (12) tick();
    swap = 1'b1;
    for (int i = 0; i < SS_SIZE; i++)
      saved[i] = dut.store[i];
    set_op(0, 5, SA_ONE, 1'b1, 159);
    tick();
    swap = 1'b0;
    clear_ops();
    repeat (5) tick();
    check(dut.store[159] == link_value(1, 5), "coefficient read in the first cycle after the swap");
    saved[159] = dut.store[159];
    check_link(1, 24, "forward load");
    for (int e = 0; e < 6; e++) begin
      check(dut.store[SS_PAR + e] == saved[SS_V + e], $sformatf("forwarded parent v %0d", e));
      check(dut.store[SS_PAR + 6 + e] == saved[SS_A + e], $sformatf("forwarded parent a %0d", e));
    end
    check(fwd0_read_first < 0, "no parent read when forwarded");

    // next step: forward state writes of link 0 and a load of link 2, whose parent is link 0
    wr_start = 1'b1;
    wr_link = 5'd0;
    start_load(2'd1, 2, 0, 1'b0, 1'b0, 1'b0, 1'b0);
    tick();
    idle_controls();
    repeat (6) tick();
    check(fwd0_write_last == 5 && fwd1_write_last == 3, "forward state writes in cycles 1 to 5");
    for (int e = 0; e < 6; e++) begin
      check(fwd_value(0, 0, e) == coef_bank[24*(SS_V + e) +: 24], $sformatf("fwd_mem_0 v %0d", e));
      check(fwd_value(0, 0, 6 + e) == coef_bank[24*(SS_A + e) +: 24], $sformatf("fwd_mem_0 a %0d", e));
      check(fwd_value(1, 0, e) == coef_bank[24*(SS_F + e) +: 24], $sformatf("fwd_mem_1 f %0d", e));
    end
    check(fwd0_mem[4][63:32] == '1, "fwd_mem_0 word 4 upper half masked");
    check(fwd1_mem[2][63:16] == '1, "fwd_mem_1 word 2 upper bits masked");
    check(fwd1_mem[3] == '1 && fwd1_mem[4] == '1, "fwd_mem_1 words 3 and 4 untouched");
    check(fwd0_mem[5] == '1, "fwd_mem_0 word 5 untouched");
    repeat (6) tick();
    swap = 1'b1;
    for (int i = 0; i < SS_SIZE; i++)
      saved[i] = dut.store[i];
    tick();
    swap = 1'b0;
    check(fwd0_read_first == 6, $sformatf("parent reads start in cycle 6, seen %0d", fwd0_read_first));
    check_link(2, 24, "forward load from memory");
    for (int v = 0; v < 12; v++)
      check(dut.store[SS_PAR + v] == fwd_value(0, 0, v), $sformatf("parent v and a from fwd_mem_0, value %0d", v));
    check_kept(SS_FLEAF, SS_PCOPY - 1, "forward swap");
    check_kept(SS_PCOPY + 3, SS_SIZE - 1, "forward swap");

    // backward load of link 1: a leaf, and its parent's last child
    start_load(2'd2, 1, 0, 1'b0, 1'b1, 1'b0, 1'b1);
    tick();
    idle_controls();
    finish_step();
    check_link(1, 12, "backward load");
    check_kept(12, 23, "backward load, inertia");
    check_kept(SS_PAR, SS_PAR + 11, "backward load, parent v and a");
    for (int e = 0; e < 6; e++) begin
      check(dut.store[SS_FLEAF + e] == fwd_value(1, 1, e), $sformatf("leaf f %0d", e));
      check(dut.store[SS_FPAR + e] == fwd_value(1, 0, e), $sformatf("parent f %0d", e));
    end

    // backward load of link 3 whose f is the one the ending step computed
    start_load(2'd2, 3, 1, 1'b0, 1'b1, 1'b1, 1'b0);
    tick();
    idle_controls();
    finish_step();
    check_link(3, 12, "backward load, leaf forwarded");
    for (int e = 0; e < 6; e++)
      check(dut.store[SS_FLEAF + e] == saved[SS_F + e], $sformatf("forwarded leaf f %0d", e));
    check_kept(SS_FPAR, SS_PCOPY - 1, "backward load, leaf forwarded");

    // a swap without a load only copies the bank
    start_load(2'd0, 0, 0, 1'b0, 1'b0, 1'b0, 1'b0);
    tick();
    idle_controls();
    finish_step();
    check_kept(0, SS_SIZE - 1, "swap without a load");

    // Against the rule, the swap comes in cycle 6 of a load, before the staging is complete, so the
    // store must then miss part of the record.
    if ($test$plusargs("bad_swap")) begin
      start_load(2'd1, 1, 0, 1'b1, 1'b0, 1'b0, 1'b0);
      tick();
      idle_controls();
      repeat (5) tick();
      swap = 1'b1;
      tick();
      swap = 1'b0;
      repeat (2) tick();
      check_link(1, 24, "swap before the loader finished");
    end

    // shift mode after the last operation has drained
    clear_ops();
    idle_controls();
    repeat (8) tick();
    scan_en = 1'b1;
    repeat (12) tick();
    scan_en = 1'b0;
    tick();
    -> finishing;
    tick();

    $display("state_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0)
      $fatal(1, "state_tb failed");
    $display("state_tb: PASS");
    $finish;
  end

endmodule
