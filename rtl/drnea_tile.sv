module drnea_tile
  import drnea_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clk_en,
  input  logic [3:0]          tile_id,
  input  logic [LANES-1:0]    bc_valid,
  input  logic [LANES*24-1:0] bc_coef,
  input  logic [LANES*2-1:0]  bc_src_kind,
  input  logic [LANES*3-1:0]  bc_src_vec,
  input  logic [LANES*3-1:0]  bc_src_elem,
  input  logic [LANES-1:0]    bc_first,
  input  logic [LANES*2-1:0]  bc_wb_kind,
  input  logic [LANES*3-1:0]  bc_wb_vec,
  input  logic [LANES*3-1:0]  bc_wb_elem,
  input  logic [LANES-1:0]    bc_cond,
  input  logic [4:0]          bc_link,
  input  logic [4:0]          bc_col0,
  input  logic                bc_pass_start,
  input  logic                fin_valid,
  input  logic [23:0]         fin_data,
  output logic [23:0]         fout_data,
  output logic [23:0]         res_q,
  output logic [23:0]         res_qd,
  output logic                res_sat,
  output logic                res_ovf,
  input  logic                scan_en,
  // scan chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]          scan_out
);

  assign scan_out = 2'b00;

  // root clock
  logic rst_n_q;
  logic clk_en_q;
  logic root_clk;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      clk_en_q <= 1'b0;
    end else begin
      clk_en_q <= clk_en;
    end
  end

  drnea_clock_gate u_gate_root (
    .clk         (clk),
    .enable      (clk_en_q | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  // control port registers
  logic [LANES-1:0] bc_valid_q;
  logic             bc_pass_start_q;

  always_ff @(posedge root_clk) begin
    if (!rst_n_q) begin
      bc_valid_q <= '0;
      bc_pass_start_q <= 1'b0;
    end else begin
      bc_valid_q <= bc_valid;
      bc_pass_start_q <= bc_pass_start;
    end
  end

  // common port registers
  logic       common_clk;
  logic [4:0] bc_link_q;
  logic [4:0] bc_col0_q;
  logic [3:0] tile_id_q;
  logic       match;

  drnea_clock_gate u_gate_common (
    .clk         (root_clk),
    .enable      ((|bc_valid) | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (common_clk)
  );

  always_ff @(posedge common_clk) begin
    bc_link_q <= bc_link;
    bc_col0_q <= bc_col0;
    tile_id_q <= tile_id;
  end

  assign match = {1'b0, bc_link_q} == {1'b0, bc_col0_q} + {2'b00, tile_id_q};

  // force input port register
  logic        fin_clk;
  logic [23:0] fin_data_q;

  drnea_clock_gate u_gate_fin (
    .clk         (root_clk),
    .enable      (fin_valid | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (fin_clk)
  );

  always_ff @(posedge fin_clk) begin
    fin_data_q <= fin_data;
  end

  // vector store
  logic [LANES*3-1:0]  read_vec;
  logic [LANES*3-1:0]  read_elem;
  logic [LANES*24-1:0] read_data;
  logic [LANES-1:0]    write_en;
  logic [LANES*3-1:0]  write_vec;
  logic [LANES*3-1:0]  write_elem;
  logic [LANES*24-1:0] write_data;

  drnea_vstore u_vstore (
    .clk     (root_clk),
    .rst_n   (rst_n_q),
    .scan_en (scan_en),
    .wr_en   (write_en),
    .wr_vec  (write_vec),
    .wr_elem (write_elem),
    .wr_data (write_data),
    .rd_vec  (read_vec),
    .rd_elem (read_elem),
    .rd_data (read_data)
  );

  // lanes
  logic [LANES-1:0]  fout_hit;
  logic [LANES-1:0]  res_q_hit;
  logic [LANES-1:0]  res_qd_hit;
  logic [LANES-1:0]  sat_hit;
  logic [LANES-1:0]  ovf_hit;
  logic [23:0]       lane_wb_value [LANES];

  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    logic        port_clk;
    logic [23:0] coef_q;
    logic [1:0]  src_kind_q;
    logic [2:0]  src_vec_q;
    logic [2:0]  src_elem_q;
    logic        first_q;
    logic [1:0]  wb_kind_q;
    logic [2:0]  wb_vec_q;
    logic [2:0]  wb_elem_q;
    logic        cond_q;
    logic [23:0] operand;
    logic        acc_valid;
    logic [7:0]  acc_tag;
    logic [31:0] acc_unused;
    logic        acc_ovf;
    logic        wb_sat;
    logic [1:0]  acc_wb_kind;
    logic [2:0]  acc_wb_elem;

    drnea_clock_gate u_gate_port (
      .clk         (root_clk),
      .enable      (bc_valid[k] | ~rst_n_q),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      coef_q <= bc_coef[k*24 +: 24];
      src_kind_q <= bc_src_kind[k*2 +: 2];
      src_vec_q <= bc_src_vec[k*3 +: 3];
      src_elem_q <= bc_src_elem[k*3 +: 3];
      first_q <= bc_first[k];
      wb_kind_q <= bc_wb_kind[k*2 +: 2];
      wb_vec_q <= bc_wb_vec[k*3 +: 3];
      wb_elem_q <= bc_wb_elem[k*3 +: 3];
      cond_q <= bc_cond[k];
    end

    // operand select
    assign read_vec[k*3 +: 3] = src_vec_q;
    assign read_elem[k*3 +: 3] = src_elem_q;

    always_comb begin
      case (src_kind_q)
        2'(SRC_VSTORE): operand = read_data[k*24 +: 24];
        2'(SRC_ONE): operand = 24'h010000;
        2'(SRC_ZERO): operand = 24'h000000;
        default: operand = fin_data_q;
      endcase
      if (cond_q && !match) begin
        operand = 24'h000000;
      end
    end

    drnea_lane #(
      .TAG_W (8)
    ) u_lane (
      .clk        (root_clk),
      .rst_n      (rst_n_q),
      .scan_en    (scan_en),
      .in_valid   (bc_valid_q[k]),
      .in_first   (first_q),
      .in_coef    (coef_q),
      .in_operand (operand),
      .in_tag     ({wb_kind_q, wb_vec_q, wb_elem_q}),
      .acc_valid  (acc_valid),
      .acc_tag    (acc_tag),
      .acc        (acc_unused),
      .acc_ovf    (acc_ovf),
      .wb_value   (lane_wb_value[k]),
      .wb_sat     (wb_sat)
    );

    // write-back decode
    assign acc_wb_kind = acc_tag[7:6];
    assign acc_wb_elem = acc_tag[2:0];

    assign write_en[k] = acc_valid && acc_wb_kind == 2'(WB_VSTORE);
    assign write_vec[k*3 +: 3] = acc_tag[5:3];
    assign write_elem[k*3 +: 3] = acc_wb_elem;
    assign write_data[k*24 +: 24] = lane_wb_value[k];

    assign fout_hit[k] = acc_valid && acc_wb_kind == 2'(WB_FOUT);
    assign res_q_hit[k] = acc_valid && acc_wb_kind == 2'(WB_RES) && acc_wb_elem == 3'd0;
    assign res_qd_hit[k] = acc_valid && acc_wb_kind == 2'(WB_RES) && acc_wb_elem == 3'd1;
    assign sat_hit[k] = acc_valid && acc_wb_kind != 2'(WB_NONE) && wb_sat;
    assign ovf_hit[k] = acc_valid && acc_ovf;

  end

  // write-back outputs
  logic        fout_clk;
  logic        res_q_clk;
  logic        res_qd_clk;
  logic [23:0] fout_value;
  logic [23:0] res_q_value;
  logic [23:0] res_qd_value;

  always_comb begin
    fout_value = '0;
    res_q_value = '0;
    res_qd_value = '0;
    for (int k = 0; k < LANES; k++) begin
      if (fout_hit[k]) begin
        fout_value = fout_value | lane_wb_value[k];
      end
      if (res_q_hit[k]) begin
        res_q_value = res_q_value | lane_wb_value[k];
      end
      if (res_qd_hit[k]) begin
        res_qd_value = res_qd_value | lane_wb_value[k];
      end
    end
  end

  drnea_clock_gate u_gate_fout (
    .clk         (root_clk),
    .enable      ((|fout_hit) | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (fout_clk)
  );

  drnea_clock_gate u_gate_res_q (
    .clk         (root_clk),
    .enable      ((|res_q_hit) | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (res_q_clk)
  );

  drnea_clock_gate u_gate_res_qd (
    .clk         (root_clk),
    .enable      ((|res_qd_hit) | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (res_qd_clk)
  );

  always_ff @(posedge fout_clk) begin
    fout_data <= fout_value;
  end

  always_ff @(posedge res_q_clk) begin
    res_q <= res_q_value;
  end

  always_ff @(posedge res_qd_clk) begin
    res_qd <= res_qd_value;
  end

  // status
  // pass_start is delayed to the write-back cycle so that it clears the flags between the last
  // write-back before it and the first write-back after it.
  logic [4:2] pass_start_delay;
  logic       pass_start_wb;

  assign pass_start_wb = pass_start_delay[4];

  always_ff @(posedge root_clk) begin
    if (!rst_n_q) begin
      pass_start_delay <= '0;
      res_sat <= 1'b0;
      res_ovf <= 1'b0;
    end else begin
      pass_start_delay <= {pass_start_delay[3:2], bc_pass_start_q};
      res_sat <= (res_sat & ~pass_start_wb) | (|sat_hit);
      res_ovf <= (res_ovf & ~pass_start_wb) | (|ovf_hit);
    end
  end

endmodule
