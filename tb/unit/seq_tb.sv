module seq_tb;
  import drnea_pkg::*;
  import drnea_ucode_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  always #1 clk = !clk;

  // queue, configuration and output stream models
  logic         q_valid = 1'b0;
  logic         q_ctx = 1'b0;
  logic [4:0]   q_links = '0;
  logic [4:0]   q_col0 = '0;
  logic [3:0]   q_ncols = '0;
  logic [15:0]  q_tag = '0;
  logic         q_take;
  logic [143:0] table0 = '0;
  logic [143:0] table1 = '0;
  logic [1:0]   table_valid = '0;
  logic         out_busy = 1'b0;
  int           out_hold = 0;

  logic [LANES-1:0]   op_valid;
  logic [LANES*2-1:0] op_src_kind;
  logic [LANES*3-1:0] op_src_vec;
  logic [LANES*3-1:0] op_src_elem;
  logic [LANES-1:0]   op_first;
  logic [LANES*2-1:0] op_wb_kind;
  logic [LANES*3-1:0] op_wb_vec;
  logic [LANES*3-1:0] op_wb_elem;
  logic [LANES-1:0]   op_cond;
  logic [4:0]         op_link;
  logic [4:0]         op_col0;
  logic               op_pass_start;
  logic [2*LANES*16-1:0] op_coef_group;
  logic [2*LANES*8-1:0] op_coef_member;
  logic               op_read_on;
  logic [LANES-1:0]   st_valid;
  logic               st_read_on;
  localparam int COPIES = 2;
  logic [COPIES*LANES*(SS_COEF+2)-1:0] st_a_select;
  logic [LANES*8-1:0] st_a_early;
  logic [COPIES*LANES*8-1:0] st_b_group;
  logic [COPIES*LANES*8-1:0] st_b_member;
  logic [LANES-1:0]   st_first;
  logic [LANES*8-1:0] st_w;
  logic ld_start, ld_par_fwd, ld_leaf, ld_leaf_fwd, ld_last, swap, wr_start, pass_start;
  logic [1:0] ld_kind;
  logic [4:0] ld_link, ld_parent, wr_link;
  logic [71:0] base_acc;
  logic stream_start, pop, push_desc, push, res_write;
  logic [7:0] stream_base, stream_second_base, push_base;
  logic [4:0] stream_words, push_tuples, res_link;
  logic [11:0] active, tile_clk_en;
  logic running, run_ctx;
  logic [1:0] ctx_in_use;
  logic done_valid, done_ctx, done_ovf, done_sat, ev_refused;
  logic [4:0] done_links, done_col0;
  logic [3:0] done_ncols;
  logic [2:0] done_reason;
  logic [15:0] done_tag;

  drnea_seq #(.READ_COPIES(COPIES)) dut (
    .clk, .rst_n, .scan_en,
    .q_valid, .q_ctx, .q_links, .q_col0, .q_ncols, .q_tag, .q_take,
    .table0, .table1, .table_valid, .cfg_base_acc(72'h123456789abcdef012),
    .running, .run_ctx, .ctx_in_use, .out_busy,
    .op_valid, .op_src_kind, .op_src_vec, .op_src_elem, .op_first, .op_wb_kind, .op_wb_vec,
    .op_wb_elem, .op_cond, .op_link, .op_col0, .op_pass_start, .op_coef_group,
    .op_coef_member, .op_read_on,
    .st_valid, .st_read_on, .st_a_select_early(st_a_select), .st_a_early, .st_b_group, .st_b_member, .st_first, .st_w,
    .ld_start, .ld_kind, .ld_link, .ld_parent, .ld_par_fwd, .ld_leaf, .ld_leaf_fwd, .ld_last,
    .swap, .wr_start, .wr_link, .base_acc, .pass_start, .st_sat(1'b0), .st_ovf(1'b0),
    .stream_start, .stream_base, .stream_second_base, .stream_words, .pop, .push_desc, .push_base, .push_tuples, .push,
    .active, .res_write_early(res_write), .res_link_early(res_link), .tile_clk_en, .tile_res_sat(12'h000), .tile_res_ovf(12'h000),
    .done_valid, .done_ctx, .done_links, .done_col0, .done_ncols, .done_reason, .done_ovf,
    .done_sat, .done_tag, .done_ready(1'b1), .ev_refused
  );

  localparam int OP_W_TB = TOP_W - 1;

  int checks = 0;
  int errors = 0;

  task automatic fail(input string what);
    $display("FAIL %0t: %s", $time, what);
    errors++;
  endtask

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok)
      fail(what);
  endtask

  // clock gates of the playback registers
  gate_watch #(.NAME("u_seq.u_row_gate")) row_watch (
    .clk, .rst_n, .scan_en,
    .enable(dut.u_row_gate.enable),
    .source(dut.address_run),
    .gated_clk(dut.u_row_gate.gated_clk),
    .value({dut.tile_row, dut.row_res_strobe, dut.state_row})
  );

  gate_watch #(.NAME("u_seq.u_state_select_gate")) state_select_watch (
    .clk, .rst_n, .scan_en,
    .enable(dut.u_state_select_gate.enable),
    .source(dut.address_run),
    .gated_clk(dut.u_state_select_gate.gated_clk),
    .value({st_a_select, st_a_early})
  );

  gate_watch #(.NAME("u_seq.u_coef_select_gate")) coef_select_watch (
    .clk, .rst_n, .scan_en,
    .enable(dut.u_coef_select_gate.enable),
    .source(running),
    .gated_clk(dut.u_coef_select_gate.gated_clk),
    .value({op_coef_group, op_coef_member})
  );

  gate_watch #(.NAME("u_seq.u_step_gate")) step_watch (
    .clk, .rst_n, .scan_en,
    .enable(dut.u_step_gate.enable),
    .source(dut.address_first),
    .gated_clk(dut.u_step_gate.gated_clk),
    .value(dut.step)
  );

  // A gated group is used only in the cycle after its gate was open: a row
  // with tile_on or state_on, the state unit's read ahead with st_valid, the
  // coefficient bank's with a valid operation.
  logic address_run_before = 1'b0;
  logic st_read_on_before = 1'b0;
  logic op_read_on_before = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      check(!(dut.tile_on || dut.state_on) || address_run_before,
            "tile_on or state_on without address_run in the cycle before");
      check(st_valid == '0 || st_read_on_before, "st_valid without st_read_on in the cycle before");
      check(op_valid == '0 || op_read_on_before, "op_valid without op_read_on in the cycle before");
      check(!dut.address_run || running, "address_run without running");
      // a reset or a refusal by the counts drops the walks of the pass
      check(!dut.walk_done || dut.state == 3'd2, "the walks ended outside S_WALK");
    end
    address_run_before = dut.address_run;
    st_read_on_before = st_read_on;
    op_read_on_before = op_read_on;
  end

  // a message is sent 600 cycles after the hand-over
  always_ff @(posedge clk) begin
    if (done_valid)
      out_hold <= 600;
    else if (out_hold != 0)
      out_hold <= out_hold - 1;
    out_busy <= done_valid || out_hold > 1;
  end

  // step log, built from the descriptor at each launch
  string steps [$];
  int    step_templates [$];
  int    issued [TT_COUNT];
  int    matched [TT_COUNT];
  int    interlock_waits = 0;
  int    pushes = 0;
  int    pops = 0;
  int    swaps = 0;
  int    loads = 0;
  int    writes = 0;
  int    refused_events = 0;
  int    res_links [$];
  int    cycle = 0;
  int    enable_cycle = 0;
  int    take_cycle = 0;

  function automatic int template_of(input int row, input bit tile);
    for (int k = 0; k < (tile ? TT_COUNT : ST_COUNT); k++)
      if ((tile ? TT_BASE[k] : ST_BASE[k]) == row)
        return k;
    return -1;
  endfunction

  function automatic string template_name(input int tt);
    case (tt)
      TT_IDLE:      return "IDLE";
      TT_FWD_REV:   return "FWD_REV";
      TT_FWD_PRI:   return "FWD_PRI";
      TT_FWDR_REV:  return "FWDR_REV";
      TT_FWDR_PRI:  return "FWDR_PRI";
      TT_FWDS_REV:  return "FWDS_REV";
      TT_FWDS_PRI:  return "FWDS_PRI";
      TT_FWDRS_REV: return "FWDRS_REV";
      TT_FWDRS_PRI: return "FWDRS_PRI";
      TT_BWD_REV:   return "BWD_REV";
      TT_BWD_PRI:   return "BWD_PRI";
      TT_BWDL_REV:  return "BWDL_REV";
      TT_BWDL_PRI:  return "BWDL_PRI";
      TT_FORM:      return "FORM";
      default:      return $sformatf("template %0d", tt);
    endcase
  endfunction

  function automatic string when(input bit condition, input string text);
    if (condition)
      return text;
    return "";
  endfunction

  function automatic string slot_text(input logic [7:0] address, input logic zero);
    return zero ? "z" : $sformatf("%0d", address);
  endfunction

  function automatic string describe();
    string s;
    int tt;
    int st;
    tt = template_of(int'(dut.next_head.tile_row), 1'b1);
    st = template_of(int'(dut.next_head.state_row), 1'b0);
    case (tt)
      TT_IDLE: s = (st == ST_IDLE) ? string'("LOAD") : string'("LEAD");
      TT_FWD_REV, TT_FWD_PRI, TT_FWDR_REV, TT_FWDR_PRI, TT_FWDS_REV, TT_FWDS_PRI, TT_FWDRS_REV, TT_FWDRS_PRI: begin
        s = "FWD";
        if (tt == TT_FWDR_REV || tt == TT_FWDR_PRI || tt == TT_FWDRS_REV || tt == TT_FWDRS_PRI)
          s = {s, "R"};
        if (tt == TT_FWDS_REV || tt == TT_FWDS_PRI || tt == TT_FWDRS_REV || tt == TT_FWDRS_PRI)
          s = {s, "S"};
        if (tt == TT_FWD_PRI || tt == TT_FWDR_PRI || tt == TT_FWDS_PRI || tt == TT_FWDRS_PRI)
          s = {s, "p"};
        s = $sformatf("%s %0d r0=%s r1=%0d", s, dut.next_step.link,
                      slot_text(8'(dut.next_step.base_r0), dut.next_step.r0_zero), dut.next_step.base_r1);
      end
      TT_FORM: begin
        s = $sformatf("FORM %0d r0=%0d r1=%0d", dut.next_step.link, dut.next_step.base_r0, dut.next_step.base_r1);
        if (dut.next_step.base_r2 != dut.next_step.base_r0 || !dut.next_step.leaf_load)
          s = {s, " bad-r2"};
      end
      TT_BWD_REV, TT_BWD_PRI, TT_BWDL_REV, TT_BWDL_PRI: begin
        s = $sformatf("BWD%s%s %0d r0=%0d r1=%s", when(tt == TT_BWDL_REV || tt == TT_BWDL_PRI, "L"),
                      when(tt == TT_BWD_PRI || tt == TT_BWDL_PRI, "p"), dut.next_step.link, dut.next_step.base_r0,
                      dut.next_step.r1_no_write ? "-" : $sformatf("%0d", dut.next_step.base_r1));
        if (dut.next_step.leaf_load)
          s = {s, $sformatf(" r2=%0d", dut.next_step.base_r2)};
        s = {s, when(dut.next_step.add_zero, " a=z"), when(!dut.next_step.add_zero && dut.next_step.add_fin, " a=f"),
             when(!dut.next_step.add_zero && !dut.next_step.add_fin, " a=s")};
        if (dut.next_step.add_zero != dut.next_step.r1_no_write)
          s = {s, " bad-nw"};
      end
      default: s = $sformatf("template %0d", tt);
    endcase
    if (st == ST_FWD_REV || st == ST_FWD_PRI)
      s = {s, when(st == ST_FWD_PRI, " | sFp"), when(st == ST_FWD_REV, " | sF")};
    if (st == ST_BWD_REV || st == ST_BWD_PRI)
      s = {s, $sformatf(" | sB%s g=%0d t=%s a=%s", when(st == ST_BWD_PRI, "p"), dut.next_step.state_g,
                        slot_text(dut.next_step.state_target, dut.next_step.state_target_zero),
                        slot_text(dut.next_step.state_add, dut.next_step.state_add_zero))};
    if (dut.next_step.load_en)
      s = {s, $sformatf(" ld=%s%s%0d%s%s%s%s", when(dut.next_step.load_kind == 2'd1, "F"), when(dut.next_step.load_kind != 2'd1, "B"), dut.next_step.load_link,
                        when(dut.next_step.load_par_fwd, ".pf"), when(dut.next_step.load_leaf, ".l"),
                        when(dut.next_step.load_leaf_fwd, ".lf"), when(dut.next_step.load_last, ".L"))};
    if (dut.next_step.write_en)
      s = {s, $sformatf(" w%0d", dut.next_step.write_link)};
    if (dut.next_head.wait_result)
      s = {s, " W"};
    return s;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (q_take)
      take_cycle = cycle;
    if (tile_clk_en != '0 && enable_cycle < take_cycle)
      enable_cycle = cycle;
    // pass_start reaches the tiles' port registers 4 cycles after the clock enables
    if (op_pass_start)
      check(cycle - enable_cycle == 2, $sformatf("pass_start %0d cycles after the clock enables", cycle - enable_cycle));
    // stream and push descriptors at the force store ports go with the step launched last, and one in the
    // cycle of a launch with the step before it
    if (stream_start && steps.size() != 0)
      steps[$] = {steps[$], stream_words == 5'd18 ? $sformatf(" | s=%0d,%0d/18", stream_base, stream_second_base)
                                                : $sformatf(" | s=%0d/%0d", stream_base, stream_words)};
    if (push_desc && steps.size() != 0)
      steps[$] = {steps[$], $sformatf(" | p=%0d/%0d", push_base, push_tuples)};
    if (dut.launch) begin
      int tt;
      tt = template_of(int'(dut.next_head.tile_row), 1'b1);
      steps.push_back(describe());
      step_templates.push_back(tt);
      if (tt >= 0)
        issued[tt]++;
    end
    if (dut.next_valid && dut.next_head.wait_result && out_busy && dut.state == 3'd4 && !dut.address_run)
      interlock_waits++;
    if (push)
      pushes++;
    if (pop)
      pops++;
    swaps += int'(swap);
    loads += int'(ld_start);
    writes += int'(wr_start);
    if (ev_refused)
      refused_events++;
    if (res_write)
      res_links.push_back(int'(res_link));
    if (running && dut.state == 3'd4)
      check(tile_clk_en == active, "active differs from the clock enables");
  end

  // patch spot checks on the outputs
  always @(posedge clk)
    if (rst_n)
      for (int l = 0; l < LANES; l++) begin
        logic [OP_W_TB-1:0] op;
        op = dut.tile_row[OP_W_TB*l +: OP_W_TB];
        if (!dut.tile_on)
          continue;
        if (op[TOP_ADDEND_LSB] && op_valid[l]) begin
          if (dut.step.add_zero)
            check(op_src_kind[2*l +: 2] == 2'(SRC_ZERO), "addend not zero for a base parent");
          else if (dut.step.add_fin)
            check(op_src_kind[2*l +: 2] == 2'(SRC_FIN), "addend not fin for a last child");
          else
            check(op_src_vec[3*l +: 3] == 3'(dut.step.base_r1 + op[TOP_SRC_IDX_LSB +: 3]), "addend not from the target slot");
        end
        if (op[TOP_FORM_LSB] && op[TOP_VALID_LSB])
          check(op_valid[l] == dut.step.leaf_load, "form operation not dropped or not kept");
        if (op[TOP_VALID_LSB] && !op[TOP_ADDEND_LSB] && op[TOP_SRC_KIND_LSB +: 2] == 2'(SRC_VSTORE)
            && op[TOP_SRC_ROLE_LSB +: 2] == 2'd0 && !op[TOP_FORM_LSB]) begin
          if (dut.step.r0_zero)
            check(op_src_kind[2*l +: 2] == 2'(SRC_ZERO), "R0 operand not zero for a base parent");
          else
            check(op_src_vec[3*l +: 3] == 3'(dut.step.base_r0 + op[TOP_SRC_IDX_LSB +: 3]), "R0 operand vector");
        end
        if (op[TOP_VALID_LSB] && op[TOP_WB_KIND_LSB +: 2] == 2'(WB_VSTORE) && op[TOP_WB_ROLE_LSB +: 2] == 2'd1)
          check(op_wb_kind[2*l +: 2] == (dut.step.r1_no_write ? 2'(WB_NONE) : 2'(WB_VSTORE)), "R1 write enable");

        // vectors of the other roles: restores write R0, saves and forward rows read R1, leaf loads write R2
        if (op[TOP_VALID_LSB] && op_valid[l] && op[TOP_WB_KIND_LSB +: 2] == 2'(WB_VSTORE)) begin
          if (op[TOP_WB_ROLE_LSB +: 2] == 2'd0)
            check(op_wb_vec[3*l +: 3] == 3'(dut.step.base_r0 + op[TOP_WB_IDX_LSB +: 3]), "R0 write vector");
          if (op[TOP_WB_ROLE_LSB +: 2] == 2'd1 && !dut.step.r1_no_write)
            check(op_wb_vec[3*l +: 3] == 3'(dut.step.base_r1 + op[TOP_WB_IDX_LSB +: 3]), "R1 write vector");
          if (op[TOP_WB_ROLE_LSB +: 2] == 2'd2)
            check(op_wb_vec[3*l +: 3] == 3'(dut.step.base_r2 + op[TOP_WB_IDX_LSB +: 3]), "R2 write vector");
        end
        if (op[TOP_VALID_LSB] && op_valid[l] && !op[TOP_ADDEND_LSB] && op[TOP_SRC_KIND_LSB +: 2] == 2'(SRC_VSTORE)
            && op[TOP_SRC_ROLE_LSB +: 2] == 2'd1)
          check(op_src_kind[2*l +: 2] == 2'(SRC_VSTORE)
                && op_src_vec[3*l +: 3] == 3'(dut.step.base_r1 + op[TOP_SRC_IDX_LSB +: 3]), "R1 operand vector");
      end

  function automatic logic [143:0] joints(input int parent [], input int prismatic []);
    logic [143:0] t;
    t = '0;
    foreach (parent[i])
      t[6*i +: 6] = {prismatic[i] != 0, 5'(parent[i])};
    return t;
  endfunction

  task automatic run_pass(input string name, input logic ctx, input int links, input int col0, input int ncols,
                          input int tag, input int reason, input string expect_steps [], input int saves,
                          input int popped);
    int n_steps;
    int start_pushes;
    int start_pops;
    int start_refused;
    int start_swaps;
    int start_loads;
    int start_writes;
    start_swaps = swaps;
    start_loads = loads;
    start_writes = writes;
    start_pushes = pushes;
    start_pops = pops;
    start_refused = refused_events;
    steps.delete();
    step_templates.delete();
    res_links.delete();
    @(negedge clk);
    q_valid = 1'b1;
    q_ctx = ctx;
    q_links = 5'(links);
    q_col0 = 5'(col0);
    q_ncols = 4'(ncols);
    q_tag = 16'(tag);
    @(posedge clk);
    while (!q_take)
      @(posedge clk);
    @(negedge clk);
    q_valid = 1'b0;
    while (!done_valid)
      @(posedge clk);
    check(!(done_reason != 3'(reason) || done_tag != 16'(tag) || done_links != 5'(links) || done_ctx != ctx), $sformatf("%s: reason %0d tag %0h, expected %0d %0h", name, done_reason, done_tag, reason, tag));
    n_steps = steps.size();
    check(!(n_steps != expect_steps.size()), $sformatf("%s: %0d steps, expected %0d", name, n_steps, expect_steps.size()));
    for (int k = 0; k < n_steps && k < expect_steps.size(); k++) begin
      check(!(steps[k] != expect_steps[k]), $sformatf("%s step %0d:\n  got      %s\n  expected %s", name, k, steps[k], expect_steps[k]));
      if (steps[k] == expect_steps[k] && step_templates[k] >= 0)
        matched[step_templates[k]]++;
    end
    if (reason == 0) begin
      check(!(pushes - start_pushes != 12 * links + 24 * saves), $sformatf("%s: %0d pushes", name, pushes - start_pushes));
      check(pops - start_pops == popped, $sformatf("%s: %0d pops, expected %0d", name, pops - start_pops, popped));
      // LOAD and the 2n state tasks swap, every task is loaded, every forward task written
      check(swaps - start_swaps == 2 * links + 1 && loads - start_loads == 2 * links && writes - start_writes == links,
            $sformatf("%s: %0d swaps, %0d loads, %0d writes", name, swaps - start_swaps, loads - start_loads,
                      writes - start_writes));
      check(!(res_links.size() != links), $sformatf("%s: %0d result rows", name, res_links.size()));
      foreach (res_links[k])
        check(!(res_links[k] != links - 1 - k), $sformatf("%s: result row %0d is link %0d", name, k, res_links[k]));
    end
    $display("%s: %0d steps, reason %0d, %0d cycles from take to hand-over", name, n_steps, done_reason,
             cycle - take_cycle);
    @(posedge clk);
    @(negedge clk);
    check(!(tile_clk_en != '0), "clock enables left on");
    check(!(refused_events - start_refused != (reason != 0 ? 1 : 0)), $sformatf("%s: %0d refusal events", name, refused_events - start_refused));
  endtask

  // hand-derived step tables
  string chain_steps [] = '{
    "LOAD ld=F0",
    "LEAD | sF ld=F1.pf",
    "FWD 0 r0=z r1=0 | sFp ld=F2.pf w0 | p=0/12",
    "FWDp 1 r0=0 r1=4 | sF ld=B2.l.lf.L w1 | p=9/12",
    "FWD 2 r0=4 r1=0 | sB g=116 t=134 a=122 ld=B1.L w2 | p=18/12",
    "FORM 2 r0=0 r1=2 W | s=18/9",
    "BWD 2 r0=0 r1=2 a=f | sBp g=134 t=128 a=122 ld=B0 | s=9/9",
    "BWDp 1 r0=2 r1=0 a=f | sB g=128 t=z a=z | s=0/9",
    "BWD 0 r0=0 r1=- a=z"
  };

  string star_steps [] = '{
    "LOAD ld=F0",
    "LEAD | sF ld=F1.pf",
    "FWD 0 r0=z r1=0 | sF ld=F2 w0 | p=0/12",
    "FWD 1 r0=0 r1=4 | sF ld=F3 w1 | p=9/12",
    "FWD 2 r0=0 r1=4 | sF ld=B3.l.lf.L w2 | p=18/12",
    "FWD 3 r0=0 r1=4 | sB g=116 t=140 a=122 ld=B2.l w3 | p=27/12",
    "FORM 3 r0=0 r1=4 W | s=27/9",
    "BWDL 3 r0=0 r1=4 r2=2 a=f | sB g=116 t=140 a=140 ld=B1.l | s=18,0/18",
    "BWD 2 r0=2 r1=4 r2=0 a=s | sB g=116 t=140 a=140 ld=B0 | s=9/9",
    "BWD 1 r0=0 r1=4 a=s | sB g=140 t=z a=z",
    "BWD 0 r0=4 r1=- a=z"
  };

  string tree_steps [] = '{
    "LOAD ld=F0",
    "LEAD | sF ld=F1.pf",
    "FWDS 0 r0=z r1=0 | sF ld=F2.pf w0 | p=216/24 | p=0/12",
    "FWD 1 r0=0 r1=4 | sFp ld=F3 w1 | p=9/12",
    "FWDp 2 r0=4 r1=0 | sF ld=F4 w2 | p=18/12",
    "FWD 3 r0=4 r1=0 | sFp ld=B4.l.lf.L w3 | p=27/12",
    "FWDRp 4 r0=0 r1=4 | sBp g=116 t=140 a=122 ld=B3.l.L w4 | s=216,225/18 | p=36/12",
    "FORM 4 r0=0 r1=4 W | s=36/9",
    "BWDLp 4 r0=0 r1=4 r2=2 a=f | sB g=116 t=146 a=122 ld=B2.l | s=27,0/18",
    "BWDL 3 r0=2 r1=6 r2=0 a=f | sBp g=116 t=146 a=146 ld=B1 | s=18,9/18",
    "BWDp 2 r0=0 r1=6 a=s | sB g=146 t=140 a=140 ld=B0",
    "BWD 1 r0=6 r1=4 a=s | sB g=140 t=z a=z",
    "BWD 0 r0=4 r1=- a=z"
  };

  string nest_steps [] = '{
    "LOAD ld=F0",
    "LEAD | sF ld=F1.pf",
    "FWDS 0 r0=z r1=0 | sFp ld=F2.pf w0 | p=216/24 | p=0/12",
    "FWDp 1 r0=0 r1=4 | sF ld=F3 w1 | p=9/12",
    "FWD 2 r0=4 r1=0 | sF ld=F4 w2 | p=18/12",
    "FWD 3 r0=4 r1=0 | sFp ld=F5.pf w3 | p=27/12",
    "FWDRSp 4 r0=0 r1=4 | sF ld=F6.pf w4 | s=216,225/18 | p=234/24 | p=36/12",
    "FWD 5 r0=4 r1=0 | sFp ld=F7 w5 | p=45/12",
    "FWDp 6 r0=0 r1=4 | sFp ld=B7.l.lf.L w6 | p=54/12",
    "FWDRp 7 r0=4 r1=0 | sBp g=116 t=146 a=122 ld=B6.l.L w7 | s=234,243/18 | p=63/12",
    "FORM 7 r0=0 r1=6 W | s=63/9",
    "BWDLp 7 r0=0 r1=6 r2=2 a=f | sBp g=116 t=128 a=122 ld=B5 | s=54,36/18",
    "BWDp 6 r0=2 r1=0 a=f | sB g=128 t=146 a=146 ld=B4.L | s=45/9",
    "BWD 5 r0=0 r1=6 a=s | sBp g=146 t=140 a=122 ld=B3.l.L",
    "BWDLp 4 r0=6 r1=4 r2=0 a=f | sB g=116 t=146 a=122 ld=B2.l | s=27,0/18",
    "BWDL 3 r0=0 r1=6 r2=2 a=f | sB g=116 t=146 a=146 ld=B1 | s=18,9/18",
    "BWD 2 r0=2 r1=6 a=s | sBp g=146 t=140 a=140 ld=B0",
    "BWDp 1 r0=6 r1=4 a=s | sB g=140 t=z a=z",
    "BWD 0 r0=4 r1=- a=z"
  };

  // the tree and the nest with every joint type inverted
  string tree_flip_steps [] = '{
    "LOAD ld=F0",
    "LEAD | sFp ld=F1.pf",
    "FWDSp 0 r0=z r1=0 | sFp ld=F2.pf w0 | p=216/24 | p=0/12",
    "FWDp 1 r0=0 r1=4 | sF ld=F3 w1 | p=9/12",
    "FWD 2 r0=4 r1=0 | sFp ld=F4 w2 | p=18/12",
    "FWDp 3 r0=4 r1=0 | sF ld=B4.l.lf.L w3 | p=27/12",
    "FWDR 4 r0=0 r1=4 | sB g=116 t=140 a=122 ld=B3.l.L w4 | s=216,225/18 | p=36/12",
    "FORM 4 r0=0 r1=4 W | s=36/9",
    "BWDL 4 r0=0 r1=4 r2=2 a=f | sBp g=116 t=146 a=122 ld=B2.l | s=27,0/18",
    "BWDLp 3 r0=2 r1=6 r2=0 a=f | sB g=116 t=146 a=146 ld=B1 | s=18,9/18",
    "BWD 2 r0=0 r1=6 a=s | sBp g=146 t=140 a=140 ld=B0",
    "BWDp 1 r0=6 r1=4 a=s | sBp g=140 t=z a=z",
    "BWDp 0 r0=4 r1=- a=z"
  };

  string nest_flip_steps [] = '{
    "LOAD ld=F0",
    "LEAD | sFp ld=F1.pf",
    "FWDSp 0 r0=z r1=0 | sF ld=F2.pf w0 | p=216/24 | p=0/12",
    "FWD 1 r0=0 r1=4 | sFp ld=F3 w1 | p=9/12",
    "FWDp 2 r0=4 r1=0 | sFp ld=F4 w2 | p=18/12",
    "FWDp 3 r0=4 r1=0 | sF ld=F5.pf w3 | p=27/12",
    "FWDRS 4 r0=0 r1=4 | sFp ld=F6.pf w4 | s=216,225/18 | p=234/24 | p=36/12",
    "FWDp 5 r0=4 r1=0 | sF ld=F7 w5 | p=45/12",
    "FWD 6 r0=0 r1=4 | sF ld=B7.l.lf.L w6 | p=54/12",
    "FWDR 7 r0=4 r1=0 | sB g=116 t=146 a=122 ld=B6.l.L w7 | s=234,243/18 | p=63/12",
    "FORM 7 r0=0 r1=6 W | s=63/9",
    "BWDL 7 r0=0 r1=6 r2=2 a=f | sB g=116 t=128 a=122 ld=B5 | s=54,36/18",
    "BWD 6 r0=2 r1=0 a=f | sBp g=128 t=146 a=146 ld=B4.L | s=45/9",
    "BWDp 5 r0=0 r1=6 a=s | sB g=146 t=140 a=122 ld=B3.l.L",
    "BWDL 4 r0=6 r1=4 r2=0 a=f | sBp g=116 t=146 a=122 ld=B2.l | s=27,0/18",
    "BWDLp 3 r0=0 r1=6 r2=2 a=f | sBp g=116 t=146 a=146 ld=B1 | s=18,9/18",
    "BWDp 2 r0=2 r1=6 a=s | sB g=146 t=140 a=140 ld=B0",
    "BWD 1 r0=6 r1=4 a=s | sBp g=140 t=z a=z",
    "BWDp 0 r0=4 r1=- a=z"
  };

  string none [] = '{};
  int reset_points [] = '{1, 4, 6};

  // A compute reset in the middle of the walks drops the pass. With +bad_held_pass the queue keeps offering
  // it through the reset, against the rule that a reset empties the queue, so it must be taken again.
  task automatic reset_in_walk(input int links, input int after);
    int start_refused;
    start_refused = refused_events;
    @(negedge clk);
    q_valid = 1'b1;
    q_ctx = 1'b0;
    q_links = 5'(links);
    q_col0 = '0;
    q_ncols = 4'd2;
    q_tag = 16'h0d00 + 16'(after);
    @(posedge clk);
    while (!q_take)
      @(posedge clk);
    @(negedge clk);
    q_valid = $test$plusargs("bad_held_pass");
    repeat (after) @(negedge clk);
    check(!done_valid && tile_clk_en == '0, $sformatf("walks of %0d links over %0d cycles after the take", links, after));
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (4 * links + 12) begin
      @(negedge clk);
      check(!done_valid && !running && tile_clk_en == '0 && !op_pass_start,
            $sformatf("pass taken or handed over after a reset in the walks, %0d cycles after the take", after));
    end
    q_valid = 1'b0;
    check(refused_events == start_refused, "refusal event after a reset in the walks");
  endtask

  initial begin
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    table0 = joints('{31, 0, 1}, '{0, 1, 0});
    table1 = joints('{31, 0, 0, 0}, '{0, 0, 0, 0});
    table_valid = 2'b11;
    run_pass("chain", 1'b0, 3, 0, 2, 16'h0c01, 0, chain_steps, 0, 36);
    // the star follows while the chain's message is still going out
    run_pass("star", 1'b1, 4, 0, 4, 16'h0c02, 0, star_steps, 0, 48);
    check(interlock_waits != 0, "the backward sweep never waited for the output stream");

    table0 = joints('{31, 0, 1, 1, 0}, '{0, 0, 1, 0, 1});
    run_pass("tree", 1'b0, 5, 1, 4, 16'h0c03, 0, tree_steps, 1, 84);
    // a link that restores and saves (FWDRS), and a branch link under a branch link's last child
    table1 = joints('{31, 0, 1, 1, 0, 4, 5, 4}, '{0, 1, 0, 0, 1, 0, 1, 1});
    run_pass("nest", 1'b1, 8, 0, 8, 16'h0c05, 0, nest_steps, 2, 144);

    // FWDR and FWDRS at revolute links and FWDS at prismatic ones, each shape on the other context.
    // +bad_no_flips leaves them out, and the template count below must then fail.
    if (!$test$plusargs("bad_no_flips")) begin
      table1 = joints('{31, 0, 1, 1, 0}, '{1, 1, 0, 1, 0});
      run_pass("tree flipped", 1'b1, 5, 1, 4, 16'h0c06, 0, tree_flip_steps, 1, 84);
      table0 = joints('{31, 0, 1, 1, 0, 4, 5, 4}, '{1, 0, 1, 1, 0, 1, 0, 0});
      run_pass("nest flipped", 1'b0, 8, 0, 8, 16'h0c07, 0, nest_flip_steps, 2, 144);
    end

    // refusals
    table1 = joints('{31, 31, 0, 1}, '{0, 0, 0, 0});
    run_pass("quadruped order", 1'b1, 4, 0, 2, 16'h0e03, 3, none, 0, 0);
    table1 = joints('{31, 0, 1, 2, 2, 1, 0}, '{0, 0, 0, 0, 0, 0, 0});
    run_pass("three open branches", 1'b1, 7, 0, 2, 16'h0e04, 4, none, 0, 0);
    run_pass("counts", 1'b1, 7, 5, 3, 16'h0e02, 2, none, 0, 0);
    table_valid = 2'b01;
    run_pass("table invalid", 1'b1, 7, 5, 3, 16'h0e01, 1, none, 0, 0);

    // a refusal by the counts stops the walks that began with the take, and the next pass follows at once
    table0 = joints('{31, 0, 1}, '{0, 1, 0});
    run_pass("counts before a chain", 1'b0, 3, 2, 2, 16'h0e05, 2, none, 0, 0);
    run_pass("chain after a count refusal", 1'b0, 3, 0, 2, 16'h0c04, 0, chain_steps, 0, 36);

    // compute resets in the first walk, in the second and in the last cycle of the walks, each followed by
    // a whole pass
    foreach (reset_points[i]) begin
      int after;
      after = reset_points[i];
      reset_in_walk(3, after);
      run_pass($sformatf("chain after a reset %0d cycles into the walks", after), 1'b0, 3, 0, 2, 16'h0c10 + after, 0,
               chain_steps, 0, 36);
    end

    // shift mode between passes: every gate runs with its enable low
    repeat (4) @(negedge clk);
    scan_en = 1'b1;
    repeat (12) @(negedge clk);
    scan_en = 1'b0;
    run_pass("chain after shift", 1'b0, 3, 0, 2, 16'h0c20, 0, chain_steps, 0, 36);

    // tile templates issued and matched against a step table
    for (int k = 0; k < TT_COUNT; k++) begin
      $display("seq_tb: %-9s issued %0d, matched %0d", template_name(k), issued[k], matched[k]);
      check(matched[k] != 0, $sformatf("tile template %s never issued in a checked step", template_name(k)));
    end

    row_watch.finish();
    state_select_watch.finish();
    coef_select_watch.finish();
    step_watch.finish();
    checks += row_watch.checks + state_select_watch.checks + coef_select_watch.checks + step_watch.checks;
    errors += row_watch.errors + state_select_watch.errors + coef_select_watch.errors + step_watch.errors;

    $display("seq_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("seq_tb: PASS");
    else
      $display("seq_tb: FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL seq_tb: time-out");
    $finish;
  end

endmodule
