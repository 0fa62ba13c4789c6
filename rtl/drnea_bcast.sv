module drnea_bcast
  import drnea_pkg::*;
#(
  // register copies, each driving its own group of tiles
  parameter int COPIES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [LANES-1:0] op_valid,
  input  logic [LANES*24-1:0] op_coef,
  input  logic [LANES*2-1:0] op_src_kind,
  input  logic [LANES*3-1:0] op_src_vec,
  input  logic [LANES*3-1:0] op_src_elem,
  input  logic [LANES-1:0] op_first,
  input  logic [LANES*2-1:0] op_wb_kind,
  input  logic [LANES*3-1:0] op_wb_vec,
  input  logic [LANES*3-1:0] op_wb_elem,
  input  logic [LANES-1:0] op_cond,
  input  logic [4:0] op_link,
  input  logic [4:0] op_col0,
  input  logic op_pass_start,

  output logic [COPIES*LANES-1:0] bc_valid,
  output logic [COPIES*LANES*24-1:0] bc_coef,
  output logic [COPIES*LANES*2-1:0] bc_src_kind,
  output logic [COPIES*LANES*3-1:0] bc_src_vec,
  output logic [COPIES*LANES*3-1:0] bc_src_elem,
  output logic [COPIES*LANES-1:0] bc_first,
  output logic [COPIES*LANES*2-1:0] bc_wb_kind,
  output logic [COPIES*LANES*3-1:0] bc_wb_vec,
  output logic [COPIES*LANES*3-1:0] bc_wb_elem,
  output logic [COPIES*LANES-1:0] bc_cond,
  output logic [COPIES*5-1:0] bc_link,
  output logic [COPIES*5-1:0] bc_col0,
  output logic [COPIES-1:0] bc_pass_start
);

  for (genvar c = 0; c < COPIES; c++) begin : g_copy

    // valids and strobes
    always_ff @(posedge clk)
      if (!rst_n) begin
        bc_valid[LANES*c +: LANES] <= '0;
        bc_pass_start[c] <= 1'b0;
      end else begin
        bc_valid[LANES*c +: LANES] <= op_valid;
        bc_pass_start[c] <= op_pass_start;
      end

    always_ff @(posedge clk) begin
      bc_link[5*c +: 5] <= op_link;
      bc_col0[5*c +: 5] <= op_col0;
    end

    // operation fields of a lane load only with a valid operation
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      localparam int K = LANES * c + l;
      logic gated_clk;

      drnea_clock_gate u_gate (
        .clk,
        .enable(op_valid[l] || !rst_n),
        .test_enable(scan_en),
        .gated_clk
      );

      logic [23:0] coef;
      logic [1:0] src_kind;
      logic [2:0] src_vec;
      logic [2:0] src_elem;
      logic first;
      logic [1:0] wb_kind;
      logic [2:0] wb_vec;
      logic [2:0] wb_elem;
      logic cond;

      always_ff @(posedge gated_clk) begin
        coef <= op_coef[24*l +: 24];
        src_kind <= op_src_kind[2*l +: 2];
        src_vec <= op_src_vec[3*l +: 3];
        src_elem <= op_src_elem[3*l +: 3];
        first <= op_first[l];
        wb_kind <= op_wb_kind[2*l +: 2];
        wb_vec <= op_wb_vec[3*l +: 3];
        wb_elem <= op_wb_elem[3*l +: 3];
        cond <= op_cond[l];
      end

      assign bc_coef[24*K +: 24] = coef;
      assign bc_src_kind[2*K +: 2] = src_kind;
      assign bc_src_vec[3*K +: 3] = src_vec;
      assign bc_src_elem[3*K +: 3] = src_elem;
      assign bc_first[K] = first;
      assign bc_wb_kind[2*K +: 2] = wb_kind;
      assign bc_wb_vec[3*K +: 3] = wb_vec;
      assign bc_wb_elem[3*K +: 3] = wb_elem;
      assign bc_cond[K] = cond;
    end
  end

endmodule
