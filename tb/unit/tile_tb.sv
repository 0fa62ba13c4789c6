module tile_tb;

  import drnea_pkg::*;

  typedef struct {
    logic        valid;
    logic [23:0] coef;
    logic [1:0]  src_kind;
    logic [2:0]  src_vec;
    logic [2:0]  src_elem;
    logic        first;
    logic [1:0]  wb_kind;
    logic [2:0]  wb_vec;
    logic [2:0]  wb_elem;
    logic        cond;
  } op_t;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                clk_en = 1'b0;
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

  always #1 clk = ~clk;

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

  // lane reference in 64-bit arithmetic
  function automatic longint rounded_product(input logic [23:0] coef, input logic [23:0] operand);
    longint product;
    longint floor_part;
    longint discarded;
    product = longint'($signed(coef)) * longint'($signed(operand));
    floor_part = product >>> 16;
    discarded = product & 64'hFFFF;
    if (discarded > 64'h8000 || (discarded == 64'h8000 && floor_part[0])) begin
      floor_part = floor_part + 1;
    end
    return floor_part;
  endfunction

  // stimulus of the coming cycle
  op_t         next_op [LANES];
  logic        next_pass_start;
  logic        next_fin_valid;
  logic [23:0] next_fin_data;
  logic [4:0]  next_link;
  logic [4:0]  next_col0;
  logic        next_clk_en;

  // model state; time counts root clock edges
  longint      cycle = 0;
  longint      model_time = 0;
  logic        clk_en_history [4];
  logic [23:0] model_store [8][6];
  longint      model_acc [LANES];
  logic        lane_started [LANES];
  logic [23:0] model_fout_data;
  logic        model_fout_known;
  logic [23:0] model_res_q;
  logic [23:0] model_res_qd;
  logic        model_res_q_known;
  logic        model_res_qd_known;
  logic        model_sat;
  logic        model_ovf;
  int          streak_left [LANES] = '{default: 0};

  // events by landing time
  int          event_writes [16];
  logic [2:0]  event_write_vec [16][LANES];
  logic [2:0]  event_write_elem [16][LANES];
  logic [23:0] event_write_data [16][LANES];
  logic        event_fout [16];
  logic [23:0] event_fout_data [16];
  logic        event_res_q [16];
  logic [23:0] event_res_q_data [16];
  logic        event_res_qd [16];
  logic [23:0] event_res_qd_data [16];
  logic        event_sat [16];
  logic        event_ovf [16];
  logic        event_clear [16];

  longint checks = 0;
  longint errors = 0;
  longint issued = 0;
  longint count_fout = 0;
  longint count_res = 0;
  longint count_sat = 0;
  longint count_ovf = 0;
  longint count_stops = 0;
  longint count_cond_zero = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("cycle %0d time %0d: %s", cycle, model_time, what);
    end
    if (errors > 200) begin
      $display("tile_tb: FAIL (too many errors)");
      $fatal(1);
    end
  endtask

  function automatic op_t idle_op();
    op_t op;
    op.valid = 1'b0;
    op.coef = '0;
    op.src_kind = 2'(SRC_ZERO);
    op.src_vec = '0;
    op.src_elem = '0;
    op.first = 1'b0;
    op.wb_kind = 2'(WB_NONE);
    op.wb_vec = '0;
    op.wb_elem = '0;
    op.cond = 1'b0;
    return op;
  endfunction

  task automatic clear_next();
    for (int k = 0; k < LANES; k++) begin
      next_op[k] = idle_op();
    end
    next_pass_start = 1'b0;
    next_fin_valid = 1'b0;
    next_fin_data = 24'($urandom);
    next_link = 5'($urandom);
    next_col0 = 5'($urandom);
  endtask

  task automatic drive(input op_t op [LANES], input logic pass_start, input logic fin_v,
                       input logic [23:0] fin_d, input logic [4:0] link, input logic [4:0] col0);
    for (int k = 0; k < LANES; k++) begin
      bc_valid[k] = op[k].valid;
      bc_coef[k*24 +: 24] = op[k].coef;
      bc_src_kind[k*2 +: 2] = op[k].src_kind;
      bc_src_vec[k*3 +: 3] = op[k].src_vec;
      bc_src_elem[k*3 +: 3] = op[k].src_elem;
      bc_first[k] = op[k].first;
      bc_wb_kind[k*2 +: 2] = op[k].wb_kind;
      bc_wb_vec[k*3 +: 3] = op[k].wb_vec;
      bc_wb_elem[k*3 +: 3] = op[k].wb_elem;
      bc_cond[k] = op[k].cond;
    end
    bc_pass_start = pass_start;
    fin_valid = fin_v;
    fin_data = fin_d;
    bc_link = link;
    bc_col0 = col0;
  endtask

  // model of the operations issued at model_time
  task automatic model_issue();
    int landing;
    int write_slot;
    logic match;
    logic [23:0] operand;
    longint sum;
    logic [31:0] acc;
    logic saturated;
    logic [23:0] clamped;

    // writes visible to this issue's reads, one cycle later
    write_slot = int'((model_time + 1) % 16);
    for (int w = 0; w < event_writes[write_slot]; w++) begin
      model_store[event_write_vec[write_slot][w]][event_write_elem[write_slot][w]] = event_write_data[write_slot][w];
    end
    event_writes[write_slot] = 0;

    match = {1'b0, next_link} == {1'b0, next_col0} + {2'b00, tile_id};
    landing = int'((model_time + 5) % 16);
    event_clear[landing] = next_pass_start;

    for (int k = 0; k < LANES; k++) begin
      if (next_op[k].valid) begin
        issued++;
        case (next_op[k].src_kind)
          2'(SRC_VSTORE): operand = model_store[next_op[k].src_vec][next_op[k].src_elem];
          2'(SRC_ONE): operand = 24'h010000;
          2'(SRC_ZERO): operand = 24'h000000;
          default: operand = next_fin_data;
        endcase
        if (next_op[k].cond && !match) begin
          operand = 24'h000000;
          count_cond_zero++;
        end
        sum = next_op[k].first ? rounded_product(next_op[k].coef, operand)
                               : model_acc[k] + rounded_product(next_op[k].coef, operand);
        acc = sum[31:0];
        if (sum > 64'sh7FFFFFFF || sum < -64'sh80000000) begin
          event_ovf[landing] = 1'b1;
        end
        model_acc[k] = longint'($signed(acc));
        saturated = $signed(acc) > 32'sh7FFFFF || $signed(acc) < -32'sh800000;
        clamped = saturated ? (acc[31] ? 24'h800000 : 24'h7FFFFF) : acc[23:0];
        if (saturated && next_op[k].wb_kind != 2'(WB_NONE)) begin
          event_sat[landing] = 1'b1;
        end
        case (next_op[k].wb_kind)
          2'(WB_VSTORE): begin
            event_write_vec[landing][event_writes[landing]] = next_op[k].wb_vec;
            event_write_elem[landing][event_writes[landing]] = next_op[k].wb_elem;
            event_write_data[landing][event_writes[landing]] = clamped;
            event_writes[landing]++;
          end
          2'(WB_FOUT): begin
            event_fout[landing] = 1'b1;
            event_fout_data[landing] = clamped;
          end
          2'(WB_RES): begin
            if (next_op[k].wb_elem == 3'd0) begin
              event_res_q[landing] = 1'b1;
              event_res_q_data[landing] = clamped;
              count_res++;
            end
            if (next_op[k].wb_elem == 3'd1) begin
              event_res_qd[landing] = 1'b1;
              event_res_qd_data[landing] = clamped;
              count_res++;
            end
          end
          default: begin
          end
        endcase
      end
    end
  endtask

  // outputs at the new model_time
  task automatic model_land();
    int slot;
    slot = int'(model_time % 16);
    if (event_fout[slot]) begin
      model_fout_data = event_fout_data[slot];
      model_fout_known = 1'b1;
      count_fout++;
    end
    if (event_res_q[slot]) begin
      model_res_q = event_res_q_data[slot];
      model_res_q_known = 1'b1;
    end
    if (event_res_qd[slot]) begin
      model_res_qd = event_res_qd_data[slot];
      model_res_qd_known = 1'b1;
    end
    model_sat = (model_sat & ~event_clear[slot]) | event_sat[slot];
    model_ovf = (model_ovf & ~event_clear[slot]) | event_ovf[slot];
    if (event_sat[slot]) count_sat++;
    if (event_ovf[slot]) count_ovf++;
    event_fout[slot] = 1'b0;
    event_res_q[slot] = 1'b0;
    event_res_qd[slot] = 1'b0;
    event_sat[slot] = 1'b0;
    event_ovf[slot] = 1'b0;
    event_clear[slot] = 1'b0;
  endtask

  task automatic check_outputs();
    checks += 3;
    if (model_fout_known) begin
      checks++;
      if (fout_data !== model_fout_data) fail($sformatf("fout_data %h expected %h", fout_data, model_fout_data));
    end
    if (model_res_q_known) begin
      checks++;
      if (res_q !== model_res_q) fail($sformatf("res_q %h expected %h", res_q, model_res_q));
    end
    if (model_res_qd_known) begin
      checks++;
      if (res_qd !== model_res_qd) fail($sformatf("res_qd %h expected %h", res_qd, model_res_qd));
    end
    if (res_sat !== model_sat) fail($sformatf("res_sat %b expected %b", res_sat, model_sat));
    if (res_ovf !== model_ovf) fail($sformatf("res_ovf %b expected %b", res_ovf, model_ovf));
    if (scan_out !== 2'b00) fail("scan_out not tied low");
  endtask

  // one clock cycle: drive, model, advance, check
  task automatic step();
    logic tick;
    op_t garbage [LANES];
    clk_en = next_clk_en;
    clk_en_history[int'(cycle % 4)] = next_clk_en;
    tick = clk_en_history[int'((cycle + 3) % 4)];
    if (tick) begin
      drive(next_op, next_pass_start, next_fin_valid, next_fin_data, next_link, next_col0);
      model_issue();
    end else begin
      // the root clock is stopped, so the tile must ignore whatever is on its ports
      for (int k = 0; k < LANES; k++) begin
        garbage[k].valid = 1'($urandom);
        garbage[k].coef = 24'($urandom);
        garbage[k].src_kind = 2'($urandom);
        garbage[k].src_vec = 3'($urandom);
        garbage[k].src_elem = 3'($urandom);
        garbage[k].first = 1'($urandom);
        garbage[k].wb_kind = 2'($urandom);
        garbage[k].wb_vec = 3'($urandom);
        garbage[k].wb_elem = 3'($urandom);
        garbage[k].cond = 1'($urandom);
      end
      drive(garbage, 1'($urandom), 1'($urandom), 24'($urandom), 5'($urandom), 5'($urandom));
    end
    @(negedge clk);
    cycle++;
    if (tick) begin
      model_time++;
      model_land();
    end
    check_outputs();
    clear_next();
  endtask

  function automatic logic [23:0] random_value();
    case ($urandom_range(9))
      0: return 24'($urandom);
      1, 2: return 24'($signed(21'($urandom)));
      default: return 24'($signed(18'($urandom)));
    endcase
  endfunction

  // random operations that keep the microprogram's rules
  task automatic random_cycle();
    logic [47:0] store_taken;
    logic fout_taken;
    logic res_q_taken;
    logic res_qd_taken;
    logic fin_used;
    int target;
    store_taken = '0;
    fout_taken = 1'b0;
    res_q_taken = 1'b0;
    res_qd_taken = 1'b0;
    fin_used = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      next_op[k].valid = $urandom_range(9) < 7;
      next_op[k].coef = ($urandom_range(3) == 0) ? 24'h010000 : random_value();
      next_op[k].src_kind = 2'($urandom);
      next_op[k].src_vec = 3'($urandom);
      next_op[k].src_elem = 3'($urandom_range(5));
      next_op[k].first = $urandom_range(3) == 0 || !lane_started[k];
      next_op[k].cond = $urandom_range(4) == 0;
      next_op[k].wb_kind = 2'($urandom);
      next_op[k].wb_vec = 3'($urandom);
      next_op[k].wb_elem = 3'($urandom_range(5));
      if (next_op[k].wb_kind == 2'(WB_VSTORE)) begin
        target = int'(next_op[k].wb_vec) * 6 + int'(next_op[k].wb_elem);
        if (store_taken[target]) begin
          next_op[k].wb_kind = 2'(WB_NONE);
        end
        store_taken[target] = 1'b1;
      end
      if (next_op[k].wb_kind == 2'(WB_FOUT)) begin
        if (fout_taken) begin
          next_op[k].wb_kind = 2'(WB_NONE);
        end
        fout_taken = 1'b1;
      end
      if (next_op[k].wb_kind == 2'(WB_RES)) begin
        next_op[k].wb_elem = 3'($urandom_range(9) < 8 ? $urandom_range(1) : $urandom_range(7));
        if ((next_op[k].wb_elem == 3'd0 && res_q_taken) || (next_op[k].wb_elem == 3'd1 && res_qd_taken)) begin
          next_op[k].wb_kind = 2'(WB_NONE);
        end
        if (next_op[k].wb_elem == 3'd0) res_q_taken = 1'b1;
        if (next_op[k].wb_elem == 3'd1) res_qd_taken = 1'b1;
      end
      if (next_op[k].valid) begin
        lane_started[k] = 1'b1;
        if (next_op[k].src_kind == 2'(SRC_FIN)) begin
          fin_used = 1'b1;
        end
      end
    end
    next_fin_valid = fin_used || $urandom_range(3) == 0;
    next_fin_data = random_value();

    // runs of the largest products, which overflow the accumulator
    for (int k = 0; k < LANES; k++) begin
      if (streak_left[k] == 0 && $urandom_range(999) == 0) begin
        streak_left[k] = 5;
      end
      if (streak_left[k] > 0 && next_op[k].valid && lane_started[k]) begin
        streak_left[k]--;
        next_op[k].coef = ($urandom_range(1) == 0) ? 24'h7FF000 : 24'h800000;
        next_op[k].src_kind = 2'(SRC_FIN);
        next_op[k].first = 1'b0;
        next_op[k].cond = 1'b0;
        next_fin_valid = 1'b1;
        next_fin_data = 24'h7FFF00;
      end
    end
    next_col0 = 5'($urandom_range(23));
    next_link = ($urandom_range(1) == 0) ? 5'(next_col0 + 5'(tile_id)) : 5'($urandom_range(23));
    next_pass_start = $urandom_range(99) == 0;
  endtask

  function automatic logic [23:0] dut_element(input int n, input int e);
    logic [23:0] contents [8][6];
    contents[0] = '{dut.u_vstore.gen_vector[0].gen_element[0].value, dut.u_vstore.gen_vector[0].gen_element[1].value,
                    dut.u_vstore.gen_vector[0].gen_element[2].value, dut.u_vstore.gen_vector[0].gen_element[3].value,
                    dut.u_vstore.gen_vector[0].gen_element[4].value, dut.u_vstore.gen_vector[0].gen_element[5].value};
    contents[1] = '{dut.u_vstore.gen_vector[1].gen_element[0].value, dut.u_vstore.gen_vector[1].gen_element[1].value,
                    dut.u_vstore.gen_vector[1].gen_element[2].value, dut.u_vstore.gen_vector[1].gen_element[3].value,
                    dut.u_vstore.gen_vector[1].gen_element[4].value, dut.u_vstore.gen_vector[1].gen_element[5].value};
    contents[2] = '{dut.u_vstore.gen_vector[2].gen_element[0].value, dut.u_vstore.gen_vector[2].gen_element[1].value,
                    dut.u_vstore.gen_vector[2].gen_element[2].value, dut.u_vstore.gen_vector[2].gen_element[3].value,
                    dut.u_vstore.gen_vector[2].gen_element[4].value, dut.u_vstore.gen_vector[2].gen_element[5].value};
    contents[3] = '{dut.u_vstore.gen_vector[3].gen_element[0].value, dut.u_vstore.gen_vector[3].gen_element[1].value,
                    dut.u_vstore.gen_vector[3].gen_element[2].value, dut.u_vstore.gen_vector[3].gen_element[3].value,
                    dut.u_vstore.gen_vector[3].gen_element[4].value, dut.u_vstore.gen_vector[3].gen_element[5].value};
    contents[4] = '{dut.u_vstore.gen_vector[4].gen_element[0].value, dut.u_vstore.gen_vector[4].gen_element[1].value,
                    dut.u_vstore.gen_vector[4].gen_element[2].value, dut.u_vstore.gen_vector[4].gen_element[3].value,
                    dut.u_vstore.gen_vector[4].gen_element[4].value, dut.u_vstore.gen_vector[4].gen_element[5].value};
    contents[5] = '{dut.u_vstore.gen_vector[5].gen_element[0].value, dut.u_vstore.gen_vector[5].gen_element[1].value,
                    dut.u_vstore.gen_vector[5].gen_element[2].value, dut.u_vstore.gen_vector[5].gen_element[3].value,
                    dut.u_vstore.gen_vector[5].gen_element[4].value, dut.u_vstore.gen_vector[5].gen_element[5].value};
    contents[6] = '{dut.u_vstore.gen_vector[6].gen_element[0].value, dut.u_vstore.gen_vector[6].gen_element[1].value,
                    dut.u_vstore.gen_vector[6].gen_element[2].value, dut.u_vstore.gen_vector[6].gen_element[3].value,
                    dut.u_vstore.gen_vector[6].gen_element[4].value, dut.u_vstore.gen_vector[6].gen_element[5].value};
    contents[7] = '{dut.u_vstore.gen_vector[7].gen_element[0].value, dut.u_vstore.gen_vector[7].gen_element[1].value,
                    dut.u_vstore.gen_vector[7].gen_element[2].value, dut.u_vstore.gen_vector[7].gen_element[3].value,
                    dut.u_vstore.gen_vector[7].gen_element[4].value, dut.u_vstore.gen_vector[7].gen_element[5].value};
    return contents[n][e];
  endfunction

  // write-back timing, checked against the timing table
  task automatic timing_check();
    logic [23:0] old_value;
    logic [23:0] new_value;
    longint issue_time;
    old_value = model_store[3][2];
    new_value = old_value ^ 24'h35A5A5;
    issue_time = model_time;

    next_op[0].valid = 1'b1;
    next_op[0].coef = new_value;
    next_op[0].src_kind = 2'(SRC_ONE);
    next_op[0].first = 1'b1;
    next_op[0].wb_kind = 2'(WB_VSTORE);
    next_op[0].wb_vec = 3'd3;
    next_op[0].wb_elem = 3'd2;
    step();
    repeat (2) step();

    // read issued 3 cycles after the write, must see the old value
    next_op[1].valid = 1'b1;
    next_op[1].coef = 24'h010000;
    next_op[1].src_kind = 2'(SRC_VSTORE);
    next_op[1].src_vec = 3'd3;
    next_op[1].src_elem = 3'd2;
    next_op[1].first = 1'b1;
    next_op[1].wb_kind = 2'(WB_FOUT);
    step();

    // read issued 4 cycles after the write, must see the new value
    next_op[2].valid = 1'b1;
    next_op[2].coef = 24'h010000;
    next_op[2].src_kind = 2'(SRC_VSTORE);
    next_op[2].src_vec = 3'd3;
    next_op[2].src_elem = 3'd2;
    next_op[2].first = 1'b1;
    next_op[2].wb_kind = 2'(WB_RES);
    next_op[2].wb_elem = 3'd0;
    if (dut_element(3, 2) !== old_value) fail("element written before t+5");
    step();

    if (model_time != issue_time + 5) fail("timing check ran with a stopped clock");
    if (dut_element(3, 2) !== new_value) fail("element not written at t+5");
    repeat (3) step();

    if (fout_data !== old_value) begin
      fail($sformatf("read issued at t+3: fout %h, expected the old value %h", fout_data, old_value));
    end
    step();

    if (res_q !== new_value) fail($sformatf("read issued at t+4: res_q %h, expected the new value %h", res_q, new_value));
    step();
  endtask

  int random_cycles;
  int stop_left;

  initial begin
    if (!$value$plusargs("cycles=%d", random_cycles)) begin
      random_cycles = 300000;
    end
    tile_id = 4'($urandom_range(11));
    for (int i = 0; i < 16; i++) begin
      event_writes[i] = 0;
      event_fout[i] = 1'b0;
      event_res_q[i] = 1'b0;
      event_res_qd[i] = 1'b0;
      event_sat[i] = 1'b0;
      event_ovf[i] = 1'b0;
      event_clear[i] = 1'b0;
    end
    for (int k = 0; k < LANES; k++) begin
      lane_started[k] = 1'b0;
      model_acc[k] = 0;
    end
    model_fout_known = 1'b0;
    model_res_q_known = 1'b0;
    model_res_qd_known = 1'b0;
    model_sat = 1'b0;
    model_ovf = 1'b0;
    clear_next();
    drive(next_op, 1'b0, 1'b0, '0, '0, '0);

    // reset with the clock enable low, then idle cycles
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    clk_en = 1'b1;
    repeat (4) @(negedge clk);
    if (res_sat !== 1'b0 || res_ovf !== 1'b0) begin
      fail("outputs not cleared by reset");
    end
    for (int i = 0; i < 4; i++) begin
      clk_en_history[i] = 1'b1;
    end
    next_clk_en = 1'b1;

    // fill the vector store
    for (int n = 0; n < 8; n++) begin
      for (int e = 0; e < 6; e += 3) begin
        for (int k = 0; k < 3; k++) begin
          next_op[k].valid = 1'b1;
          next_op[k].coef = random_value();
          next_op[k].src_kind = 2'(SRC_ONE);
          next_op[k].first = 1'b1;
          next_op[k].wb_kind = 2'(WB_VSTORE);
          next_op[k].wb_vec = 3'(n);
          next_op[k].wb_elem = 3'(e + k);
          lane_started[k] = 1'b1;
        end
        step();
      end
    end
    repeat (6) step();

    timing_check();
    repeat (4) step();

    // random operations with clock stops
    stop_left = 0;
    for (int i = 0; i < random_cycles; i++) begin
      if (stop_left > 0) begin
        stop_left--;
        next_clk_en = 1'b0;
      end else begin
        next_clk_en = 1'b1;
        if ($urandom_range(199) == 0) begin
          stop_left = $urandom_range(6);
          count_stops++;
        end
      end
      random_cycle();
      step();
    end
    next_clk_en = 1'b1;
    repeat (10) step();

    timing_check();
    repeat (6) step();

    // the store must match the model after the last write has landed
    for (int n = 0; n < 8; n++) begin
      for (int e = 0; e < 6; e++) begin
        if (dut_element(n, e) !== model_store[n][e]) fail($sformatf("element %0d.%0d differs at the end", n, e));
      end
    end

    $display("tile_tb: tile_id %0d, %0d cycles, %0d operations, %0d fout, %0d res, %0d sat, %0d ovf, %0d cond zeroed, %0d stops",
             tile_id, cycle, issued, count_fout, count_res, count_sat, count_ovf, count_cond_zero, count_stops);
    $display("tile_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $display("tile_tb: FAIL");
      $fatal(1);
    end
    $display("tile_tb: PASS");
    $finish;
  end

endmodule
