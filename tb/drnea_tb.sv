`timescale 1ns/1ps

module drnea_tb;

  localparam logic [15:0] R_ID = 16'h0000;
  localparam logic [15:0] R_STATUS = 16'h0004;
  localparam logic [15:0] R_ERROR = 16'h0008;
  localparam logic [15:0] R_PASS_COUNT = 16'h000C;
  localparam logic [15:0] R_REFUSED_COUNT = 16'h0010;
  localparam logic [15:0] R_TABLE_VALID = 16'h0014;
  localparam logic [15:0] R_BASE_ACC = 16'h0020;
  localparam logic [15:0] R_JOINT = 16'h0100;
  localparam logic [31:0] ID_VALUE = 32'h44524E41;
  localparam real CFG_PERIOD = 5.0;
  localparam int RST_MIN_CLK = 16;
  localparam int RST_MIN_CFG = 4;

  class drnea_case;
    string name;
    int links;
    int col0;
    int ncols;
    int reason;
    int nbeats;
    int tag;
    int model_cycles;
    int model_gap;
    logic [23:0] base_acc [3];
    logic [31:0] joint [24];
    logic [63:0] words [$];
    logic [127:0] beats [$];
  endclass

  class drnea_msg;
    string name;
    int tag;
    int ctx;
    int index;
    bit refused;
    logic [127:0] beats [$];
  endclass

  // design ports
  logic clk;
  logic cfg_clk;
  // Inputs change 50 ps after the clock edge that decided them, never at the edge itself.
  localparam realtime DRIVE_SKEW = 0.05;

  logic rst_n;
  logic cfg_rst_n;
  logic in_valid;
  logic [127:0] in_data;
  wire in_ready;
  wire out_valid;
  logic out_ready;
  wire [127:0] out_data;
  logic cfg_req;
  logic cfg_we;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  logic scan_en;
  logic scan_mode;
  logic [8:0] scan_in;
  wire [8:0] scan_out;

  drnea dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "";
  string case_dir = "tests/cases";
  int seed = 1;
  real period = 1.0;
  real cfg_phase = 0.131;
  real watchdog_ns = 0.0;
  int sweep_step = 1;

  // bench state
  int errors = 0;
  longint unsigned cycle = 0;
  bit armed = 1'b0;
  int rst_epoch = 0;
  int comp_epoch = 0;
  bit stream_abort = 1'b0;
  int in_gap_pct = 0;
  bit header_junk = 1'b0;
  int out_mode = 3;
  int out_stall_pct = 0;
  int stall_left = 0;
  int since_rise = 100;
  realtime ack_rise = 0.0;
  int ack_epoch = 0;
  bit cfg_busy = 1'b0;
  int next_tag = 16'h100;
  int in_timeout = 40000;

  drnea_case cases [string];
  drnea_msg msg_q [$];
  int ctx_uses [2] = '{0, 0};
  int ctx_frees [2] = '{0, 0};
  int ctx_entries [2] = '{0, 0};
  string ctx_case [2] = '{"", ""};
  longint unsigned hdr_cycle [int];
  longint unsigned done_cycle [int];
  longint unsigned accept_cycle [int];
  int beats_seen = 0;
  longint unsigned last_out_cycle = 0;

  // register shadow
  logic [31:0] joint_sh [2][24];
  logic [1:0] tv_sh = '0;
  logic [23:0] acc_sh [3];
  logic [2:0] err_sh = '0;
  int unsigned pass_cnt_sh = 0;
  int unsigned refused_cnt_sh = 0;

  logic [15:0] unmapped [] = '{16'h0018, 16'h001C, 16'h002C, 16'h0030, 16'h0080, 16'h00FC, 16'h0160, 16'h017C,
                               16'h01E0, 16'h01FC, 16'h0200, 16'h0400, 16'h1000, 16'h8000, 16'hFFFC};

  function automatic logic [127:0] rand128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(input string msg);
    errors++;
    if (errors <= 25) $display("[%t] ERROR %s", $realtime, msg);
    if (errors == 60) finish_run();
  endfunction

  // clocks
  // The outputs are sampled just before each rising edge, and every check of a transfer at an edge reads
  // these samples. Read after the edge, an output may already show the design's next state.
  logic in_valid_s;
  logic [127:0] in_data_s;
  logic in_ready_s;
  logic out_valid_s;
  logic [127:0] out_data_s;
  logic cfg_ack_s;
  logic [31:0] cfg_rdata_s;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    forever begin
      #(period / 2.0);
      in_valid_s = in_valid;
      in_data_s = in_data;
      in_ready_s = in_ready;
      out_valid_s = out_valid;
      out_data_s = out_data;
      clk = 1'b1;
      #(period / 2.0);
      clk = 1'b0;
    end
  end

  // The input stream is driven from here, DRIVE_SKEW after each rising edge, with the values that the
  // steps left in in_valid_d and in_data_d. Written straight from a step, the simulator did not
  // recompute the design's logic behind in_valid until the next edge.
  logic in_valid_d;
  logic [127:0] in_data_d;

  always @(posedge clk) begin
    #(DRIVE_SKEW);
    in_valid = in_valid_d;
    in_data = in_data_d;
  end

  initial begin
    cfg_clk = 1'b0;
    #(cfg_phase);
    forever begin
      #(CFG_PERIOD / 2.0);
      cfg_ack_s = cfg_ack;
      cfg_rdata_s = cfg_rdata;
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2.0);
      cfg_clk = 1'b0;
    end
  end

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
    finish_run();
  end

  always @(posedge clk) cycle <= cycle + 1;

  // output stream
  always @(posedge clk) begin
    case (out_mode)
      0: out_ready <= #(DRIVE_SKEW) 1'b1;
      1: begin
        if (stall_left > 0) begin
          stall_left--;
          out_ready <= #(DRIVE_SKEW) 1'b0;
        end else if ($urandom_range(99) < out_stall_pct) begin
          stall_left = $urandom_range(24, 1);
          out_ready <= #(DRIVE_SKEW) 1'b0;
        end else begin
          out_ready <= #(DRIVE_SKEW) 1'b1;
        end
      end
      2: out_ready <= #(DRIVE_SKEW) 1'b0;
      default: out_ready <= #(DRIVE_SKEW) $urandom_range(1);
    endcase
  end

  function automatic string hdr_text(input logic [127:0] h);
    return $sformatf("type %0d ctx %0d links %0d col0 %0d ncols %0d reason %0d ovf %0d sat %0d tag %04h",
                     h[127:124], h[120], h[116:112], h[108:104], h[99:96], h[50:48], h[41], h[40], h[15:0]);
  endfunction

  task automatic take_out_beat(input logic [127:0] data);
    drnea_msg m;
    logic [127:0] expected;
    if (msg_q.size() == 0) begin
      fail($sformatf("result beat with no result expected: %h", data));
      return;
    end
    m = msg_q[0];
    expected = m.beats[m.index];
    if (data !== expected) begin
      if (m.index == 0) begin
        fail($sformatf("%s tag %04h header: got %s, expected %s", m.name, m.tag, hdr_text(data), hdr_text(expected)));
      end else begin
        fail($sformatf("%s tag %04h link %0d beat %0d: got %h, expected %h", m.name, m.tag,
                       (m.index - 1) / 5, (m.index - 1) % 5, data, expected));
      end
    end
    if (m.index == 0) hdr_cycle[m.tag] = cycle;
    m.index++;
    beats_seen++;
    if (m.index == m.beats.size()) begin
      done_cycle[m.tag] = cycle;
      void'(msg_q.pop_front());
      ctx_uses[m.ctx]--;
      if (ctx_uses[m.ctx] == 0) ctx_frees[m.ctx]++;
      if (m.refused) begin
        refused_cnt_sh++;
        err_sh[2] = 1'b1;
      end else begin
        pass_cnt_sh++;
      end
    end
  endtask

  logic out_held = 1'b0;
  logic [127:0] out_held_data;
  int held_epoch = 0;

  always @(posedge clk) begin
    if (armed) begin
      if (rst_n === 1'b1 && ($isunknown(in_ready_s) || $isunknown(out_valid_s))) fail("in_ready_s or out_valid_s unknown");
      if (rst_n === 1'b0 && (in_ready_s !== 1'b0 || out_valid_s !== 1'b0)) fail("in_ready_s or out_valid_s high during reset");
      if (in_valid_s === 1'b1 && in_ready_s === 1'b1 && since_rise <= 3) fail($sformatf("beat taken at clock edge %0d after reset", since_rise + 1));
      if (out_held && held_epoch == comp_epoch && rst_n === 1'b1) begin
        if (out_valid_s !== 1'b1) fail("out_valid_s fell without a transfer");
        else if (out_data_s !== out_held_data) fail("out_data_s changed while waiting for out_ready");
      end
      if (out_valid_s === 1'b1 && out_ready === 1'b1 && rst_n === 1'b1) begin
        take_out_beat(out_data_s);
        last_out_cycle = cycle;
      end
      out_held = out_valid_s === 1'b1 && out_ready !== 1'b1 && rst_n === 1'b1;
      out_held_data = out_data_s;
      held_epoch = comp_epoch;
    end
    if (rst_n === 1'b1 && since_rise < 100) since_rise++;
  end

  always @(posedge rst_n) since_rise = 0;

  bit trace = 1'b0;
  always @(posedge clk) begin
    if (trace && in_valid_s === 1'b1 && in_ready_s === 1'b1) $display("[%t] in  %h", $realtime, in_data_s);
    if (trace && out_valid_s === 1'b1 && out_ready === 1'b1) $display("[%t] out %h", $realtime, out_data_s);
  end

  // reset edges
  always @(negedge rst_n) begin
    if (armed) begin
      #0.001;
      if (in_ready !== 1'b0 || out_valid !== 1'b0) fail("in_ready or out_valid not low at the falling edge of rst_n");
    end
  end

  always @(negedge cfg_rst_n) begin
    if (armed) begin
      #0.001;
      if (cfg_ack !== 1'b0) fail("cfg_ack not low at the falling edge of cfg_rst_n");
    end
  end

  always @(negedge rst_n) begin
    if (armed) begin
      repeat (4) @(posedge cfg_clk);
      if (rst_n === 1'b0 && cfg_ack === 1'b1) fail("cfg_ack high more than 3 cfg_clk cycles into rst_n");
    end
  end

  always @(posedge in_ready) if (armed && rst_n !== 1'b1) fail("in_ready rose during reset");
  always @(posedge out_valid) if (armed && rst_n !== 1'b1) fail("out_valid rose during reset");
  always @(posedge cfg_ack) begin
    ack_rise = $realtime;
    ack_epoch = comp_epoch;
    if (armed && cfg_rst_n !== 1'b1) fail("cfg_ack rose during cfg_rst_n");
    if (armed && rst_n !== 1'b1) fail("cfg_ack rose during rst_n");
  end

  logic cfg_req_seen = 1'b0;
  always @(posedge cfg_clk) begin
    if (armed && cfg_rst_n === 1'b1) begin
      if ($isunknown(cfg_ack_s)) fail("cfg_ack unknown");
      if (cfg_ack_s === 1'b1 && !cfg_req_seen && cfg_req !== 1'b1) fail("cfg_ack high with no request");
    end
    if (cfg_req === 1'b1) cfg_req_seen = 1'b1;
    else if (cfg_ack_s !== 1'b1) cfg_req_seen = 1'b0;
  end

  // case files
  function automatic drnea_case read_case(input string name);
    logic [127:0] mem [0:511];
    drnea_case c;
    string path;
    int fd;
    int base;
    c = new;
    c.name = name;
    path = {case_dir, "/", name, ".hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s missing", path));
      return null;
    end
    $fclose(fd);
    for (int k = 0; k < 512; k++) mem[k] = '1;
    $readmemh(path, mem);
    c.links = int'(mem[0][7:0]);
    c.col0 = int'(mem[0][15:8]);
    c.ncols = int'(mem[0][23:16]);
    c.reason = int'(mem[0][31:24]);
    c.nbeats = int'(mem[0][47:32]);
    c.tag = int'(mem[0][63:48]);
    c.model_cycles = int'(mem[0][79:64]);
    c.model_gap = int'(mem[0][95:80]);
    c.base_acc[0] = mem[1][23:0];
    c.base_acc[1] = mem[1][47:24];
    c.base_acc[2] = mem[1][71:48];
    for (int i = 0; i < 24; i++) c.joint[i] = mem[2 + i][31:0] & 32'h11F;
    for (int w = 0; w < 9 * c.links; w++) c.words.push_back(mem[26 + w][63:0]);
    base = 26 + 9 * c.links;
    if (mem[0] === '1 || base + c.nbeats > 512) begin
      fail($sformatf("case file %s unreadable", path));
      return null;
    end
    for (int b = 0; b < c.nbeats; b++) begin
      if (mem[base + b] === '1) begin
        fail($sformatf("case file %s ends before expected beat %0d", path, b));
        return null;
      end
      c.beats.push_back(mem[base + b]);
    end
    if (c.nbeats != (c.reason == 0 ? 1 + 5 * c.links : 1)) fail($sformatf("case %s: %0d expected beats for reason %0d", name, c.nbeats, c.reason));
    if (c.beats[0] !== result_header(0, c.links, c.col0, c.ncols, c.reason, c.beats[0][41], c.beats[0][40], c.tag))
      fail($sformatf("case %s: header %s does not match entry 0", name, hdr_text(c.beats[0])));
    return c;
  endfunction

  task automatic need_case(input string name, output drnea_case c);
    if (!cases.exists(name)) begin
      c = read_case(name);
      if (c == null) begin
        fail($sformatf("case %s can't be used", name));
        finish_run();
      end
      cases[name] = c;
    end
    c = cases[name];
  endtask

  function automatic logic [127:0] result_header(input int ctx, input int links, input int col0, input int ncols,
                                                 input int reason, input bit ovf, input bit sat, input int tag);
    logic [127:0] h;
    h = '0;
    h[127:124] = 4'd3;
    h[120] = ctx[0];
    h[116:112] = links[4:0];
    h[108:104] = col0[4:0];
    h[99:96] = ncols[3:0];
    h[50:48] = reason[2:0];
    h[41] = ovf;
    h[40] = sat;
    h[15:0] = tag[15:0];
    return h;
  endfunction

  function automatic bit case_clean(input drnea_case c);
    return c.reason == 0 && c.beats[0][41:40] == 2'b00;
  endfunction

  // The same robot with every joint velocity negated. Velocity terms enter the torque in pairs, so the
  // dtau/dq row is unchanged and the dtau/dqd row is negated, exactly, because rounding is to nearest even
  // and symmetric. Only clean cases are mirrored, where no value reaches the asymmetric clamp. Internal
  // values change sign, which reaches sign bits and carries that the cases alone leave untouched.
  function automatic drnea_case mirror_case(input drnea_case c);
    drnea_case m;
    logic [23:0] value;
    logic [319:0] row_qd;
    m = new;
    m.name = {c.name, "_qd_neg"};
    m.links = c.links;
    m.col0 = c.col0;
    m.ncols = c.ncols;
    m.reason = c.reason;
    m.nbeats = c.nbeats;
    m.tag = c.tag;
    m.model_cycles = c.model_cycles;
    m.model_gap = c.model_gap;
    m.base_acc = c.base_acc;
    m.joint = c.joint;
    m.words = c.words;
    for (int i = 0; i < c.links; i++) begin
      value = m.words[9 * i + 8][39:16];
      m.words[9 * i + 8][39:16] = -value;
    end
    m.beats.push_back(c.beats[0]);
    for (int i = 0; i < c.links; i++) begin
      for (int k = 0; k < 5; k++) row_qd[64 * k +: 64] = c.beats[1 + 5 * i + k][127:64];
      for (int v = 0; v < 12; v++) row_qd[24 * v +: 24] = -row_qd[24 * v +: 24];
      for (int k = 0; k < 5; k++) m.beats.push_back({row_qd[64 * k +: 64], c.beats[1 + 5 * i + k][63:0]});
    end
    return m;
  endfunction

  // expected result of a pass on case c; a column window inside the case's own is cut from its rows
  function automatic drnea_msg case_msg(input drnea_case c, input int ctx, input int col0, input int ncols, input int tag);
    drnea_msg m;
    logic [319:0] row_q;
    logic [319:0] row_qd;
    logic [319:0] cut_q;
    logic [319:0] cut_qd;
    logic [127:0] h;
    m = new;
    m.name = c.name;
    m.tag = tag;
    m.ctx = ctx;
    m.index = 0;
    m.refused = c.reason != 0;
    h = c.beats[0];
    h[120] = ctx[0];
    h[15:0] = tag[15:0];
    h[108:104] = col0[4:0];
    h[99:96] = ncols[3:0];
    m.beats.push_back(h);
    for (int i = 0; i < c.links && c.reason == 0; i++) begin
      for (int k = 0; k < 5; k++) begin
        row_q[64 * k +: 64] = c.beats[1 + 5 * i + k][63:0];
        row_qd[64 * k +: 64] = c.beats[1 + 5 * i + k][127:64];
      end
      cut_q = '0;
      cut_qd = '0;
      for (int v = 0; v < ncols; v++) begin
        cut_q[24 * v +: 24] = row_q[24 * (col0 - c.col0 + v) +: 24];
        cut_qd[24 * v +: 24] = row_qd[24 * (col0 - c.col0 + v) +: 24];
      end
      for (int k = 0; k < 5; k++) m.beats.push_back({cut_qd[64 * k +: 64], cut_q[64 * k +: 64]});
    end
    return m;
  endfunction

  function automatic drnea_msg refusal_msg(input string name, input int ctx, input int links, input int col0,
                                           input int ncols, input int reason, input int tag);
    drnea_msg m;
    m = new;
    m.name = name;
    m.tag = tag;
    m.ctx = ctx;
    m.index = 0;
    m.refused = 1'b1;
    m.beats.push_back(result_header(ctx, links, col0, ncols, reason, 1'b0, 1'b0, tag));
    return m;
  endfunction

  // register port
  function automatic logic [31:0] sext24(input logic [23:0] v);
    return {{8{v[23]}}, v};
  endfunction

  function automatic bit in_use(input int ctx);
    return ctx_uses[ctx] > 0;
  endfunction

  function automatic bit is_joint(input logic [15:0] addr);
    return addr >= R_JOINT && addr < R_JOINT + 16'h100 && addr[1:0] == 2'b00 && ((addr - R_JOINT) % 16'h80) / 4 < 24;
  endfunction

  // contexts whose use decides the outcome of a write
  function automatic logic [1:0] write_contexts(input logic [15:0] addr);
    if (addr == R_TABLE_VALID) return 2'b11;
    if (is_joint(addr)) return (addr - R_JOINT) / 16'h80 == 0 ? 2'b01 : 2'b10;
    return 2'b00;
  endfunction

  // register value and busy_write bit after a table or table-valid write, for given contexts in use
  function automatic void table_write_result(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] busy,
                                             output logic [31:0] value, output bit busy_write);
    int ctx;
    int i;
    busy_write = err_sh[0];
    if (addr == R_TABLE_VALID) begin
      value = {30'b0, tv_sh};
      for (int c = 0; c < 2; c++) begin
        if (!busy[c]) value[c] = data[c];
        else if (data[c] != tv_sh[c]) busy_write = 1'b1;
      end
    end else begin
      ctx = (addr - R_JOINT) / 16'h80;
      i = ((addr - R_JOINT) % 16'h80) / 4;
      value = joint_sh[ctx][i];
      if (busy[ctx]) busy_write = 1'b1;
      else value = data & 32'h11F;
    end
  endfunction

  function automatic void model_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] value;
    bit busy_write;
    if (addr == R_ERROR) begin
      err_sh &= ~data[2:0];
    end else if (addr >= R_BASE_ACC && addr <= R_BASE_ACC + 8) begin
      acc_sh[(addr - R_BASE_ACC) / 4] = data[23:0];
    end else if (write_contexts(addr) != 2'b00) begin
      table_write_result(addr, data, {in_use(1), in_use(0)}, value, busy_write);
      if (addr == R_TABLE_VALID) begin
        for (int c = 0; c < 2; c++)
          if (in_use(c) && data[c] == tv_sh[c]) $display("[%t] note: TABLE_VALID write leaves the bit of context %0d in use unchanged", $realtime, c);
        tv_sh = value[1:0];
      end else begin
        joint_sh[(addr - R_JOINT) / 16'h80][((addr - R_JOINT) % 16'h80) / 4] = value;
      end
      err_sh[0] = busy_write;
    end
  endfunction

  function automatic void model_compute_reset();
    for (int c = 0; c < 2; c++) for (int i = 0; i < 24; i++) joint_sh[c][i] = '0;
    for (int k = 0; k < 3; k++) acc_sh[k] = '0;
    tv_sh = '0;
    err_sh = '0;
    pass_cnt_sh = 0;
    refused_cnt_sh = 0;
    msg_q.delete();
    ctx_uses[0] = 0;
    ctx_uses[1] = 0;
    ctx_case[0] = "";
    ctx_case[1] = "";
  endfunction

  // sequence and reset state of the steps
  string seq_names [$];
  int seq_col0 [$];
  int seq_ncols [$];
  int seq_tags [$];
  bit seq_pieces = 1'b0;
  bit seq_qualified [$];
  bit offer_after_reset = 1'b0;
  bit offer_taken = 1'b0;
  logic [127:0] offer_beat;
  drnea_case short_case;
  longint unsigned short_sent = 0;

  // a timed task is inlined at every call site, recursively, and the bench grew to tens of megabytes of C++.
  // static class methods are compiled once each, so every timed step is a method of this class.
  class steps;

    // One handshake. Write effects enter the shadow when cfg_ack is seen, and acked is 0 for a request dropped
    // in a reset. A table write whose context was freed while it was in flight may be applied or discarded,
    // so its contexts come back in open and the shadow is left for follow_write.
    static task automatic cfg_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata,
                                     input bit drop_on_reset, output bit acked, output logic [1:0] open);
      realtime t_req;
      int epoch;
      int n;
      bit timed;
      logic [1:0] busy_req;
      int frees_req [2];
      int entries_req [2];
      int comp_req;
      acked = 1'b0;
      open = 2'b00;
      rdata = '0;
      @(posedge cfg_clk);
      while (cfg_busy) @(posedge cfg_clk);
      cfg_busy = 1'b1;
      n = 0;
      while (cfg_ack_s !== 1'b0 || cfg_rst_n !== 1'b1) begin
        @(posedge cfg_clk);
        if (++n > 2000) begin
          fail("cfg_ack stuck high before a request");
          cfg_busy = 1'b0;
          return;
        end
      end
      #(DRIVE_SKEW);
      cfg_req = 1'b1;
      cfg_we = we;
      cfg_addr = addr;
      cfg_wdata = wdata;
      t_req = $realtime;
      epoch = rst_epoch;
      comp_req = comp_epoch;
      timed = rst_n === 1'b1 && cfg_rst_n === 1'b1;
      for (int c = 0; c < 2; c++) begin
        busy_req[c] = in_use(c);
        frees_req[c] = ctx_frees[c];
        entries_req[c] = ctx_entries[c];
      end
      n = 0;
      forever begin
        @(posedge cfg_clk);
        if (cfg_ack_s === 1'b1 && cfg_rst_n === 1'b1) break;
        if (drop_on_reset && cfg_rst_n !== 1'b1) begin
          if (we) open = write_open(addr, busy_req, frees_req, entries_req, comp_req);
          #(DRIVE_SKEW);
          cfg_req = 1'b0;
          cfg_busy = 1'b0;
          return;
        end
        if (++n > 4000) begin
          fail($sformatf("no cfg_ack for the request to %04h", addr));
          #(DRIVE_SKEW);
          cfg_req = 1'b0;
          cfg_busy = 1'b0;
          return;
        end
      end
      acked = 1'b1;
      if (timed && epoch == rst_epoch && ack_rise - t_req > 4.0 * CFG_PERIOD + 4.0 * period + 0.001)
        fail($sformatf("register transfer to %04h took %0.3f ns from cfg_req to cfg_ack", addr, ack_rise - t_req));
      rdata = cfg_rdata_s;
      // a write acknowledged before a compute reset was cleared by it
      if (we && ack_epoch == comp_epoch) begin
        open = write_open(addr, busy_req, frees_req, entries_req, comp_req);
        if (open == 2'b00) model_write(addr, wdata);
      end
      #(DRIVE_SKEW);
      cfg_req = 1'b0;
      cfg_we = $urandom_range(1);
      cfg_addr = $urandom;
      cfg_wdata = $urandom;
      n = 0;
      forever begin
        @(posedge cfg_clk);
        if (cfg_ack_s !== 1'b1) break;
        if (!we && cfg_rdata_s !== rdata) fail($sformatf("cfg_rdata of %04h changed while cfg_ack was high", addr));
        if (++n > 2000) begin
          fail("cfg_ack stays high after cfg_req fell");
          break;
        end
      end
      cfg_busy = 1'b0;
    endtask

    // The request is in flight from cfg_req to the cfg_ack that the bench sees. A context freed in that window
    // leaves the outcome open. A pass entering the queue in it would too, which the tests never arrange.
    static function automatic logic [1:0] write_open(input logic [15:0] addr, input logic [1:0] busy_req, input int frees_req [2],
                                                     input int entries_req [2], input int comp_req);
      logic [1:0] open;
      logic [1:0] affected;
      open = 2'b00;
      affected = write_contexts(addr);
      if (comp_req != comp_epoch) return open;
      for (int c = 0; c < 2; c++) begin
        if (!affected[c]) continue;
        if (busy_req[c] && ctx_frees[c] != frees_req[c]) open[c] = 1'b1;
        else if (!busy_req[c] && ctx_entries[c] != entries_req[c])
          fail($sformatf("bench: a write to %04h met a pass on context %0d entering the queue", addr, c));
      end
      return open;
    endfunction

    // Settle the shadow after a write with an open outcome: each context in open may have been in use or not,
    // and a dropped request may not have been performed at all. The design's registers say which.
    static task automatic follow_write(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] open, input bit dropped);
      logic [31:0] value;
      logic [31:0] error;
      logic [31:0] mask;
      logic [31:0] current;
      logic [31:0] expected;
      logic [1:0] busy;
      bit busy_write;
      bit found;
      bit acked;
      logic [1:0] unused;
      if (write_contexts(addr) == 2'b00) return;
      cfg_access(1'b0, addr, $urandom, value, 1'b0, acked, unused);
      cfg_access(1'b0, R_ERROR, $urandom, error, 1'b0, acked, unused);
      mask = addr == R_TABLE_VALID ? 32'h3 : 32'h11F;
      if (addr == R_TABLE_VALID) current = {30'b0, tv_sh};
      else current = joint_sh[(addr - R_JOINT) / 16'h80][((addr - R_JOINT) % 16'h80) / 4];
      found = dropped && (value & mask) == current && error[0] == err_sh[0];
      for (int b = 0; b < 4; b++) begin
        if ((2'(b) & ~open) != 2'b00) continue;
        busy = ({in_use(1), in_use(0)} & ~open) | (2'(b) & open);
        table_write_result(addr, data, busy, expected, busy_write);
        if ((value & mask) == (expected & mask) && error[0] == busy_write) found = 1'b1;
      end
      if (!found) fail($sformatf("write of %08h to %04h left %08h with ERROR %08h, which no outcome gives", data, addr, value & mask, error));
      $display("[%t] note: %s write of %08h to %04h (contexts %b freed in flight) reads back %08h, busy_write %0d", $realtime,
               dropped ? "dropped" : "acknowledged", data, addr, open, value & mask, error[0]);
      if (addr == R_TABLE_VALID) tv_sh = value[1:0];
      else joint_sh[(addr - R_JOINT) / 16'h80][((addr - R_JOINT) % 16'h80) / 4] = value & mask;
      err_sh[0] = error[0];
    endtask

    static task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
      logic [31:0] rdata;
      bit acked;
      logic [1:0] open;
      cfg_access(1'b1, addr, data, rdata, 1'b0, acked, open);
      if (open != 2'b00) follow_write(addr, data, open, 1'b0);
    endtask

    static task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
      bit acked;
      logic [1:0] open;
      cfg_access(1'b0, addr, $urandom, data, 1'b0, acked, open);
    endtask

    static task automatic reg_check(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] expected, input string what);
      logic [31:0] data;
      reg_read(addr, data);
      if ((data & mask) !== (expected & mask)) fail($sformatf("%s (%04h) reads %08h, expected %08h", what, addr, data & mask, expected & mask));
    endtask

    static function automatic logic [15:0] joint_addr(input int ctx, input int i);
      return R_JOINT + 16'(ctx * 'h80 + 4 * i);
    endfunction

    static task automatic check_counters();
      reg_check(R_ERROR, 32'h7, {29'b0, err_sh}, "ERROR");
      reg_check(R_PASS_COUNT, '1, pass_cnt_sh, "PASS_COUNT");
      reg_check(R_REFUSED_COUNT, '1, refused_cnt_sh, "REFUSED_COUNT");
    endtask

    static task automatic check_quiet();
      reg_check(R_STATUS, 32'hF, 0, "STATUS when idle");
      check_counters();
      reg_check(R_TABLE_VALID, 32'h3, {30'b0, tv_sh}, "TABLE_VALID");
    endtask

    static task automatic check_all_regs(input bit idle);
      reg_check(R_ID, '1, ID_VALUE, "ID");
      if (idle) check_quiet();
      else begin
        check_counters();
        reg_check(R_TABLE_VALID, 32'h3, {30'b0, tv_sh}, "TABLE_VALID");
      end
      for (int k = 0; k < 3; k++) reg_check(R_BASE_ACC + 16'(4 * k), '1, sext24(acc_sh[k]), "BASE_ACC");
      for (int c = 0; c < 2; c++) for (int i = 0; i < 24; i++) reg_check(joint_addr(c, i), 32'h11F, joint_sh[c][i], "JOINT");
      foreach (unmapped[k]) reg_check(unmapped[k], '1, 0, "unmapped address");
    endtask

    // input stream
    static task automatic put_beat(input logic [127:0] d, output bit ok);
      int n;
      ok = 1'b0;
      if (stream_abort) return;
      if (in_gap_pct > 0) begin
        while ($urandom_range(99) < in_gap_pct) begin
          @(posedge clk);
          if (stream_abort) return;
        end
      end
      in_valid_d = 1'b1;
      if (trace) $display("[%t] offer %h", $realtime, d);
      in_data_d = d;
      n = 0;
      forever begin
        @(posedge clk);
        if (stream_abort) return;
        if (in_valid_s === 1'b1 && in_ready_s === 1'b1) break;
        if (++n > in_timeout) begin
          fail("input beat not accepted");
          in_valid_d = 1'b0;
          return;
        end
      end
      in_valid_d = 1'b0;
      in_data_d = rand128();
      ok = 1'b1;
    endtask

    static function automatic logic [127:0] load_header(input int ctx, input int first, input int count);
      logic [127:0] h;
      h = header_junk ? rand128() : '0;
      h[127:124] = 4'd1;
      h[120] = ctx[0];
      h[111:104] = first[7:0];
      h[103:96] = count[7:0];
      return h;
    endfunction

    static function automatic logic [127:0] pass_header(input int ctx, input int links, input int col0, input int ncols, input int tag);
      logic [127:0] h;
      h = header_junk ? rand128() : '0;
      h[127:124] = 4'd2;
      h[120] = ctx[0];
      h[116:112] = links[4:0];
      h[108:104] = col0[4:0];
      h[99:96] = ncols[3:0];
      h[15:0] = tag[15:0];
      return h;
    endfunction

    // the data beats of a load message whose header was sent
    static task automatic send_load_data(input int words, input drnea_case c, input int from, output bit ok);
      logic [127:0] d;
      ok = 1'b1;
      for (int k = 0; k < (words + 1) / 2 && ok; k++) begin
        d = rand128();
        d[63:0] = c == null ? rand128() : c.words[from + 2 * k];
        if (2 * k + 1 < words) d[127:64] = c == null ? rand128() : c.words[from + 2 * k + 1];
        put_beat(d, ok);
      end
    endtask

    // count 0 stands for one word
    static task automatic send_load(input int ctx, input int first, input int count, input drnea_case c, input int from, output bit ok);
      put_beat(load_header(ctx, first, count), ok);
      if (ok) send_load_data(count == 0 ? 1 : count, c, from, ok);
    endtask

    // the link record of c into a context: one load, or random pieces with odd counts, a wrap and a count of 0
    static task automatic load_links(input drnea_case c, input int ctx, input bit pieces, output bit ok);
      int total;
      int pos;
      int size;
      int lead;
      drnea_case junk;
      total = c.words.size();
      ok = 1'b1;
      if (total == 0) return;
      if (!pieces) begin
        pos = 0;
        while (pos < total && ok) begin
          size = total - pos > 254 ? 254 : total - pos;
          send_load(ctx, pos, size, c, pos, ok);
          pos += size;
        end
        return;
      end
      // wrap: junk words at the top of memory, then the first words of the record
      lead = $urandom_range(5, 1);
      size = $urandom_range(total < 7 ? total : 7, 1);
      junk = new;
      for (int k = 0; k < lead; k++) junk.words.push_back(rand128());
      for (int k = 0; k < size; k++) junk.words.push_back(c.words[k]);
      send_load(ctx, 256 - lead, lead + size, junk, 0, ok);
      pos = size;
      while (pos < total && ok) begin
        size = $urandom_range(37, 1);
        if (size > total - pos) size = total - pos;
        if (size == 1 && $urandom_range(1)) send_load(ctx, pos, 0, c, pos, ok);
        else send_load(ctx, pos, size, c, pos, ok);
        pos += size;
      end
    endtask

    static task automatic send_pass_msg(input drnea_msg m, input int links, input int col0, input int ncols, output bit ok);
      put_beat(pass_header(m.ctx, links, col0, ncols, m.tag), ok);
      if (ok) begin
        accept_cycle[m.tag] = cycle;
        msg_q.push_back(m);
        ctx_uses[m.ctx]++;
        ctx_entries[m.ctx]++;
      end
    endtask

    static function automatic int new_tag();
      next_tag = (next_tag + 1) & 16'hFFFF;
      return next_tag;
    endfunction

    static task automatic send_pass(input drnea_case c, input int ctx, input int col0, input int ncols, output int tag, output bit ok);
      drnea_msg m;
      tag = new_tag();
      m = case_msg(c, ctx, col0, ncols, tag);
      send_pass_msg(m, c.links, col0, ncols, ok);
    endtask

    static task automatic send_refused(input string name, input int ctx, input int links, input int col0, input int ncols,
                                       input int reason, output int tag, output bit ok);
      tag = new_tag();
      send_pass_msg(refusal_msg(name, ctx, links, col0, ncols, reason, tag), links, col0, ncols, ok);
    endtask

    static task automatic wait_done(input int tag, output bit ok);
      int n;
      ok = 1'b0;
      n = 0;
      while (!done_cycle.exists(tag)) begin
        @(posedge clk);
        if (stream_abort) return;
        if (++n > 200000) begin
          fail($sformatf("result of tag %04h never completed", tag));
          return;
        end
      end
      ok = 1'b1;
    endtask

    static task automatic wait_ctx_free(input int ctx);
      int n;
      n = 0;
      while (in_use(ctx) && !stream_abort) begin
        @(posedge clk);
        if (++n > 200000) begin
          fail($sformatf("context %0d never became free", ctx));
          return;
        end
      end
    endtask

    static task automatic wait_idle();
      int n;
      n = 0;
      while (msg_q.size() != 0 && !stream_abort) begin
        @(posedge clk);
        if (++n > 400000) begin
          fail($sformatf("%0d results still expected", msg_q.size()));
          return;
        end
      end
      repeat (4) @(posedge clk);
    endtask

    // context setup
    static task automatic program_joints(input drnea_case c, input int ctx);
      for (int i = 0; i < c.links && i < 24; i++) reg_write(joint_addr(ctx, i), c.joint[i] | (header_junk ? {$urandom, 5'b0} & 32'hFFFF_FEE0 : 0));
    endtask

    static task automatic program_acc(input drnea_case c);
      for (int k = 0; k < 3; k++) begin
        if (acc_sh[k] !== c.base_acc[k]) reg_write(R_BASE_ACC + 16'(4 * k), {header_junk ? 8'($urandom) : 8'h00, c.base_acc[k]});
      end
    endtask

    static function automatic bit acc_matches(input drnea_case c);
      return acc_sh[0] === c.base_acc[0] && acc_sh[1] === c.base_acc[1] && acc_sh[2] === c.base_acc[2];
    endfunction

    static task automatic set_table_valid(input logic [1:0] value);
      reg_write(R_TABLE_VALID, {$urandom, 2'b00} | value);
    endtask

    static task automatic setup_ctx(input drnea_case c, input int ctx, input bit pieces);
      bit ok;
      fork
        program_joints(c, ctx);
        load_links(c, ctx, pieces, ok);
      join
      if (!stream_abort) ctx_case[ctx] = c.name;
    endtask

    // passes in the given order on alternate contexts, each context set up while the other one computes

    static task automatic seq_add(input string name, input int col0, input int ncols);
      seq_names.push_back(name);
      seq_col0.push_back(col0);
      seq_ncols.push_back(ncols);
    endtask

    static task automatic seq_add_full(input string name);
      drnea_case c;
      need_case(name, c);
      seq_add(name, c.col0, c.ncols);
    endtask

    static task automatic seq_add_mirror(input string name);
      drnea_case c;
      need_case(name, c);
      if (!case_clean(c)) begin
        fail($sformatf("bench: case %s is not clean, so its mirror has no exact result", name));
        return;
      end
      if (!cases.exists({name, "_qd_neg"})) cases[{name, "_qd_neg"}] = mirror_case(c);
      seq_add_full({name, "_qd_neg"});
    endtask

    static task automatic run_sequence();
      drnea_case c;
      int ctx;
      int tag;
      bit ok;
      bit drained;
      seq_tags.delete();
      seq_qualified.delete();
      if (tv_sh != 2'b11) begin
        wait_idle();
        set_table_valid(2'b11);
      end
      for (int k = 0; k < seq_names.size() && !stream_abort; k++) begin
        need_case(seq_names[k], c);
        ctx = k % 2;
        drained = 1'b0;
        wait_ctx_free(ctx);
        if (!acc_matches(c)) begin
          wait_idle();
          program_acc(c);
          drained = 1'b1;
        end
        if (ctx_case[ctx] != c.name) setup_ctx(c, ctx, seq_pieces);
        send_pass(c, ctx, seq_col0[k], seq_ncols[k], tag, ok);
        seq_tags.push_back(tag);
        seq_qualified.push_back(!drained && k > 0 && !hdr_cycle.exists(seq_tags[k - 1]));
      end
      seq_names.delete();
      seq_col0.delete();
      seq_ncols.delete();
    endtask

    // resets; both edges fall at a fraction of the clk period after a rising edge

    // Random beats are offered throughout the reset. With offer_after_reset the stored beat is offered from the
    // release on and withdrawn at its transfer, so that the design sees it exactly once.
    static task automatic hold_compute_reset(input int cycles, input real frac);
      int n;
      in_valid_d = 1'b1;
      in_data_d = rand128();
      repeat (cycles) begin
        @(posedge clk);
        in_data_d = rand128();
      end
      // every delay is counted from a clock edge, never from a computed time, which can fall behind the present
      #(frac * period + DRIVE_SKEW);
      offer_taken = 1'b0;
      if (offer_after_reset) begin
        in_valid_d = 1'b1;
        in_data_d = offer_beat;
      end else begin
        in_valid_d = 1'b0;
      end
      rst_n = 1'b1;
      if (!offer_after_reset) return;
      n = 0;
      do begin
        @(posedge clk);
        n++;
      end while (!(in_valid_s === 1'b1 && in_ready_s === 1'b1) && n < 64 && rst_n === 1'b1);
      offer_taken = in_valid_s === 1'b1 && in_ready_s === 1'b1 && rst_n === 1'b1;
      in_valid_d = 1'b0;
      in_data_d = rand128();
    endtask

    static task automatic hold_cfg_reset(input int cycles);
      #(cycles * CFG_PERIOD);
      cfg_rst_n = 1'b1;
    endtask

    static task automatic pulse_resets(input bit comp, input bit cfg, input int comp_cycles, input int cfg_cycles, input real frac);
      @(posedge clk);
      #(frac * period);
      if (comp) begin
        rst_n = 1'b0;
        stream_abort = 1'b1;
        comp_epoch++;
        model_compute_reset();
      end
      if (cfg) cfg_rst_n = 1'b0;
      rst_epoch++;
      fork
        if (comp) hold_compute_reset(comp_cycles, frac);
        if (cfg) hold_cfg_reset(cfg_cycles);
      join
    endtask

    // random start: inputs driven at random before the first reset
    static task automatic power_on();
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      scan_en = 1'b0;
      scan_mode = 1'b0;
      repeat ($urandom_range(12, 3)) begin
        #(DRIVE_SKEW);
        in_valid_d = $urandom_range(1);
        in_data_d = rand128();
        cfg_req = $urandom_range(1);
        cfg_we = $urandom_range(1);
        cfg_addr = $urandom;
        cfg_wdata = $urandom;
        scan_in = $urandom;
        @(posedge clk);
      end
      @(posedge clk);
      #(0.3 * period);
      rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      rst_epoch++;
      comp_epoch++;
      #(DRIVE_SKEW);
      cfg_req = 1'b0;
      scan_in = '0;
      model_compute_reset();
      fork
        begin
          repeat (RST_MIN_CLK + 4) @(posedge clk);
          #(0.6 * period);
          #(DRIVE_SKEW);
          in_valid_d = 1'b0;
          rst_n = 1'b1;
        end
        begin
          repeat (RST_MIN_CFG + 1) @(posedge cfg_clk);
          #(1.1);
          cfg_rst_n = 1'b1;
        end
      join
      // From a random start the outputs mean nothing until both resets have acted, so they are judged from here on.
      armed = 1'b1;
      stream_abort = 1'b0;
      out_mode = 0;
      repeat (8) @(posedge clk);
    endtask

    static task automatic after_compute_reset_checks(input bit full);
      reg_check(R_ID, '1, ID_VALUE, "ID after reset");
      reg_check(R_TABLE_VALID, 32'h3, 0, "TABLE_VALID after reset");
      reg_check(R_ERROR, 32'h7, 0, "ERROR after reset");
      reg_check(R_PASS_COUNT, '1, 0, "PASS_COUNT after reset");
      reg_check(R_REFUSED_COUNT, '1, 0, "REFUSED_COUNT after reset");
      reg_check(R_STATUS, 32'hF, 0, "STATUS after reset");
      if (full) check_all_regs(1'b1);
    endtask

    // a complete pass on case c after a reset, on a chosen context
    static task automatic normal_pass(input drnea_case c, input int ctx);
      int tag;
      bit ok;
      if (!tv_sh[ctx] || tv_sh[1 - ctx] == 1'b0) begin
        wait_idle();
        set_table_valid(2'b11);
      end
      program_acc(c);
      if (ctx_case[ctx] != c.name) setup_ctx(c, ctx, 1'b0);
      send_pass(c, ctx, c.col0, c.ncols, tag, ok);
      wait_done(tag, ok);
      if (!ok) fail($sformatf("normal pass on %s after reset did not complete", c.name));
    endtask

    // ---------------------------------------------------------------- tests

    static task automatic test_workload();
      string names [6] = '{"chain12", "star12", "quad_legs12", "branch2_nested", "nest12", "fan6x2"};
      drnea_case c;
      longint unsigned worst;
      longint unsigned gap;
      int counted;
      realtime idle_start;
      foreach (names[k]) begin
        need_case(names[k], c);
        $display("note: %s model pass cycles %0d, model back-to-back interval %0d", c.name, c.model_cycles, c.model_gap);
      end
      for (int round = 0; round < 2; round++) foreach (names[k]) seq_add_full(names[k]);
      run_sequence();
      wait_idle();
      worst = 0;
      counted = 0;
      for (int k = 1; k < seq_tags.size(); k++) begin
        gap = hdr_cycle[seq_tags[k]] - hdr_cycle[seq_tags[k - 1]];
        if (seq_qualified[k]) begin
          counted++;
          if (gap > worst) worst = gap;
          $display("note: interval %0d, %s after %s, %0d cycles", k, names[k % $size(names)], names[(k - 1) % $size(names)], gap);
        end else begin
          $display("note: interval %0d (%0d cycles) not back to back", k, gap);
        end
      end
      if (counted < seq_tags.size() - 1) fail($sformatf("only %0d of %0d intervals had the next pass queued in time", counted, seq_tags.size() - 1));
      $display("FIGURE pass_cycles %0d", worst);
      check_quiet();
      idle_start = $realtime;
      $display("FIGURE idle_start_ns %0d", longint'(idle_start));
      #2200.0;
      $display("FIGURE idle_end_ns %0d", longint'($realtime));
      reg_check(R_STATUS, 32'hF, 0, "STATUS after the idle window");
      reg_check(R_PASS_COUNT, '1, pass_cnt_sh, "PASS_COUNT");
    endtask

    static task automatic test_robot18();
      drnea_case a;
      drnea_case b;
      need_case("robot18_a", a);
      need_case("robot18_b", b);
      if (a.links != 18 || b.links != 18 || a.col0 != 0 || a.ncols != 12 || b.col0 != 12 || b.ncols != 6)
        fail("robot18 cases are not columns 0 to 11 and 12 to 17 of 18 links");
      seq_add_full("robot18_a");
      seq_add_full("robot18_b");
      if (case_clean(a)) seq_add("robot18_a", 3, 9);
      if (case_clean(b)) seq_add("robot18_b", 15, 3);
      run_sequence();
      wait_idle();
      check_quiet();
    endtask

    static task automatic test_trees();
      string names [9] = '{"rand_00", "rand_01", "rand_02", "rand_03", "rand_04", "rand_05", "chain24", "fan6x2", "nest12"};
      drnea_case c;
      int col0;
      int ncols;
      header_junk = 1'b1;
      seq_pieces = 1'b1;
      in_gap_pct = 10;
      foreach (names[k]) begin
        need_case(names[k], c);
        seq_add_full(names[k]);
      end
      foreach (names[k]) begin
        c = cases[names[k]];
        if (case_clean(c) && c.ncols > 1) begin
          ncols = $urandom_range(c.ncols - 1, 1);
          col0 = c.col0 + $urandom_range(c.ncols - ncols, 0);
          seq_add(names[k], col0, ncols);
        end
      end
      foreach (names[k]) if (case_clean(cases[names[k]])) seq_add_mirror(names[k]);
      run_sequence();
      wait_idle();
      check_quiet();
      check_all_regs(1'b1);
    endtask

    static task automatic test_refuse();
      string names [3] = '{"refuse_order", "refuse_open", "refuse_counts"};
      int codes [3] = '{3, 4, 2};
      drnea_case c;
      drnea_case good;
      int tag;
      bit ok;
      foreach (names[k]) begin
        need_case(names[k], c);
        if (c.reason != codes[k]) fail($sformatf("case %s expects reason %0d, not %0d", c.name, c.reason, codes[k]));
      end
      need_case("branch2_nested", good);
      if (good.reason != 0) fail("branch2_nested is not an accepted case");

      // refused trees from the model, then two nested branch links
      foreach (names[k]) seq_add_full(names[k]);
      seq_add_full("branch2_nested");
      run_sequence();
      wait_idle();
      check_quiet();

      // context 0 holds refuse_order's table, context 1 branch2_nested's
      need_case("refuse_order", c);
      if (ctx_case[0] != "refuse_order") setup_ctx(c, 0, 1'b0);
      if (ctx_case[1] != "branch2_nested") setup_ctx(good, 1, 1'b0);
      program_acc(good);
      send_refused("order, no columns", 0, c.links, 0, 0, 2, tag, ok);
      send_refused("no links", 1, 0, 0, 1, 2, tag, ok);
      send_refused("25 links", 1, 25, 0, 1, 2, tag, ok);
      send_refused("13 columns", 1, good.links, 0, 13, 2, tag, ok);
      send_refused("columns past the last link", 1, good.links, good.links - 2, 3, 2, tag, ok);
      send_refused("first column 23", 1, good.links, 23, 1, 2, tag, ok);
      send_pass(good, 1, good.col0, good.ncols, tag, ok);
      wait_idle();
      check_quiet();

      // table-valid bit clear, alone and with bad counts
      set_table_valid(2'b01);
      send_refused("table not valid", 1, good.links, good.col0, good.ncols, 1, tag, ok);
      send_refused("table not valid, no columns", 1, good.links, 0, 0, 1, tag, ok);
      send_refused("order on a valid table", 0, c.links, c.col0, c.ncols, 3, tag, ok);
      wait_idle();
      check_quiet();
      set_table_valid(2'b10);
      send_refused("table 0 not valid", 0, c.links, c.col0, c.ncols, 1, tag, ok);
      send_pass(good, 1, good.col0, good.ncols, tag, ok);
      wait_idle();
      check_quiet();

      // headers of other types are dropped
      for (int t = 0; t < 16; t++) begin
        if (t == 1 || t == 2) continue;
        put_beat({4'(t), 124'(rand128())}, ok);
        err_sh[1] = 1'b1;
      end
      set_table_valid(2'b11);
      send_pass(good, 1, good.col0, good.ncols, tag, ok);
      wait_idle();
      check_quiet();

      // write-one-to-clear, bit by bit
      reg_write(R_ERROR, 32'h2);
      reg_check(R_ERROR, 32'h7, {29'b0, err_sh}, "ERROR after clearing bad_message");
      reg_write(R_ERROR, 32'hFFFF_FFF8);
      reg_check(R_ERROR, 32'h7, {29'b0, err_sh}, "ERROR after writing zeros to its bits");
      reg_write(R_ERROR, 32'h4);
      reg_check(R_ERROR, 32'h7, 0, "ERROR after clearing refused");
    endtask

    static task automatic test_saturate();
      drnea_case s;
      drnea_case w;
      drnea_case t;
      drnea_case f;
      need_case("sat_intermediate", s);
      need_case("sat_wide", w);
      need_case("tile_saturate_only", t);
      if (s.reason != 0 || s.beats[0][40] !== 1'b1) fail("sat_intermediate does not expect saturation in an accepted pass");
      if (w.reason != 0 || w.beats[0][40] !== 1'b1) fail("sat_wide does not expect saturation in an accepted pass");
      if (t.reason != 0 || t.beats[0][40] !== 1'b1) fail("tile_saturate_only does not expect saturation in an accepted pass");
      seq_add_full("chain12");
      seq_add_full("sat_intermediate");
      seq_add_full("star12");
      seq_add_full("sat_intermediate");
      seq_add_full("chain12");
      // tile 7 clamps in sat_wide and keeps its bit while stopped in the six-column pass after it
      seq_add_full("sat_wide");
      seq_add_full("robot18_b");
      // only a tile clamps in the first, and the second takes a tile's accumulator past 2^13
      seq_add_full("tile_saturate_only");
      seq_add_full("tile_accumulate_wide");
      seq_add_full("chain12");
      run_sequence();
      wait_idle();
      check_quiet();

      // the state clamps in the first step of sat_first, which waits in the queue behind chain12
      need_case("sat_first", f);
      if (f.reason != 0 || f.beats[0][40] !== 1'b1) fail("sat_first does not expect saturation in an accepted pass");
      seq_add_full("chain12");
      seq_add_full("sat_first");
      seq_add_full("chain12");
      run_sequence();
      if (seq_qualified.size() != 3 || !seq_qualified[1] || !seq_qualified[2])
        fail("bench: sat_first was not queued while a neighbouring pass ran");
      wait_idle();
      check_quiet();
    endtask

    static task automatic test_backpressure();
      string names [$] = '{"chain12", "star12", "quad_legs12", "branch2_nested", "rand_00", "rand_01", "robot18_a",
                           "sat_intermediate", "refuse_order", "rand_02", "refuse_open", "chain12"};
      drnea_case c;
      int tag;
      bit ok;
      logic [31:0] status;
      int n;
      in_gap_pct = 35;
      out_stall_pct = 20;
      out_mode = 1;
      header_junk = 1'b1;
      foreach (names[k]) seq_add_full(names[k]);
      run_sequence();
      wait_idle();
      check_quiet();

      // a result held back while out_ready stays low
      out_mode = 2;
      need_case("star12", c);
      if (ctx_case[0] != "star12") setup_ctx(c, 0, 1'b0);
      program_acc(c);
      send_pass(c, 0, c.col0, c.ncols, tag, ok);
      n = 0;
      while (out_valid_s !== 1'b1 && n < 100000) begin
        @(posedge clk);
        n++;
      end
      repeat (20) @(posedge clk);
      reg_read(R_STATUS, status);
      if (status[2] !== 1'b1 || status[1] !== 1'b0 || status[3] !== 1'b0) fail($sformatf("STATUS %h while a result waits for out_ready", status));
      reg_write(joint_addr(0, 1), 32'h1F);
      reg_check(joint_addr(0, 1), 32'h11F, c.joint[1], "JOINT of a context whose result is not sent");
      reg_check(R_ERROR, 32'h1, 1, "ERROR.busy_write");
      reg_write(R_ERROR, 32'h1);
      out_mode = 1;
      wait_idle();
      check_quiet();
    endtask

    static task automatic test_races();
      drnea_case longc;
      drnea_case other;
      drnea_case junk;
      int t1;
      int t2;
      int t3;
      int t4;
      bit ok;
      logic [31:0] status;
      logic [31:0] old;
      int n;
      longint unsigned load_offer;
      longint unsigned load_accept;
      need_case("chain24", longc);
      need_case("star12", other);
      need_case("quad_legs12", junk);
      if (other.base_acc != longc.base_acc || junk.base_acc != longc.base_acc)
        fail("bench: chain24, star12 and quad_legs12 differ in base acceleration, so the races below would not hold");
      set_table_valid(2'b11);
      program_acc(longc);
      setup_ctx(longc, 0, 1'b0);
      setup_ctx(other, 1, 1'b0);

      // writes while a pass on context 0 runs
      send_pass(longc, 0, longc.col0, longc.ncols, t1, ok);
      n = 0;
      do begin
        reg_read(R_STATUS, status);
        n++;
      end while (status[0] !== 1'b1 && n < 20);
      if (status[0] !== 1'b1) fail("STATUS never showed the pass running");
      for (int k = 0; k < 3; k++) reg_write(R_BASE_ACC + 16'(4 * k), $urandom);
      reg_check(R_BASE_ACC + 4, '1, sext24(acc_sh[1]), "BASE_ACC_Y written during a pass");
      old = joint_sh[0][3];
      reg_write(joint_addr(0, 3), old ^ 32'h10A);
      reg_check(joint_addr(0, 3), 32'h11F, old, "JOINT of a context in use");
      reg_check(R_ERROR, 32'h7, 3'b001, "ERROR after a write to a context in use");
      reg_write(R_ERROR, 32'h1);
      reg_check(R_ERROR, 32'h7, 0, "ERROR after clearing busy_write");
      reg_write(joint_addr(1, 5), 32'h103);
      reg_check(joint_addr(1, 5), 32'h11F, 32'h103, "JOINT of the free context");
      reg_write(joint_addr(1, 5), other.joint[5]);
      set_table_valid(2'b00);
      reg_check(R_TABLE_VALID, 32'h3, 2'b01, "TABLE_VALID after clearing both bits with context 0 in use");
      reg_check(R_ERROR, 32'h7, 3'b001, "ERROR after a TABLE_VALID write to a context in use");
      reg_write(R_ERROR, 32'h7);
      set_table_valid(2'b10);
      reg_check(R_TABLE_VALID, 32'h3, 2'b11, "TABLE_VALID after setting bit 1 with context 0 in use");
      reg_check(R_ERROR, 32'h7, 3'b001, "ERROR after a second TABLE_VALID write");
      reg_write(R_ERROR, 32'h7);
      program_acc(other);
      if (hdr_cycle.exists(t1)) fail("bench: the pass ended before the writes were done");

      // the next pass is queued; a load to the context in use waits for its result
      send_pass(other, 1, other.col0, other.ncols, t2, ok);
      reg_read(R_STATUS, status);
      if (status[1:0] !== 2'b11) fail($sformatf("STATUS %h with a pass running and one pending", status));
      fork
        begin
          load_offer = cycle;
          put_beat(load_header(0, 0, junk.words.size()), ok);
          load_accept = cycle;
          for (int k = 0; 2 * k < junk.words.size() && ok; k++) begin
            put_beat({2 * k + 1 < junk.words.size() ? junk.words[2 * k + 1] : 64'h0, junk.words[2 * k]}, ok);
            if (k == 0 && (!done_cycle.exists(t1) || done_cycle[t1] >= cycle))
              fail("a data beat was taken for a context whose result was not sent");
          end
        end
        begin
          repeat (40) @(posedge clk);
          reg_read(R_STATUS, status);
          if (status[3] !== 1'b1 && !done_cycle.exists(t1)) fail($sformatf("STATUS %h while a load waits", status));
        end
      join
      if (load_accept - load_offer > 20) fail("the load header for a context in use was not taken at once");
      ctx_case[0] = "";
      wait_idle();
      check_quiet();

      // a load of the free context proceeds during a pass
      setup_ctx(longc, 0, 1'b0);
      send_pass(longc, 0, longc.col0, longc.ncols, t3, ok);
      setup_ctx(junk, 1, 1'b0);
      if (hdr_cycle.exists(t3)) fail("the load of the free context did not finish during the pass");
      wait_idle();

      // a pass header waits while one is pending
      send_pass(longc, 0, longc.col0, longc.ncols, t1, ok);
      send_pass(junk, 1, junk.col0, junk.ncols, t2, ok);
      if (case_clean(junk)) send_pass(junk, 1, junk.col0 + 1, junk.ncols - 1, t3, ok);
      else send_pass(junk, 1, junk.col0, junk.ncols, t3, ok);
      // the third header is held in the input register, so the beat after it waits for the pending pass
      send_pass(longc, 0, longc.col0, longc.ncols, t4, ok);
      n = 0;
      while (!hdr_cycle.exists(t1) && n < 32) begin
        @(posedge clk);
        n++;
      end
      if (!hdr_cycle.exists(t1)) fail("a beat after a third pass header was taken while a pass was pending");
      wait_idle();
      check_quiet();

      // a new gravity and a parent change written while the quadruped runs, ahead of its base links 3, 6 and 9
      program_acc(junk);
      if (ctx_case[1] != "quad_legs12") setup_ctx(junk, 1, 1'b0);
      send_pass(junk, 1, junk.col0, junk.ncols, t1, ok);
      n = 0;
      do begin
        reg_read(R_STATUS, status);
        n++;
      end while (status[0] !== 1'b1 && n < 20);
      if (status[0] !== 1'b1) fail("STATUS never showed the quadruped's pass running");
      reg_write(R_BASE_ACC + 8, 32'(-2 * int'(signed'(junk.base_acc[2]))));
      reg_write(R_BASE_ACC, 32'h0001_8000);
      if (cycle - accept_cycle[t1] > 250) fail("bench: BASE_ACC was written after the quadruped's base link 6 had started");
      old = joint_sh[1][6];
      reg_write(joint_addr(1, 6), 32'h5);
      reg_check(joint_addr(1, 6), 32'h11F, old, "JOINT of the quadruped's context while it runs");
      reg_check(R_ERROR, 32'h7, 3'b001, "ERROR after a parent change to a context in use");
      reg_write(R_ERROR, 32'h1);
      if (hdr_cycle.exists(t1)) fail("bench: the quadruped's pass ended before the writes were done");
      wait_idle();
      check_quiet();
      check_all_regs(1'b1);
    endtask

    static task automatic test_registers();
      logic [31:0] v;
      logic [31:0] data;
      check_all_regs(1'b1);
      for (int c = 0; c < 2; c++) for (int i = 0; i < 24; i++) reg_write(joint_addr(c, i), $urandom);
      for (int k = 0; k < 3; k++) reg_write(R_BASE_ACC + 16'(4 * k), $urandom);
      set_table_valid(2'b10);
      foreach (unmapped[k]) reg_write(unmapped[k], $urandom);
      reg_write(R_ID, 32'h0);
      reg_write(R_STATUS, 32'hF);
      reg_write(R_PASS_COUNT, 32'h5);
      reg_write(R_REFUSED_COUNT, 32'h5);
      reg_write(R_ERROR, 32'h7);
      check_all_regs(1'b1);

      // back-to-back write and read of one register
      for (int k = 0; k < 6; k++) begin
        v = $urandom;
        reg_write(R_BASE_ACC + 8, v);
        reg_read(R_BASE_ACC + 8, data);
        if (data !== sext24(v[23:0])) fail($sformatf("BASE_ACC_Z reads %h after writing %h", data, v));
      end
      reg_write(R_BASE_ACC, 32'h0080_0000);
      reg_check(R_BASE_ACC, '1, 32'hFF80_0000, "BASE_ACC_X sign extension");
      reg_write(R_BASE_ACC, 32'hFF7F_FFFF);
      reg_check(R_BASE_ACC, '1, 32'h007F_FFFF, "BASE_ACC_X upper bits");

      // configuration reset alone keeps every register
      pulse_resets(1'b0, 1'b1, 0, RST_MIN_CFG, 0.4);
      check_all_regs(1'b1);

      // compute reset alone clears them
      pulse_resets(1'b1, 1'b0, RST_MIN_CLK, 0, 0.6);
      stream_abort = 1'b0;
      after_compute_reset_checks(1'b1);
      need_case("chain12", short_case);
      normal_pass(short_case, 0);
    endtask

    // ---------------------------------------------------------------- resets

    static task automatic pick_small();
      string names [$] = '{"chain12", "star12", "quad_legs12", "branch2_nested", "rand_00", "rand_01", "rand_02",
                           "rand_03", "rand_04", "rand_05"};
      drnea_case c;
      short_case = null;
      foreach (names[k]) begin
        need_case(names[k], c);
        if (case_clean(c) && (short_case == null || c.links < short_case.links)) short_case = c;
      end
      $display("note: passes after a reset use %s (%0d links)", short_case.name, short_case.links);
    endtask

    // a stream of passes on both contexts that a reset may cut anywhere
    static task automatic traffic(input int passes);
      for (int k = 0; k < passes; k++) seq_add_full(k % 2 == 0 ? "chain12" : "star12");
      run_sequence();
      wait_idle();
    endtask

    static task automatic after_reset_pass(input bit regs);
      stream_abort = 1'b0;
      if (regs) after_compute_reset_checks(1'b0);
      normal_pass(short_case, $urandom_range(1));
    endtask

    static task automatic test_reset_mid();
      drnea_case a;
      drnea_case b;
      int tag;
      bit ok;
      logic [31:0] data;
      bit acked;
      logic [1:0] open;
      int target;
      pick_small();
      need_case("chain12", a);
      need_case("star12", b);
      if (!acc_matches(a)) program_acc(a);

      // compute reset alone during computation, held exactly 16 cycles, a header offered in the first cycle after
      set_table_valid(2'b11);
      setup_ctx(a, 0, 1'b0);
      setup_ctx(b, 1, 1'b0);
      offer_after_reset = 1'b1;
      offer_beat = load_header(0, 0, 1);
      fork
        traffic(3);
        begin
          repeat ($urandom_range(600, 200)) @(posedge clk);
          pulse_resets(1'b1, 1'b0, RST_MIN_CLK, 0, 0.35);
        end
      join
      offer_after_reset = 1'b0;
      stream_abort = 1'b0;
      if (!offer_taken) fail("a beat offered in the first cycle after reset was not taken");
      put_beat(rand128(), ok);
      if (!ok) fail("the data beat of the load offered after reset was not taken");
      after_reset_pass(1'b1);

      // compute reset alone in the middle of a result message
      setup_ctx(a, 0, 1'b0);
      fork
        traffic(2);
        begin
          target = beats_seen + 20;
          while (beats_seen < target) @(posedge clk);
          pulse_resets(1'b1, 1'b0, RST_MIN_CLK, 0, 0.7);
        end
      join
      after_reset_pass(1'b1);

      // configuration reset alone during a pass and a held request, then a request in its first cycle
      set_table_valid(2'b11);
      program_acc(a);
      setup_ctx(a, 0, 1'b0);
      setup_ctx(b, 1, 1'b0);
      fork
        traffic(3);
        begin
          repeat (300) @(posedge clk);
          fork
            reg_write(joint_addr(0, 20), 32'h115);
            begin
              @(posedge cfg_clk);
              #(0.2);
              pulse_resets(1'b0, 1'b1, 0, RST_MIN_CFG, 0.5);
            end
          join
          reg_check(joint_addr(0, 20), 32'h11F, joint_sh[0][20], "JOINT written through a configuration reset");
          repeat (200) @(posedge clk);
          fork
            begin
              cfg_access(1'b1, joint_addr(1, 21), 32'h003, data, 1'b1, acked, open);
              if (!acked || open != 2'b00) follow_write(joint_addr(1, 21), 32'h003, open, !acked);
            end
            pulse_resets(1'b0, 1'b1, 0, RST_MIN_CFG, 0.5);
          join
          wait (cfg_rst_n === 1'b1);
          cfg_access(1'b0, R_ID, 0, data, 1'b0, acked, open);
          if (data !== ID_VALUE) fail("ID read in the first cycle after a configuration reset");
          // the pass on context 1 would discard the write
          wait_ctx_free(1);
          reg_write(joint_addr(1, 21), 32'h10C);
          repeat (50) @(posedge clk);
          reg_check(joint_addr(1, 21), 32'h11F, 32'h10C, "JOINT after a dropped request");
        end
      join
      check_quiet();
      check_all_regs(1'b1);

      // both resets together at their minimum lengths, mid-traffic
      setup_ctx(a, 0, 1'b0);
      offer_after_reset = 1'b1;
      offer_beat = load_header(1, 3, 2);
      fork
        traffic(2);
        begin
          repeat ($urandom_range(900, 100)) @(posedge clk);
          pulse_resets(1'b1, 1'b1, RST_MIN_CLK, RST_MIN_CFG, 0.55);
        end
      join
      offer_after_reset = 1'b0;
      stream_abort = 1'b0;
      if (!offer_taken) fail("a beat offered in the first cycle after both resets was not taken");
      put_beat(rand128(), ok);
      if (!ok) fail("the data beat of the load offered after both resets was not taken");
      after_reset_pass(1'b1);

      // both resets, cfg_rst_n released first, a register access right after rst_n ends
      setup_ctx(a, 0, 1'b0);
      fork
        traffic(2);
        begin
          repeat (400) @(posedge clk);
          pulse_resets(1'b1, 1'b1, RST_MIN_CLK + 7, RST_MIN_CFG, 0.25);
        end
      join
      stream_abort = 1'b0;
      cfg_access(1'b0, R_TABLE_VALID, 0, data, 1'b0, acked, open);
      if ((data & 3) != 0) fail("TABLE_VALID read right after reset");
      after_reset_pass(1'b1);
      check_all_regs(1'b1);
    endtask

    // the passes after each reset of the sweeps, first set up in both contexts
    static task automatic sweep_setup();
      need_case("chain1", short_case);
      if (!case_clean(short_case) || short_case.links != 1) fail("bench: chain1 is not a clean one-link case");
      $display("note: passes after a reset use %s (%0d link, %0d cycles)", short_case.name, short_case.links, short_case.model_cycles);
      normal_pass(short_case, 0);
      normal_pass(short_case, 1);
    endtask

    // set before a compute reset of the sweeps: the link record's header is offered from the release
    static function automatic void offer_record(input int ctx);
      offer_after_reset = 1'b1;
      offer_beat = load_header(ctx, 0, short_case.words.size());
    endfunction

    static function automatic logic [31:0] joint_shadow(input logic [15:0] addr);
      return joint_sh[(addr - R_JOINT) / 16'h80][((addr - R_JOINT) % 16'h80) / 4];
    endfunction

    // a pass on ctx, whose table and record hold short_case
    static task automatic short_pass(input int ctx);
      int tag;
      bit ok;
      short_sent = 0;
      send_pass(short_case, ctx, short_case.col0, short_case.ncols, tag, ok);
      short_sent = cycle;
      if (ok) wait_done(tag, ok);
      if (!ok) fail($sformatf("the pass on context %0d after a sweep reset did not complete", ctx));
    endtask

    // After every reset of the sweeps the registers are checked and a pass on short_case runs on ctx.
    // After a compute reset the load header has been offered from the release of rst_n, and the register
    // reads start as soon as it is taken. The counters are read while the pass runs, which takes far
    // longer than a read. late_addr, when not 0, is the joint written across
    // the reset. Its outcome is checked, then it is written again and read back at least 30 cycles later,
    // so that a late copy of the swept request would show. After a configuration reset alone that second
    // write is raised near the end of the pass on its own context, so that the context may be freed while
    // the write is in flight.
    static task automatic after_sweep_reset(input bit comp, input int ctx, input logic [15:0] late_addr);
      bit ok;
      longint unsigned target;
      stream_abort = 1'b0;
      if (comp) begin
        offer_after_reset = 1'b0;
        if (!offer_taken) fail("the load header offered in the first cycle after reset was not taken");
        fork
          begin
            if (offer_taken) send_load_data(short_case.words.size(), short_case, 0, ok);
            else load_links(short_case, ctx, 1'b0, ok);
          end
          begin
            reg_check(R_STATUS, 32'hF, 0, "STATUS after reset");
            reg_check(R_TABLE_VALID, 32'h3, {30'b0, tv_sh}, "TABLE_VALID after reset");
            if (late_addr != 0) reg_check(late_addr, 32'h11F, joint_shadow(late_addr), "JOINT written across the reset");
            program_joints(short_case, ctx);
            set_table_valid(2'b11);
            program_acc(short_case);
            if (late_addr != 0) reg_write(late_addr, $urandom);
          end
        join
        ctx_case[ctx] = short_case.name;
        fork
          short_pass(ctx);
          begin
            reg_check(R_PASS_COUNT, '1, pass_cnt_sh, "PASS_COUNT after reset");
            reg_check(R_REFUSED_COUNT, '1, refused_cnt_sh, "REFUSED_COUNT after reset");
            reg_check(R_ERROR, 32'h7, {29'b0, err_sh}, "ERROR after reset");
            if (late_addr != 0) reg_check(late_addr, 32'h11F, joint_shadow(late_addr), "JOINT written after the reset");
          end
        join
      end else begin
        fork
          short_pass(ctx);
          begin
            reg_check(R_PASS_COUNT, '1, pass_cnt_sh, "PASS_COUNT after a configuration reset");
            if (late_addr != 0) reg_check(late_addr, 32'h11F, joint_shadow(late_addr), "JOINT written across the reset");
            reg_check(R_REFUSED_COUNT, '1, refused_cnt_sh, "REFUSED_COUNT after a configuration reset");
            if (late_addr != 0) begin
              wait (short_sent != 0);
              target = short_sent + longint'(short_case.model_cycles) - 25 + $urandom_range(30);
              while (cycle < target) @(posedge clk);
              reg_write(late_addr, $urandom);
            end
            reg_check(R_ERROR, 32'h7, {29'b0, err_sh}, "ERROR after a configuration reset");
            reg_check(R_TABLE_VALID, 32'h3, {30'b0, tv_sh}, "TABLE_VALID after a configuration reset");
            if (late_addr != 0) reg_check(late_addr, 32'h11F, joint_shadow(late_addr), "JOINT written after the reset");
          end
        join
        // busy_write is cleared, so that the next write into a busy context shows again
        if (err_sh[0]) reg_write(R_ERROR, 32'h1);
      end
    endtask

    // the reset falls in every clk cycle of one register transfer
    static task automatic sweep_register(input bit comp, input bit cfg, input bit read);
      realtime t0;
      realtime t_end;
      int span;
      int ctx;
      logic [15:0] addr;
      logic [31:0] data;
      bit acked;
      logic [1:0] open;
      logic [31:0] value;
      // length of one undisturbed transfer
      @(posedge cfg_clk);
      t0 = $realtime;
      reg_read(R_ID, data);
      t_end = $realtime;
      span = int'((t_end - t0) / period) + 4;
      $display("[%t] note: sweep over %0d cycles of a register %s, %s%s", $realtime, span, read ? "read" : "write",
               comp ? "rst_n" : "", cfg ? " cfg_rst_n" : "");
      for (int o = 0; o < span; o += sweep_step) begin
        value = {$urandom, 9'b0} | 32'($urandom_range(31, 0)) | (o[0] ? 32'h100 : 0);
        addr = joint_addr(o % 2, 23);
        ctx = comp ? $urandom_range(1) : o % 2;
        if (comp) offer_record(ctx);
        fork
          begin
            if (read) cfg_access(1'b0, R_ID, 0, data, cfg && o[1], acked, open);
            else cfg_access(1'b1, addr, value, data, cfg && o[1], acked, open);
            if (read && acked && data !== ID_VALUE) fail($sformatf("ID read across a reset at offset %0d gave %h", o, data));
            if (!read && (!acked || open != 2'b00)) follow_write(addr, value, open, !acked);
          end
          begin
            @(posedge cfg_clk);
            repeat (o) @(posedge clk);
            pulse_resets(comp, cfg, RST_MIN_CLK, RST_MIN_CFG, 0.2 + 0.6 * ($urandom_range(100) / 100.0));
          end
        join
        after_sweep_reset(comp, ctx, read ? 16'h0 : addr);
      end
      wait_idle();
    endtask

    static task automatic test_reset_sweep_reg();
      sweep_setup();
      sweep_register(1'b0, 1'b1, 1'b0);
      sweep_register(1'b0, 1'b1, 1'b1);
      sweep_register(1'b1, 1'b0, 1'b0);
      sweep_register(1'b1, 1'b1, 1'b0);
      check_all_regs(1'b1);
    endtask

    // the reset falls in every clk cycle of a load and pass message, then of a result message
    static task automatic test_reset_sweep_stream();
      int span;
      int tag;
      bit ok;
      longint unsigned c0;
      longint unsigned c1;
      int o;
      int ctx;
      int outspan;
      sweep_setup();
      in_gap_pct = 0;
      c0 = cycle;
      ctx_case[1] = "";
      setup_ctx(short_case, 1, 1'b0);
      send_pass(short_case, 1, short_case.col0, short_case.ncols, tag, ok);
      c1 = cycle;
      span = int'(c1 - c0) + 2;
      wait_done(tag, ok);
      outspan = 1 + 5 * short_case.links + 2;
      $display("note: input sweep over %0d cycles, output sweep over %0d cycles", span, outspan);
      for (o = 0; o < span; o += sweep_step) begin
        ctx_case[o % 2] = "";
        ctx = $urandom_range(1);
        offer_record(ctx);
        fork
          begin
            setup_ctx(short_case, o % 2, 1'b0);
            send_pass(short_case, o % 2, short_case.col0, short_case.ncols, tag, ok);
            wait_idle();
          end
          begin
            @(posedge clk);
            repeat (o) @(posedge clk);
            pulse_resets(1'b1, o % 3 == 2, RST_MIN_CLK, RST_MIN_CFG, 0.3 + 0.4 * ($urandom_range(100) / 100.0));
          end
        join
        after_sweep_reset(1'b1, ctx, 16'h0);
      end

      // context 0 holds short_case after every step, so that the pass can be sent at once
      normal_pass(short_case, 0);
      for (o = 0; o < outspan; o += sweep_step) begin
        offer_record(0);
        fork
          begin
            send_pass(short_case, 0, short_case.col0, short_case.ncols, tag, ok);
            wait_idle();
          end
          begin
            while (out_valid_s !== 1'b1) @(posedge clk);
            repeat (o) @(posedge clk);
            pulse_resets(1'b1, 1'b0, RST_MIN_CLK, RST_MIN_CFG, 0.3 + 0.4 * ($urandom_range(100) / 100.0));
          end
        join
        after_sweep_reset(1'b1, 0, 16'h0);
      end
    endtask

  endclass

  // ---------------------------------------------------------------- main

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sweep_step=%d", sweep_step));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    cfg_phase = 0.131 + 0.01 * $urandom_range(30);
    in_valid = 1'b0;
    in_data = '0;
    in_valid_d = 1'b0;
    in_data_d = '0;
    out_ready = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    model_compute_reset();
    case (test_name)
      "workload": watchdog_ns = 60000.0;
      "reset_sweep_reg", "reset_sweep_stream": watchdog_ns = 1500000.0;
      default: watchdog_ns = 400000.0;
    endcase
    $display("note: test %s seed %0d clk period %0.3f ns cfg_clk phase %0.3f ns", test_name, seed, period, cfg_phase);
    steps::power_on();
    steps::after_compute_reset_checks(1'b0);
    case (test_name)
      "workload": steps::test_workload();
      "robot18": steps::test_robot18();
      "trees": steps::test_trees();
      "refuse": steps::test_refuse();
      "saturate": steps::test_saturate();
      "backpressure": steps::test_backpressure();
      "races": steps::test_races();
      "registers": steps::test_registers();
      "reset_mid": steps::test_reset_mid();
      "reset_sweep_reg": steps::test_reset_sweep_reg();
      "reset_sweep_stream": steps::test_reset_sweep_stream();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    steps::wait_idle();
    repeat (10) @(posedge clk);
    if (msg_q.size() != 0) fail("results still expected at the end");
    finish_run();
  end

endmodule
