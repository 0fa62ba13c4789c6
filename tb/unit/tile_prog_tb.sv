`timescale 1ns/1ps

module tile_prog_tb;

  import drnea_pkg::*;

  typedef struct {
    bit          valid;
    logic [23:0] coef;
    logic [1:0]  src_kind;
    logic [2:0]  src_vec;
    logic [2:0]  src_elem;
    bit          first;
    logic [1:0]  wb_kind;
    logic [2:0]  wb_vec;
    logic [2:0]  wb_elem;
    bit          cond;
  } op_t;

  typedef struct {
    bit          rst_n;
    bit          clk_en;
    op_t         op [LANES];
    logic [4:0]  link;
    logic [4:0]  col0;
    bit          pass_start;
    bit          fin_valid;
    logic [23:0] fin_data;
  } inputs_t;

  // an operation after its product, on its way to the write-back
  typedef struct {
    bit          valid;
    logic [1:0]  wb_kind;
    logic [2:0]  wb_vec;
    logic [2:0]  wb_elem;
    logic [23:0] value;
    bit          known;
    bit          sat;
    bit          ovf;
  } result_t;

  typedef struct {
    bit      pass_start;
    result_t lane [LANES];
  } bundle_t;

  logic                clk = 1'b0;
  logic                rst_n;
  logic                clk_en;
  logic [3:0]          tile_id;
  logic [LANES-1:0]    bc_valid;
  logic [LANES*24-1:0] bc_coef;
  logic [LANES*2-1:0]  bc_src_kind;
  logic [LANES*3-1:0]  bc_src_vec;
  logic [LANES*3-1:0]  bc_src_elem;
  logic [LANES-1:0]    bc_first;
  logic [LANES*2-1:0]  bc_wb_kind;
  logic [LANES*3-1:0]  bc_wb_vec;
  logic [LANES*3-1:0]  bc_wb_elem;
  logic [LANES-1:0]    bc_cond;
  logic [4:0]          bc_link;
  logic [4:0]          bc_col0;
  logic                bc_pass_start;
  logic                fin_valid;
  logic [23:0]         fin_data;
  logic [23:0]         fout_data;
  logic [23:0]         res_q;
  logic [23:0]         res_qd;
  logic                res_sat;
  logic                res_ovf;
  logic [1:0]          scan_out;

  drnea_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .clk_en        (clk_en),
    .tile_id       (tile_id),
    .bc_valid      (bc_valid),
    .bc_coef       (bc_coef),
    .bc_src_kind   (bc_src_kind),
    .bc_src_vec    (bc_src_vec),
    .bc_src_elem   (bc_src_elem),
    .bc_first      (bc_first),
    .bc_wb_kind    (bc_wb_kind),
    .bc_wb_vec     (bc_wb_vec),
    .bc_wb_elem    (bc_wb_elem),
    .bc_cond       (bc_cond),
    .bc_link       (bc_link),
    .bc_col0       (bc_col0),
    .bc_pass_start (bc_pass_start),
    .fin_valid     (fin_valid),
    .fin_data      (fin_data),
    .fout_data     (fout_data),
    .res_q         (res_q),
    .res_qd        (res_qd),
    .res_sat       (res_sat),
    .res_ovf       (res_ovf),
    .scan_en       (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out)
  );

  // run settings
  string test_name = "program";
  int    seed = 1;
  int    cycles = 12000;
  real   period = 1.0;
  int    stop_per_mille = 0;
  int    reset_per_mille = 0;
  // against the rule, two lanes may write one element in a cycle, and the reference keeps the higher lane's value
  bit    two_writers = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    forever begin
      #(period / 2.0);
      clk = 1'b1;
      #(period / 2.0);
      clk = 1'b0;
    end
  end

  // own generator, so that a seed gives the same program in any simulator
  longint unsigned rng = 64'h9E3779B97F4A7C15;

  function automatic int unsigned draw();
    rng ^= rng >> 12;
    rng ^= rng << 25;
    rng ^= rng >> 27;
    return int'((rng * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic int pick(input int n);
    return int'(draw() % n);
  endfunction

  function automatic bit chance(input int per_mille);
    return pick(1000) < per_mille;
  endfunction

  // Q8.16 values, mostly within +-2.0 so that the sticky flags are clear most of the time, and now and then
  // large enough to clamp
  function automatic logic [23:0] random_value();
    int choice;
    choice = pick(1000);
    if (choice < 4) return 24'(draw());
    if (choice < 6) return pick(2) ? 24'h7FFFFF : 24'h800000;
    if (choice < 40) return 24'($signed(20'(draw())));
    return 24'($signed(18'(draw())));
  endfunction

  // reference of the tile, after the specification's operation semantics and timing
  logic        rst_q = 1'bx;
  logic        en_q = 1'bx;
  bit          live = 1'b0;
  logic [23:0] store [8][6];
  bit          store_known [8][6];
  longint      acc [LANES];
  bit          acc_known [LANES];
  logic [23:0] fin_held;
  bit          fin_known = 1'b0;
  bundle_t     flight [4];
  logic [23:0] model_fout;
  logic [23:0] model_res_q;
  logic [23:0] model_res_qd;
  bit          fout_known = 1'b0;
  bit          res_q_known = 1'b0;
  bit          res_qd_known = 1'b0;
  bit          model_sat;
  bit          model_ovf;
  bit          flags_known = 1'b0;

  // counts
  longint checks = 0;
  int     errors = 0;
  longint issued = 0;
  longint count_fout = 0;
  longint count_res = 0;
  longint count_sat = 0;
  longint count_ovf = 0;
  longint count_cond_zero = 0;
  longint count_gap_chain = 0;
  longint count_held_fin = 0;
  longint count_stops = 0;
  longint count_resets = 0;
  longint count_ignored = 0;
  longint count_in_doubt = 0;
  longint count_sat_high = 0;
  longint count_sat_low = 0;
  int     lane_idle [LANES];

  function automatic void fail(input string what);
    errors++;
    if (errors <= 20) $display("[%0t] ERROR %s", $realtime, what);
  endfunction

  function automatic longint rounded_product(input logic [23:0] coef, input logic [23:0] operand);
    longint product;
    longint result;
    longint dropped;
    product = longint'($signed(coef)) * longint'($signed(operand));
    result = product >>> 16;
    dropped = product & 64'hFFFF;
    if (dropped > 64'h8000 || (dropped == 64'h8000 && result[0])) result++;
    return result;
  endfunction

  function automatic result_t execute(input int k, input op_t op, input bit match);
    result_t r;
    logic [23:0] operand;
    bit operand_known;
    longint sum;

    r.valid = op.valid;
    r.wb_kind = op.wb_kind;
    r.wb_vec = op.wb_vec;
    r.wb_elem = op.wb_elem;
    r.value = '0;
    r.known = 1'b1;
    r.sat = 1'b0;
    r.ovf = 1'b0;
    if (!op.valid) begin
      lane_idle[k]++;
      return r;
    end
    issued++;

    operand_known = 1'b1;
    case (op.src_kind)
      2'(SRC_VSTORE): begin
        operand = store[op.src_vec][op.src_elem];
        operand_known = store_known[op.src_vec][op.src_elem];
      end
      2'(SRC_ONE): operand = 24'h010000;
      2'(SRC_ZERO): operand = 24'h000000;
      default: begin
        operand = fin_held;
        operand_known = fin_known;
      end
    endcase
    if (op.cond && !match) begin
      operand = '0;
      operand_known = 1'b1;
      count_cond_zero++;
    end

    if (op.first) begin
      sum = rounded_product(op.coef, operand);
      acc_known[k] = operand_known;
    end else begin
      sum = acc[k] + rounded_product(op.coef, operand);
      acc_known[k] = acc_known[k] && operand_known;
      if (lane_idle[k] > 0) count_gap_chain++;
    end
    lane_idle[k] = 0;
    r.ovf = sum > 64'sh7FFFFFFF || sum < -64'sh80000000;
    acc[k] = longint'($signed(sum[31:0]));
    r.known = acc_known[k];
    if (acc[k] > 64'sh7FFFFF) begin
      r.value = 24'h7FFFFF;
      r.sat = 1'b1;
    end else if (acc[k] < -64'sh800000) begin
      r.value = 24'h800000;
      r.sat = 1'b1;
    end else begin
      r.value = acc[k][23:0];
    end
    if (op.wb_kind == 2'(WB_NONE)) r.sat = 1'b0;
    return r;
  endfunction

  // the write-back of the bundle issued four root edges ago
  function automatic void land(input bundle_t b);
    bit sat;
    bit ovf;
    bit known;
    sat = 1'b0;
    ovf = 1'b0;
    known = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      if (!b.lane[k].valid) continue;
      known &= b.lane[k].known;
      sat |= b.lane[k].sat;
      ovf |= b.lane[k].ovf;
      case (b.lane[k].wb_kind)
        2'(WB_VSTORE): begin
          store[b.lane[k].wb_vec][b.lane[k].wb_elem] = b.lane[k].value;
          store_known[b.lane[k].wb_vec][b.lane[k].wb_elem] = b.lane[k].known;
        end
        2'(WB_FOUT): begin
          model_fout = b.lane[k].value;
          fout_known = b.lane[k].known;
          count_fout++;
        end
        2'(WB_RES): begin
          count_res++;
          if (b.lane[k].wb_elem == 3'd0) begin
            model_res_q = b.lane[k].value;
            res_q_known = b.lane[k].known;
          end else begin
            model_res_qd = b.lane[k].value;
            res_qd_known = b.lane[k].known;
          end
        end
        default: ;
      endcase
    end
    if (b.pass_start) begin
      model_sat = 1'b0;
      model_ovf = 1'b0;
      flags_known = 1'b1;
    end
    model_sat |= sat;
    model_ovf |= ovf;
    flags_known &= known;
    if (sat) count_sat++;
    if (ovf) count_ovf++;
  endfunction

  function automatic bundle_t idle_bundle();
    bundle_t b;
    b.pass_start = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      b.lane[k].valid = 1'b0;
      b.lane[k].known = 1'b1;
    end
    return b;
  endfunction

  // the rising edge at the end of a cycle with these inputs
  function automatic void model_edge(input inputs_t in);
    bit match;
    if (rst_q === 1'bx) begin
      rst_q = in.rst_n;
      return;
    end

    if (!rst_q) begin
      // Operations in flight may or may not complete their write-back, so what they write is unknown.
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < LANES; k++) begin
          if (!flight[s].lane[k].valid) continue;
          count_in_doubt++;
          if (flight[s].lane[k].wb_kind == 2'(WB_VSTORE)) begin
            store_known[flight[s].lane[k].wb_vec][flight[s].lane[k].wb_elem] = 1'b0;
          end
        end
        flight[s] = idle_bundle();
      end
      for (int k = 0; k < LANES; k++) begin
        acc_known[k] = 1'b0;
        lane_idle[k] = 0;
      end
      fout_known = 1'b0;
      res_q_known = 1'b0;
      res_qd_known = 1'b0;
      model_sat = 1'b0;
      model_ovf = 1'b0;
      flags_known = 1'b1;
      // every clock gate is open in reset, so the port register takes the force input
      fin_held = in.fin_data;
      fin_known = 1'b1;
      live = 1'b1;
    end else if (en_q === 1'b1) begin
      land(flight[3]);
      flight[3] = flight[2];
      flight[2] = flight[1];
      flight[1] = flight[0];
      if (in.fin_valid) begin
        fin_held = in.fin_data;
        fin_known = 1'b1;
      end else begin
        for (int k = 0; k < LANES; k++) begin
          if (in.op[k].valid && in.op[k].src_kind == 2'(SRC_FIN)) count_held_fin++;
        end
      end
      match = {1'b0, in.link} == {1'b0, in.col0} + {2'b00, tile_id};
      flight[0].pass_start = in.pass_start;
      for (int k = 0; k < LANES; k++) begin
        flight[0].lane[k] = execute(k, in.op[k], match);
      end
    end else begin
      count_ignored++;
    end

    en_q = rst_q ? in.clk_en : 1'b0;
    rst_q = in.rst_n;
  endfunction

  // whether the inputs of the coming cycle are taken as operations
  function automatic bit issuing();
    return live && rst_q === 1'b1 && en_q === 1'b1;
  endfunction

  function automatic void check_outputs();
    if (!live) return;
    if (flags_known) begin
      checks += 2;
      if (model_sat) count_sat_high++;
      else count_sat_low++;
      if (res_sat !== model_sat) fail($sformatf("res_sat %b, expected %b", res_sat, model_sat));
      if (res_ovf !== model_ovf) fail($sformatf("res_ovf %b, expected %b", res_ovf, model_ovf));
    end
    if (fout_known) begin
      checks++;
      if (fout_data !== model_fout) fail($sformatf("fout_data %h, expected %h", fout_data, model_fout));
    end
    if (res_q_known) begin
      checks++;
      if (res_q !== model_res_q) fail($sformatf("res_q %h, expected %h", res_q, model_res_q));
    end
    if (res_qd_known) begin
      checks++;
      if (res_qd !== model_res_qd) fail($sformatf("res_qd %h, expected %h", res_qd, model_res_qd));
    end
  endfunction

  // stimulus
  inputs_t next;
  int      streak [LANES];

  function automatic op_t random_op();
    op_t op;
    op.valid = pick(2) == 1;
    op.coef = random_value();
    op.src_kind = 2'(draw());
    op.src_vec = 3'(draw());
    op.src_elem = 3'(draw());
    op.first = pick(2) == 1;
    op.wb_kind = 2'(draw());
    op.wb_vec = 3'(draw());
    op.wb_elem = 3'(draw());
    op.cond = pick(2) == 1;
    return op;
  endfunction

  // Inputs that the tile must ignore. Half of them would be loud if taken: every lane valid, with products
  // that clamp, written back.
  function automatic void ignored_inputs();
    bit loud;
    loud = pick(2) == 1;
    for (int k = 0; k < LANES; k++) begin
      next.op[k] = random_op();
      if (loud) begin
        next.op[k].valid = 1'b1;
        next.op[k].coef = pick(2) ? 24'h7FFFFF : 24'h800000;
        next.op[k].src_kind = 2'(SRC_FIN);
        next.op[k].cond = 1'b0;
        next.op[k].first = k != 0;
        next.op[k].wb_kind = k == 1 ? 2'(WB_FOUT) : k == 2 ? 2'(WB_RES) : 2'(WB_VSTORE);
        next.op[k].wb_elem = 3'(pick(6));
      end
    end
    next.link = 5'(draw());
    next.col0 = 5'(draw());
    next.pass_start = pick(2) == 1;
    next.fin_valid = loud || pick(2) == 1;
    next.fin_data = loud ? 24'h7FFFFF : random_value();
  endfunction

  // one cycle of a random microprogram within the specification's rules: at most one lane writes an
  // element, fout, res_q or res_qd in a cycle, and nothing reads a value the reference does not know
  function automatic void program_inputs();
    bit store_taken [8][6];
    bit fout_taken;
    bit res_taken [2];
    bit fin_used;
    bit big_fin;
    int vec;
    int elem;
    int unknown_left;

    foreach (store_taken[n, e]) store_taken[n][e] = 1'b0;
    fout_taken = 1'b0;
    res_taken = '{1'b0, 1'b0};
    fin_used = 1'b0;
    big_fin = 1'b0;
    unknown_left = 0;
    foreach (store_known[n, e]) if (!store_known[n][e]) unknown_left++;

    next.fin_valid = pick(10) < 4;
    next.fin_data = random_value();
    next.col0 = 5'(draw());
    next.link = pick(2) ? 5'(next.col0 + 5'(tile_id)) : 5'(draw());
    next.pass_start = pick(50) == 0;

    for (int k = 0; k < LANES; k++) begin
      op_t op;
      op.valid = pick(10) < 7;
      // coefficients mostly below 1.0 in magnitude, so that values in the store do not grow pass after pass
      case (pick(4))
        0: op.coef = 24'h010000;
        1: op.coef = random_value();
        default: op.coef = 24'($signed(17'(draw())));
      endcase
      op.first = !acc_known[k] || pick(4) == 0;
      op.cond = pick(5) == 0;
      op.src_vec = '0;
      op.src_elem = '0;
      case (pick(20))
        0, 1, 2, 3, 4, 5, 6, 7, 8: begin
          op.src_kind = 2'(SRC_VSTORE);
          vec = pick(8);
          elem = pick(6);
          for (int tries = 0; tries < 48 && !store_known[vec][elem]; tries++) begin
            elem++;
            if (elem == 6) begin
              elem = 0;
              vec = (vec + 1) % 8;
            end
          end
          op.src_vec = 3'(vec);
          op.src_elem = 3'(elem);
          if (!store_known[vec][elem]) op.src_kind = 2'(SRC_ONE);
        end
        9, 10, 11: op.src_kind = 2'(SRC_ONE);
        12: op.src_kind = 2'(SRC_ZERO);
        default: begin
          op.src_kind = 2'(SRC_FIN);
          fin_used = 1'b1;
        end
      endcase
      // a random source field beside a constant operand
      if (op.src_kind != 2'(SRC_VSTORE) && pick(2) == 1) begin
        op.src_vec = 3'(draw());
        op.src_elem = 3'(draw());
      end

      op.wb_vec = 3'(draw());
      op.wb_elem = 3'(pick(6));
      case (pick(10))
        0, 1: op.wb_kind = 2'(WB_NONE);
        2, 3, 4, 5: op.wb_kind = 2'(WB_VSTORE);
        6, 7: op.wb_kind = 2'(WB_FOUT);
        default: begin
          op.wb_kind = 2'(WB_RES);
          op.wb_elem = 3'(pick(2));
        end
      endcase
      if (op.wb_kind == 2'(WB_VSTORE) && unknown_left > 0 && pick(2) == 1) begin
        foreach (store_known[n, e]) begin
          if (!store_known[n][e] && !store_taken[n][e]) begin
            op.wb_vec = 3'(n);
            op.wb_elem = 3'(e);
          end
        end
      end
      if (op.wb_kind == 2'(WB_VSTORE)) begin
        if (store_taken[op.wb_vec][op.wb_elem] && !two_writers) op.wb_kind = 2'(WB_NONE);
        else if (op.valid) store_taken[op.wb_vec][op.wb_elem] = 1'b1;
      end
      if (op.wb_kind == 2'(WB_FOUT)) begin
        if (fout_taken) op.wb_kind = 2'(WB_NONE);
        else if (op.valid) fout_taken = 1'b1;
      end
      if (op.wb_kind == 2'(WB_RES)) begin
        if (res_taken[op.wb_elem]) op.wb_kind = 2'(WB_NONE);
        else if (op.valid) res_taken[op.wb_elem] = 1'b1;
      end

      // runs of the largest products, which wrap the accumulator
      if (streak[k] == 0 && pick(600) == 0) streak[k] = 4 + pick(4);
      if (streak[k] > 0 && op.valid && acc_known[k]) begin
        streak[k]--;
        op.coef = 24'h7FF000;
        op.src_kind = 2'(SRC_FIN);
        op.first = 1'b0;
        op.cond = 1'b0;
        big_fin = 1'b1;
      end
      next.op[k] = op;
    end

    if (fin_used && !fin_known) next.fin_valid = 1'b1;
    if (big_fin) begin
      next.fin_valid = 1'b1;
      next.fin_data = pick(2) ? 24'h7FFF00 : 24'h800100;
    end
  endfunction

  function automatic void drive();
    rst_n = next.rst_n;
    clk_en = next.clk_en;
    for (int k = 0; k < LANES; k++) begin
      bc_valid[k] = next.op[k].valid;
      bc_coef[k*24 +: 24] = next.op[k].coef;
      bc_src_kind[k*2 +: 2] = next.op[k].src_kind;
      bc_src_vec[k*3 +: 3] = next.op[k].src_vec;
      bc_src_elem[k*3 +: 3] = next.op[k].src_elem;
      bc_first[k] = next.op[k].first;
      bc_wb_kind[k*2 +: 2] = next.op[k].wb_kind;
      bc_wb_vec[k*3 +: 3] = next.op[k].wb_vec;
      bc_wb_elem[k*3 +: 3] = next.op[k].wb_elem;
      bc_cond[k] = next.op[k].cond;
    end
    bc_link = next.link;
    bc_col0 = next.col0;
    bc_pass_start = next.pass_start;
    fin_valid = next.fin_valid;
    fin_data = next.fin_data;
  endfunction

  // inputs are driven at the falling edge, the reference follows the rising edge, and the outputs are
  // compared at the next falling edge
  task automatic step();
    drive();
    @(posedge clk);
    model_edge(next);
    @(negedge clk);
    check_outputs();
  endtask

  // every element through every lane's read port, three at a time into fout, res_q and res_qd
  task automatic read_back();
    int element;
    element = 0;
    for (int pass = 0; pass < LANES; pass++) begin
      for (int group = 0; group < 16; group++) begin
        next.rst_n = 1'b1;
        next.clk_en = 1'b1;
        next.fin_valid = 1'b0;
        next.pass_start = 1'b0;
        for (int k = 0; k < LANES; k++) begin
          next.op[k] = random_op();
          next.op[k].valid = 1'b0;
        end
        for (int slot = 0; slot < 3; slot++) begin
          int k;
          int n;
          int e;
          k = (group * 3 + slot + pass) % LANES;
          n = element / 6;
          e = element % 6;
          element = (element + 1) % 48;
          next.op[k].valid = 1'b1;
          next.op[k].coef = 24'h010000;
          next.op[k].src_kind = 2'(store_known[n][e] ? SRC_VSTORE : SRC_ONE);
          next.op[k].src_vec = 3'(n);
          next.op[k].src_elem = 3'(e);
          next.op[k].first = 1'b1;
          next.op[k].cond = 1'b0;
          next.op[k].wb_kind = slot == 0 ? 2'(WB_FOUT) : 2'(WB_RES);
          next.op[k].wb_elem = 3'(slot == 2);
        end
        step();
      end
    end
    for (int k = 0; k < LANES; k++) next.op[k].valid = 1'b0;
    repeat (6) step();
  endtask

  int stop_left = 0;
  int reset_left = 0;
  int tile_ids [5] = '{7, 2, 9, 4, 11};

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    two_writers = $test$plusargs("bad_two_writers");
    rng ^= 64'(seed) * 64'h100000001B3;
    void'(draw());
    tile_id = 4'(tile_ids[seed % 5]);
    void'($value$plusargs("tile_id=%d", tile_id));
    case (test_name)
      "program": ;
      "stops": stop_per_mille = 30;
      "resets": begin
        stop_per_mille = 15;
        reset_per_mille = 3;
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    $display("note: test %s seed %0d tile_id %0d period %0.3f ns", test_name, seed, tile_id, period);
    foreach (store_known[n, e]) store_known[n][e] = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      acc_known[k] = 1'b0;
      lane_idle[k] = 0;
      streak[k] = 0;
    end
    for (int s = 0; s < 4; s++) flight[s] = idle_bundle();

    // power-on reset with the clock enable low, then the enable from the first cycle after the release,
    // whose inputs the tile must still ignore
    next.rst_n = 1'b0;
    next.clk_en = 1'b0;
    ignored_inputs();
    drive();
    @(negedge clk);
    repeat (6) begin
      ignored_inputs();
      step();
    end

    for (int i = 0; i < cycles; i++) begin
      if (reset_left > 0) begin
        reset_left--;
        next.rst_n = 1'b0;
      end else begin
        next.rst_n = 1'b1;
        if (chance(reset_per_mille)) begin
          reset_left = pick(4);
          next.rst_n = 1'b0;
          count_resets++;
        end
      end
      if (stop_left > 0) begin
        stop_left--;
        next.clk_en = 1'b0;
      end else begin
        next.clk_en = 1'b1;
        if (chance(stop_per_mille)) begin
          stop_left = pick(6);
          next.clk_en = 1'b0;
          count_stops++;
        end
      end
      if (!next.rst_n && pick(2) == 1) next.clk_en = 1'b0;
      if (issuing()) program_inputs();
      else ignored_inputs();
      step();
    end

    // let the last reset and stop end, then read the whole store back
    next.rst_n = 1'b1;
    next.clk_en = 1'b1;
    for (int k = 0; k < LANES; k++) next.op[k].valid = 1'b0;
    repeat (8) begin
      if (!issuing()) ignored_inputs();
      else for (int k = 0; k < LANES; k++) next.op[k].valid = 1'b0;
      step();
    end
    read_back();

    $display("tile_prog_tb: %0d operations, %0d fout, %0d res, %0d sat, %0d ovf, res_sat high in %0d and low in %0d cycles, %0d cond zeroed, %0d chains resumed after a gap, %0d held fin operands, %0d stops, %0d resets, %0d in doubt, %0d cycles ignored",
             issued, count_fout, count_res, count_sat, count_ovf, count_sat_high, count_sat_low, count_cond_zero,
             count_gap_chain, count_held_fin, count_stops, count_resets, count_in_doubt, count_ignored);
    if (count_sat == 0 || count_ovf == 0 || count_gap_chain == 0 || count_held_fin == 0 || count_cond_zero == 0
        || count_sat_high < count_sat_low / 10 || count_sat_low < count_sat_high / 10) begin
      fail("the program left saturation, overflow, a resumed chain, a held fin operand, a zeroed correction or one level of res_sat rare");
    end
    if ((stop_per_mille > 0 && count_stops == 0) || (reset_per_mille > 0 && count_resets == 0)) begin
      fail("no clock stop or reset in a run that asks for them");
    end
    $display("tile_prog_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  end

  initial begin
    #(period * (cycles + 2000) * 2.0);
    $display("BENCH FAIL watchdog in test %s", test_name);
    $finish;
  end

endmodule
