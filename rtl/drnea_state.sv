module drnea_state
  import drnea_pkg::*;
  import drnea_ucode_pkg::*;
#(
  // copies of the read selects, one for each byte of the value
  parameter int READ_COPIES = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [LANES-1:0] st_valid,
  input  logic st_read_on,
  input  logic [READ_COPIES*LANES*(SS_COEF+2)-1:0] st_a_select_early,
  input  logic [LANES*8-1:0] st_a_early,
  input  logic [READ_COPIES*LANES*8-1:0] st_b_group,
  input  logic [READ_COPIES*LANES*8-1:0] st_b_member,
  input  logic [LANES-1:0] st_first,
  input  logic [LANES*8-1:0] st_w,

  input  logic ld_start,
  input  logic [1:0] ld_kind,
  input  logic [4:0] ld_link,
  input  logic [4:0] ld_parent,
  input  logic ld_par_fwd,
  input  logic ld_leaf,
  input  logic ld_leaf_fwd,
  input  logic ld_last,
  input  logic swap,
  input  logic wr_start,
  input  logic [4:0] wr_link,
  input  logic [71:0] base_acc,
  input  logic pass_start,

  output logic [SS_COEF*24-1:0] coef_region,
  input  logic [SS_COEF*24-1:0] coef_bank,

  output logic link_rd_en,
  output logic [7:0] link_rd_addr,
  input  logic [63:0] link_rd_data,

  output logic fwd0_rd_en,
  output logic [6:0] fwd0_rd_addr,
  input  logic [63:0] fwd0_rd_data,
  output logic fwd0_wr_en,
  output logic [6:0] fwd0_wr_addr,
  output logic [63:0] fwd0_wr_data,
  output logic [63:0] fwd0_wr_mask,

  output logic fwd1_rd_en,
  output logic [6:0] fwd1_rd_addr,
  input  logic [63:0] fwd1_rd_data,
  output logic fwd1_wr_en,
  output logic [6:0] fwd1_wr_addr,
  output logic [63:0] fwd1_wr_data,
  output logic [63:0] fwd1_wr_mask,

  output logic st_sat,
  output logic st_ovf
);

  localparam logic [1:0] LOAD_NONE = 2'd0;
  localparam logic [1:0] LOAD_FORWARD = 2'd1;
  localparam logic [1:0] LOAD_BACKWARD = 2'd2;
  localparam logic [4:0] BASE_LINK = 5'd31;
  localparam logic [7:0] NO_WRITE = 8'd255;
  // staging is complete at the end of cycle 12
  localparam logic [3:0] LOAD_LAST_CYCLE = 4'd12;
  localparam int OPERAND_BASE = SS_COEF;
  localparam int OPERAND_SIZE = SS_SIZE - SS_COEF;
  localparam int WRITE_GROUPS = (SS_SIZE + 7) / 8;

  logic [23:0] store [SS_SIZE];
  logic [23:0] store_ahead [SS_COEF];
  logic [23:0] written [LANES];

  logic [23:0] coef_value [LANES];
  logic [23:0] operand_value [LANES];
  logic [LANES-1:0] acc_valid;
  logic [LANES-1:0] acc_ovf;
  logic [LANES-1:0] acc_we;
  logic [LANES-1:0] wb_sat;
  logic [23:0] wb_value [LANES];
  logic [31:0] acc_unused [LANES];
  logic [LANES-1:0] lane_we;
  logic [LANES-1:0][7:0] write_address;
  logic [WRITE_GROUPS-1:0] write_group [LANES];
  logic [7:0] write_member [LANES];

  localparam int SLICE = (24 + READ_COPIES - 1) / READ_COPIES;
  // the read ahead ends in partial sums of this many parts, ORed in the issue cycle
  localparam int READ_PARTS = 4;
  localparam int PART_SIZE = (SS_COEF + READ_PARTS - 1) / READ_PARTS;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [23:0] a_value;
    logic [23:0] b_value;
    logic [7:0] address_operand;
    logic [7:0] address_product;

    // The coefficient port reads a cycle ahead, from the values that the store
    // will hold after this edge except for lane write-backs, which are taken
    // from their own registers: the swap's values come from the swap inputs of
    // the store, and a lane write-back landing at this edge is matched by
    // address. So the operand registers see the store of the issue cycle.
    logic [23:0] a_ahead [READ_PARTS];
    logic [23:0] a_read_part [READ_PARTS];
    logic [23:0] a_read;
    logic [LANES-1:0] a_forward_next;
    logic [LANES-1:0] a_forward;
    logic [23:0] a_forward_value;

    for (genvar c = 0; c < READ_COPIES; c++) begin : g_ahead
      localparam int LOW = c * SLICE;
      localparam int WIDTH = (LOW + SLICE > 24) ? 24 - LOW : SLICE;
      logic [SS_COEF+1:0] select;
      logic [WIDTH-1:0] constant;
      logic [WIDTH-1:0] slice [READ_PARTS];

      assign select = st_a_select_early[(SS_COEF+2)*(LANES*c + l) +: SS_COEF+2];
      assign constant = WIDTH'(({24{select[SS_COEF]}} & 24'h010000 | {24{select[SS_COEF + 1]}} & 24'hff0000) >> LOW);

      always_comb
        for (int p = 0; p < READ_PARTS; p++) begin
          slice[p] = (p == 0) ? constant : '0;
          for (int i = p * PART_SIZE; i < (p + 1) * PART_SIZE && i < SS_COEF; i++)
            slice[p] = slice[p] | ({WIDTH{select[i]}} & store_ahead[i][LOW +: WIDTH]);
        end

      for (genvar p = 0; p < READ_PARTS; p++) begin : g_part
        assign a_ahead[p][LOW +: WIDTH] = slice[p];
      end
    end

    always_comb
      for (int k = 0; k < LANES; k++)
        a_forward_next[k] = lane_we[k] && write_address[k] == st_a_early[8*l +: 8];

    // A read taken without st_read_on is never given to the lane: st_valid
    // follows st_read_on by a cycle, and the lane's operand registers load only
    // with st_valid.
    logic read_clk;

    drnea_clock_gate u_read_gate (
      .clk,
      .enable(st_read_on || !rst_n),
      .test_enable(scan_en),
      .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
      a_read_part <= a_ahead;
      a_forward <= a_forward_next;
    end

    always_comb begin
      a_read = '0;
      for (int p = 0; p < READ_PARTS; p++)
        a_read = a_read | a_read_part[p];
    end

    always_comb begin
      a_forward_value = '0;
      for (int k = 0; k < LANES; k++)
        a_forward_value = a_forward_value | ({24{a_forward[k]}} & written[k]);
      a_value = |a_forward ? a_forward_value : a_read;
    end

    // Operand port: SS_COEF to SS_SIZE - 1, the constants in group 7. Each copy
    // of the selects reads its own slice of the value; 1.0 and -1.0 have bits
    // only at 16 and above.
    for (genvar c = 0; c < READ_COPIES; c++) begin : g_copy
      localparam int LOW = c * SLICE;
      localparam int WIDTH = (LOW + SLICE > 24) ? 24 - LOW : SLICE;
      logic [7:0] b_group;
      logic [7:0] b_member;
      logic [WIDTH-1:0] b_constant;
      logic [WIDTH-1:0] b_slice;

      assign b_group = st_b_group[8*(LANES*c + l) +: 8];
      assign b_member = st_b_member[8*(LANES*c + l) +: 8];
      assign b_constant = WIDTH'(({24{b_group[7] && b_member[SA_ONE % 8]}} & 24'h010000
                                  | {24{b_group[7] && b_member[SA_MONE % 8]}} & 24'hff0000) >> LOW);

      always_comb begin
        b_slice = b_constant;
        for (int i = 0; i < OPERAND_SIZE; i++)
          b_slice = b_slice | ({WIDTH{b_group[i / 8] && b_member[(OPERAND_BASE + i) % 8]}}
                               & store[OPERAND_BASE + i][LOW +: WIDTH]);
      end

      assign b_value[LOW +: WIDTH] = b_slice;
    end

    assign coef_value[l] = a_value;
    assign operand_value[l] = b_value;

    drnea_lane #(.TAG_W(1)) u_lane (
      .clk,
      .rst_n,
      .scan_en,
      .in_valid(st_valid[l]),
      .in_first(st_first[l]),
      .in_coef(coef_value[l]),
      .in_operand(operand_value[l]),
      .in_tag(st_w[l*8 +: 8] != NO_WRITE),
      .acc_valid(acc_valid[l]),
      .acc_tag(acc_we[l]),
      .acc(acc_unused[l]),
      .acc_ovf(acc_ovf[l]),
      .wb_value(wb_value[l]),
      .wb_sat(wb_sat[l])
    );

    assign lane_we[l] = acc_valid[l] && acc_we[l];

    // A written value is read only through a_forward, which a write-back of the
    // cycle before sets, and a lane writes back only with acc_valid.
    logic written_clk;
    logic [23:0] written_value;

    drnea_clock_gate u_written_gate (
      .clk,
      .enable(acc_valid[l] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(written_clk)
    );

    always_ff @(posedge written_clk)
      written_value <= wb_value[l];

    assign written[l] = written_value;

    // write address beside the lane, decoded one stage ahead of the accumulator
    always_ff @(posedge clk) begin
      address_operand <= st_w[l*8 +: 8];
      address_product <= address_operand;
      write_address[l] <= address_product;
      write_group[l] <= WRITE_GROUPS'(1) << address_product[7:3];
      write_member[l] <= 8'(1) << address_product[2:0];
    end
  end

  // sticky status
  always_ff @(posedge clk)
    if (!rst_n || pass_start) begin
      st_sat <= 1'b0;
      st_ovf <= 1'b0;
    end else begin
      st_sat <= st_sat | |(lane_we & wb_sat);
      st_ovf <= st_ovf | |(acc_valid & acc_ovf);
    end

  // load descriptor, held from ld_start to the swap
  logic [1:0] load_kind;
  logic [4:0] load_link;
  logic [4:0] load_parent;
  logic load_par_fwd;
  logic load_leaf;
  logic load_leaf_fwd;
  logic load_last;
  logic [3:0] load_phase;

  always_ff @(posedge clk)
    if (!rst_n) begin
      load_kind <= LOAD_NONE;
      load_link <= '0;
      load_parent <= '0;
      load_par_fwd <= 1'b0;
      load_leaf <= 1'b0;
      load_leaf_fwd <= 1'b0;
      load_last <= 1'b0;
    end else if (ld_start) begin
      load_kind <= ld_kind;
      load_link <= ld_link;
      load_parent <= ld_parent;
      load_par_fwd <= ld_par_fwd;
      load_leaf <= ld_leaf;
      load_leaf_fwd <= ld_leaf_fwd;
      load_last <= ld_last;
    end else if (swap) begin
      load_kind <= LOAD_NONE;
    end

  always_ff @(posedge clk)
    if (!rst_n)
      load_phase <= '0;
    else if (ld_start)
      load_phase <= (ld_kind != LOAD_NONE) ? 4'd1 : 4'd0;
    else if (load_phase == LOAD_LAST_CYCLE)
      load_phase <= '0;
    else if (load_phase != '0)
      load_phase <= load_phase + 4'd1;

  logic load_forward;
  logic load_backward;
  logic want_parent_va;
  logic want_leaf_f;
  logic want_parent_f;

  assign load_forward = load_kind == LOAD_FORWARD;
  assign load_backward = load_kind == LOAD_BACKWARD;
  assign want_parent_va = load_forward && load_parent != BASE_LINK && !load_par_fwd;
  assign want_leaf_f = load_backward && load_leaf && !load_leaf_fwd;
  assign want_parent_f = load_backward && load_last;

  // link memory reads, cycles 1 to 9 (1 to 5 for a backward load); the top
  // registers the data once more, so the words are captured in cycles 3 to 11
  logic [3:0] link_word;
  logic [3:0] link_words;
  logic link_landing;
  logic [3:0] link_landing_word;
  logic link_capture;
  logic [3:0] link_capture_word;

  assign link_words = load_forward ? 4'd9 : 4'd5;

  always_ff @(posedge clk)
    if (!rst_n)
      link_rd_en <= 1'b0;
    else if (ld_start)
      link_rd_en <= ld_kind != LOAD_NONE;
    else if (link_word == link_words - 4'd1)
      link_rd_en <= 1'b0;

  always_ff @(posedge clk)
    if (ld_start) begin
      link_word <= '0;
      link_rd_addr <= {ld_link, 3'b000} + {3'b000, ld_link};
    end else if (link_rd_en) begin
      link_word <= link_word + 4'd1;
      link_rd_addr <= link_rd_addr + 8'd1;
    end

  always_ff @(posedge clk)
    if (!rst_n) begin
      link_landing <= 1'b0;
      link_capture <= 1'b0;
    end else begin
      link_landing <= link_rd_en;
      link_capture <= link_landing;
    end

  always_ff @(posedge clk) begin
    link_landing_word <= link_word;
    link_capture_word <= link_landing_word;
  end

  // forward memory reads from cycle 6, after the forward state writes of cycles 1 to 5
  logic [2:0] fwd0_word;
  logic fwd0_capture;
  logic [2:0] fwd0_capture_word;
  logic [6:0] parent_times5;
  logic [6:0] link_times5;

  assign parent_times5 = {load_parent, 2'b00} + {2'b00, load_parent};
  assign link_times5 = {load_link, 2'b00} + {2'b00, load_link};

  always_ff @(posedge clk)
    if (!rst_n || ld_start)
      fwd0_rd_en <= 1'b0;
    else if (load_phase == 4'd5)
      fwd0_rd_en <= want_parent_va;
    else if (fwd0_word == 3'd4)
      fwd0_rd_en <= 1'b0;

  always_ff @(posedge clk)
    if (load_phase == 4'd5) begin
      fwd0_word <= '0;
      fwd0_rd_addr <= parent_times5;
    end else if (fwd0_rd_en) begin
      fwd0_word <= fwd0_word + 3'd1;
      fwd0_rd_addr <= fwd0_rd_addr + 7'd1;
    end

  always_ff @(posedge clk)
    if (!rst_n)
      fwd0_capture <= 1'b0;
    else
      fwd0_capture <= fwd0_rd_en;

  always_ff @(posedge clk)
    fwd0_capture_word <= fwd0_word;

  // f of the leaf read in cycles 6 to 8, f of the parent in cycles 9 to 11
  logic fwd1_next_en;
  logic fwd1_next_parent;
  logic [1:0] fwd1_next_word;
  logic fwd1_parent;
  logic [1:0] fwd1_word;
  logic fwd1_capture;
  logic fwd1_capture_parent;
  logic [1:0] fwd1_capture_word;

  always_comb begin
    fwd1_next_en = 1'b0;
    fwd1_next_parent = 1'b0;
    fwd1_next_word = '0;
    if (load_phase >= 4'd5 && load_phase <= 4'd7) begin
      fwd1_next_en = want_leaf_f;
      fwd1_next_word = 2'(load_phase - 4'd5);
    end else if (load_phase >= 4'd8 && load_phase <= 4'd10) begin
      fwd1_next_en = want_parent_f;
      fwd1_next_parent = 1'b1;
      fwd1_next_word = 2'(load_phase - 4'd8);
    end
  end

  always_ff @(posedge clk)
    if (!rst_n || ld_start)
      fwd1_rd_en <= 1'b0;
    else
      fwd1_rd_en <= fwd1_next_en;

  always_ff @(posedge clk) begin
    fwd1_parent <= fwd1_next_parent;
    fwd1_word <= fwd1_next_word;
    fwd1_rd_addr <= (fwd1_next_parent ? parent_times5 : link_times5) + {5'b00000, fwd1_next_word};
  end

  always_ff @(posedge clk)
    if (!rst_n)
      fwd1_capture <= 1'b0;
    else
      fwd1_capture <= fwd1_rd_en;

  always_ff @(posedge clk) begin
    fwd1_capture_parent <= fwd1_parent;
    fwd1_capture_word <= fwd1_word;
  end

  // staging registers, one clock gate a word
  logic [24*24-1:0] stage_link;
  logic [12*24-1:0] stage_parent_va;
  logic [6*24-1:0] stage_leaf_f;
  logic [6*24-1:0] stage_parent_f;

  for (genvar w = 0; w < 9; w++) begin : g_stage_link
    logic gated_clk;
    logic [63:0] word;
    drnea_clock_gate u_gate (
      .clk,
      .enable((link_capture && link_capture_word == w) || !rst_n),
      .test_enable(scan_en),
      .gated_clk
    );
    always_ff @(posedge gated_clk)
      word <= link_rd_data;
    assign stage_link[64*w +: 64] = word;
  end

  for (genvar w = 0; w < 5; w++) begin : g_stage_parent_va
    localparam int WIDTH = (w == 4) ? 32 : 64;
    logic gated_clk;
    logic [WIDTH-1:0] word;
    drnea_clock_gate u_gate (
      .clk,
      .enable((fwd0_capture && fwd0_capture_word == w) || !rst_n),
      .test_enable(scan_en),
      .gated_clk
    );
    always_ff @(posedge gated_clk)
      word <= fwd0_rd_data[WIDTH-1:0];
    assign stage_parent_va[64*w +: WIDTH] = word;
  end

  for (genvar w = 0; w < 3; w++) begin : g_stage_f
    localparam int WIDTH = (w == 2) ? 16 : 64;
    logic leaf_clk;
    logic parent_clk;
    drnea_clock_gate u_leaf_gate (
      .clk,
      .enable((fwd1_capture && !fwd1_capture_parent && fwd1_capture_word == w) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(leaf_clk)
    );
    drnea_clock_gate u_parent_gate (
      .clk,
      .enable((fwd1_capture && fwd1_capture_parent && fwd1_capture_word == w) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(parent_clk)
    );
    logic [WIDTH-1:0] leaf_word;
    logic [WIDTH-1:0] parent_word;
    always_ff @(posedge leaf_clk)
      leaf_word <= fwd1_rd_data[WIDTH-1:0];
    always_ff @(posedge parent_clk)
      parent_word <= fwd1_rd_data[WIDTH-1:0];
    assign stage_leaf_f[64*w +: WIDTH] = leaf_word;
    assign stage_parent_f[64*w +: WIDTH] = parent_word;
  end

  // swap writes: staged loads, or values of the ending step, or the base
  logic [SS_SIZE-1:0] swap_we;
  logic [23:0] swap_wd [SS_SIZE];
  logic parent_is_base;

  assign parent_is_base = load_parent == BASE_LINK;

  always_comb
    for (int i = 0; i < SS_SIZE; i++) begin
      swap_we[i] = 1'b0;
      swap_wd[i] = '0;
      if (i < 24) begin
        swap_we[i] = swap && (load_forward || (load_backward && i < 12));
        swap_wd[i] = stage_link[24*i +: 24];
      end else if (i >= SS_PCOPY && i < SS_PCOPY + 3) begin
        swap_we[i] = swap && (load_forward || load_backward);
        swap_wd[i] = stage_link[24*(i-SS_PCOPY+9) +: 24];
      end else if (i >= SS_PAR && i < SS_PAR + 12) begin
        swap_we[i] = swap && load_forward;
        if (parent_is_base)
          swap_wd[i] = (i >= SS_PAR + 9) ? base_acc[24*(i-SS_PAR-9) +: 24] : '0;
        else if (load_par_fwd)
          swap_wd[i] = (i < SS_PAR + 6) ? store[SS_V + i - SS_PAR] : store[SS_A + i - SS_PAR - 6];
        else
          swap_wd[i] = stage_parent_va[24*(i-SS_PAR) +: 24];
      end else if (i >= SS_FLEAF && i < SS_FLEAF + 6) begin
        swap_we[i] = swap && load_backward && load_leaf;
        swap_wd[i] = load_leaf_fwd ? store[SS_F + i - SS_FLEAF] : stage_leaf_f[24*(i-SS_FLEAF) +: 24];
      end else if (i >= SS_FPAR && i < SS_FPAR + 6) begin
        swap_we[i] = swap && load_backward && load_last;
        swap_wd[i] = stage_parent_f[24*(i-SS_FPAR) +: 24];
      end
    end

  // the coefficient region as it stands after the swap, for the read ahead
  always_comb
    for (int i = 0; i < SS_COEF; i++)
      store_ahead[i] = swap_we[i] ? swap_wd[i] : store[i];

  // store, one clock gate a value
  for (genvar i = 0; i < SS_SIZE; i++) begin : g_entry
    logic [LANES-1:0] lane_hit;
    logic write;
    logic [23:0] write_data;
    logic gated_clk;
    logic [23:0] value;

    always_comb begin
      write_data = '0;
      for (int l = 0; l < LANES; l++) begin
        lane_hit[l] = lane_we[l] && write_group[l][i / 8] && write_member[l][i % 8];
        write_data = write_data | ({24{lane_hit[l]}} & wb_value[l]);
      end
      if (swap_we[i])
        write_data = swap_wd[i];
      write = swap_we[i] || |lane_hit;
    end

    drnea_clock_gate u_gate (
      .clk,
      .enable(write || !rst_n),
      .test_enable(scan_en),
      .gated_clk
    );

    always_ff @(posedge gated_clk)
      value <= write_data;

    assign store[i] = value;

  end

  for (genvar i = 0; i < SS_COEF; i++) begin : g_region
    assign coef_region[24*i +: 24] = store[i];
  end

  // forward state writes in cycles 1 to 5 of the step after a forward state
  // step, from the bank, which holds that step's values for the whole step
  logic write_busy;
  logic [2:0] write_word;
  logic [6:0] write_base;
  logic [2:0] write_next;
  logic [6:0] write_next_address;
  logic [6:0] fwd_wr_addr;
  logic [511:0] packed_va;
  logic [255:0] packed_f;

  always_ff @(posedge clk)
    if (!rst_n)
      write_busy <= 1'b0;
    else if (wr_start)
      write_busy <= 1'b1;
    else if (write_word == 3'd4)
      write_busy <= 1'b0;

  always_ff @(posedge clk)
    if (wr_start) begin
      write_word <= '0;
      write_base <= {wr_link, 2'b00} + {2'b00, wr_link};
    end else if (write_busy) begin
      write_word <= write_word + 3'd1;
    end

  always_comb begin
    packed_va = '0;
    packed_f = '0;
    for (int e = 0; e < 6; e++) begin
      packed_va[24*e +: 24] = coef_bank[24*(SS_V+e) +: 24];
      packed_va[24*(e+6) +: 24] = coef_bank[24*(SS_A+e) +: 24];
      packed_f[24*e +: 24] = coef_bank[24*(SS_F+e) +: 24];
    end
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      fwd0_wr_en <= 1'b0;
      fwd1_wr_en <= 1'b0;
    end else begin
      fwd0_wr_en <= wr_start || (write_busy && write_word != 3'd4);
      fwd1_wr_en <= wr_start || (write_busy && write_word < 3'd2);
    end

  assign write_next = wr_start ? 3'd0 : write_word + 3'd1;
  assign write_next_address = (wr_start ? {wr_link, 2'b00} + {2'b00, wr_link} : write_base) + {4'b0000, write_next};

  // one address register for both memories, which write the same words
  always_ff @(posedge clk) begin
    fwd_wr_addr <= write_next_address;
    fwd0_wr_data <= packed_va[64*write_next +: 64];
    fwd0_wr_mask <= (write_next == 3'd4) ? 64'h0000_0000_ffff_ffff : '1;
    fwd1_wr_data <= packed_f[64*write_next[1:0] +: 64];
    fwd1_wr_mask <= (write_next == 3'd2) ? 64'h0000_0000_0000_ffff : '1;
  end

  assign fwd0_wr_addr = fwd_wr_addr;
  assign fwd1_wr_addr = fwd_wr_addr;

endmodule
